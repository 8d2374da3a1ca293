Kalispell-ZDEC integration notes
================================

Kalispell-ZDEC is placed in the chip as one hard block, the top ``zdec``,
which holds its eight lanes. Two revisions of the top share the outline, the
supply grid, the clocks and the pins of the west edge. The base is signed off
first and has the output stream (``m_axis_*``) on the south edge under the
merge column. The ECO revision moves the output stream to the notch's
west-facing wall and gives both streams longer budgets in functional mode.
The structure behind the outline is given in the Kalispell-ZDEC specification
(Floorplan), and the ports in the Kalispell-ZDEC interface (Ports).

Outline
-------

===========  ================================================================
die outline  (0, 0), (640, 0), (640, 160), (320, 160), (320, 320), (0, 320) um,
             a 640 x 320 um rectangle without its northeast quarter
notch        x = 320 to 640 um, y = 160 to 320 um, which belongs to the host
             interface and holds nothing of the engine
die area     153,600 um2 (sign-off reports the bounding rectangle, 204,800 um2)
core area    the die outline with no margin, 153,600 um2
layers       the engine routes on M1 to M7, and M8 and M9 are the chip's
===========  ================================================================

Pins
----

Every signal pin is placed from a pin-order file, ``pins/zdec_base.pins`` for
the base and ``pins/zdec_eco.pins`` for the ECO. ``scripts/gen_pin_order.py``
writes both from the ports of ``rtl/top/zdec.sv``, the pin lists and spans in
``flow/zdec/settings.tcl``, the kit's tracks and minimum widths, and the
straps, and ``make floorplan-check`` runs it with ``--check`` against the
committed files. Buses run from bit 0 at the south or west end of the edge.
``clk`` is fixed on M6 at the free track nearest the middle of the spine,
where the clock trunk starts, and the other pins are spread evenly over the
free tracks around it. Pins on one layer keep a free track between them,
neighbours on the two layers do not overlap along the edge, and every pin
keeps the wide-metal spacing from the straps of its layer. A pin is 0.024 x
0.084 um on M4 and M5 and 0.032 x 0.069 um on M6 and M7 (minimum width, and
the depth that the minimum area needs).

The pdn stage places the base file and stops on a port without a line or a
pin that did not land as its line gives it, and the ECO stage (``make eco``)
places the ECO file the same way. ``scripts/check_floorplan.py zdec`` holds
the placed base to its file, and with the options
``--pins pins/zdec_eco.pins --only pin-order`` the ECO's layout to the ECO
file (run record Floorplan check, Pin order).

The west edge (x = 0) holds 674 pins in both revisions. The base's south edge
(y = 0) and the ECO's wall (x = 320 um, facing east into the notch) hold the
554 output stream pins. In the table the layer column counts the pins on each
layer, the first pin's layer first. Along an edge the layers alternate where
the other layer has a free track near a pin's place, and elsewhere two pins on
one layer follow each other (25 times on the west edge and 56 times on the
wall, always on M4, and 39 times on the south edge).

=======================================================  =====  =======  =================  ==============
group                                                    edge   order    centres (um)       layers
=======================================================  =====  =======  =================  ==============
``s_axis_tvalid``, ``s_axis_tready``                     west   1-2      y 122.892-122.960  M4 1, M6 1
``s_axis_tdata[0..511]``                                 west   3-514    y 123.036-159.760  M4 266, M6 246
``s_axis_tlast``, ``s_axis_tuser``                       west   515-516  y 159.804-159.900  M4 2
``clk``                                                  west   517      y 159.952          M6 1
``rst_n``, ``pclk``, ``presetn``                         west   518-520  y 160.188-160.668  M4 2, M6 1
``psel``, ``penable``, ``pwrite``, ``paddr[0..11]``      west   521-535  y 160.912-164.268  M6 7, M4 8
``pwdata[0..31]``                                        west   536-567  y 164.624-171.660  M6 16, M4 16
``prdata[0..31]``, ``pready``, ``pslverr``               west   568-601  y 171.856-179.724  M6 16, M4 18
``scan_en``, ``scan_in[0..35]``                          west   602-638  y 179.920-188.432  M6 19, M4 18
``scan_out[0..35]``                                      west   639-674  y 188.652-196.908  M4 19, M6 17
``m_axis_tvalid``, ``tready``, ``tlast``, ``tid[0..2]``  south  1-6      x 320.208-321.180  M7 3, M5 3
``m_axis_tuser[0..35]``                                  south  7-42     x 321.296-327.376  M7 19, M5 17
``m_axis_tdata[0..511]``                                 south  43-554   x 327.564-419.920  M5 261, M7 251
``m_axis_tvalid``, ``tready``, ``tlast``, ``tid[0..2]``  wall   1-6      y 160.044-160.336  M4 3, M6 3
``m_axis_tuser[0..35]``                                  wall   7-42     y 160.428-162.704  M4 22, M6 14
``m_axis_tdata[0..511]``                                 wall   43-554   y 162.732-197.072  M4 280, M6 232
=======================================================  =====  =======  =================  ==============

A file's second line names its columns, and the edge is the side that the pin
faces. The base file begins as below, with lines left out at each ``...``:

::

   # generated by scripts/gen_pin_order.py (base revision of zdec); rewrite with: python3 scripts/gen_pin_order.py
   # port                direction  edge   at     layer  order  position  width  depth
     s_axis_tvalid       input      west   0.000  M4     1      122.892   0.024  0.084
     s_axis_tready       output     west   0.000  M6     2      122.960   0.032  0.069
     s_axis_tdata[0]     input      west   0.000  M4     3      123.036   0.024  0.084
     ...
     clk                 input      west   0.000  M6     517    159.952   0.032  0.069
     ...
     paddr[0]            input      west   0.000  M4     524    161.532   0.024  0.084
     ...
     scan_en             input      west   0.000  M6     602    179.920   0.032  0.069
     scan_in[0]          input      west   0.000  M4     603    180.156   0.024  0.084
     ...
     m_axis_tvalid       output     south  0.000  M7     1      320.208   0.032  0.069
     ...
     m_axis_tdata[511]   output     south  0.000  M7     554    419.920   0.032  0.069

The ECO file has the same west edge line for line, and its wall reads:

::

   # generated by scripts/gen_pin_order.py (eco revision of zdec); rewrite with: python3 scripts/gen_pin_order.py
   # port                direction  edge  at       layer  order  position  width  depth
     ...
     m_axis_tvalid       output     east  320.000  M4     1      160.044   0.024  0.084
     m_axis_tready       input      east  320.000  M6     2      160.080   0.032  0.069
     ...
     m_axis_tdata[0]     output     east  320.000  M4     43     162.732   0.024  0.084
     ...
     m_axis_tdata[511]   output     east  320.000  M6     554    197.072   0.032  0.069

The wall pins are reached from inside the notch on M4 and M6, and they end
at the wall itself. No other M4 or M6 shape of the engine comes within 72 nm
of the wall (the wide-metal spacing to the notch), and no wire reaches into
the notch: ``make eco-wall-check`` runs the router's checker along the wall
on the DEF as written, and ``make eco-notch-check`` fails on any wire of the
engine inside the notch. The DEF carries no obstruction of its own at the
wall; the notch is the outline's.

Supply
------

The top's grid ends in M7 straps over the whole die, and these straps are the
supply pins of ``VDD`` and ``VSS``. They are set by ``m7_strap`` in
``flow/zdec/settings.tcl`` (width 0.544 um, spacing 0.128 um, pitch 21.6 um,
offset 4.0 um), and their places below are read from the routed DEF.

=======  =====================================================================
``VSS``  30 straps, centred at x = 4.000 + 21.6 k um (k = 0 to 29)
``VDD``  30 straps, centred at x = 4.672 + 21.6 k um, 0.128 um east of each
         ``VSS`` strap
extent   the 15 straps of each net west of x = 320 um run from y = -0.009 to
         319.959 um, and the 15 east of it to 159.928 um, short of the notch
=======  =====================================================================

The chip's straps above (M8, and M9 over them) must land on every M7 strap of
both nets. The top's IR share of 1.5% was measured with every M7 strap held at
the supply over its whole length, so the drop along an M7 strap between the
chip's M8 straps is not part of it and falls in the chip's own share. No M8
pitch has been measured with the block. The supply pins in the DEF and the
abstract also hold the ends of the M1 and M2 rails and of the M6 straps at the
west edge, which the specification does not make supply pins (Floorplan) and
no IR figure uses.

=====  =============  ===============================================  ===================
level  share          static drop                                      run
=====  =============  ===============================================  ===================
lane   0.5%, from M5  0.298% on ``VDD`` and 0.296% on ``VSS``          lane sign-off
top    1.5%, from M7  1.234% on ``VDD`` and 1.169% on ``VSS``          top sign-off
sum    2% a rail      at most 1.458% on ``VDD`` and 1.465% on          ``make ir-sum``
                      ``VSS``, read at the top's grid over each
                      lane's M5 pin straps
=====  =============  ===============================================  ===================

The figures come from the sign-off runs of the layouts of commit 41ba2d0
(run record Mended settings start).

The shares are those of the specification (Budgets). The lanes' M5 pin
straps are joined by M6 straps of the top at a 2.7 um pitch over each lane
and by the M7 straps above them. The sign-off command ties each lane's current
to the centres of its pin straps, so the top's figure is pessimistic near
those points (run record Summed IR drop).

Clocks
------

``clk`` enters on M6 at the west edge, centred at y = 159.952 um, and ``pclk``
on M6 at y = 160.400 um, in both revisions. ``clk`` runs at 952 ps in
functional mode and ``pclk`` at 10 ns, and both at 10 ns in scan shift. The
two are asynchronous (Kalispell-ZDEC specification, Clocking).

The sign-off figures come from the top's sign-off run of the layouts of
commit 41ba2d0 (run record Mended settings start, check ``clocks`` of its
``report.json``). The mean arrival is the insertion delay from the ``clk``
pin to the top's own registers. The run's skew figure (``clock_skew_ns``)
is 26.1 ps.

===============================================================  =====  =====  =====
figure (ps)                                                      SS     TT     FF
===============================================================  =====  =====  =====
``clk`` mean arrival (``clock_arrival_clk_func_<corner>_ns``)    462.9  367.6  316.5
``clk`` port register farthest from the mean                     11.7   10.5   10.3
``pclk`` mean arrival (``clock_arrival_pclk_func_<corner>_ns``)  87.5   63.6   50.8
===============================================================  =====  =====  =====

``scripts/port_clocks.tcl`` reports the late arrival (5% derate) at the
registers of the data ports (``make port-clocks``, ``reports/port_clocks_ss.txt``
and ``_ff.txt``) on the same layout:

======  ========  =========  ===================
corner  clock     registers  mean / spread (ps)
======  ========  =========  ===================
SS      ``clk``   1,846      474.9 / 19.6
SS      ``pclk``  22         90.7 / 1.2
FF      ``clk``   1,846      321.9 / 21.2
FF      ``pclk``  22         52.6 / 1.0
======  ========  =========  ===================

The ECO revision keeps the tree. On its own layout and extraction the same
script reads 480.3 / 21.9 ps at SS and 325.6 / 22.6 ps at FF for ``clk``.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low, asynchronous, and synchronized inside in assertion and release.
``rst_n`` must stay low for at least 8 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, for the reasons given in the Kalispell-ZDEC
interface (Resets).

Power-on needs no order between the two resets. Each reset also asserts
through its two synchronizing flip-flops, so for the first two edges of its
clock after power-on a domain runs on its power-on state. The settings
handshake, the one transfer that the APB side starts, is therefore held back
by a start guard that ``presetn`` clears asynchronously (Kalispell-ZDEC
specification, Resets): from power-on, no settings word of the APB side's
power-on state reaches the core. Earlier layouts lacked the guard, and a
gate-level run from a random start failed on it (run record ECO revision,
The gate-level failure). Both revisions of release 1.0 have it. ``pclk`` must
run while ``presetn`` is low, as its minimum length already says.

Stopping and draining
---------------------

Only the metal-only revision ``zdec_meco`` carries ``STATUS.STOPPED``. On it,
firmware stops and drains the engine in this order before it switches the
input stream to another source or resets the core:

#. Write ``CONTROL.STOP`` = 1 and wait for the write to complete.
#. Read ``STATUS`` until ``STOPPED`` reads 1. The chunk in progress is taken
   to its end first, so the wait lasts as long as the source takes to finish
   it, and longer while ``m_axis_tready`` holds the output back. Firmware
   should bound the wait. No beat is transferred from then on.
#. Read ``BLOCKS_IN`` once, then ``BLOCKS_OUT`` until it equals that value.
   ``BLOCKS_IN`` no longer changes once ``STOPPED`` reads 1, so the two reads
   compare as one snapshot would. Blocks already dispatched are still in the
   lanes when ``STOPPED`` rises, and they leave only while ``m_axis_tready``
   lets them.
#. Switch the stream or reset the core. After a core reset the core fetches
   ``STOP`` = 1 again, so the stream stays stopped.
#. Write ``CONTROL.STOP`` = 0 to resume. The first beat after the stop must
   be a header with ``s_axis_tuser`` set.

An APB reset alone also clears ``STOP`` and resumes the stream. The base, the
notch revision and the 1.2 GHz grade have no ``STOPPED``, and bit 2 of
``STATUS`` reads 0 on them.

Port budgets
------------

The budgets are the SDCs' outside delays in ps, as maximum and minimum, for
the inputs and the outputs of each group. They count from the mean clock
arrival at the engine's registers, which the SDCs take at every corner from
``at_mean_arrival``, a procedure of the sign-off command. A path of the chip
must reach an input by the maximum after that arrival, and not before the
minimum. At an output, the maximum is what the chip's path to its register
may take, setup included, and the minimum is that register's hold. The chip's
port registers must therefore be clocked at the mean arrival (see Clocks), or
the difference comes out of the budgets.

========================================  ========  ============  ============  ======================
ports                                     clock     base func     ECO func      shift, both
========================================  ========  ============  ============  ======================
input stream, ``s_axis_*``                ``clk``   360 / 0       480 / 0       4500 / 0
output stream, ``m_axis_*``               ``clk``   380 / 0       520 / 0       4500 / 0
APB                                       ``pclk``  4500 / 0      4500 / 0      4500 / 0
``scan_in[0..34]``, ``scan_out[0..34]``   ``clk``   50 / 0        50 / 0        4500 / 0
``scan_in[35]``, ``scan_out[35]``         ``pclk``  50 / 0        50 / 0        4500 / 0
``rst_n``                                 ``clk``   0, bound 952  0, bound 952  4500 / 0, bound 10,000
``presetn``                               ``pclk``  0, bound 952  0, bound 952  4500 / 0, bound 10,000
========================================  ========  ============  ============  ======================

The APB group is ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
``prdata``, ``pready`` and ``pslverr``. A reset's bound is a maximum delay
that ignores clock latency, with hold left out. Both modes take 30 ps of setup
and 8 ps of hold uncertainty, 5% derates early and late, a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every port, with
``scan_en`` at 0 in functional mode and at 1 in shift. The crossings between
``clk`` and ``pclk`` are bounded by one ``clk`` period (10 ns in shift) with
hold left out, and in functional mode the counter snapshot's path from its
``clk`` registers to ``prdata`` and ``pslverr`` by 10 ns. The base's SDCs are
``constraints/zdec_func.sdc`` and ``zdec_shift.sdc``, and the ECO's
``zdec_eco_func.sdc`` and ``zdec_eco_shift.sdc``, whose shift SDCs are the
same.

Views
-----

``make handoff`` writes the base's views from the routed top into
``build/handoff/``.

===========  =========================================  ======================================
view         files                                      how it is written
===========  =========================================  ======================================
layout       ``zdec.gds``                               the final DEF merged with the kit's
                                                        cells and the routed lane's GDS as a
                                                        child cell, with the SRAMs empty
abstract     ``zdec.lef``                               in the SS session, with the occupied
                                                        layers bloated, then cut to the L
timing       ``zdec_ss.lib``, ``_tt.lib``, ``_ff.lib``  one corner a session, with propagated
                                                        clocks and the final SPEF, from
                                                        ``zdec_func.sdc`` without its
                                                        driving cells and derates
netlist      ``zdec.v``, ``zdec_lane.v``                the routed netlists, the top's with
                                                        eight ``zdec_lane`` instances
parasitics   ``zdec.spef``, ``zdec_lane.spef``          the flow's extraction of each level
constraints  ``zdec_func.sdc``, ``zdec_shift.sdc``      copies of the committed SDCs
===========  =========================================  ======================================

A Liberty view gets a session of its own, because with several corners loaded
every view takes the slow clock-to-output. Its arcs leave out the slow
library's port driver, and the chip derates them itself. The abstract's
obstructions are cut to the die's L on the layers up to M7
(``scripts/lef_outline.py``), so the chip can route over the engine on M8 and
M9 and use the notch; the M7 straps and the rails at the south edge reach up
to 23 nm below y = 0, as rails centred on the die's edge do.

``make handoff-eco`` writes the ECO revision's views into
``build/handoff_eco/`` in the same way, from its routed database and its own
SDCs.

The SRAM views are abstract and typical-only, so the SRAMs' area, read time
and power, and every figure that rests on them, are estimates. Among these are
the lane's timing through its SRAMs and the power of the lanes and the top
(19.58 mW a lane and 191.6 mW in all at TT, run record Mended settings
start). The GDS
holds no layout of the SRAMs.

The ECO revision's sign-off figures are given in the README (Targets and
results) and its run record (ECO revision).

1.2 GHz grade
-------------

The 1.2 GHz grade is the base with ``clk`` at 833 ps in functional mode. Its
outline, signal pins (``pins/zdec_base.pins``), supply pins (the same M7
straps), ``pclk``, scan shift and stream budgets are the base's, so the chip
places either grade in the same site. Inside, the lanes are 0.324 um wider
and their tile-bank channels 7.5 um, and the top's M6 straps over the lanes
are 0.416 um wide (Kalispell-ZDEC specification, 1.2 GHz grade). ``make
FLOW_GRADE=1200 FLOW_BUILD=build/grade_1200 handoff`` (part of ``make
signoff-1200``) writes the grade's views into ``build/grade_1200/handoff/``,
with ``constraints/zdec_1200_func.sdc`` as its functional SDC. The chip must
time the grade's ``clk`` at 833 ps against those views.

The figures below come from the grade's sign-off runs of the layouts of
commit 41ba2d0 (run record Mended settings start).

===============================================================  =====  =====  =====
figure (ps)                                                      SS     TT     FF
===============================================================  =====  =====  =====
``clk`` mean arrival (``clock_arrival_clk_func_<corner>_ns``)    488.4  384.3  328.2
``clk`` port register farthest from the mean                     11.3   8.1    6.0
``pclk`` mean arrival (``clock_arrival_pclk_func_<corner>_ns``)  89.0   64.6   51.4
===============================================================  =====  =====  =====

``make port-clocks`` reads 506.6 / 22.8 ps (mean / spread) at the ``clk``
port registers at SS and 339.4 / 12.9 ps at FF. The static drop is 1.431% on
``VDD`` and 1.122% on ``VSS`` at the top and 0.292% and 0.306% in the lane,
at most 1.580% on ``VDD`` and 1.420% on ``VSS`` summed, and the power on the
workload is 222.4 mW at TT (22.81 mW a lane), both estimates that rest on
the SRAM views.
