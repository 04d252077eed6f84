# In test mode the tiles of column c run on scan phase 3 - c, so a tile to
# the west is clocked 2.5 ns after this one and a tile to the east 2.5 ns
# before it. Every delay below counts from this tile's rising edge at 0.
set stagger 2500

# north interfaces keep their functional budgets
source $constraints/north.sdc

# spine bus
# The west neighbour launches at +2.5 ns, and its path to this tile keeps the
# 420 ps bus budget. Its next launch, at +12.5 ns, comes 2.5 ns after this
# tile captures at +10 ns, which is the hold margin that -min states. The
# row-end registers share the phase of columns 0 and 3, so those two bus
# boundaries are held by the stripe's flat timing.
set_input_delay {*}$outside -max [expr {$stagger + 420}] $bus_inputs
set_input_delay {*}$outside -min $stagger $bus_inputs
# The east neighbour captures at +7.5 ns what this tile launches at 0, with
# 420 ps of that taken outside this tile, so required = 10 - (2.5 + 0.42) ns.
# Its previous capture, at -2.5 ns, lies 2.5 ns before this launch.
set_output_delay {*}$outside -max [expr {$stagger + 420}] $bus_outputs
set_output_delay {*}$outside -min $stagger $bus_outputs

# resets and configuration
# These come from channel registers on phase 3, which rises 2.5 ns x c after
# this tile's edge, so with this tile's edge in column 0 and 7.5 ns later in
# column 3. Their own 300 ps of spine wiring comes on top.
set_input_delay {*}$outside -max [expr {3 * $stagger + 300}] $stripe_inputs
set_input_delay {*}$outside -min 0 $stripe_inputs

# bus_out_valid is its register gated by bus_rst_n. The reset comes 7.5 ns
# late only to column 3, whose east neighbour is the row-end register on the
# same phase, and there the path has 1.7 ns inside the tile, as it has in
# columns 0 to 2 against a neighbour 2.5 ns earlier. The two worst ends never
# meet, so setup on this one port-to-port path is left to the stripe's flat
# timing.
set_false_path -setup -from [get_ports bus_rst_n] -to [get_ports bus_out_valid]

# scan chains
# The previous tile's lockup latch opens on its falling edge, at +5 ns in
# this column and at +7.5 ns in the column to the west. That latch and the
# hop along the spine channel take up to 350 ps more.
set_input_delay {*}$outside -max [expr {$period / 2 + $stagger + 350}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {$period / 2}] [get_ports {scan_in[*]}]
# This tile's latch opens at +5 ns. The next tile captures at +10 ns in this
# column and at +7.5 ns in the column to the east, and keeps 300 ps for the
# hop and its first flop. A tile in the same column holds at 0.
set_output_delay {*}$outside -max [expr {$stagger + 300}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
