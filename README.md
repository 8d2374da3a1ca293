# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The engine ships in two revisions: the base, and an
ECO revision with the output stream on the notch's west wall and longer
stream budgets. Release 1.0 is commit 50fd053: from a clean checkout of it,
`make signoff` gave SIGNOFF PASS for the lane, the base and the ECO
revision. Later commits change only documents and records.

![routed top](doc/images/zdec_routed_small.png)

The picture shows the routed base; `doc/images/` holds it at full size
(`zdec_routed.png`) and the routed lane (`zdec_lane_routed.png`).

The specification is in `doc/` (the specification, the interface, the design
review and the integration notes), the RTL in `rtl/`, the testbench in `tb/`,
the reference model in `model/`, the constraints in `constraints/`, the pin
orders in `pins/`, the layout scripts in `flow/`, the ECO stage in `eco/`, the
sign-off configuration in `signoff/`, and the run records in `runs/`.

## Targets and results

Figures come from the clean-checkout run of release 1.0: a clean clone of
commit 50fd053, with an empty build folder, ran `make signoff` once. Its
sign-off runs are recorded (`runs/signoff.csv`, `runs/signoff_zdec_lane.rst`,
`runs/signoff_zdec.rst`, `runs/eco.rst`), and the project's own checks in the
same run gave the rest. The lane's figures equal those recorded at commit
d441cfd. The RTL is unchanged since commit
a9e3be1.

| target | specification | lane | base | ECO revision | run |
|---|---|---|---|---|---|
| setup, functional mode (SS / TT / FF) | 952 ps with 5% OCV and 30 ps uncertainty | +37.0 / +222.0 / +264.7 ps | +120.4 / +263.5 / +315.2 ps | +32.8 / +128.7 / +172.0 ps | sign-off |
| hold, functional mode (SS / TT / FF) | no violation, 8 ps uncertainty | +25.0 / +14.3 / +4.7 ps | +24.3 / +15.5 / +8.6 ps | +26.2 / +15.8 / +9.6 ps | sign-off |
| scan shift, setup at SS / hold at FF | 10 ns | +5,220.1 / +4.7 ps | +339.5 / +8.6 ps | +339.5 / +9.6 ps | sign-off |
| flat timing, top with every lane | as above | | func setup +29.6 ps at SS and hold +4.8 ps at FF, both inside a lane; links +220.0 / +10.0 ps | func setup +29.4 ps at SS (a path of the top), hold +4.8 ps at FF (inside a lane); links +242.5 / +11.2 ps | `make flat-timing`, `make eco-flat-timing` |
| port budgets | base: input stream 360 ps, output stream 380 ps; ECO: 480 and 520 ps | 524 ps a link port | met at every corner | 480 and 520 ps met at every corner | sign-off |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload), the same on both revisions' netlists | | | sign-off bench and gatesim |
| lanes | 5 to 8 | 8 | | | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 26,224 a lane | 70,003 of the top's own; 279,795 in all | 69,995 | sign-off `placed_cells` |
| partition utilization | 60% (cells, taps and macros over the core) | 60.40% routed, 59.25% placed | | | lane sign-off, `make floorplan-check` |
| channels between partitions | at most 12 um | | 11.66 um at most | | `make floorplan-check` |
| SLVT share | at most 28% | 6.40% | 2.84%; 5.51% of the whole design | | `make vt-share` |
| static IR drop | 2% a rail over both levels (top 1.5%, lane 0.5%) | 0.30% | 1.23% VDD, 1.17% VSS; summed with the lane at most 1.46% a rail | 1.23% VDD, 1.17% VSS | sign-off, `make ir-sum` |
| clock at the top's registers (SS) | port registers within 30 ps of the mean | 183.1 ps latency, 24.0 ps skew, 9.4 ps port skew | 483.6 ps latency, 20.8 ps skew, 10.2 ps port skew | 491.2 ps latency, 23.5 ps skew, 12.2 ps port skew | sign-off, `runs/top_clock.rst` |
| lane clock lead | each lane pin leads the top's registers by the lane's insertion delay (166.1 ps at SS) | | within -11.9 to +2.4 ps at SS, -11.3 to +9.2 ps at FF | | `make port-clocks` |
| power on the workload (TT) | none | 19.57 mW | 191.4 mW | 192.6 mW | sign-off |
| outline | L in a 2:1 rectangle, NE quarter left out, die area at most 204,800 um2 | 87.696 x 122.85 um | 640 x 320 um less the notch, 153,600 um2 (204,800 um2 bounding) | the same | sign-off `goals`, specification (Floorplan) |
| ECO count | at most 8% of the base top's 70,003 cells added or moved (5,600) | | | 699 added and 493 moved, 1,192 (1.70%) | ECO sign-off `frozen`, `goals` |
| DRC windows drawn | every window | 99 of 117 in 24 draws | 514 of the 1,600 inside the outline in two draws | 423 of 2,112 in one draw | `runs/drc_windows.rst` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | `runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst`, `runs/eco.rst` |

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

Release 1.0: commit 50fd053, both revisions signed off from a clean
checkout (Targets and results). RTL freeze: the RTL is frozen at commit
a9e3be1, which added the settings handshake's start guard after the freeze
of commit bd66de5, because the ECO revision's gate-level runs found the
power-on weakness below. The outline is fixed with it (specification,
Floorplan) and is a goal of the locked limits.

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

Open:

- DRC is sampled. The lane's 24 draws covered 99 of its 117 windows; the 18
  never drawn lie at its edges, 12 of them mostly over the SRAMs, which have
  no layout. The base of release 1.0 was drawn twice (its sign-off run and seed 1, both passed), covering 514 of the 1,600 windows inside the outline (32.1%); the earlier
  draws (716 of the 1,600 windows inside the outline) were made on the
  layout of d441cfd, which the start guard replaced. The ECO revision was
  drawn once (`runs/drc_windows.rst`).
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
- The design holds 279,795 cells against the planned 310,000, after the repair
  buffers were cut back; the logic is unchanged.
- Hold at FF stays thin: +4.7 ps in the lane and +8.6 ps at the base top.
