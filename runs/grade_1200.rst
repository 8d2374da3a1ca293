1.2 GHz grade
=============

The grade runs the base at an 833 ps core clock with the same RTL, outline,
pins and targets (specification, 1.2 GHz grade). It is built into
``build/grade_1200`` from ``constraints/*_1200_*.sdc`` and the settings
overlays ``flow/*/settings_1200.tcl`` (``make FLOW_GRADE=1200
FLOW_BUILD=build/grade_1200 ...``), and signed off by
``signoff/zdec_lane_1200.toml`` and ``signoff/zdec_1200.toml``.

Starting point
--------------

The routed layouts of release 1.0 were timed against the grade's limits and
constraints without a change: ``signoff run signoff/zdec_lane_1200.toml -D
layouts=build --only timing`` and the same for ``zdec_1200``, on the lane and
top built from commit 0a5597b (DEF identical to the release run's), and
``make flat-timing`` with the grade's constraints on the same netlists and
parasitics. The top's run was stopped after its slack check, to free memory,
so its figures come from the finished timing sessions and it wrote no
report.

.. list-table:: release 1.0 at 833 ps, functional mode (ps)
   :header-rows: 1

   * - level
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold FF
     - failing endpoints at SS
   * - lane (sign-off timing)
     - -82.0
     - +105.5
     - +203.2
     - +25.0
     - +4.7
     - 585, -25.64 ns in all
   * - top (sign-off timing)
     - +1.4
     - +144.5
     - +196.2
     - +24.3
     - +8.6
     - 0; the lane's view fails ``min_period`` by 41.5 ps (874.5 ps)
   * - flat
     - -89.4
     - 
     - +199.3
     - +24.4
     - +4.8
     - -241.6 ns in all, every miss inside a lane; links +101.0 / +10.0

Scan shift is unchanged (top +339.5 ps setup at SS). ``scripts/timing_classes.py``
sorted the endpoints of the sign-off timing runs by path class (functional
mode, SS). In the lane every failing endpoint falls in seven classes:

.. list-table:: lane, failing endpoints at SS
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - cause read from the paths
   * - tile bank read into the lift
     - 85
     - -82.0
     - 229 ps read, then 13 levels of AO and full-adder carry cells, mostly
       RVT and LVT, into ``u_lift.first_z``
   * - lift into the tile write data
     - 210
     - -77.9
     - carry chains of full adders from ``u_lift.first_w`` and
       ``first_y`` into ``u_tiles.tile_write_data``
   * - group test into plane build
     - 8
     - -71.9
     - ``step_full`` into the plane builder's error flag
   * - group-test step loop
     - 151
     - -71.7
     - the window shifter: ``window_bits[0]`` fans out to 25 loads, then
       eight AO32 levels in LVT and a select chain; the launching register is
       clocked 30 ps later than the capturing one
   * - staging read buffer into group test
     - 89
     - -65.9
     - the same shifter, from the staging read buffer
   * - plane build
     - 25
     - -60.6
     - a 155 ps fan-out of ``remaining[3]`` and a full-adder count chain in
       RVT and LVT
   * - tile bank read into restore
     - 17
     - -50.1
     - read, then the normalizing shift into ``u_restore.magnitude``

No deposit-array path, SRAM write path or link port missed. At the top no
endpoint missed. The classes within 50 ps of the period were the input
stream into the input slice (472 endpoints, +1.4 ps), the counters (+2.9),
the 512-bit input beat into the parser (+16.1), the output merge into the
output slice (+21.8), the block cutter and offset table (+22.7) and the link
credits (+40.8). The register tree's insertion delay (483.6 ps at SS) sets
where the port budgets start, and left the input stream 1.4 ps.

Plan
----

Every miss is logic depth inside the lane, in RVT and LVT cells, with 6.4%
of the lane's cells in SLVT against an allowed 28%. The plan was to let
synthesis and the layout's repair work against 833 ps, which spends SLVT
where the paths need it, and to leave the RTL, the register tree and the
floorplan as they were unless a class stayed short. The group-test logic,
the staging SRAM and the deposit array keep their places, since the
floorplan is unchanged apart from the bank channels below.

First attempt: synthesis and repair at 833 ps
---------------------------------------------

Commit 36244a9 synthesized and placed both levels against the grade's
constraints. Synthesis gave 48 more cells in the lane (23,171) and 363 more
at the top (56,443). The lane's global route then kept one track of overflow
at every M2 adjustment of the route stage, at the mouths of the 6 um
channels between facing tile banks (``Tightest area (57.0, 25.1) (59.3,
27.4) um: 118%``, 1.2 to 1.5% of the die above 100%, against 0.6 to 0.7%
in the base). A taller keep-out at the mouths (7 um) still overflowed.
Commit 092dc79 widened the two bank channels to 7.5 um inside the same core,
which routed with no overflow and no router violation.

.. list-table:: lane of commit 092dc79, flow estimates (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - utilization
   * - placed
     - +42.1
     - 
     - 
     - 
     - 59.32%
   * - clock tree
     - +31.1
     - +19.5
     - +202.3
     - +5.2
     - 60.57%
   * - global route
     - +11.0
     - +18.4
     - +205.4
     - +3.9
     - 60.57%
   * - after repair
     - +16.1
     - +23.5
     - +208.2
     - +8.1
     - 60.94%
   * - routed
     - +23.1
     - +23.1
     - +206.2
     - +7.7
     - 

Its sign-off run passed every check but two: ``record`` (no row yet) and
``drc``, with one marker of V0.M1.AUX.3 at (35.40, 88.97) um, which stock
blocks do not have. The marker sits on pin A1 of ``remap2982``
(AO22x1_ASAP7_75t_SL, mirrored). Net ``net2264`` reaches the pin with two
vias and an M1 stub from (35.397, 88.947) to (35.397, 88.983) um that
crosses the pin's horizontal arm at the cell's via 0, so the via is no
longer as wide as the M1 around it. The router does not check that rule,
and sign-off's deck draws only a sample of windows: the base lane has 809
such router M1 segments, and the grade's lane 911.

Second attempt: the lane routed from M2
---------------------------------------

Commit 6d56e80 routes the grade's lane on M2 to M5 only (``bottom_layer``),
so that the router lays no M1 wire at all. The base keeps M1, because its
6 um channels need it, and its layout is unchanged (same DEF). The wider
channels held the route: the global route after repair had no overflow at
an M2 adjustment of 0.10, detailed routing left no violation, and the
routed lane has no M1 wire segment (``wire_length_M1_um`` 0.0 at sign-off,
1,330 um before).

.. list-table:: lane of commit 6d56e80, flow estimates (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - global route
     - -3.9
     - +18.6
     - +197.4
     - +4.0
   * - after repair
     - +2.3
     - +19.6
     - +188.7
     - +4.0
   * - routed
     - +25.3
     - +20.9
     - +199.5
     - +3.2

The lane's sign-off run passed (27 checks). The top was then rebuilt on the
new lane's views: the flow ended at +33.9 ps setup at SS and +6.5 ps hold at
FF, and ``make flat-timing`` passed with +25.3 ps setup at SS (inside a
lane), +6.5 ps hold at FF (a path of the top) and links of +166.2 / +8.3 ps.

Worst path by class
~~~~~~~~~~~~~~~~~~~

``scripts/timing_classes.py`` over every setup endpoint of the functional
mode at SS, before (release 1.0 at 833 ps) and after (the grade's sign-off
runs), in ps:

.. list-table:: lane
   :header-rows: 1

   * - class
     - before
     - after
   * - tile bank read into the lift
     - -82.0
     - +44.2
   * - lift into the tile write data
     - -77.9
     - +35.9
   * - group test into plane build
     - -71.9
     - +96.2
   * - group-test step loop
     - -71.7
     - +33.1
   * - staging read buffer into group test
     - -65.9
     - +34.8
   * - plane build
     - -60.6
     - +96.7
   * - tile bank read into restore
     - -50.1
     - +58.0
   * - restore
     - +28.8
     - +50.6
   * - lane link ports
     - +95.1
     - +94.2
   * - deposit array broadcast and read
     - +255.6
     - +221.0
   * - deposit array into the tile banks
     - +622.9
     - +630.6
   * - other (schedule, staging, output)
     - +54.7
     - +98.1

.. list-table:: top (after: the final layout of commit f4e96cb; in brackets the layout of 0dfebd8, before the grid change)
   :header-rows: 1

   * - class
     - before
     - after
   * - input stream into the input slice
     - +1.4
     - +20.0 (+42.1)
   * - counters
     - +2.9
     - +74.4 (+93.4)
   * - 512-bit input beat into the parser
     - +16.1
     - +38.3 (+53.9)
   * - output merge into the output slice
     - +21.8
     - +67.8 (+100.9)
   * - block cutter and offset table
     - +22.7
     - +73.9 (+78.5)
   * - link credits
     - +40.8
     - +78.5 (+70.6)
   * - output stream ready into the output slice
     - +51.7
     - +69.0 (+81.6)
   * - output slice to the output stream
     - +69.4
     - +81.5 (+122.6)
   * - output assembly
     - +84.2
     - +129.1 (+136.5)
   * - lane link ports
     - +145.9
     - +172.9 (+184.9)
   * - other (control, resets)
     - +125.9
     - +176.4 (+175.8)

The input stream stays the top's tightest class: its paths have
833 - 360 - 30 = 443 ps from the pins to the input slice's flip-flops, less
setup and each flip-flop's offset from the mean clock arrival, which the
budget counts from.

The worst bank-to-lift path now takes 486 ps from the read to the flip-flop
in SLVT AO and full-adder cells, against 611 ps before. The lane's SLVT share
rose from 6.40% to 12.32%, and the top's from 2.84% to 6.54%. The launching registers of these classes are
still clocked 25 to 35 ps after the capturing ones, which the tree builder
leaves as skew.

The grid at 1.2 GHz
-------------------

The first clean-checkout run (commit 0dfebd8, ``make signoff``) passed the
grade's lane and 28 checks of its top, and failed the top's ``ir``::

    FAIL  ir           1 of 2 items passed, 3940 s
            fail drop/VDD: 1.5853 % (at most 1.5), 11.1 mV at g_lane[2].u_lane (258.84, 258.52)

VSS read 1.34%. The top's power on the workload rose from 191.4 to
221.5 mW and the lane's from 19.57 to 22.74 mW, and the drop follows the
current along the path traced for the base (Top grid over the lanes): the
lane's M5 pin straps, the top's M6 straps over the lanes at 2.7 um, and the
vias to the M7 supply straps. The base's resistor estimates put 0.416 um M6
straps at the same pitch 0.2 points under the 0.288 um ones, and 0.416 um is
the next width in M6's width table. Commit f4e96cb sets that width for the
grade (``lane_m6_strap`` in ``flow/zdec/settings_1200.tcl``). The M7 supply
pins, the spine's grid and the base stay as they were. The wider straps take
more of M6 over the lanes, and the top's flow estimate fell from +33.9 to
+14.6 ps of setup at SS.

A wider strap meets M5 through a via of twelve 0.024 x 0.032 um cuts in
place of the two wide cuts of the 0.288 um strap, and its crossings with M7
hold 5 x 7 cuts instead of 3 x 7. ``make ir-sum`` takes these resistances
for the grade (0.9135 ohms a micron of M6, 0.9833 ohms a via to M5, 0.2343
ohms a via to M7), and its own reconstruction of the lanes' nodes from the
voltage table agreed with them. ``signoff run signoff/zdec_1200.toml --only
ir`` on the rebuilt top::

    PASS  ir           2 of 2 items passed, 1209 s

.. list-table:: static drop at 1.2 GHz
   :header-rows: 1

   * - figure
     - 0.288 um straps (0dfebd8)
     - 0.416 um straps (f4e96cb)
   * - sign-off, VDD / VSS (top limit 1.5%)
     - 1.585% / 1.34%
     - 1.426% / 1.296%
   * - ``make ir-sum``, worst lane node plus the lane's own drop
     - not run
     - 1.576% VDD / 1.420% VSS
   * - ``make ir-sum``, top cells plus the lane's own drop
     - not run
     - 1.330% VDD / 1.605% VSS

The lane's own drop is 0.31% of its 0.5% share. The top keeps 0.07 points
of its 1.5%, against 0.27 points in the base at 1.05 GHz.

No violation was left for a scripted ECO stage to mend, so the grade has
none.

Sign-off
--------

A clean checkout of commit f4e96cb ran ``make signoff-1200`` in 93 minutes
(exit 0), beside other runs: the grade's layout, its hand-off views, the
sign-off command with ``--record`` on both levels, and the project's own
checks. Both levels gave SIGNOFF PASS, the lane with 27 checks and the top
with 29, and every own check passed::

    SIGNOFF PASS zdec_lane_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS zdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS: 4 sessions
    IR PASS: grid over each lane, and the top's cells, plus the lane's own drop at most 2.00% on every rail

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, functional (SS / TT / FF)
     - +33.1 / +168.1 / +211.7 ps
     - +20.0 / +161.0 / +209.1 ps
   * - hold, functional (SS / TT / FF)
     - +20.2 / +13.3 / +4.0 ps
     - +20.4 / +11.4 / +6.8 ps
   * - scan shift, setup SS / hold FF
     - +5,219.2 / +4.0 ps
     - +476.8 / +6.8 ps
   * - flat timing (``make flat-timing``)
     - 
     - func +16.9 ps setup at SS, +7.0 ps hold at FF (both paths of the
       top), lanes +25.3 / +7.8 ps, links +151.1 / +7.6 ps
   * - clock at SS
     - 186.8 ps latency, 15.9 ps skew, 4.8 ps port skew
     - 489.2 ps latency, 17.6 ps skew, 10.1 ps port skew
   * - port registers (``make port-clocks``), mean / spread
     - 
     - 503.0 / 14.7 ps at SS, 340.4 / 11.2 ps at FF
   * - lane clock lead against 175.9 ps
     - 
     - -10.0 to +4.2 ps at SS, -4.3 to +8.8 ps at FF
   * - static IR drop
     - 0.31%
     - 1.43% VDD, 1.30% VSS; summed at most 1.58% VDD, 1.61% VSS
   * - power on the workload (TT)
     - 22.74 mW
     - 221.4 mW
   * - utilization
     - 59.32% placed, 60.57% routed
     - channels at most 11.77 um
   * - placed cells
     - 26,384
     - 72,387; 283,459 with the eight lanes
   * - SLVT share (``make vt-share``)
     - 12.32%
     - 5.28%; 10.52% of the whole design
   * - DRC
     - 0 markers outside stock rules, 36 of 117 windows
     - 0 markers outside stock rules, 377 of the 1,600 windows inside the
       outline

The lane's layout is the one of commit 6d56e80 (same DEF). The figures that
rest on the SRAM views (read paths, power) are estimates, since the views
are abstract and typical-only. Hold at FF is thin in the lane (+4.0 ps) and
the top keeps 0.07 points of its IR share. The clean run of commit 0dfebd8
before the grid change is recorded under The grid at 1.2 GHz; its ECO
revision's sign-off was ended by the machine running out of memory, so it
gives no figure for that revision.


Release 1.1
-----------

A clean checkout of commit 4831209 ran ``make signoff`` once, alone on the
machine, with both grades side by side (223 minutes, exit 0; sign-off
command 1.6d). Every level gave SIGNOFF PASS with ``--record``, and
``runs/signoff.csv`` came out byte for byte as committed::

    SIGNOFF PASS zdec_lane_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS zdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS zdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zdec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks of both grades passed in the same run (flow check, port
clocks, floorplan and pin order, scan shift through 4 and 36 chains, SLVT
share, four-state reset check, flat timing, summed IR drop, and the ECO
revision's checks and flat timing). The grade's figures equal those of the
Sign-off section above (flat func +16.9 ps SS, +7.0 ps FF hold; summed drop
at most 1.5756% VDD, 1.6053% VSS; lane lead -10.0 to +4.2 ps at SS), and
the base's and the ECO revision's those of release 1.0. The routed DEFs are
those of release 1.0 for the base lane, the base and the ECO revision, and of
the run of commit f4e96cb for the grade. Release 1.1 is commit 4831209.
