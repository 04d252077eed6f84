===================
Stripe mutant tests
===================

The last whole run of the stripe caught 26 of 30 mutants over all modules and
14 of 20 in control logic, against a least of 70%. Every survivor lies in a
tile, in one or three of the eight copies, and each needs a state that the
random traffic of the old runs seldom or never reaches. The bench gains two
runs, ``+test=capacity`` and ``+test=stall``, which drive and check all eight
tiles with the same groups. The design and the mutant draw are unchanged.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Behaviour at the stripe's ports
   * - 6
     - ``rename_read.sv:192``, tile 0
     - A move whose chain starts in lane 7 from a register read from the
       alias table is taken as a second elimination onto its tag whenever
       lane 4 of the group just committed was an eliminated move. The move
       allocates although its allowance is 2.
   * - 19
     - ``rename_clock_gate.sv:9``, tile 7
     - Tile 7's bus data and control load in every cycle instead of only
       with a valid word. Nothing at the ports changes (see below).
   * - 26
     - ``rename_share_count.sv:128``, tile 7
     - One tag's count reads one higher whenever it is even. The tag, once
       free, takes a count of 1 at the next edge, so after its next
       allocation and release its count stops at 2 and it never returns to
       the free list.
   * - 29
     - ``rename_share_count.sv:115``, tile 0
     - A release in lane 4 of any tag of tags 144 to 159 also releases one
       mapping of tag 146. Tag 146 is then freed while a register still maps
       it, and can be allocated a second time.
   * - 91
     - ``rename_free_list.sv:264``, tile 7
     - The free list's segment ranks keep their value through a core reset.
       A reset that lands while no tag is free leaves the picker with no
       candidates, so after the 20 tags that the list takes after a reset no
       group can allocate again.
   * - 95, 102, 109
     - ``rename_read.sv:210``, tiles 2, 5, 1
     - One R register (the table matches, the entry-source bits or the count
       of possible allocations) loads from C while the group in A waits. The
       waiting group then commits with the next group's field: a second move
       onto a tag that holds three mappings is eliminated (95, 102), or a
       group of ten allocations commits with one tag in the list (109).
   * - 100, 105
     - ``rename_share_count.sv:139``, tiles 7 and 1
     - One tag leaves a core reset with a count above its reset value. Like
       26, the tag leaks at its next release.

New runs
========

``+test=capacity`` keeps every release back, so that a group allocates only
tags with no mapping left, and sizes each group to the tags still free. A
fill then allocates exactly the tags that the bench counts as free, and every
tag below ``NUM_PREGS`` holds a mapping afterwards. A leaked tag stalls the
last group and the count comes out short. A tag freed while mapped is
allocated again while the bench still holds a mapping of it. The run goes
through these steps:

#. After the reset, a fill of all 128 free tags, which must come in ascending
   order from tag 32.
#. With no tag free, a group of ten allocations and a group of one behind it.
   Neither may commit for 16 cycles. The tags then come back one a cycle, so
   the list holds fewer than ten for several cycles, and both groups must be
   delivered.
#. Twice, every pending release goes out ten a cycle in ascending order,
   except the tags whose two low bits are 2, which stay mapped, followed each
   time by an exact fill. A lane then carries tags of every segment while
   those tags are still mapped.
#. Every release, then an exact fill. With every tag taken, a three-cycle core
   reset, and then a fill of all 128 tags in ascending order again.

``+test=stall`` uses scripted groups that each round writes to other
registers. The first part sends, with ``ren_ready`` high, a group of ten
allocations, a group with a move in lane 4 from a register of the group
before, and a group with a chain of moves from lane 7 on a register read from
the alias table. The bench judges the allowance of every move of the last two
groups, and the run fails unless all 192 of them were judged. The second part
holds ``ren_ready`` low, so that the output storage fills with the first two
groups of each round and the third waits in A while the fourth waits in C:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Group
     - Ops (x and y are written by the first group)
   * - first
     - ten allocations
   * - second
     - two moves from x in lanes 0 and 1, both eliminated
   * - third, waits in A
     - a move from x in lane 2, which must allocate, and two moves from y in
       lanes 3 and 4, both eliminated
   * - fourth, waits in C
     - a move from y in lane 2, which must allocate, and two ops with no
       source in lanes 3 and 4

A wrong elimination in the third or fourth group gives x or y a fourth
mapping, which the bench reports.

Each mutant applied by hand
===========================

Each mutant was written by hand into a copy of the RTL outside the
repository, switched on by a plusarg in the named tile only, and the bench
was built with the RTL assertions left out (as the mutant check does). Index
choices that the sign-off's report leaves open were run in turn. The old runs
pass with every mutant below on, except mutant 6 on lane 7, which the old
workload run already catches.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Mutant, variant
     - Run
     - First error
   * - 6, move in lane 7, 8 or 9
     - stall
     - ``tile 0 edge 58 slot 8: move of rank 1 onto tag 63 not eliminated x4
       from the alias table, tag 63 read with count 0``
   * - 95
     - stall
     - ``tile 2 edge 168 slot 2: tag 18 holds 4 mappings``
   * - 102
     - stall
     - ``tile 5 edge 169 slot 2: tag 24 holds 4 mappings``
   * - 109
     - capacity
     - ``tile 1 edge 83 slot 1: allocating op got tag 0``
   * - 26, tags 5 and 150
     - capacity
     - ``tile 7: second held-back fill allocated 90 of the 94 free tags``
       (tag 5), ``refill fill allocated 120 of the 128 free tags`` (tag 150)
   * - 100 and 105, tag 5 at 3 and tag 150 at 1
     - capacity
     - ``tile 7: held-back fill allocated 120 of the 125 free tags`` (tag 5),
       ``tile 1: refill fill allocated 120 of the 128 free tags`` (tag 150)
   * - 29, lanes 4 and 5
     - capacity
     - ``tile 0 edge 174 slot 4: allocated tag 146 still holds 1 mappings``
   * - 91
     - capacity
     - ``tile 7: after-reset fill allocated 20 of the 128 free tags``
   * - 19
     - bus, bus_reset
     - none, both pass

Mutant 91 was run with the registers started at all ones and at random, as
the mutant check starts them. From a start of zeros it fails already in the
first fill, and every old run then fails too.

Mutant 19 stays a survivor. Tile 7's data register feeds only the east
row-end register, which loads only in a cycle in which tile 7's
``bus_out_valid`` is high. That valid bit was set at the edge that loaded the
word, and with the gate always open the register holds the same word at
every such edge. A bus reset cannot part them either, because tile 6's
``bus_out_valid`` is ANDed with the same reset. Only ``scan_en`` opens the
east register without a valid word, and it opens tile 7's gate as well. No
test at the stripe's ports can tell this mutant from the design.

Checks seen failing
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Failure seen
   * - a fill allocates exactly the free tags
     - mutants 26, 91, 100
   * - no tag is free after a fill
     - mutants 26, 91, 100
   * - tags ascend from 32 after a reset
     - tag 52 left out of the free vector at reset: ``tile 3 edge 50 slot 0:
       tag 53 allocated where tags since the reset ascend to 52``
   * - no group commits with no tag free
     - list count left out of the commit condition: ``tile 4: a group
       committed with no tag free``
   * - both starved groups are delivered
     - no tag ever freed: ``tile 6: 0 of the two starved groups delivered``
   * - every allowance of the chain rounds is judged
     - ``ren_ready`` at 50% in the chain rounds, in a copy of the bench:
       ``stall: only 30 allowances judged in the chain rounds``

The last four bad inputs were also written by hand into the copies outside
the repository.

Bench times
===========

The sign-off's bench check (``--only design,bench``) passes all eleven runs
and gives ``rtl_simulation_s`` 8.97, against the 40 s of the design's
description. The wall times below were taken on a loaded machine (load
average about 30) with the runs in parallel, so they are upper bounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
     - Groups renamed
   * - capacity (new)
     - 1.55
     - 648
   * - stall (new)
     - 2.24
     - 616
   * - workload
     - 9.24
     - 17,574
   * - the other eight
     - 9.86 together
     - 5,756

Limits
======

The held-back steps keep only the tags with low bits 2 mapped, so a false
release of another tag is not caught. Even in that class a false release is
caught only if the lane carries a tag of the same segment while the tag is
held back: tag 98 freed from lane 9 passed, because few tags of its segment
were released while it was held. A lane that carries
the same tag twice in one cycle, which needs a shared tag, is not driven in
this order. The whole mutant check was not run, because the machine's load
stayed near 30 and the check takes about 90 minutes, so the sign-off's own
count of survivors after these tests is still to be measured.

Survivors of the closure build
==============================

The closure build's whole run of the stripe caught 28 of 30 mutants and 18
of 20 in control logic. Its draw differs from the one above, since the free
list and the sharing counts changed, and four mutants survived. Each was
read in the mutated netlist that the sign-off's mutant check wrote, where the
switch of each mutant shows which net it changes.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Finding
   * - 19
     - ``rename_clock_gate.sv:9``, tile 7
     - The bus word gate's enable held at 1, as in the earlier draw. Nothing
       at the ports changes.
   * - 22
     - ``rename_free_list.sv:321``, tile 6
     - ``kept[9]`` held at 0, but only in the term of tag 157 (segment 9,
       position 13). When tag 157 is the tenth of ten tags freed at one edge
       and the list has no room for it, it never returns to the free vector
       and leaks. The closing capacity check counted whole groups of ten and
       missed the one lost tag, and no run released tag 157 tenth into a full
       list.
   * - 100, 105
     - ``rename_share_count.sv:184``, tiles 7 and 1
     - The condition of the reset value held at 1, which in the netlist is the
       enable of the reset assignment of ``count_q[141]`` alone. The
       assignment then happens at every edge, but the update that follows it
       under ``rst_n`` high wins, and in reset tag 141 takes 0 either way. The
       mutant is equivalent to the design, so no test can catch it.

The finding for 100 and 105 rests on reading the two assignments in the
mutated netlist, not on a machine proof: the sign-off's own equivalence
attempt on the survivors did not finish within its time limit. The earlier
hand-applied version, which failed the capacity run, gave every tag a reset
count of 1, which is not what the draw changed.

For 22, every run with tile traffic now ends with an exact fill, whose last
group takes only the tags left and which names any tag still free after it.
A new step then takes the tags of the top segment (144 to 159) out of use and
releases each in turn as the tenth of ten tags freed at one edge while the
list is full, the other nine being the previous tags of a nine-allocation
group just before, and fills exactly again. The bench counts those edges and
fails if a top-segment tag of any tile never had its turn. A copy of the
bench outside the repository that counted the free list's own select
matched that count in all eight tiles.

.. code-block:: text

   top-segment releases into a full list: 16 16 16 16 16 16 16 16
   931.198 ns ERROR tile 6: top-segment fill allocated 120 of the 128 free tags   (mutant 22, apb_reset)
   501.958 ns ERROR tile 6: closing fill allocated 120 of the 136 free tags       (mutant 24, stall)

With the mutated netlist compiled against the new bench, mutant 22 fails
seven of the eleven runs (apb_reset, core_reset, bus_reset, config,
capacity, stall and workload; the other four drive no tile traffic), and
100, 105 and the netlist without a mutant pass all eleven. The exact fill
was also seen failing on mutant 24 in the stall run. The unmapped-count and
coverage checks of the new step were seen failing only in a broken copy of
the bench outside the repository. The sign-off's bench check passes all
eleven runs on the RTL, with ``rtl_simulation_s`` 12.9 (8.97 before).

The sign-off's mutant check, run alone on the new bench (``--only
lock,design,bench,mutants -j 4``, 28 minutes, output in
``/var/cache/sasebo-rename/out/stripe_mutants_s4``), drew the same 50
mutants and caught 22 in the bus_reset run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1658 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 19 (all), survivor 100 (control), survivor 105 (control)

Its equivalence attempt on the survivors was stopped by the machine's
memory (yosys exited with -9), and its search for differences that no
output uses did not finish within 15 minutes, so the remaining three rest on
the arguments above.

