===============================
Tile testbench on the first RTL
===============================

The testbench was written from the specification before the free list was
pipelined. On the first RTL all eleven runs failed within 45 cycles, every
one on the exact allocation check:

.. code-block:: text

   +test=random +seed=1   cycle 24, allocated {59..64}, free list gives {3 18 23 25 27 43}
   +test=review           cycle 30, allocated {102 103 104}, free list gives {5 32 33}
   +test=tags             ten allocations after ten releases reach the output in cycle 45, expected 43

The cause was a change of the specification, not a fault of the RTL: the
list of free tags had become a registered 20-entry list for timing, and a
released tag became allocatable two edges later. The specification, the
model and the ``tags`` test were brought to the new rule (release at edge r,
allocation from edge r+4). All eleven runs then passed, in 39 s under the
sign-off bench check, with 10.00 ops per cycle in the workload window and
8.00 ops per cycle in its scarce phase with about 20 free tags.
