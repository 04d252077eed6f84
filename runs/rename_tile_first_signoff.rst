First routed tile and sign-off
==============================

The tile was taken from placement through the clock tree, routing, fill and
stream-out with ``make tile``, and signed off with
``signoff run signoff/rename_tile.toml -j 8``.

Layout
------

The tree was first built from LVT buffers. Its insertion of about 245 ps at
SS left the path from ``rst_n`` to ``ren_valid`` 10.7 ps short after repair.
Both port budgets count from one register's clock pin, the input from its
late arrival and the output from its early one, so the 5% derates on the tree
are paid twice on this port-to-port path. SLVT tree buffers took the insertion
to about 205 ps and the miss to 4.8 ps, and repair on global routes closed it.

=================  =========  =========  ========  ========
Stage (func mode)  SS setup   SS TNS     FF hold   Hold buf
=================  =========  =========  ========  ========
6_place (ideal)    +20.6      0          +5.9      0
7_cts              -6.1       -6.1       +7.9      1,266
global routes      +7.8       0          +10.6     2,300
final (extracted)  +14.2      0          +8.2      2,312
=================  =========  =========  ========  ========

Times are in ps. The shift and capture modes have over 1.3 ns of setup slack
and the same worst hold as func. Global routing ended without overflow, and
detailed routing ended with no violation. ASAP7 has no antenna rules, so the
antenna check finds nothing by construction.

======================  =====================================
Final figure            Value
======================  =====================================
Cells (taps included)   78,525
Cell area               9,879 um2, 53.8% of the core
SLVT share              15.4% of cells (limit 25%)
Hold buffers            2,312, 209.5 um2, 2.1% of cell area
Register clock at SS    173 to 220 ps, mean 195 ps
Register clock at FF    102 to 132 ps, mean 116 ps
======================  =====================================

Sign-off
--------

The first run stopped in the netlist reader, which refuses an instance and
a net of one name. The scan enable tree names each buffer and its net alike
(``scan_enable_0``), so the final step now renames such nets.

The timing reports of sign-off agree with the flow within a few ps:

=======  ======  =========  ========
Mode     Corner  Setup      Hold
=======  ======  =========  ========
func     SS      +29.6      +29.4
func     TT      +61.2      +17.9
func     FF      +72.0      +6.7
shift    FF      +1396.0    +6.7
capture  SS      +1365.4    +29.4
=======  ======  =========  ========

Hold at FF keeps 6.7 ps, which covers the 4 to 6 ps by which flat timing at
the stripe reads hold inside a block worse, with little to spare.

The whole run on the routed tile passed every check that applies to it but
one. The record check failed only because ``runs/signoff.csv`` had no row
for the tile yet, and a second whole run with ``--record`` writes it.

.. code-block:: text

   PASS  placement    4 of 4    PASS  slack        45 of 45
   PASS  size         2 of 2    PASS  corners      14 of 14
   PASS  design      14 of 14   PASS  coverage      3 of 3
   PASS  structure    7 of 7    PASS  bench        15 of 15
   PASS  grid         7 of 7    PASS  power         3 of 3
   PASS  crossings    4 of 4    PASS  routing       6 of 6
   PASS  lvs          7 of 7    PASS  gatesim      24 of 24
   PASS  equiv        5 of 5    PASS  drc           3 of 3
   PASS  rtl          6 of 6    PASS  ir            2 of 2
   PASS  parasitics   3 of 3    PASS  mutants       2 of 2
   PASS  electrical  19 of 19   PASS  exceptions    3 of 3
   PASS  clocks      15 of 15   PASS  constrained  26 of 26
   PASS  sdc         29 of 29   PASS  goals         1 of 1
   ERROR record       0 of 1   runs/signoff.csv has no row for rename_tile
   SIGNOFF FAIL rename_tile (not signed off): 27 passed; failed: record

Its main figures:

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup slack, func SS            29.6 ps
Hold slack, func FF             6.7 ps
Clock latency, skew (SS)        193.9 ps, 18.3 ps
Clock slew at the registers     33.8 ps (limit 60)
Power in the workload           36.3 mW
Static IR drop                  0.315% (2.2 mV; limit 0.6%)
Mutants caught                  90% of all, 95% of control
Line and branch coverage        100%, 100%
Router violations, DRC          0, 0
==============================  ==================================

The rtl check rests 52 of 22,866 compare points on 20,000 random cycles
(the free list's ``join_rank_q`` registers), as its note says. The DRC deck
ran on 40 of the die's 200 windows, and 24,973 markers in 12 rules that stock
blocks also break were not judged. The IR drop is static, at the workload's
power. The requirements ask for 3% at 1.25 times the peak, which is 2.4% at
the measured peak because the drop scales with current, shared as 0.6% in the
tile. The scan-shift power configuration was run later and gave 0.040%.

A second whole run with ``--record`` wrote the tile's row of
``runs/signoff.csv`` and passed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  equiv        5 of 5 items passed, 375 s
   PASS  crossings    4 of 4 items passed, 877 s
   PASS  electrical   19 of 19 items passed, 1187 s
   PASS  parasitics   3 of 3 items passed, 1189 s
   PASS  slack        45 of 45 items passed, 1192 s
   PASS  corners      14 of 14 items passed, 1192 s
   PASS  coverage     3 of 3 items passed, 1558 s
   PASS  bench        15 of 15 items passed, 1714 s
   PASS  rtl          6 of 6 items passed, 1728 s
   PASS  power        3 of 3 items passed, 1819 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  routing      6 of 6 items passed, 2095 s
   PASS  gatesim      24 of 24 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 2629 s
   PASS  mutants      2 of 2 items passed, 2984 s
   PASS  exceptions   3 of 3 items passed, 3653 s
   PASS  clocks       15 of 15 items passed, 3654 s
   PASS  constrained  26 of 26 items passed, 3654 s
   PASS  sdc          29 of 29 items passed, 3656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
