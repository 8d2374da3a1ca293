Top sign-off
============

``signoff run signoff/zdec.toml -j 14 --record`` ran every check on the routed
top of commit 0e42707, with the lane's passing run as its hardened block. The
verdict was SIGNOFF OPEN: 28 checks passed, and the IR drop is open in
``signoff/pending`` as a fault of the command's model.

An earlier run on a placement that a clean checkout does not repeat (see
``top_route.rst``) failed three checks, which were mended before this one:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - fix
   * - structure
     - ``pwdata[31:12]`` read by nothing
     - listed under ``[[allow]]``; the interface now says that writes take only
       the registers' fields
   * - crossings
     - 275 crossings with no entry
     - the five handshake signals as synchronizers, the settings word and the
       counter snapshot as qualified data; passes 6 of 6
   * - ir, power
     - no report of the lane at ``build/signoff/zdec_lane``
     - the lane's full run now writes there

Excerpt of the report::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
            note: each zdec_lane counts with the 19.81 mW of its own run
    PASS  drc          3 of 3 items passed
            note: the deck ran on 423 of the die's 2112 windows; --seed draws others
            note: 145949 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.3363 % (at most 1.5), 23.4 mV at g_lane[1].u_lane (159.705, 261.54)
            fail drop/VSS: 3.4259 % (at most 1.5), 24 mV at g_lane[5].u_lane (255.009, 58.402)
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN zdec (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +109.2 / +237.4 / +295.0 ps
   * - hold slack, func, SS / TT / FF
     - +19.3 / +12.2 / +6.2 ps
   * - setup slack, shift, SS
     - +181.2 ps
   * - clock latency, skew, port skew (SS)
     - 554.0 ps, 24.1 ps, 12.1 ps
   * - power on the workload (TT)
     - 194.5 mW, of which 158.5 mW is the eight lanes
   * - static IR drop
     - 3.34% (VDD), 3.43% (VSS) as the command models the lanes; 0.77% and
       0.73% at the top's own cells
   * - cells in all levels
     - 241,282 at synthesis

IR drop
-------

Every worst point lies at one node of a lane: the command takes each
hardened lane as a single node on M1 at the lane's centre (one row a lane in
``ir/VDD.voltage.csv``) and puts the lane's whole 19.8 mW there. The lane's
28 mA then leaves through the one 0.12 um M5 pin strap next to that node and
its via to M6; the largest current of any segment, 13.3 mA, is such a via.
The lanes draw their current over 30 full-height M5 pin straps each, crossed
by the top's M6 straps every 10.8 um, and the lane's own run with its cells
spread over its grid gives 0.28%. The row in ``signoff/pending`` starts with
``tool:``. As the stand-in, ``make ir-sum`` takes the worst drop at the top's
own cells from the same run's voltage tables and adds the lane's own drop:

::

   rail         lane      top      sum   limit
   VDD       0.2783%  0.7734%  1.0517%   2.00%  ok
   VSS       0.2839%  0.7281%  1.0120%   2.00%  ok
   IR PASS: lane and top drops add to at most 2.00% on every rail

The stand-in still carries the lanes' currents into the top's grid at the
wrong place, so the top's own figure is not exact either. The top's grid was
not made stronger for it.

Not checked
-----------

DRC samples 423 of the top's 2,112 windows. Timing here uses the lane's
Liberty view; the flat run is in ``top_route.rst``.

Rebuilt top: SIGNOFF PASS
-------------------------

The top was rebuilt (commit d441cfd): the lanes at 60%, pins from the
pin-order file, the re-planned clock trunk, rows cut out of the lane channels
and the layout tool's crosstalk cures off, and the lanes' own M6 straps at
2.7 um. ``signoff run signoff/zdec.toml -j 7`` on it passed every check but
``record``, which failed because the cell area, core area and wire length
differ from the recorded ones (the core area changed once the rows were cut
out of the lane channels). The same run with ``--record`` (``-j 6``) wrote the
new figures::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 423 of the die's 2112 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - b60fd6b
     - d441cfd
   * - setup slack, func, SS / TT / FF
     - +109.2 / +237.4 / +295.0 ps
     - +98.3 / +233.4 / +291.1 ps
   * - hold slack, func, SS / TT / FF
     - +19.3 / +12.2 / +6.2 ps
     - +23.1 / +13.1 / +7.6 ps
   * - setup slack, shift, SS; hold, shift, FF
     - +181.2 ps; +6.2 ps
     - +329.4 ps; +7.6 ps
   * - clock latency, skew, port skew (SS)
     - 554.0, 24.1, 12.1 ps
     - 469.6, 15.6, 7.3 ps
   * - static IR drop, VDD / VSS
     - 3.34% / 3.43% (open, 'tool:' row)
     - 1.23% / 1.17%
   * - power on the workload (TT); clock
     - 194.5 mW; 8.99 mW
     - 191.4 mW; 8.83 mW
   * - placed cells
     - 84,620
     - 71,587
   * - wire length
     - 731,413 um
     - 784,922 um

The IR figure passes once the lanes have M6 straps of their own over their
pin straps (run record "Top grid over the lanes"). The stand-in, ``make
ir-sum``, reads the same run's tables at the grid's nodes over each lane's
M5 pin straps and adds the lane's own drop: at most 1.46% on VDD (lane 2)
and 1.46% on VSS (lane 6), and 1.32% and 1.35% at the top's own cells,
against 2%.

DRC drew 423 of the 2,112 windows once (run record "DRC windows"). Timing
here uses the lane's Liberty view; ``make flat-timing`` on the same layout
passes in both modes at SS and FF (func: +29.6 ps of setup at SS and +4.8 ps
of hold at FF, both inside a lane; links +243.4 ps of setup and +10.3 ps of
hold).

Release 1.0: the base with the start guard
------------------------------------------

The RTL gained the settings handshake's start guard (commit a9e3be1,
specification Resets), so the base was rebuilt. A clean clone of commit
50fd053 with an empty build folder ran ``make signoff`` once; its run of
``signoff run signoff/zdec.toml -j 10 --record`` gave SIGNOFF PASS with 29
checks passing and wrote the new figures into ``runs/signoff.csv``::

    PASS  crossings    6 of 6 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  drc          3 of 3 items passed, 2061 s
            note: the deck ran on 423 of the die's 2112 windows; --seed draws others
            note: 157278 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  slack        42 of 42 items passed, 2260 s
    PASS  power        4 of 4 items passed, 2444 s
            note: each zdec_lane counts with the 19.57 mW of its own run
    PASS  clocks       16 of 16 items passed, 4597 s
    PASS  ir           2 of 2 items passed, 4986 s
    PASS  routing      6 of 6 items passed, 5352 s
    SIGNOFF PASS zdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout is the one that the working checkout built from the same
sources (the DEF files are equal), and a clean clone's CI run built it too.

.. list-table::
   :header-rows: 1

   * - figure
     - d441cfd
     - 50fd053 (release 1.0)
   * - setup slack, func, SS / TT / FF
     - +98.3 / +233.4 / +291.1 ps
     - +120.4 / +263.5 / +315.2 ps
   * - hold slack, func, SS / TT / FF
     - +23.1 / +13.1 / +7.6 ps
     - +24.3 / +15.5 / +8.6 ps
   * - setup slack, shift, SS; hold, shift, FF
     - +329.4 ps; +7.6 ps
     - +339.5 ps; +8.6 ps
   * - clock latency, skew, port skew (SS)
     - 469.6, 15.6, 7.3 ps
     - 483.6, 20.8, 10.2 ps
   * - static IR drop, VDD / VSS
     - 1.23% / 1.17%
     - 1.23% / 1.17%
   * - power on the workload (TT); clock
     - 191.4 mW; 8.83 mW
     - 191.4 mW; 9.05 mW
   * - placed cells
     - 71,587
     - 70,003
   * - wire length
     - 784,922 um
     - 769,473 um

The guard adds two flip-flops without scan (``DFFASRHQNx1``), and the
crossings check passes with presetn reaching the guard's clear pins and the
synchronizer's first stage only. DRC drew the sign-off's own 423 windows on
this layout; the earlier draws were made on the layout of d441cfd (run
record DRC windows).
