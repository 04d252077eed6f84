==================================
Tile and stripe in the 52% outline
==================================

Release 1.0 placed the tile at 58.9% of a core sized at RTL freeze for
9,570 um\ :sup:`2` of cells. The release path added after the freeze grew
the placed cells to 10,817 um\ :sup:`2` (cells and taps at ``6_place``),
and the outline is now derived from that figure at 52% (the plan's section
Tile area and outline). The tile's die went from 196.02 x 98.01 um to
208.44 x 104.22 um, and the stripe's from 823.08 x 212.02 um to
872.76 x 224.44 um. The RTL and the testbench are those of release 1.0.

All runs below were made at 8 threads on this machine. The release 1.0
layouts were rebuilt for comparison from commit ea20cff in a separate
folder, and matched the recorded ones (tile ``6_place`` 10,816.6 um\
:sup:`2` and +22.0 ps, final +13.8 ps and 11,078.4 um\ :sup:`2`).

Floorplan checks on the 1.0 layout
==================================

The tile's floorplan check now judges placed utilization at ``6_place``
against 52% within one point, and the stripe's check holds the tile outline,
the tile positions and the channels to the planned outline. Both were run
once on the release 1.0 layouts with this commit's settings (``CHECK_DB``
names the 1.0 database):

.. code-block:: text

   tile, 1.0 6_place:
   pass  outline 196.02 x 98.01 um (core 191.70 x 95.85), 2.000:1 long side east-west
   FAIL  floorplan utilisation 58.9% of the core for the planned 10817 um2
   FAIL  placed utilization 58.9% at 6_place (10817 um2 of cells and taps), 52% within 1 point
   Error: check.tcl, 348 2 checks failed on 6_place

   stripe, 1.0 3_place:
   FAIL  tile outline 196.020 x 98.010 um (planned 208.440 x 104.220)
   FAIL  outline 823.080 x 212.020 um (planned 872.760 x 224.440)
   FAIL  tile positions: 1 of 8 tiles at their planned origins (u_tile0 at (11.952, 110.976)
         for (12.000, 117.220), u_tile1 at (212.976, 110.976) for (225.440, 117.220), ...)

The 1.0 stripe's channels are those of the new plan, so its channel check
passed there. That check was seen to fail on a copy of the new stripe's
placement with one tile moved (the test cases of the own checks).

Tile
====

Each trial ran the whole flow from the floorplan. Utilization is that of
the floorplan check, setup at SS and hold at FF are the flow's own final
reports on extracted wires, and SLVT is the report's share of all cells with
taps (the own check, which counts logic cells only, is given where run).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed
     - Setup at 6_place
     - Final setup
     - Final hold
     - SLVT
     - Result
   * - 1
     - outline alone, 1.0 flow
     - 52.3%
     - +15.9
     - -1.6 (``rst_n`` to ``ren_valid``)
     - +9.3
     - 28.2%
     - dropped
   * - 2
     - route repair gives slack beyond 20 ps back to slower thresholds
     - 52.3%
     - +15.9
     - -2.0
     - +9.4
     - 28.2%
     - the recovery did nothing while ``ren_valid`` missed
   * - 3
     - a last repair on the extracted wires
     - 52.3%
     - +15.9
     - 0.0
     - +12.3
     - 28.0%
     - dropped
   * - 4
     - the nets from ``rst_n`` to the four ready and valid outputs at
       twice the width and spacing
     - 52.3%
     - +15.9
     - -1.5 (``dec_ready``)
     - +12.3
     - 27.0%
     - dropped
   * - 5
     - no port buffer on those four outputs
     - 51.9%
     - -37.4
     - +23.8
     - +12.4
     - 23.6% (24.2% of logic cells)
     - dropped, see below
   * - 6
     - as 5, and clock-tree repair also gives slack back
     - 51.9%
     - -37.4
     - +22.4
     - +12.0
     - 22.3% (22.8% of logic cells)
     - dropped: the sign-off's electrical check wants a buffer at every
       port (``port_buffers``: ``dec_ready``, ``ren_valid``)
   * - 7
     - as 6 with every port buffer kept: the gates of ``ren_valid`` and
       ``dec_ready`` take ``rst_n`` from its port buffer (BUFx12f) on a
       wide net of their own that repair leaves as it is, and the rest of
       the reset hangs on a second buffer
     - 51.9%
     - +25.9
     - +12.5
     - +12.0
     - 23.3% (23.9% of logic cells)
     - kept, the layout signed off

The taller tile lengthens the path from ``rst_n`` on the south edge to the
ready and valid outputs on the north edge, which pass through one AND gate.
Between the 300 ps input budget, the 710 ps output budget and the clock
derates, about 103 ps are left for it. In 1.0 it took 89 ps over 98 um:

.. code-block:: text

   1.0 final            input831 BUFx6f 24.3, AND2x4 38.4, output1720 BUFx6f 20.5   slack +13.8
   trial 1 final        input831 BUFx12f 21.1, INVx8 16.5, INVx8 14.3,
                        AND2x4 26.8, output1720 BUFx6f 19.5                          slack  -1.6

Repair could not close it and, while it missed, gave nothing back for
power, so the tile stayed at 28% SLVT. Wide nets took about 7 ps off the
path on the global routes (-7.3 to -0.6 ps on ``ren_valid``, -7.5 to +5.4 ps
on ``dec_ready``; three times the width gave -2.8 ps, since the wider wire
adds capacitance). Taking the output buffer off those outputs closed the
path, but a whole sign-off run of trial 6 failed its electrical check on
the two ports whose gates then drove the pins:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 996 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: dec_ready, ren_valid

That run was stopped. Trial 7 keeps every buffer and takes the repeaters
off instead, so the path is three cells over 104 um, as in 1.0:

.. code-block:: text

   trial 7 final        rst_n (in) 12.6, input831 BUFx12f 27.3, AND2x4 32.2,
                        output1720 BUFx6f 20.3                                       slack +12.5

With the path closed, the clock-tree and route repairs hand their spare
slack back to slower thresholds. The other two reset-gated outputs,
``rel_ready`` and ``br_ready``, take ``rst_n`` through an inverter and keep
37 ps or more.

Trials 5 and 6 placed differently from trial 1 after global placement, and
the free list's segment sums (``u_free_list.freed_q`` to
``u_free_list.sum_q``) reached their registers 37.4 ps late at ``6_place``
with ideal clocks, closed by the clock-tree repair. Trial 7's placement has
+25.9 ps there, as trial 1's had +15.9 ps. Placement is sensitive to such
small netlist changes, so the figure at ``6_place`` alone does not decide a
trial here.

Paths at placement
------------------

Worst setup slack at SS at ``6_place`` (estimated wires, ideal clocks) into
the registers of each unit, 1.0 against trial 7:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 (ps)
     - 1.1 (ps)
     - Worst path in 1.1
   * - Alias table writes
     - 64.3
     - 64.9
     - ``u_allocate.previous_entry_eliminated`` to ``u_alias_table.entry``
   * - R stage (the 30 read ports)
     - 65.1
     - 76.6
     - ``u_compare.c_previous_select`` to ``u_read.r_rank_low``
   * - Compare stage (dependency matrix)
     - 67.4
     - 111.0
     - ``u_capture.stage_group`` to ``u_compare.c_chain_end``
   * - Output storage
     - 67.0
     - 50.0
     - ``u_allocate.previous_entry_eliminated`` to ``u_output.ren_data``
   * - Allocate stage
     - 220.1
     - 186.2
     -
   * - Checkpoint table
     - 184.0
     - 195.5
     -
   * - Free list (the release path)
     - 61.2
     - 63.3
     - ``u_share_count.op_tag_q`` to ``u_free_list.list_q``
   * - Sharing counts
     - 83.9
     - 98.1
     - ``u_share_count.op_tag_q`` to ``u_share_count.count_q``
   * - Spine bus registers
     - 419.1
     - 339.6
     - ``scan_en`` to the bus registers' scan enables
   * - Spine bus outputs
     - 153.3
     - 144.7
     - ``bus_rst_n`` to ``bus_out_valid``

The alias table's read ports, the dependency matrix and the free list's
release path keep their slack in the longer outline, or gain. The output
storage loses 17 ps, spread along the longer north band under
``ren_ready``'s load enables, and the bus crossing keeps over 140 ps.

Stripe
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the new tile in the 1.0 flow
     - detailed routing stopped: no access point for 264 west bus pins of
       ``u_tile4``, the first mirrored tile, whose M6 pins lay 8 nm above
       their tracks (in 1.0, 8 nm below)
   * - 2
     - mirrored tiles take the offset below their pins
     - routed, func setup -33.1 ps at SS from ``u_core_reset_sync`` to the
       configuration synchronizers' first stages
   * - 3
     - test-mode hold repair with buffers, and the trunk's feed as one step
     - func setup +93.8 ps at SS, hold +15.8 ps at FF
   * - 4
     - as 3, around trial 7 of the tile
     - func setup +117.9 ps at SS, hold +15.9 ps at FF; in sign-off the
       test-mode port windows of columns 1 and 2 and the static drop at
       the middle tiles failed (see Sign-off)
   * - 5
     - as 4, with the test-mode ports of columns 1 and 2 counted from their
       tiles' clock pins, M7 straps 0.8 um and M8 and M9 straps 1.8 um
     - func setup +112.8 ps at SS, hold +16.1 ps at FF; in sign-off the DRC
       deck found a cut M7 strap at the east edge
   * - 6
     - as 5, with the M7 pattern 1.2 um in
     - func setup +114.6 ps at SS, hold +16.0 ps at FF; in sign-off the DRC
       deck found the 0.8 um M7 straps over its width limit and V6 cuts
       40 nm apart at the east bus pins
   * - 7
     - as 4 with the wider M8 and M9 straps and the test-mode port
       references, M7 back at 0.544 um
     - func setup +117.7 ps at SS, hold +15.7 ps at FF; in sign-off the DRC
       deck found V6 cuts 40 nm apart at the east bus ports
   * - 8
     - as 7, with the mirrored row's bus ports on their tile pins' tracks
     - func setup +120.6 ps at SS, hold +24.4 ps at FF, kept

In trial 2 the test-mode hold stage padded the APB-to-synchronizer paths,
which share their last gate with the core reset, with nine delay cells:
325 ps of hold at FF, but 1,000 ps at SS, since the delay cells slow down
about three times from FF to SS. With buffers the stage adds 3,346 cells
(2,313 delay cells before), 285 um\ :sup:`2`, and the functional paths keep
their setup. The feed from the clock pin to the middle of the spine is now
111.4 um, past the trunk's 110 um step, and its second buffer could not
stand in the plain channel that it crosses, so it landed next to the first.
The step is 115 um, and the trunk has six buffers as before.

Hold buffers by the endpoints they serve (``scripts/hold_buffer_classes.py``
on the final netlist, with the netlists around the test-mode stage), for the
kept stripe (trial 8), for trial 7 and for the 1.0 stripe rebuilt from
commit ea20cff:

.. code-block:: text

   1.1: 10510 hold buffers of 25765 cells, 863.3 of 2685.1 um2
   row-end bus inputs                      3912 buffers   1056 endpoints    347.2 um2
   tile north inputs                       1221 buffers   1218 endpoints     77.3 um2
   tile north outputs                       708 buffers    687 endpoints     44.5 um2
   row-end bus outputs                     1125 buffers   1023 endpoints     94.3 um2
   tile-to-tile bus                           0 buffers      0 endpoints      0.0 um2
   test-mode paths (test_hold stage)       3407 buffers   2223 endpoints    288.5 um2
   scan hops in the functional mode           4 buffers      4 endpoints      0.2 um2
   other                                    133 buffers    122 endpoints     11.3 um2

   trial 7: 10580 hold buffers of 25942 cells, 772.1 of 2597.2 um2
   row-end bus inputs                      3459 buffers   1056 endpoints    263.4 um2
   tile north inputs                       1269 buffers   1162 endpoints     74.3 um2
   tile north outputs                       752 buffers    738 endpoints     45.1 um2
   row-end bus outputs                     1861 buffers   1057 endpoints    109.9 um2
   tile-to-tile bus                           0 buffers      0 endpoints      0.0 um2
   test-mode paths (test_hold stage)       3209 buffers   2226 endpoints    277.2 um2
   scan hops in the functional mode           3 buffers      3 endpoints      0.2 um2
   other                                     27 buffers     20 endpoints      2.0 um2

   1.0: 9127 hold buffers of 24280 cells, 691.6 of 2496.3 um2
   row-end bus inputs                      3075 buffers   1056 endpoints    240.9 um2
   tile north inputs                        780 buffers    726 endpoints     46.8 um2
   tile north outputs                      1341 buffers   1204 endpoints    103.7 um2
   row-end bus outputs                     1542 buffers   1058 endpoints    125.3 um2
   test-mode paths (test_hold stage)       2316 buffers   2240 endpoints    169.3 um2
   scan hops in the functional mode           4 buffers      4 endpoints      0.3 um2
   other                                     69 buffers     47 endpoints      5.2 um2

The row-end bus inputs take 3.7 buffers an endpoint in the kept stripe,
3.3 in trial 7 and 2.9 in 1.0. Their input budgets count from the stripe's
mean clock arrival. At FF the earliest clock arrival at the west row-end
registers that they meet lies 10.3 ps before that mean on the routed stripe
(the flow's extraction, 264.2 against 274.5 ps), against 14.2 ps in trial 7
and 19.3 ps in 1.0, so each input needs about 4 ps more hold than in trial 7
and 9 ps more than in 1.0. Trial 8 placed and built its tree anew after the
port move, and its west row-end registers came out later. In trial 7,
before repair at the clock-tree stage, these inputs missed hold by up to
68.8 ps with -68.1 ns in all, against 67.0 ps and -64.8 ns in 1.0. The tile
north inputs gain and the north outputs lose hold cells against 1.0 because
the tiles sat 6.0 ps early to 3.6 ps late of the stripe's mean at FF in
trial 7 and sit 15.2 to 1.6 ps early in trial 8 (the flow's extraction),
where in 1.0 they sat up to 10.2 ps early. The row-end bus outputs take
1,125 buffers, against 1,861 in trial 7, whose east row-end clock was not
measured. The test-mode stage's cells are buffers now.

Sign-off
========

The tile's whole run with ``--record`` (``-j 6``, beside the timed scan_en
simulations and CI in a clean clone) took 1 h 13 min:

.. code-block:: text

   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_ops_per_cycle=10 bench_ops_per_cycle_scarce=8.93 bench_ops_per_cycle_ten_free=10 synth_cells=69784
     die_area_um2=21724 core_area_um2=20832 cell_area_um2=10993 wire_length_um=7.7924e+05 power_mw=39.273
     setup_slack_ns=0.032655 hold_slack_ns=0.011472
   slack setup/func/SS   0.032655 ns, u_free_list.freed_q[26]$_SDFF_PP0_/QN to u_free_list.sum_q[9][7]$_SDFF_PP0_/D
   slack output_setup/func/SS   0.037706 ns, rst_n to ren_valid
   ir drop/VDD 0.33557 % (at most 0.6), drop/VSS 0.32986 %
   mutants 27 of 30 (2 others proved equivalent), control 19 of 20

The tile's scan-shift configuration (design, bench, power and IR alone):
5.68 mW, IR 0.041% (VDD) and 0.039% (VSS).

The stripe's first whole run on the kept layout failed two checks and was
stopped after 25 of its checks:

.. code-block:: text

   FAIL  sdc          27 of 31 items passed, 831 s
           fail input_delay/shift: tile1_br_checkpoint[0], ... and 593 more: [-0.5629, 1.937] ns
                against the mean clock arrival at SS (min at most 0, max at least 1.95)
           fail output_delay/shift: tile1_br_ready, ... and 691 more: [0.5629, 1.563] ns ...
   FAIL  ir           0 of 2 items passed, 903 s
           fail drop/VDD: 2.0171 % (at most 1.8), 14.1 mV at u_tile1 (329.724, 168.534)
           note: static, with ideal supplies: VDD at the 440 points of power.sources

The sign-off configurations still held the first outline's 440 feed points
a net, copied from the power grid step's file, so the new 90-bump array was
fed at the old 68 bumps' places. ``make bump-sources`` now copies the
points (585 on VDD, 575 on VSS). Phases 1 and 2 in the test modes clock only
the tiles of columns 1 and 2, which the mean arrival that the constraints
count from leaves out as registers inside blocks, so those ports counted
from the ideal edge of the phase. The tile registers see it 0.563 ns later
in the wider stripe (just over 0.5 ns in the first), past the 0.55 ns that
the check allows. Those ports now count from the clock pin of the column's
north tile. The stripe was rebuilt with that constraint and came out the
same, cell for cell and in every timing figure above.

The second whole run passed the port windows and failed the static drop
with the right feed points, at the middle columns' tiles:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 909 s
           fail drop/VDD: 1.8279 % (at most 1.8), 12.8 mV at u_tile5 (329.724, 55.938)
           fail drop/VSS: 1.8553 % (at most 1.8), 13 mV at u_tile6 (543.132, 56.322)

The first outline had 1.67%. The stripe's straps were widened where the
layers allow: M7 from 0.544 to 0.8 um, with more cuts onto the tiles' M6
straps, and M8 and M9 from 1.6 to 1.8 um, at the 1.0 um spacing that wide
wires need on them (stripe trial 5). The run was stopped, and the third
passed IR at 1.61% (VDD) and 1.66% (VSS), and 1.61% and 1.66% in the
scan-shift configuration at 315.3 mW. It failed the DRC deck:

.. code-block:: text

   FAIL  drc
           fail rule/V6.S.1-2-3: 252 of 'Min. spacing between V6 : 45nm' at (872.72, 57.00) in rename_stripe,
                (872.72, 57.77) in rename_stripe, (872.72, 57.58) in rename_stripe and 249 more

All lie on the east edge of the die. They were first put down to the last
VSS strap of the wider M7 pattern, thought to be cut to a sliver inside the
die, and the pattern was moved 1.2 um in (stripe trial 6). The fourth whole
run found the same markers at other heights of that edge, and a second
failure:

.. code-block:: text

   FAIL  drc
           fail rule/M7.W.2: 323 of 'Max. horizontal width of M7 : 640nm' at (1.47, 112.05) in rename_stripe, ...
           fail rule/V6.S.1-2-3: 252 of 'Min. spacing between V6 : 45nm' at (872.72, 37.04) in rename_stripe, ...

The GDS there holds no strap: the V6 cuts are the router's, from M7 jogs
onto the M6 bus pins of the east edge, 40 nm apart where the deck wants
45 nm, which the router's own rules let pass. They came with the 0.8 um M7
straps, which the deck also refuses over 0.64 um. M7 is back at 0.544 um
with the wider M8 and M9 kept (stripe trial 7): the drop had fallen by 12%,
about what 12.5% more metal on M8 and M9 alone gives, so those layers carry
most of it.
Flat timing of the
shift and capture modes on that run's parasitics stopped reading the test
constraints, since flat the tiles are modules and their clock pins carry no
clock; the tile clock pin is now the reference only where the mean
arrival finds no register, and flat it finds the tiles' own. Flat timing of
the functional mode on that build: setup +32.0 ps at SS, hold +4.7 ps at FF.

The fifth whole run, on stripe trial 7, passed every check but the DRC
deck, whose V6 markers stayed with M7 back at 0.544 um:

.. code-block:: text

   FAIL  drc
           fail rule/V6.S.1-2-3: 252 of 'Min. spacing between V6 : 45nm' at (872.72, 32.81) in rename_stripe, ...
   SIGNOFF FAIL rename_stripe (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=4781 die_area_um2=1.9588e+05 core_area_um2=1.9523e+05 cell_area_um2=2597.2 wire_length_um=1.3771e+05
     power_mw=325.15 setup_slack_ns=0.11347 hold_slack_ns=0.013938
   ir drop/VDD 1.6903 % (at most 1.8), drop/VSS 1.7343 %; mutants 29 of 30, control 18 of 20

So the V6 cuts at the east bus pins do not come from the M7 straps' width.
Trial 7's flow on that layout scored 117.7 ps of setup and 15.7 ps of hold,
and its sign-off figures held the stripe's rows of ``runs/signoff.csv``
until the next run. Its scan-shift configuration passed at 315.3 mW, IR
1.688% (VDD) and 1.731% (VSS). Flat timing on its parasitics met every mode:
func setup +32.0 ps at SS and hold +6.8 ps at FF, shift and capture
+221.2 ps and +11.5 ps. The stripe's own ``core_clk`` registers sat at
410.9 ps at SS and 278.0 ps at FF, and the tiles -21.6 to -6.5 ps and -10.8
to +0.1 ps from that mean.

Ports on the mirrored row's tracks
----------------------------------

Every marker lies on one of the east bus ports of row 1, whose tiles are
mirrored. Each of those nets runs on M6 along its tile pin's track, climbs to
M7 at the die edge and comes down again onto the port 72 nm higher, so its
two V6 cuts stand 40 nm apart on one net, which the router's rules allow:

.. code-block:: text

   row1_bus_out_data[426] NEW M7 ( 872720 33544 ) ( * 33616 )
   row1_bus_out_data[426] NEW M6 ( 872720 33616 ) VIA67
   row1_bus_out_data[426] NEW M6 ( 872720 33544 ) VIA67

   u_tile7 bus_out_data[426] MX iterm y 33592-33624; port row1_bus_out_data[426] y 33600-33632

The mirrored tiles' M6 pins lie 8 nm below the stripe's first M6 track
pattern, so the floorplan adds a pattern for them over that row. The pin
placer puts each port on the first pattern, 8 nm above the tile pin, and
the router, whose access to a port on the die edge is a short stub, took
the neighbouring track of the added pattern and jogged onto the port. The
west ports of the row had the same offset and were reached without a jog.
The floorplan now moves every tile interface port whose tile pin lies off
the first pattern onto the pin's own track (528 ports, the M6 bus ports of
both row ends), and fails if that track is not in the grid. The stripe was
built again from the floorplan (trial 8) and routed with no jog of two V6
cuts on one net. Its placement, tree and hold repair came out different
from trial 7's, as the hold buffer table shows.

The sixth whole run, with ``--record``, on trial 8 at commit ce185e4
(``-j 12``, beside the scan-shift configuration, the stripe's own checks
and CI in a clean clone) took 30 min 46 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 1834 s
   SIGNOFF PASS rename_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=4781 die_area_um2=1.9588e+05 core_area_um2=1.9523e+05 cell_area_um2=2685.1 wire_length_um=1.3634e+05
     power_mw=325.35 setup_slack_ns=0.12247 hold_slack_ns=0.024921
   slack setup/func/SS 0.12247 ns, u_core_reset_sync.data_out$_DFF_P_/QN to u_tile7/rst_n
   ir drop/VDD 1.6903 % (at most 1.8), drop/VSS 1.7343 %; mutants 29 of 30, control 18 of 20

Its figures are the stripe's rows of ``runs/signoff.csv``. The scan-shift
configuration on this layout passed at 315.3 mW, IR 1.688% (VDD) and
1.731% (VSS). The stripe's own checks passed: 12 chains of 5,064 to 5,077
registers, the scan shift from the pins over 10,170 periods, the reset run
and SLVT at 1.7% of the stripe's cells.

Flat timing on this run's parasitics and the tile's (``make flat-timing``)
met every mode at SS and FF:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          480.1        0.0      11.5       0.0
   capture  ss          267.5        0.0      25.1       0.0
   func     ff          250.6        0.0       9.3       0.0
   func     ss           32.0        0.0      25.1       0.0
   shift    ff          480.1        0.0      11.5       0.0
   shift    ss          267.5        0.0      25.1       0.0

``make clock-figures`` on the same parasitics puts the stripe's own
``core_clk`` registers at 418.5 ps at SS and 283.0 ps at FF, and the tiles
-31.6 to -0.1 ps and -19.6 to -2.8 ps from that mean, inside the window of
-55 to +45 ps. The middle columns sit earliest, as in trial 7.

The timed scan_en simulation under the tester rule (``make
scan-en-sim-stripe``) ran before on the flow's extraction of the final tile
and of stripe trial 4, and passed at SS (7,331 s) and FF (6,604 s): 5,111
periods from the capture on equal to the zero-delay run on all 12 chains,
every register's capture unloaded. On the kept stripe it runs in the
release run (the run record Release 1.1).

Release 1.0 against 1.1
=======================

Sign-off figures come from the whole runs with ``--record`` (1.0 from
``runs/release_1_0.rst`` and the closure build), layout figures from the
flow's final reports.

.. list-table::
   :header-rows: 1

   * - Tile
     - 1.0
     - 1.1
   * - Die
     - 196.02 x 98.01 um, 19,212 um2
     - 208.44 x 104.22 um, 21,724 um2
   * - Core
     - 18,374 um2
     - 20,832 um2
   * - Placed, routed utilization
     - 58.9%, 60.3%
     - 52.0%, 53.1%
   * - Cells routed, cell area in sign-off
     - 89,244, 11,021 um2
     - 89,411, 10,993 um2
   * - Setup WNS and TNS at SS
     - +35.4 ps, 0
     - +32.7 ps, 0
   * - Hold at FF
     - +9.4 ps
     - +11.5 ps
   * - SLVT share of logic cells
     - 24.99%
     - 23.9%
   * - Hold buffers
     - 2.63% of cell area
     - 2.48%
   * - Clock insertion, mean at SS and FF (spread at SS)
     - 190.2 and 118.6 ps (41.5 ps)
     - 181.1 and 112.1 ps (43.2 ps)
   * - Power (workload)
     - 39.56 mW
     - 39.27 mW
   * - IR, func and shift (worse rail)
     - 0.346%, 0.044%
     - 0.336%, 0.041%
   * - Wire length
     - 780,339 um
     - 779,240 um
   * - DRC
     - pass
     - pass

.. list-table::
   :header-rows: 1

   * - Stripe
     - 1.0
     - 1.1
   * - Die
     - 823.08 x 212.02 um, 174,509 um2
     - 872.76 x 224.44 um, 195,882 um2
   * - Own cells routed, of them port buffers and hold cells
     - 24,280, 7,384, 9,127
     - 25,765, 7,157, 10,510
   * - Own cell area in sign-off
     - 2,496 um2
     - 2,685 um2
   * - Setup WNS at SS, hold at FF (tiles by their views)
     - +48.1 ps, +18.2 ps
     - +122.5 ps, +24.9 ps
   * - SLVT share of own cells
     - 1.7%
     - 1.7%
   * - Hold buffers at the row-end bus inputs
     - 3,075 (2.9 an endpoint)
     - 3,912 (3.7 an endpoint)
   * - Clock, own registers' mean at SS and FF
     - 412.6 and 272.6 ps
     - 418.5 and 283.0 ps
   * - Tile offsets from that mean, SS and FF
     - -22.9 to -2.9, -10.0 to +2.4 ps
     - -31.6 to -0.1, -19.6 to -2.8 ps
   * - Power, func and shift
     - 327.97 mW, 317.5 mW
     - 325.35 mW, 315.3 mW
   * - IR, func and shift (worse rail)
     - 1.671%, 1.67%
     - 1.734%, 1.731%
   * - Wire length
     - 130,683 um
     - 136,344 um
   * - DRC
     - pass
     - pass
   * - Flat timing, func setup at SS and hold at FF
     - +35.3 ps, +6.8 ps
     - +32.0 ps, +9.3 ps
   * - Flat timing, shift and capture
     - +249.5 ps, +9.4 ps
     - +267.5 ps, +11.5 ps

``make handoff`` with its pin and model checks and the timed scan_en
simulation of the kept stripe ran in the release run (the run record
Release 1.1).
