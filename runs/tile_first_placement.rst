=====================
Tile first placements
=====================

The first placement of the full tile (192 tags) ended 88.4 ps short at SS
after repair. Its worst paths were logic depth of 40 to 45 cells, not wire:

.. code-block:: text

   u_share_count.op_tag_q -> u_free_list.freed_below_q   -88 ps  tag decode, popcount adders
   u_compare.c_register   -> u_read.r_table_eligible     -82 ps  32:1 table read, 192:1 count mux
   u_free_list.last_taken_q -> u_output.ren_data          -76 ps  the allocate-stage loop

The RTL was restructured for them: the count read moved into its own R-stage
path with one-hot table reads, freed tags are registered before they join
the picker's view, and the list of free tags comes from registers.

The floorplan cost about 60 ps on its own. Placement regions in ASAP7 keep
every other cell out, so register bands cut the registers off from their
logic. The bands now hold the registers only for a first global placement
and are then removed, so the timing-driven pass starts from the planned
arrangement. That took the same netlist from -94.6 to -41.2 ps.

The SLVT share reached 25.6% after repair, over the 25% limit. Placement now
recovers power on paths with slack and repairs timing again.

.. list-table::
   :header-rows: 1

   * - Run
     - Tags
     - Setup WNS (SS)
     - Hold (FF)
     - SLVT
     - Utilization
   * - place-192
     - 192
     - -88.4
     - -
     - 25.6%
     - -
   * - place-160
     - 160
     - 20.6
     - 5.9
     - 9.4%
     - 52.4%

The place-160 figures are from ``make tile`` on the RTL with library clock
gates, on estimated wires and ideal clocks:

.. code-block:: text

   corner   setup_ws  setup_tns    hold_ws   hold_tns
   ss           20.6        0.0       22.0        0.0
   ff           59.6        0.0        5.9        0.0
   cells 75594, area 9626.4 um2, core 18374.4 um2, utilisation 52.4%
   RVT 54249, LVT 14221, SLVT 7124 cells (SLVT 9.4%)
   global routing on M2-M6: clean

Hold was not repaired or judged with a built clock tree in these runs.
