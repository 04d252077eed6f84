=================
Integration notes
=================

``rename_stripe`` is delivered to the chiplet as one hard block that sits on
the interconnect spine. It holds the rename tiles of all eight cores, the
spine bus stages of both rows, an APB slave for configuration, a TAP and the
scan clock generator. Every figure below that depends on the outline is a
plan estimate until the first placement of both levels, and the abstract
delivered with the block is the reference.

Placement
=========

The stripe is about 567 x 148 um. It is placed across the spine with its
long side east-west, so that row 0 (tiles 0 to 3) faces the four cores to
the north and row 1 (tiles 4 to 7) faces the four cores to the south. Row 1
is already mirrored inside the stripe, so every tile's north edge faces its
core and its south edge faces the spine channel. The stripe itself is placed
unrotated. Mirroring it about the x axis is allowed and swaps the rows, in
which case the chiplet maps the cores to tile numbers to match. Any rotation
would turn the bus around and is not allowed.

The north ports of each tile come out on the stripe's north or south edge
directly over the tile's own pin group, 645 pins a tile, on M3 and M5. The
decoded-op, recovery and release pins lie over the west half of each tile
and the renamed-op pins over the east half. The core's rename-facing
registers should sit close to these pins, because the stripe budgets below
leave the core side only the rest of the period.

Each row's bus enters on the west edge and leaves on the east edge, on M4 and
M6, at the heights of the tiles' own bus pins. The APB, clock, reset and test
pins lie on the west edge around the spine channel.

The stripe uses M1 to M7 for signals and M8 and M9 for power. The chiplet
routes nothing over it.

Power
=====

The stripe's grid has M7 vertical straps landing on the tiles' M6 straps, M8
horizontal straps and M9 vertical straps. The chiplet's VDD and VSS bumps lie
in a checkerboard at 50 um pitch over the whole die, which gives the stripe
about 33 bump sites in three rows. M9 runs in VDD and VSS pairs under each
bump column, and each pad lands on the strap of its own net. The chiplet
places the stripe so that its bump columns fall on these pairs, at the offset
given with the abstract.

The stripe's static IR drop is 1.8% from the bumps to the tile pins and the
tile's 0.6% from its pins to its cells, at the measured peak. Together they
are the 3% limit at 1.25 times the peak (the plan, section Power and IR
drop). The analysis takes the bumps as ideal sources at nominal supply, so
the package and bump drop are the chiplet's.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Source and use
   * - ``core_clk``
     - 850 MHz
     - The chiplet's core clock. All eight tiles and the cores' rename
       interfaces run on it, so the eight cores share one core clock domain
       at this boundary.
   * - ``apb_clk``
     - 100 MHz
     - The chiplet's APB clock, asynchronous to ``core_clk``.
   * - ``tck``
     - 400 MHz in test
     - The test clock pin. It drives the TAP in every mode and the scan
       phases in test mode. In func it may run for the TAP or stay low.

The four scan phases are made inside the stripe from ``tck`` and are not
brought out. The stripe's tree holds the tile registers within -55 to +45 ps
of its own mean. The chiplet's core-side registers on the rename interfaces
must be clocked from the same ``core_clk`` distribution, with their arrival
counted against that mean.

Resets
======

The four resets are independent, and each may be asserted and released
alone. At power-up all four are asserted with the clocks running.

* ``core_rst_n`` is held low for at least four ``core_clk`` cycles. The
  core's decode, retire and branch units share the pin, and they must
  synchronize it with the same two ``core_clk`` registers, so that both sides
  of each tile interface enter and leave reset at the same edge.
* ``bus_rst_n`` is held low for at least four ``core_clk`` cycles. It belongs
  to the interconnect, and a core reset does not touch the bus.
* ``apb_rst_n`` is held low for at least two ``apb_clk`` cycles, and
  ``apb_clk`` must run during it.
* ``trst_n`` may be released at any time. A chiplet that has no TAP chain may
  tie it low.

The order of release is free. A core reset alone renames nothing for two
cycles after the pin is first sampled high and then accepts traffic. The
tiles treat elimination and zero idioms as enabled for the first two cycles
after a core reset, whatever the APB registers hold. The cycle-exact
behaviour of every port is in the interface document, section Resets.

The consumer of each tile must also follow the release and recovery rules of
the interface document, sections Release and Recovery. A tag leaks when a
mapping is never released, and the alias table is corrupted when a squashed
branch is resolved.

Configuration
=============

The stripe decodes ``apb_paddr[11:0]`` and needs a 4 KB window of the
chiplet's APB map, selected by ``apb_psel``. The register map is in the
interface document, section APB registers. There are four registers: an
identifier, the per-tile enables for move elimination and zero idioms, and a
scratch register. The slave answers with zero wait states and sets
``apb_pslverr`` for an unmapped address. The enables default to on.

Scan
====

The stripe has twelve scan chains from ``scan_in[11:0]`` to
``scan_out[11:0]``. Each holds 5,056 to 5,066 registers in the routed layout
(the row-end registers at both ends and one chain of each tile), about 51 us
per load at 100 MHz, and passes an even number of inverting scan flops, so
a chain's output equals its input delayed by its length. The APB registers,
the synchronizers, the TAP and the phase divider are not scanned. The chain
order and lengths come from ``make chains-stripe``. Shift and capture both run on the four
phases, each with a 10 ns period and a quarter period apart. ``scan_in`` is sampled by
``scan_phase3`` and ``scan_out`` is launched by ``scan_phase0``.

The tester must follow this sequence:

1. Stop ``core_clk`` low, hold the reset pins at fixed levels (``apb_rst_n``
   high, ``trst_n`` low), and give at least three ``tck`` rising edges with
   ``test_mode`` low.
2. Raise ``test_mode`` and ``scan_en``. If ``test_mode`` is first sampled at
   ``tck`` rising edge n, phase 0 first rises at edge n+2 and phase 3 at edge
   n+5. The first full load sets every scanned register.
3. Before every change of ``scan_en``, in either direction, stop ``tck`` low
   after the edge that raises phase 3. Change ``scan_en`` at least 10 ns
   after that edge, and restart ``tck`` at least 10 ns after the change.
4. To leave test mode, stop ``tck`` after the edge that raises phase 3,
   lower ``test_mode`` and ``scan_en`` with ``core_clk`` low, then restart
   ``core_clk`` and apply the core, bus and APB resets, because the scanned
   state means nothing to the function.

Step 3 gives every column the same number of shift and capture edges. Without
it, a ``scan_en`` change that arrives between phase edges lets the eastern
columns shift once more while the western ones capture. The captured data are
then wrong on good parts, and static timing does not see it, because it holds
``scan_en`` constant in each mode.

Timing views
============

Each level is delivered with a LEF abstract and a Liberty model for each
corner (SS and FF) and mode (func, shift and capture), together with its
netlist, SPEF and SDC. The Liberty models are written from constraints
without a driving cell on the inputs.

The stripe's port budgets are those of the requirements, 530 ps for decoded
ops, 590 ps for renamed ops, 470 ps for release and recovery, 420 ps for the
bus and 5 ns for APB. Each applies in both directions, counted from the
stripe's mean clock arrival. A core-side register therefore has the period
less the budget and its own clock offset for its wire to the stripe pin.

The tile budgets used inside the stripe assume:

* a buffer at each stripe port, taking about 45 ps inward and 75 ps outward
  at SS with derate
* tile register clocks within -55 to +45 ps of the stripe's mean
* budgets counted from the clock at the tile's registers, with the tile's own
  insertion delay applied as the source latency of its port clock
* no stripe register between a tile's north pins and the stripe's pins

A different port buffer or a wider clock window must be traded against the
+100 ps and +120 ps tile allowances (the plan, section Port budgets).

Hold between phases
===================

In shift and capture every register-to-register path inside the stripe runs
from a later phase to an earlier one or stays on one phase. Such a path has
at least 2.5 ns of hold margin and 2.5 ns for setup. Between the tiles of one
column, and between neighbouring phases in a chain, the lockup latch at the
end of each tile chain adds half a period.

The chiplet must keep that order on the paths it adds around the stripe in
test mode. A register that sends to a tile must run on the tile's phase or a
later one, and a register that receives from a tile on the tile's phase or an
earlier one. The interconnect registers that feed ``row<R>_bus_in_*``
therefore run on phase 3 and those fed from ``row<R>_bus_out_*`` on phase 0.
Where the chiplet cannot do this, it holds those inputs constant in capture
and masks those captures, with a written reason. In func the tile-to-tile
bus paths see up to 100 ps of clock offset, which the stripe's flat timing
checks.
