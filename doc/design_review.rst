=============
Design review
=============

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through it step by step, and its budgets were
recomputed. Each fault below was shown with a failing case and has a fix in
the plan, or a reason for none, and a test or run that covers it. The last
four rows before the closure were found on a later reading of the plan and
are settled the same way. The last five rows cover the closure. The first was found by the
bench run that holds the free pool at ten tags. The other four come from a
review of the plan's closure changes (the release path, the stripe's clock
entry, full scan and the corrected sizes) by a reviewer who had no part in
them and read only the requirements and the changed plan. The same review
worked through releases onto a nearly full list, a tag released at the edge
of an elimination onto it, a tag in several release lanes, a reset in the
middle of traffic and the scan hops between ``apb_clk`` and ``core_clk``, and
found them to hold.

.. list-table::
   :header-rows: 1
   :widths: 40 9 30 21

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Previous tag misses the previous group's writes. Group 1 writes
       ``x5`` with tag 41 and group 2 writes ``x5`` in the next cycle. Group 2
       reads the previous mapping of ``x5`` in R while group 1 is still in A,
       and gets the older tag 5. Tag 5 is released twice and tag 41 never.
     - critical
     - C also compares destinations with the group in R, and A bypasses
       previous tags as it does sources.
     - testbench runs ``review`` (back-to-back groups writing one register,
       checked against the model) and ``random``, each ending in a drain that
       must find every unmapped tag allocatable
   * - The pre-picked buffer does not refill after a shortage. The buffer
       holds 10 tags and the free vector 3. A group takes all 10 and ten
       releases free 10 more, but the buffer starts the next cycle with 3.
       The waiting group allocates nothing, so nothing refills and the tile
       stalls for good.
     - critical
     - The buffer's entries and the picker's candidates form one list, and
       the buffer refills to ten at every edge.
     - testbench run ``tags`` (drain to zero, release ten, and the waiting
       ten-tag group commits exactly four edges after the release), and
       ``workload``, whose scarce phase checks that each group commits in the
       first cycle the list holds its tags
   * - One checkpoint per branch deadlocks and halves throughput. A group with
       five branches waits for five of the four checkpoints. With two
       branches per group and one resolution per cycle the tile falls to five
       ops per cycle.
     - high
     - One checkpoint per group with a mask of its branches, two resolution
       lanes naming checkpoint and slot, and a restore that merges the writes
       up to the slot.
     - testbench runs ``recovery`` (ten branches, a mispredict at each slot,
       two mispredicts in one transfer) and ``workload`` (two branches per
       group at ten ops per cycle)
   * - A destination of ``x0`` allocates. A jump with ``rd`` = ``x0`` in slot
       2 takes a tag, and ``li x5`` in slot 3 matches its ``x0`` source
       against it. ``x5`` gets the link value and the tag is never released.
     - high
     - An ``rd`` of 0 means no destination, and a source ``x0`` always reads
       tag 0.
     - testbench runs ``review`` and ``random``, with stores, branches and
       jumps to ``x0`` mixed with ops that read ``x0``, and the drain check
   * - A chain of moves does not resolve to its root. ``mv x2, x1`` and
       ``mv x3, x2`` share a group, with ``x1`` on tag p at count 1. The
       second move allocates, though the requirements ask the chain to
       resolve to p.
     - medium
     - Roots are found by index through older moves, moves are ranked per
       root, and each root has an allowance from its count.
     - testbench runs ``review`` and ``random``, with chains of two to four
       moves on roots at counts 1 to 3, in one group and across groups, the
       assertion that no count passes 3, and ``workload``
   * - Ports accept transfers in reset. ``core_rst_n`` falls in mid-cycle
       with ``dec_valid`` and ``dec_ready`` high, and the group is taken at
       the edge that resets D. Releases taken in reset drop the counts of
       reset tags to 0.
     - high
     - Both edges of ``core_rst_n`` are synchronized in the stripe, and the
       ready outputs and ``ren_valid`` are low in every cycle with ``rst_n``
       low.
     - testbench run ``reset`` of both levels (a core reset in mid-traffic
       with valid held high on every port, and a transfer in the first cycle
       after it)
   * - A core reset drops spine bus words. The bus carries a word every cycle
       while ``core_rst_n`` is held for 16 cycles, and the words are cleared
       although the interconnect is not in reset.
     - high
     - The bus stages and row-end registers have their own reset,
       ``bus_rst_n``.
     - testbench run ``reset`` of the tile and the stripe's reset and bus
       runs (a core reset alone with bus words every cycle, each at the row's
       fixed latency, and a bus reset alone with renaming going on)
   * - The stripe's scan ports have no phase reference. The divider powers up
       in any of its four states, so a tester that changes ``scan_in`` every
       fourth ``tck`` edge hits phase 3's sampling edge in one start out of
       four.
     - medium
     - The divider is held at 00 while the synchronized ``test_mode`` is low,
       so phase 0 first rises at ``tck`` edge n+2. ``scan_in`` is timed
       against phase 3 and ``scan_out`` against phase 0.
     - scan shift simulation entering test mode from the stripe's pins,
       stripe timing in shift and capture
   * - A 30 ps allowance for the stripe's port buffers cannot close.
       ``tile5_ren_dst`` closed at its tile budget misses at the stripe by 17
       to 25 ps, because the port buffer takes 47 to 55 ps at SS with derate.
       No clock offset lets both the input and the output allowance hold.
     - high
     - The tile adds 100 ps to north input budgets and 120 ps to north output
       budgets, and the stripe's tree holds the tile registers within -55 to
       +45 ps of its mean.
     - flat timing and stripe timing at SS and FF in every mode
   * - North pins at a 0.2 um pitch fill the edge and miss the track grid.
       645 pins take 129 um of the 132 um edge, the 345 renamed-op pins need
       69 um of a 66 um half, and 0.2 um is on neither the M3 nor the M5
       grid.
     - medium
     - Pins alternate between M3 and M5 on their own track grids, about 8.8
       per um, and need 73 to 77 um.
     - floorplan check (pin sides, layers and pitch)
   * - The cell ceiling overstates the planned size. A ceiling of 60,000
       cells lets a 55,000-cell tile pass, though the outline and the IR plan
       assume 30,000.
     - medium
     - None. The ceiling is twice each level's estimate because synthesis
       settings alone move the count by half. The planned sizes are held by
       setting ``NUM_PREGS`` after the first synthesis and by the outline
       goal added at RTL freeze.
     - the first synthesis count and the ``NUM_PREGS`` choice in the run
       records, and the outline goal
   * - The spine channel is a plain channel in all but name. Its logic needs
       well under 200 um\ :sup:`2`, yet the channel was planned 20 um wide,
       twice the 10 um allowed between tiles.
     - medium
     - The spine channel is 10 um, and the stripe about 567 x 148 um.
     - floorplan check (channel widths)
   * - Two registers that share one tag each get a move allowance, and the
       count overflows. Group 1 allocates T for ``x5`` and eliminates
       ``mv x6, x5`` onto it, so T's count is 2. Group 2, in the next cycle,
       holds ``mv x7, x5`` and ``mv x8, x6``. The roots are two entry
       registers, each at rank 0, and an allowance of 3 minus the count gives
       each of them 1. Both moves are eliminated, the 2-bit count wraps from
       4 to 0, and T can be freed while four registers map to it.
     - critical
     - A root mapped to an op of the previous group gets 2 only when that op
       allocated and no move was eliminated onto it, and otherwise 0. A root
       read from the table gets 2 only when the count read is at most 1 and
       no move was eliminated onto the tag at either of the two commits that
       the read can miss.
     - testbench run ``review`` (this sequence and its variants over one and
       two groups), and the assertion that no count passes 3
   * - A mispredict frees a checkpoint that an older branch of its group
       still needs. A group with branches in slots 2 and 7 takes checkpoint
       0. Slot 7 is mispredicted first, and the restore frees checkpoint 0
       although slot 2 is unresolved. A right-path group with a branch takes
       checkpoint 0, and when slot 2 is then mispredicted the table is
       rebuilt from the new group's snapshot.
     - critical
     - A mispredict frees every younger checkpoint, but in the one it names
       only clears the mask bits at and above its slot. That checkpoint is
       freed when its mask is empty.
     - testbench run ``recovery`` (this sequence, and branches of one group
       resolved out of order)
   * - The consumer cannot tell a held wrong-path group from the first
       right-path group. A mispredict is taken in cycle t and ``ren_ready``
       stays low until t+9. If the output held a wrong-path group it is
       delivered at t+9, and if the output was empty the first right-path
       group is. The ports look the same, so the consumer either drops
       right-path ops or executes wrong-path ones. On the decode side it is
       open whether the group taken in cycle t is discarded.
     - high
     - ``ren_squash`` marks every group held in the output storage after the
       mispredict's transfer edge until it is taken. Decode transfers up to
       and including that edge are discarded, and later ones are kept.
     - testbench run ``recovery`` (both histories with ``ren_ready`` held
       low, and decode transfers at the mispredict's edge and the next)
   * - The change of ``scan_en`` between shift and capture is never timed.
       The phases rise at 0, 2.5, 5 and 7.5 ns, so after the last shift
       ``scan_en`` must change at every tile between 7.5 and 10 ns, and
       sign-off holds it constant. A tester that changes it with ``scan_in``,
       at 13 ns, gives columns 3 and 2 an extra shift at 10 and 12.5 ns while
       columns 1 and 0 capture. Captures are wrong on good parts.
     - high
     - The tester stops ``tck`` after the edge that raises phase 3 for each
       change of ``scan_en``, in both directions, and restarts it when
       ``scan_en`` has settled at every tile (10 ns on each side of the
       change).
     - scan shift simulation (shift, capture and shift again, with timing
       and the tester rule)
   * - A picker in the allocate stage's cycle cannot close. The list of
       free tags took about 1,000 ps to settle through the picker, while the
       allocate-stage loop needs the list at the start of its cycle.
     - high
     - The list is a registered 20-entry list (the ten-entry buffer and a
       ten-entry candidate register) refilled by a picker that ranks from
       registered segment counts over a whole cycle. A released tag can be
       allocated four edges after its release instead of two.
     - testbench runs ``tags`` and ``workload`` (10.00 ops per cycle with the
       list full, 8.00 with about 20 free tags), and the placed tile's timing
   * - The planned 30,000-cell tile cannot hold the function. The first
       synthesis gave about 63,600 cells at 192 tags, with the 30 read ports
       of the alias table, the checkpoint table and its merge, the picker and
       the per-tag count update each taking 4,000 to 11,000 cells.
     - medium
     - ``NUM_PREGS`` is set to 160, the lowest size the requirements accept,
       which gives about 62,000 cells. The outline follows the synthesized
       area (196 x 98 um die), and the stripe grows with it.
     - the first synthesis record in the run records, the size check of the
       sign-off run (at most 1.5 times the locked 60,000)

   * - The list holds a released tag only four edges after its release. With
       ten tags free, half of them sit in the release pipeline, and a
       ten-op group waits: 6.00 ops per cycle in the bench run that holds the
       pool at ten free tags.
     - high
     - A tag released at an edge is appended to the list at that edge, ahead
       of the picker's candidates, as far as the 20 entries allow after the
       shift. The rest take the old path through the free vector. An
       overflow means the list was full, so ten free tags always give ten
       entries.
     - testbench run ``ten_free`` (10.00 ops per cycle), the tile's checks
       that every free tag is in exactly one of the list, the view and the
       release register, and the placed and routed tile's timing
   * - After the release path was added, the tile synthesizes to 69,784
       cells and places at 58.9% of the core frozen for 52%.
     - high
     - Function is neither cut nor padded, and the outline stays frozen with
       the RTL (the locked die area). The miss of the 52% utilization is
       listed as open with its figure. The sign-off's size check allows 1.5
       times the 60,000-cell ceiling.
     - the closure build's reports, the size check of the sign-off run, the
       open items
   * - In capture the APB configuration registers and the first stages of
       the configuration synchronizers are both on phase 3, and the APB
       clock reaches its registers earlier than the channel's, so a first
       stage could take the new value.
     - medium
     - The test modes keep hold checks on these paths, and the test-mode
       hold stage pads them to a 40 ps margin. Nothing is declared false in
       capture.
     - shift and capture hold in the stripe's reports and sign-off timing
   * - Figures of the plan were stale after the corrections (a 132 x 66 um
       tile, a 567 x 148 um stripe, storage at 192 tags, the trunk's buffer
       count and the tile offsets).
     - low
     - The plan gives the routed figures of the closure build.
     - the closure build's run record
   * - ``core_clk`` enters the north edge, which faces the row 0 cores, so
       the chiplet must bring the clock in over the plain channel between
       columns 1 and 2.
     - low
     - The integration notes state the entry point. Entry at the west pin
       cost 109 ps more insertion through the channel.
     - the integration notes, section Clocks

Two figures of the plan were also corrected. The pipeline registers come to
about 2,100 bits rather than 1,300. The allocate-stage loop has about 950 ps
with RVT scan flip-flops rather than 1,000 ps, and the stall mux on its state
must fit within it.

Outline at 52%
==============

The outline derived from the placed cells (the plan's section Tile area and
outline) and the stripe around it were given, with the requirements alone,
to a reviewer who had no part in them. The review recomputed the outline,
the rows and sites, the utilization window, the pin edges, the stripe's
outline, the bump array, the trunk's spans and the port budgets, and found
them to hold. It found the faults below, and the plan was changed as the
third column says.

.. list-table::
   :header-rows: 1
   :widths: 40 9 30 21

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The reset's path to the ready and valid outputs grew on the stripe
       side too. One core reset synchronizer near the column 0 mux feeds
       all eight tiles, now 320 um from tiles 3 and 7 (283 um before), and
       the plan gave no input budget for ``rst_n``, so the 100 ps left in
       the tile could not be derived.
     - high
     - The plan now derives the path from the 300 ps input budget of
       ``rst_n`` and gives each output's slack. The stripe's side is timed
       by the stripe's own constraints through the tile's views and by flat
       timing. A reset register in each tile, which the review proposed,
       would delay reset by an edge and change the released RTL, so it was
       not taken.
     - tile timing (``ren_valid`` +12.5 ps at SS), the stripe's sign-off
       timing and ``make flat-timing``
   * - The four reset-gated pins had no stated place. If ``dec_ready`` sits
       at the west end of the north edge, its reset path is about 204 um,
       twice the straight crossing.
     - medium
     - The plan lists the four pins with their places and budgets.
       ``dec_ready`` is at x 2.6 um with a 650 ps budget and +46.1 ps.
     - tile timing, the floorplan check of pin order
   * - The wide-net rule named no nets. ``rst_n`` feeds the reset of most
       registers, and repair builds a tree on it.
     - medium
     - The rule takes the nets of the worst path from ``rst_n`` to each of
       the four outputs, found again after every repair. The two gates that
       take ``rst_n`` itself have a net of their own from its port buffer,
       which repair leaves as it is, apart from the reset tree.
     - the layout logs of the clock-tree, route and last repair stages
   * - The channel check as stated did not hold the 10 um limit, and two
       rows each 0.2 um from the spine would give 10.4 um. Two tiles moved
       apart by their alignment would also fail a 0.2 um tolerance on a
       plain channel.
     - medium
     - Rows move only toward the spine, the spine stays between 9.6 and
       10 um, plain channels within 0.4 um of 5 um, and every channel at
       most 10 um, in the stripe's floorplan check.
     - the stripe's floorplan check, and its test case with a tile moved
   * - The SLVT margin named no count. 24% of all cells with fill and
       decaps counted could hide 29% of the logic cells.
     - medium
     - SLVT is counted over the logic cells of each level's routed layout,
       without taps, fill and decaps, at both levels.
     - ``make slvt-tile`` and ``make slvt-stripe`` (23.9% and 1.3%)
   * - Figures stale after the change: 60% routed utilization in Cell
       counts, and 6.5 um of a 10 um spine for the west pins.
     - low
     - Corrected to 52.9% routed, and 6.7 um of the 9.77 um spine.
     - a reading of the plan
   * - The trunk's 115 um step was asserted from the missing rows, not from
       the slew it gives.
     - low
     - The plan gives the trunk's slowest edge, 61.1 ps at SS.
     - the stripe's sign-off slew check
   * - The clock figures were the layout flow's, and did not say which mean
       the tile offsets are taken from.
     - low
     - The figures are those of the stripe's own registers' mean, as the
       tile clock window is defined. The sign-off parasitics' figures
       replace them once ``make clock-figures`` has run on them.
     - ``make clock-figures``
   * - The 22,000 and 198,300 um\ :sup:`2` die goals were given without
       their source.
     - low
     - The plan states them as the locked goals that follow the 52%
       outline, and the goals they replaced.
     - the sign-off's lock check
