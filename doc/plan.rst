==================
Sasebo rename plan
==================

The design renames up to ten decoded RV64 integer operations per cycle for
one core of the eight-core server chiplet. It eliminates register moves,
gives zero idioms a reserved zero tag, shares physical tags through 2-bit
counts and takes a checkpoint of the alias table for every group that holds a
branch. It is built in ASAP7 for 850 MHz (a 1.176 ns period at SS, 0.63 V and
100 C).

The design has two levels. The tile, ``rename_tile``, is hardened once and
placed eight times. Each tile also carries one pipeline stage of the
interconnect's 512-bit spine bus. The stripe, ``rename_stripe``, is the top
level. It holds the eight tiles in two rows of four, mirrored about the
chiplet's interconnect spine, together with its own logic: the bus registers
at the row ends, an APB slave with the configuration registers, the reset
synchronizers, a TAP and the scan clock generator.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hand-off sheet estimate
     - Planned cells after trial synthesis
     - Cell ceiling in the limits
   * - tile
     - ``rename_tile``
     - 8
     - 30,000
     - 70,000 after synthesis
     - 60,000
   * - stripe
     - ``rename_stripe``
     - 1
     - 10,000 of its own
     - 12,200 of its own before the clock tree
     - 20,000

The size parameter is ``NUM_PREGS``, the number of physical registers, planned
at 192 and allowed from 160 to 256. It is set in one line of
``rtl/rename_pkg.sv``. Tags are 8 bits at every size. Tag 0 is the zero tag,
which is never allocated, counted or freed. After the first synthesis
``NUM_PREGS`` is set, within its range, to bring the tile nearest 30,000
cells. The trial synthesis showed that no size in the range reaches that
figure, so ``NUM_PREGS`` is 160, the lowest size allowed, and the planned
cells above are corrected from the measured ones (see Cell counts).

The alias table with its snapshot for branches follows the scheme of "The
Design of a Register Renaming Unit", section 2.1, and the comparison of
sources against older destinations follows its section 2.2. The free list,
alias table and checkpoint table are described in the register renaming
overview, sections Free List, Register Alias Table and Checkpoint Table. The
custom circuits of those texts are background only. Here every structure is
built from flip-flops and standard cells, because each is read at many ports
or as a whole in one cycle and no SRAM macro fits.


Renaming
========

Pipeline
--------

Edge t is the clock edge that ends cycle t. A transfer on a valid/ready port
happens at the edge that ends a cycle in which both valid and ready are high.

A group passes four stages, each ending in a register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Loaded at
     - Work
   * - D
     - transfer edge t
     - The group is registered straight from the port, with the configuration
       inputs. A skid register of one group keeps ``dec_ready`` a register.
   * - C
     - edge t+1
     - Every source and destination is compared with each older destination
       of its group and with the destinations of the group in R. The root of
       each move and its rank are found. The results are registered as
       one-hot selects.
   * - R
     - edge t+2
     - The alias table is read at 20 source ports and 10 previous-destination
       ports. The count of each move's entry tag is read.
   * - A
     - edge t+3 commits
     - Each source and previous tag takes the newest of the in-group producer,
       the previous group's final tag and the alias table value. Moves are
       eliminated, zero idioms take tag 0 and the other destinations take
       tags from the merged list. The alias table, a checkpoint, the counts
       and the free vector are written and the output storage is loaded.

When nothing stalls, ``ren_valid`` is high in cycle t+4, three edges after
the transfer edge. The testbench asserts at most five cycles from transfer to
output, as the requirements allow.

D, C, R and A advance together on one advance signal, and bubbles keep their
places. The advance is blocked only while A holds a group that cannot commit.
A group in A cannot commit in a cycle when any of these holds:

* The output storage (a main entry and a skid entry, two groups) is full as
  registered at the start of the cycle.
* The group has a valid branch op and no checkpoint is free at the start of
  the cycle.
* The merged list holds fewer tags than the group has possibly-allocating ops,
  which are the ops with a destination that are not active zero idioms, moves
  included.
* The cycle is a restore cycle.

Moves count as possibly-allocating because elimination is decided in A, in
the same cycle as the check. A group that stalls in A holds the groups behind
it. A transfer goes into D when D advances or is empty at that edge, and
into the skid register otherwise. ``dec_ready`` is high in a cycle when the
skid register is empty at its start.
The output storage pops at a transfer on ``ren_valid`` and ``ren_ready``, and
the ``ren_*`` outputs come from the main entry's registers. With
``ren_ready`` held high the storage never fills, so one group commits in
every cycle.

The only path that must close in one cycle between consecutive groups runs
from A back to A. The previous group's final tags pass through the bypass
select, elimination, the count of allocating ops and the buffer select into
the next group's final tags. The picker, the compares and the table reads all
start from registers and run beside this loop. Its budget is derived in
section Sizes and margins.

Destinations, sources and x0
----------------------------

An op has a destination when it is valid and its ``rd`` is not 0. An op
without a destination allocates nothing, matches no compare and writes no
table entry. Its ``ren_dst`` and ``ren_prev`` are 0 and its ``ren_eliminated``
is 0. A source register 0 always reads tag 0. Lanes with ``dec_op_valid`` low
give all tags 0. Both sources of every valid op are renamed, whether or not
the op uses them.

The tag of source register r (r not 0) of op i is the final tag of the
youngest older op j < i of the group that has a destination with
``rd[j] == r``. When there is none, it is r's mapping at group entry, which is
the previous group's final tag if that group wrote r, and otherwise the alias
table entry. An op's own destination never feeds its sources. ``ren_prev`` of
op i is the same lookup for ``rd[i]``.

Zero idioms and moves
---------------------

A zero idiom is active when ``dec_zero[i]``, ``cfg_zero_en`` and a
destination are all present. It takes tag 0 as its ``ren_dst``, with no
allocation and no count change. Its ``ren_prev`` is the old mapping and its
``ren_eliminated`` is 0. An active zero idiom wins over the move flag.

A move is ``mv rd, rs1`` with ``dec_move[i]`` set, a destination, and no active
zero idiom. Its ``rs2`` is ignored.

Move elimination
----------------

The root of move i is found in C by following ``rs1`` backwards through the
group, by index:

* When ``rs1`` is 0, the root is zero (tag 0).
* When an older op j of the group is the youngest writer of ``rs1`` and j is
  a move, the root of i is the root of j.
* When that op j is not a move, the root is op j itself, which is an
  allocating op or an active zero idiom (tag 0).
* Otherwise the root is the entry register ``rs1``.

The rank of move i is the number of older moves k < i with the same root. Two
roots are the same when they are the same op index, the same entry register,
or both zero. Roots are found before tags are known, so two entry registers
that hold one tag are two roots. The allowance rule below keeps such a tag
within its count.

Each root has an allowance, judged from counts that may be up to two commits
old:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Root
     - Allowance
   * - zero, an active zero idiom, or an entry register mapped to tag 0,
       whether by the alias table or by the previous committed group
     - no limit
   * - an allocating op of the group
     - 2
   * - an entry register whose mapping comes from op j of the previous
       committed group
     - 2 when op j allocated (it was neither eliminated nor a zero idiom) and
       no move of that group was eliminated onto op j, otherwise 0
   * - an entry register read from the alias table, tag T not 0
     - 2 when T's count as read in R is at most 1 and no move was eliminated
       onto T at edge x, at which the group entered A, or at edge x-1,
       otherwise 0

A move is eliminated when ``cfg_elim_en``, as captured with the group, is set
and its rank is below its root's allowance. It then takes the root tag as its
``ren_dst``, sets ``ren_eliminated`` and adds 1 to the root tag's count. Tag 0
is never counted. Every other op with a destination that is not an active zero
idiom allocates, moves included. A chain of moves therefore resolves to its
root tag as far as the count allows.

An allowance of 2 is only given when exactly one register holds the tag, so a
tag gains at most two mappings per group and no count passes 3. For example,
group 1 allocates T for ``x5`` and eliminates ``mv x6, x5`` onto it, so T's
count becomes 2. Group 2 holds ``mv x7, x5`` and ``mv x8, x6``. Both roots are
entry registers mapped to op j of group 1, onto which a move was eliminated,
so both allowances are 0 and both moves allocate.

The R read of a count can miss the two commits just before the group's own.
A commit's count changes are applied one edge after it, and the value read in
R is one edge older again. The allowance rule covers both missing commits.
Releases only lower counts, so a late release can only make an allowance
smaller than it could be, never larger.

Allocation
----------

The free list is a free vector with one bit per tag and a registered list of
up to 20 pre-picked tags. Entries 0 to 9 of the list are the pre-picked buffer
and entries 10 to 19 the candidate register. The list and its count come
straight from registers, so the allocate stage can use them from the start of
its cycle.

A tag is free from the edge at which its count reaches 0, or from reset for
tags 32 to ``NUM_PREGS`` - 1, until the edge at which a group that allocates
it commits. Tags in the list are free. A tag whose count reaches 0 at an edge
is said to be released at that edge.

The k-th allocating op of a group (k = 0, 1, ... in slot order) takes list
entry k. At every edge the list is rebuilt in three parts:

#. The entries n and up move to the front, where n is the number of ops that
   allocate in a committing group and is 0 otherwise.
#. The tags released at this edge follow, in the order of the lowest release
   lane that carries each tag. A tag held by several lanes appears once. They
   go in only as far as the 20 entries allow after the shift by n.
#. The lowest free tags of the picker's view, in ascending order, fill the
   remaining entries up to 20.

A released tag that does not fit is registered in the free vector at that
edge e, joins the picker's view at edge e+1 and can enter the list at edge
e+2 at the earliest.
A released tag that fits never enters the free vector. A tag released at
edge e is therefore in the list from e when there is room, and a group that
commits at edge e+1 can allocate it. When there is no room the list is full
after e.

The sharing counts find the released tags per release lane, from the
registered counts and the registered tags of the group that committed at the
last edge, and compact them in lane order. This starts from registers and is
ready well before the end of the cycle. The picker also has the whole cycle.
It ranks the free tags of its view from an exact registered count of free tags
for each segment of 16 tags, so it never waits for the allocate stage. The
list, its count and the part of the released tags that goes to the free
vector are precomputed for every value of n, and only the last mux level into
their registers depends on n. The candidates taken at an edge leave the free
vector one edge later, and the picker masks them out in the meantime. After a
reset the list is empty for one cycle and holds tags 32 to 51 from the second
cycle. No tag can be released in that first cycle.

A group waits in A while the registered list count is below the number of its
ops that can allocate (ops with a destination that are not active zero idioms,
moves included). Whenever at least ten tags are free at the start of a cycle,
other than the first cycle after reset, the list holds at least ten entries,
so a group of ten allocating ops can commit and ten allocations per cycle are
sustained. With fewer than ten free tags every free tag is in the list, so a
group commits in the first cycle in which enough tags are free for its
allocations.

Allocation sets the tag's count to 1, applied one edge after the commit. The
tag has already left the free vector when it entered the list.

Sharing counts and release
--------------------------

A tag's count is the number of mappings that hold it, from 0 to 3.
Allocation sets it to 1 and each elimination onto the tag adds 1. Each
release subtracts 1.

The release port takes up to ten tags in every cycle in which ``rst_n`` is
high. The tags are registered at the transfer edge and applied one edge
later, together with the count changes of the group that committed at the
transfer edge. A tag may appear in several lanes of one cycle, and its count
then drops by the number of lanes. A release of tag 0 is ignored. A tag whose
count reaches 0 by a release is released at the edge at which the release is
applied and enters the list or the free vector as described in section
Allocation. Releases beyond a tag's count are a protocol error
and are ignored. The count stops at 0, and the tag is freed only when its
count was above 0 before that edge.

Alias table
-----------

The alias table holds 32 entries of 8 bits. Entry 0 always reads tag 0. At
commit each register takes the final tag of the youngest op of the group
that writes it. An eliminated move writes its root tag and a zero idiom
writes tag 0.

Checkpoints
-----------

The checkpoint table has four entries. A group with at least one valid branch
op takes the lowest-numbered checkpoint that is free at the start of the
cycle when it commits, and waits in A while none is free. The entry stores:

* the alias table as it stood before the group (256 bits)
* the group's ten writes, each a 5-bit register and an 8-bit final tag, with
  register 0 meaning no write (130 bits)
* a mask of the group's valid branch slots (10 bits)

``ren_checkpoint`` carries the number of the checkpoint taken, and is 0 when
the group has no branch. An age matrix orders the live checkpoints. A group
takes one checkpoint whatever the number of its branches.

Recovery
--------

The recovery port takes up to two resolutions per cycle. Each names a
checkpoint, a slot and whether the branch was mispredicted. Resolutions are
registered at the transfer edge t and act at edge t+1. Cycle t+1 is called the
restore cycle when a mispredict acts in it.

A correct resolution clears its slot's mask bit, and a checkpoint whose mask
becomes empty is freed.

A mispredict at checkpoint c and slot s acts at edge t+1 as follows:

* The alias table becomes c's stored table with c's writes of slots 0 to s
  merged onto it in slot order.
* Every checkpoint younger than c is freed.
* The mask bits of c at slot s and above are cleared, and c is freed when its
  mask is then empty. An older unresolved branch of the same group keeps c.

Of two mispredicts in one transfer, the older one acts. That is the one on
the older checkpoint, or on the lower slot when both name one checkpoint. The other is ignored. A
correct resolution in the same transfer still clears its bit.

Groups in D, the skid register, C, R and A during the restore cycle are
discarded, and A does not commit in the restore cycle. These groups have
changed no state. Decode transfers up to and including edge t are therefore
discarded, and transfers from edge t+1 on are kept.

Groups held in the output storage after edge t have already taken tags and
counts. They stay valid and are delivered with ``ren_squash`` high. The bit is
set at edge t for every entry held after that edge, including the group
committed at edge t, and stays with the entry until it is taken. Groups
committed later have ``ren_squash`` low. The consumer returns the tags of
squashed groups through the release port, as it does for the rest of the
wrong path. Counts and the free vector are never restored by a mispredict.
Releases are accepted throughout.


Spine bus
=========

The interconnect's bus carries 512 data bits, 16 control bits and a valid
bit. It enters each tile on the west edge and leaves on the east edge after
one register, so each tile adds exactly one cycle. The data and control
registers have no reset and load only when ``bus_in_valid`` is high, through
clock gates whose test enable is ``scan_en``. The valid register is reset by
``bus_rst_n``, which resets nothing else, so a core reset does not drop bus
words.

In the stripe each row's bus passes a west retiming register, the four tiles
of the row from west to east and an east retiming register. A word on
``row<R>_bus_in_*`` in cycle t is on ``row<R>_bus_out_*`` in cycle t+6. Like
the tiles' bus stages, the retiming registers drive their valid output as
the valid register ANDed with the synchronized bus reset.


Configuration
=============

Elimination and zero idioms can be turned off per tile through the stripe's
APB registers ``ELIM_EN`` and ``ZERO_EN``. Each bit reaches its tile through a
two-register synchronizer on ``core_clk``. The tile captures ``cfg_elim_en``
and ``cfg_zero_en`` with each group at its transfer edge, so every group sees
one value from D to A.


Resets
======

Each clock domain has its own reset, and a reset of one domain leaves the
others running.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Pin
     - Synchronizer
     - Resets
   * - ``core_rst_n``
     - two registers on ``core_clk``, both edges
     - the tiles' rename state (``rst_n``) and the configuration synchronizers
   * - ``bus_rst_n``
     - two registers on ``core_clk``, both edges
     - the tiles' bus stages and the row-end registers
   * - ``apb_rst_n``
     - asserted at once, released after two ``apb_clk`` edges
     - the APB slave and the configuration registers
   * - ``trst_n``
     - none, asynchronous
     - the TAP

The tiles take ``rst_n`` and ``bus_rst_n`` as synchronous resets because
ASAP7's scan flip-flops have no asynchronous reset. Both edges are therefore
synchronized at the stripe.

A core reset alone returns every tile to its reset state and drops every
group in flight, while the bus and the APB configuration go on. In the reset
state register i maps to tag i (i = 0 to 31), tags 1 to 31 have count 1, tags
32 to ``NUM_PREGS`` - 1 are free with count 0, the list of pre-picked tags is
empty and refills in one cycle, no checkpoint is in use, and the pipeline and output
storage are empty. The configuration synchronizers reset to 1. No port of the
tile accepts a transfer while ``rst_n`` is low.

A bus reset alone clears the valid bits of the tile bus stages and the
row-end registers while renaming goes on. Words in flight are lost.

An APB reset alone returns the configuration registers to their defaults,
which then reach the tiles through the synchronizers. ``apb_pready`` is low
while it lasts.

A TAP reset returns the TAP to Test-Logic-Reset with IDCODE in its instruction
register. It touches nothing else, and the scan clock generator has no reset.

The core's retire and branch units share ``core_rst_n``. The cycle-exact
behaviour of every port in and after each reset is given in the interface
document, section Resets.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 16 28

   * - Clock
     - Source
     - Period
     - Modes
     - Drives
   * - ``core_clk``
     - pin ``core_clk``
     - 1.176 ns
     - func
     - tiles, row-end registers, core-side synchronizers
   * - ``apb_clk``
     - pin ``apb_clk``
     - 10 ns
     - func
     - APB slave and configuration registers
   * - ``tck``
     - pin ``tck``
     - 2.5 ns
     - all
     - TAP, ``test_mode`` synchronizer, phase divider
   * - ``scan_phase0`` to ``scan_phase3``
     - divided by four from ``tck``
     - 10 ns
     - shift, capture
     - every scanned register, by column

``apb_clk`` is asynchronous to ``core_clk``. At the tile boundary the clock
port is ``clk``, named ``core_clk`` in func and ``scan_clk`` in shift and
capture. The uncertainty is 35 ps for setup and 8 ps for hold in every mode
and at both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Tile clocks
   * - func
     - 0
     - 0
     - ``core_clk``
   * - shift
     - 1
     - 1
     - phase of the tile's column
   * - capture
     - 1
     - 0
     - phase of the tile's column

The tile does not read ``test_mode``. It is kept as a port so that the tile
matches the stripe's test wiring, and it is listed as an unread input.


Scan
====

Scan phases
-----------

The scan shift clock is 100 MHz. ``test_mode`` is synchronized to ``tck`` by
two registers. A two-register Johnson counter (a, b) behind the clock-divider
wrapper steps on every rising edge of ``tck`` (a takes not b, b takes a), and
is held at 00 while the synchronized ``test_mode`` is low. Its outputs give
the four phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Output
     - Rises after phase 0
     - Drives in test mode
   * - ``scan_phase0``
     - a
     - 0
     - column 3 (tiles 3 and 7), east row-end registers
   * - ``scan_phase1``
     - b
     - 2.5 ns
     - column 2 (tiles 2 and 6)
   * - ``scan_phase2``
     - not a
     - 5.0 ns
     - column 1 (tiles 1 and 5)
   * - ``scan_phase3``
     - not b
     - 7.5 ns
     - column 0 (tiles 0 and 4), west row-end registers, channel logic

Column c (c = 0 at the west) gets ``test_mode ? scan_phase(3-c) : core_clk``
through a clock-mux wrapper, and the channel logic and row-end registers have
muxes of their own. The east column is clocked first in each period and each
column to the west a quarter period later.

When ``test_mode`` is sampled high at rising edge n of ``tck``, it passes the
second synchronizer register at edge n+1, the counter first leaves 00 at edge
n+2, and ``scan_phase0`` first rises at edge n+2. Phases 1, 2 and 3 first rise
at edges n+3, n+4 and n+5. Phases 2 and 3 rest high while the counter is held,
so column 0, column 1, the west row-end registers and the channel logic see
one rising edge when
``test_mode`` rises with ``core_clk`` low. The state this edge leaves is
overwritten by the first scan load. The counter and its synchronizer have no
reset. At least three ``tck`` edges with ``test_mode`` low bring the counter
to 00 from any power-up state.

Paths between phases
--------------------

Every path between registers on different phases runs from a later phase to
an earlier one. This holds for the scan chains, the spine bus from west to
east, and the configuration and reset paths from the channel logic. For a
sender on phase p and a receiver on phase q < p, the receiver's edge comes
2.5 x (p - q) ns before the sender's next launch, and the receiver's
following edge 10 - 2.5 x (p - q) ns after the launch. Hold margin is
therefore at least 2.5 ns (at p - q = 1) and setup time at least 2.5 ns (at
p - q = 3). A path from an earlier phase to a later one would race through in
the same period, and the design has none.

Chains and lockup latches
-------------------------

Each tile has twelve chains balanced within 2%, stitched by placement after
global placement. Chain j of a tile runs from ``scan_in[j]`` through its
registers to lockup latch j and then to ``scan_out[j]``. The latch is
transparent while the tile clock is low, so the chain's output changes half a
period after the tile's rising edge. This covers the hop between the two
tiles of one column and any hop between neighbouring phases. Until stitching
the RTL wires ``scan_in[j]`` straight into latch j. Clock gates take
``scan_en`` as their test enable.

Stripe chain j runs from ``scan_in[j]`` through its share of the west
row-end registers, its share of the APB registers, a lockup latch on the APB
clock, its share of the channel synchronizers, a lockup latch on the channel
clock, chain j of the tiles in the order 0, 4, 1, 5, 2, 6, 3, 7, and its share
of the east row-end registers, to ``scan_out[j]``. A row-end share is a band of
registers at consecutive heights, and an APB or synchronizer share is a run
along the spine channel, so the shares of each kind differ by one register,
or one synchronizer, at most. ``scan_in`` is timed against ``scan_phase3`` and
``scan_out`` against ``scan_phase0``. The RTL chains the tiles directly from
``scan_in[j]`` to ``scan_out[j]`` in the same order, and the layout's
placement step swaps the registers and stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 12 24

   * - Stripe registers
     - Count
     - Clock in func
     - Clock in test
     - On the chains
   * - West row-end registers
     - 1,058
     - ``core_clk``
     - phase 3
     - yes
   * - East row-end registers
     - 1,058
     - ``core_clk``
     - phase 0
     - yes
   * - APB registers
     - 81
     - ``apb_clk``
     - phase 3
     - yes
   * - Configuration, core reset and bus reset synchronizers
     - 36
     - ``core_clk``
     - phase 3
     - yes
   * - APB reset synchronizer
     - 2
     - ``apb_clk``
     - phase 3
     - no, asynchronous clear
   * - TAP
     - 46
     - ``tck``
     - ``tck``
     - no, asynchronous clear
   * - ``test_mode`` synchronizer and phase divider
     - 4
     - ``tck``
     - ``tck``
     - no, they make the phases

No scan flip-flop of the kit has an asynchronous clear, so the APB reset
synchronizer and the TAP stay plain. Each scanned synchronizer's first stage
passes the chain straight to its own second stage, so that it feeds nothing
but that stage in every mode and no chain ends on it.

In the test modes the APB registers, the synchronizers and the west registers
all run on phase 3, but through clock muxes of their own, and the channel
tree reaches its registers some hundreds of picoseconds after the APB tree.
The APB lockup latch is transparent while the APB clock is low, so the
synchronizers behind it receive the chain's bit half a period after the APB
registers' edge.

In func two hops of each chain cross between ``apb_clk`` and ``core_clk``:
from the last west register into the first APB register, and from the APB
lockup latch into the first synchronizer. With ``scan_en`` low the receiving
register ignores both. The second falls under the configuration crossing's
bound of one core period without a hold check, and the functional
constraints give the first the same bound, from the west row-end registers
to the APB registers only, which no functional path joins. Both hops are
timed on phase 3 in the shift mode.

The functional constraints of both levels drop setup, and keep hold, on the
hops into each tile's ``scan_in`` and out of ``scan_out``. At the stripe the
first is a false path inside ``core_clk``. It holds because ``scan_en`` is
low in func, and because each tile's ``scan_in[j]`` reaches nothing but the
SI pin of one scan flip-flop whose SE comes from ``scan_en`` through
buffers, so that no register takes the hop's value. ``make chains-tile``
traces this on the routed tile netlist and fails where a scan input reaches
any other pin, which it was seen to do on a copy with one AND gate's input
moved onto ``scan_in[0]``.

A stripe chain holds 5,064 to 5,077 registers (eight tile chains of 610 or
611, 88 or 89 row-end registers at each end, 6 or 7 APB registers and 2 or 4
synchronizer registers), which is about 51 us per load at 100 MHz. A chain
inverts where it holds an odd number of the stripe's own scan flip-flops,
that is, seven APB registers. These counts are those of the layout's scan
stitching.

Changing scan_en
----------------

``scan_en`` must change at every register of all eight tiles between the
rising edge of phase 3 and the next rising edge of phase 0. A tester that
changed it with ``scan_in`` would give the eastern columns an extra shift
while the western ones capture. The tester rule is therefore:

* Before every change of ``scan_en``, in either direction, ``tck`` stops low
  after the edge that raises phase 3.
* ``scan_en`` changes at least 10 ns after that ``tck`` edge.
* ``tck`` restarts at least 10 ns after the change, when ``scan_en`` has
  settled at every tile.

The counter rests at 00 while ``tck`` is stopped, so the next ``tck`` edge
raises phase 0 and every column completes the same number of edges in each
mode.


Sizes and margins
=================

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Structure
     - Bits at 192 tags
     - Notes
   * - Alias table
     - 32 x 8
     - entry 0 reads tag 0
   * - Checkpoint table
     - 4 x 396
     - 256 table, 130 writes, 10 mask, plus the age matrix
   * - Free vector
     - 192
     - with 12 segment counts of 5 bits
   * - Pre-picked buffer
     - 10 x 8
     - with a valid bit per entry
   * - Sharing counts
     - 192 x 2
     -
   * - Release and recovery registers
     - about 110
     - ten tags and valids, two resolutions
   * - Pipeline registers
     - about 2,100
     - D, skid register, C, R, output storage
   * - Spine bus stage
     - 529
     - 512 data, 16 control, valid

The storage above was planned at 192 tags, about 5,300 flip-flops. At 160
tags the synthesized tile holds 7,342 registers, because the pipeline and
free-list registers came out larger than planned (see Cell counts).

Tile area and outline
---------------------

The plan estimated the tile's cells at 4,500 um\ :sup:`2` after scan and
repair, which at 52% utilization gives a core of about 8,700 um\ :sup:`2`,
132 x 66 um at 2:1. The first synthesis showed that the function needs about
twice that. At 192 tags it gave 71,861 cells and 8,955 um\ :sup:`2`, so
``NUM_PREGS`` is set to 160, the lowest size allowed, which gives 62,018 cells,
7,345 registers and 8,164 um\ :sup:`2` at the slow corner.

The first outline was sized from that synthesis for 9,570 um\ :sup:`2` of
cells, a die of 196.02 x 98.01 um. The free list's release path, added after
the RTL freeze, grew the placed cells to 10,817 um\ :sup:`2` (cells and taps
at ``6_place`` in release 1.0), 58.9% of that core. The outline is now
derived from that measured placement.

Utilization is the area of every placed cell, taps and port buffers
included, over the core area, judged at ``6_place``. Fill and decap cells
are left out, and the clock tree and hold repair come after it. The
floorplan check holds it at 52% within one point (51% to 53%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Placed cells
     - 10,817 um\ :sup:`2`
     - release 1.0, ``6_place``
   * - Core at 52%
     - 20,802 um\ :sup:`2`
     - 10,817 / 0.52
   * - Core height
     - 102.06 um (378 rows)
     - square root of half the core, to whole 0.27 um rows
   * - Core width
     - 204.12 um (3,780 sites)
     - twice the height, to whole 0.054 um sites
   * - Core margins
     - 1.08 um north and south, 2.16 um east and west
     - as before, so the die keeps the 2:1 shape
   * - Die
     - 208.44 x 104.22 um, 21,723.6 um\ :sup:`2`
     - at most 22,000 um\ :sup:`2`
   * - Planned utilization
     - 51.9% of the 20,832.5 um\ :sup:`2` core
     - 10,817 um\ :sup:`2` of cells

The pins, bands, straps, tap rows and chains follow the outline: the pin
slots are the same tracks of the new edges, the unit bands are shares of the
core, the M5 and M6 straps keep their 5.4 um pitch and the tap cells their
25 um spacing. In the new outline the tile placed at 51.9% and routed at
52.9% (run record Tile and stripe in the 52% outline).

The die-area goals of the limits follow this outline: at most 22,000 um\
:sup:`2` for the tile and 198,300 um\ :sup:`2` for the stripe, two rows of
four such tiles with the channels, spine and row ends of the first outline.
The first outline's 19,212 and 174,510 um\ :sup:`2` were the goals until
this outline replaced it.

Each ready and valid output is its register ANDed with ``rst_n``, so the
reset crosses the tile from the south pins to the north pins through one
gate. ``rst_n`` arrives within its 300 ps input budget (the stripe's reset
register about 60 ps from its clock, the spine's buffers to the eight tiles
about 190 ps, and this tile's registers up to 45 ps before the stripe's
mean). With the output budgets of Port budgets and 35 ps of uncertainty,
``ren_valid`` has 1,176 - 300 - 710 - 35 = 131 ps, and the 5% derates on
the tree take about 28 ps of that, since the budgets count late for inputs
and early for outputs. About 103 ps are left for some 104 um. The taller
outline made that path 7 ps too long when repair built it of five cells,
the port buffers, two repeaters and the gate. The gates of ``ren_valid``
and ``dec_ready``, which take ``rst_n`` itself, therefore take it straight
from its port buffer (BUFx12f SLVT) on a net of their own that repair leaves
as it is, and the rest of the reset hangs on a second buffer beside the port
buffer. The nets of the worst path from ``rst_n`` to each of the four
outputs, found again after every repair, route at twice the width and
spacing. Every port keeps its buffer. The four pins and their slack at SS
on the routed tile, with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Output
     - Pin (x, um)
     - Output budget (ps)
     - Slack from ``rst_n`` (ps)
   * - ``ren_valid``
     - 104.8, the west end of the renamed ops
     - 710
     - +12.5
   * - ``rel_ready``
     - 104.2, the east end of the release pins
     - 590
     - +56.0
   * - ``br_ready``
     - 70.4, after the recovery pins
     - 590
     - +37.0
   * - ``dec_ready``
     - 2.6, the west end of the decoded ops
     - 650
     - +46.1

SLVT cells stay at or below 24% of the logic cells (taps, fill and decap
cells left out) of each level's routed layout, a point under the
requirements' 25%, so that a later ECO has room. Repair at the clock tree
and on the global routes gives slack beyond 20 ps back to slower
thresholds. The routed tile is at 23.9% and the stripe at 1.3%.

The stripe is 872.76 x 224.44 um.

Cell counts
-----------

The hand-off sheet estimated 30,000 cells for the tile and 10,000 of its own
for the stripe. Those were estimates made before any synthesis. The planned
figures are now the measured ones. Function was neither cut nor padded to
meet the sheet.

The tile's units below were each synthesized alone at the slow corner with
``NUM_PREGS`` at 160 (``make unit-cells``). Their sum is 66,684 cells, 4.4%
under the flat synthesis, which keeps every register and optimizes across the
unit boundaries, and which holds the output storage at its full width. The free list and sharing counts grew by about 7,400 cells when a
released tag started to enter the pre-picked list at the edge its count
reaches zero, which the throughput at ten free tags needs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
   * - Capture and decode registers (``rename_capture``)
     - 1,165
     - 175.3
   * - Compare stage (``rename_compare``)
     - 7,117
     - 876.6
   * - Alias table (``rename_alias_table``)
     - 7,704
     - 959.6
   * - R stage (``rename_read``)
     - 11,961
     - 1,573.2
   * - Allocate stage (``rename_allocate``)
     - 4,268
     - 577.6
   * - Checkpoint table (``rename_checkpoint``)
     - 8,282
     - 1,121.3
   * - Output storage (``rename_output``), alone at its default width of
       one bit; in the tile it holds two entries of the renamed group
     - 26
     - 3.7
   * - Free list and picker (``rename_free_list``)
     - 12,957
     - 1,648.9
   * - Sharing counts and release (``rename_share_count``)
     - 12,143
     - 1,477.3
   * - Spine bus stage (``rename_bus_stage``)
     - 1,061
     - 177.8
   * - Tile, flat synthesis
     - 69,784
     - 9,114.8

Scan, the clock tree, timing repair and hold buffers take the routed tile
to about 89,000 cells, which route at 52.9% of the core in the 52%
outline.

The stripe's own logic is small. Its synthesis gives 4,779 cells, of which
2,285 are registers, mostly the row-end bus registers. Every switching port
has a buffer beside its pin, 7,393 in all, so the stripe's own cells before
the clock tree number about 12,200. The clock tree and hold repair add the
rest. With the clock entering over the middle of the spine and hold repair
using delay cells (see the stripe's clock distribution in Floorplan), the
routed stripe of commit ee156e4 holds 25,062 of its own cells, of which
9,768 are hold buffers, a third of them on the row-end bus inputs. The
stock tree from the west end had needed 18,772 hold buffers in the first
outline.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - Decoded ops
     - north, west half
     - 192
   * - Recovery
     - north, west half
     - 17
   * - Release
     - north, west half
     - 91
   * - Renamed ops
     - north, east half
     - 345
   * - Spine bus in
     - west
     - 529
   * - Spine bus out
     - east
     - 529
   * - Clock, resets, configuration and test
     - south, middle
     - 31

The north edge carries 645 pins on M3 and M5, alternating, each layer on its
own track grid: every sixth M3 track (0.216 um) and every fifth M5 track
(0.240 um). Together that is about 8.8 pins per um, so the 645 pins need about
73 um of the 204 um edge. With strict alternation a pair of pins takes the M5
spacing. The edge then needs 77 um, the west group (300 pins) 36 um of its
102 um half and the renamed ops (345 pins) 41 um of theirs. Each group is
ordered by op slot and spread over its half.

The bus pins sit at equal heights on the west and east edges, on M4 and M6,
every fourth M4 track (0.192 um) and every third M6 track (0.192 um). A pair
then takes 0.192 um, and 529 pins need about 51 um of the 102 um edge. A pin
slot that falls under an M6 power strap moves to the next free slot. The bus
wires cross the tile on M6, using about two thirds of the M6 tracks in that
band.

Port budgets
------------

The north budgets of the requirements apply in both directions of each
interface, at the stripe's pins. The stripe puts a buffer at each of its
ports, and the tile registers' clocks may arrive from 55 ps before to 45 ps
after the stripe's own mean, which the stripe's tree must hold. At SS with
derate the port buffer and wire take about 45 ps inward and 75 ps outward.
The tile's own constraints therefore add 45 + 55 = 100 ps to each north input
budget and 75 + 45 = 120 ps to each north output budget. The spine bus runs
between tiles without a stripe buffer and keeps its 420 ps.

What remains inside the tile is the period less the budget, 35 ps of
uncertainty, and about 40 ps of setup at a receiving register or about 110 ps
of clock-to-output at a sending one. These library figures are for an RVT
scan flip-flop at SS, 40 ps clock slew and a few fF of load. OCV takes a
further 5% of what remains.

.. list-table::
   :header-rows: 1

   * - Interface
     - Stripe budget
     - Tile input
     - Left to the first register
     - Tile output
     - Left from the last register
   * - Decoded ops
     - 530 ps
     - 630 ps
     - 471 ps
     - 650 ps (``dec_ready``)
     - 381 ps
   * - Renamed ops
     - 590 ps
     - 690 ps (``ren_ready``)
     - 411 ps
     - 710 ps
     - 321 ps
   * - Release
     - 470 ps
     - 570 ps
     - 531 ps
     - 590 ps (``rel_ready``)
     - 441 ps
   * - Recovery
     - 470 ps
     - 570 ps
     - 531 ps
     - 590 ps (``br_ready``)
     - 441 ps
   * - Spine bus
     - 420 ps
     - 420 ps
     - 681 ps
     - 420 ps
     - 611 ps

Every north port meets a register with little logic between, so the extra
budget costs no logic depth. The ready and valid outputs have one AND with
``rst_n``. The tightest input is ``ren_ready``, which drives the load enables
of both output entries (about 700 registers) through a tree that fits in
411 ps. The bus output crosses the tile on M6 within its 611 ps.

Allocate loop
-------------

The A-to-A loop has the whole period less the flip-flop and clock figures:
1,176 - 110 (clock-to-output) - 40 (setup) - 35 (uncertainty) = 991 ps.
With 5% OCV on the logic, 991 / 1.05 leaves about 945 ps, about 950 ps in
round figures. The stall mux on the loop's state is inside this budget.

Stripe outline and channels
---------------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - Tile
     - 208.44 x 104.22 um, 8 placed
     - ``rename_tile``
   * - Plain channel between tiles of a row
     - 5 um wide, 3 per row
     - bus wires crossing pin to pin
   * - Spine channel between the rows
     - 10 um high
     - APB slave, TAP, scan clock generator, synchronizers, clock muxes,
       clock trunk
   * - Row-end regions
     - 12 um wide, 4
     - bus retiming registers
   * - Port-buffer strips
     - 3 um high, north and south
     - a buffer for each tile north port

The stripe is 12 + 4 x 208.44 + 3 x 5 + 12 = 872.76 um wide and
3 + 104.22 + 10 + 104.22 + 3 = 224.44 um high, 195,882 um\ :sup:`2` in all,
against the 198,300 um\ :sup:`2` allowed. Each tile moves by at most 0.2 um
to put its edge pins on the stripe's tracks, and a row only toward the spine,
so the routed plain channels are 4.97 to 5.11 um and the spine channel
9.77 um. A mirrored tile cannot have its M4 and M6 pins on the same track
patterns as an unmirrored one, so the floorplan adds an M6 pattern 8 nm
below the first over the mirrored row, and the bus ports of that row sit
on their tile pins' tracks of it. A port on the first pattern made the
router jog onto it through M7 with two V6 cuts 40 nm apart, against the
45 nm that the DRC deck requires. Every channel between tiles is within the requirements' 10 um. The
floorplan check holds every tile within 0.2 um of its planned origin, every
row to a move toward the spine, every plain channel within 0.4 um of 5 um,
the spine between 9.6 and 10 um, and every channel to at most 10 um.

The bump array covers the whole outline at 50 um pitch: 18 columns and 5
rows, 90 bumps, VDD and VSS alternating.

The stripe's own cells are mostly the 7,393 port buffers and the 2,116
row-end registers (4 x 529), with their clock gates, the tree and the hold
cells (see Cell counts). The spine channel logic comes to about 170
registers.

Power and IR drop
-----------------

The requirements allow 3% static drop per rail at 1.25 times the peak
functional power. Static drop scales with current, so the limit is
3 / 1.25 = 2.4% at the measured peak. It is split as 0.6% inside the tile,
from its M6 pins to its cells, and 1.8% in the stripe, from the bumps to the
tile pins. Peak means ten ops per cycle with the most eliminations and
back-to-back restores, with activity from the testbench's sustained workload.
The tile's power check takes the workload's back-to-back restore window,
300 cycles of ten-op groups with five eliminated moves and a zero idiom
each and chained mispredicts, which the bench marks with ``peak_from_ns``
and ``peak_to_ns``. There the tile draws 26.23 mW and drops 0.318% (VDD)
and 0.314% (VSS) inside itself, and the stripe, with each tile at that
power, draws 220.8 mW and drops 1.130% and 1.159% (the whole sign-off runs
of commit ee156e4). Scan shift, with all eight tiles shifting at 50% toggle,
is held to the same limits in a second power configuration of each level.


Floorplan
=========

Tile
----

.. image:: rename_tile.png
   :width: 500
   :alt: the routed tile, with the registers of each unit in their own colour

The picture is made by ``make tile-image`` from the routed tile. The free
list and counts lie in the south band, the alias table in the centre with
the checkpoint table around it, the compare and output registers under the
north pins, and the bus registers at the west edge.

The decoded-op, recovery and release pins lie over the west half of the
north edge and the renamed-op pins over the east half. D, the skid register,
C and the output storage sit in a band under them. The alias table is in the
centre with the checkpoint table on both sides, and the allocation logic,
which holds the A-to-A loop, lies between the table and the north band. The
free vector, picker, buffer and counts fill the south band. Clock, reset,
configuration and test pins sit in the middle of the south edge, and the
lockup latches near them. The bus registers form a column at the west edge
and the bus output buffers a column at the east edge, and the wires between
them cross the tile on M6 above the rename logic.

The tile routes on M1 to M6. Its grid has M1 and M2 rails, M5 vertical straps
and M6 horizontal straps, which are its power pins.

Stripe
------

Tile N is placed in row N / 4 and column N mod 4, with row 0 at the north.
Row 0 is placed as drawn and row 1 mirrored about the x axis, so every tile's
north edge faces its core and its south edge faces the spine. The tiles'
north edges lie 3 um inside the die, which leaves rows for the port buffers.
The bus crosses each plain channel straight from pin to pin. ``core_clk``
enters the north edge over the plain channel between columns 1 and 2,
straight above the middle of the spine channel. The other APB, clock, reset
and test pins (104) sit on the west edge, centred on the spine channel.
Alternating between M4 and M6, two tracks apart on each, they take 6.7 um of
the channel's 9.77 um. The twelve ``scan_out`` pins sit on the east edge in the
same way, beside the east row-end registers in which every chain ends.

Each column's clock mux sits in the spine channel at the column's centre and
drives the clock pins of both tiles of the column, which face it across the
channel at equal distance. Synthesis merges the channel and east muxes into
those of columns 0 and 3, which therefore also clock the channel logic and
the row-end registers.

The layout script, not the tree builder, builds the ``core_clk`` trunk. A root
buffer beside the pin drives 111 um of M7 down to a buffer in the middle of
the spine channel. The plain channel that this feed crosses has no rows, so
the trunk's buffers may stand up to 115 um apart. From the middle the trunk
runs on M6 along the channel to a buffer 107 um out on each side and on to
one at the middle of each column pair, 213 um out, which drives both muxes of
the pair 107 um away, so every mux sees the same latency. The six buffers
are BUFx16f SLVT, and the nets carry a rule of twice the width and spacing.
The slowest edge on the trunk is 61.1 ps at SS, at the first buffer west of
the middle, on the flow's own extraction.
Below the muxes the tree builder's branches hold the row-end registers and
the channel logic to the mean of the tile registers, whose internal
insertion (about 180 ps at SS) the tile views give. By the layout flow's own
report of the routed stripe, the stripe's registers switch at 410.2 ps at SS
and 277.7 ps at FF on average, and the tile registers lie within -24.0 to
+15.2 ps of that mean at SS and -14.4 to +11.6 ps at FF. Column 0, whose mux
also clocks the west row ends and the channel registers, runs about 35 ps
(SS) and 23 ps (FF) later than the other columns. The channel registers are kept within about
320 um of that mux, because its tree is balanced to its farthest sink.

The stripe routes signals to M7. M8 and M9 carry power only. M7 vertical
straps, 0.544 um wide at 5.4 um, land on the tiles' M6 straps, with M8
horizontal and M9 vertical straps, 1.8 um wide at 5.6 um, above them. The
first outline's 1.6 um straps on M8 and M9 left the middle tiles of the
larger stripe 1.83% below the supply at their pins, over the stripe's 1.8%.
