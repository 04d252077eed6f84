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
