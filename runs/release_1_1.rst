===========
Release 1.1
===========

Release 1.1 is release 1.0's RTL and testbench in the 52% outline (the run
record Tile and stripe in the 52% outline). It is cut from a run of ``make
signoff`` in a clean clone of commit c830842 with an empty build folder,
with both whole sign-off runs given the release bars
(``SIGNOFF_FLAGS=--release``).

Release run
===========

Commit c830842 was cloned into ``/work/release`` with ``build`` linked to an
empty folder, and built with ``make -k -j8 signoff SIGNOFF_FLAGS=--release``
at the pinned 8 threads and 6 sign-off jobs, with no other run on the
machine. It started at 23:23 UTC and ended with exit status 0 after
1 h 53 min 22 s. Its largest process held 23.4 GB.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - tile, synthesis to views
     - 23:23
     - 23:26
   * - stripe, synthesis to GDS
     - 23:26
     - 23:27
   * - tile whole run, under the release bars
     - 23:26
     - 00:16 (3,009 s)
   * - stripe whole run, under the release bars
     - 00:16
     - 01:12 (3,310 s)
   * - timed scan_en simulation, SS and FF side by side
     - 23:28
     - 00:44 (4,541 and 4,545 s)
   * - flat timing, hand-off and its checks
     - 01:12
     - 01:16

Both levels were rebuilt from synthesis and came out the same, file for
file, as the build whose whole runs with ``--record`` gave the figures in
``runs/signoff.csv`` (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - ``rename_tile/final.def``
     - ba1c34b71e77b225
   * - ``rename_tile/final.v``
     - 37ed7f2147f0d50d
   * - ``rename_tile/final.gds``
     - 85c9a1dcac9a0c2d
   * - ``rename_tile/views/rename_tile_ss.lib``
     - 20b3f21cfb085863
   * - ``rename_stripe/final.def``
     - ac5fd097ae7f2eef
   * - ``rename_stripe/final.v``
     - 322a5355485e746c
   * - ``rename_stripe/final.gds``
     - 68a714d8f150a08d

Sign-off
========

.. code-block:: text

   PASS  sdc          29 of 29 items passed, 3009 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 3310 s
         note: the deck ran on 405 of the die's 2024 windows; --seed draws others
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rename_stripe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks found every main figure equal to ``runs/signoff.csv``:
the tile at setup +32.7 ps (SS), hold +11.5 ps (FF) and 39.27 mW, the
stripe at setup +122.5 ps, hold +24.9 ps and 325.35 mW. The goals hold the
dies at 21,724 and 195,882 um\ :sup:`2`, against 22,000 and 198,300. The
stripe's mutant check tried its survivors for equivalence and ran out of
memory and time doing so, as in release 1.0; the three survivors are those
that the pending list names.

Beside the whole runs
=====================

The scan-shift configurations passed: the tile at 5.68 mW with IR 0.041%
(VDD) and 0.039% (VSS), the stripe at 315.3 mW with 1.688% and 1.731%.
The project's own checks passed on both levels: the tile's chains (12 of
610 to 611 flops), scan shift (SCAN PASS, 1,238 cycles), reset, SLVT 23.9%
and hold buffers 2.48%, and the stripe's chains (12 of 5,064 to 5,077
registers), scan shift from the pins (SCAN PASS, 10,170 periods), reset
from random state and SLVT 1.7%.

The timed shift, capture and shift of the routed stripe under the tester
rule ran on the final netlists with the flow's own extraction of both final
databases (``SCAN_EN_PARASITICS=extracted``):

.. code-block:: text

   timed simulation, ss corner, tester rule: 4541 s
   SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
   timed simulation, ff corner, tester rule: 4545 s
   SCAN_EN PASS 12 chains, 5111 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
   PASS  scan_en under the tester rule: timed runs at ss ff equal to zero delay

After the release run, the test case ``stripe_scan_en_together`` repeated
the simulation at SS on the same netlists with the tester rule broken
(``scan_en`` changes with ``scan_in`` and ``tck`` never stops), in the
release clone. It failed, as it must, after 4,727 s:

.. code-block:: text

   case stripe_scan_en_together: expected failure seen: ERROR: tb/scan/rename_stripe_scan_en_tb.sv:298: SCAN_EN FAIL 12393 mismatches, 0 unknown bits, 0 clock errors, 0 unload bits out of place (4727 s)

Flat timing on the sign-off parasitics met every mode at SS and FF:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          480.1        0.0      11.5       0.0
   capture  ss          267.5        0.0      25.1       0.0
   func     ff          250.6        0.0       9.3       0.0
   func     ss           32.0        0.0      25.1       0.0
   shift    ff          480.1        0.0      11.5       0.0
   shift    ss          267.5        0.0      25.1       0.0

Hand-off
========

``make handoff`` collected 22 files for the tile and 25 for the stripe,
each set with its manifest. The pin checks found every signal pin of both
abstracts in its stream, in layer and place to 1 nm (1,734 pins of the
tile, 7,393 of the stripe). The stripe's timing models agreed with flat
timing on the same parasitics in all 14,714 port checks at each corner,
8.7 ps at worst (``tile4_dec_rs2[11]``, setup at SS) against the 11.8 ps
that 1% of the period allows:

.. code-block:: text

   tile_dec_*         input     setup  1528    -0.1    -8.7     0.8  tile4_dec_rs2[11] (1244.4)
   tile_rel_*         input     setup   720    -5.0    -7.5    -2.3  tile4_rel_tag[72] (1347.2)
   pass  14714 checks within 1% of the period

Free-list assertions
====================

The tile RTL's two assertions on the free list (that every free tag is in
exactly one of the list, the picker's view and ``freed_q``, and that ten
free tags give ten list entries) report a failure once after each reset in
the simulator of the project's own checks, while the bench passes. A copy
of the RTL that prints the free list's state at each edge around the reset
(``make bench-sim`` with ``BENCH_REPLACE``, workload test) shows the edge
at which the simulator reports both assertions as failed, at 62.916 ns:

.. code-block:: text

   trace 63000 rst_n=1 start_q=1 sampled_start_q=1 list_count=0 free=128 listed=0 viewed=108 waiting=0 overlap=0

At the first edge after reset the free list's start flag is still set and
its list is still empty. The assertions leave out that edge through their
``disable iff`` on the start flag, which the simulator reads at its value
after the edge, already cleared, while the properties read the values
sampled before it. A second copy that takes the start flag into the
antecedent, where it is sampled, reported no failure in the workload and
reset tests, against 2 and 10 reports of the released assertions:

.. code-block:: diff

   -  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || u_free_list.start_q) overlap == '0 && free_tags == (listed | viewed | waiting));
   -  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || u_free_list.start_q) $countones(free_tags) >= WIDTH |-> list_count >= 5'(WIDTH));
   +  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !u_free_list.start_q |-> overlap == '0 && free_tags == (listed | viewed | waiting));
   +  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !u_free_list.start_q |-> ($countones(free_tags) >= WIDTH |-> list_count >= 5'(WIDTH)));

So the reports come from the assertions, and at every other edge of those
two runs the invariants held. The RTL of release 1.1 keeps the released
assertions, and the corrected form was not seen to fail on a faulty free
list; both stay open.
