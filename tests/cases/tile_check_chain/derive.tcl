# Tile placement with the scan input of the 50th flop of chain 0 disconnected,
# so that the chain from scan_in[0] no longer reaches its lockup latch.
# Run by $(CHECK_PNR_RUN), with SOURCE and OUTPUT in the environment.
read_db $::env(SOURCE)
set block [ord::get_db_block]

# scan inputs reached from a net through buffers and inverters
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_inputs [$output getNet]] }
      }
    }
  }
  return $found
}

set loads [scan_inputs [[$block findBTerm "scan_in\[0\]"] getNet]]
for {set position 1} {$position < 50} {incr position} {
  if {[llength $loads] != 1} { error "chain 0 does not trace to its 50th flop" }
  set loads [scan_inputs [[[[lindex $loads 0] getInst] findITerm QN] getNet]]
}
set iterm [lindex $loads 0]
puts "SI of [[$iterm getInst] getName], the 50th flop of chain 0, disconnected from [[$iterm getNet] getName]"
$iterm disconnect
write_db $::env(OUTPUT)
