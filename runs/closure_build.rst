=============
Closure build
=============

This build joins the three changes made side by side: the release path of
the free list (see Free list release path), the stripe's clock trunk (see
Stripe clock distribution) and full scan at the stripe (see Stripe full
scan). Both levels were built in the integration build folder with ``make
tile`` and ``make stripe`` at eight threads.

Tile
====

The tile routed without a violation in the same outline. The release path
costs cells and threshold share, not timing.

.. code-block:: text

   final, func mode, extracted wires, propagated clocks, ps
   corner   setup_ws  setup_tns    hold_ws   hold_tns
   ss           13.8        0.0       27.7        0.0
   ff           58.5        0.0        8.6        0.0
   cells 89244, area 11078.4 um2, core 18374.4 um2, utilisation 60.3%
   RVT 54038, LVT 13391, SLVT 21815 cells (SLVT 24.4%, limit 25%)
   hold buffers 2459, 227.2 um2 (2.1% of cell area, limit 8%)

The SLVT share of 24.4% leaves little room. It comes from the repair of the
release path, which reaches the list registers at about 1,050 ps of the
1,176 ps period at SS.

Stripe
======

With the synchronizers on the chains, the placer spread them along the spine
up to 420 um east of column 0's clock mux, which clocks them. The tree
builder balanced that whole column to them. After the clock tree the west row
ends and column 0 sat at 472 ps, against 378 ps for columns 1 and 2, and
tiles 1, 2, 5 and 6 lay 58 to 63 ps before the stripe's mean, outside their
window of -55 to +45 ps. Hold repair then took 6,821 buffers at that stage.

Three attempts followed:

* A fence for the 36 channel registers west of column 2. The placer kept
  every other cell out of it, so the logic around them moved to the port
  strips, and setup at placement fell to -715 ps. Dropped.
* Scaling their spread after global placement to end 20 um west of column 2
  (310 um from the mux). The bus reset synchronizer then sat far from the
  east tiles, and setup at placement fell to -236 ps. Dropped.
* The same scaling to end 20 um past the spine's middle (320 um from the
  mux), as far as they reached in the clock trunk's own trial. Setup at
  placement was -160.6 ps on the bus reset path, which the clock tree stage's
  repair closed (+14.6 ps). Kept.

The placer's repairs had also split ``trst_n`` between two buffers, which
failed the floorplan check's one buffer per port. The extra loads now move
behind the first buffer.

After routing the reports showed six north inputs of tile 1 short of hold by
3.0 ps at FF, although the route stage had repaired hold to a 25 ps margin
on global routes. A new stage repairs hold on the extracted routed wires at
FF alone, with the wires read before the constraints as the reports read
them, since the port budgets count from the mean register arrival that the
constraints find. Read after them, with both corners loaded, the same
session showed +8.1 ps and repaired nothing. The stage inserted 185 delay
cells, rerouted them without a violation and left hold at +8.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - 54.8
     - 58.8
     - 297.4
     - 8.1
   * - shift
     - 240.8
     - 66.1
     - 466.4
     - 24.6
   * - capture
     - 240.8
     - 66.1
     - 466.4
     - 24.6

Clock figures from ``scripts/stripe_clock_arrival.tcl`` on the final
database, one corner a session, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean arrival at the stripe's own registers
     - 412.6
     - 272.6
   * - Tile clock pins, late edge
     - 228.4 to 254.6
     - 161.5 to 177.4
   * - Tile registers from the mean
     - -22.9 to -2.9
     - -10.0 to +2.4
   * - West row ends, east row ends, channel (mean)
     - 422.0 and 419.7, 403.5 and 405.1, 412.2
     - 278.6 and 278.0, 267.0 and 266.5, 277.6
   * - Skew over row-end and tile registers
     - 37.7
     - 22.8

Hold buffers by the endpoints they serve, from
``scripts/hold_buffer_classes.py`` on the final netlist, with the netlists
around the test-mode stage:

.. code-block:: text

   8154 hold buffers of 23307 cells, 633.7 of 2438.4 um2
   row-end bus inputs                      2621 buffers   1056 endpoints    214.4 um2
   tile north inputs                        262 buffers    260 endpoints     15.5 um2
   tile north outputs                      1341 buffers   1204 endpoints    103.7 um2
   row-end bus outputs                     1542 buffers   1058 endpoints    125.3 um2
   tile-to-tile bus                           0 buffers      0 endpoints      0.0 um2
   test-mode paths (test_hold stage)       2316 buffers   2240 endpoints    169.3 um2
   scan hops in the functional mode           4 buffers      4 endpoints      0.3 um2
   other                                     68 buffers     47 endpoints      5.2 um2

Against the stock tree's 18,772 the stripe holds 8,154 hold buffers, but
more than the trunk's own trial (4,536). Column 0, with the west row ends
and the channel registers on its mux, still runs 10 to 20 ps later than the
other columns. That raises the stripe's mean, so the tiles sit before it and
their outputs and the row-end outputs need hold cells (2,883 of them), where
the trial had none. The test-mode stage's 40 ps margin accounts for 2,316.
Balancing column 0 to the others, for example by a branch of its own for the
channel registers, was not tried in this build.

Last changes before sign-off
============================

Two further faults were found after the figures above:

* The sign-off's layout check found 2,269 shapes and 1,087 cells of the
  database missing from the GDS. Two layout builds had overlapped, and the
  stream-out of the first read the final DEF from before the hold stage,
  then finished after the second build had written its DEF, which therefore
  took the older GDS as up to date. The GDS was streamed again from the
  final DEF (cell counts of the GDS and DEF then agree for every master), and
  builds are no longer started while another runs.
* Flat timing of the stripe (``make flat-timing``, both netlists with both
  levels' sign-off parasitics) missed hold at FF by 1.5 ps at three tile
  inputs (``tile0_dec_rs1[7]`` into ``u_tile0/u_capture.skid_group[47]``),
  where the tiles' views gave +8.1 ps. The hold stage on routed wires now
  repairs to a 16 ps margin. It added 1,160 cells, 454 of them on row-end
  bus inputs and 518 on tile north inputs.

.. code-block:: text

   final, func mode, extracted wires, propagated clocks, ps
   ss corner: setup 33.8, hold 66.1
   ff corner: setup 285.4, hold 15.6
   24272 stripe cells, 7384 of them port buffers; SLVT 1.7%

   make flat-timing, sign-off parasitics of both levels
   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          468.9        0.0       9.4       0.0
   capture  ss          249.5        0.0      26.9       0.0
   func     ff          279.3        0.0       6.8       0.0
   func     ss           35.3        0.0      26.9       0.0
   shift    ff          468.9        0.0       9.4       0.0
   shift    ss          249.5        0.0      26.9       0.0

   9127 hold buffers of 24280 cells, 691.6 of 2496.3 um2
   row-end bus inputs                      3075 buffers   1056 endpoints
   tile north inputs                        780 buffers    726 endpoints
   tile north outputs                      1341 buffers   1204 endpoints
   row-end bus outputs                     1542 buffers   1058 endpoints
   test-mode paths (test_hold stage)       2316 buffers   2240 endpoints
   scan hops in the functional mode           4 buffers      4 endpoints
   other                                     69 buffers     47 endpoints

The timed scan_en simulation (see Stripe scan_en timed simulation) ran on
the netlist before this last repair. The repair's delay cells sit on paths
from the row-end bus inputs and the tiles' north inputs, which that
simulation holds idle. It ran again on the final netlists in the first
release run and passed at both corners (see Release 1.0).

Sign-off
========

Both levels were then signed off by whole runs with ``--record``, the tile
first, since the stripe counts each tile at the power of the tile's own run.
The tile's took two and a half hours at ``-j 6`` and the stripe's 66 minutes at
``-j 12``.

.. code-block:: text

   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_ops_per_cycle=10 bench_ops_per_cycle_scarce=8.93 bench_ops_per_cycle_ten_free=10
     synth_cells=69784 die_area_um2=19212 core_area_um2=18374 cell_area_um2=11021 power_mw=39.563
     setup_slack_ns=0.035351 hold_slack_ns=0.009433
   ir drop/VSS 0.346 % (at most 0.6), mutants 27 of 30 (2 more proved equivalent), control 19 of 20

   SIGNOFF PASS rename_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=4779 die_area_um2=1.7451e+05 cell_area_um2=2496.3 power_mw=327.97
     setup_slack_ns=0.048054 hold_slack_ns=0.018173
   ir drop/VSS 1.6714 % (at most 1.8), mutants 28 of 30, control 18 of 20
   drc: the deck ran on 366 of the die's 1826 windows

The scan-shift power configurations, with the design, bench, power and IR
checks alone: the tile 5.70 mW and 0.044% (VDD), the stripe 317.5 mW and
1.67% (VSS). The stripe's shift bench first failed on the new chains, whose
own share is 184 to 189 flops where it expected the row ends' 176 to 178,
and passed once its expectation followed the plan.

A first whole run of the stripe on this build failed its layout check on
the stale GDS described above and was stopped. Its other checks passed,
among them sdc, which an earlier partial run had failed: the test-mode port
entries of columns 1 and 2 assumed the tile registers 0.5 ns after the
phase's edge, where the closed stripe puts them 0.52 to 0.54 ns after it,
and now say so.

The project's own checks on the final netlists all passed: chains (12 of
5,064 to 5,077), scan shift from the pins (SCAN PASS, 10,170 periods), reset
from random state (RESET PASS), SLVT 1.7% at the stripe and 24.99% at the
tile, tile chains, scan and reset, hold cells 2.63% of the tile, and flat
timing in every mode at SS and FF.
