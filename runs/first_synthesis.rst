First synthesis and the lane count
==================================

Both levels were synthesized from the complete RTL at 952 ps at the slow
corner (SS Liberty of the RVT, LVT and SLVT cells, with the two-port SRAM
views), with registers kept by name and polarity. The lane was synthesized
alone, and the top with the lane as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - without buffers and ties
     - registers
     - area (um2)
   * - ``zdec_lane``
     - 23,123
     - 23,118
     - 6,909 (+5 SRAMs, 64 clock gates)
     - 5,395.7 (SRAMs included)
   * - ``zdec``
     - 55,565
     - 55,471
     - 15,980
     - 8,486.9 (lanes excluded)

At eight lanes the design synthesizes to 8 x 23,123 + 55,565 = 240,549
cells, and places to 8 x 27,092 + 82,865 = 299,601 instances (taps and repair
buffers included, run ``first_placement``). The specification's size is about
310,000 placed cells with ``LANES`` from 5 to 8. Eight is the largest count
allowed and the nearest to that size, so ``LANES`` stays at 8. No logic was
added to reach a size.

The top is larger than the plan's estimate of 30,000 cells, mainly because of
the output assemblers (two 548-bit beats for each of eight lanes) and the
inverters after ASAP7's QN-only flip-flops. It stays under the specification's
60,000 cells for the top.

Synthesis's own layout estimate met 952 ps on the lane by 2 ps and missed it
on the top by 3 ps. Its plain report, with ideal clocks and unbuffered wires,
read -66 ps on the lane and -220 ps on the top, mostly on high-fanout nets
that placement buffers.
