Top clock tree and routing
==========================

The top was taken from placement through its clock tree, global and detailed
routing, fill and GDS (``make route-top``), against the views of the routed
lane. Figures below are from the flow's own reports at commit a4d55fb; the
sign-off figures are in ``signoff_zdec.rst``.

Clock trunk
-----------

The first trunk tapped each lane column on its way from the west clock pin to
the hub, with a buffer every 60 um. Each stage cost about 33 ps at SS, the hub
was reached at 397 ps and the register tree below it added 282 to 304 ps, so
the registers' mean arrival was 689 ps. A lane should see its clock 190 ps
(its own insertion delay, from its view) before the top's registers, about
500 ps, and the western lanes, tapped at 142 to 280 ps, would each have needed
more than 200 ps of delay cells, while lane 7 was already late.

The trunk was laid again so that every lane is clocked after the hub: one
run from the pin along the spine to the hub with a buffer every 120 um
(BUFx16f), and from the hub one branch westward along the spine and one
eastward under the notch. The hub was reached at 250 ps. Three delay buffers
at the root of the register tree and up to four on each lane branch then
brought all eight lane pins to within 7 ps of their target:

::

   lane insertion 190.1 ps, register mean arrival 643.4 ps at SS
   g_lane\[0\].u_lane     clock pin arrival 450.9 ps
   g_lane\[2\].u_lane     clock pin arrival 444.4 ps
   g_lane\[7\].u_lane     clock pin arrival 449.7 ps

The register tree has 520 buffers, skew 13.5 ps and 38 ps of slew at the
registers. With the routed parasitics the lane pins arrive 329 to 353 ps and
the latest register at 583 ps, so a lane leads by about 40 ps more than
planned. The flat timing below shows what that leaves on the links.

Repairs after global routing
----------------------------

In the first route the design rule repair after global routing buffered 6,526
nets, most of them long wires into or over the lanes, and took setup from
+8.9 to -560 ps. Timing repair won it back, but a second design rule repair
after hold repair and the full reroute left -232 ps on ``scan_out[30]``,
whose path runs from lane 7 to the west edge. The repair had also put
buffers into the trunk (``load_slew*`` behind ``clock_trunk_4``), because only
its cells, not its nets, were held. The route stage now repairs setup once
more after the second design rule repair and after the reroute, and the
clock stage holds the trunk's, branches' and delay cells' nets as well.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - notes
   * - placed
     - +100.8
     -
     -
     -
     - ideal clocks
   * - clock tree
     - +15.7
     - +15.7
     - +238.5
     - +5.2
     - 3,177 hold buffers, most on the input stream
   * - global route
     - +5.3
     - +4.4
     - +260.2
     - -7.1
     - overflow 0, 9.2% of the tracks used
   * - after repair
     - +43.4
     - +15.9
     - +277.3
     - +5.2
     - overflow 0
   * - routed and filled
     - +54.6
     - +16.4
     - +291.0
     - +5.4
     - 0 router violations, flow check clean

Flat timing
-----------

``make flat-timing`` on the same databases (the top's netlist with the eight
lanes' netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - link setup (ps)
     - link hold (ps)
   * - func, SS
     - +36.7
     - +16.4
     - +129.0
     - +87.8
   * - func, FF
     - +278.4
     - +5.4
     - +436.1
     - +21.1
   * - shift, SS
     - +318.1
     - +16.4
     - +4731.3
     - +87.8
   * - shift, FF
     - +627.7
     - +5.4
     - +5034.1
     - +21.1

The worst setup path lies inside a lane and equals the lane's own figure, and
hold inside a lane (6.5 ps at FF) is as in the lane's own run. The 20 ports
that the flat run reports as unconstrained are ``pwdata[31:12]``, which
nothing reads.

Not checked
-----------

The flow's figures use its own extraction at SS and FF only. The spine's
crossing count used in the outline (1,420 nets at x = 300 um) is written by
``flow/zdec/spine.tcl`` into ``build/zdec/reports/spine.txt``.
