Top clock tree and routing
==========================

The top was taken from placement through its clock tree, global and detailed
routing, fill and GDS (``make route-top``), against the views of the routed
lane. Figures below are from the flow's own reports; the sign-off figures
are in ``signoff_zdec.rst``.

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
eastward under the notch. The hub was reached at 250 ps. One delay buffer at
the root of the register tree (51 ps, for the two lanes that were late) and
33 on the lane branches then brought every lane pin to within 8 ps of its target, and legalizing the new
cells left them within 13 ps (``reports/cts.lanes.rpt``)::

   lane insertion 190.1 ps, register mean arrival 652.4 ps at SS
   g_lane\[2\].u_lane     clock pin arrival 475.2 ps
   g_lane\[5\].u_lane     clock pin arrival 459.7 ps

The register tree has 534 buffers, skew 10.4 ps and 38 ps of slew at the
registers. With the routed parasitics the first lane pin is reached at 340 ps
and the top's port registers at 575 ps on average (``make port-clocks``), so
a lane leads by about 35 ps more than planned. The flat timing below shows
what that leaves on the links.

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
     - +65.2
     -
     -
     -
     - ideal clocks
   * - clock tree
     - +33.8
     - +17.8
     - +265.1
     - +5.3
     - 534 tree buffers, skew 10.4 ps; 2,384 hold buffers, most on the input stream
   * - global route
     - +35.7
     - +16.2
     - +286.6
     - -7.7
     - overflow 0
   * - after repair
     - +63.7
     - +18.8
     - +287.6
     - +6.8
     - overflow 1 at lane 5's pin front
   * - routed and filled
     - +104.7
     - +19.1
     - +296.6
     - +6.5
     - 0 router violations, flow check clean

A clean checkout placed the top differently from the working build at first:
the working build had kept a placement from before the lane's timing views
changed, because only the floorplan stage's stamp held the views. Every stage
now holds them. From the placement that both then gave, the repaired global
route overflowed by one track on one M6 gcell edge at lane 5's pin front, an
edge that lies half over the lane. With 0.10 in place of 0.15 on M4 to M7 the
overflow moved to lane 6's pin front. The detailed router reached the pins
with 0 violations, so the route stage now lets one or two tracks of overflow
through and leaves the judgement to the router's check. The table above is
that run, which a clean checkout repeats exactly (CI).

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
     - +19.1
     - +139.1
     - +80.0
   * - func, FF
     - +278.9
     - +6.5
     - +430.0
     - +17.7
   * - shift, SS
     - +162.9
     - +19.1
     - +4750.0
     - +80.0
   * - shift, FF
     - +580.5
     - +6.5
     - +5028.0
     - +17.7

The worst setup path lies inside a lane and equals the lane's own figure, and
hold inside a lane (6.5 ps at FF) is within 1 ps of the lane's own run. The 20 ports
that the flat run reports as unconstrained are ``pwdata[31:12]``, which
nothing reads.

Not checked
-----------

The flow's figures use its own extraction at SS and FF only. The spine's
crossing count used in the outline (1,427 nets at x = 300 um) is written by
``flow/zdec/spine.tcl`` into ``build/zdec/reports/spine.txt``.
