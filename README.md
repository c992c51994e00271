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

Both levels are **signed off** on databases that `make` builds from a clean
checkout. The partition, tracker-r41, reads **SIGNOFF PASS** in its full
sign-off run (`--record`, started at commit `8e4d522` with its pending row
taken out, 29 checks) and in its release run (`signoff run --release`,
started at commit `2887d4f`: 30 checks, its 18 recorded figures equal); its
rebuild by `make` from a clean checkout of commit `4e1f776` gives the same
databases, netlist, DEF, abstract and timing views byte for byte. The top,
top-r15, is the top as `make` builds it from that clean checkout on
tracker-r41's views; it reads **SIGNOFF PASS** in its full sign-off run
(`--record`, started at commit `28afb82`, 30 checks, DRC ending 11,829 s
after the start) and in its release run (started at commit `0a1dad3`: 31 checks, its 19
recorded figures equal). Release 1.0 is these two databases (`doc/release.rst`).
`make -j 4 -k signoff`, run once as one command in a clean clone of commit
`7165ec6`, rebuilt both levels byte for byte, read SIGNOFF PASS at both
levels with the release bars and passed every own check in 5 h 23 min
(run record "make signoff from a clean checkout").
Figures of both are in `runs/signoff.csv`;
the run record "Rebuild from a clean checkout" gives the rebuild. The
correlators were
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
closure runs", section 10; rebuilt by `make`, "Rebuild from a clean
checkout"). Top figures come from top-r15's full sign-off run, the top built
by `make` from a clean checkout of commit `4e1f776` on tracker-r41's
abstract and views ("Rebuild from a clean checkout", section 2), and from
the project's own checks on those final databases. Timing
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
| Top setup, func and mbist | 0 ns | +0.030 ns slow, +1.573 ns typical, +2.461 ns fast; shift +3.539 ns slow; TNS 0 | sign-off `slack`, top-r15 |
| Top hold, every mode | 0 ns | +0.197 ns slow, +0.104 ns typical, +0.042 ns fast | sign-off `slack`, top-r15 |
| Top slew, capacitance, fanout; antennas; clocks; routing | clean; 150 ps clock-pin slew | pass (28 of 28; 0 nets; 83.3 ps; 0 router violations) | sign-off, top-r15 |
| Top DRC, LVS | clean | DRC 3 of 3, 862 rules, 0; LVS 11 of 11, 534,503 instances | sign-off `drc`, `lvs`, top-r15 |
| Top IR drop at the virus power | 1.35% share | VDD 1.258% (15.1 mV), VSS 1.170% (14.0 mV); VDD short of the aimed 10% margin (1.215%) | sign-off `ir`, top-r15 |
| Top power, virus | | 353.7 mW, partitions included (79.35 mW each) | sign-off `power`, top-r15 |
| Top cells | at most 1.5 x 22,000 (33,000) | 5,648 logic cells at the top | sign-off `size`, top-r15 |
| Top bench, gate level, mutants, coverage | all pass; 85% / 70% | 16 of 16 bench runs; 24 of 24 gate-level runs; mutants 90% and 80%; lines 99.8%, branches 99.3% | sign-off, top-r15 |
| Flat timing, both levels | 0 ns | setup +0.020 ns slow (shift +0.632 ns), hold +0.156 ns slow and +0.009 ns fast, every mode, TNS 0 | `flow/check/flat_timing.sh`, tracker-r41 and top-r15 |
| IR drop of each instance in its placement, 1.25 x virus | 2% per rail (24 mV) | worst u_tracker1 VSS 23.02 mV (1.92%), VDD 21.85 mV (1.82%) | `flow/check/ir_instances.sh`, tracker-r41 and top-r15; maps in `doc/images/ir/` |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,774 clk cycles between the last values of one partition's consecutive lines in steady state (the run reports 8,737, the mean of eight spans that include a frame start), and 138 | bench `test=virus`, sign-off `bench` |
| Scan chains | flush through every chain | partition: 4 chains of 1,172 flops; top: 20 chains; both pass | `tb/scan/flush.sh`, final databases |
| Four-state after reset | every value known | 10,400 values known, RTL and final netlists | `tb/xcheck/run.sh`, final databases |
| TopMetal2 spacing (TM2.bR) | 0 violations | 102 wide shapes, 0 | `flow/check/tm2_spacing.py`, final top |
| Hand-off views | read back by their tools | 21 of 21 | `make handoff`, final databases |
| `make signoff` from a clean checkout | within six hours | 5 h 23 min as one command (`make -j 4 -k signoff`, commit `7165ec6`): both levels rebuilt byte for byte, SIGNOFF PASS at both levels in their release runs, every own check passing | run record "make signoff from a clean checkout" |

## What is closed and what is open

Closed: both levels by sign-off in full (SIGNOFF PASS): setup and hold in
every mode and corner, clock-pin slew, slew, capacitance, fanout, antennas,
DRC, LVS, IR drop, power, the RTL-to-netlist comparison, the bench, the
gate-level runs, mutants and coverage; both levels' release runs;
`make signoff` as one command from a clean checkout (5 h 23 min), which
rebuilt both levels byte for byte and signed both off with the release
bars; flat timing across both levels in every mode and
corner; the IR drop of each partition instance in its placement at 1.25
times the virus power, with its maps; scan flush, four-state simulation,
outline and TopMetal2 checks on the final databases; the hand-off views of
the final databases. `signoff/pending` is empty.

Open (listed in `doc/release.rst`):

- The top's VDD drop at the virus power: 1.258% against the 1.35% share,
  short of the 10% margin that closure aims for (1.215%), at the through
  bus's first-stage clock buffers on the spine (x 1,225 um, y 1,462 um);
  the grid was not changed.
- Mutant survivors: partition 18, 27 and 31, top 3, 13, 28 and control
  survivors 98, 104, 106, 109. A port trace of every bench run finds each
  of them equal to the design except top 98, which ends lines earlier
  with the same data (virus `line_cycles` 8,728 against 8,737); the specification fixes no line-start
  cycle that a top-level check could hold it to (run record "Mutant
  survivors"). The bars (85% and 70%) pass: partition 90% and 100%, top
  90% and 80%.
- Flat hold at the fast corner is +0.009 ns, the thinnest margin of the
  design (sign-off's view-based hold: +0.042 ns).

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
| `make -j 4 -k signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks, each a target of its own (logs, exit codes and wall times in `build/signoff_steps/`); 5 h 23 min from a clean checkout. Sign-off runs the release bars, which leave out the kit's extra DRC rules at this size; `SIGNOFF_MODE=--record` runs every rule and writes `runs/signoff.csv`, about three hours longer |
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
