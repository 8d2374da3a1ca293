Mended settings start: layouts and sign-off
===========================================

Commit 8b01ac2 takes the start guard out of the settings word's load enable
(specification, Resets; the fault and its gate-level test are in the run
record Settings start against a fall of presetn). Every top holds that
logic, so the base, the 1.2 GHz top, the notch revision and ``zdec_meco``
were laid out again from the RTL, and all six levels were signed off. The
lanes hold none of it: their routed DEFs are byte for byte those of release
1.2 (sha256 20b6854c and 8ba0c662), and their sign-off runs gave the same
figures. The layouts are those of commit 41ba2d0, the notch revision's of
6f39b2b and ``zdec_meco``'s of 9f1ba24. The sign-off runs ran in one
checkout, two top runs at a time; no later commit changes an input of
theirs.

Layout
------

The base came through every stage at the first run: +99.1 ps of setup at SS
and +5.9 ps of hold at FF in the flow's final report.

The notch revision on it closed at +19.8 ps and +0.6 ps in the stage's
report, and its flat timing missed hold by 3.7 ps at FF, from
``s_axis_tvalid`` into ``u_input_slice.s_axis_tready`` (and 3.4 ps into
``between_chunks``). Its stage held the input stream's ends to twice the
base's hold margin, because extraction had read their hold about 4 ps under
the global route's estimate; on this base it read up to 9 ps under, and flat
timing, which takes the mean clock over the lanes' registers too, another
6 ps under that. With four times the margin (commit 6f39b2b) the stage
reads +20.8 ps and +10.6 ps, and flat timing +21.6 ps at SS and +6.4 ps of
hold at FF. The repair added 690 hold buffers, and the revision counts 1,241
cells added and 851 moved, 2,092 of its 5,600.

``zdec_meco``'s stage first joined ``prdata[2]`` to the wrong gate, because
it took the STATUS read decode by the name that release 1.2's synthesis had
given it (run record Metal-only revision, On the mended base). Its own
equivalence step found the fault. With the decode found by its function
(commit 9f1ba24) the revision reads +91.4 ps and +5.9 ps.

The 1.2 GHz top stopped in its clock tree stage, where a lane missed its
clock goal by 17.8 ps after legalization (``reports/cts.lanes.rpt``). The
stage had judged its delay buffers where it inserted them, and the root's
delay buffer, inserted over other cells, was then moved by legalization,
which took the register mean from 454.7 to 445.6 ps. The stage now measures
the balance again after legalization and, while a lane is off by more than
twice its 8 ps tolerance, runs the rounds again with each one legalized
before it is judged. The grade then balanced in a second pass, with every
lane within 6.9 ps (register mean 462.7 ps at SS, two delay buffers before
the root, 23 at the lanes). The base needs one pass and comes out unchanged.

That layout routed at -7.6 ps at SS (worst path; the check summary reads
-5.5 ps). The misses were all on the input stream (``s_axis_tdata`` into
``u_input_slice.main_beat``), through seven hold buffers that the fast
corner had asked for, with 65 ps of hold slack left at FF. They read 12 ps
worse after extraction than at the repaired global route (+4.8 ps there).
The grade's repairs now keep a setup margin of 25 ps in place of 10
(``flow/zdec/settings_1200.tcl``), and the flow's final report reads
+45.3 ps at SS and +7.4 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - 1.2 GHz top, flow's final report
     - first run
     - every round legalized
     - a second pass, legalized
     - and a setup margin of 25 ps
   * - lane clock goal
     - off by 17.8 ps, stage stopped
     - within 6.0 ps
     - within 6.1 ps
     - within 6.9 ps
   * - setup at SS
     - not routed
     - +21.4 ps
     - -7.6 ps
     - +45.3 ps
   * - hold at FF
     - not routed
     - +2.1 ps
     - +2.6 ps
     - +7.4 ps

Legalizing every round also moved the base, whose global route then
overflowed by 10 at (283.9, 123.1) um, so only the passes after the first
legalize each round, and the base keeps its first pass.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2
     - base
     - 1.2 GHz top, release 1.2
     - 1.2 GHz top
   * - verdict
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - setup, functional (SS / TT / FF, ps)
     - +69.9 / +225.7 / +300.3
     - +104.2 / +236.5 / +296.5
     - +48.6 / +163.3 / +212.8
     - +47.9 / +165.8 / +215.3
   * - hold, functional (SS / TT / FF, ps)
     - +20.1 / +12.7 / +6.9
     - +20.1 / +10.9 / +5.8
     - +21.8 / +13.5 / +7.1
     - +22.3 / +13.3 / +7.2
   * - scan shift (setup SS / hold FF, ps)
     - +337.1 / +6.9
     - +344.9 / +5.8
     - +356.3 / +7.1
     - +481.8 / +7.2
   * - static IR drop (VDD / VSS)
     - 1.234% / 1.169%
     - 1.234% / 1.169%
     - 1.431% / 1.122%
     - 1.431% / 1.122%
   * - power at TT
     - 191.6 mW
     - 191.6 mW
     - 222.6 mW
     - 222.4 mW
   * - placed cells of the top
     - 72,225
     - 71,364
     - 71,589
     - 72,240
   * - ``clk`` mean arrival at SS, skew, port skew (ps)
     - 480.5, 18.4, 8.1
     - 462.9, 26.1, 11.7
     - 512.8, 22.3, 15.2
     - 488.4, 24.4, 11.3
   * - DRC windows drawn (sign-off draw)
     - 378 of 1,600 inside the outline
     - 380 of 1,600 inside the outline
     - 380 of 1,600 inside the outline
     - 378 of 1,600 inside the outline

Both runs' mutation checks pass at 29 of 30 with one survivor, a start guard
whose second flip-flop has no reset (run record Settings start against a
fall of presetn, RTL run).

.. list-table::
   :header-rows: 1

   * - figure
     - notch revision, release 1.2
     - notch revision
     - ``zdec_meco``, release 1.2
     - ``zdec_meco``
   * - verdict
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
   * - setup, functional (SS / TT / FF, ps)
     - +37.8 / +124.6 / +166.2
     - +18.4 / +110.8 / +156.7
     - +69.7 / +223.3 / +300.3
     - +104.1 / +236.5 / +296.4
   * - hold, functional (SS / TT / FF, ps)
     - +23.1 / +14.9 / +7.9
     - +28.7 / +19.1 / +10.5
     - +20.1 / +12.7 / +6.9
     - +20.1 / +10.9 / +5.8
   * - scan shift (setup SS / hold FF, ps)
     - +336.9 / +7.9
     - +344.6 / +10.5
     - +325.7 / +6.9
     - +252.2 / +5.8
   * - power at TT
     - 193.0 mW
     - 193.1 mW
     - 191.6 mW
     - 191.6 mW
   * - cells added / moved / removed / resized, nets rerouted
     - 707 / 833 / 1,352 / 5,454, 8,532
     - 1,241 / 851 / 780 / 1,662, 5,934
     - 3 / 0 / 3 / 0, 47
     - 3 / 0 / 3 / 0, 48
   * - DRC windows drawn (sign-off draw)
     - 380 of 1,600 inside the outline
     - 381 of 1,600 inside the outline
     - 378 of 1,600 inside the outline
     - 380 of 1,600 inside the outline

The base was also drawn with DRC seeds 2 and 3, which with its sign-off
draw cover 623 of the 1,600 windows inside the outline; the lane's seeds 2 to
5 with its sign-off draw cover 79 of 117 (run record DRC windows, Mended
tops). The notch revision's count, 2,092, is within its 5,600. ``zdec_meco``'s
mutation check passes at 30 of 30, since its draw differs.

The lanes' runs gave SIGNOFF PASS with 27 checks each and the figures of
release 1.2. The first ``zdec_meco`` run on the right netlist was ended by the
OOM killer (16 GB) while the notch revision's run and the revision's own
checks shared the machine, and was started again beside the notch
revision's run alone.

Own checks
----------

All passed on the layouts above: flow check, port clocks, floorplan and pin
order, scan shift through every chain, SLVT share, spares, four-state reset
check, settings start (``make start-edge``), flat timing, summed IR drop,
equivalence, and the revisions' checks (``make eco-checks``, ``make
meco-checks``).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - 1.2 GHz top
     - notch revision
     - ``zdec_meco``
   * - flat timing, func setup SS / hold FF (ps)
     - +29.0 (inside a lane) / +5.9 (a path of the top)
     - +29.9 (inside a lane) / +4.3 (a lane link)
     - +21.6 (a path of the top) / +6.4 (inside a lane)
     - +29.0 / +5.9, as the base
   * - lane links, setup SS / hold FF (ps)
     - +216.9 / +11.9
     - +146.6 / +4.3
     - +187.5 / +12.4
     - +194.2 / +11.9
   * - summed IR drop, VDD / VSS
     - 1.458% / 1.465%
     - 1.580% / 1.420%
     - not run
     - not run
   * - lanes' clock lead against the lane's insertion, SS / FF (ps)
     - -13.6 to +0.6 / -11.0 to +9.5
     - -10.1 to +2.6 / -8.8 to +10.1
     - not run
     - -13.6 to +0.6 / -11.0 to +9.5
   * - SLVT share, top / whole design
     - 3.35% / 4.45%
     - 7.35% / 12.78%
     - not run
     - not run

``make ir-sum`` and ``make vt-share`` were not run on the revisions. Their
sign-off IR figures equal the base's (1.234% / 1.169%), and ``make ir-sum`` of
the base covers their grid, which they leave as it is.
