=====================
Stripe scan stitching
=====================

The stripe's chains ran through the tiles alone. The placement step now
swaps the 2,116 row-end bus registers for scan flops and stitches them in:
chain j takes a band of the west registers from ``scan_in[j]``, enters tile
0 through a lockup latch on the channel clock, and leaves tile 7 through a
band of the east registers to ``scan_out[j]``.

The first placement also took the APB registers into the west bands. The
functional mode then timed a chain hop from a ``core_clk`` row-end register
into an APB register's scan input, 8 ps apart across the two clocks:

.. code-block:: text

   Startpoint: u_row1_west.bus_out_valid$_SDFF_PP0_ (core_clk)
   Endpoint: u_apb_regs.prdata[12]$_SDFF_PP0_ (apb_clk)
                            -224.9   slack (VIOLATED)

The APB registers and the synchronizers stay plain since, and placement met
setup and hold in every mode. Both equivalence checks of the placed stripe
first failed on the inputs of tile 0, whose ``scan_in`` the latches now
drive; they pass with the tiles' scan inputs held in the comparison, as the
tile's own check with ``scan_en`` held low allows.

The routed stripe then missed hold in shift and capture mode at SS by
11.2 ps, on the paths from the APB registers into the configuration
synchronizers. In test mode both run on phase 3 through muxes of their own,
340 ps apart in clock latency, and routing took about 30 ps of the
placement's margin. The test-mode hold repair now keeps 40 ps.

.. list-table::
   :header-rows: 1

   * - Layout (flow reports, ps)
     - func setup SS
     - func hold FF
     - shift hold SS
     - shift hold FF
     - stripe cells
   * - placed, APB registers in the chains
     - -224.9
     - 6.1
     - 55.6
     - 20.4
     - 13,287
   * - placed, row-end registers only
     - 61.5
     - 6.1
     - 55.6
     - 20.4
     - 13,180
   * - routed, 10 ps test-mode hold margin
     - 109.5
     - 10.9
     - -11.2
     - 4.7
     - 32,361
   * - routed, 40 ps test-mode hold margin
     - 110.8
     - 5.5
     - 96.5
     - 37.3
     - 33,957

The chains of the routed stripe, traced by ``make chains-stripe``:

.. code-block:: text

   chain   west   east   tiles   total  inverting  lockup latch
       0     88     88    4880    5056         no  scan_lockup_0
       5     89     89    4888    5066         no  scan_lockup_5
   info  60756 flops on chains (2116 own), lengths 5056 to 5066, mean 5063.0, spread 10 (0.20% of the mean)
   pass  12 chains traced from scan_in through the tiles to scan_out, balanced within 2% of the mean

``make scan-sim-stripe`` entered test mode from the pins and shifted a
pseudo-random stream of 10,148 phase periods through all twelve chains of the
routed stripe and tile netlists (SCAN PASS, 909 s of simulation, 1.5 GB).

The stripe bench's scan run modelled the RTL's direct chains and failed on
the stitched netlist in the gate simulation. It now checks the model at every
``tck`` where the functional path is transparent, and a 320-period stream
with one lag and polarity per chain where it is not. The gate simulation of
the placed stripe then passed all 18 runs, with lags of 176 and 178 periods.

The hold buffers grew from 17,139 to 18,772 with the wider margin and the
2,116 scan inputs. The APB registers are not scanned, so their 81 bits
are observed only through the functional paths.
