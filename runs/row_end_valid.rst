=======================================================
Row-end valid, sampled assertions and the peak power
=======================================================

This record covers three changes made in one pass after release 1.1 and the
runs that sign off their result: the row ends' ``bus_out_valid`` gated by
the synchronized bus reset, the RTL's assertions enabled by sampled values,
and the tile's power and IR taken over the workload's back-to-back restore
window, the peak that the specification defines. The stripe was laid out
again from synthesis for the first change (trial 9 of the 52% outline); the
tile's layout did not change.

The row ends' valid in a bus reset
==================================

The interface (section Resets, Stripe) has ``row<R>_bus_out_valid`` low in
cycles t+2 to u+1 of a bus reset first sampled low at edge t. Each row-end
register drove ``bus_out_valid`` straight from its valid register, which
the synchronized bus reset clears at edge t+2, so the output was still high
in cycle t+2 with the word offered in cycle t-4. The tiles' bus stages
already gate their valid register with ``bus_rst_n``. The row-end register
(``rtl/rename_bus_retime.sv``) now does the same, at both row ends; no other
valid or ready output of the stripe comes from a register without its reset
(``apb_pready`` is the synchronized APB reset itself, and the tile ports are
the tiles' own).

The testbench's ``bus_reset`` run now reports a valid word on either row
while the synchronized bus reset is low. It was run with ``make bench-sim
BENCH_LEVEL=rename_stripe BENCH_ARGS=+test=bus_reset``, once with release
1.1's RTL files put in through ``BENCH_REPLACE`` and once on the mended RTL:

.. code-block:: text

   release 1.1 RTL
   82.420 ns ERROR row 0 edge 71: bus_out_valid high while the bus reset is in effect
   82.420 ns ERROR row 1 edge 71: bus_out_valid high while the bus reset is in effect
   121.228 ns ERROR row 0 edge 104: bus_out_valid high while the bus reset is in effect
   121.228 ns ERROR row 1 edge 104: bus_out_valid high while the bus reset is in effect
   row 0: 54 words received, 0 dropped in reset
   BENCH FAIL 4 errors
   simulator exit status 1, 16 assertion reports of the RTL

   mended RTL
   row 0: 54 words received, 2 dropped in reset
   row 1: 54 words received, 2 dropped in reset
   BENCH PASS
   simulator exit status 0, 0 assertion reports of the RTL

The assertions after reset
==========================

The tile's two free-list assertions (every free tag in exactly one of the
list, the picker's view and ``freed_q``; ten free tags giving ten list
entries) left out the first cycle after reset through the free list's
start flag in their ``disable iff``. A disable condition is read on the
values after the edge, where the flag is already clear, while the property
reads the values sampled before it, where the flag is set and the list
empty, so both failed at the first edge after every reset. The other
assertions of the free list and the sharing counts had ``rst_n`` and the
first-reset flag, a register set at the edge, in their disable conditions
too. All of them now take ``rst_n === 1``, the first-reset flag and, for
the tile's two, the start flag clear, as an antecedent, where they are
sampled with the rest of the property.

The tile bench's ``reset`` run, ``make bench-sim BENCH_ARGS=+test=reset``,
before and after:

.. code-block:: text

   release 1.1 RTL:  BENCH PASS, simulator exit status 1, 10 assertion reports of the RTL
   mended RTL:       BENCH PASS, simulator exit status 0, 0 assertion reports of the RTL

``bench-sim`` now fails on any assertion report and on the simulator's exit
status. Every run that the design files list, twelve of the tile and eleven
of the stripe, passed it on the mended RTL with no assertion report and
exit status 0. The new test case ``tile_free_list_assertion`` runs the
``reset`` run on the free list that leaves tag 52 out at reset and fails as
expected:

.. code-block:: text

   FAIL  68 assertions of the RTL reported failed in .../sim.log, at rename_free_list.sv:423 (1),
         rename_free_list.sv:430 (56), rename_tile.sv:447 (11)

The test case ``stripe_reset`` left open the D pin of the register behind
``row1_bus_out_valid``, found through buffers. A gate now drives that
output, so its derivation stopped (``row1_bus_out_valid is driven by
_09095_ (NOR2x2_ASAP7_75t_R), not by a register through buffers``). It now
follows the output through gates to the east row end's valid register, and
fails ``x-sim-stripe`` with ``RESET FAIL`` as before, and not the good
netlist. The other 20 cases of the default list failed as expected on the
new stripe (``make check-cases``, 3 min 39 s).

The peak power window
=====================

The tile's configuration had no ``[power]`` table, so the power check took
the activity of the whole ``+test=workload`` run of the final netlist. That
run starts, on the netlist, with the bench's check of the scan chains and
its resets (1,604 reset cycles of 3,051), then the sustained workload, the
back-to-back restores, the scarce phase and the drain, and it gave 39.27 mW
in release 1.1. The bench now prints ``peak_from_ns`` and ``peak_to_ns``
around the back-to-back restore phase (ten-op groups with five eliminated
moves and a zero idiom each, chained mispredicts), and the configuration
names them. On the netlist the window runs from 2,511.58 to 2,864.38 ns of
3,587.62 (300 cycles).

At 26.23 mW the defined peak lies below the whole run's mean. The run's
scan check shifts every chain at the functional clock; the tile's scan-shift
configuration draws 5.68 mW at a 10 ns shift period, which scales to about
48 mW at 1.176 ns for the dynamic part. That estimate, not a phase-by-phase
measurement, is the likely cause. The requirements define the peak by the
op mix, not by the largest window, and the IR limits are met at both
figures: release 1.1's whole-run figures (0.336% in the tile, 1.734% at the
stripe) were also within 0.6% and 1.8%.

The stripe, laid out again (trial 9)
====================================

The gated valid changes the stripe's own logic, so the stripe was laid out
again from synthesis with ``make stripe`` on the same floorplan script and
settings as trial 8 of the 52% outline. The tile's synthesis saw the changed
RTL files too and gave the same netlist, so its layout came out the same as
release 1.1's (SHA-256, first 16 digits: ``final.def`` ba1c34b71e77b225,
``final.v`` 37ed7f2147f0d50d, ``final.gds`` 85c9a1dcac9a0c2d, the SS view
20b3f21cfb085863). The pin map written from the new stripe equals the
committed one.

A first ``make stripe`` from an empty build folder stopped at the tile's
routing, which writes its DRC report into ``reports/`` before any report
step had made that folder; the layout steps of both levels now make it.

The flow's own report of the final stripe, func mode, extracted wires:

.. code-block:: text

   final, func mode, ss corner: setup 59.0 (total 0.0), hold 26.0 (total 0.0)
   final, func mode, ff corner: setup 262.1 (total 0.0), hold 22.4 (total 0.0)
   25062 stripe cells, 7189 of them port buffers; RVT 24510, LVT 198, SLVT 354 (1.4%, limit 25%)
   ss: tile registers -24.0 to +15.2 from the stripe mean 410.2 (window -55 to +45)
   ff: tile registers -14.4 to +11.6 from the stripe mean 277.7 (window -55 to +45)

The router ended with 0 violations, and the repair on the routed wires put
in 1,599 hold buffers. The worst setup path in func at SS, in the flow's
report and in sign-off, is the ``tile4_ren_ready`` input into tile 4, which
hold repair padded with two delay cells (HB2xp67 and HB1xp67): +59.0 ps by
the flow, +68.9 ps by sign-off, where trial 8 had +122.5 ps. Column 0's
tiles, whose mux also clocks the west row ends and the channel registers,
now run about 35 ps (SS) later than the other columns, against about 10 ps
before; all tiles stay within the -55 to +45 ps window.

Sign-off with record
====================

``make -k -j8 signoff SIGNOFF_FLAGS=--record`` at commit ee156e4 (the
documents of this pass aside), in ``/work/main`` with the build folder
already holding the layouts above, at the pinned 8 threads and 6 sign-off
jobs. It started at 22:50 UTC and ended with exit status 0 after 1 h 58 min
8 s. For about half an hour a CI run in a clean clone ran beside it.

.. code-block:: text

   rename_tile
   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  sdc          29 of 29 items passed, 3405 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   rename_stripe
   PASS  mutants      2 of 2 items passed, 2428 s
   PASS  drc          3 of 3 items passed, 3354 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rename_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build
   * - tile setup (SS) / hold (FF)
     - +32.7 / +11.5 ps
     - +32.7 / +11.5 ps
   * - tile power, IR VDD / VSS
     - 39.27 mW (whole workload run), 0.336 / 0.330%
     - 26.23 mW (restore window), 0.318 / 0.314%
   * - stripe setup (SS) / hold (FF)
     - +122.5 / +24.9 ps
     - +68.9 / +22.5 ps
   * - stripe power, IR VDD / VSS
     - 325.35 mW, 1.690 / 1.734%
     - 220.78 mW, 1.130 / 1.159%
   * - stripe scan shift power, IR VDD / VSS
     - 315.3 mW, 1.688 / 1.731%
     - 210.9 mW, 1.127 / 1.156%
   * - stripe own cell area
     - 2,685 um2
     - 2,577 um2
   * - stripe wire length
     - 136,344 um
     - 136,828 um
   * - mutants, tile / stripe
     - 27 of 30, 19 of 20 / 29 of 30, 18 of 20
     - the same, with the same survivors
   * - flat timing func, setup SS / hold FF
     - +32.0 / +9.3 ps
     - +32.0 / +11.5 ps
   * - flat timing shift and capture
     - +267.5 / +11.5 ps
     - +258.2 / +11.5 ps
   * - model check, worst of 1% (11.8 ps)
     - 8.7 ps
     - 8.5 ps

The stripe's coverage was 100% of 894 lines and 311 branches. Its mutant
check again could not try its survivors for equivalence (the proof tool ran
out of memory), and the three survivors are those of the pending list.

Beside the whole runs the same ``make signoff`` passed:

* the tile's own checks: 12 chains of 610 to 611 flops, SCAN PASS (1,238
  cycles), RESET PASS, SLVT 23.9%, hold buffers 2.48% of the cell area;
* the stripe's own checks: 12 chains of 5,064 to 5,077 registers, SCAN PASS
  from the pins (10,170 periods), RESET PASS from random state, SLVT 1.4%;
* the scan-shift configurations: the tile at 5.68 mW with 0.041% and
  0.039%, the stripe at 210.9 mW with 1.127% and 1.156%;
* the timed scan simulation under the tester rule on the flow's extraction:

  .. code-block:: text

     timed simulation, ff corner, tester rule: 5251 s
     SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
     timed simulation, ss corner, tester rule: 5304 s
     SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end

* flat timing on the sign-off parasitics:

  .. code-block:: text

     mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
     capture  ff          460.4        0.0      11.5       0.0
     capture  ss          258.2        0.0      25.1       0.0
     func     ff          253.6        0.0      11.5       0.0
     func     ss           32.0        0.0      25.1       0.0
     shift    ff          460.4        0.0      11.5       0.0
     shift    ss          258.2        0.0      25.1       0.0

* ``make handoff`` with the pin checks (1,734 tile and 7,393 stripe pins)
  and the model check, 14,714 checks within 1% of the period at each corner,
  8.5 ps at worst (``tile0_dec_rs2[11]`` setup at SS).

The IR maps in ``doc/`` were copied from this run's hand-off
(``make handoff-pictures``), and the stripe's picture from this build.

Continuous integration
======================

The stripe's CI call now runs its coverage and mutants too. On its own,
``signoff run signoff/rename_stripe.toml --only
lock,design,bench,coverage,mutants`` took 19 min 19 s with the tile's power
probe running beside it. Run one after the other with the rest, that would
have put CI near 35 minutes by estimate, so ``make ci`` now runs the two levels'
function checks and the layout part side by side (``make -j3``, 4 cores a
sign-off call). In a clean clone of ee156e4 with an empty home folder,
``.ci/run`` passed in 1,481 s (24 min 41 s), while the whole sign-off runs
above used the same machine. In a clean clone of ea6e835, with only ``make
check-cases`` (4 threads) beside it, it passed in 1,196 s (19 min 56 s), and
in a clean clone of b6a24f5, alone on the machine, in 1,416 s (23 min 36 s):
the stripe's mutants took 1,410 s of it, and set its length.

Clock figures
=============

``make clock-figures`` on the sign-off parasitics of this build (2 min 16 s)
gave the table of the integration notes. In func, the stripe's own
``core_clk`` registers switch at 412.7 ps at SS and 280.6 ps at FF on
average (418.5 and 283.0 in release 1.1), and the tiles lie within -26.6 to
+12.6 ps of that mean at SS and -15.5 to +10.4 ps at FF (-31.6 to -0.1 and
-19.6 to -2.8 before), inside the -55 to +45 ps window. Tiles 0 and 4 are
the late ones, at +12.6 and +12.3 ps (SS).

Hold buffers by the endpoints they serve (``scripts/hold_buffer_classes.py``
on the final netlist with ``--macro rename_tile``). The netlists around the
test-mode hold stage were not written for this build, so the test-mode
buffers count among the scan hops and ``other``, unlike the classes of the
run record Tile and stripe in the 52% outline:

.. code-block:: text

   build/rename_stripe/final.v: 9768 hold buffers of 25071 cells, 753.2 of 2577.3 um2
   row-end bus inputs                      3251 buffers   1057 endpoints    280.7 um2
   tile north inputs                       2626 buffers   1669 endpoints    155.6 um2
   tile north outputs                       472 buffers    472 endpoints     27.8 um2
   row-end bus outputs                       22 buffers     22 endpoints      1.6 um2
   tile-to-tile bus                           0 buffers      0 endpoints      0.0 um2
   test-mode paths (test_hold stage)          0 buffers      0 endpoints      0.0 um2
   scan hops in the functional mode        3093 buffers   2157 endpoints    259.9 um2
   other                                    304 buffers    138 endpoints     27.6 um2

The row-end bus inputs take 3.1 buffers an endpoint (3.7 in trial 8), and
the row-end bus outputs 22 buffers where trial 8 had 1,125.

Test cases
==========

``make check-cases CASES_SIGNOFF=1`` on this build ran all 27 cases of the
default and sign-off groups in 10 min 12 s; ``tests/cases/README.rst`` lists
their lines. The long case ``stripe_scan_en_together`` then ran alone
(``CASES_LONG=1``), 84 min 28 s, and failed as expected on this build's
netlists, with the tester rule broken:

.. code-block:: text

   SCAN_EN FAIL 11718 mismatches, 0 unknown bits, 0 clock errors, 0 unload bits out of place (5068 s)
