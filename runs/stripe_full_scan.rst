================
Stripe full scan
================

The stripe's chains passed the row-end registers and the tiles only. The 81
APB registers and the 36 registers of the configuration, core reset and bus
reset synchronizers were on no chain, so they were set and observed only
through functional paths. An earlier placement with the APB registers in the
west bands had missed setup in the functional mode by 225 ps, on a chain hop
from a ``core_clk`` row-end register into an APB register's scan input,
which the functional constraints timed as a ``core_clk`` to ``apb_clk`` path
with 8 ps between edges. The ``scan_out`` pins stood on the west edge, while
every chain ends in the east row-end registers, so twelve wires crossed the
stripe.

The placement step now also swaps the APB registers and the synchronizer
registers for scan flops, 2,233 in all. Chain j runs through its west band,
a run of six or seven APB registers, a lockup latch on the APB clock
(``scan_lockup_apb_j``), one or two synchronizers, each first stage followed
by its own second stage, and the channel lockup latch into the tiles. The
APB reset synchronizer and the TAP keep their plain registers, which clear
asynchronously, and so do the ``test_mode`` synchronizer and the phase
divider, which make the phases. The channel latch now stands beside the last
synchronizer of its chain. Placed at the tile pin, up to 300 um away, it
borrowed 125 ps in the functional mode. The ``scan_out`` pins now sit on the
east edge, centred on the spine channel.

The functional constraints bound the hop from the west row-end registers
into the APB registers by one core period, with no hold check, as they
bound the configuration crossing, and name only those registers. The hop
from the APB latch into the first synchronizer already falls under the
configuration crossing's bound. Without the new exception the placed stripe
missed setup on the hops, and with it all twelve meet the bound:

.. code-block:: text

   without:  u_apb_regs.scratch[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 19910.21 20455.28 -545.06 (VIOLATED)
   with:     u_apb_regs.scratch[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  1121.22   463.28  657.93 (MET)

Two other orders were dropped. With the APB registers first, the bound on
the hop from ``scan_in`` also counted the port's clock latency, and the hop
missed by 343 ps after the clock tree. With the synchronizers ahead of the
APB registers, the APB latch fed the channel latch directly, and the shift
paths through both latches borrowed time, which left the shift mode at a
setup slack of 0.0 ps in the flow's report.

The chains of the routed stripe, traced by ``make chains-stripe``:

.. code-block:: text

   chain   west   apb  sync   east   tiles   total  inverting  lockup latches
       0     88     6     2     88    4880    5064         no  scan_lockup_apb_0 scan_lockup_0
       5     89     7     4     89    4888    5077        yes  scan_lockup_apb_5 scan_lockup_5
   info  60873 flops on chains (2233 own: 1058 west registers, 81 APB registers, 36 synchronizers, 1058 east registers), lengths 5064 to 5077, mean 5072.8, spread 13 (0.26% of the mean)
   pass  12 chains traced from scan_in through the APB registers, synchronizers and tiles to scan_out, balanced within 2% of the mean

The total of own scan flops is odd, so the chains can no longer all be
non-inverting. Those with seven APB registers invert, and the tracer's
inversion for each chain is what the benches and the tester use.

.. list-table::
   :header-rows: 1

   * - Flow reports (ps)
     - Before
     - After
   * - Own scan flops
     - 2,116
     - 2,233
   * - Chain lengths
     - 5,056 to 5,066
     - 5,064 to 5,077
   * - Placed: func setup SS, hold FF
     - 61.5, 6.1
     - 84.5, 6.1
   * - Placed: shift setup SS, hold FF
     - 209.7, 20.4
     - 210.6, 18.9
   * - Clock tree: func setup SS, hold FF
     - 69.3, 10.1
     - 30.3, 10.5
   * - Routed: func setup SS, FF
     - 110.8, 310.0
     - 50.3, 286.1
   * - Routed: func hold SS, FF
     - 53.9, 5.5
     - 48.6, 13.9
   * - Routed: shift and capture setup SS, FF
     - 141.5, 413.0
     - 193.4, 441.7
   * - Routed: shift and capture hold SS, FF
     - 96.5, 37.3
     - 68.5, 24.6
   * - Stripe cells
     - 33,957
     - 38,223
   * - Hold buffers
     - 18,772
     - 22,929

The routed functional setup at SS fell to 50.3 ps, on the path from the
core reset synchronizer's second stage through tile 2 to ``tile2_ren_valid``.
That register is now an SDFHx1, whose output is slower than the plain
flop's, and the flow may not resize scan flops.

The hold buffers grew by 4,157, most of them in the route step's functional
repair ahead of output port buffers (3,028 chains of them against 1,869).
The tiles' registers now sit 1 to 14 ps before the stripe's mean clock
arrival at SS, where they sat 0 to 16 ps after it, so the outputs that the
tiles drive have less hold margin against their port budgets. How much of
this a rerun of the unchanged design gives by itself, as it does for the
test-mode clock arrivals below, was not measured.

Each new check was seen to fail once. ``scripts/stripe_scan_chains.py`` on
four copies of the placed netlist:

.. code-block:: text

   APB link cut:             FAIL  chain 0: 0 scan loads after u_apb_regs.prdata[27]$_SDFF_PP0_
   APB latch on the channel clock:
                             FAIL  chain 0: scan_lockup_apb_0 is clocked from _06609_, and u_apb_regs.prdata[19]$_SDFF_PP0_ of its domain from _07709_
   APB register left plain:  FAIL  1 registers to be scanned are plain flops, such as u_apb_regs.prdata[29]$_SDFF_PP0_
   synchronizer reversed:    FAIL  chain 0: synchronizer first stage g_config[4].u_zero_sync.first_stage$_DFF_P_ passes the chain to u_row0_west.bus_out_data[465]$_DFF_P_, not to its second stage

``make scan-sim-stripe STRIPE_SIM_NETLIST=...`` simulates another netlist
against the chains traced in the routed one. With the scan input of
``u_apb_regs.prdata[30]``, the fourth APB register of chain 2, tied low:

.. code-block:: text

   chain 2: before period 5073 scan_out is 0, expected 1 (bit 0)
   ERROR: tb/scan/rename_stripe_scan_tb.sv:200: SCAN FAIL 2533 mismatches, 0 clock errors

On the routed netlists it entered test mode from the pins and shifted a
pseudo-random stream through all twelve chains (2,036 s of simulation on a
loaded machine):

.. code-block:: text

   chain 0: 5064 flops, not inverting, 5106 bits checked, known before its length in 333 periods
   chain 5: 5077 flops, inverting, 5093 bits checked, known before its length in 65 periods
   SCAN PASS 12 chains, 10170 periods

The sign-off's design, timing, crossings, equiv, rtl and structure checks
ran on the routed stripe. All passed but sdc. The crossings are those of
before (66 in func, 50 in capture), the first stage of every scanned
synchronizer still feeds its second stage alone, and both equivalence checks
pass with the [[inserted]] entry's held inputs unchanged:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  rtl          6 of 6 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 3129 s
   PASS  constrained  26 of 26 items passed, 3131 s
   FAIL  sdc          27 of 31 items passed, 3152 s
         fail input_delay/shift: tile1_br_checkpoint[0], tile1_br_checkpoint[1], tile1_br_checkpoint[2] and 593 more: [-0.5295, 1.97] ns against the mean clock arrival at SS (min at most 0, max at least 1.99)
         fail output_delay/shift: tile1_br_ready, tile1_dec_ready, tile1_rel_ready and 691 more: [0.5295, 1.53] ns against the mean clock arrival at SS (min at most 0.51, max at least 1)

The same two items fail in capture mode. The test-mode port entries of
columns 1 and 2 allow 0.51 ns from a phase's edge at the stripe to the
tiles' registers, and this layout takes 0.5295 ns. The stripe's own
registers also see phase 0 at 1.064 ns and phase 3 at 0.845 ns at SS,
against 0.952 and 0.768 ns before. Most of that rise is not the scan
change: the unchanged design, rerun from its synthesis with the flow's four
threads, moved the same way. The tiles' clock pins, with the flow's
extracted wires at SS in shift mode, give the rest:

.. list-table::
   :header-rows: 1

   * - Clock pin arrival after the phase edge (ps)
     - Before
     - Before, rerun
     - After
     - After, channel latches at the tile pin
   * - ``u_tile1`` (phase 2)
     - 360 to 423
     - 362 to 426
     - 344 to 407
     - 349 to 411
   * - ``u_tile2`` (phase 1)
     - 564 to 659
     - 568 to 658
     - 622 to 718
     - 554 to 644

Column 2 reaches its tiles 55 ps later in this layout, which is most likely
what breaks the 0.51 ns entry. With the channel latches back at the tile pin
it came back, but that layout missed hold at FF by 4.4 ps in both test modes
and was not taken further. The column trees belong to the clock
distribution, which is being reworked, so the layout is left as checked.

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - Before
     - After
   * - func setup SS, TT, FF
     - 127.1, 257.2, 326.2
     - 76.4, 217.3, 298.0
   * - func hold SS, TT, FF
     - 51.7, 27.6, 13.0
     - 49.2, 32.1, 19.3
   * - shift and capture setup SS, TT, FF
     - 141.8, 316.2, 410.8
     - 196.2, 366.6, 442.7
   * - shift and capture hold SS, TT, FF
     - 94.1, 57.3, 36.3
     - 64.9, 38.6, 22.9

Open: the sdc check fails as above, so the stripe is not signed off. Not
run: the sign-off's drc, lvs, power, ir and layout checks, the timed scan_en
simulation (``make scan-en-sim-stripe``), the stripe's benches, whose RTL did
not change, and the chain flush at FF or with cell delays. The crossings
check does not search the shift mode. The before column of the flow and
sign-off tables comes from the earlier build, not from a rerun with four
threads.
