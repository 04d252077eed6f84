============
Tile mutants
============

The first mutant run on the passing testbench caught 24 of 30 mutants over
all modules (80%, at least 85% needed) and passed the control-logic draw.

.. code-block:: text

   survivor 0: rename_picker.sv:43 bit 4 of 'k + 1 - below[s]' stuck at 0
   survivor 6: rename_free_list.sv:212 option_filled[181] stuck at 1
   survivor 13: rename_lockup_latch.sv:9 held stuck at 0
   survivor 17: rename_free_list.sv:58 view[15] stuck at 1
   survivor 20: rename_free_list.sv:79 bit 6 of sum_q[s] stuck at 0 in 'sum_q[s] > 31'
   survivor 31: rename_share_count.sv:129 held[341] stuck at 1 in 'held[t] > released[t]'
   survivor 106 (control): rename_free_list.sv:266 rst_n stuck at 1 for join_rank_q

The survivors show gaps in the testbench: the scan path through the lockup
latch is never observed in functional runs, the low tags of the reset mapping
are never released and reallocated, the free list is never nearly empty of
allocations (segment sums above 31), releases beyond a tag's count are never
driven, and no reset lands while freed tags are joining the list. Each gets
a test; the design is not changed for them.

Survivors of the closed design
==============================

After the release path changed (a released tag enters the pre-picked list at
the edge its count reaches zero), the draw of the new RTL first caught 25 of
30 (83.3%). Two survivors were real gaps and got tests:

* ``option_filled[181]`` stuck at 1 survived because releases now reach the
  list before the commit, so the list never ran down to zero. The list phase
  now also releases at the commit edge (caught by the tags and list run at
  cycle 3369).
* A lane compare of ``rename_share_count`` stuck at 0 (lane 4 against slot 5)
  survived because no release met an elimination onto the same tag at the
  same edge. A new phase eliminates ten moves onto tags at count 1 and
  releases those tags at the commit edge, in ten lane rotations so that every
  lane meets every slot (caught at cycle 528).

With both, the draw caught 27 of 30 with the control draw at 19 of 20
(bench runs in scratch copies, before the whole sign-off run). Each remaining
survivor was applied by hand to a scratch copy of the RTL, without the RTL's
assertions, and run through every bench run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test can see it
     - Evidence
   * - ``rename_picker.sv`` candidate subtraction, bit 4 stuck at 0
     - The value counts only when the rank below is at most 3, so it is at
       most 4 and bit 4 is always 0.
     - SAT proof on the picker alone; the same setup finds a counterexample
       when bit 0 is mutated instead.
   * - ``rename_free_list.sv`` ``view[15]`` stuck at 1
     - The ranks come from registered counts, and the extra bit sits at the
       top of segment 0, above any rank the picker asks for.
     - Argument only: the SAT proof timed out after 900 s. Every run passes
       with the mutant on.
   * - ``rename_free_list.sv`` bit 6 of ``sum_q`` in segment 9
     - Segment 9's rank is read only while fewer than ten free tags lie below
       it, so its sum stays under 36. The same mutant in segments 4 to 8 is
       caught.
     - Argument, and every run passes with the mutant on.
   * - ``rename_free_list.sv`` ``join_rank_q`` reset held in segment 7
     - The segment's reset rank is 76, so the first cycle after reset never
       reads ``join_rank_q``, and the register reloads at that edge. In
       segments 0 to 2 the list phase catches it.
     - Argument, and every run passes with the mutant on.

The stripe's control survivors in the tile's RTL were also run in the tile
bench. ``advance`` of the read stage held at 1 is caught by nine runs, and the
free list's rank reset held by every run from an all-zero start and by the
new core reset with every tag allocated. The share count's reset enable of
one count stuck at 1 is equivalent in that netlist, because the normal
assignment under ``rst_n`` comes last and wins. The stripe's own draw is
judged by the stripe bench (see Stripe mutant tests).
