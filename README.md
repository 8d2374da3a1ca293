# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The engine ships in two revisions: the base, and an
ECO revision with the output stream on the notch's west wall and longer
stream budgets. A speed grade of the base runs the core clock at 1.2 GHz
(833 ps) with the same RTL, outline, pins and targets, built from
constraints and layout settings of its own. Release 1.0 is commit 50fd053.
Release 1.1, which adds the grade, is commit 4831209: a clean checkout of it
ran `make signoff` once and gave SIGNOFF PASS at all five levels, with every
own check passing (Closed and open). Release 1.2, in work and not yet
declared, puts spare cells and decap into every level of both grades and adds
a third revision of the base top, `zdec_meco`, made in metal alone from those
spares, which adds `STATUS.STOPPED`.

![routed top](doc/images/zdec_routed_small.png)

The picture shows the routed base with spares and decap (working tree of commit 3ee9747); `doc/images/` holds it at full size
(`zdec_routed.png`), the routed lane (`zdec_lane_routed.png`) and the routed
lane of the 1.2 GHz grade (`zdec_lane_1200_routed.png`), whose tile-bank
channels are wider.

The specification is in `doc/` (the specification, the interface, the design
review and the integration notes), the RTL in `rtl/`, the testbench in `tb/`,
the reference model in `model/`, the constraints in `constraints/`, the pin
orders in `pins/`, the layout scripts in `flow/`, the ECO stage in `eco/`, the
sign-off configuration in `signoff/`, and the run records in `runs/`. The
metal-only revision's RTL change and bench runs are patches in `eco/meco/`,
which `make meco-src` applies to a copy; `rtl/` and `tb/` stay as released.

## Targets and results

Every column comes from the clean-checkout run of release 1.1 (commit
4831209, `make signoff`, both grades side by side, 223 minutes, exit 0),
which recorded its sign-off figures in `runs/signoff.csv`; the file came out
byte for byte as committed. That run gave the same figures as the
clean-checkout run of release 1.0 (commit 50fd053) for the lane, the base and
the ECO revision (`runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst`,
`runs/eco.rst`), and the same as the clean run of `make signoff-1200` at
commit f4e96cb for the grade (`runs/grade_1200.rst`, Release 1.1). The RTL is
unchanged since commit a9e3be1.

| target | specification | lane | base | ECO revision | lane, 1.2 GHz | base, 1.2 GHz | run |
|---|---|---|---|---|---|---|---|
| setup, functional mode (SS / TT / FF) | 952 ps (1.2 GHz grade: 833 ps) with 5% OCV and 30 ps uncertainty | +37.0 / +222.0 / +264.7 ps | +120.4 / +263.5 / +315.2 ps | +32.8 / +128.7 / +172.0 ps | +33.1 / +168.1 / +211.7 ps | +20.0 / +161.0 / +209.1 ps | sign-off |
| hold, functional mode (SS / TT / FF) | no violation, 8 ps uncertainty | +25.0 / +14.3 / +4.7 ps | +24.3 / +15.5 / +8.6 ps | +26.2 / +15.8 / +9.6 ps | +20.2 / +13.3 / +4.0 ps | +20.4 / +11.4 / +6.8 ps | sign-off |
| scan shift, setup at SS / hold at FF | 10 ns | +5,220.1 / +4.7 ps | +339.5 / +8.6 ps | +339.5 / +9.6 ps | +5,219.2 / +4.0 ps | +476.8 / +6.8 ps | sign-off |
| flat timing, top with every lane | as above | | func setup +29.6 ps at SS and hold +4.8 ps at FF, both inside a lane; links +220.0 / +10.0 ps | func setup +29.4 ps at SS (a path of the top), hold +4.8 ps at FF (inside a lane); links +242.5 / +11.2 ps | | func setup +16.9 ps at SS and hold +7.0 ps at FF, both paths of the top; links +151.1 / +7.6 ps | `make flat-timing`, `make eco-flat-timing` |
| port budgets | base: input stream 360 ps, output stream 380 ps; ECO: 480 and 520 ps; lane links 55% of the period | 524 ps a link port | met at every corner | 480 and 520 ps met at every corner | 458 ps a link port | 360 and 380 ps met at every corner | sign-off |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload), the same on both revisions' netlists | | | 115 cycles a block | | sign-off bench and gatesim |
| lanes | 5 to 8 | 8 | | | 8 | | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 26,224 a lane | 70,003 of the top's own; 279,795 in all | 69,995 | 26,384 a lane | 72,387 of the top's own; 283,459 in all | sign-off `placed_cells` |
| partition utilization | 60% (cells, taps and macros over the core) | 60.40% routed, 59.25% placed | | | 60.57% routed, 59.32% placed | | lane sign-off, `make floorplan-check` |
| channels between partitions | at most 12 um | | 11.66 um at most | | | 11.77 um at most | `make floorplan-check` |
| SLVT share | at most 28% | 6.40% | 2.84%; 5.51% of the whole design | | 12.32% | 5.28%; 10.52% of the whole design | `make vt-share` |
| static IR drop | 2% a rail over both levels (top 1.5%, lane 0.5%) | 0.30% | 1.23% VDD, 1.17% VSS; summed with the lane at most 1.46% a rail | 1.23% VDD, 1.17% VSS | 0.31% | 1.43% VDD, 1.30% VSS; summed with the lane at most 1.58% VDD and 1.61% VSS | sign-off, `make ir-sum` |
| clock at the top's registers (SS) | port registers within 30 ps of the mean | 183.1 ps latency, 24.0 ps skew, 9.4 ps port skew | 483.6 ps latency, 20.8 ps skew, 10.2 ps port skew | 491.2 ps latency, 23.5 ps skew, 12.2 ps port skew | 186.8 ps latency, 15.9 ps skew, 4.8 ps port skew | 489.2 ps latency, 17.6 ps skew, 10.1 ps port skew | sign-off, `runs/top_clock.rst` |
| lane clock lead | each lane pin leads the top's registers by the lane's insertion delay (166.1 ps at SS; 1.2 GHz grade 175.9 ps) | | within -11.9 to +2.4 ps at SS, -11.3 to +9.2 ps at FF | | | within -10.0 to +4.2 ps at SS, -4.3 to +8.8 ps at FF | `make port-clocks` |
| power on the workload (TT) | none | 19.57 mW | 191.4 mW | 192.6 mW | 22.74 mW | 221.4 mW | sign-off |
| outline | L in a 2:1 rectangle, NE quarter left out, die area at most 204,800 um2 | 87.696 x 122.85 um | 640 x 320 um less the notch, 153,600 um2 (204,800 um2 bounding) | the same | 88.020 x 122.85 um | the same L | sign-off `goals`, specification (Floorplan, 1.2 GHz grade) |
| ECO count | at most 8% of the base top's 70,003 cells added or moved (5,600) | | | 699 added and 493 moved, 1,192 (1.70%) | | no ECO on this grade | ECO sign-off `frozen`, `goals` |
| DRC windows drawn | every window | 99 of 117 in 24 draws | 623 of the 1,600 inside the outline in the three draws whose window lists are kept | 513 of the 1,600 inside the outline in its sign-off draw and seed 1 | 36 of 117 in one draw | 377 of the 1,600 inside the outline in one draw | `runs/drc_windows.rst` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | `runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst`, `runs/eco.rst`, `runs/grade_1200.rst` |

`signoff/pending` is empty: no check is waived, and no limit misstates the
requirements.

### Release 1.2 in work

The working tree of commit 3ee9747 rebuilt every level with spare cells and
decap (`runs/spares_decap.rst`) and made the metal-only revision
(`runs/meco.rst`). Sign-off figures come from the sign-off command's runs on
that tree; the base top and both revisions have flow figures only and are not
signed off in it.

| figure | lane | base | ECO revision | metal-only revision | lane, 1.2 GHz | base, 1.2 GHz | run |
|---|---|---|---|---|---|---|---|
| spare islands / cells / area | 17 / 238 / 30.2 um2 | 27 / 378 / 48.0 um2 | the base's | the base's, 22 cells used | 15 / 210 / 26.7 um2 | 27 / 378 / 48.0 um2 | `reports/spares.txt`, spare check |
| decap cells / area (no Liberty view: absent from power and IR) | 9,431 / 1,526 um2 | 38,036 / 7,348 um2 | the base's, less 3,010 cells beside its stream cones | the base's | 9,482 / 1,589 um2 | 38,582 / 7,307 um2 | `reports/decap.txt` |
| utilization placed / routed | 59.60 / 60.73% | 63.01 / 63.48% of the top's core | | the base's | 59.48 / 60.90% | 63.25 / 63.68% | `make floorplan-check` |
| setup func SS / TT / FF | +35.7 / +215.0 / +260.6 ps | +66.5 ps at SS (flow) | +34.9 ps at SS (flow) | +66.3 ps at SS (flow) | +35.9 / +170.0 / +214.9 ps | +48.6 / +163.3 / +212.8 ps | lanes and 1.2 GHz top: sign-off |
| hold func SS / TT / FF | +23.1 / +13.1 / +6.3 ps | +6.9 ps at FF (flow) | +7.6 ps at FF (flow) | +6.9 ps at FF (flow) | +19.6 / +10.3 / +5.5 ps | +21.8 / +13.5 / +7.1 ps | lanes and 1.2 GHz top: sign-off |
| IR drop / power | 0.298% / 19.58 mW | not run | not run | not run | 0.306% / 22.81 mW | 1.431% VDD, 1.122% VSS, summed with the lane at most 1.580% / 1.420%; 222.6 mW | sign-off, `make ir-sum` |
| flat timing | | not run | not run | not run | | func setup +29.9 ps at SS, hold +5.5 ps at FF (inside a lane); links +109.8 / +9.8 ps | `make flat-timing` |
| ECO count | | | 707 added and 833 moved, 1,540 of 5,600 | 0 added, moved or resized (3 renamed), 47 nets wired anew | | | flow reports; meco: sign-off `frozen` |
| sign-off | SIGNOFF PASS (27) | not run | not run | logic, gatesim and frozen pass; the rest not run | SIGNOFF PASS (27) | SIGNOFF PASS (29) | `runs/spares_decap.rst`, `runs/meco.rst` |

## Test command

```
make ci
```

It regenerates the test cases and compares them with the committed ones,
checks the reference model against the ZFP library, runs the sign-off
command's lock, design, bench, coverage and mutation checks on both levels,
the four-state testbench runs and the four-state reset check of the top,
synthesizes, places and routes both levels to GDS, and runs the sign-off
command's early checks on each placed level. It then holds the placed and
routed designs to the floorplan, pin-order and scan targets, fails on any
fault or negative slack of a routed level that `signoff/pending` does not list
(`scripts/check_flow.py`), reports the clock at the port registers, shifts
every scan chain at gate level, counts the SLVT share and proves each routed
netlist equal to its RTL. Last, it makes the ECO revision on the routed base
and runs the same checks on it (`make eco-checks`: flow, pin order, notch,
the router's check along the notch wall, scan shift, port clocks,
equivalence). The 1.2 GHz grade runs beside it in a make of its own
(`make ci-1200`): synthesis, layout to GDS, the early checks, and the same
floorplan, flow, port-clock, scan, SLVT and equivalence checks on its
levels. The metal-only revision runs in two places: its bench, coverage,
mutants and four-state runs on the patched sources beside both (`make
ci-meco`), and, after the base's layout, its stage and checks (`make
meco-checks`: the early checks, flow, pin order, spares, scan shift through
every chain, port clocks and equivalence with the patched RTL). Every level's
spares are held to their record after each stage (`make spare-check`), and
`make spare-check-fails` shows that check failing on a damaged copy. `.ci/run`
installs the packages it needs and calls `make ci`.

`make signoff` runs both grades side by side. `make signoff-base` rebuilds
every level and both revisions to GDS and the hand-off views (`make
handoff`, `make handoff-eco` and `make handoff-meco`: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDC), runs the sign-off command on the lane, the
base and the ECO revision, and then the project's own checks: flow check, port clocks,
floorplan, scan shift, SLVT share, four-state reset check, flat timing (`make
flat-timing`), the summed IR drop (`make ir-sum`), and the ECO revision's
checks and flat timing (`make eco-checks`, `make eco-flat-timing`). The
metal-only revision's sign-off run and checks (`make meco-checks`, `make
meco-flat-timing`) follow the grade's, so that no more than two top runs
share the machine's memory; they wait for a stamp that the base's make
leaves once the revision's layout, patched sources (`make meco-src`) and
synthesized netlist (`make meco-synth`) are built and the base lane is signed
off (`make signoff` clears it first), and fail if any of those failed or the
stamp has not come within six hours. `make
signoff-1200` does the same for the grade's lane and top in
`build/grade_1200` (`signoff/zdec_lane_1200.toml`, `signoff/zdec_1200.toml`),
with the grade's hand-off views in `build/grade_1200/handoff`. Any other
target runs on the grade with `FLOW_GRADE=1200 FLOW_BUILD=build/grade_1200`. `make drc-seeds` draws further DRC windows with other
seeds, and `make drc-windows` counts the windows that all draws have covered.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only `SIGNOFF PASS` counts |
| synthesis, layout, simulation and equivalence tools | see `tools/README.rst` |
| Verilator, OpenROAD, KLayout, ImageMagick | bench runs inside sign-off, pictures, the GDS merge, the README's picture |
| Python 3 with the ZFP library's Python module (Debian's `python3-zfpy`) | the reference model's check |

## Closed and open

Release 1.0: commit 50fd053, both revisions signed off from a clean
checkout (Targets and results). Release 1.1: commit 4831209, which adds the
1.2 GHz grade; a clean checkout of it ran `make signoff` once and gave
SIGNOFF PASS for `zdec_lane`, `zdec`, `zdec_eco`, `zdec_lane_1200` and
`zdec_1200`, and every own check of both grades passed. RTL freeze: the RTL is frozen at commit
a9e3be1, which added the settings handshake's start guard
after the freeze of commit bd66de5, because the ECO revision's gate-level
runs found the power-on weakness below. The 1.2 GHz grade needed no RTL
change. The outline is fixed with it (specification, Floorplan) and is a
goal of the locked limits.

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  and the reference model, bit-exact against the ZFP library on 3,216 blocks.
- Full RTL at eight lanes and 40 SRAMs. The testbench's twelve runs pass on
  the RTL at both levels, in the four-state simulator with the RTL's
  assertions, and on the routed netlists of the lane, the base and the ECO
  revision from three random starts and from all ones. Coverage and the
  mutation check pass at both levels.
- The power-on weakness. Each reset asserts through two plain flip-flops (a
  case of the design review needs synchronous assertion), so for the first
  two `pclk` edges after power-on the APB side ran on its power-on state,
  and from one random start it sent a settings word of that state, which the
  core, already out of reset, took (ECO revision of 8ec66d3: gatesim failed
  2 of 24 runs). `zdec_start_guard`, two `pclk` flip-flops that `presetn`
  clears asynchronously, now holds the handshake's start back while `presetn`
  is low (specification, Resets). Gate-level runs of `both_resets` from 100
  further random starts: 6 of 200 failed on the old revision's netlist, 0 of
  200 on each netlist of release 1.0 (`runs/eco.rst`, Release 1.0). The
  integration notes no longer ask for a reset order at power-on.
- The lane: SIGNOFF PASS at 60.40% utilization, recorded
  (`runs/signoff_zdec_lane.rst`).
- The base top: SIGNOFF PASS, recorded (`runs/signoff_zdec.rst`). Its IR drop
  passes the command's own check (`runs/top_grid.rst`).
- The top's clock was re-planned (`runs/top_clock.rst`), and every lane leads
  the top's registers by about its own insertion delay on extracted wires.
- The top's repair growth was traced and cut (`runs/top_repair.rst`).
- Pins of both revisions come from pin-order files (`pins/`), which the flow
  places and the floorplan check holds each layout to.
- The ECO revision: a stage on the routed base (`make eco`, `runs/eco.rst`)
  with the output stream on the notch's west wall and the budgets of 480 and
  520 ps, the lanes, their places and the clock tree frozen. SIGNOFF PASS,
  recorded. Its netlist runs the bench with the same cycle counts, shifts
  through all 36 chains and is proved equal to the RTL. The stage opens the
  data nets of held ends whose estimated hold is under its margin, because a
  false hold miss on the global route's estimates had made the layout tool
  take back every setup repair on a rebuilt base (`runs/eco.rst`).
- The ECO revision's spacing markers at the wall: the stage guards the free
  tracks along the wall while it routes, and `make eco-wall-check` runs the
  router's checker along the wall on the written DEF (54 markers on an old
  layout, 0 now).
- The project's own checks pass on both revisions: flow, floorplan and
  pin-order checks, scan shift through every chain, SLVT share, port clocks,
  the four-state reset check, flat timing of both revisions, the summed IR
  drop, and equivalence.
- Hand-off views of both revisions: `make handoff` and `make handoff-eco`,
  with the abstract's obstructions cut to the L and to M1 to M7.
- The 1.2 GHz grade (`runs/grade_1200.rst`). Timed unchanged at 833 ps, the
  layouts of release 1.0 missed by 82.0 ps in the lane (585 endpoints, all
  in seven classes of adder and shifter logic after the tile banks, in the
  group test and in the plane builder) and met by 1.4 ps at the top.
  Synthesis and repair against 833 ps, 7.5 um tile-bank channels, the lane
  routed from M2 up (an M1 wire across a pin's via 0 had broken
  V0.M1.AUX.3) and 0.416 um M6 straps over the lanes at the top (the grid
  dropped 1.59% at 0.288 um) close it with the same RTL, outline and pins.
  The lane link budget (458 ps) and the lanes' clock lead (175.9 ps) are
  re-derived in the specification (1.2 GHz grade). CI builds the grade's
  levels beside the base's (`make ci-1200`).
- Release 1.1 (commit 4831209). A clean checkout ran `make signoff` once,
  alone on the machine, in 223 minutes (exit 0): SIGNOFF PASS for
  `zdec_lane` (27 checks), `zdec` (29), `zdec_eco` (30), `zdec_lane_1200`
  (27) and `zdec_1200` (29), each with `--record`, and every own check of
  both grades passed (flow, port clocks, floorplan and pin order, scan
  shift, SLVT share, four-state reset check, flat timing, summed IR drop,
  and the ECO revision's checks and flat timing). Its figures are those of
  Targets and results (`runs/grade_1200.rst`, Release 1.1).

- Release 1.2 so far (working tree of commit 3ee9747,
  `runs/spares_decap.rst`, `runs/meco.rst`): spare islands and decap at every
  level of both grades, with a check of every spare after each stage; both
  lanes SIGNOFF PASS with them (27 checks each) and the 1.2 GHz top too (29),
  the base lane now routed from
  M2 up with no M1 wire (its first run with spares failed DRC on one
  V0.M1.AUX.3 marker of a router M1 wire); the notch revision made again on
  the new base (flow +34.9 ps at SS, 1,540 cells of 5,600); the metal-only
  revision `zdec_meco` specified (interface, Stopping the input; integration
  notes, Stopping and draining; review findings 16 to 25), its RTL patch and
  bench runs passing bench, coverage and mutants (30 of 30), and its stage
  building `STATUS.STOPPED` from 19 spare gates and 3 spare flops with only
  the 47 changed nets wired anew; its netlist is proved equal to the patched
  RTL by the project's step and by the sign-off command (`equiv`, `rtl`), and
  its `frozen`, `crossings`, `structure` and `gatesim` checks pass.

Open:

- Release 1.2 is not declared. The base top and both revisions of release
  1.2 (`zdec`, `zdec_eco`, `zdec_meco`) have not passed a whole sign-off run,
  so their IR drop, summed drop, power, DRC and flat timing with spares and
  decap are not measured; one clean-checkout `make signoff` of all six
  levels is still to run.
- The grade's top keeps only 0.069 points of its 1.5% IR share (1.4309% on
  VDD with spares and decap, 1.426% in release 1.1).
- The top's timing moves with every change of its inputs: the base top's flow
  setup at SS was +81.9 ps with the first lane of this release and +66.5 ps
  with the lane routed from M2, and the notch revision on the second base
  first missed by 12.5 ps before its repairs were changed.
- DRC is sampled. The lane's 24 draws covered 99 of its 117 windows; the 18
  never drawn lie at its edges, 12 of them mostly over the SRAMs, which have
  no layout. On the base of release 1.0 the sign-off draw and seeds 2 and 3
  (all passed) cover 623 of the 1,600 windows inside the outline (38.9%);
  the window files of its seed 1 were lost with a replaced machine, and
  sign-off and seed 1 together had covered 514. The ECO revision was drawn
  twice, in its sign-off run and with seed 1 (both passed), 513 of the
  1,600 windows inside the outline together. The grade's
  lane and top were each drawn once, in their sign-off runs
  (`runs/drc_windows.rst`, window lists in `runs/drc_windows/`).
- Two mutants of the lane survive (`rtl/lane/zdec_lane_front.sv` lines 90 and
  91, the guard on taking the next block's header during the first readout
  row). Without the guard the next header is taken in the first readout
  cycle, but the first row always loads in that same cycle, so the trailer
  still reads the held block index; the inverted guard only holds the next
  header back during rows 1 to 15, while plane writes are held off anyway. No
  output or cycle count changes (115 cycles a block either way), and no test
  tells either mutant apart.
- No RTL run shows the power-on weakness: the same random starts passed on
  the RTL without the guard in the four-state simulator's two-state mode.
  Only gate-level runs from random starts show it, and no directed test puts
  the APB side into the failing power-on state.
- The start guard's own asynchronous assertion can meet a settings start in
  the same `pclk` edge, which may then carry the previous settings word until
  the APB reset that follows sends the reset values (specification, Resets;
  found by reasoning, not by a run).
- The sign-off bench check builds the bench without the RTL's concurrent
  assertions; they run in `make bench-four-state`. The bench enables them once
  the core reset has acted. No assertion of the design is clocked by `pclk`
  today, and enabling such assertions on `presetn` alone would need the bench
  to name a scope inside the design, which the sign-off command's design
  check refuses.
- The four-state reset check reads the reset registers from the RTL in its
  own style (`always_ff` whose first statement tests the reset); a reset
  written another way would be left out of the list.
- The SRAM views are abstract and typical-only, so every figure that rests on
  them (macro area, read time, power) is an estimate.
- The lanes lead the top's registers by their insertion delay only to within -11.9 to +2.4 ps at SS: the farthest lane, g_lane[7], leads by 154.2 ps against 166.1 (`make port-clocks`), since the register root is fed from the tap near the hub (`runs/top_clock.rst`). Timing passes with it, flat too.
- The design holds 279,795 cells against the planned 310,000 in release 1.1
  (spares add 238 a lane and 378 at the top), after the repair buffers were
  cut back; the logic is unchanged.
- Hold at FF stays thin: +6.3 ps in the lane and +5.5 ps in the grade's lane
  with spares and decap (sign-off), +6.9 ps at the base top (flow).
- The metal-only revision's bench runs its six new sequences in two runs and
  leaves out the second seeds of `core_reset` and `both_resets`, because the
  sign-off command allows 12 runs a design; those seeds still run on the
  base, whose reset logic the patch leaves as it is.
- No bench run covers a stray beat without `tlast` after a core reset, after
  which `STOP` waits for the next `tlast` (review finding 21); the interface
  document states it.
