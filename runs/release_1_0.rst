===========
Release 1.0
===========

Release 1.0 is cut from a run of ``make signoff`` in a clean clone with an
empty build folder, with the whole sign-off runs given the release bars
(``SIGNOFF_FLAGS=--release``). The first such run did not give a release:
the tile's run stopped one of its timing audits at the time limit. This
record covers that run, what followed, and the release run of commit
8047486 (Release run, at the end).

Continuous integration
======================

The CI run before it failed in its early constraint check of the stripe:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 120 s
         fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at
         constraints/rename_stripe/func.sdc:77, set_false_path at constraints/rename_stripe/func.sdc:78

Those two lines bound the chain hop from the west row-end registers into
the APB registers, which exists only once the chains are stitched at
placement, and the early check read the synthesized netlist. It now reads
the stripe's placement (``3_place.def``), after the stripe's floorplan check
in ``make ci``, and passes there with all 15 exceptions matched.

That run also noted that the stripe's setup exception on the hops into the
tiles' ``scan_in`` pins, a false path inside ``core_clk``, needs the
project's proof. The tile's chain check now gives it (see the plan, section
Chains and lockup latches).

First release run
=================

Commit 6597796 was cloned into ``/work/release`` with ``build`` linked to an
empty folder, and built with ``make -k -j8 signoff SIGNOFF_FLAGS=--release``
at the Makefile's pinned 8 threads and 6 sign-off jobs. ``make signoff``
now runs its parts side by side: the tile's whole run, its shift
configuration and its own checks once the tile is built, the stripe's own
checks and the timed scan simulation once the stripe is built, and the
stripe's whole run and shift configuration after the tile's whole run.

Both levels were rebuilt from synthesis and came out the same, file for
file, as the closure build that the sign-off record holds:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, both builds
   * - ``rename_tile/final.def``
     - 7c60739adcae8cbb
   * - ``rename_tile/final.v``
     - f12006cf24e4cd92
   * - ``rename_tile/views/rename_tile_ss.lib``
     - d25b57f14aec50a9
   * - ``rename_stripe/final.def``
     - 96986dd57b55b395
   * - ``rename_stripe/final.v``
     - 97549615a217acfe

The tile took 5 minutes from synthesis to its views and the stripe 3
minutes more to its GDS. The tile's whole run took 2 hours 33 minutes.

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 9157 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
         see .../signoff/rename_tile/timing/func/SS/audit.log
   ERROR exceptions, clocks, constrained: the same audit
   FAIL  record       13 of 14 items passed, 0 s
         fail measured: 3 recorded figures were not measured: excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL rename_tile (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed with the figures on record (setup +35.4 ps, hold
+9.4 ps, 39.56 mW, mutants 27 of 30 and 19 of 20). The four failed checks
share the audit of the functional mode at SS, and the record check failed
on the three figures that audit gives. In the closure build's run the same
audit had finished just inside the limit: each SS audit runs about an hour
on one thread at 118,000 cells (see Audit time at the tile). The tile's configuration now sets
``patience = 2``, which doubles every tool's limit, and changes nothing
that is judged.

The stripe's whole run followed the tile's failed one. It had passed lock,
design, size, structure, placement, grid, equiv, parasitics, corners,
electrical, slack (63 of 63 items), crossings, routing, rtl, bench, power
and macros, and its shift configuration had passed at 317.51 mW, when the
machine ran out of memory 32 minutes in. A second
release run of the later commit, a CI run and four timed scan simulations
had been started beside it, and the kernel stopped the stripe's sign-off
process (13.5 GB) and the second run's tile sign-off. Neither level has a
release verdict from this run. A release run must have the machine to
itself: the stripe's whole run alone takes about 14 GB, the tile's about 11
GB with up to 3 GB for each of its six timing audits.

The project's own checks all passed in this run: the tile's floorplan,
chains, scan shift (SCAN PASS, 1,238 cycles), reset, SLVT 24.99% and hold
cells 2.63%, and the stripe's chains, scan shift from the pins (SCAN PASS,
10,170 periods), reset from random state, and SLVT 1.7%.

Timed scan simulation
=====================

The timed shift, capture and shift of the routed stripe ran in this run on
the final netlists, after the last hold repair, at SS and FF side by side,
with a full unload of every chain. It read the flow's own extraction of
both final databases (``SCAN_EN_PARASITICS=extracted``) in place of the
sign-off's parasitics, so that it could start once the stripe was built.
That extraction gives somewhat more capacitance on some nets than the
sign-off's (see Hand-off views, Closed design), and leaves out the via
resistance that the sign-off sets.

.. code-block:: text

   timed simulation, ff corner, tester rule: 12463 s
   SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
   timed simulation, ss corner, tester rule: 12532 s
   SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
   PASS  scan_en under the tester rule: timed runs at ss ff equal to zero delay

Each took three and a half hours on the loaded machine. The run with the
tester rule broken was not repeated on these netlists; it failed with
11,983 mismatches on the closure build's netlist before its last hold
repair (Stripe scan_en timed simulation).

Audit time at the tile
======================

A timing-only run of the tile with the new limit (``--only
sdc,clocks,constrained,exceptions -j 6``, on the same layout, with no other
run on the machine but its own) timed the audits: the functional one at SS
took 61.5 minutes, past the old limit, and the shift one 58 minutes. The
capture audit started only once those two had ended, as in the release
run, and had not finished when this record was written. A whole tile run
therefore takes about two and a half hours.

Release run
===========

Commit 8047486 was cloned into ``/work/release3`` with ``build`` linked to
an empty folder, and built with ``make -k -j8 signoff
SIGNOFF_FLAGS=--release`` at the pinned 8 threads and 6 sign-off jobs, with
no other run on the machine but the tile placement trials of Tile
utilization (one at a time, at 4 threads, about 2 GB each, in a worktree of
their own), which ended before the stripe's run began. The run started at
05:53 UTC; the stripe's sign-off ended at 11:04, and the flat timing,
hand-off and hand-off checks followed (to 11:15).

Both levels were rebuilt from synthesis and came out the same, file for
file, as the closure build and the first release run: the SHA-256 digests
of ``final.def``, ``final.v`` and ``final.gds`` of both levels and of the
tile's SS view agree (``7c60739adcae8cbb``, ``f12006cf24e4cd92``,
``1099b30d3efaa0a7``, ``96986dd57b55b395``, ``97549615a217acfe``,
``be7b4b7b36fae9aa``, ``d25b57f14aec50a9``). The figures on record in
``runs/signoff.csv`` therefore belong to this layout as well.

The tile's whole run under the release bars took 10,111 s (2 h 49 min);
its functional, shift and capture audits at SS all finished inside the
doubled limit:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 10103 s
   PASS  clocks       15 of 15 items passed, 10104 s
   PASS  constrained  26 of 26 items passed, 10105 s
   PASS  sdc          29 of 29 items passed, 10111 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ops_per_cycle=10 bench_ops_per_cycle_scarce=8.93 bench_ops_per_cycle_ten_free=10
     synth_cells=69784 die_area_um2=19212 core_area_um2=18374 cell_area_um2=11021 power_mw=39.563
     period_ns=1.176 setup_slack_ns=0.035351 hold_slack_ns=0.009433 timed_endpoints=46665
     exceptions=8 excepted_endpoints=14
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compares these figures with ``runs/signoff.csv`` and
passed on all 17; the run was not made with ``--record``, so the file is
unchanged. The mutant check left the four survivors that the pending list
names (picker candidate subtraction, free-list view, segment sum bit, join
rank reset).

The stripe's whole run under the release bars started at 08:52, once the
tile's had ended, and took 2 h 12 min, most of it in the design-rule deck
(366 windows, 7,924 s):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 4311 s
         note: survivors were not tried for equivalence: yosys exited with -9 ...
   PASS  drc          3 of 3 items passed, 7924 s
         note: the deck ran on 366 of the die's 1826 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=4779 die_area_um2=1.7451e+05 core_area_um2=1.7389e+05 cell_area_um2=2496.3
     power_mw=326.91 period_ns=1.176 setup_slack_ns=0.048054 hold_slack_ns=0.018173
     timed_endpoints=45543 exceptions=15 excepted_endpoints=488 max_delays_ns=1.176
   SIGNOFF PASS rename_stripe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its power read 326.91 mW against the 327.97 mW on record, inside the record
check's tolerance; every other figure equals the record. The mutant check
left the three survivors that the pending list names (tile 7's bus word
gate, the sharing counts' reset value in tiles 1 and 7); its own attempt to
prove them equivalent ran out of memory again (``-9``), so they rest on the
reading in Stripe mutant tests. The design-rule deck judged the windows
that the sign-off draws by default, 366 of 1,826.

Shift configurations, own checks and timed simulation
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Tile scan-shift power and IR
     - 5.70 mW, IR 0.044% (SIGNOFF PARTIAL with design, bench, power and ir
       passed, as that configuration runs only those)
   * - Stripe scan-shift power and IR
     - 317.51 mW, IR 1.667% (the same four checks passed)
   * - Tile floorplan check
     - every item passed on the final database
   * - Tile chains, scan shift in simulation of the routed netlist
     - SCAN PASS, 12 chains, 1,238 cycles; balanced within 2%
   * - Tile reset from unknown state
     - RESET PASS
   * - Tile SLVT share, hold cells
     - 24.99% of the cells (21,815 of 87,285, at most 25%); hold buffers 2.63% of the
       cell area
   * - Stripe chains, scan shift from the pins
     - 12 chains traced and balanced within 2%; SCAN PASS, 10,170 periods
   * - Stripe reset from random state, SLVT share
     - RESET PASS; 1.7% of its cells
   * - Timed shift, capture and shift of the stripe
     - SCAN_EN PASS at SS (11,869 s) and FF (12,036 s): 12 chains, 5,111
       periods from the capture on equal to the zero-delay run, unloaded
       end to end, on the flow's own extraction

Flat timing of the whole stripe on the sign-off runs' parasitics (``make
flat-timing``), in ps:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          468.9        0.0       9.4       0.0
   capture  ss          249.5        0.0      26.9       0.0
   func     ff          279.3        0.0       6.8       0.0
   func     ss           35.3        0.0      26.9       0.0
   shift    ff          468.9        0.0       9.4       0.0
   shift    ss          249.5        0.0      26.9       0.0

Both whole runs' exit status was 0, and ``make handoff`` then built every
view of both levels into ``build/handoff/`` with their manifests (the
stripe's lists 25 files). The pin checks then found all 1,734 signal pins of
the tile's abstract and all 7,393 of the stripe's on their GDS, in layer
and place to 1 nm, with equal outlines, and the model check found the
stripe's Liberty model within 1% of the period of flat timing on all
14,714 port checks at SS and at FF. ``make`` ended with status 0 at 11:15
UTC, 5 h 22 min after it started.
