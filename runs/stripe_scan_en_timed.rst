===================================
Timed scan_en simulation, SS and FF
===================================

The timed shift-capture-shift simulation of the routed stripe
(``make scan-en-sim-stripe``) first ran at SS alone, and its unload of 700
periods showed only what the east row-end registers and tile 7 captured,
because those sit at the scan_out end of every chain. It now runs at SS and
then FF, and unloads every chain end to end.

Both runs load every chain from the pins, capture for one phase period with
``scan_en`` changed under the tester rule, and unload. The zero-delay run
is made once and is the reference of both corners. Each timed run takes the
SDF that the router's timer writes for each level from that level's sign-off
parasitics and the corner's Liberty, and must give the zero-delay run's
``scan_out`` in every period from the capture on.

Corners
-------

ASAP7 has one set of extraction rules, so the sign-off writes the same
parasitics under the names ``SS.spef``, ``TT.spef`` and ``FF.spef`` at both
levels (the files are byte for byte equal). The FF run therefore differs
from the SS run in its Liberty alone: the kit's FF cell libraries and the
tile's FF view. The target now checks that every SDF it writes carries the
nominal voltage of its corner's Liberty, and fails otherwise:

.. code-block:: text

   info  build/checks/stripe/scan_en/ss/tile_written.sdf written at 0.630 V, as asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
   info  build/checks/stripe/scan_en/ff/tile_written.sdf written at 0.770 V, as asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz

A corner name is turned into its own Liberty files, so a corner without
them fails as a missing input where it once fell back to SS.

Unload length
-------------

Register k counted from ``scan_out`` shows its capture k + 1 periods after
the capture period, so an unload as long as a chain shows the capture of
all its registers, the west row-end band last. The unload is now the
longest traced chain plus 32 periods (5,098 on this layout), and the
testbench checks that the bits sent in the unload follow each chain's
capture after exactly its traced length, 33 to 43 bits a chain. That proves
the whole chain was unloaded rather than assuming it. The lengths are read
from the traced chains, so a change of chain length needs no edit.

With the length of chain 5 given one short (5,065), the zero-delay run
failed as it should:

.. code-block:: text

   chain 5: before period 10165 scan_out is 1, the unload sent 0 5065 periods before
   SCAN_EN FAIL 0 mismatches, 0 unknown bits, 0 clock errors, 15 unload bits out of place

With ``SCAN_EN_UNLOAD=700`` the run passes and says so for each chain:

.. code-block:: text

   chain 5: the unload shows the capture of the last 701 of its 5066 registers, with 0 bits behind
   SCAN_EN PASS 12 chains, 5768 periods recorded, unloaded in part

Results
-------

Under the tester rule both corners give the zero-delay run's ``scan_out``
in all 5,100 periods from the capture on, in every one of the twelve chains
(61,200 bits a corner), with no unknown bit and every tile clock rising
once a period on its own edge:

.. code-block:: text

   unload of 5098 periods: the capture of every register of the 12 chains reached scan_out, followed by the unload's own bits
   SCAN_EN PASS 12 chains, 5100 periods from the capture on equal to build/checks/stripe/scan_en/zero.txt, unloaded end to end
   [tchk] timing checks (report-only, unit 1ps): 303 violation(s) on 299 instance(s)

.. code-block:: text

   SCAN_EN PASS 12 chains, 5100 periods from the capture on equal to build/checks_ff/stripe/scan_en/zero.txt, unloaded end to end
   [tchk] timing checks (report-only, unit 1ps): 469 violation(s) on 434 instance(s)
   PASS  scan_en under the tester rule: timed runs at ff equal to zero delay

The timing-check violations all fall in the first 620 ps at SS (244 setup,
59 hold) and the first 361 ps at FF (333 setup, 136 hold), while the
netlist settles from its random start.

With the rule broken (``SCAN_EN_TESTER=together``, ``scan_en`` changed with
``scan_in`` and ``tck`` never stopped) the SS run fails as it must, in
10,409 bits:

.. code-block:: text

   chain 0: before period 5067 scan_out is 0, the reference has 1
   SCAN_EN FAIL 10409 mismatches, 0 unknown bits, 0 clock errors, 0 unload bits out of place

Every difference lies within 2,533 registers of ``scan_out``: the east band,
tiles 7, 3, 6 and 2 and the last register of tile 5. The west band and the
tiles of columns 0 and 1 captured as in the reference, which fits the
eastern columns shifting once more while the western ones capture.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Unload (periods)
     - Periods compared
     - Differing bits
     - Verdict
   * - before, tester rule
     - SS
     - 700
     - 702
     - 0
     - pass, east band and tile 7 only
   * - before, rule broken
     - SS
     - 700
     - 702
     - 3,437
     - fail
   * - tester rule
     - SS
     - 5,098
     - 5,100
     - 0
     - pass
   * - tester rule
     - FF
     - 5,098
     - 5,100
     - 0
     - pass
   * - rule broken
     - SS
     - 5,098
     - 5,100
     - 10,409
     - fail

Run time
--------

A run loads 5,066 periods and unloads 5,098, 10,166 periods or 102 us of
simulated time. The simulator was given four threads and kept one busy in
the timed runs, and the machine carried other work throughout (load 10 to
36 on 15 cores), so these times are upper bounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - chains traced and netlists copied
     - under 1 min
   * - zero-delay run
     - 124 s alone, 463 to 476 s beside the timed runs
   * - SDF of both levels, one corner
     - about 20 s
   * - timed run, SS
     - 7,685 s
   * - timed run, FF
     - 7,292 s
   * - timed run, SS, rule broken
     - about 7,440 s

The default target therefore takes about four and a quarter hours on a shared
machine. The FF run was made as ``make scan-en-sim-stripe
SCAN_EN_CORNERS=ff`` beside the default one, which was stopped after its SS
run, so the two corners in one call were not timed end to end.

What is not checked
-------------------

* The stripe's wires into the tile pins. The SDF reader resolves no
  INTERCONNECT that ends on a tile's input pin (6,768 entries, 846 a tile),
  so these wires run without delay. The largest is 9.1 ps at SS and 9.4 ps
  at FF (a reset pin), with 6.9 ps on ``scan_in``, 5.7 ps on ``scan_en`` and
  2.7 ps on ``clk``, against at least 2.5 ns between phases.
* The SDF leaves out 2,387 tile cell delays that start at an output pin
  (such as ``CON`` to ``SN`` of the adder cells), and writes the 720 set and
  reset arcs of the stripe at zero. The resets are held in test mode.
* Each corner runs on its late delays (``max``). The early delays, and
  extraction at a minimum RC, which the kit does not have, are not
  simulated. Hold between phases is covered by flat timing at FF.
* One load pattern, one random start (seed 3) and idle functional inputs.
  The APB registers and synchronizers are not scanned and are reset over APB
  before test mode, so their capture paths are not exercised.
* What the load shifts out is the power-up state and is not compared.
* Timing checks are reported, not failed. All reported ones lie in the
  settling time at the start.

Run on the closure build
========================

``make -j2 scan-en-sim-stripe`` ran again on the closure build's routed
netlists, with both levels' sign-off parasitics (the stripe's from a partial
sign-off run on the same layout, whose SPEF equals the whole run's but for
its date line). The stripe's netlist was the one before the last hold
repair on routed wires, which added 1,160 delay cells on the row-end bus
inputs and the tiles' north inputs (see Closure build); the simulation holds
those inputs idle. It ran again on the final netlists in the first
release run, on the flow's own extraction, and passed at both corners (see
Release 1.0).

.. list-table::
   :header-rows: 1

   * - Run
     - Load, unload (periods)
     - Result
     - Timed run
   * - SS, tester rule
     - 5,077, 5,109
     - SCAN_EN PASS, 12 chains, 5,111 periods from the capture on equal to
       the zero-delay run, unloaded end to end
     - 10,957 s
   * - FF, tester rule
     - 5,077, 5,109
     - SCAN_EN PASS, the same
     - 10,895 s
   * - SS, rule broken
     - 5,077, 5,109
     - SCAN_EN FAIL, 11,983 mismatches, as it must
     - about 11,000 s

The timing checks report 980 violations at SS and 777 at FF, all in the
first 565 ps (SS) and 314 ps (FF) of the run, while the netlist settles from
its random start before any clock edge.
