# Mayenne-SET

Mayenne-SET is the strain elastography tracker of an ultrasound scanner's
back end, on IHP SG13G2 at 120 MHz. It takes pre- and post-compression IQ
lines over a 64-bit AXI4-Stream, tracks the axial displacement between them
in 32-sample windows by complex correlation at two adjacent lags with
sub-sample phase interpolation, and returns a quality-weighted strain along
each line on a 32-bit AXI4-Stream. Four hardened partitions (`mset_tracker`)
track four lines at a time; the top (`mset_top`) holds the AHB-Lite
registers, the input distribution, the seed and strain buffers, a 128-bit
through bus and memory BIST for all 18 SRAMs.

![Routed partition: four SRAMs in two rows, the loop band below them](doc/images/mset_tracker_routed.png)

The design is **not signed off**. Both levels have been taken through clock
trees and routing to GDS once, and the partition has had a full sign-off run.
The partition misses setup by 5.40 ns at the slow corner, so the RTL is not
frozen: its next pass must keep each correlator's logic on one side of the
macro rows or pipeline the operand nets that cross them.

## Targets and results

Partition figures come from the sign-off run of commit `fe34972`'s flow on
the database routed at commit `0074d6f` (run tracker-r8-copies, recorded in
`runs/signoff.csv`). Top figures come from run top-r5 (`runs/top-route.rst`), built with the flow of commit `fe34972`, except that its placement and tree used the wire-capacitance factor that this commit withdrew.
Bench, coverage and mutant figures come from commit `34e54cf`, whose RTL is
the current one. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV,
the stated uncertainties and extracted parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | -5.40 ns slow (223 of 9,219 endpoints), +0.28 ns typical, +2.45 ns fast | sign-off `slack`, open |
| Partition setup, shift | 0 ns | +22.3 ns | sign-off `slack` |
| Partition hold, every mode | 0 ns | -0.82 ns slow, -0.68 ns fast | sign-off `slack`, open |
| Partition clock-pin slew | 150 ps at typical | 473 ps on 117 of 4,310 pins | sign-off `clocks`, open |
| SRAM clock lead over the flops | 0.8 to 1.0 ns slow | partition 0.90 to 0.98 ns; top 0.96 to 0.98 ns | clock step, `runs/tracker-clock-tree.rst`, `runs/top-route.rst` |
| Partition IR drop at the virus power | 0.5% share | 0.10% (1.26 mV) | sign-off `ir` |
| Partition power, virus | | 42.8 mW (clock 16.6 mW) | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS match, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| `line_cycles` (virus) | at most 8,820 | 8,737 | bench `test=virus` |
| `window_cycles` (virus) | at most 140 | 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12, on RTL and both netlists of the partition | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | partition 100% and 99.2%, top 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% all, 70% control | partition 90% and 100%, top 90% and 80% | sign-off `mutants`, `runs/mutants.rst` |
| Partition logic cells | at most 49,500 (1.5 x 33,000) | 51,068 | sign-off `size`, open |
| Partition outline | 1.5:1, 54% at floorplan | core 1,848 x 1,228.5 um (1.504:1), 65.1% routed without fillers | `flow/check/outline_check.sh` |
| Top outline | 1.4:1, channels at most 50 um | die 4,130.88 x 2,950.50 um (1.400:1), channels 49.92 um | `flow/check/outline_check.sh` |
| Partition scan chains | flush through every chain | 4 chains of 1,078, 1,078, 1,078, 1,076 flops, pass | `tb/scan/flush.sh` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | partition has no TopMetal2; top not run (no GDS) | `flow/check/tm2_spacing.py` |
| Top routing | no overflow, 0 violations | global 97 gcells over; detailed 2 violations from iteration 40, not finished at iteration 46 | `runs/top-route.rst` |
| IR drop per partition instance, 1.25 x virus | 2% (24 mV) per rail | VDD 24.4 to 25.2 mV, VSS 23.2 to 23.7 mV (top at the pins 15.8 to 21.8 mV), globally routed top | `flow/check/ir_instances.sh`, open |
| Flat timing across the hierarchy | 0 ns | setup -5.40 ns, hold -0.82 ns slow; globally routed top | `flow/check/flat_timing.sh`, open |
| SRAM full-duty power for IR | derived | 2P 8.94 mW, 1P 5.70 mW added per macro | `runs/macro-power.rst` |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the
RTL at `LAGS = 2` with full-size memories, the testbench (12 runs, passing on
the RTL and on the partition's netlists), the constraints of the three modes
at both levels, and a flow that takes the partition from RTL to GDS (scan
flops and chains, floorplan, grid, placement, clock tree with the early SRAM
branch, routing, fill, GDS, views one corner a session). The partition's
sign-off run passes DRC, LVS, antennas, routing, grid, IR drop, power,
crossings, equivalence, coverage and mutants. Its scan chains flush, and its
outline and utilization meet the plan.

Open, each with its figure in `signoff/pending`:

- Partition timing: setup -5.40 ns and hold -0.82 ns at the slow corner,
  with slew, capacitance and clock-slew misses. The correlators' and the
  energies' nets cross the macro rows and detour (`runs/tracker-route.rst`).
  The repair stage on the routed database (`TRACKER_ECO=1`) stops with
  DRT-1010.
- Partition size: 51,068 logic cells against 49,500.
- Partition register correspondence: 151 registers whose next states the
  `rtl` check cannot match by name.
- The top: global routing needed a wider spine and both SRAMs on the north
  row (`runs/top-route.rst`) and left 97 gcells of overflow to the detailed
  router, which was at 2 violations from its 40th iteration on and still
  routing in its 46th when this pass was landed. The top has no GDS yet, so its sign-off run, the TopMetal2 spacing
  of its GDS, its scan flush and the four-state simulation of its netlist
  have not been run. Flat timing and the IR drop of each partition instance
  ran on the globally routed top: the top's grid drops 89 mV in the spine at
  1.25 times the virus power, and each instance's VDD sum is just over 2%.
- The RTL is not frozen, since the partition's timing needs RTL or
  floorplan changes. CI does not run coverage yet.
- The SDC sets no clock-path slew limit, so the project's own clock-slew
  measurement is not needed. Sign-off's clock-pin slew check stands.
- Rebuilding the partition with make from the same commit gave a different
  database (the tree step's database hash differs), so the flow does not yet
  repeat exactly. The sign-off figures come from the first build.
- `make check-floorplan` on the routed partition reports 4,190 flops on no
  chain, because it does not follow the hold buffers that repair put into
  the chains. The scan flush, which traces through them, passes.

## Layout

```
rtl/common/   wrappers: SRAMs, clock gate, synchronizers
rtl/tracker/  partition mset_tracker
rtl/top/      top mset_top
tb/           self-checking testbench and its cell and memory models
model/        bit-accurate reference model and case generator
tests/cases/  generated bench cases (model/gen_cases.py)
constraints/  SDC by level and mode
flow/         Tcl flow library: common, mset_tracker, mset_top, check
signoff/      sign-off configurations, locked limits, pending items
designs/      design descriptions for sign-off
doc/          specification (reStructuredText), index.rst first
runs/         run table and records
```

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -f tb/bench.mk bench` | builds and runs the 12 bench runs |
| `python3 model/test_model.py` | reference model self-test |
| `make gds-tracker` | partition from RTL to GDS |
| `make views-tracker` | partition abstract and timing views, one corner a session |
| `make gds-top` | top from RTL to GDS on the partition's views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `tb/scan/flush.sh LEVEL NETLIST [PARTITION_NETLIST]` | scan flush through every chain |
| `tb/xcheck/run.sh [TOP_NETLIST PARTITION_NETLIST]` | four-state simulation after reset |
| `bash .ci/run` | the landing checks |
