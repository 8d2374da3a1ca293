# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The engine ships in three revisions of the base top:
the base; an ECO revision with the output stream on the notch's west wall and
longer stream budgets; and `zdec_meco`, a metal-only revision made from the
base's spare cells, which adds `STATUS.STOPPED`. A speed grade of the base
runs the core clock at 1.2 GHz (833 ps) with the same RTL, outline, pins and
targets, built from constraints and layout settings of its own. Every level
of both grades carries spare cells and decap.

Releases: 1.0 is commit 50fd053 (lane, base, ECO revision); 1.1 is commit
4831209 (adds the 1.2 GHz grade); 1.2 is commit 7f8ea0c (adds spare cells
and decap at every level, and `zdec_meco`). After release 1.2 the settings
word's load enable lost the start guard (commit 8b01ac2, Closed and open),
every top was laid out again, and all six levels were signed off again
(Targets and results).

![routed top](doc/images/zdec_routed_small.png)

The picture shows the routed base of commit 41ba2d0, drawn by `make
route-images`; `doc/images/` holds it
at full size (`zdec_routed.png`), the routed lane (`zdec_lane_routed.png`)
and the routed lane of the 1.2 GHz grade (`zdec_lane_1200_routed.png`),
whose tile-bank channels are wider.

The specification is in `doc/` (the specification, the interface, the design
review and the integration notes), the RTL in `rtl/`, the testbench in `tb/`,
the reference model in `model/`, the constraints in `constraints/`, the pin
orders in `pins/`, the layout scripts in `flow/`, the ECO stages in `eco/`,
the sign-off configuration in `signoff/`, and the run records in `runs/`. The
metal-only revision's RTL change and bench runs are patches in `eco/meco/`,
which `make meco-src` applies to a copy of `rtl/` and `tb/`.

## Targets and results

Every column comes from the sign-off runs of the layouts of commit 41ba2d0
(6f39b2b for the notch revision, 9f1ba24 for `zdec_meco`), each with
`--record` into `runs/signoff.csv`, run by hand in one checkout with the own
checks after them (`runs/mended_tops.rst`). The lanes' layouts are release
1.2's, byte for byte, and their figures did not move. The records of earlier
releases keep their own figures (`runs/signoff_zdec_lane.rst`,
`runs/signoff_zdec.rst`, `runs/eco.rst`, `runs/grade_1200.rst`,
`runs/spares_decap.rst`); `runs/meco.rst` gives the metal-only revision. The
RTL was last changed at commit 8b01ac2.

| target | specification | lane | base | ECO revision | metal-only revision | lane, 1.2 GHz | base, 1.2 GHz | run |
|---|---|---|---|---|---|---|---|---|
| setup, functional mode (SS / TT / FF) | 952 ps (1.2 GHz grade: 833 ps) with 5% OCV and 30 ps uncertainty | +35.7 / +215.0 / +260.6 ps | +104.2 / +236.5 / +296.5 ps | +18.4 / +110.8 / +156.7 ps | +104.1 / +236.5 / +296.4 ps | +35.9 / +170.0 / +214.9 ps | +47.9 / +165.8 / +215.3 ps | sign-off |
| hold, functional mode (SS / TT / FF) | no violation, 8 ps uncertainty | +23.1 / +13.1 / +6.3 ps | +20.1 / +10.9 / +5.8 ps | +28.7 / +19.1 / +10.5 ps | +20.1 / +10.9 / +5.8 ps | +19.6 / +10.3 / +5.5 ps | +22.3 / +13.3 / +7.2 ps | sign-off |
| scan shift, setup at SS / hold at FF | 10 ns | +5,207.4 / +6.3 ps | +344.9 / +5.8 ps | +344.6 / +10.5 ps | +252.2 / +5.8 ps | +5,215.6 / +5.5 ps | +481.8 / +7.2 ps | sign-off |
| flat timing, top with every lane | as above | | func setup +29.0 ps at SS (inside a lane) and hold +5.9 ps at FF (a path of the top); links +216.9 / +11.9 ps | func setup +21.6 ps at SS (a path of the top) and hold +6.4 ps at FF (inside a lane); links +187.5 / +12.4 ps | func setup +29.0 ps at SS (inside a lane) and hold +5.9 ps at FF (a path of the top); links +194.2 / +11.9 ps | | func setup +29.9 ps at SS (inside a lane) and hold +4.3 ps at FF (a lane link); links +146.6 / +4.3 ps | `make flat-timing`, `make eco-flat-timing`, `make meco-flat-timing` |
| port budgets | base: input stream 360 ps, output stream 380 ps; ECO: 480 and 520 ps; lane links 55% of the period | 524 ps a link port | met at every corner | 480 and 520 ps met at every corner | the base's, met at every corner | 458 ps a link port | 360 and 380 ps met at every corner | sign-off |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload), the same on every revision's netlist | | | 115 | 115 cycles a block | | sign-off bench and gatesim |
| lanes | 5 to 8 | 8 | | | | 8 | | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 26,523 a lane | 71,364 of the top's own; 283,548 in all | 71,825 | 71,364 | 26,848 a lane | 72,240 of the top's own; 287,024 in all | sign-off `placed_cells` |
| spare cells (islands / cells / area) | a derived mix beside every unit and on a grid (specification, Spare cells and decap) | 17 / 238 / 30.2 um2 | 27 / 378 / 48.0 um2 | the base's | the base's, 19 gates and 3 flops used | 15 / 210 / 26.7 um2 | 27 / 378 / 48.0 um2 | `make spare-check` |
| decap (cells / area / estimated capacitance; no Liberty view, so absent from power and IR) | sized from the switched charge a cycle | 9,431 / 1,526 um2 / 16.96 pF | 37,993 / 7,346 um2 / 84.54 pF | the base's, less the cells beside its stream cones | the base's | 9,482 / 1,589 um2 / 17.79 pF | 38,178 / 7,311 um2 / 83.99 pF | flow reports (`reports/decap.txt`) |
| partition utilization | 60% (cells, taps and macros over the core) | 60.73% routed, 59.60% placed | 62.99% of the top's core, placed | | the base's | 60.90% routed, 59.48% placed | 63.26% of the top's core, placed | lane sign-off, `make floorplan-check` |
| channels between partitions | at most 12 um | | 11.66 um at most | | | | 11.77 um at most | `make floorplan-check` |
| SLVT share | at most 28% | 4.81% | 3.35%; 4.45% of the whole design | | | 14.61% | 7.35%; 12.78% of the whole design | `make vt-share` |
| static IR drop | 2% a rail over both levels (top 1.5%, lane 0.5%) | 0.298% VDD, 0.296% VSS | 1.234% VDD, 1.169% VSS; summed with the lane at most 1.458% VDD and 1.465% VSS | 1.234% VDD, 1.169% VSS | 1.234% VDD, 1.169% VSS | 0.292% VDD, 0.306% VSS | 1.431% VDD, 1.122% VSS; summed with the lane at most 1.580% VDD and 1.420% VSS | sign-off, `make ir-sum` |
| clock at the top's registers (SS) | port registers within 30 ps of the mean | 187.3 ps latency, 11.8 ps skew, 7.2 ps port skew | 462.9 ps latency, 26.1 ps skew, 11.7 ps port skew | 468.4 ps latency, 26.8 ps skew, 12.3 ps port skew | 462.9 ps latency, 26.1 ps skew, 11.7 ps port skew | 201.0 ps latency, 20.2 ps skew, 8.2 ps port skew | 488.4 ps latency, 24.4 ps skew, 11.3 ps port skew | sign-off, `runs/top_clock.rst` |
| lane clock lead | each lane pin leads the top's registers by the lane's insertion delay (174.5 ps at SS; 1.2 GHz grade 189.6 ps) | | within -13.6 to +0.6 ps at SS, -11.0 to +9.5 ps at FF | | the base's | | within -10.1 to +2.6 ps at SS, -8.8 to +10.1 ps at FF | `make port-clocks` |
| power on the workload (TT) | none | 19.58 mW | 191.6 mW | 193.1 mW | 191.6 mW | 22.81 mW | 222.4 mW | sign-off |
| outline | L in a 2:1 rectangle, NE quarter left out, die area at most 204,800 um2 | 87.696 x 122.85 um | 640 x 320 um less the notch, 153,600 um2 (204,800 um2 bounding) | the same | the same | 88.020 x 122.85 um | the same L | sign-off `goals`, specification (Floorplan, 1.2 GHz grade) |
| ECO count | notch revision: at most 8% of the base top's cells added or moved (5,600); metal-only revision: no cell added, removed, resized or moved | | | 1,241 added and 851 moved, 2,092 (sign-off `frozen`; it also counts 780 removed, 1,662 resized and 5,934 nets rerouted) | 3 added and 3 removed (the three spare flops renamed to their RTL registers), 0 resized, 0 moved; 48 nets rerouted | | no ECO on this grade | sign-off `frozen`, `goals` |
| DRC windows drawn | every window | 79 of 117 (sign-off draw and seeds 2 to 5) | 623 of the 1,600 inside the outline (sign-off draw and seeds 2 and 3) | 381 of the 1,600 inside the outline | 380 of the 1,600 inside the outline | 36 of 117 | 378 of the 1,600 inside the outline | sign-off draws and seeds, `runs/drc_windows.rst` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | `runs/mended_tops.rst`, `runs/meco.rst` |

`signoff/pending` is empty: no check is waived, and no limit misstates the
requirements.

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
every scan chain at gate level, counts the SLVT share, proves each routed
netlist equal to its RTL, and runs the settings start against a fall of
`presetn` on the RTL (`make start-edge-rtl`) and on the routed top at gate
level with its extracted delays (`make start-edge`). Last, it makes the ECO
revision on the routed base and runs the same checks on it (`make
eco-checks`: flow, pin order, notch, the router's check along the notch
wall, scan shift, port clocks, equivalence, settings start). The 1.2 GHz grade runs beside it in a make of its own
(`make ci-1200`): synthesis, layout to GDS, the early checks, and the same
floorplan, flow, port-clock, scan, SLVT and equivalence checks on its
levels. The metal-only revision runs in two places: its bench, coverage,
mutants and four-state runs on the patched sources beside both (`make
ci-meco`), and, after the base's layout, its stage and checks (`make
meco-checks`: the early checks, flow, pin order, spares, scan shift through
every chain, port clocks, equivalence with the patched RTL and the settings
start). Every level's
spares are held to their record after each stage (`make spare-check`), and
`make spare-check-fails` shows that check failing on a damaged copy. `.ci/run`
installs the packages it needs and calls `make ci`.

`make signoff` runs both grades side by side. `make signoff-base` rebuilds
every level and both revisions to GDS and the hand-off views (`make
handoff`, `make handoff-eco` and `make handoff-meco`: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDC), runs the sign-off command on the lane, the
base and the ECO revision, and then the project's own checks: flow check, port clocks,
floorplan, scan shift, SLVT share, four-state reset check, settings start,
flat timing (`make flat-timing`), the summed IR drop (`make ir-sum`), and the ECO revision's
checks and flat timing (`make eco-checks`, `make eco-flat-timing`). The
metal-only revision's sign-off run and checks (`make meco-checks`, `make
meco-flat-timing`) follow the grade's part; they wait for a stamp that the base's part
leaves once all of it has passed (`make signoff` clears it first), so that
they run alone, and fail if that part failed or the stamp has not come
within eight hours. Release 1.2's commit started them once the base lane was
signed off, and in its release run two top sign-off runs beside the base's
own checks ran out of memory (Closed and open). `make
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
`zdec_1200`, and every own check of both grades passed. Release 1.2:
commit 7f8ea0c, which adds spare cells and decap at every level and the
metal-only revision `zdec_meco`; its clean checkout gave SIGNOFF PASS at all
six levels (below). RTL freeze: the RTL was frozen at commit bd66de5 and has
changed twice since, each time for a fault that only a gate-level view
shows: commit a9e3be1 added the settings handshake's start guard (the
power-on weakness below), and commit 8b01ac2 took the guard out of the
settings word's load enable (the settings start at an APB reset, below). The
1.2 GHz grade needed no RTL change. The outline is fixed with it (specification, Floorplan) and is a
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
- The settings start at an APB reset (`runs/start_edge.rst`,
  `runs/mended_tops.rst`). The start guard's output, which `presetn` clears
  without a clock, was part of the load enable of the 13 settings word
  flip-flops, so a fall of `presetn` inside the setup and hold window of a
  start edge could set the request while only some word bits loaded, and the
  core took a word that nobody wrote until the reset values arrived. The
  word now loads whenever a handshake is due and none is open, and the guard
  reaches only the request, the pending flag and the write state, which the
  synchronized reset sets two edges later (specification, Resets). `make
  start-edge` steps the fall across the start edge at 0.5 ps on a routed top
  at gate level with its extracted delays: on release 1.2's top the core
  loaded words never written in 184 of 235 steps at SS and 96 of 133 at FF;
  every mended top (base, ECO revision, `zdec_meco`, 1.2 GHz) passes at SS,
  and the base at FF too. The lanes hold none of this logic and are
  unchanged (routed DEFs byte for byte those of release 1.2). Every top was
  laid out again from the RTL, so no ECO stage or patch was made obsolete.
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

- Spare cells and decap at every level of both grades
  (`runs/spares_decap.rst`): islands of 14 cells beside every unit of the top
  and on a grid over every level, placed by query after global placement and
  fixed after legalization, off the scan chains, each with tie cells of its
  own; a check of every spare after each stage (`make spare-check`, seen to
  fail on a damaged copy with `make spare-check-fails`); decap sized from each
  level's switched charge a cycle. On the way the base lane came to route
  from M2 up (its first run with spares failed DRC on one V0.M1.AUX.3 marker
  of a router M1 wire), tie nets were renamed so that the parasitics and
  netlist readers take them, and the notch revision's repairs were changed to
  close on the new base.
- The metal-only revision `zdec_meco` (`runs/meco.rst`): `STATUS.STOPPED`
  specified first (interface, Stopping the input; integration notes,
  Stopping and draining; review findings 16 to 25), the RTL change and six
  new bench sequences as patches that pass bench, coverage and mutants (30 of
  30), and a stage on the routed base that builds the change from 19 spare
  gates and 3 spare flops, stitches the new core flop into the nearest `clk`
  chain (5,410 flops) and wires only the changed nets (48 on the mended
  base), holding every other wire. It finds the base's STATUS read decode by
  evaluating the base's gates over every address, since synthesis names
  that gate anew for each base. The sign-off command's `frozen` check finds no cell added, removed,
  resized or moved beyond the three renamed spare flops. Its netlist is
  proved equal to the patched RTL by the project's step and by the sign-off
  command.
- Release 1.2 (commit 7f8ea0c). A clean clone with an empty build folder ran
  `make signoff`. It built every level and revision (the build stages took
  14 minutes) and gave SIGNOFF PASS for `zdec_lane` (27 checks), `zdec` (29),
  `zdec_eco` (30) and `zdec_lane_1200` (27), each with `--record`; the
  base's own checks and the ECO revision's checks all passed. The OOM killer
  ended its `zdec_1200` run, because a third top sign-off run, of the
  working checkout, had been started beside the release run's two, and that
  make then ended with error 2 after the base's part. In the same checkout,
  on the layouts that it had built, the grade's part was then run by hand
  with the commands of `make signoff-1200`: `zdec_lane_1200` again (SIGNOFF
  PASS, 27, the same figures) and `zdec_1200` (SIGNOFF PASS, 29), with the
  grade's own checks after it (flow, port clocks, floorplan and pin order,
  scan shift, SLVT share, spares, four-state reset check, flat timing,
  summed IR drop: all passed). `zdec_meco`'s sign-off, first started beside
  `zdec_1200`'s and the base's own checks, was ended by the OOM killer too;
  run again with only the grade's own checks beside it, it gave
  SIGNOFF PASS (30 checks). `make meco-checks meco-flat-timing` passed beside the
  end of that run (early checks, flow, pin order, spares, scan shift through
  all 36 chains with chain 32 at 5,410 flops, port clocks, equivalence,
  flat timing). `runs/signoff.csv` holds the figures that these runs
  recorded. The routed DEFs are byte for byte those of the working tree of
  commit 3ee9747 (sha256 lane 20b6854c, base 4bc6f086, ECO revision
  c5384861, metal-only revision 542663da, 1.2 GHz lane 8ba0c662, 1.2 GHz
  top e73a93a7). The first attempt at this run, on commit f3ddcfa, found
  that `make signoff` started `zdec_meco`'s sign-off without its patched
  sources and synthesized netlist; 7f8ea0c builds both first.

Open:

- The grade's top keeps only 0.069 points of its 1.5% IR share (1.4309% on
  VDD on the layouts of commit 41ba2d0, as in release 1.2).
- `make signoff` of release 1.2's commit starts `zdec_meco`'s sign-off as
  soon as the base lane is signed off, so that three top sign-off runs, or
  two beside the base's own checks, can share the machine's 47 GB; in the
  release run the OOM killer ended such runs, which were then run again by
  hand (Closed and open). Later commits start it only once the base's whole
  part has passed; no whole `make signoff` of such a commit has run yet. The
  mended layouts of commit 41ba2d0 were signed off by the same sign-off
  commands and own checks, run by hand in one checkout, two top runs at a
  time (`runs/mended_tops.rst`).
- The top's timing moves with every change of its inputs. The mended RTL
  took the base top's flow setup at SS from +66.5 to +99.1 ps, stopped the
  1.2 GHz top's clock tree stage on a lane 17.8 ps off its goal, and then
  left that top 7.6 ps short on the input stream until its repairs kept a
  wider setup margin (`runs/mended_tops.rst`); in release 1.2 the notch
  revision on a new base had first missed by 12.5 ps.
- DRC is sampled (all draws passed): the lane 79 of 117 windows over its
  sign-off draw and seeds 2 to 5, the base 623 of the 1,600 windows inside
  the outline over its sign-off draw and seeds 2 and 3, and the notch
  revision, `zdec_meco`, the 1.2 GHz lane and the 1.2 GHz top only their
  sign-off draws (381, 380, 36 of 117 and 378). The draws of releases 1.0
  and 1.1 no longer cover the layouts handed over (`runs/drc_windows.rst`,
  window lists in `runs/drc_windows/`).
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
- `make start-edge` runs one corner at a time with the SDF's late delays and
  timing checks off, so each flip-flop takes its D as it stands at its own
  clock pin; metastability, TT, the early delays and the SDC's derates are
  not simulated, and only one pair of `MINEXP` words is written
  (`runs/start_edge.rst`, Not covered).
- The sign-off command's mutation check draws a mutant that leaves the start
  guard's second flip-flop without its reset (survivor 29 of 30 on the base
  and the 1.2 GHz top; the check passes at 29 of 30). The sign-off bench,
  held as released, does not tell it apart, since the interface lets a write
  met by an APB reset reach the core whole; `make start-edge-rtl` catches it.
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
- The lanes lead the top's registers by their insertion delay only to
  within -13.6 to +0.6 ps at SS on the base and -10.1 to +2.6 ps on the
  1.2 GHz top, against the lane insertion that `make port-clocks` measures
  (174.5 and 189.6 ps), since the register root is fed from the tap near the
  hub (`runs/top_clock.rst`). Timing passes with it, flat too.
- The design holds 283,548 cells (287,024 in the 1.2 GHz grade) against the
  planned 310,000, spares counted, after the repair buffers were cut back.
- Hold at FF stays thin: +6.3 ps in the lane, +5.5 ps in the grade's lane
  and +5.8 ps at the base top (sign-off), and in flat timing +5.9 ps on the
  base and on the metal-only revision (a path of the top) and +4.3 ps on the
  1.2 GHz top (a lane link). The notch revision's input stream needed four
  times the base's hold margin to keep flat hold positive
  (`runs/mended_tops.rst`).
- The metal-only revision's bench runs its six new sequences in two runs and
  leaves out the second seeds of `core_reset` and `both_resets`, because the
  sign-off command allows 12 runs a design; those seeds still run on the
  base, whose reset logic the patch leaves as it is.
- No bench run covers a stray beat without `tlast` after a core reset, after
  which `STOP` waits for the next `tlast` (review finding 21); the interface
  document states it.
