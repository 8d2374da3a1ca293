Spare cells and decap at every level
====================================

Release 1.2 puts islands of spare cells and decap into every level of both
grades (Kalispell-ZDEC specification, Spare cells and decap). The flow places
the islands after global placement and fixes them once they are legalized;
decap goes in after the repairs at global route, before detailed routing.
The figures below compare release 1.1 (its release run of commit 4831209)
with release 1.2 (the clean-checkout run of commit 7f8ea0c, Release run
below). The levels were first rebuilt and signed off on the working tree of
commit 3ee9747; the release run rebuilt the same layouts. The sign-off
figures are those of the sign-off command; the others come from the flow's
own reports and are marked so.

Changes on the way
------------------

The first lane with spares reached 61.24% utilization routed, over the lane's
limit of 61%: the hold repair at global route padded 375 buffers for three
ends that missed. Keeping that repair to the missing ends (a tool option, in
tools/) took the lane to 60.91%.

The first sign-off runs of both lanes failed ``parasitics`` and every check
that reads the netlist. Each island's tie nets had the names of their tie
cells. With a net and a cell of one name, the timer's SPEF reader left those
nets without parasitics, and the netlist reader refused the design. The nets
were renamed (``spare_apb_tiehi_net``).

The base lane then failed ``drc`` on one marker of V0.M1.AUX.3, a router M1
wire across a cell pin's via 0 at (59.95, 109.75) um, the hazard that the
1.2 GHz lane had removed by routing from M2 up. The base lane now routes from
M2 up as well. Its global route closes with no overflow at an M2 adjustment of
0.10, it lays no M1 wire, and its utilization fell to 60.73%.

That lane's new views changed the base top, and on it the notch revision's
setup repair stopped at -12.5 ps (``m_axis_tready`` into the output slice) and
its hold repair padded 225 buffers for one end. Its hold repairs now keep to
the missing ends, and its setup repair may spend more area a step (both tool
options, in tools/); the revision closes at +34.9 ps at SS in the flow.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - base, 1.1
     - base, 1.2
     - 1.2 GHz, 1.1
     - 1.2 GHz, 1.2
   * - placed cells (sign-off)
     - 26,224
     - 26,523
     - 26,384
     - 26,848
   * - spare islands / cells
     - none
     - 17 / 238
     - none
     - 15 / 210
   * - spare area
     - none
     - 30.2 um2
     - none
     - 26.7 um2
   * - decap cells / area
     - none
     - 9,431 / 1,526 um2
     - none
     - 9,482 / 1,589 um2
   * - decap capacitance (estimate)
     - none
     - 16.96 pF
     - none
     - 17.79 pF
   * - utilization placed / routed
     - 59.25 / 60.40%
     - 59.60 / 60.73%
     - 59.32 / 60.57%
     - 59.48 / 60.90%
   * - setup func SS / TT / FF (ps)
     - +37.0 / +222.0 / +264.7
     - +35.7 / +215.0 / +260.6
     - +33.1 / +168.1 / +211.7
     - +35.9 / +170.0 / +214.9
   * - hold func SS / TT / FF (ps)
     - +25.0 / +14.3 / +4.7
     - +23.1 / +13.1 / +6.3
     - +20.2 / +13.3 / +4.0
     - +19.6 / +10.3 / +5.5
   * - setup shift SS / hold shift FF (ps)
     - +5,220.1 / +4.7
     - +5,207.4 / +6.3
     - +5,219.2 / +4.0
     - +5,215.6 / +5.5
   * - IR drop (of 0.5%)
     - 0.297%
     - 0.298%
     - 0.310%
     - 0.306%
   * - power
     - 19.57 mW
     - 19.58 mW
     - 22.74 mW
     - 22.81 mW
   * - DRC windows drawn by sign-off
     - 36 of 117
     - 36 of 117
     - 36 of 117
     - 36 of 117
   * - verdict
     - PASS, 27
     - PASS, 27
     - PASS, 27
     - PASS, 27

Both lanes' FF hold, one of the thin margins of release 1.1, rose by 1.5 ps.

Top
---

Both tops were signed off in the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - base, 1.1
     - base, 1.2
     - 1.2 GHz, 1.1
     - 1.2 GHz, 1.2
   * - spare islands / cells
     - none
     - 27 / 378
     - none
     - 27 / 378
   * - spare area
     - none
     - 48.0 um2
     - none
     - 48.0 um2
   * - decap cells / area
     - none
     - 38,036 / 7,348 um2
     - none
     - 38,582 / 7,307 um2
   * - decap capacitance (estimate)
     - none
     - 84.54 pF
     - none
     - 83.77 pF
   * - utilization placed / routed
     - 62.97 / 63.34%
     - 63.01 / 63.48%
     - 63.21 / 63.64%
     - 63.25 / 63.68%
   * - placed cells of the top (sign-off)
     - 70,003
     - 72,225
     - 72,387
     - 71,589
   * - setup func SS / TT / FF, sign-off (ps)
     - +120.4 / +263.5 / +315.2
     - +69.9 / +225.7 / +300.3 (flow +62.2 at SS)
     - +20.0 / +161.0 / +209.1
     - +48.6 / +163.3 / +212.8
   * - hold func SS / TT / FF, sign-off (ps)
     - +24.3 / +15.5 / +8.6
     - +20.1 / +12.7 / +6.9
     - +20.4 / +11.4 / +6.8
     - +21.8 / +13.5 / +7.1
   * - setup shift SS / hold shift FF (ps)
     - +339.5 / +8.6
     - +337.1 / +6.9
     - +476.8 / +6.8
     - +356.3 / +7.1
   * - IR drop VDD / VSS (of 1.5%)
     - 1.23 / 1.17%
     - 1.234 / 1.169%
     - 1.426 / 1.296%
     - 1.431 / 1.122%
   * - summed with the lane, at most (of 2%)
     - 1.46% a rail
     - 1.458% VDD / 1.465% VSS
     - 1.576% VDD / 1.605% VSS
     - 1.580% VDD / 1.420% VSS (``make ir-sum``)
   * - power
     - 191.4 mW
     - 191.6 mW
     - 221.4 mW
     - 222.6 mW
   * - DRC windows located in the sign-off draw (of the 1,600 inside the outline)
     - 379
     - 378, pass
     - 377
     - 380, pass
   * - verdict
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29

Flat timing of every top with its lanes (``make flat-timing``,
``make eco-flat-timing``; release run) passes:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - level
     - func setup at SS / hold at FF
     - links setup / hold
   * - base
     - +29.0 ps (inside a lane) / +5.1 ps (a path of the top)
     - +206.6 / +14.2 ps
   * - notch revision
     - +16.3 ps (a path of the top) / +6.4 ps (inside a lane)
     - +206.7 / +14.1 ps
   * - 1.2 GHz
     - +29.9 ps (inside a lane) / +5.5 ps (inside a lane)
     - +109.8 / +9.8 ps

Release 1.1 had +29.6 / +4.8 ps (base), +29.4 / +4.8 ps (notch revision)
and +16.9 / +7.0 ps (1.2 GHz).

The summed drop of the base (``make ir-sum``) is at most 1.458% on VDD
(over g_lane[2]) and 1.465% on VSS (over g_lane[6]), against 2%. The 1.2 GHz
top keeps 0.069 points of its 1.5% share on VDD (1.4309%), against
0.074 points in release 1.1; the decap adds nothing to the static analysis.

Notch revision
--------------

Made again on the new base, it keeps the base's spares, and the decap in the
rows directly above and below its stream cones gives way to its repair's
buffers. Sign-off (release run): SIGNOFF PASS, 30 checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - setup func SS / TT / FF (ps)
     - +32.8 / +128.7 / +172.0
     - +37.8 / +124.6 / +166.2
   * - hold func SS / TT / FF (ps)
     - +26.2 / +15.8 / +9.6
     - +23.1 / +14.9 / +7.9
   * - setup shift SS / hold shift FF (ps)
     - +339.5 / +9.6
     - +336.9 / +7.9
   * - cells added and moved (limit 5,600)
     - 699 + 493 = 1,192
     - 707 + 833 = 1,540
   * - placed cells of the top
     - 69,995
     - 71,580
   * - IR drop VDD / VSS
     - 1.23 / 1.17%
     - 1.234 / 1.169%
   * - power
     - 192.6 mW
     - 193.0 mW
   * - DRC windows located in the sign-off draw
     - 380
     - 380, pass

The ECO checks pass on it (flow, pin order, spares, the router's check along
the notch wall with 0 markers, scan shift through 36 chains, equivalence).

Decap has no Liberty view in the kit, so its leakage and capacitance are
absent from every power and IR figure above; the capacitance in the tables
is the specification's estimate from the kit's transistor models.

Release run
-----------

A clean clone of commit 7f8ea0c with an empty build folder ran ``make
signoff``. The build stages of every level took 14 minutes. The base's
chain gave SIGNOFF PASS for the lane, the base and the notch revision, and
all of their own checks passed. The OOM killer ended the 1.2 GHz top's run
while a third top sign-off run, of the working checkout, ran beside the two
of the release run; the grade's sign-off runs and checks were then started
again in the same checkout with ``make signoff-1200``'s commands, on the
layouts that run had built (README, Closed and open). The routed DEFs
are byte for byte those of the working tree of 3ee9747 (sha256 lane
20b6854c, base 4bc6f086, notch revision c5384861, metal-only revision
542663da, 1.2 GHz lane 8ba0c662, 1.2 GHz top e73a93a7).

Not run
-------

Further DRC seeds on any level: each level was drawn once, in its sign-off
run (``runs/drc_windows.rst``).
