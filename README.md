# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The engine ships in two revisions: the base, and an
ECO revision with the output stream on the notch's west wall and longer
stream budgets. The lane and the base are signed off (SIGNOFF PASS); the ECO
revision is not: its gate-level runs found a power-on weakness of the design
(see Closed and open), and release 1.0 is not declared.

![routed top](doc/images/zdec_routed_small.png)

The picture shows the routed base; `doc/images/` holds it at full size
(`zdec_routed.png`) and the routed lane (`zdec_lane_routed.png`).

The specification is in `doc/` (the specification, the interface, the design
review and the integration notes), the RTL in `rtl/`, the testbench in `tb/`,
the reference model in `model/`, the constraints in `constraints/`, the pin
orders in `pins/`, the layout scripts in `flow/`, the ECO stage in `eco/`, the
sign-off configuration in `signoff/`, and the run records in `runs/`.

## Targets and results

Figures come from the runs in the last column, which are recorded in
`runs/` (RTL unchanged since bd66de5). The lane's and the base's come from
their recorded runs on the layouts of commit d441cfd; a clean checkout of
commit 8ec66d3 ran `make signoff` in one go and its sign-off runs of the lane
and the base gave the same figures. The ECO revision's come from that
clean-checkout run of 8ec66d3, and its own checks (`make eco-checks`, `make
eco-flat-timing`) from the same layouts in the working checkout, because
`make signoff` stopped at the revision's failing run (`runs/eco.rst`).

| target | specification | lane | base | ECO revision | run |
|---|---|---|---|---|---|
| setup, functional mode (SS / TT / FF) | 952 ps with 5% OCV and 30 ps uncertainty | +37.0 / +222.0 / +264.7 ps | +98.3 / +233.4 / +291.1 ps | +17.2 / +104.9 / +148.0 ps | sign-off |
| hold, functional mode (SS / TT / FF) | no violation, 8 ps uncertainty | +25.0 / +14.3 / +4.7 ps | +23.1 / +13.1 / +7.6 ps | +23.0 / +13.2 / +7.6 ps | sign-off |
| scan shift, setup at SS / hold at FF | 10 ns | +5,220.1 / +4.7 ps | +329.4 / +7.6 ps | +329.2 / +7.6 ps | sign-off |
| flat timing, top with every lane | as above | | func setup +29.6 ps at SS and hold +4.8 ps at FF, both inside a lane; links +243.4 / +10.3 ps | func setup +15.8 ps at SS (a stream path of the top), hold +4.8 ps at FF (inside a lane); links +238.3 / +10.8 ps | `make flat-timing`, `make eco-flat-timing` |
| port budgets | base: input stream 360 ps, output stream 380 ps; ECO: 480 and 520 ps | 524 ps a link port | met at every corner | 480 and 520 ps met at every corner | sign-off |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload), the same on the ECO's netlist | | | sign-off bench and gatesim |
| lanes | 5 to 8 | 8 | | | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 26,224 a lane | 71,587 of the top's own; 281,379 in all | 71,477 | sign-off `placed_cells` |
| partition utilization | 60% (cells, taps and macros over the core) | 60.40% routed, 59.25% placed | | | lane sign-off, `make floorplan-check` |
| channels between partitions | at most 12 um | | 11.66 um at most | | `make floorplan-check` |
| SLVT share | at most 28% | 6.40% | 3.00%; 5.53% of the whole design | | `make vt-share` |
| static IR drop | 2% a rail over both levels (top 1.5%, lane 0.5%) | 0.30% | 1.23% VDD, 1.17% VSS; summed with the lane at most 1.46% a rail | 1.23% VDD | sign-off, `make ir-sum` |
| clock at the top's registers (SS) | port registers within 30 ps of the mean | 183.1 ps latency, 24.0 ps skew, 9.4 ps port skew | 469.6 ps latency (554.0 before), 15.6 ps skew, 7.3 ps port skew | 478.1 ps latency, 18.4 ps skew, 8.7 ps port skew | sign-off, `runs/top_clock.rst` |
| lane clock lead | each lane pin leads the top's registers by the lane's insertion delay (166.1 ps at SS) | | within -5.4 to +1.4 ps at SS, -4.1 to +9.7 ps at FF | | `make port-clocks` |
| power on the workload (TT) | none | 19.57 mW | 191.4 mW | 192.6 mW | sign-off |
| outline | L in a 2:1 rectangle, NE quarter left out, die area at most 204,800 um2 | 87.696 x 122.85 um | 640 x 320 um less the notch, 153,600 um2 (204,800 um2 bounding) | the same | sign-off `goals`, specification (Floorplan) |
| ECO count | at most 8% of the base top's 71,587 cells added or moved (5,726) | | | 750 added and 502 moved, 1,252 (1.75%) | ECO sign-off `frozen`, `goals` |
| DRC windows drawn | every window | 99 of 117 in 24 draws | 716 of the 1,600 inside the outline in four draws | 423 of 2,112 in one draw | `runs/drc_windows.rst` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: gatesim, 2 of 24 runs from one random start (a power-on weakness of the design, below); routing and the other 28 checks pass | `runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst`, `runs/eco.rst` |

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
equivalence). `.ci/run` installs the packages it
needs and calls it.

`make signoff` rebuilds every level and the ECO revision to GDS and the
hand-off views (`make handoff` and `make handoff-eco`: GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and SDC), runs the sign-off command on the lane,
the base and the ECO revision, and then the project's own checks: flow check,
port clocks, floorplan, scan shift, SLVT share, four-state reset check, flat
timing (`make flat-timing`), the summed IR drop (`make ir-sum`), and the ECO
revision's checks and flat timing (`make eco-checks`, `make eco-flat-timing`). `make drc-seeds` draws further DRC windows with other
seeds, and `make drc-windows` counts the windows that all draws have covered.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only `SIGNOFF PASS` counts |
| synthesis, layout, simulation and equivalence tools | see `tools/README.rst` |
| Verilator, OpenROAD, KLayout, ImageMagick | bench runs inside sign-off, pictures, the GDS merge, the README's picture |
| Python 3 with the ZFP library's Python module (Debian's `python3-zfpy`) | the reference model's check |

## Closed and open

RTL freeze: the RTL is frozen at commit bd66de5, its last change. No run of
this pass called for an RTL change. The outline is fixed with it
(specification, Floorplan) and is a goal of the locked limits.

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  and the reference model, bit-exact against the ZFP library on 3,216 blocks.
- Full RTL at eight lanes and 40 SRAMs. The testbench's twelve runs pass on
  the RTL at both levels, in the four-state simulator with the RTL's
  assertions, and on the routed netlists of the lane, the base and the ECO
  revision from random starts and from all ones. Coverage and the mutation
  check pass at both levels.
- The lane: SIGNOFF PASS at 60.40% utilization, recorded
  (`runs/signoff_zdec_lane.rst`).
- The base top: SIGNOFF PASS, recorded (`runs/signoff_zdec.rst`). Its IR drop
  passes the command's own check since the lanes got M6 straps of their own
  (`runs/top_grid.rst`); the former `tool:` row is gone and `signoff/pending`
  is empty.
- The top's clock was re-planned (`runs/top_clock.rst`): latency at its
  registers 469.6 ps at SS against 554.0, and every lane leads them by its
  own insertion delay within a few ps on extracted wires.
- The top's repair growth was traced and cut (`runs/top_repair.rst`): 71,587
  cells against 84,620, with the rows cut out of the lane channels and the
  layout tool's crosstalk cures off.
- Pins of both revisions come from pin-order files (`pins/`), which the flow
  places and the floorplan check holds each layout to.
- The ECO revision is a stage on the routed base (`make eco`,
  `runs/eco.rst`): the output stream on the notch's west wall and the
  budgets of 480 and 520 ps, with the lanes, their places and the clock tree
  frozen. Its netlist runs the bench with the same cycle counts (from all
  ones and from two of the three random starts; see Open for the third),
  shifts through all 36 chains and is proved equal to the RTL.
- The ECO revision's spacing markers at the wall: the first sign-off run of the
  revision (recorded, layout of d441cfd) failed routing with 18 M4 and 36 M6
  markers, wires ending 39 nm from the notch's obstruction where the wide
  spacing is 72 nm. The stage now guards the free tracks along the wall while
  it routes, `make eco-wall-check` runs the router's checker along the wall
  on the written DEF (54 markers on the old layout, 0 now), and sign-off's
  routing check passes.
- The project's own checks pass on both revisions: flow, floorplan and
  pin-order checks, scan shift through every chain, SLVT share, port clocks,
  the four-state reset check (which now holds every reset register to a known
  value), flat timing of both revisions, the summed IR drop, and equivalence.
- Hand-off views of both revisions: `make handoff` and `make handoff-eco`,
  with the abstract's obstructions cut to the L and to M1 to M7.

Open:

- The ECO revision is not signed off. The clean-checkout run of commit
  8ec66d3 (recorded) passes 29 checks, routing, frozen, equivalence, timing
  at every corner and the ECO count among them, and fails `gatesim`: two of
  the 24 gate-level runs (`both_resets`, seeds 7 and 12) fail from the third
  random start. The trace (`runs/eco.rst`, The gate-level failure) shows a
  weakness of the design, not of the revision: each reset asserts through
  two plain flip-flops, so for the first two `pclk` edges after power-on the
  APB side runs on its power-on state. From that start it sent a settings
  handshake with a random word, which the core, already out of reset, took as
  its settings before `presetn` was released; the first blocks then decoded
  with a random MINEXP. The base has the same RTL and passes only because its
  random starts miss the window. A fix with asynchronous assertion in
  `zdec_reset_sync` passed the RTL benches and the rebuilt base's own checks,
  but moved the base's placement, and on that base the ECO stage's setup repair
  (+22 ps) was taken back by the layout tool for a hold miss at a lane link
  register that the stage holds, leaving the output stream 150 to 210 ps
  short at SS. It was not landed: the RTL freeze stands and the weakness
  stays open in both revisions.
- Release 1.0 is not declared. A clean checkout of 8ec66d3 ran `make signoff`
  in one go (build and hand-off views about 15 minutes, lane sign-off 9,
  base 41, revision 45): the lane and the base passed with their recorded
  figures, and the revision failed as above, so the project's own checks at
  the end of `make signoff` did not run there.
- DRC is sampled. The lane's 24 draws covered 99 of its 117 windows; the 18
  never drawn lie at its edges, 12 of them mostly over the SRAMs, which have
  no layout. The base top's four draws (its sign-off run and seeds 1 to 3,
  47 to 73 minutes each) covered 716 of the 1,600 windows inside the outline
  (44.8%), with no marker outside the rules that stock blocks break too; the revision was drawn once (`runs/drc_windows.rst`).
- Two mutants of the lane survive (`rtl/lane/zdec_lane_front.sv` lines 90 and
  91, the guard on taking the next block's header during the first readout
  row). Without the guard the next header is taken in the first readout
  cycle, but the first row always loads in that same cycle, so the trailer
  still reads the held block index; the inverted guard only holds the next
  header back during rows 1 to 15, while plane writes are held off anyway. No
  output or cycle count changes (115 cycles a block either way), and no test
  tells either mutant apart.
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
- The top's registers are clocked about 15 ps later than the farthest lane
  allows, since the register root is fed from the tap near the hub. On the
  base's placement the balanced lane leads took about 1,700 more hold buffers
  at the tree stage than the old, late lanes did (`runs/top_clock.rst`).
- The design holds 281,379 cells against the planned 310,000, after the repair
  buffers were cut back; the logic is unchanged.
- Hold at FF stays thin: +4.7 ps in the lane and +7.6 ps at the top, +4.8 ps
  inside a lane in flat timing.

