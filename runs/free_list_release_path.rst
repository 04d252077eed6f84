=========================
Free list release path
=========================

A tag whose count reached 0 at edge r+1 used to be registered in freed_q at
r+1, join the picker's view at r+2 and enter the list at r+3, so the first
group that could allocate it committed at r+4. With few free tags this
latency held groups in A, and ten ops per cycle could not be sustained while
only ten tags were free. The free list now appends the tags released at an
edge to the list at that same edge, ahead of the picker's candidates, so the
group committing at the next edge can allocate them.

The released tags are found per release lane in the sharing counts. Each
lane that carries the lowest copy of its tag reads that tag's registered
count through its own 160:1 mux and adds the lanes of the last committed
group that carry the same tag, found by comparing the release tags with the
group's registered tags. The lanes that free their tag are compacted in lane
order into up to ten tags and a count. The per-tag freed vector is no longer
built, and the free list decodes the released tags itself for freed_q. In the
free list the released tags sit at count_q + d and the candidates at
count_q + D + c, where D is the released count. The room after the shift,
the candidates taken, the new count and the released tags that do not fit
are precomputed for each commit count, and the late commit count only picks
one of them. The freed_q mask is selected per segment of 16 tags from its own
copy of the commit count decode.

Both placements below start from synthesis. The first is the main build's
placement, the second the placement in the rtl worktree, THREADS=4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main build)
     - After (rtl worktree)
   * - Placed setup WNS / TNS at SS
     - 20.6 / 0.0 ps
     - 22.0 / 0.0 ps
   * - Placed hold WNS / TNS at FF
     - 5.9 / 0.0 ps
     - 5.3 / 0.0 ps
   * - Worst register-to-register setup slack at SS
     - 49.0 ps
     - 61.2 ps
   * - Cells after placement
     - 75,594
     - 86,796
   * - Cell area after placement
     - 9,626.4 um\ :sup:`2` (52.4%)
     - 10,816.6 um\ :sup:`2` (58.9%)
   * - SLVT cells after placement
     - 7,124 (9.4%)
     - 17,133 (19.7%)
   * - Cells and area after synthesis
     - 62,330, 8,167.3 um\ :sup:`2`
     - 69,784, 9,114.8 um\ :sup:`2`
   * - Worst slack in synthesis (estimate)
     - -101.5 ps
     - -273.7 ps
   * - ops_per_cycle, ops_per_cycle_scarce, ops_per_cycle_ten_free
     - 10.00, 8.00, 6.00 (the ten_free run fails: 160 of 400 cycles that
       started with ten or more tags free committed no group of ten)
     - 10.00, 8.93, 10.00 (every run passes)

The worst setup path of both placements is the ``rst_n`` to ``ren_valid``
port path, which did not change. The worst path through the new logic is the
worst register-to-register path of the tile:

.. code-block:: text

   u_share_count.op_tag_q[34]             0.0   last group's tags
   lane compare and count mux          ~500     lane frees its tag
   compaction, released count          ~710
   span and per-choice outcome          941
   u_free_list.list_q[8][7]/D          1047.9   slack +61.2 ps at SS

The cost is area. Synthesized alone, the sharing counts grew from 8,854 to
12,126 cells and the free list from 9,407 to 13,153. Most of it is the ten
per-lane count muxes, the 10 x 10 tag compares, the decode of the released
tags into freed_q and the wider span mux. Placement repair then took the SLVT
share from 9.4% to 19.7%, under the 25% limit but with less left for routing.
The utilisation of 58.9% is above the 52% that the outline was sized for.

The throughput figures come from the testbench's ten_free, workload and
scarce runs, on the present RTL before the change and on the changed RTL
with the updated model (the sign-off's bench check). The routed tile and its
sign-off are recorded in Closure build.

Not checked in the placement trial itself: clock tree, routing and sign-off
timing of this netlist, the equivalence check, and the testbench against the
updated model. The new
assertions were run with the previous testbench, whose model still follows
the old rule and reports the allocations as mismatches. No assertion of the
RTL failed in its random, list, workload and tags runs.

The checks were seen to fail on a copy of the RTL with two faults: the
released tags that do not fit were all dropped instead of going to freed_q,
and the lane count read left out the last group's additions. The first fault
failed the free list's check that every fitted tag is in the list, and the
tile's checks that every free tag is in exactly one of the list, the picker's
view and freed_q, and that ten free tags give ten list entries, in every run
tried (list, tags, review, recovery, workload, random seeds 1 and 3). The
second fault failed nothing, because the testbench never releases a tag at
the edge at which a group that allocates it or eliminates onto it commits.
The lane path's use of those additions is therefore not exercised.
