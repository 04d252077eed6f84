===========================
Stripe second sign-off runs
===========================

The tile's assertions now wait for a first reset, so the tile was built again
from synthesis and given a whole run with ``--record``. Its netlist and
figures came out as before (62,330 cells, setup +29.6 ps at SS, hold +6.7 ps
at FF) and the run gave SIGNOFF PASS with 27 checks.

The stripe was then built with its row-end registers in the scan chains
(`stripe_scan_stitch <stripe_scan_stitch.rst>`_) and given its whole run with
``--record``, alone among sign-off runs, beside simulations of the project's
own checks. It took 9,296 s, most of it in DRC:

.. code-block:: text

   PASS  lock          2 of 2     PASS  lvs           7 of 7
   PASS  placement     4 of 4     PASS  power         5 of 5
   PASS  size          2 of 2     PASS  macros        7 of 7
   PASS  structure     7 of 7     PASS  bench        14 of 14
   PASS  equiv         6 of 6     PASS  ir            2 of 2
   PASS  design       14 of 14    PASS  exceptions    3 of 3
   PASS  crossings     9 of 9     PASS  clocks       33 of 33
   PASS  rtl           6 of 6     PASS  constrained  26 of 26
   PASS  grid          7 of 7     PASS  sdc          31 of 31
   PASS  routing       6 of 6     PASS  gatesim      18 of 18
   PASS  parasitics    3 of 3     PASS  coverage      3 of 3
   PASS  electrical   19 of 19    PASS  mutants       2 of 2
   PASS  slack        63 of 63    PASS  drc           3 of 3
   PASS  corners      14 of 14    PASS  levels        1 of 1
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=4779 die_area_um2=1.7451e+05 core_area_um2=1.7389e+05 power_mw=306.51
            setup_slack_ns=0.1271 hold_slack_ns=0.013043 timed_endpoints=45156
   SIGNOFF PASS rename_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The gate simulation, which failed in 14 of 18 runs before, passes every run
on both netlists. The bench's scan run tells the RTL's direct chains from
the stitched ones and reports lags of 176 and 178 phase periods on the final
netlist.

The static drop from the bump array to the tile pins is 1.52% on VDD and
1.53% on VSS against the stripe's 1.8%, with each tile at the 36.26 mW of
its own run. The scan-shift configuration, run alone on the same layout
(``--only design,bench,power,ir``), gives 1.51% and 1.53% at 291.1 mW, with
each tile again at its functional 36.26 mW, since a hardened block is
counted at its own run's power whatever the top's workload. The tile's own
shift run draws 5.13 mW, so this bounds the drop in shift. Runs of the power
check made while the tile's run was still going counted each tile at 0 mW
and read 0.53% to 0.66%; those figures were dropped.

The mutant checks pass with survivors that a better test has not yet met:

.. code-block:: text

   tile    all      27 of 30 caught (2 proved equivalent), control 19 of 20
   stripe  all      26 of 30 caught, control 14 of 20 (the least allowed is 70%)

The stripe's control survivors all lie in the tiles' RTL (``advance`` of the
allocation read stage held at 1, the share counts' reset value held, the
free list's rank reset held). No test has been added for them or for the
tile's survivors yet, and they are listed as open.

Flat timing of the whole stripe with each level's sign-off parasitics
(``make flat-timing``) meets setup and hold in every mode:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          410.5        0.0       6.7       0.0
   capture  ss          141.2        0.0      29.4       0.0
   func     ff          287.8        0.0       6.7       0.0
   func     ss           29.2        0.0      29.4       0.0
   shift    ff          410.5        0.0       6.7       0.0
   shift    ss          141.2        0.0      29.4       0.0

The timed shift-capture-shift simulation (``make scan-en-sim-stripe``, SS
delays from each level's sign-off parasitics, every register started at
random) loads every chain from the pins, captures for one phase period with
``scan_en`` changed under the tester rule, and unloads 700 periods. From the
capture on, all 702 periods of the twelve chains equal those of the
zero-delay run of the same netlists:

.. code-block:: text

   SCAN_EN PASS 12 chains, 702 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt
   [tchk] timing checks (report-only, unit 1ps): 303 violation(s) on 299 instance(s)
   PASS  scan_en under the tester rule: timed ss run equal to zero delay

The 303 timing-check violations all fall in the first 620 ps, while the
netlist settles from its random start. The unload shows only what the east
row-end registers and tile 7 captured, and the FF corner was not run. With
the rule broken (``SCAN_EN_TESTER=together``, ``scan_en`` changed with
``scan_in`` and ``tck`` never stopped) the timed run differs from the
zero-delay reference in 3,437 bits from the first captured one:

.. code-block:: text

   chain 9: before period 5070 scan_out is 1, the reference has 0
   SCAN_EN FAIL 3437 mismatches, 0 unknown bits, 0 clock errors
