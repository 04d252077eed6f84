=========
Interface
=========

This document gives what is seen at the ports and registers of
``rename_tile`` and ``rename_stripe``. The renaming rules behind the tile's
outputs are in the plan, section Renaming. Cycles and edges are counted as in
the plan, section Pipeline. Edge t ends cycle t, and a transfer happens at the
edge that ends a cycle in which valid and ready are both high.

Packed fields carry one slice per op slot or lane. Slot i of a register field
is bits ``[5*i +: 5]`` and of a tag field bits ``[8*i +: 8]``. Recovery lane l
uses ``br_checkpoint[2*l +: 2]`` and ``br_slot[4*l +: 4]``, and release lane l
uses ``rel_tag[8*l +: 8]``. One-bit-per-slot fields use bit i for slot i.

A budget is the input delay or output delay that the port is constrained
with, counted from the clock edge at the registers behind it, with a minimum
of 0 ps. Budgets on ``core_clk`` apply in func, those on ``scan_clk`` or a
scan phase in shift.


Tile ports
==========

Ports are listed in declaration order. The north budgets include the tile
allowance of +100 ps on inputs and +120 ps on outputs (the plan, section Port
budgets).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - tile clock, ``core_clk`` in func, ``scan_clk`` in shift and capture
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - 300 ps
     - rename state reset, active low, synchronous
   * - ``bus_rst_n``
     - in
     - 1
     - ``core_clk``
     - 300 ps
     - bus stage reset, active low, synchronous
   * - ``cfg_elim_en``
     - in
     - 1
     - ``core_clk``
     - 300 ps
     - move elimination enabled
   * - ``cfg_zero_en``
     - in
     - 1
     - ``core_clk``
     - 300 ps
     - zero idioms enabled
   * - ``test_mode``
     - in
     - 1
     -
     -
     - not read by the tile
   * - ``scan_en``
     - in
     - 1
     -
     - constant in each mode
     - shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     - 8.0 ns, min 5.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     - 2.0 ns
     - chain outputs, from the lockup latches
   * - ``dec_valid``
     - in
     - 1
     - ``core_clk``
     - 630 ps
     - a decoded group is offered
   * - ``dec_ready``
     - out
     - 1
     - ``core_clk``
     - 650 ps
     - the tile takes a group in this cycle
   * - ``dec_op_valid``
     - in
     - 10
     - ``core_clk``
     - 630 ps
     - slot holds an op
   * - ``dec_move``
     - in
     - 10
     - ``core_clk``
     - 630 ps
     - op is ``mv rd, rs1``
   * - ``dec_zero``
     - in
     - 10
     - ``core_clk``
     - 630 ps
     - op is a zero idiom
   * - ``dec_branch``
     - in
     - 10
     - ``core_clk``
     - 630 ps
     - op is a branch that will be resolved
   * - ``dec_rs1``, ``dec_rs2``, ``dec_rd``
     - in
     - 50 each
     - ``core_clk``
     - 630 ps
     - source and destination registers
   * - ``ren_valid``
     - out
     - 1
     - ``core_clk``
     - 710 ps
     - a renamed group is offered
   * - ``ren_ready``
     - in
     - 1
     - ``core_clk``
     - 690 ps
     - the consumer takes the group in this cycle
   * - ``ren_op_valid``
     - out
     - 10
     - ``core_clk``
     - 710 ps
     - copy of the group's ``dec_op_valid``
   * - ``ren_eliminated``
     - out
     - 10
     - ``core_clk``
     - 710 ps
     - move was eliminated onto its root tag
   * - ``ren_src1``, ``ren_src2``
     - out
     - 80 each
     - ``core_clk``
     - 710 ps
     - source tags
   * - ``ren_dst``
     - out
     - 80
     - ``core_clk``
     - 710 ps
     - destination tag, the root tag for an eliminated move
   * - ``ren_prev``
     - out
     - 80
     - ``core_clk``
     - 710 ps
     - tag that ``rd`` mapped to before the op
   * - ``ren_checkpoint``
     - out
     - 2
     - ``core_clk``
     - 710 ps
     - checkpoint taken by the group, 0 without a branch
   * - ``ren_squash``
     - out
     - 1
     - ``core_clk``
     - 710 ps
     - group is on a path already mispredicted
   * - ``rel_valid``
     - in
     - 10
     - ``core_clk``
     - 570 ps
     - release lane holds a tag
   * - ``rel_tag``
     - in
     - 80
     - ``core_clk``
     - 570 ps
     - tags to release
   * - ``rel_ready``
     - out
     - 1
     - ``core_clk``
     - 590 ps
     - releases are taken in this cycle
   * - ``br_valid``
     - in
     - 2
     - ``core_clk``
     - 570 ps
     - recovery lane holds a resolution
   * - ``br_mispredict``
     - in
     - 2
     - ``core_clk``
     - 570 ps
     - the branch was mispredicted
   * - ``br_checkpoint``
     - in
     - 4
     - ``core_clk``
     - 570 ps
     - checkpoint of the branch's group
   * - ``br_slot``
     - in
     - 8
     - ``core_clk``
     - 570 ps
     - slot of the branch in its group
   * - ``br_ready``
     - out
     - 1
     - ``core_clk``
     - 590 ps
     - resolutions are taken in this cycle
   * - ``bus_in_data``, ``bus_in_ctrl``
     - in
     - 512, 16
     - ``core_clk``
     - 420 ps
     - spine bus word from the west
   * - ``bus_in_valid``
     - in
     - 1
     - ``core_clk``
     - 420 ps
     - the word is valid
   * - ``bus_out_data``, ``bus_out_ctrl``
     - out
     - 512, 16
     - ``core_clk``
     - 420 ps
     - spine bus word to the east, one cycle later
   * - ``bus_out_valid``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - the word is valid


Stripe ports
============

Tile N (0 to 7) lies in row N / 4 and column N mod 4, with row 0 at the
north. Each of its north ports appears at the stripe with the prefix
``tile<N>_`` (``tile5_ren_dst``), with the tile's direction and width and
without a register between. Each row's bus appears at the row ends.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 14 12 34

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tile<N>_dec_*``
     - as tile
     - as tile
     - ``core_clk``
     - 530 ps
     - decoded ops of tile N
   * - ``tile<N>_ren_*``
     - as tile
     - as tile
     - ``core_clk``
     - 590 ps
     - renamed ops of tile N, ``ren_squash`` included
   * - ``tile<N>_rel_*``
     - as tile
     - as tile
     - ``core_clk``
     - 470 ps
     - release port of tile N
   * - ``tile<N>_br_*``
     - as tile
     - as tile
     - ``core_clk``
     - 470 ps
     - recovery port of tile N
   * - ``row<R>_bus_in_data``, ``_ctrl``, ``_valid``
     - in
     - 512, 16, 1
     - ``core_clk``
     - 420 ps
     - row R bus in, west edge
   * - ``row<R>_bus_out_data``, ``_ctrl``, ``_valid``
     - out
     - 512, 16, 1
     - ``core_clk``
     - 420 ps
     - row R bus out, east edge
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``bus_rst_n``
     - in
     - 1
     - asynchronous
     -
     - bus reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - 5 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 5 ns
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 5 ns
     - unmapped address
   * - ``tck``
     - in
     - 1
     -
     -
     - test clock, 2.5 ns
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     -
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - 1.0 ns
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - 0.5 ns
     - TAP data out, launched on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - scan clocking selected
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - shift selected, changed only under the tester rule
   * - ``scan_in``
     - in
     - 12
     - ``scan_phase3``
     - 2.5 ns
     - stripe chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``scan_phase0``
     - 2.5 ns
     - stripe chain outputs

``test_mode`` and ``scan_en`` are held constant in each mode and timed as
constants. The four resets are synchronized at the stripe and are not timed
at its pins.


Port behaviour
==============

Decoded ops
-----------

The tile takes a group at an edge that ends a cycle with ``dec_valid`` and
``dec_ready`` high. ``dec_ready`` is high in a cycle when ``rst_n`` is high
and the skid register is empty at the start of the cycle. A group with
``dec_valid`` high and no valid op passes the pipeline like any other and is
delivered with ``ren_op_valid`` all 0. The tile samples ``cfg_elim_en`` and
``cfg_zero_en`` at the transfer edge together with the group. Inputs may
change freely in cycles without a transfer.

Renamed ops
-----------

``ren_valid`` is high while the output storage holds a group and ``rst_n`` is
high. The ``ren_*`` outputs are stable from the cycle in which ``ren_valid``
rises until the transfer. The one exception is ``ren_squash``, which can rise
while a group waits, when a mispredict acts. While ``ren_valid`` is low the payload
outputs are not specified. Groups are delivered in the order in which they
were taken.

For each op the outputs follow the plan, section Renaming. In short, for an
op with a destination, ``ren_dst`` is a new tag, the root tag of an
eliminated move, or 0 for an active zero idiom, and ``ren_prev`` is the old
mapping of ``rd``. For an op without a destination both are 0. For an invalid
slot every tag is 0.

Release
-------

``rel_ready`` is high whenever ``rst_n`` is high, so up to ten tags are taken
in every such cycle. Each lane with ``rel_valid`` set releases one mapping of
its tag. The consumer must release:

* ``ren_prev`` of every op with a destination when the op retires
* ``ren_dst`` of every op with a destination that is squashed, which covers
  every op of a group delivered with ``ren_squash`` high and every op after a
  mispredicted branch in its own group

The tags of the ops that a mispredict squashes may be released from the
transfer that takes the mispredict on, and those of a group delivered with
``ren_squash`` high from the transfer that takes the group on, never earlier.

A release of tag 0 is ignored, and so is a release of a tag at or above
``NUM_PREGS``.

A tag is free from the edge at which its count reaches 0, or from reset for
tags 32 to ``NUM_PREGS`` - 1, until the edge at which a group that allocates
it commits. The list holds at least ten tags in every cycle that starts with
at least ten free tags, other than the first cycle after a reset, so
allocation never holds back a group of ten ops in such a cycle.

Recovery
--------

``br_ready`` is high whenever ``rst_n`` is high. Each lane with ``br_valid``
set resolves one branch, named by the checkpoint delivered with its group and
its slot. Every branch on the right path must be resolved exactly once, after
its group has been delivered. A branch squashed by a mispredict must not be
resolved, because the mispredict has already cleared its mask bit or freed its
checkpoint. A resolution that names a free
checkpoint or a slot whose mask bit is already clear is a protocol error. Its
outcome is not specified, and the testbench never drives one. The two
lanes have equal priority, and age decides between two mispredicts.

Spine bus
---------

The bus has no ready. A word with ``bus_in_valid`` high in cycle t is on
``bus_out_*`` with ``bus_out_valid`` high in cycle t+1. When
``bus_in_valid`` is low, ``bus_out_valid`` is low in the next cycle and the
data and control outputs keep their last loaded value. In the stripe a word
on ``row<R>_bus_in_*`` in cycle t appears on ``row<R>_bus_out_*`` in cycle t+6.


Resets
======

Tile
----

Both tile resets are sampled at ``clk`` edges. ``rst_n`` low at edge e
resets the rename state at e. ``bus_rst_n`` low at edge e clears the bus
valid register at e. The tables give the outputs in each cycle in which the
reset input is low, and from the first cycle in which it is high.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Output
     - While the reset is low
     - After it
   * - ``dec_ready``, ``rel_ready``, ``br_ready``
     - low (``rst_n``)
     - high from the first cycle, and a transfer in that cycle is taken
   * - ``ren_valid``
     - low (``rst_n``)
     - low until a group is delivered, in cycle e+4 at the earliest for a
       transfer at edge e
   * - other ``ren_*``
     - not specified
     - not specified while ``ren_valid`` is low
   * - ``bus_out_valid``
     - low (``bus_rst_n``)
     - high in cycle t+1 for a word taken in the first cycle t
   * - ``bus_out_data``, ``bus_out_ctrl``
     - not specified, no reset
     - not specified while ``bus_out_valid`` is low
   * - ``scan_out``
     - no meaning in func
     - no meaning in func

Each ready and valid output is its register ANDed with its reset input, so
it is low in the very cycle in which the reset input goes low. No transfer
can therefore happen at the tile in a cycle with ``rst_n`` low, and a release
or resolution registered at the edge before a reset is dropped by the reset.
A bus word offered while ``bus_rst_n`` is low is lost. The outputs that a
four-state simulation must find known after reset are ``dec_ready``,
``rel_ready``, ``br_ready``, ``ren_valid``, ``bus_out_valid`` and, at the
stripe, ``apb_pready`` and ``tdo``.

Stripe
------

``core_rst_n`` and ``bus_rst_n`` pass two registers on ``core_clk`` before
they reach the tiles. Let the pin first be sampled low at edge t and first
sampled high again at edge u. Because the pins are asynchronous, either edge
may fall one cycle later than the pin's change suggests.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Outcome
   * - ``core_rst_n``
     - The tiles' ``rst_n`` is low in cycles t+2 to u+1. The ready outputs
       are low and ``ren_valid`` is low in those cycles, and the reset acts
       at edges t+2 to u+1. Transfers at edges t and t+1 are taken and then
       dropped by the reset, together with the core units that share the
       pin. A transfer in cycle u+2 is taken. The configuration
       synchronizers give 1 to the tiles in cycles t+3 to u+3, so groups
       taken at edges u+2 and u+3 are renamed with elimination and zero
       idioms enabled whatever ``ELIM_EN`` and ``ZERO_EN`` hold.
   * - ``bus_rst_n``
     - The tile bus stages and the row-end registers are cleared at edges
       t+2 to u+1, and ``row<R>_bus_out_valid`` is low in cycles t+2 to u+1.
       Every word that has not left ``row<R>_bus_out_*`` by cycle t+1 is
       lost, and so is every word offered in cycles up to u+1. A word offered
       in cycle u+2 leaves in cycle u+8.
   * - ``apb_rst_n``
     - The APB reset is asserted as soon as the pin falls and released at the
       second rising edge of ``apb_clk`` after the pin rises. ``apb_pready``
       is low throughout. The configuration registers take their defaults at
       the ``apb_clk`` edges within the reset, so ``apb_clk`` must run during
       it, which the release needs anyway. The tiles see the defaults two to
       three ``core_clk`` edges later.
   * - ``trst_n``
     - The TAP is held in Test-Logic-Reset with IDCODE in its instruction
       register while the pin is low, and ``tdo`` is low. The first rising
       edge of ``tck`` after the pin rises starts from Test-Logic-Reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - One tag in several release lanes of one cycle
     - Its count drops by the number of lanes at the edge after the transfer.
       If it reaches 0 the tag is free from that edge, and a group that
       commits at the next edge, two edges after the transfer, can allocate
       it. The tag waits longer only when the list is full (see the plan,
       section Allocation). Releases beyond the
       count are a protocol error and are ignored, so the count stops at 0,
       and a tag whose count was already 0 is not freed again.
   * - A release and an elimination on one tag, the release taken at the
       edge at which the eliminating group commits
     - Both act at the next edge, and the count becomes count +
       eliminations - releases.
   * - Several ops of one group writing one register
     - The youngest sets the table entry. Each later op of the group reads
       the youngest older writer.
   * - An op reading the register it writes
     - The source reads the mapping before the op.
   * - Two mispredicts in one transfer
     - The older one acts, which is the one on the older checkpoint by age,
       or on the lower slot of one checkpoint. The other is ignored.
   * - A mispredict and a correct resolution in one transfer
     - The mispredict acts and the correct resolution clears its mask bit.
       A checkpoint whose mask ends empty is freed.
   * - A mispredict while ``ren_ready`` is low
     - Every group in the output storage after the transfer edge t, including
       one committed at t, is marked and later delivered with ``ren_squash``
       high, in order. Right-path groups follow them. A group taken at edge t
       or earlier carries no mark.
   * - A decode transfer at the edge that takes a mispredict (t), or at the
       next (t+1)
     - The transfer at t is discarded. The transfer at t+1 is kept.
   * - A mispredict taken at t+1, one edge after another
     - It acts at t+2 with the same rules, and the decode transfer at t+1 is
       then discarded as well.
   * - A checkpoint freed at edge e and a group waiting for one
     - The group can take it at edge e+1 at the earliest, since A judges free
       checkpoints at the start of the cycle.
   * - A release or correct resolution in a restore cycle
     - Taken and applied as in any cycle.
   * - A transfer in the cycle a reset is asserted
     - Not possible at the tile, see section Resets. At the stripe see the
       table above.
   * - A transfer in the first cycle after a reset ends
     - Taken, on every port of the tile, with the reset state.
   * - A configuration write while groups are in flight
     - Each group keeps the value sampled at its own transfer edge.
   * - An APB access during an APB reset
     - ``apb_pready`` is low, so the access waits. It completes, with the
       default register values, in the first access-phase cycle after the
       release. An access that the master holds through the reset, as APB3
       requires, completes after the release like any access that waits,
       and a held write takes effect then. An access in progress when the
       reset is asserted that the master drops does not complete, and the
       register is at its default afterwards.
   * - An APB access during a core, bus or TAP reset
     - Completes with zero wait states as usual. A write to ``ELIM_EN`` or
       ``ZERO_EN`` during a core reset reaches the tiles from cycle u+4.


APB registers
=============

The slave follows APB3 with zero wait states. In every cycle outside the
APB reset ``apb_pready`` is high, so an access completes at the end of its
first access-phase cycle, and a write takes effect at that edge.
``apb_prdata`` and ``apb_pslverr`` are valid in the access phase only. All
twelve address bits are decoded. Any other address, unaligned ones included,
is unmapped. Such an access sets ``apb_pslverr``, a read returns 0 and a
write changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 18 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x52454E31
     - fixed identifier ("REN1" in ASCII). A write is ignored without an
       error.
   * - 0x004
     - ``ELIM_EN``
     - read, write
     - 0x000000FF
     - bit N enables move elimination in tile N. Bits 31:8 read 0.
   * - 0x008
     - ``ZERO_EN``
     - read, write
     - 0x000000FF
     - bit N enables zero idioms in tile N. Bits 31:8 read 0.
   * - 0x00C
     - ``SCRATCH``
     - read, write
     - 0x00000000
     - 32 bits with no effect on the design

Each enable bit reaches its tile through its own two-register synchronizer
on ``core_clk``. Let s be the first ``core_clk`` edge that samples a new
value. The tile sees it from cycle s+2, and groups taken from edge s+2 on use
it. Edge s comes at most one ``core_clk`` period after the writing
``apb_clk`` edge, plus settling of the first register. The bits are
independent, so no two of them need to arrive together.


TAP
===

The TAP follows the IEEE 1149.1 state machine on ``tck``, with ``trst_n`` as
an asynchronous reset and five ``tck`` edges with ``tms`` high also reaching
Test-Logic-Reset. The instruction register has 4 bits, captures 0001 in
Capture-IR and is set to IDCODE in Test-Logic-Reset. Registers shift least
significant bit first. ``tdo`` changes on the falling edge of ``tck`` and is
driven low outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Captures
   * - 0001
     - IDCODE
     - 32 bits
     - 0x15AE0001 (version 1, part 0x5AE0, manufacturer field 0, bit 0 set)
   * - 1111 and every other code
     - BYPASS
     - 1 bit
     - 0

The TAP controls nothing else in the stripe. Scan is set up from the
``test_mode`` and ``scan_en`` pins.


Scan clock start
================

The phases are generated as described in the plan, section Scan phases. With
``test_mode`` first sampled high at rising edge n of ``tck``, the phases rise
for the first time as follows. The RTL must agree with this table.

.. list-table::
   :header-rows: 1

   * - ``tck`` rising edge
     - Second synchronizer register after the edge
     - Counter (a, b) after the edge
     - Phase that rises
   * - n
     - low
     - 00
     - none
   * - n+1
     - high
     - 00
     - none
   * - n+2
     - high
     - 10
     - ``scan_phase0``
   * - n+3
     - high
     - 11
     - ``scan_phase1``
   * - n+4
     - high
     - 01
     - ``scan_phase2``
   * - n+5
     - high
     - 00
     - ``scan_phase3``

The pattern then repeats every four edges. After ``test_mode`` is sampled low
at edge m the counter returns to 00 at edge m+2 and stays there.
