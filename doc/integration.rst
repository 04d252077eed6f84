=================
Integration notes
=================

``rename_stripe`` is delivered to the chiplet as one hard block that sits on
the interconnect spine. It holds the rename tiles of all eight cores, the
spine bus stages of both rows, an APB slave for configuration, the reset
synchronizers, a TAP and the scan clock generator. Both levels are routed
in the 52% outline. The outline, placement, pin, supply grid and bump
figures below come from the build of the 52% outline (the run record Tile
and stripe in the 52% outline). The clock, timing and IR figures, the
hand-off views, their model check and the timed scan simulation come from
the build of commit ee156e4, in which the stripe was laid out again for the
gated row-end valid, and from its whole sign-off runs with record (the run
record Row-end valid, sampled assertions and the peak power). That build
gives SIGNOFF PASS at both levels; it has had no release run. The abstract
delivered with the block is the reference for every shape.

Outline and placement
=====================

The die is 872.76 x 224.44 um (195,882 um\ :sup:`2`). Its cell rows start
0.27 um inside the west and south edges and end 0.282 um inside the east
edge and 0.34 um inside the north edge. The tiles are 208.44 x 104.22 um and
lie in two rows of four. Their origins are 213.552 um apart between columns
0 and 1 and 213.408 um apart between the other columns, because each tile is
moved by up to 0.2 um to put its edge pins on the stripe's tracks. The plain
channels between the tiles of a row are therefore 5.112 um wide between
columns 0 and 1 and 4.968 um wide between the others. The spine channel
between the rows is 9.768 um high, and the row-end regions are 11.952 um
(west) and 12.000 um (east) wide.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row, column
     - Origin (um)
     - Orientation
   * - ``u_tile0`` to ``u_tile3``
     - 0, 0 to 3
     - x 11.952, 225.504, 438.912, 652.320, y 117.120
     - N
   * - ``u_tile4`` to ``u_tile7``
     - 1, 0 to 3
     - x as row 0, y 3.132
     - FS

The stripe is placed across the spine with its long side east-west, so that
row 0 (tiles 0 to 3) faces the four cores to the north and row 1 (tiles 4 to
7) faces the four cores to the south. Row 1 is mirrored inside the stripe, so
every tile's north edge faces its core and its south edge faces the spine
channel. The stripe itself is placed unrotated. Mirroring it about the x axis
is allowed and swaps the rows, in which case the chiplet maps the cores to
tile numbers to match. Any rotation would turn the bus around and is not
allowed.

The stripe routes signals on M2 to M7 and its supply straps on M7 to M9. The
chiplet routes nothing over it and lands its bumps on the M9 straps.

Pins
----

The pin map of the final layout, with every group's layer and span along its
edge, is given in `Stripe pins <stripe_pins.rst>`_, which ``make pin-map``
writes from the stripe's final DEF. The edges carry these pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Groups
   * - north
     - 2,581
     - M3, M5
     - ``tile0_*`` to ``tile3_*``, 645 each, and ``core_clk`` on M5 at
       x 436.4 um, over the plain channel between columns 1 and 2
   * - south
     - 2,580
     - M3, M5
     - ``tile4_*`` to ``tile7_*``, 645 each
   * - west
     - 1,162
     - M4, M6
     - ``row0_bus_in_*`` and ``row1_bus_in_*``, 529 each, and 104 reset,
       clock, APB, TAP, test and ``scan_in`` pins between y 108.93 and
       115.49 um
   * - east
     - 1,070
     - M4, M6
     - ``row0_bus_out_*`` and ``row1_bus_out_*``, 529 each, and the twelve
       ``scan_out`` pins between y 111.87 and 112.54 um

Each ``tile<N>_`` pin lies on the die edge straight out from the tile pin
that it serves, on the same layer, and alternates between M3 and M5. Each
bus pin lies at the height of its end tile's bus pin, on the same layer.
The south row's tiles are mirrored, so its M6 bus pins lie 8 nm below the
M6 tracks of the north row, on a track pattern that the stripe's DEF
carries for that row. A router that joins them must use that pattern, or
it jogs onto them through M7 with V6 cuts closer than the 45 nm that the
DRC deck allows. Along
each tile the decoded-op, recovery and release pins lie over the west half
and the renamed-op pins over the east half. The core's rename-facing
registers should sit close to these pins, because the budgets below leave
the core side only its share of the period.

Each row's bus pins sit at the heights of the end tiles' own bus pins, so a
word crosses from the interconnect straight into the row-end registers. Row
0's bus lies between y 139.2 and 200.0 um and row 1's between y 24.4 and
85.3 um, on both edges.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Modes
     - Drives
   * - ``core_clk``
     - north edge, M5, x 436.416 um
     - 1.176 ns (850 MHz)
     - func
     - tiles, row-end registers, reset and configuration synchronizers
   * - ``apb_clk``
     - west edge, M6, y 109.056 um
     - 10 ns
     - func
     - APB slave and configuration registers
   * - ``tck``
     - west edge, M4, y 113.856 um
     - 2.5 ns
     - all
     - TAP, ``test_mode`` synchronizer, phase divider
   * - ``scan_phase0`` to ``scan_phase3``
     - made inside from ``tck``
     - 10 ns
     - shift, capture
     - every scanned register, by column

``core_clk`` enters the north edge over the plain channel between columns 1
and 2, straight above the middle of the spine channel, where the stripe's
trunk divides. That edge faces the row 0 cores, so the chiplet brings the
clock to the pin through the gap between cores 1 and 2, and nothing of the
chiplet is routed over the stripe. Entry at the west end of the spine, tried
first, put 109 ps more insertion ahead of the column muxes.

``apb_clk`` is asynchronous to ``core_clk``. ``tck`` may run in func for the
TAP or stay low. In the test modes the tester holds ``core_clk`` and
``apb_clk`` low and each column's clock mux passes its phase. The four phases
are not brought out.

Every tile and the chiplet's core-side registers of the rename interfaces
share one ``core_clk`` domain at this boundary. The chiplet must clock those
registers from the same distribution as the ``core_clk`` pin, with their
arrival counted against the mean arrival of the stripe's own registers,
which follows the edge at the pin by the insertion of the table below.

Insertion and skew
------------------

Insertion is the clock arrival at a register's clock pin after the edge at
the stripe's clock pin, midway between early and late. Skew is the spread
over the group, and the tile offset is the mean of a tile's registers less
the mean of the stripe's own registers on that clock. The stripe's tree must
hold every tile within -55 to +45 ps of that mean (the plan, section Port
budgets).

The figures are those of the routed stripe of commit ee156e4, measured
flat by ``make clock-figures`` with both levels' sign-off parasitics (the
run record Row-end valid, sampled assertions and the peak power).

.. list-table::
   :header-rows: 1

   * - Clock and registers
     - Registers
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - ``core_clk``, stripe's own
     - 2,152
     - 412.7
     - 53.5
     - 280.6
     - 44.1
   * - ``core_clk``, each tile
     - 7,330 a tile
     - 386.1 to 425.3
     - 18.2
     - 265.1 to 291.0
     - 15.4
   * - ``core_clk``, all
     - 60,792
     - 379.8 to 440.0
     - 60.2
     - 258.6 to 306.8
     - 48.3
   * - ``core_clk``, tile offset
     -
     - -26.6 to +12.6
     -
     - -15.5 to +10.4
     -
   * - ``apb_clk``
     - 83
     - 415.2
     - 5.2
     - 287.4
     - 8.5
   * - ``tck``
     - 47
     - 203.1
     - 0.4
     - 129.4
     - 0.4
   * - ``scan_phase0``, east row ends
     - 1,058
     - 870.5
     - 7.3
     - 499.1
     - 9.5
   * - ``scan_phase0``, tiles 3 and 7
     - 14,660
     - 872.3
     - 18.4
     - 500.0
     - 15.6
   * - ``scan_phase1``, tiles 2 and 6
     - 14,660
     - 761.7
     - 18.4
     - 436.6
     - 15.6
   * - ``scan_phase2``, tiles 1 and 5
     - 14,660
     - 592.8
     - 18.2
     - 354.8
     - 15.4
   * - ``scan_phase3``, west row ends, channel and APB registers
     - 1,177
     - 882.1
     - 308.7
     - 499.6
     - 157.1
   * - ``scan_phase3``, tiles 0 and 4
     - 14,660
     - 892.5
     - 18.6
     - 505.0
     - 15.7

The stripe's own mean counts the same registers as the sign-off's budgets,
without the tiles. A phase's insertion counts from the edge at the ``tck``
pin that makes it, so it includes the divider. The twelve lockup latches of
each tile and the registers of the phase divider are not counted. The spread
of phase 3 over the stripe's own registers is that of the APB registers,
whose clock mux of their own delivers the phase about 300 ps before the
channel and row-end registers at SS, within the 500 ps that the sign-off
allows a test clock's port registers. The scan hops from the APB registers
pass a lockup latch on the APB clock, and the test-mode hold stage pads the
paths from the APB registers into the synchronizers.

Port budgets
============

A budget is the input or output delay that a port is constrained with,
counted from the mean clock arrival of the stripe's own registers on the
reference clock (the insertion of section Clocks). The chiplet's side of a
path has the budget itself and the stripe the rest of the period. A core
register that drives ``tile<N>_dec_*`` must settle the pin within 530 ps of
the mean, and one that takes ``tile<N>_ren_*`` has 590 ps from the mean for
its wire and setup. A core register whose clock arrives d ps after the mean
therefore loses d ps on an input to the stripe and gains d ps on an output.
The minimum of every interface port is 0 ps, so the core side may change an
input at the mean edge and must not need an output held past it.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - Max (ps)
     - Min (ps)
   * - ``tile<N>_dec_*``
     - in, out
     - ``core_clk``
     - 530
     - 0
   * - ``tile<N>_ren_*``
     - in, out
     - ``core_clk``
     - 590
     - 0
   * - ``tile<N>_rel_*``, ``tile<N>_br_*``
     - in, out
     - ``core_clk``
     - 470
     - 0
   * - ``row<R>_bus_in_*``
     - in
     - ``core_clk``
     - 420
     - 0
   * - ``row<R>_bus_out_*``
     - out
     - ``core_clk``
     - 420
     - 0
   * - ``apb_p*``
     - in, out
     - ``apb_clk``
     - 5,000
     - 0
   * - ``tms``, ``tdi``
     - in
     - ``tck``, falling edge
     - 500
     - 0
   * - ``tdo``
     - out
     - ``tck``
     - 500
     - 0
   * - ``scan_in``
     - in
     - ``core_clk``
     - 588
     - 588
   * - ``scan_out``
     - out
     - ``core_clk``
     - 0
     - 0
   * - ``core_rst_n``, ``bus_rst_n``, ``apb_rst_n``, ``trst_n``
     - in
     - none
     - 1,176 inside
     -
   * - ``test_mode``, ``scan_en``
     - in
     - static, 0
     -
     -

The scan ports carry nothing in func. They keep a hold check only, as a hop
from a lockup latch that changes half a period after the edge. The resets
are asynchronous, so each is bounded only by one ``core_clk`` period from
the pin to its first register and has no hold check. The tester drives
``tms`` and ``tdi`` from the falling edge of ``tck`` and samples ``tdo`` on
the rising edge.

Shift and capture
-----------------

In both test modes each input changes after the falling edge of the phase
that clocks its first register and settles within 2.5 ns, a quarter period.
Each output is stable 1 ns before the falling edge of its phase, where the
tester samples it. ``tms``, ``tdi`` and ``tdo`` keep their functional
budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference (falling edge)
     - Input max (ps)
     - Output max (ps)
   * - ``tile0_*``, ``tile4_*``
     - ``scan_phase3``
     - 2,500
     - 1,000
   * - ``tile1_*``, ``tile5_*``
     - ``scan_phase2``
     - 2,500
     - 1,000
   * - ``tile2_*``, ``tile6_*``
     - ``scan_phase1``
     - 2,500
     - 1,000
   * - ``tile3_*``, ``tile7_*``
     - ``scan_phase0``
     - 2,500
     - 1,000
   * - ``row<R>_bus_in_*``, APB inputs, ``scan_in``
     - ``scan_phase3``
     - 2,500
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``scan_phase3``
     -
     - 1,000
   * - ``row<R>_bus_out_*``, ``scan_out``
     - ``scan_phase0``
     -
     - 1,000

Phases 1 and 2 clock no register of the stripe's own, so the budgets of
columns 1 and 2 count from the phase's edge at the clock pin of the
column's north tile (``u_tile1/clk`` and ``u_tile2/clk``). In the 52%
outline the tile registers see the phase 0.563 ns after the divider's edge
at SS, of which the tile's own tree is about 0.18 ns, so counting from the
divider's edge, as the first outline did, would have left 1.94 ns of the
input window, short of the 1.95 ns the sign-off allows.

Budgets inside the stripe
-------------------------

The tiles are hardened with budgets that assume a buffer at each stripe port
(about 45 ps inward and 75 ps outward at SS with derate), tile register
clocks within -55 to +45 ps of the stripe's mean and no stripe register
between a tile's north pins and the stripe's pins. The allowances this
takes, +100 ps on the tile's inputs and +120 ps on its outputs, are derived
in the plan, section Port budgets. A different port buffer or a wider clock
window must be traded against them. Flat timing of the whole stripe with
both levels' sign-off parasitics meets these budgets in every mode at SS
and FF, with setup +32.0 ps in func at SS and hold +11.5 ps at FF (``make
flat-timing``, the run record Row-end valid, sampled assertions and the
peak power).

Power
=====

Supply hookup
-------------

The stripe's DEF has no supply pins. VDD and VSS are fed from the chiplet's
bumps through a grid of its own:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - bumps
     -
     - 16 (pad)
     - 50
     - 90 bumps, 18 columns by 5 rows, VDD and VSS in a checkerboard
   * - M9
     - vertical
     - 1.8
     - 5.6 a net, the nets 2.8 apart
     - takes the bump current, each pad on the straps of its own net
   * - M8
     - horizontal
     - 1.8
     - 5.6 a net, the nets 2.8 apart
     - spreads it along the die
   * - M7
     - vertical
     - 0.544
     - 5.4 a net, the nets 2.7 apart
     - lands on the tiles' M6 straps and the stripe's rails
   * - M6 (tile pins)
     - horizontal
     - 0.288
     - 5.4, 19 VDD and 19 VSS a tile
     - the tile's supply pins, from x 2.16 to 206.28 um of the tile
   * - M1, M2
     - horizontal
     - 0.018
     - cell rows
     - rails of the stripe's own cells

The bump centres lie at x = 11.38 + 50 i um (i = 0 to 17) and
y = 12.22 + 50 j um (j = 0 to 4) from the stripe's origin, and the chiplet
places the stripe with its bump grid on these centres. The rows are
symmetric about the stripe's middle. A stripe mirrored about the x axis
keeps the centres and, because there are five rows, also keeps the rail of
each bump. Every pad covers two or three M9 straps of each net and lands on
those of its own net. The analysis below takes the bump at i + j even as
VDD, so the south-west bump is VDD, and feeds each strap under a pad at five
points 4 um apart, 585 points on VDD and 575 on VSS. A chiplet whose
checkerboard has the other parity at this place gives the same pattern
shifted by one bump, which the analysis has not covered.

IR drop
-------

The limit is 3% static drop on each rail at 1.25 times the peak power, in
the functional mode and in scan shift. Each level is analysed with ideal
supplies at its own inputs. The tile's drop runs from its M6 pins to its
cells, and the stripe's from the bump feed points to the tile pins, with
each tile counted at the power of its own functional run. Static drop
scales linearly with current, so each level's drop at 1.25 times its peak
is 1.25 times its figure, and the combined drop is the sum of both levels'
worst figures. The sum is an upper
bound, since the two worst points need not lie in one tile. The package and
bump drop are the chiplet's.

.. list-table::
   :header-rows: 1

   * - Mode, rail
     - Tile (%)
     - Stripe (%)
     - Sum at peak (%)
     - At 1.25 x peak (%)
     - Limit (%)
   * - func, VDD
     - 0.318
     - 1.130
     - 1.448
     - 1.81
     - 3
   * - func, VSS
     - 0.314
     - 1.159
     - 1.473
     - 1.84
     - 3
   * - shift, VDD
     - 0.041
     - 1.127
     - 1.168
     - 1.46
     - 3
   * - shift, VSS
     - 0.039
     - 1.156
     - 1.195
     - 1.49
     - 3

The functional figures come from the tile's whole sign-off run, at 26.23 mW
a tile over the workload's back-to-back restore window (300 cycles of
ten-op groups with five eliminated moves and a zero idiom each, and chained
mispredicts, the peak that the requirements define), and the stripe's, at
220.8 mW in all. The scan-shift figures come from the scan-shift power
configuration of each level, run on the same layouts with the power and IR
checks alone. There the tile draws 5.68 mW with every flop toggling on about
half of the cycles, and the stripe 210.9 mW with a 50% toggle stream in
every chain while each tile still counts at its functional 26.23 mW, which
bounds the stripe's share. The worst stripe points lie at the tile pins of
tile 1 (VDD, 7.9 mV) and tile 6 (VSS, 8.1 mV) at a nominal 0.7 V. The split
held by the sign-off is 0.6% for the tile and 1.8% for the stripe, 2.4% in
all at the measured peak.

Resets
======

The four resets are independent, and each may be asserted and released
alone. At power-up all four are asserted with their clocks running, and the
order of release is free.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Assertion
     - Synchronizer
     - Resets
   * - ``core_rst_n``
     - ``core_clk``
     - at least 4 ``core_clk`` cycles
     - two registers on ``core_clk``, both edges
     - the tiles' rename state and the configuration synchronizers
   * - ``bus_rst_n``
     - ``core_clk``
     - at least 4 ``core_clk`` cycles
     - two registers on ``core_clk``, both edges
     - the valid bits of the tile bus stages and the row-end registers
   * - ``apb_rst_n``
     - ``apb_clk``
     - at least 2 ``apb_clk`` cycles, clock running
     - asserted at once, released at the second ``apb_clk`` edge
     - the APB slave and the configuration registers
   * - ``trst_n``
     - ``tck``
     - any length, or tied low
     - none
     - the TAP

A reset of one domain alone does the following. For the core and bus
resets, let the pin first be sampled low at ``core_clk`` edge t and first
sampled high again at edge u.

* Core. The tiles' ``rst_n`` is low in cycles t+2 to u+1, their ready
  outputs and ``ren_valid`` are low in those cycles, and every group in
  flight is dropped. Transfers at edges t and t+1 are taken and then
  dropped, together with the core units that share the pin. A transfer in
  cycle u+2 is taken. Groups taken at edges u+2 and u+3 are renamed with
  elimination and zero idioms enabled, whatever ``ELIM_EN`` and ``ZERO_EN``
  hold, because their synchronizers reset to 1. The bus and the APB
  registers go on.
* Bus. The tile bus stages and the row-end registers are cleared at edges
  t+2 to u+1, and ``row<R>_bus_out_valid`` is low in cycles t+2 to u+1.
  Every word that has not left the stripe by cycle t+1 is lost, and so is
  every word offered up to cycle u+1. A word offered in cycle u+2 leaves in
  cycle u+8. Renaming goes on.
* APB. The configuration registers take their defaults and ``apb_pready``
  is low while the reset lasts. The tiles see the defaults two to three
  ``core_clk`` edges later. Renaming and the bus go on.
* TAP. The TAP is held in Test-Logic-Reset with IDCODE in its instruction
  register and ``tdo`` low. Five ``tck`` edges with ``tms`` high also reach
  Test-Logic-Reset. Nothing else is touched.

The core's decode, retire and branch units share ``core_rst_n``, and must
synchronize it with the same two ``core_clk`` registers, so that both sides
of each tile interface enter and leave reset at the same edge. The scan
clock generator has no reset. At least three ``tck`` edges with
``test_mode`` low bring it to rest from any power-up state. The cycle-exact
behaviour of every port is given in the interface document, section Resets,
and the consumer of each tile must follow its sections Release and Recovery.

Configuration registers
=======================

The stripe decodes ``apb_paddr[11:0]`` and needs a 4 KB window of the
chiplet's APB map, selected by ``apb_psel``. The slave follows APB3 with
zero wait states. ``apb_pready`` is high outside the APB reset, so an access
completes at the end of its first access-phase cycle. Every other address,
unaligned ones included, is unmapped. Such an access sets ``apb_pslverr``,
a read returns 0 and a write changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - 31:0
     - identifier, "REN1" in ASCII
     - read only, a write is ignored without an error
     - 0x52454E31
   * - 0x004
     - ``ELIM_EN``
     - 7:0
     - bit N enables move elimination in tile N
     - read, write
     - 0xFF
   * -
     -
     - 31:8
     - reserved, read 0
     - read only
     - 0
   * - 0x008
     - ``ZERO_EN``
     - 7:0
     - bit N enables zero idioms in tile N
     - read, write
     - 0xFF
   * -
     -
     - 31:8
     - reserved, read 0
     - read only
     - 0
   * - 0x00C
     - ``SCRATCH``
     - 31:0
     - no effect on the design
     - read, write
     - 0x00000000

Each enable bit reaches its tile through a two-register synchronizer on
``core_clk``. A tile uses a new value for the groups it takes from the
second ``core_clk`` edge after the first edge that samples it, and each
group keeps the value sampled at its own transfer. The register map and
timing are given in the interface document, section APB registers.

Test access port
================

The TAP follows the IEEE 1149.1 state machine on ``tck``, with ``trst_n`` as
an asynchronous reset. The instruction register has 4 bits and captures
0001. Registers shift least significant bit first, and ``tdo`` changes on
the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. The
instruction loads on the rising edge that leaves Update-IR, half a cycle
after the standard's falling edge. The next capture comes two edges later at
the earliest, so a controller sees no difference.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captures
   * - 0001
     - IDCODE
     - identification
     - 32
     - 0x15AE0001
   * - every other code, 1111 included
     - BYPASS
     - bypass
     - 1
     - 0

The TAP has no boundary-scan register and controls nothing else in the
stripe. Scan is set up from the ``test_mode`` and ``scan_en`` pins.

Scan
====

The stripe has twelve scan chains from ``scan_in[11:0]``, on the west edge,
to ``scan_out[11:0]``, on the east edge, both centred on the spine channel.
Each holds 5,064 to 5,077 registers in the routed layout (the row-end
registers at both ends, the APB registers, the configuration and reset
synchronizers and one chain of each tile), about 51 us per load at 100 MHz.
A chain passes its bits inverted where it holds an odd number of the
stripe's own scan flip-flops. The APB reset synchronizer, the TAP and the
phase divider are not scanned. The chain order, lengths and inversions come
from ``make chains-stripe``.

Phases
------

Shift and capture both run on four phases made from ``tck`` by a Johnson
counter. Each has a 10 ns period, and they rise a quarter period apart.

.. list-table::
   :header-rows: 1

   * - Phase
     - Rises after phase 0
     - Clocks
   * - ``scan_phase0``
     - 0
     - column 3 (tiles 3 and 7), east row-end registers, ``scan_out``
   * - ``scan_phase1``
     - 2.5 ns
     - column 2 (tiles 2 and 6)
   * - ``scan_phase2``
     - 5.0 ns
     - column 1 (tiles 1 and 5)
   * - ``scan_phase3``
     - 7.5 ns
     - column 0 (tiles 0 and 4), west row-end registers, channel and APB
       registers, ``scan_in``

The east column is clocked first in each period and each column to the west
a quarter period later, so every path between phases runs from a later
phase to an earlier one or stays on one phase. Such a path has at least
2.5 ns of hold margin and 2.5 ns for setup.

Entering and leaving test mode
------------------------------

The tester must follow this sequence:

1. Stop ``core_clk`` low, hold the reset pins at fixed levels (``apb_rst_n``
   high, ``trst_n`` low), and give at least three ``tck`` rising edges with
   ``test_mode`` low.
2. Raise ``test_mode`` and ``scan_en``. If ``test_mode`` is first sampled at
   ``tck`` rising edge n, phase 0 first rises at edge n+2 and phase 3 at edge
   n+5. The first full load sets every scanned register.
3. Shift and capture under the rule for ``scan_en`` below.
4. To leave test mode, stop ``tck`` after the edge that raises phase 3,
   lower ``test_mode`` and ``scan_en`` with ``core_clk`` low, then restart
   ``core_clk`` and apply the core, bus and APB resets, because the scanned
   state means nothing to the function.

The rule for ``scan_en``
------------------------

``scan_en`` must change at every register of all eight tiles between the
rising edge of phase 3 and the next rising edge of phase 0. The tester rule
is therefore:

* Before every change of ``scan_en``, in either direction, ``tck`` stops low
  after the edge that raises phase 3.
* ``scan_en`` changes at least 10 ns after that ``tck`` edge.
* ``tck`` restarts at least 10 ns after the change.

The counter rests while ``tck`` is stopped, so the next ``tck`` edge raises
phase 0 and every column completes the same number of edges in each mode.
Without the rule, a ``scan_en`` change that arrives between phase edges lets
the eastern columns shift once more while the western ones capture. The
captured data are then wrong on good parts, and static timing does not see
it, because it holds ``scan_en`` constant in each mode. A timed simulation
of the final routed stripe and tiles gives the zero-delay unload of every
chain under the rule at SS and at FF, and a run at SS with the rule broken
gives 11,718 wrong bits (the run record Row-end valid, sampled assertions
and the peak power).

Paths the chiplet adds
----------------------

The chiplet must keep the phase order on the paths it adds around the
stripe in test mode. A register that sends to a tile must run on the tile's
phase or a later one, and a register that receives from a tile on the
tile's phase or an earlier one. The interconnect registers that feed
``row<R>_bus_in_*`` therefore run on phase 3 and those fed from
``row<R>_bus_out_*`` on phase 0. Where the chiplet cannot do this, it holds
those inputs constant in capture and masks those captures, with a written
reason. In func the tile-to-tile bus paths see up to 100 ps of clock offset,
which the stripe's flat timing checks.

Hand-off views
==============

``make handoff`` writes the delivered views of the routed stripe with a
manifest. The Liberty models are written from the sign-off parasitics and
from constraints without a driving cell on the inputs, because the model
would count it into every arc from a clock port. Every functional port's
setup and hold slack from the stripe's model lies within 1% of the period
(11.8 ps) of flat timing on the same parasitics at SS and FF, 8.5 ps at
worst, on a decoded-op input at SS (``make handoff-model-check``).

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Use in integration
   * - manifest
     -
     - lists the delivered files, to check that a set of views belongs to
       one layout
   * - LEF abstract
     -
     - placement, pin access and blockages in the chiplet's floorplan and
       router, with the M9 straps as supply pins
   * - DEF
     -
     - the full layout for the chiplet's own tools, including the pin shapes
       and the supply grid
   * - ODB
     -
     - the router's own database, for an ECO or a rerun of the stripe's flow
       (other tools take the DEF)
   * - GDS
     -
     - the stream-out, with the tiles merged, for the chiplet's merge, DRC and
       LVS
   * - Liberty
     - SS, TT, FF for func; SS and FF for shift and capture
     - the stripe as a timing model in the chiplet's static timing, each
       corner in a session of its own. The delay arcs carry no derate, so
       the chiplet gives the stripe's instance the same 5% cell derate that
       the stripe's constraints give every cell. The test-mode models count
       every arc from a ``tck`` edge and do not tell which edge raises each
       phase, so they size the chiplet's scan paths, and the shipped
       constraints remain the reference for the phases. The tile's models
       (SS, TT, FF, func) are delivered with its own views; the tile has no
       test-mode model, since every tile port ends inside the stripe
   * - netlist
     - with and without supply pins
     - the version without supply pins for timing and simulation, the one
       with them for LVS and power analysis
   * - SPEF
     - SS, TT, FF
     - flat timing of the chiplet through the stripe, with the tile's
       parasitics read under each tile instance
   * - SDC
     - func, shift, capture
     - the stripe's constraints in each mode, the source of the budgets
       above. They count each port budget from the mean clock arrival at
       the registers through ``at_mean_arrival``, which the sign-off
       command's helper script provides, so a chiplet without that command
       must replace those calls with the insertion of the Clocks table
   * - IR results
     - func, shift
     - the static voltages of both rails, for the chiplet's combined drop
       with the package and bumps

Open items
==========

The items that remain open at either level are kept, each with its figures
and reason, in the project's `list of pending sign-off items
<../signoff/pending>`_. None of them is a sign-off check. For integration
they come to these: 52 of the stripe's own flops (the TAP, the APB reset
synchronizer and the scan clock generator) are on no chain, and a few
mutants that no test can tell from the design survive at each level. The
IR analysis assumed VDD at the south-west bump, and a chiplet that lands the
other rail there has no IR run of its own.
