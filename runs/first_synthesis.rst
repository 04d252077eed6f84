===============
First synthesis
===============

The first lint-clean tile RTL was synthesized at the slow corner with
``NUM_PREGS`` at its planned 192, to size the tile and set its outline.

.. code-block:: text

   cells 71861
   registers 7309
   area 8955

The plan assumed 30,000 cells and 4,500 um2 after scan and repair. A run of
the tile's own logic with register stand-ins for the free list and counts
gave 42,033 cells, so no size of ``NUM_PREGS`` reaches 30,000. The largest
parts, from a hierarchical run at 192 tags:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - R stage (30 table reads, count reads, roots and ranks)
     - 11,280
   * - sharing counts and release
     - 11,715
   * - alias table
     - 9,042
   * - checkpoint table and merge
     - 7,739
   * - free list with picker
     - 11,353
   * - compare stage
     - 6,609

``NUM_PREGS`` was set to 160, the lowest size that the requirements allow.
The synthesis at 160 tags gave the figures below, and the outline was sized
from them (196.0 x 98.0 um die).

.. code-block:: text

   cells 62018
   registers 7345
   area 8164.392

The size check of the sign-off run allows 1.5 times the limits' 60,000 cells,
so the tile stays within it. The planned 30,000 remains unmet and is listed
as pending.
