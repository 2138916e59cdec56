Run r01: first synthesis and the size of the multiply array
===========================================================

Both levels were synthesized at full size from commit ``6b785dd`` with the
project's synthesis script (slow corner, ``func_aged`` constraints, LVT, RVT and
SLVT offered, registers kept as written). The lane was synthesized at
``MULTIPLIERS`` = 12 and 16 from scratch copies of the RTL in which only the
package value differed.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MULTIPLIERS``
     - Cells
     - Logic cells (no buffers or ties)
     - Registers
     - SLVT share
   * - ``dlf_lane``
     - 12
     - 57,195
     - 56,719
     - 10,461
     - 13.1%
   * - ``dlf_lane``
     - 16
     - 58,377
     - 57,926
     - 10,659
     - 12.1%
   * - ``dlf_top``
     - 12
     - 63,409
     - 62,737
     - 18,973
     - 0.8%

The multiply array is a small part of the lane: the sixteen-multiplier lane is
only 1,200 cells larger, because the adder trees, accumulators, operand
formation, divider and the 3 x 512-bit vector buffer do not scale with ``M``.
Both sizes are over the planned 50,000 cells, and ``M`` = 12 is the nearer, so
``MULTIPLIERS`` stays at 12. Sizes below 12 were not synthesized. With the wait
allowance of 14 cycles the latency bound needs ``W >= P + 3``, so ``M`` below 12
cannot keep a lane busy in a tag-order burst (specification, section
"Admission"), whatever its size.

The top is 2.3 times the planned 28,000 cells. Most of the difference is the two
output FIFOs of 48 entries (about 9,800 flops and their read selects), which the
admission rule needs so that no update waits for a slot. The count is within the
size check's ceiling of 84,000.
