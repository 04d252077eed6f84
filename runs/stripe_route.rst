======================
Stripe routed and GDS
======================

The stripe was taken from placement through its clock tree, a test-mode hold
stage, routing and stream-out on the placed tile's views, with the routed
tile's GDS merged.

Four faults were found and fixed on the way:

* The router could not reach 792 pins of the mirrored tiles. In an MX copy
  half of the tile's M6 pins sit 8 nm off the stripe's M6 tracks, and no
  track offset puts both the M4 and the M6 pins on track. The floorplan adds
  an M6 track pattern at that offset over the mirrored row only.
* Extracted parasitics reached the timer only through a SPEF written and
  read back, so the first routed reports timed nets as bare pins. The
  reports now write and read the SPEF.
* The bus inputs into the west row-end registers missed hold by about
  100 ps at SS, since 5% OCV on a 650 ps tree gets no credit for a shared
  path on a port path. Hold repair was allowed past its usual buffer cap.
* In the test modes the APB and channel trees, both on phase 3, were never
  balanced against each other, and hold missed by 160 to 260 ps. A
  test-mode hold stage repairs it.

.. code-block:: text

   final, func mode, ss corner, extracted wires, propagated clocks, ps
   setup 53.7 (total 0.0), hold 33.7 (total 0.0)
   31927 stripe cells, 7393 of them port buffers; RVT 31357, LVT 186, SLVT 384 (1.2%, limit 25%)
   tile registers +4.9 to +17.2 from the stripe mean 556.5 (window -55 to +45)
   M6: 2112 pins of the mirrored row 56 dbu off track, 1532 tracks added
   wrote build/rename_stripe/final.gds, 105 cells under rename_stripe with 8 copies of rename_tile

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func SS / FF
     - Hold func SS / FF
     - Hold shift and capture SS / FF
   * - clock tree (estimated wires)
     - 83.7 / 262.8
     - 36.6 / 7.5
     - -264 / -221
   * - final (extracted)
     - 53.7 / 304.3
     - 33.7 / 2.1
     - 50.8 / 18.0

The tile registers land +4.9 to +17.2 ps from the stripe's mean at SS and
-1.8 to +14.3 ps at FF, within the -55 to +45 ps the tile budgets assume.
Global routing ended without overflow and detailed routing without a
violation. Of the stripe's 31,927 cells, 17,139 are hold buffers: 5% OCV on
a tree of about 400 ps ahead of the column muxes and 190 ps inside the tile
costs that much, and a shorter trunk along the spine was not tried.

The first whole sign-off run of the stripe was stopped by the machine's
memory limit while another whole run was going. Its sdc check had failed in
the test modes on the ports of columns 1 and 2, whose phases clock no stripe
register, so their delays count from the phase's edge rather than from the
tile registers about 0.5 ns later. The test-mode budgets of those ports are
now stated from the tile registers' clock, and the sdc check passes
(31 of 31 items).
