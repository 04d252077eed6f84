================
Tile utilization
================

The requirements place the tile in a 2:1 outline at 52% utilization. The
outline was sized at RTL freeze for 52% and its die area is now a locked
goal (at most 19,212 um\ :sup:`2`). The release path that followed (see
Free-list release path) grew the synthesized cells from 8,167 to
9,115 um\ :sup:`2`, and the tile now places at 58.9% of its 18,374 um\
:sup:`2` core and routes at 60.3%. To meet 52% in this outline the placed
cells must stay under 9,555 um\ :sup:`2`.

This record holds three attempts to reach 52% inside the locked outline,
each judged at placement (``6_place``), with the tile's flow up to that
stage in a separate worktree of commit 8047486 and a build folder of its
own, at 4 threads, while the release run went on beside it. The tool
settings of each attempt are listed in the tools notes, section Area
attempts. None was carried further than placement, and none is in release
1.0.

Where the area goes
===================

The flow's own stage summaries of the build at commit 8047486 (func mode,
estimated wires, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um\ :sup:`2`)
     - Utilization
     - Setup WNS at SS (ps)
   * - Synthesis
     - 9,114.8
     - 49.6%
     - -273.7 (synthesis estimate)
   * - Scan flop swap
     - 9,706.3
     - 52.8%
     - -81.4
   * - Global placement
     - 10,605.4
     - 57.7%
     - 0.0
   * - Placement and repair
     - 10,816.6
     - 58.9%
     - +22.0
   * - Routed (final database)
     - 11,078
     - 60.3%
     - +13.8

The scan-swapped netlist alone fills 52.8% of the core before any
repair. Global placement adds about 900 um\ :sup:`2`: 1,732 port buffers
(844 on inputs, 888 on outputs, about 150 um\ :sup:`2`) and the timed
repair of slew, load and fan-out that comes with timing-driven placement
(755 um\ :sup:`2`, 584 of it in its first pass; placement log of that
build). The
synthesized netlist leaves its high fan-out nets, such as the released
tags that the ten lanes compare, to layout.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesis area (um\ :sup:`2`)
     - Placed area (um\ :sup:`2`)
     - Placed utilization
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Present flow (commit 8047486)
     - 9,114.8
     - 10,816.6
     - 58.9%
     - +22.0
     - +5.3
   * - 1. Synthesis for least area
     - 8,940.4
     - 10,477.1
     - 57.0%
     - +24.6
     - +5.4
   * - 2. Repair priced for area
     - 9,114.8
     - 10,638.9
     - 57.9%
     - +22.4
     - +5.3
   * - 3. Registers not kept, with 1 and 2
     - 8,408.2
     - 9,759.7
     - 53.1%
     - -47.9
     - +5.5
   * - 3b. As 3, repair at the present flow's price
     - 8,408.2
     - 9,796.0
     - 53.3%
     - +19.4
     - +5.6

1. Synthesis for least area, at its higher effort. The area fell by 1.9%
   and the synthesis estimate of the worst slack went from -273.7 to
   -413.7 ps. Placement repair made most of the difference up again:
   57.0% placed, timing met.
2. The present flow lets repair spend area for period at about eight times
   the default price, since the outline seemed to leave room. With the
   default price, and slack beyond the target given back for area and
   power in global placement and in placement repair, the tile placed at
   57.9% with timing met. The timing-driven repair in global placement
   (57.7% in both) is what grows the area, and the price barely moves it.
3. Synthesis keeps every register that the RTL names, since the sign-off's
   rtl check and the equivalence check follow registers by name; this
   costs about 5% of the cells. With that setting off, synthesis merged or
   dropped 450 of the 7,342 registers, and with attempts 1 and 2 added the
   tile placed at 53.1%, but 47.9 ps late at SS, on the free list's segment
   sums from its freed-tag register (``u_free_list.freed_q[14]`` to
   ``u_free_list.sum_q[8][7]``). With repair at the present flow's price
   (3b) timing was met at 53.3%.

Result
======

No attempt reaches 52%. The best placement that meets timing is 53.3%
(3b), and the clock tree, hold repair and routing added 1.4 points to the
present flow's tile, so it would route at about 54.7%. It also rests on
registers that synthesis merged or dropped, which the sign-off's rtl check
cannot follow by name; whether that check and the equivalence proof accept
them (the registers listed as retimed where the proof holds) was not run.
The best figure in the present, signed-off arrangement of registers is
57.0% (attempt 1), which was not carried to routing either.

The cause is the logic itself: the scan-swapped netlist already fills 52.8%
of the core, and the port buffers and electrical repair that every
attempt needs add 4 to 5 points. Meeting 52% takes either a larger outline
(for the present placed cells a core of about 20,800 um\ :sup:`2` and a die
of about 21,750 um\ :sup:`2`, above the locked die area) or less logic in the release path, whose compares and
per-lane count muxes cost about 950 um\ :sup:`2` in synthesis. The item
stays open as ``tile_utilization`` in the pending list, with these figures.
