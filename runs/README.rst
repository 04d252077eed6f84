====
Runs
====

One row for each run that decided something. Timing is in ps at the slow
corner (SS) for setup and the fast corner (FF) for hold, in func mode, as the
flow's own reports give it. Before the clock tree, timing uses estimated wires
and ideal clocks. Overflow is from global routing, and DRC counts the router's
markers. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-192
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,955
     - `first_synthesis`_
   * - place-192
     - tile
     - placement
     - -88.4
     - -
     - -
     - -
     - -
     - -
     - `tile_first_placement`_
   * - place-160
     - tile
     - placement
     - 20.6
     - 0
     - 5.9
     - 0
     - -
     - 9,626
     - `tile_first_placement`_
   * - route-160
     - tile
     - routing and stream-out
     - 14.2
     - 0
     - 8.2
     - 0
     - 0
     - 9,879
     - `rename_tile_first_signoff`_
   * - stripe-route
     - stripe
     - routing and stream-out
     - 53.7
     - 0
     - 2.1
     - 0
     - 0
     - -
     - `stripe_route`_, `stripe_first_signoff`_
   * - stripe-place
     - stripe
     - placement
     - 31.2
     - 0
     - -4.3
     - -
     - -
     - -
     - `stripe_placement`_
   * - stripe-scan-place
     - stripe
     - placement with stitched chains
     - 61.5
     - 0
     - 6.1
     - -
     - -
     - -
     - `stripe_scan_stitch`_
   * - stripe-scan-route
     - stripe
     - routing and stream-out
     - 110.8
     - 0
     - 5.5
     - 0
     - 0
     - 3,329
     - `stripe_scan_stitch`_, `stripe_second_signoff`_
   * - stripe-clock-trunk
     - stripe
     - routing and stream-out
     - 111.8
     - 0
     - 2.4
     - 0
     - 0
     - 2,174
     - `stripe_clock_distribution`_
   * - tile-release-path
     - tile
     - routing and stream-out
     - 13.8
     - 0
     - 8.6
     - 0
     - 0
     - 11,078
     - `free_list_release_path`_, `closure_build`_
   * - stripe-closure
     - stripe
     - routing, hold repair on routed wires, stream-out and sign-off
     - 33.8
     - 0
     - 15.6
     - 0
     - 0
     - 2,496
     - `stripe_full_scan`_, `closure_build`_
   * - release-6597796
     - both
     - clean rebuild equal to the closure build; sign-off under the release
       bars stopped (tile audit time limit, stripe out of memory)
     - 13.8 (tile), 33.8 (stripe)
     - 0
     - 8.6 (tile), 15.6 (stripe)
     - 0
     - 0
     - 11,078 (tile), 2,496 (stripe)
     - `release_1_0`_
   * - release-8047486
     - both
     - clean rebuild equal to the closure build; sign-off under the release
       bars: SIGNOFF PASS at both levels, flat timing, hand-off
     - 13.8 (tile), 33.8 (stripe)
     - 0
     - 8.6 (tile), 15.6 (stripe)
     - 0
     - 0
     - 11,078 (tile), 2,496 (stripe)
     - `release_1_0`_
   * - area-synthesis
     - tile
     - placement
     - 24.6
     - 0
     - 5.4
     - 0
     - -
     - 8,940 synthesis; 10,477 placed (57.0%)
     - `tile_utilization`_
   * - area-repair-price
     - tile
     - placement
     - 22.4
     - 0
     - 5.3
     - 0
     - -
     - 10,639 placed (57.9%)
     - `tile_utilization`_
   * - area-registers-not-kept
     - tile
     - placement
     - -47.9
     - -454.0
     - 5.5
     - 0
     - -
     - 8,408 synthesis; 9,760 placed (53.1%)
     - `tile_utilization`_
   * - area-registers-not-kept-3b
     - tile
     - placement
     - 19.4
     - 0
     - 5.6
     - 0
     - -
     - 9,796 placed (53.3%)
     - `tile_utilization`_
   * - outline-1
     - tile
     - routing and stream-out
     - -1.6
     - -1.6
     - 9.3
     - 0
     - 0
     - 11,217 routed (52.3% placed)
     - `outline_52`_
   * - outline-2
     - tile
     - routing and stream-out
     - -2.0
     - -2.0
     - 9.4
     - 0
     - 0
     - 11,217 routed
     - `outline_52`_
   * - outline-3
     - tile
     - last repair on routed wires
     - 0.0
     - 0
     - 12.3
     - 0
     - 0
     - 11,283 routed
     - `outline_52`_
   * - outline-4
     - tile
     - last repair on routed wires
     - -1.5
     - -1.5
     - 12.3
     - 0
     - 0
     - 11,190 routed
     - `outline_52`_
   * - outline-5
     - tile
     - last repair on routed wires
     - 23.8
     - 0
     - 12.4
     - 0
     - 0
     - 11,031 routed (51.9% placed)
     - `outline_52`_
   * - outline-6
     - tile
     - whole sign-off, stopped on its electrical check
     - 22.4
     - 0
     - 12.0
     - 0
     - 0
     - 11,029 routed
     - `outline_52`_
   * - outline-7
     - tile
     - last repair on routed wires, signed off
     - 12.5
     - 0
     - 12.0
     - 0
     - 0
     - 11,060 routed (52.0% placed)
     - `outline_52`_
   * - stripe-outline-1
     - stripe
     - detailed routing, stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - `outline_52`_
   * - stripe-outline-2
     - stripe
     - routing and stream-out
     - -33.1
     - -202.2
     - 16.1
     - 0
     - -
     - -
     - `outline_52`_
   * - stripe-outline-3
     - stripe
     - routing and stream-out
     - 93.8
     - 0
     - 15.8
     - 0
     - 0
     - 2,616 (own cells)
     - `outline_52`_
   * - stripe-outline-4
     - stripe
     - routing and stream-out; sign-off failed on test-mode port windows and IR
     - 117.9
     - 0
     - 15.9
     - 0
     - 0
     - 2,596 (own cells)
     - `outline_52`_
   * - stripe-outline-5
     - stripe
     - routing and stream-out; sign-off failed on V6 spacing at the east edge
     - 112.8
     - 0
     - 16.1
     - 0
     - 0
     - 2,559 (own cells)
     - `outline_52`_
   * - stripe-outline-6
     - stripe
     - routing and stream-out; sign-off failed on M7 width and V6 spacing
     - 114.6
     - 0
     - 16.0
     - 0
     - 0
     - 2,570 (own cells)
     - `outline_52`_
   * - stripe-outline-7
     - stripe
     - routing and stream-out; sign-off failed on V6 spacing at the east bus ports
     - 117.7
     - 0
     - 15.7
     - 0
     - 0
     - 2,597 (own cells)
     - `outline_52`_
   * - stripe-outline-8
     - stripe
     - routing and stream-out; SIGNOFF PASS
     - 120.6
     - 0
     - 24.4
     - 0
     - 0
     - 2,685 (own cells)
     - `outline_52`_
   * - release-c830842
     - both
     - clean rebuild equal to the recorded build; sign-off under the release
       bars: SIGNOFF PASS at both levels, timed scan simulation, flat
       timing, hand-off
     - 12.5 (tile), 120.6 (stripe)
     - 0
     - 12.0 (tile), 24.4 (stripe)
     - 0
     - 0
     - 11,060 (tile), 2,685 (stripe)
     - `release_1_1`_
   * - stripe-outline-9
     - stripe
     - routing and stream-out with the gated row-end valid; SIGNOFF PASS at
       both levels with record, the tile's layout unchanged
     - 59.0
     - 0
     - 22.4
     - -
     - 0
     - 2,577 (own cells)
     - `row_end_valid`_

.. _first_synthesis: first_synthesis.rst
.. _tile_first_placement: tile_first_placement.rst
.. _stripe_placement: stripe_placement.rst
.. _stripe_route: stripe_route.rst
.. _stripe_first_signoff: stripe_first_signoff.rst
.. _rename_tile_first_signoff: rename_tile_first_signoff.rst
.. _stripe_scan_stitch: stripe_scan_stitch.rst
.. _stripe_second_signoff: stripe_second_signoff.rst
.. _stripe_clock_distribution: stripe_clock_distribution.rst
.. _free_list_release_path: free_list_release_path.rst
.. _stripe_full_scan: stripe_full_scan.rst
.. _closure_build: closure_build.rst
.. _release_1_0: release_1_0.rst
.. _tile_utilization: tile_utilization.rst
.. _outline_52: outline_52.rst
.. _release_1_1: release_1_1.rst
.. _row_end_valid: row_end_valid.rst

Runs of the RTL and testbench are recorded in `free_list_timing`_,
`tile_bench_first_rtl`_, `tile_mutants`_ and `stripe_mutant_tests`_, and
those of the hand-off views in `handoff_views`_.

.. _free_list_timing: free_list_timing.rst
.. _tile_bench_first_rtl: tile_bench_first_rtl.rst
.. _tile_mutants: tile_mutants.rst
.. _stripe_mutant_tests: stripe_mutant_tests.rst
.. _handoff_views: handoff_views.rst
