# Kalispell-ZDEC

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, in ASAP7 at 1.05 GHz. A shared top
takes compressed chunks on a 512-bit AXI4-Stream, cuts out each 4x4x4 block's
bit range and hands the blocks round-robin to eight decoder lanes, which
return 64 doubles a block onto a 512-bit AXI4-Stream. An APB port on its own
clock sets the tolerance and reads the counters. Each lane is hardened once
and placed eight times. The design is not signed off.

![placed top](doc/images/zdec_placed.png)

The specification is in `doc/` (the specification, the interface, and the
design review), the RTL in `rtl/`, the testbench in `tb/`, the reference model
in `model/`, the constraints in `constraints/`, the layout scripts in `flow/`,
the sign-off configuration in `signoff/`, and the run records in `runs/`.

## Targets and results

Figures come from commit 2991972 (RTL and constraints) and, for the routed
lane, b7e2df0, from the runs named in the last column and recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | lane +59.8 ps, top +79.1 ps after placement (ideal clocks) | `runs/first_placement.rst` |
| throughput | at most 160 cycles a block a lane | 115 cycles a block (bench workload) | sign-off bench check, both levels |
| lanes | 5 to 8 | 8 | `runs/first_synthesis.rst` |
| placed cells | about 310,000 | 8 x 27,092 + 83,038 = 299,774 instances, taps included | `runs/first_placement.rst` |
| partition utilization | 60% | lane 62.2%, top 61.0% | `runs/first_placement.rst` |
| SLVT share | at most 28% | lane 8.7%, top 4.1%, whole design 7.5% of placed cells | `make vt-share` |
| IR drop | 2% a rail (top 1.5%, lane 0.5%) | lane 0.28%; top not measured yet | `runs/signoff_zdec_lane.rst` |
| setup and hold, all modes and corners | no violation | lane routed: setup +43.7 ps (func, SS), hold +4.9 ps (func, FF); top not routed | `runs/signoff_zdec_lane.rst` |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; gate-level runs and two DRC markers open | `runs/signoff_zdec_lane.rst` |

## Test command

```
make ci
```

It regenerates the test cases and compares them with the committed ones,
checks the reference model against the ZFP library, runs the sign-off
command's lock, design, bench and mutation checks on both levels, synthesizes
and places both levels, runs the sign-off command's early checks on each
placed level, and holds the placed designs to the floorplan and scan targets
(`scripts/check_floorplan.py`). `.ci/run` installs the packages it needs and
calls it.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only `SIGNOFF PASS` counts |
| synthesis, layout, simulation and equivalence tools | see `tools/README.rst` |
| Verilator, OpenROAD, OpenSTA, KLayout | bench runs inside sign-off, pictures, timing outside the flow |
| Python 3 with the ZFP library's Python module (Debian's `python3-zfpy`) | the reference model's check |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`).
- Reference model, bit-exact against the ZFP library on 3,216 blocks.
- Full RTL at eight lanes, 40 SRAMs.
- The testbench's twelve runs pass on the RTL, in the sign-off bench check at
  both levels and in the four-state simulator with the RTL's assertions
  (`make bench-four-state`). The mutation check passes at both levels.
- Synthesis and placement of both levels at full size, within the clock at
  SS after placement, with scan chains stitched and shifted at gate level.

Open:

- The lane is routed to GDS and its full sign-off run is open on two items
  (`signoff/pending`): the gate-level runs fail on RTL assertions that fire
  from arbitrary start states before the first reset, and the router left two
  V0.M1.AUX.3 markers. The lane's hold margin at FF is 4.9 ps.
- The top's clock tree, routing, GDS and sign-off, the lane views from the
  routed lane, and the hand-off views: not run. The top's timing so far is
  after placement with ideal clocks, at SS only.
- Flat timing, channel widths and the summed IR drop: not run. The scan shift
  simulation runs on the placed netlists (36 chains at the top, through the
  lanes' netlists, and 4 in the lane) with no delays, so it shows the chains'
  connections, not their timing.
- Equivalence is proved on the placed netlists with scan (`make equiv`),
  not yet on the routed ones. Coverage passed in the lane's sign-off run but
  is not in CI yet.
- Two mutants of the lane survive (`rtl/lane/zdec_lane_front.sv` lines 90 and
  91, the guard on taking the next block's header during the first readout
  row). A model check of the lane's readout and lift scheduling showed that
  the guarded case never occurs, and every bench run gave identical outputs
  on the first mutant. The second holds the next header until the readout
  ends: every run passes on it, and only the number of blocks that a core
  reset drops differs. No test catches either yet.
- The sign-off bench check builds the bench without the RTL's concurrent
  assertions; they are checked only by `make bench-four-state`.
- The SRAM views are abstract and typical-only, so every figure that rests on
  them (macro area, read time, power) is an estimate.
- The outline is still the plan's first cut (640 x 320 um); it is derived and
  fixed at RTL freeze. The lane came out 83.7 x 122.85 um at 60%
  utilization.
- The top's IR-drop run is to take each lane's power from the lane's own
  sign-off run, which includes its five SRAMs at 2.5 mW; this is not yet seen
  in a report.
- Layout stages restart on input dates; only synthesis compares content.
