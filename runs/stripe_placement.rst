=================
Stripe placement
=================

The stripe was placed with the abstract and slow and fast views of the
placed tile (196.0 x 98.0 um). The outline follows from the tile and the
channels: 823.1 x 212.0 um, with 5.0 um plain channels, a 9.96 um spine
channel, row ends of 11.95 and 12.04 um, and every tile north edge 3.0 um
inside the die. All floorplan checks passed.

.. code-block:: text

   3_place, func mode, ss corner, estimated wires, ideal clocks, ps
   setup 31.2 (total 0.0), hold 5.4 (total 0.0)
   3_place, func mode, ff corner, estimated wires, ideal clocks, ps
   setup 104.3 (total 0.0), hold -4.3 (total -3927.8)
   12866 stripe cells, 7390 of them port buffers; RVT 12788, LVT 37, SLVT 41

The hold misses at FF are bus inputs going straight into the west row-end
registers against a 0 ps minimum input delay. They wait for hold repair
after the clock tree. The stripe's own cells (12,866, of which 7,390 are port
buffers) exceed the planned 10,000 and stay under the limits' 20,000.

In the mirrored row, 528 of each tile's M6 bus pins sit 8 nm off the
stripe's M6 track grid, because the kit's track offsets cannot put both the
M4 and M6 pins of an MX copy on track. The router must reach them off grid
until both levels share an M6 track offset.
