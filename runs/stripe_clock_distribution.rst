===========================
Stripe clock distribution
===========================

The stripe's ``core_clk`` tree was the tree builder's own, started from the
pin at the west end of the spine channel. It ran first to the middle of the
stripe and back, so the column muxes saw the clock after about 420 ps at SS,
and the stripe's registers after 560 ps on average. Port paths get no credit
for a shared clock path, so the 5% derates on that whole insertion fell on
every port's hold check. Hold repair then padded each port path with chains
of the smallest buffers the platform allows, and the routed stripe held
18,772 hold buffers, 55% of its cells.

Distribution
============

``core_clk`` now enters the north edge over the plain channel between
columns 1 and 2, straight above the middle of the spine channel. Its former
slot on the west edge stays empty, so the other west-edge pins keep their
places. The clock tree stage builds the tree as before and then replaces
everything between the pin and the four column muxes with a trunk of its own:

* a root buffer in the north port-buffer strip beside the pin
* one buffer in the middle of the spine channel, 105 um below, fed on M7
* on each side a buffer 100 um out and one at the middle of the column pair,
  200 um out, which drives both muxes of the pair 100 um away on M6

All seven trunk buffers are BUFx16f SLVT, at most 110 um apart, on nets with a
rule of twice the width and spacing, and fixed against later repairs. The tree
builder's branches below the muxes stay. They hold the row-end registers and
the channel logic, which synthesis hangs on the muxes of columns 0 and 3, to
the tiles' mean, since the builder takes the tiles' internal insertion (about
180 ps at SS) from their views. The trunk replaces the builder's top after the
tree is built, rather than being placed first with the muxes' nets given to
the builder as roots, because the builder does not balance the branches behind
clock gates under such a list, and the row-end registers sit behind clock
gates. The builder drove the tiles of columns 0 and 3 through a BUFx8 and
those of columns 1 and 2 through a BUFx12, which left columns 0 and 3 about 10
ps late with a slower edge, so every pair now gets the BUFx12. Entry at the
west pin with the same trunk was tried first. Its feed along the channel to
the middle took 173 ps at SS, four stages, against 64 ps from the north.

On the routed stripe at SS the trunk reaches the middle buffer's output at
64 ps and the muxes at 151 ps. The muxes add 50 to 57 ps and the tile clock
drivers about 32 ps, which puts the tile clock pins at 233 to 244 ps (late
edge).

.. code-block:: text

   final, ss corner, extracted wires, core_clk in ps
   stripe register mean 388.2
   row-end registers 383.0 to 391.3, tile registers 389.5 to 398.5, skew over both 15.5
   final, ff corner, extracted wires, core_clk in ps
   stripe register mean 261.0
   row-end registers 258.2 to 263.1, tile registers 259.6 to 264.8, skew over both 6.6

Hold repair
===========

The platform bars the HB delay cells (``*xp*``) to help routing. They are now
allowed for hold repair alone and barred again after it, in every stage that
repairs hold. Every row-end bus input but two now takes one HB3xp67 and one
HB4xp67, where it took six to eleven BUFx2 and BUFx4 before (nine for most).
The router routed them without a violation.

Two further faults of the repair were found on the way:

* The repair also padded ends that met the margin narrowly. On global routes
  it found 6 failing ends and inserted 4,402 cells, mostly on tile outputs
  with 16 ps of slack against a 10 ps margin. The repair now pads only the
  ends under its margin. With that the functional hold at FF lost up to
  18 ps from the global routes' estimate to extraction, at inputs of the
  column 0 tiles, so the routing stage's margin is now 15 ps, and the
  larger driver for those tiles (above) took the rest. The clock tree stage
  keeps 10 ps.
* The test-mode hold cells (APB registers to the configuration
  synchronizers) sit on paths that the functional mode does not check for
  hold. The routing stage's functional repairs resized them to fast
  buffers, and shift and capture hold failed by 89 ps at SS. The test-mode
  stage now fixes its cells against later changes.

Results
=======

Before is the routed stripe of the integration build, with the tree
builder's tree and the west pin. After is ``make stripe THREADS=4`` with
this distribution and repair. Both are measured on extracted wires, one
corner a session, with ``scripts/stripe_clock_arrival.tcl`` (``STAGE=final
CORNER=ss`` or ``ff``) and ``scripts/hold_buffer_classes.py final.v --lef
... --macro rename_tile --test-hold 4_cts.v 5_test_hold.v``, on netlists
written from each stage's database. Power is ``report_power`` at TT on the
extracted stripe, with the default activity and the stripe's own cells only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mean register arrival, SS / FF (ps)
     - 560.3 / 372.4
     - 388.2 / 261.0
   * - Tile clock pins, late edge, SS (ps)
     - 411.5 to 426.0
     - 232.6 to 243.8
   * - Tile registers from the mean, SS / FF (ps)
     - -0.2 to +16.3 / -3.9 to +12.6
     - +1.2 to +10.3 / -1.4 to +3.8
   * - Skew over row-end and tile registers, SS / FF (ps)
     - 37.4 / 24.1
     - 15.5 / 6.6
   * - Mean register arrival after the clock tree stage, SS / FF (ps)
     - 612.5 / 404.6
     - 392.7 / 255.3
   * - Stripe cells after the clock tree stage
     - 21,873
     - 15,371
   * - Stripe cells, routed
     - 33,957
     - 19,693
   * - Stripe cell area, routed (um2)
     - 3,328.9
     - 2,173.6
   * - Hold buffers, routed
     - 18,772 (1,525.4 um2)
     - 4,536 (375.2 um2)
   * - Power of the stripe's cells at TT (mW)
     - 3.56 (clock 0.55)
     - 2.55 (clock 0.49)

Hold buffers by the endpoints they serve. A class counts the buffers whose
chain ends only at such endpoints. Test-mode paths are the buffers that the
test-mode stage added, whatever they serve.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Endpoints
     - After
     - Endpoints
   * - row-end bus inputs
     - 9,571
     - 1,056
     - 2,114
     - 1,056
   * - tile north inputs
     - 2,811
     - 1,916
     - 125
     - 125
   * - tile north outputs
     - 2,808
     - 1,294
     - 1
     - 1
   * - row-end bus outputs
     - 575
     - 575
     - 0
     - 0
   * - tile-to-tile bus
     - 0
     - 0
     - 0
     - 0
   * - test-mode paths
     - 2,936
     - 2,184
     - 2,260
     - 2,188
   * - scan hops in the functional mode
     - 6
     - 6
     - 6
     - 6
   * - other
     - 65
     - 28
     - 30
     - 27

The runs on the way, routed, in the order they were made:

.. list-table::
   :header-rows: 1

   * - Run
     - Mean SS / FF (ps)
     - Hold buffers
     - Stripe cells
     - Routed timing
   * - builder's tree, west pin (before)
     - 560.3 / 372.4
     - 18,772
     - 33,957
     - met
   * - trunk from the west pin, delay cells
     - 499.1 / 343.6
     - 11,983
     - 27,110
     - shift and capture hold -89.3 SS, -54.3 FF
   * - trunk from the north, test-mode cells fixed
     - 391.4 / 263.9
     - 8,989
     - 24,181
     - met
   * - padding only under the margin
     - 390.8 / 263.7
     - 4,559
     - 19,743
     - func hold -2.7 FF
   * - routing margin 15 ps
     - 391.4 / 264.2
     - 4,560
     - 19,744
     - func hold -3.1 FF
   * - BUFx12 at every tile pair (after)
     - 388.2 / 261.0
     - 4,536
     - 19,693
     - met

Slack of the routed stripe in ps (the flow's reports, extracted wires):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - 111.8
     - 306.4
     - 40.8
     - 2.4
   * - shift
     - 210.3
     - 441.5
     - 98.3
     - 38.3
   * - capture
     - 210.3
     - 441.5
     - 98.3
     - 38.3

Global routing ended without overflow, detailed routing without a violation,
and the floorplan check passed with ``core_clk`` on the north edge. A partial
sign-off run on this layout (``--only slack,electrical,clocks``) passed all
three groups. Its worst slacks are below those of the last whole run
(setup 127.1 ps, hold 13.0 ps):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 244 s
   PASS  slack        63 of 63 items passed, 245 s
   PASS  clocks       33 of 33 items passed, 1755 s
   figures: period_ns=1.176 setup_slack_ns=0.11871 hold_slack_ns=0.006835

Open
====

* The functional hold at FF is met by 2.4 ps in the flow's report and
  6.8 ps at sign-off, against 5.5 and 13.0 ps before. The worst ends are
  still inputs of tiles 0 and 4. The other sign-off groups (drc, lvs, ir,
  power, gatesim and the rest) were not run on this layout.
* The router wrote every segment of the trunk at the default width (as a
  taper), though the nets carry the double-width rule. The horizontal runs
  lie on M6 and the drops on M7 as asked. Whether the spacing was kept was
  not checked.
* The test-mode stage now holds the most hold buffers (2,260), mostly on the
  row-end registers' scan hops, which it pads to its 40 ps margin. That
  margin is meant for the APB to synchronizer paths and was left as it is.
* The moved ``core_clk`` pin is a change of the stripe's interface. The chip
  must bring the clock to the north edge at the middle of the stripe.
* Tiles 0 and 4 still come 8 to 9 ps later than tiles 1 and 5 at SS, since
  the muxes of columns 0 and 3 also drive the row-end branches.
