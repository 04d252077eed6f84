==============
Hand-off views
==============

``make handoff`` collects the views of both levels for chip integration
under ``build/handoff/rename_tile`` and ``build/handoff/rename_stripe``, each
with a ``MANIFEST.rst`` that names every file's generator, its source and its
SHA-256, the commit and the sign-off runs it was taken from. The rules are
in ``flow/handoff.mk``. The views were built on the routed layouts of the
last sign-off runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - SHA-256
   * - tile
     - ``build/rename_tile/final.odb``
     - 66e8d2b41edb80a3d33d5286371140261cad4f0a5b95ce854de20af8985d13a2
   * - tile
     - ``build/rename_tile/final.def``
     - 652caa2ce2b1e5a0d2f4e4560594cb38a7c8bd88dcb33e40f3895dac1ddd2721
   * - stripe
     - ``build/rename_stripe/final.odb``
     - cdb78e26bc895b831f90333707c211f728e8f30a919df44200e73897c58ad967
   * - stripe
     - ``build/rename_stripe/final.def``
     - a6fa69feab8405f52a9fb7f6d7c2b392b81f2e68245f8d51c7c4fffa718a8049

Both DEFs are the ones that the sign-off runs read.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Stripe
     - Written by
   * - database and DEF
     - final.odb, final.def
     - final.odb, final.def
     - the flow's finish step
   * - GDS
     - cells merged
     - cells and the tile merged
     - the flow's ``gds.py``
   * - abstract
     - pins and supply pins on M6, obstructions
     - pins, supply pins on the M9 straps, obstructions
     - ``flow/<level>/views.tcl``
   * - Liberty, functional
     - SS, TT, FF
     - SS, TT, FF
     - ``flow/<level>/views.tcl``
   * - Liberty, shift and capture
     - none
     - SS, FF
     - ``flow/rename_stripe/views.tcl``
   * - netlist
     - without and with supply pins
     - without and with supply pins
     - finish step, ``scripts/supply_netlist.tcl``
   * - SPEF
     - SS, TT, FF
     - SS, TT, FF
     - the sign-off run's parasitics check
   * - SDC
     - func, shift, capture and the files they source
     - func, shift, capture and the files they source
     - committed
   * - IR drop
     - functional and scan shift, summary and map
     - functional and scan shift, summary and map
     - ``scripts/ir_map.py``

The stripe's views are written as the tile's are, one session a mode and
corner, from copies of the constraints without ``set_driving_cell``. The
stripe's layout has no supply pins, so the abstract would have taken the
whole grid, down to the M1 rails, as supply pins (8.4 MB). The views session
makes pins of the 147 M9 straps of each net instead, where the bumps land,
in the session only (1.2 MB). The writer leaves out exceptions given with
``-to`` or ``-through`` and says so, so the functional models keep the setup
check on ``scan_out`` that the constraints drop, which is pessimistic.

The tile has no test-mode models. Every tile port ends inside the stripe,
and the tile's shift and capture timing is part of the stripe's sign-off and
of its flat timing, so chip integration times scan only at the stripe's
ports. The stripe's shift and capture models time those ports against
``tck``. They differ from each other in one clock table only, because the
ports reach the same register pins in both modes. Each arc counts from a
rising edge of ``tck`` through the phase divider, and a model cannot say
which ``tck`` edge each phase rises at, so the shift and capture SDCs in the
hand-off remain the reference for the phases.

The SPEF files are the sign-off runs' own (``parasitics/SS.spef`` and so
on). ASAP7 has one rule set, so the three corners' files are equal. The
Liberty models were first written from the flow's own extraction, and are
now written from the same sign-off parasitics (see Model against flat
timing). The SDCs source the
sign-off command's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.

The parasitics and IR results are taken from the runs of ``make signoff``.
``scripts/handoff_source.py`` first checks that the run's ``report.json``
recorded the DEF, the mode SDCs and, for the stripe, the tile's LEF and
Liberty views with the SHA-256 they have now, and that the checks the view
comes from passed. A missing run or file stops the rule with a message that
names it. The GDS is left out of that comparison: two streams of the same
DEF differed in their time stamps alone (14,161,319 records equal with the
BGNLIB and BGNSTR records set aside), so the GDS hash changes with every
stream. Streaming without time stamps (KLayout's
``gds2_write_timestamps``) would keep it.

The scan-shift runs were made here with ``--only design,bench,power,ir`` and
``--out /var/cache/sasebo-rename/out/wt_handoff_tile_shift`` (and
``_stripe_shift``), and linked as ``build/signoff_shift/<level>``. Their
verdict is PARTIAL, with the four checks run passing.

The stripe's shift run cannot be handed off. It counted each tile at 0 mW
(1.03 mW in all, against 291.1 mW in the run on record in Stripe second
sign-off runs), with the note "the
power of rename_tile is only what Liberty and power.macro_mw state". The
tile's GDS had been streamed again since the tile's sign-off run, which
recorded the old file's hash, and that is the one input of the tile's run
that no longer matched. The rule now requires ``macro_power_mw`` above zero
in the stripe's runs, and stops there:

.. code-block:: text

   FAIL  build/signoff_shift/rename_stripe: figure macro_power_mw is 0.0, so a hardened block was
         counted without its own run's power
   FAIL  build/signoff_shift/rename_stripe cannot be handed off; run make signoff again

A stripe shift run that counts the tiles needs a tile sign-off run on the
tile's GDS as it is now, about 100 minutes, and then the stripe's shift run,
about 35.

``make handoff`` took 3 min 3 s from an empty ``build/handoff`` and without
the stripe's views, with the layouts, the tile's views and the sign-off runs
in place: the seven stripe view sessions (about 25 s each), two supply
netlists, the copies and three IR maps, until it stopped at the stripe's
shift run.

IR drop
=======

The drop is read from each run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` against the 0.7 V supply. The worst figures equal the
sign-off runs' own ``ir_drop_mv``.

.. list-table::
   :header-rows: 1

   * - Level and configuration
     - VDD worst
     - VSS worst
     - Worst instance
   * - tile, functional (36.3 mW)
     - 2.208 mV, 0.315%
     - 2.143 mV, 0.306%
     - ``clkbuf_leaf_42_clk`` (VDD, at 44.658, 90.990 um)
   * - tile, scan shift (5.13 mW)
     - 0.279 mV, 0.040%
     - 0.273 mV, 0.039%
     - ``clkbuf_leaf_0__007332_`` (VDD, at 44.928, 90.990 um)
   * - stripe, functional (306.5 mW)
     - 10.631 mV, 1.519%
     - 10.738 mV, 1.534%
     - ``u_tile6`` supply pins (VSS)
   * - stripe, scan shift
     - not handed off
     - not handed off
     - the run counted the tiles at 0 mW

``make handoff-pictures`` copies the maps into ``doc/``
(``ir_rename_tile_func.png``, ``ir_rename_tile_shift.png``,
``ir_rename_stripe_func.png`` and ``ir_rename_stripe_shift.png``), each
drawn by ``scripts/ir_map.py`` and naming it. The stripe's shift map is
missing until its run counts the tiles. A tile is one point of the stripe's
analysis, at its supply pins, so the stripe's maps fill each tile's box with
that drop.

Abstract against the GDS
========================

``make handoff-pin-check`` (``scripts/pin_check.py``) places the abstract
alone at the origin and compares every pin shape with the top cell's pin
shapes of the GDS (layer N/251, named by the label on N/2), in layer and
place to 1 nm. Supply pins must lie on the metal of their layer in the GDS,
and pin shapes without a single label must be supply pins of the abstract,
since the GDS labels one shape of each supply net. The outline must equal
the GDS's extent.

.. code-block:: text

   pass  7393 signal pins (7393 shapes) of build/handoff/rename_stripe/layout/rename_stripe.lef match
         build/handoff/rename_stripe/layout/rename_stripe.gds in layer and place to 1 nm, 2 supply pins
         lie on metal, 0 unnamed GDS pin shapes are theirs, outline equal
   pass  1734 signal pins (1734 shapes) of build/handoff/rename_tile/layout/rename_tile.lef match
         build/handoff/rename_tile/layout/rename_tile.gds in layer and place to 1 nm, 2 supply pins
         lie on metal, 34 unnamed GDS pin shapes are theirs, outline equal

It was seen to fail on three faulty copies of the stripe's abstract and one
of the tile's, each given as ``PIN_CHECK_LEF``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``tile3_ren_dst[35]`` moved 0.1 um east
     - FAIL, its M3 shape at 757.900 against 757.800 in the GDS, exit 2
   * - ``tile3_ren_dst[35]`` on M5 instead of M3
     - FAIL, layer M5 against M3, exit 2
   * - one VSS strap moved 1 um east
     - FAIL, VSS M9 pin area 819.670 to 820.670 has no metal in the GDS, exit 2
   * - the tile's ``dec_valid`` moved 0.1 um south (``PIN_CHECK_LEVEL=rename_tile``)
     - FAIL, its M3 shape at 97.510 against 97.610 in the GDS, exit 2

KLayout ends with status 0 when a script calls ``sys.exit`` with a message,
so the first faulty copy passed the make rule while it printed its FAIL
line. The check's scripts now print the message and exit with 1.

Model against flat timing
=========================

``make handoff-model-check`` (4 minutes, results in
``build/checks/stripe/model``) times every functional port of the stripe
(7,357 ports, 14,714 setup and hold checks) three ways at SS and FF, one
session each: one instance of the stripe's Liberty model, and flat timing of
both routed netlists as ``scripts/flat_timing.tcl`` does it, once on the
flow's extraction that the models were written from and once on the sign-off
runs' parasitics. The constraints are plain: an input and output delay of 0
against ``core_clk`` (tile and bus ports) or ``apb_clk`` (APB ports) at the
clock port, no driving cell, 5 fF loads, the functional case analysis and
propagated clocks. Each port's slack is then its own setup or hold time, or
its clock-to-output time.

The model's delay arcs carry no derate and its setup and hold arcs carry the
constraints' 5%, so the model instance takes the 5% cell derate, as the
stripe's sign-off gives the tile's model. Without it, the outputs read 28 to
63 ps optimistic for setup at SS (5% of their clock-to-output) while the
inputs did not move.

The tolerance is 1% of the port clock's period against the flow's
extraction, which isolates the model (11.8 ps for ``core_clk``), and 2%
against the sign-off parasitics, which add the via resistance. Both were set
after the first SS run. Differences are the model's slack less the flat
slack, so a positive one is optimistic:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat timing on
     - Setup, core_clk ports (ps)
     - Hold, core_clk ports (ps)
     - APB ports (ps)
     - Result
   * - SS
     - flow's extraction
     - -10.8 to +1.1
     - -6.6 to +9.1
     - -0.7 to 0.0
     - pass at 1%
   * - FF
     - flow's extraction
     - -4.9 to +1.4
     - -3.5 to +4.4
     - -0.6 to 0.0
     - pass at 1%
   * - SS
     - sign-off parasitics
     - -21.1 to +16.3
     - -13.1 to +20.1
     - -42.8 to +27.1
     - pass at 2%, 1,022 checks outside 1%
   * - FF
     - sign-off parasitics
     - -14.2 to +14.4
     - -12.3 to +14.3
     - -20.7 to +16.5
     - pass at 2%, 132 checks outside 1%

On the same parasitics, the bus and APB ports agree within 0.7 ps and the
tile outputs within 3.4 ps. The largest differences are on the release
inputs (``tile*_rel_tag``), up to 10.8 ps pessimistic for setup and 9.1 ps
optimistic for hold at SS, and their cause was not traced. Against the
sign-off parasitics, the inputs gained setup and lost hold, by 5 to 14 ps
on the bus inputs and up to 21 ps on the release inputs, where the model's
own difference adds. The north ``*_ready`` outputs, whose clock-to-output is
mostly tree, read 9 to 16 ps optimistic for setup in the model. This was
put down to the via resistance at first. The trace under Closed design
found the two extractions' capacitance to differ, and the models handed off
now come from the sign-off parasitics.

The check was seen to fail once on a bad input. In its first version the
flat runs at FF read the SS libraries, so the FF model was compared with SS
flat timing: 13,823 of 14,714 checks differed by more than 1%, the tile
outputs by 250 to 395 ps.

Not checked
===========

* ``make handoff`` runs neither check, which are targets of their own.
* The shift and capture models were not compared with flat timing. Flat
  timing counts the test ports from the phases' own edges, and the models
  from ``tck``, so the two give no common slack without a model of the
  divider at the chip.
* The tile's models were not compared here. The stripe's sign-off reads
  them.
* The TT views were not compared with anything.
* The SPEF was not compared with a fresh extraction, and the supply
  netlists were only read back by their writer.
* The IR results are the sign-off runs' own; only their summary and picture
  are new.

Closed design
=============

``make handoff-tile`` and ``make handoff-stripe`` built every view of both
levels from the closure build and its sign-off runs, with both manifests.
``make handoff-pin-check`` passes: the stripe's 7,393 signal pins of the LEF
match the GDS in layer and place to 1 nm.

``make handoff-model-check`` first failed. Against flat timing on the
flow's own extraction, from which the models were written, all 14,714 port
checks lay within 1% of the period at SS and at FF. Against flat timing on
the sign-off's parasitics, 16 checks at SS and 1 at FF lay beyond the 2%
tolerance: eight ``tile6_dec_rs2`` inputs and their neighbours, whose hold
the model gave up to 35.7 ps more slack than flat timing and whose setup up
to 38.0 ps less.

Traced on ``tile6_dec_rs2[15]`` (hold at SS, both extractions of the same
final databases), the path has no delay cell of the last hold repair, as
had been supposed. It runs from the port buffer straight into the tile and
through two inverters of the tile's own timing repair, an INVx1 driving a
long wire. The two extractions differ in capacitance there:

.. code-block:: text

   net                     flow's extraction      sign-off parasitics
   net3064 (stripe)        8.5 fF, 55.8 ps slew   6.1 fF, 41.1 ps slew
   u_tile6/net1748         6.2 fF, 85.8 ps slew   5.0 fF, 70.3 ps slew
   u_tile6/net1747         16.2 fF, 94.8 ps slew  14.5 fF, 82.5 ps slew
   data arrival            206.5 ps               180.2 ps

The clock path differs by 5 ps only. The weakly driven nets turn the
capacitance into slew and the slew into delay, so the model, written from
the larger capacitance, was slower than flat timing on the sign-off's
parasitics by 26 ps of data arrival on this path.

The hand-off models of both levels are therefore written from the sign-off
runs' parasitics, the stripe's with the tile's hand-off models inside
(``PARASITICS`` in the views scripts). The flow's own tile views, which
the stripe's layout and sign-off read, are unchanged, byte for byte. The
check now compares with flat timing on the sign-off's parasitics alone, at
1% of the period, and passes:

.. code-block:: text

   ss, flat on the sign-off parasitics: tolerance 1% of the period (apb_clk 100.0 ps, core_clk 11.8 ps)
   tile_dec_*    input  setup  1528  -0.4  -9.3  0.3  tile5_dec_rs2[19] (1197.6)
   tile_rel_*    input  setup   720  -5.4  -9.0 -1.9  tile7_rel_tag[24] (1345.1)
   pass  14714 checks within 1% of the period
   ff, flat on the sign-off parasitics: ...
   pass  14714 checks within 1% of the period

The models written from the flow's extraction are the bad input this
version of the check was seen to fail on: 1,022 checks outside 1% at SS.
The largest remaining differences, up to 9.3 ps, are on the decode and
release inputs and belong to the model itself.
