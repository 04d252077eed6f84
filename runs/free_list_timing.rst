================
Free list timing
================

The first free list computed its list of free tags through the picker in
the same cycle. Trial synthesis at SS (1,176 ps, 35 ps uncertainty) showed
that the list settled about 1,000 ps into the cycle, while the allocate
stage's loop needs it at the start. Three versions were synthesized alone,
with the late commit count at 950 ps and the freed tags at 800 ps:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells (192 / 160 tags)
     - Worst slack (192 / 160)
     - Worst path
   * - same-cycle picker, list combinational
     - 13,659 / -
     - -92 / -
     - freed tags into the segment counts; the list itself settled at about
       1,000 ps and was not constrained in this run
   * - registered 20-entry list, merge-tree picker
     - 12,959 / 10,963
     - -445 / -536
     - last_q through the merge tree to count_q
   * - registered list, picker ranked from registered segment counts
     - 11,618 / 10,062
     - -89 / -120
     - alloc_count to last_q, count_q and list_q

The third version is in the design. Its worst path starts at the commit
count, whose 950 ps input delay was a conservative guess. In the placed tile
the whole design meets timing at SS (run place-160). The cost is latency: a
released tag reaches the list two edges later than with a same-cycle picker,
and can be allocated four edges after its release.
