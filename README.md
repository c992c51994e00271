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

![Routed top: four partitions around the spine, the seed SRAM beside the central channel and the strain SRAM at the spine's east end](doc/images/mset_top_routed.png)

Both levels are **signed off**. The partition, tracker-r41, reads
**SIGNOFF PASS** in its full sign-off run (`--record`, started at commit
`8e4d522` with its pending row taken out, 29 checks) and in its release run (`signoff run --release`,
started at commit `2887d4f`: 30 checks, its 18 recorded figures equal).
The top, top-r14 read back onto tracker-r41, reads **SIGNOFF PASS** in its
full sign-off run (`--record`, started at commit `58d9caf` with the
pending rows taken out as committed in `2887d4f`, 30 checks, DRC
10,799 s of it); figures of both in `runs/signoff.csv`. Release 1.0 is not
released (`doc/release.rst`): the top's release run, which repeats its
3.3-hour run after the recorded one, has not been run. The correlators were
redesigned for the clock (RTL changes after the freeze at `5bd6c92`, each
with its reason: products and pair sums in carry-save form, commits
`899a147` and `10d6966`), and both levels were placed, routed and repaired
again.

What closed the last items: the routed repair puts a repeater beside a
gate pin that its antenna rounds leave over the ratio (the partition's
last antenna net, commit `0f4bcd0`), and the partition's timing views give
their output pins no capacitance, which the top had counted twice on top
of the view's own delay (the 62 ps between flat and view-based hold, commit
`615fe04`). With those, flat timing across both levels passes in every
mode and corner.

## Targets and results

Partition figures come from tracker-r41's full sign-off run (RTL of commit
`10d6966`; tracker-r37's placement and routing, repaired in the router's
own session by `flow/mset_tracker/eco_post.tcl` of commit `0f4bcd0`; views
by `flow/common/views.tcl` of commit `615fe04`; run records "Partition
closure runs", section 10). Top figures come from top-r14's full sign-off
run, read back onto tracker-r41's abstract and views ("Top closure runs",
sections 10 and 11), and from the project's own checks on those final
databases. Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV, the stated uncertainties
and extracted parasitics, in every mode, unless a corner is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | +0.231 ns slow, +1.858 ns typical, +2.303 ns fast; shift +22.19 ns; TNS 0 (tracker-r19b: -1.116 ns) | sign-off `slack`, tracker-r41 |
| Partition hold, every mode | 0 ns | +0.196 ns slow, +0.121 ns typical, +0.043 ns fast | sign-off `slack`, tracker-r41 |
| Partition slew, capacitance, fanout | Liberty and macro pin limits, fanout 8 | none over | sign-off `electrical`, tracker-r41 |
| Partition clock-pin slew | 150 ps at typical | 98.6 ps | sign-off `clocks`, tracker-r41 |
| Partition antennas | clean | 0 nets (tracker-r39: 1) | sign-off `antenna`, tracker-r41 |
| Partition RTL against netlist | every register | pass | sign-off `rtl`, `equiv`, tracker-r41 |
| Partition IR drop at the virus power | 0.25% share | VDD 0.063%, VSS 0.070% (0.84 mV) | sign-off `ir`, tracker-r41 |
| Partition power, virus | | 79.35 mW with the SRAMs at full duty | sign-off `power`, tracker-r41 |
| Partition DRC, LVS, routing | clean | pass (DRC 3 of 3, 862 rules, 2,562 s) | sign-off `drc`, `lvs`, `routing`, tracker-r41 |
| Partition cells | at most 1.5 x 97,000 (145,500) | 52,988 logic cells, buffers and ties aside | sign-off `size`, tracker-r41 |
| Partition utilization | plan 54% at the floorplan | 63.5% placed (project ceiling 66%), 67.4% routed | `make check-floorplan`, outline check |
| Partition bench, gate level, mutants, coverage | all pass; 85% / 70% | 24 of 24 gate-level runs; mutants 90% and 100%; lines 100%, branches 99.2% | sign-off, tracker-r41 |
| Top setup, func and mbist | 0 ns | +0.036 ns slow, +1.602 ns typical, +2.477 ns fast; shift +0.612 ns slow; TNS 0 | sign-off `slack`, top-r14 |
| Top hold, every mode | 0 ns | +0.179 ns slow, +0.100 ns typical, +0.044 ns fast | sign-off `slack`, top-r14 |
| Top slew, capacitance, fanout; antennas; clocks; routing | clean; 150 ps clock-pin slew | pass (28 of 28; 0 nets; 86.2 ps; 0 router violations) | sign-off, top-r14 |
| Top DRC, LVS | clean | DRC 3 of 3, 862 rules, 0 (10,799 s); LVS 11 of 11, 534,340 instances | sign-off `drc`, `lvs`, top-r14 |
| Top IR drop at the virus power | 1.35% share | VDD 1.259% (15.1 mV), VSS 1.169% (14.0 mV); VDD short of the aimed 10% margin (1.215%) | sign-off `ir`, top-r14 |
| Top power, virus | | 353.8 mW, partitions included (79.35 mW each) | sign-off `power`, top-r14 |
| Top cells | at most 1.5 x 22,000 (33,000) | 5,648 logic cells at the top; 217,600 over all levels | sign-off `size`, top-r14 |
| Top bench, gate level, mutants, coverage | all pass; 85% / 70% | 16 of 16 bench runs; 24 of 24 gate-level runs; mutants 90% and 80%; lines 99.8%, branches 99.3% | sign-off, top-r14 |
| Flat timing, both levels | 0 ns | setup +0.036 ns slow (shift +0.612 ns), hold +0.106 ns slow and +0.037 ns fast, every mode, TNS 0 (top-r13: hold -0.021 ns) | `flow/check/flat_timing.sh`, final databases |
| IR drop of each instance in its placement, 1.25 x virus | 2% per rail (24 mV) | worst u_tracker1 VSS 23.03 mV (1.92%), VDD 21.86 mV (1.82%) | `flow/check/ir_instances.sh`, final databases; maps in `doc/images/ir/` |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,737 and 138 | bench `test=virus`, sign-off `bench` |
| Scan chains | flush through every chain | partition: 4 chains of 1,172 flops; top: 20 chains; both pass | `tb/scan/flush.sh`, final databases |
| Four-state after reset | every value known | 10,400 values known, RTL and final netlists | `tb/xcheck/run.sh`, final databases |
| TopMetal2 spacing (TM2.bR) | 0 violations | 102 wide shapes, 0 | `flow/check/tm2_spacing.py`, final top |
| Hand-off views | read back by their tools | 21 of 21 | `make handoff`, final databases |

## What is closed and what is open

Closed: both levels by sign-off in full (SIGNOFF PASS): setup and hold in
every mode and corner, clock-pin slew, slew, capacitance, fanout, antennas,
DRC, LVS, IR drop, power, the RTL-to-netlist comparison, the bench, the
gate-level runs, mutants and coverage; the partition's release run; flat
timing across both levels in every mode and corner; the IR drop of each
partition instance in its placement at 1.25 times the virus power, with
its maps; scan flush, four-state simulation, outline and TopMetal2 checks
on the final databases; the hand-off views of the final databases.
`signoff/pending` is empty.

Open (listed in `doc/release.rst`):

- The top's release run (`signoff run --release`), and release 1.0.
- The top's VDD drop at the virus power: 1.259% against the 1.35% share,
  short of the 10% margin that closure aims for (1.215%), at the through
  bus's first-stage clock buffers on the spine (x 1,225 um, y 1,462 um);
  the grid was not changed.
- Mutant survivors: partition 18, 27 and 31 (a clock gate's SCE, a result
  tag bit, the line writer's settle count), top 3, 13, 28 and control
  survivors 98, 104, 106, 109; no test catches them yet. The bars (85% and
  70%) pass: partition 90% and 100%, top 90% and 80%.
- `make` rebuilding both final databases from a clean checkout was not run
  end to end on this revision: top-r14 was repaired on tracker-r39's
  views and read back onto tracker-r41's, where `make` would repair it on
  tracker-r41's.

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
| `make detour-tracker` | routed length of the nets across the near macro row |
| `make handoff` | hand-off views, manifest and read-back checks |
| `make ir-maps-doc` | IR maps of the final databases at 1.25 times the virus power, into `doc/images/ir/` |
| `make image-top-routed` | picture of the routed top from its merged GDS |
| `make gds-tracker TRACKER_ECO=1` | the partition with the older routed repair stage that routes every net again (`runs/routed-repair.rst`); the default, `post`, repairs in the router's own session |
| `tb/scan/flush.sh LEVEL NETLIST [PARTITION_NETLIST]` | scan flush through every chain |
| `tb/xcheck/run.sh [TOP_NETLIST PARTITION_NETLIST]` | four-state simulation after reset |
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |
