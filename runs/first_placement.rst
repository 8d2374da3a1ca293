First placement
===============

Both levels were placed at full size by ``make place`` (the flow's floorplan,
power grid, scan swap, global placement with scan stitching, and detailed
placement with repair). Timing is at SS with the 5% derates and 30 ps of
uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - ``zdec_lane``
     - 27,092 (1,920 taps, 5 SRAMs)
     - 62.2%
     - +59.8
     - 0
   * - ``zdec``
     - 82,865 (13,362 taps, 8 lanes)
     - 61.0%
     - -177.4
     - -2,310.8

The lane's worst path runs from ``u_lift.first_w[0]`` to
``u_tiles.tile_write_data[63]``. The lane is 83.7 x 122.85 um, computed from
its synthesized area for 60% utilization, smaller than the plan's first cut of
100 x 148 um.

At the top, eight failing endpoints were the scan outputs of lanes 6 and 7,
which cross about 600 um to the west edge and had been given the output
stream's 380 ps in functional mode. Scan ports carry nothing in that mode, so
they now take no outside delay (the SDC and the sign-off configuration agree).
The other 21 failing endpoints are RTL depth, already seen at synthesis: the
chunk parser's index order checks (a 33-bit subtract and a compare with 8,064
from the input slice's beat register, -91 ps) and the cutter's ``desc_need``.
Both are pipelined in the next run.

After both fixes the top was placed again:

.. list-table::
   :header-rows: 1

   * - top endpoint
     - before (ps)
     - after the scan-port fix (ps)
     - after the RTL fix (ps)
   * - worst (``scan_out[31]``)
     - -177.4
     - +79.5 (unchanged by the RTL)
     - +79.5
   * - ``order_bad_q``, then ``step_fits_q``
     - -91
     - +53.4
     - +88.0
   * - ``desc_need``
     - failing
     - +105.8
     - +159.1
   * - TNS
     - -2,310.8
     - 0
     - 0

The parser now subtracts only the low 13 bits of each offset and compares the
upper bits for equality, with no extra cycle, and the cutter loads its
descriptor from registers through a spare slot. The worst top endpoint is now
``scan_out[31]``: lane 7's scan output reaches the west edge through 17
buffers (646 ps), a placement matter. The hold slack after placement, with
ideal clocks, is +3.7 ps in the lane and +24.7 ps at the top. Clock trees,
routing and both corners were not run.

The sign-off command's constraint check then asked for a port budget above
zero on the scan ports in functional mode, so they were given 50 ps of outside
delay. The top was placed again at WNS +79.1 ps with no failing endpoint, and
its early check passed.
