===============
First synthesis
===============

The whole design was synthesized at the slow corner with the functional
constraints, first at the planned 16 lanes a view and then at 8
(``make synth LANES=16`` and ``make synth LANES=8``). Logic cells are all
standard cells less buffers and tie cells. Inverters, delay cells and the cells
that the RTL instantiates count as logic.

.. list-table::
   :header-rows: 1

   * - LANES
     - All cells
     - Buffers
     - Ties
     - Logic cells
     - Registers
   * - 16
     - 45,866
     - 2,450
     - 6
     - 43,346
     - 10,224
   * - 8
     - 37,706
     - 2,015
     - 6
     - 35,621
     - 8,312

Each lane step of both views costs about 966 logic cells, so the count falls
from 43,346 at 16 lanes to 35,621 at 8. No value from 8 to 24 comes nearer to
32,000 than 8, so ``LANES`` is set to 8 in the RTL and the Makefile.

The count is 35% over the plan's budget at 16 lanes. The largest overshoots are
the two vote FIFOs (about 1,970 cells each, against 400), which hold whole pair
results for the eight cycles of the credit loop, the event builder (2,433
against 400) with its drop records and claim order, and the two vote
read-modify-write units (3,087 each against 1,300), whose written maps alone are
1,024 flops.

The throughput follows the chosen lane count. With 8 lanes the power-virus
event takes 512 x ceil(16 / 8) = 1,024 cycles. The locked goal of 512 cycles was
set for 16 lanes, so it is listed as open in the sign-off pending list.
