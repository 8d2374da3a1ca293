ECO revision: output stream on the notch wall
=============================================

The ECO revision is made on the base's routed top by ``make eco`` (``eco/``),
into ``build/zdec_eco/``. The sections up to Checks describe the stage as it
was first made on a trial base; the last section gives the revision on the
signed-off base. It reads the base's final database where the base's
final stage left it, places every pin from ``pins/zdec_eco.pins``, and times
against ``constraints/zdec_eco_func.sdc`` (input stream 480 ps, output stream
520 ps). The run below was made on a copy of the routed top of commit b60fd6b,
with a pin-order file that keeps that base's other pins where they were and
takes the output stream's lines from ``pins/zdec_eco.pins``, because that file
follows the rebuilt base's west edge. The lanes, their views and their GDS
were the base's.

Stage
-----

1. The fill is removed, and the start's cells and places are recorded.
2. The pins are placed from the pin-order file, and the wires of the 554 nets
   whose pins moved are removed. The notch's obstructions on M4 and M6 are
   pulled back 0.1 um from the wall, and the free tracks along the wall get
   guards (see below). An incremental global route then prices the new
   wires.
3. The 1,317 buffers between the output registers and their old pins are
   removed, and (since release 1.0) the buffers from the output stream's
   input pin, ``m_axis_tready``, to its first logic.
4. Every cell and net outside the cones of the two streams is held
   (dont_touch) and its place locked; the cones hold 6,655 cells. Since
   release 1.0 the data nets of held ends that the global route's estimates
   read under the hold margin are opened for hold repair (see Release 1.0).
   Design rules are repaired, then hold to the stage's margin, then setup
   with sizes, buffers, buffer removal and threshold swaps only (no pin
   swaps, clones or new logic), then hold again.
5. The new cells are legalized, the global route is closed, and the router
   wires every net whose wires were removed. The final stage's own steps
   follow: fill, final.odb, final.def, final.v, the router's check,
   extraction, final.spef and the reports. The GDS is merged as the base's.

No register moves and no clock cell changes, so the scan chains keep their
order and ``reports/scan_chains.txt`` is the base's.

The notch at the wall
---------------------

The die is an L, and any reader of the DEF makes the notch an obstruction on
every layer from the outline. The wall pins touch it.

The first detailed route ended with 1,108 violations, a short and an
end-of-line spacing for every wall pin, all against the notch's routing
obstruction. The router took them for faults that no wire can mend. The
router's check on the same database gave 1,108 with the notch's obstructions
and 0 with those on routing and cut layers removed. The stage therefore gives
the router the notch pulled back by 0.1 um on the layers of the pins that
touch it (M4 and M6). Cut layers and M5 and M7 keep it, so no via and no
vertical wire can enter the notch.

That alone left the revision failing sign-off's routing check: 18 M4 and 36
M6 spacing markers at the wall, y = 160 to 197 um. The outline's obstruction
is wide metal, and the technology LEF's spacing table keeps any M4 or M6
shape 72 nm from wide metal. With the notch pulled back, the router had let
wires on the free tracks between wall pins end 39 nm from the wall (for
example ``m_axis_tdata[122]``, an M4 jog at y = 171.036 um ending at
x = 319.961 um), and one wire pass 40 nm below the notch's corner.

The stage (``guard_notch_wall`` in ``eco/streams.tcl``) now also puts a guard
on every free M4 and M6 track along the wall while the router runs: an
obstruction of the track's width, as long as that layer's wall pins, with
the same ends, so that neither the guard's nor the pin's end-of-line rule
sees the other. The end-to-end spacing (40 nm) to a guard keeps a wire's end
at least 112 nm from the wall (M4) and 109 nm (M6), above the 72 nm the
outline's obstruction asks. A track wholly below the notch gets a guard that
reaches the pulled-back notch, so no wire runs on under the notch's south
edge there. After detailed routing the guards and the pulled-back notch are
removed, so the DEF carries the outline alone. The guards held 5,282 tracks
on the signed-off base.

``make eco-wall-check`` (``eco/wall_drc.tcl``, in openroad) reads the
written DEF with the LEFs, so that the outline gives the notch's obstruction
back on every layer, and runs the router's checker on a strip 1 um either
side of the wall, from 1 um below the notch to its top. The checker works in
tiles of the global-routing grid and reports false markers at their edges:
on the DEF's own grid (0.57 um) it gave four markers between two wall nets
that no coarser grid shows, so the strip is checked on a 2 um grid. The
check failed on the earlier layout with 54 markers, the same count as
sign-off's, and passes on the new one with 0.

``make eco-notch-check`` (``eco/notch_wires.py``) fails on any signal wire of
the final DEF that reaches into the notch, wire ends included. It passes on
the ECO's DEF and failed on a copy with one M4 wire end moved 0.1 um into the
notch.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout and timing
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - base, base budgets (flow, extracted)
     - +104.7
     - +19.1
     - +295.3
     - +6.5
   * - base, ECO budgets (flow, extracted)
     - -30.2
     - +19.1
     - +156.6
     - +6.5
   * - ECO, func (flow, global route)
     - +23.8
     - +18.8
     - +160.1
     - +6.8
   * - ECO, func (flow, extracted)
     - +40.2
     - +19.1
     - +175.5
     - +6.5
   * - ECO, func (sign-off)
     - +36.6
     - +19.3
     - +172.1
     - +6.2
   * - ECO, shift (sign-off)
     - +181.0
     - +19.3
     - +590.8
     - +6.2

The flow's figures are ``reports/final.checks.txt`` and
``reports/eco_global_route.summary.txt``; sign-off's are from
``signoff run signoff/zdec_eco.toml --only frozen,timing,goals``.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - base top, placed (sign-off's ``placed_cells``)
     - 84,620
   * - added
     - 3,095
   * - moved
     - 418
   * - removed
     - 1,409
   * - resized
     - 2,341
   * - nets rerouted
     - 8,057
   * - added and moved, against 6,769 (8%)
     - 3,513 (4.2%)

Sign-off's ``[frozen]`` figures and the stage's own count
(``reports/eco_counts.txt``, by name and place) agree on the added, moved and
removed cells. The goal ``eco_cells`` of ``signoff/zdec_eco.toml`` bounds the
sum. A buffer that repair removes and then adds again under the same name
counts as moved. Of the moved cells, 135 went more than 1 um; the rest are
cells of the cones that made room for new ones by a site or two.

The stage took 1 min 24 s with 4 threads (detailed route 10 s), and the GDS
merge 2 min 50 s.

Checks
------

.. list-table::
   :header-rows: 1

   * - rule
     - check
     - result
   * - lanes, their places and the clock tree unchanged; logic changed only
       by sizes and buffers; ports, outline and every pin but the output
       stream's as in the base
     - sign-off ``frozen`` against the base's final DEF
     - PASS, 7 of 7 items, 554 pin changes under ``except``
   * - at most 8% of the base top's cells added or moved
     - sign-off goal ``eco_cells``
     - 3,513 of at most 6,769
   * - no register stage added, latency unchanged
     - sign-off ``gatesim`` (the bench on the final netlist, three random
       starts and all ones) and ``bench``
     - PASS, 24 of 24 runs; 2,760 cycles for blocks 64 to 256 (115 a block)
       on the RTL, the synthesized and the ECO's netlist alike
   * - equal to the frozen RTL
     - ``make equiv-top`` on the ECO's netlist; sign-off ``equiv`` and
       ``rtl``
     - EQUIVALENT (exit 0); PASS and PASS
   * - scan chains kept
     - ``make scan-sim-top`` on the ECO's netlist
     - SCAN PASS, 36 chains, 5,610 cycles
   * - timing in both modes
     - sign-off ``timing`` group
     - PASS: slack, clocks, electrical, sdc, constrained, exceptions,
       corners, parasitics
   * - no wire in the notch
     - ``make eco-notch-check``
     - 0 wire points inside

The sign-off runs took 71 min (``frozen,timing,goals``, 4 jobs) and 6 min
(``bench,gatesim,equiv,rtl,structure``). Their goals also list the locked
limits' ``bench_cycles_per_block`` and ``die_area_um2``, which those runs do
not measure, so ``goals`` ended as an error there. Not run here: DRC, LVS,
routing, antenna, placement, grid, power and IR drop, and the flow check,
port clocks and flat timing of the project's own. The sdc check notes that
``designs/zdec.json`` names the base's functional SDC, which the ECO's main
mode replaces.

On the signed-off base
----------------------

``make eco`` on the base of commit d441cfd (the stage took under 3 minutes
with the GDS merge) left 0 router violations and passed ``make eco-checks``:
flow check, pin order against ``pins/zdec_eco.pins``, no wire in the notch,
scan shift through all 36 chains, equivalence (EQUIVALENT, exit 0), and port
registers at 485.6 / 21.0 ps (mean / spread, SS). ``signoff run
signoff/zdec_eco.toml -j 10 --record``::

    PASS  frozen       7 of 7 items passed
            note: pins: frozen.except allows 554 changes
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 18 ... m_axis_tdata[122] and obstruction ... at 319.981 171.036 um
            fail rules/Metal_Spacing/M6: 36 ... m_axis_tdata[144] and obstruction ... at 319.966 172.368 um
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL zdec_eco (not signed off): 29 passed; failed: routing

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +17.0 / +110.6 / +153.9 ps
   * - hold slack, func, SS / TT / FF
     - +23.0 / +13.2 / +7.7 ps
   * - setup slack, shift, SS; hold, FF
     - +329.1 ps; +7.7 ps
   * - cells added, moved (``eco_cells``)
     - 769, 485: 1,254 against 5,726 (8% of 71,587), 1.75%
   * - cells removed, resized; nets rerouted
     - 873, 1,893; 4,603
   * - clock latency, skew, port skew (SS)
     - 476.0, 18.4, 8.7 ps
   * - IR drop; power
     - 1.23%; 192.6 mW

The routing check's markers lay where the wall pins meet the notch, between
y = 160 and 197 um. Their cause and the cure are given under The notch at the
wall: the stage now guards the free tracks along the wall while it routes.
DRC drew 423 of 2,112 windows once and found no marker outside the rules that
stock blocks break too.

From a clean checkout (commit 8ec66d3)
--------------------------------------

A clean clone of commit 8ec66d3, with an empty build folder, ran ``make
signoff`` once: it rebuilt both levels, the revision and the hand-off views,
and ran the sign-off command with ``--record`` on the lane, the base and the
revision. The lane (27 checks) and the base (29 checks) passed with the same
figures as their recorded runs. The revision's run::

    PASS  frozen       7 of 7 items passed, 348 s
    FAIL  gatesim      22 of 24 items passed, 458 s
            fail final/test=both_resets,seed=7: fails from seed3: BENCH FAIL block f5470029 lane 0 beat 0:
                 error flag 1, expected 0 (at 259.420 ns, clk cycle 273)
            fail final/test=both_resets,seed=12: fails from seed3: BENCH FAIL block c14f6988 lane 0 value 0:
                 got 0000000000000000, expected 3c725c0000000000 (at 253.708 ns, clk cycle 267)
    PASS  slack        36 of 36 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 2319 s
    PASS  ir           2 of 2 items passed, 2336 s
    PASS  routing      6 of 6 items passed, 2664 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL zdec_eco (not signed off): 29 passed; failed: gatesim

``make signoff`` stopped there, so the project's own checks did not run in
that checkout. They were run on the same layouts in the working checkout:
``make eco-checks`` (flow, pin order, notch, wall, scan shift through 36
chains, equivalence EQUIVALENT, port registers 487.0 / 20.7 ps mean / spread
at SS) and ``make eco-flat-timing`` (func SS setup +15.8 ps, FF hold +4.8 ps,
both inside a lane) passed.

.. list-table::
   :header-rows: 1

   * - figure (clean-checkout run of 8ec66d3)
     - value
   * - setup slack, func, SS / TT / FF
     - +17.2 / +104.9 / +148.0 ps
   * - hold slack, func, SS / TT / FF
     - +23.0 / +13.2 / +7.6 ps
   * - setup slack, shift, SS; hold, FF
     - +329.2 ps; +7.6 ps
   * - cells added, moved (``eco_cells``)
     - 750, 502: 1,252 against 5,726 (8% of 71,587), 1.75%
   * - cells removed, resized; nets rerouted
     - 860, 1,877; 4,547
   * - clock latency, skew, port skew (SS)
     - 478.1, 18.4, 8.7 ps
   * - IR drop; power
     - 1.23%; 192.6 mW

The gate-level failure
----------------------

Both failures start from the third random state, and both runs pass from the
other two and from all ones; the base's netlist passes all 24. The failure was
repeated with the command's own bench binary and command line, and traced
with monitors bound into the bench (not committed):

- The first block of the run reaches lane 0 with a header whose MINEXP field
  is 0x4E3, a value that no register write gave; the base's run of the same
  test carries the reset value 0xBCE (-1074). The lane flags the block as an
  error (the second failure, from the same start, is a wrong value).
- The core's settings receiver loaded that word about 3 ns after the core
  left reset (20.9 ns), 60 ns before ``presetn`` was released.
- The word came from the APB side before its reset had acted. ``presetn`` is
  low from power-on, but its synchronizer, like every reset of the design,
  asserts through two plain flip-flops. For the first two ``pclk`` edges the
  APB side's reset is therefore whatever those flip-flops power up with. From
  this random start the second edge (19 ns) saw the reset released, a request
  idle and a send pending, so the settings sender started a handshake and
  loaded ``settings_word`` from the APB registers, which held their power-on
  values too. The core had left reset at 18 ns, saw the request rise, took
  the word and raised ``s_axis_tready``. The APB side's reset acted at the
  third edge and later sent the reset values as an ordinary update, which the
  core applies from the next chunk header, so only the blocks taken before
  then carry the random settings.

This is a weakness of the design, not of the revision: the base has the same
RTL and the same reset synchronizers, and passes only because its random
starts do not meet the window. It needs the core to leave reset before the
APB side's reset has acted, which the bench's power-on reset gives (``rst_n``
released after 16 ``clk`` cycles, ``presetn`` after about six ``pclk``
cycles) and which the interface's Resets section allows ("in any order and
with any overlap").

Tried and not landed: an asynchronous assertion in ``zdec_reset_sync`` (the
domain is in reset as soon as its input falls; release still through two
flip-flops). With it the RTL benches, the four-state bench and the reset
check passed, and the rebuilt base passed the flow, floorplan, scan, SLVT,
equivalence and flat-timing checks. But the base's placement came out different, and
the revision's stage then left the output stream 150 to 210 ps short at SS
(from ``u_collect.u_output_slice`` to the wall pins, and from
``m_axis_tready`` through the base's hold buffers to the slice's enables).
The stage's setup repair reached +22 ps there, and the layout tool took it
back (RSZ-9930) because it cost hold slack at a lane link register,
``u_collect.g_lane[3].u_output_assembler.in_data[9]`` (-3.8 ps), which the
held cells outside the stream cones keep hold repair from mending. Repair
rounds, a free choice of setup moves, hold repair first and rebuilding the
input pin's buffers all ended the same way. The fixed base's own sign-off run
was stopped after its first 13 checks had passed (gatesim, crossings, rtl and
equiv among them) to leave the machine to the clean-checkout CI run. The RTL
freeze was therefore kept then; what followed is in Release 1.0 below.

Release 1.0
-----------

The design fix
~~~~~~~~~~~~~~

Asynchronous assertion in ``zdec_reset_sync`` would have brought back the
second review's case of a reset that reaches synchronous resets at an
arbitrary phase (design review, second review, case 5), so both resets keep
their synchronous assertion. The settings handshake's start, the one
transfer that the APB side begins, is instead gated by ``zdec_start_guard``
(commit a9e3be1): two ``pclk`` flip-flops that ``presetn`` clears
asynchronously and that release two edges after it rises. From the moment
``presetn`` is low, at power-on too, the sender starts no handshake, so no
settings word of its power-on state reaches the core (specification,
Resets, which also gives the one residual case of the guard's own
asynchronous assertion).

The RTL benches at both levels, coverage, the mutation check at both levels,
the four-state bench and the four-state reset check pass on it.

Gate-level runs from further random starts (the command's bench binary and
command line, ``+verilator+rand+reset+2`` with ``+verilator+seed+`` 4 to 103,
``both_resets`` seeds 7 and 12, 200 runs a netlist; a script outside the
repository, not committed):

.. list-table::
   :header-rows: 1

   * - netlist
     - runs that fail
   * - ECO revision of commit 8ec66d3 (no guard)
     - 6 of 200: random starts 13, 15 and 45, both seeds, with the failures
       of the recorded run (error flag on block f5470029, wrong value in
       block c14f6988)
   * - base of commit 50fd053 (guard)
     - 0 of 200
   * - ECO revision of commit 50fd053 (guard)
     - 0 of 200

At RTL, 200 runs in the four-state simulator's two-state mode
(``--two-state=random:1`` to ``100``, both seeds) all passed on the RTL
without the guard too, so no RTL run shows the weakness; only the
gate-level runs do.

The stage on the rebuilt base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the base rebuilt with the first fix (asynchronous assertion, above), the
stage failed as described there. The cause: the stage times on the global
route's estimates, which read the held lane link register's hold at
-3.8 ps, while that base's extraction reads no hold miss (+8.8 ps at FF at
its worst end). The register's data net is held, so hold repair
could not pad it, and setup repair takes back every step that leaves an end
missing hold. Two trials on that base: timing the untouched nets from the
base's SPEF removed the false miss, but the layout tool then took the
parasitics as extracted and repaired setup only a few cells at a time
(-46 ps left at SS by the repair's own count), so it was not kept; opening the held end's data net for
hold repair let setup repair stand (+19.3 ps at SS on the global route).

The stage (``open_hold_misses`` in ``eco/streams.tcl``) now opens the data
nets of held ends whose estimated hold is under the stage's margin, so that
hold repair pads them (the held cells stay as they are), repairs hold before
setup, and also rebuffers the output stream's input pin. On the base with
the start guard five such nets were opened; setup repair stood, and the
stage ended at +25.1 ps (SS) and +174.1 ps (FF) setup, +26.0 and +9.7 ps
hold, with 0 router violations (the stage's own extraction).

From a clean checkout (release 1.0, commit 50fd053)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 50fd053, with an empty build folder, ran ``make
signoff`` once (3 h 18 min, beside other runs): it rebuilt both levels, the
revision and the hand-off views, ran the sign-off command with ``--record`` on
the lane (SIGNOFF PASS, 27 checks), the base (SIGNOFF PASS, 29 checks) and
the revision, and then the project's own checks, which all passed. Its
layouts equal those of the working checkout and of a clean clone's CI run
(equal DEF files). The revision's run::

    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  frozen       7 of 7 items passed, 410 s
            note: pins: frozen.except allows 554 changes
    PASS  crossings    6 of 6 items passed, 1821 s
    PASS  slack        42 of 42 items passed, 2148 s
    PASS  drc          3 of 3 items passed, 2229 s
            note: the deck ran on 423 of the die's 2112 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 5284 s
    PASS  routing      6 of 6 items passed, 5338 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS zdec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (clean-checkout run of 50fd053)
     - value
   * - setup slack, func, SS / TT / FF
     - +32.8 / +128.7 / +172.0 ps
   * - hold slack, func, SS / TT / FF
     - +26.2 / +15.8 / +9.6 ps
   * - setup slack, shift, SS; hold, FF
     - +339.5 ps; +9.6 ps
   * - cells added, moved (``eco_cells``)
     - 699, 493: 1,192 against 5,600 (8% of 70,003), 1.70%
   * - cells removed, resized; nets rerouted
     - 707, 2,089; 4,770
   * - clock latency, skew, port skew (SS)
     - 491.2, 23.5, 12.2 ps
   * - IR drop (VDD / VSS); power
     - 1.23% / 1.17%; 192.6 mW
   * - project's checks (same run)
     - ``make eco-checks``: flow, pin order (1,228 pins), notch (0 wire
       points), wall (0 markers), scan shift through 36 chains, equivalence
       EQUIVALENT; port registers 503.6 / 27.3 ps (mean / spread) at SS,
       340.7 / 11.7 ps at FF
   * - flat timing (``make eco-flat-timing``)
     - func setup +29.4 ps at SS (a path of the top), hold +4.8 ps at FF
       (inside a lane); links +242.5 / +11.2 ps
