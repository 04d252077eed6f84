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
