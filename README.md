# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The lane is signed off; the top is not (see Closed
and open).

![routed top](doc/images/zdec_routed.png)

The specification is in `doc/` (the specification, the interface, and the
design review), the RTL in `rtl/`, the testbench in `tb/`, the reference model
in `model/`, the constraints in `constraints/`, the layout scripts in `flow/`,
the sign-off configuration in `signoff/`, and the run records in `runs/`.

## Targets and results

Figures come from the layout of commit 0e42707 (RTL unchanged since bd66de5),
rebuilt the same from a clean checkout, and from the runs named in the last
column, which are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 952 ps at SS with 5% OCV, every mode | lane +43.6 ps (sign-off); top +109.2 ps (sign-off, func, SS); flat +36.7 ps (inside a lane) | `runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst`, `runs/top_route.rst` |
| hold | no violation at SS and FF, 8 ps uncertainty | lane +5.3 ps (FF); top +6.2 ps (FF); flat +6.5 ps (FF) | as above |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload) | sign-off bench check, both levels |
| lanes | 5 to 8 | 8 | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 8 x 26,570 + 84,620 = 297,180 cells without taps and fill | `make vt-share` |
| partition utilization | 60% | lane 62.2% placed, 63.8% at sign-off (core, taps included) | `make floorplan-check`, lane sign-off |
| channels between partitions | at most 12 um | at most 11.77 um in every lane row | `make floorplan-check` |
| SLVT share | at most 28% | lane 7.50%, top 6.99%, whole design 7.35% | `make vt-share` |
| static IR drop | 2% a rail over both levels | lane 0.28%; top 3.43% as sign-off models the lanes (a `tool:` row), 0.77% at the top's own cells; sum 1.05% | lane sign-off, `make ir-sum` |
| port registers' clock | within 30 ps of the mean | lane 5.1 ps spread at SS, top 23.3 ps | `make port-clocks` |
| outline | L in a 2:1 rectangle, NE quarter left out | 640 x 320 um less the notch, 153,600 um2, derived in the specification (Floorplan) | `doc/specification.rst` |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, 28 checks pass, IR drop open as a fault of the command | `runs/signoff_zdec_lane.rst`, `runs/signoff_zdec.rst` |

## Test command

```
make ci
```

It regenerates the test cases and compares them with the committed ones,
checks the reference model against the ZFP library, runs the sign-off
command's lock, design, bench, coverage and mutation checks on both levels,
the four-state testbench runs and the four-state reset check of the top,
synthesizes, places and routes both levels to GDS, and runs the sign-off
command's early checks on each placed level. It then holds the placed
designs to the floorplan and scan targets, fails on any fault or negative
slack of a routed level that `signoff/pending` does not list
(`scripts/check_flow.py`), reports the clock at the port registers, shifts
every scan chain at gate level, counts the SLVT share and proves each routed
netlist equal to its RTL. `.ci/run` installs the packages it needs and calls
it.

`make signoff` rebuilds every level to GDS and the hand-off views
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC),
runs the sign-off command on the lane and then the top, and then the
project's own checks: flow check, port clocks, floorplan, scan shift, SLVT
share, four-state reset check, flat timing (`make flat-timing`) and the summed
IR drop (`make ir-sum`).

## Tools

| tool | used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only `SIGNOFF PASS` counts |
| synthesis, layout, simulation and equivalence tools | see `tools/README.rst` |
| Verilator, OpenROAD, KLayout | bench runs inside sign-off, pictures, the GDS merge |
| Python 3 with the ZFP library's Python module (Debian's `python3-zfpy`) | the reference model's check |

## Closed and open

RTL freeze: the RTL is frozen at commit bd66de5, its last change. The runs of
this pass called for no RTL change. Later changes need a reason from a report,
a review or a failing test. The outline is fixed with it (specification,
Floorplan), ready to join the limits as a die-area goal.

Closed:

- Specification, interface and design review (`doc/`), and the reference
  model, bit-exact against the ZFP library on 3,216 blocks.
- Full RTL at eight lanes and 40 SRAMs. The testbench's twelve runs pass on
  the RTL at both levels, in the four-state simulator with the RTL's
  assertions, and on the synthesized and routed netlists from three random
  starts and from all ones. Coverage and the mutation check pass at both levels.
- Both levels are synthesized, placed, clocked, routed and filled to GDS at
  full size, with no router violation, by `make route`, and CI does the same
  from a clean checkout. The top's clock is a trunk along the spine to the hub
  with a branch to every lane, each lane clocked ahead of the top's registers
  by its own insertion delay (specification, Clocking).
- The lane: SIGNOFF PASS (`runs/signoff_zdec_lane.rst`).
- The project's own checks pass: flow check of both routed levels, floorplan
  and scan targets, scan shift through all 36 top chains and 4 lane chains at
  gate level on the routed netlists, SLVT share, port-register clocks, the
  four-state reset check of the top, flat timing in both modes at SS and FF,
  and equivalence of both routed netlists with the RTL.
- Hand-off views of the engine: `make handoff`.

Open:

- The top is not signed off: SIGNOFF OPEN, with every check passing but the
  IR drop (`runs/signoff_zdec.rst`). The command takes each hardened lane as
  one node at its centre and puts the lane's whole current there, which reads
  3.43% against the top's share of 1.5%. The row in `signoff/pending` starts
  with `tool:`, and `make ir-sum` stands in: 0.77% at the top's own cells plus
  the lane's 0.28%, 1.05% against 2%.
- Flat timing, the summed IR drop and the hand-off views run in `make signoff`,
  not in CI.
- Two mutants of the lane survive (`rtl/lane/zdec_lane_front.sv` lines 90 and
  91, the guard on taking the next block's header during the first readout
  row). A model check of the lane's readout and lift scheduling showed that
  the guarded case never occurs, and no bench run tells either mutant apart.
  No test catches them.
- The sign-off bench check builds the bench without the RTL's concurrent
  assertions; they are checked by `make bench-four-state`. The testbench
  holds every assertion off until both resets have acted, so the core runs
  about 50 cycles after its reset without them, until the APB reset ends.
- The four-state reset check misses a missing reset whose unknown reaches only
  an `if` condition (seen with the lane's `out_valid`).
- The SRAM views are abstract and typical-only, so every figure that rests on
  them (macro area, read time, power) is an estimate.
- Sign-off DRC samples windows of the die (36 of 117 in the lane); only rule
  V0.M1.AUX.3 was also run over the whole lane.
- The top's clock reaches its registers late (575 ps mean at SS at the port
  registers), and with extracted wires the lanes lead the top's registers by
  about 35 ps more than the 190 ps planned. Flat timing shows the links with
  +139.1 ps of setup and +17.7 ps of hold at worst.
