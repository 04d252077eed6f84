==========================
Stripe first sign-off runs
==========================

The stripe's first whole run was stopped by the machine's memory limit while
the tile's whole run went on beside it. The second ran alone after the
test-mode budgets of columns 1 and 2 were restated (see
`stripe_route <stripe_route.rst>`_). Every check passed but the gate simulation
and the record, for which ``runs/signoff.csv`` has no stripe row yet (a run
with ``--record`` writes it):

.. code-block:: text

   PASS  size          2 of 2     PASS  electrical   19 of 19
   PASS  structure     6 of 6     PASS  corners      14 of 14
   PASS  design       14 of 14    PASS  lvs           7 of 7
   PASS  equiv         6 of 6     PASS  macros        7 of 7
   PASS  placement     4 of 4     PASS  rtl           6 of 6
   PASS  grid          7 of 7     PASS  power         5 of 5
   PASS  crossings    11 of 11    PASS  routing       6 of 6
   PASS  parasitics    3 of 3     PASS  bench        14 of 14
   PASS  slack        63 of 63    PASS  ir            2 of 2
   PASS  clocks       33 of 33    PASS  exceptions    3 of 3
   PASS  constrained  26 of 26    PASS  sdc          31 of 31
   PASS  coverage      3 of 3     PASS  mutants       2 of 2
   FAIL  gatesim       4 of 18    PASS  drc           3 of 3
   PASS  levels        1 of 1     ERROR record        0 of 1
   SIGNOFF FAIL rename_stripe (not signed off): 27 passed; failed: gatesim, record

The static drop from the bump array to the tile pins is 1.52% on VDD and
1.53% on VSS, against the stripe's 1.8%, with each tile counted at the
36.26 mW of its own run:

.. code-block:: text

   Worstcase IR drop: 1.06e-02 V
   Percentage drop  : 1.52 %
   Worstcase IR drop: 1.07e-02 V
   Percentage drop  : 1.53 %

The gate simulation fails in 14 of its 18 runs at the first clock edge:

.. code-block:: text

   [1.000 ns] %Error: rename_free_list.sv:308: Assertion failed in rename_stripe_tb.dut.u_u_tile0.u_free_list

At the top the tiles are simulated as their RTL, with the RTL's assertions,
from random start states. The tiles' ``rst_n`` comes from the stripe's reset
synchronizer, which needs two edges to pass the reset on, so at the first
edges the tile's assertions are judged on random state. The fix is to judge
them only once a reset has been seen, which changes the tile's RTL, and both
levels must then be signed off again. It is listed as open.

Flat timing of the whole stripe with each tile's parasitics (``make
flat-timing``, after the sign-off runs) meets setup and hold in every mode:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)
   capture  ff          419.9        0.0       6.7       0.0
   capture  ss          183.6        0.0      29.4       0.0
   func     ff          271.7        0.0       5.3       0.0
   func     ss           29.2        0.0      29.4       0.0
   shift    ff          419.9        0.0       6.7       0.0
   shift    ss          183.6        0.0      29.4       0.0

Its first run failed by about 490 ps in func mode, because the flat session
read the constraints before marking the trees as built, so the port budgets
counted from the ideal clock edge. Its second failed by 60.5 ps on a scan
hop from tile 5's lockup latch into tile 2, which the stripe's constraints
leave to the shift mode at the tiles' pins. Flat, those are hierarchical
pins, so the script gives the same exception through them.
