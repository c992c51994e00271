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

Release 1.0 (commit `47d18ce`, the partition tracker-r41 and the top
top-r15) is **signed off** at both levels (`doc/release.rst`). This commit
carries the work towards release 1.1, which is not yet released:

- The reset-domain faults of release 1.0 in the clock crossings are fixed
  in the RTL (commit `cf72077`, run record "Reset domains of the clock
  crossings"): a reset of one side alone could raise an event or start a
  BIST run that nobody requested, and an AHB reset during a configuration
  transfer could give the core a mix of two configurations. The
  reset-domain testbench (`tb/rdc`, 7 tests) passes all seven now
  (`make rdc`), and six of them fail on release 1.0 (`make
  rdc-release-1.0`). With the fix the `hclk` side sees a core reset from
  the third `hclk` edge after its assertion, and each reset's minimum
  length is 8 `clk` plus 5 `hclk` cycles (116.7 ns), so that a BIST request
  sent before then still meets the core in reset.
- Scan capture is a fourth timed mode at both levels, as the locked limits
  now require (run record "Scan capture mode"); the locked limits are
  copied as they are (`signoff lock`: LOCK PASS).
- The specification is corrected where it was false of the design and
  completed where a reader had to guess.

The partition's RTL and flow are unchanged, and `make` rebuilds tracker-r41
from a clean checkout byte for byte (databases, netlist, DEF, abstract and
timing views). Its full sign-off run in the four modes (`--record`, the
kit's extra DRC rules included, started at commit `13790a0`) reads
**SIGNOFF PASS**, 29 checks: setup +0.231 ns slow in func and mbist,
+22.19 ns in shift and capture, hold +0.196 / +0.121 / +0.043 ns at the
slow, typical and fast corners in every mode, the other figures as release
1.0's (`runs/logs/tracker-r41-capture-signoff.txt`).

The top is laid out again from the changed RTL by `make` as top-r16 (built
from commit `13790a0`, whose RTL, constraints and flow are this commit's;
`doc/images/mset_top_r16_routed.png`). Its full sign-off run with
`--record` on tracker-r41's views, the kit's extra DRC rules included
(started at commit `2efd78c`, `runs/logs/top-r16-record.txt`), reads
**SIGNOFF PASS**, 30 checks: setup +0.100 / +1.700 / +2.326 ns slow /
typical / fast in func and mbist, +0.826 ns slow in shift and +1.041 ns in
capture, hold +0.301 / +0.128 / +0.032 ns in every mode; IR VDD 1.256%,
VSS 1.173% against 1.35%; power 353.2 mW; 5,761 logic cells; clock-pin slew
72.7 ps; DRC 3 of 3 (14,543 s); LVS 11 of 11; mutants 86.7% and 80%.

The project's own checks on top-r16 with tracker-r41
(`runs/logs/top-r16-checks.txt`): scan flush through 20 chains, four-state
(10,400 values known), outline (10 of 10) and TopMetal2 spacing (102 wide
shapes, 0 violations) pass; the IR drop of each instance at 1.25 times the
virus power passes, worst u_tracker1 VSS 23.00 mV (1.916%) against 24 mV;
the hand-off views (four modes' SDCs at both levels) read back 23 of 23.
**Flat timing fails**: -0.077 ns (TNS -0.845 ns) at the slow corner in func
and mbist, on the recovery of `u_tracker2`'s clears from the top's core
reset synchronizer, which the top's sign-off on the partition's views reads
at +0.382 ns (run record "Core reset recovery into the partitions, flat";
listed in `signoff/pending`). Every other mode and corner passes, hold
+0.033 ns fast. Release 1.1 therefore is not released; the targets table
below gives release 1.0's figures.

## Release 1.0 targets and results

The table gives release 1.0's figures, of the databases of commit
`47d18ce`. Partition figures come from tracker-r41's full sign-off run (RTL of commit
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

Closed at this commit: the reset-domain faults of release 1.0, fixed in the
RTL and tested by `tb/rdc` (7 of 7, and 6 of 7 failing on release 1.0);
the sign-off bench, coverage and mutants on the changed RTL (top 12 bench
runs, lines 99.76%, branches 99.26%, mutants 86.7% and 80% against 85% and
70%); the locked limits copied as they are; capture timed at both levels;
both levels' full sign-off runs in four modes (SIGNOFF PASS, records
renewed); the project's own checks on both final databases except flat
timing; the hand-off views; the specification made true of the design.

Open:

- Flat timing of top-r16 with tracker-r41: -0.077 ns on the core reset's
  recovery into `u_tracker2` (`signoff/pending`, row `flat-timing`). The
  partition's views give scalar input constraints at an ideal input slew,
  and the top drives `rst_n` through four `sg13g2_buf_1` fanout buffers
  (0.82 ns of slew at the pin). On a scratch copy, six of those buffers
  sized up to `sg13g2_buf_4` and rerouted took flat timing to +0.100 ns
  in func and mbist, but that ECO is not yet a stage of the build, so
  release 1.1 is not released.
- `make -j 4 -k signoff` from a clean checkout of commit `2efd78c`:
  the partition repeats tracker-r41 byte for byte and passes its release
  run, but the rebuilt top parts from top-r16 at detailed placement, so
  its release run fails the record check (excepted endpoints 4,016
  against 4,020; every other check passes, setup +0.038 ns), and flat
  timing fails on it too (-0.105 ns, the same reset path). The cause of
  the placement difference was not traced (run record "make signoff from
  a clean checkout", section "Run at the reset-domain RTL"). The IR drop
  of each instance passes there (worst 22.99 mV); the command took
  5 h 45 min.
- The top's VDD drop margin: 1.256% on top-r16 (1.258% in release 1.0)
  against the 1.35% share, short of the aimed 1.215%.
- Mutant survivors, top (this RTL): 4 of 30 and 4 of 20 control mutants,
  none in `cfg_cdc` or `pulse_sync` (bars pass); partition: 18, 27 and 31.
  A port trace of release 1.0's survivors found each equal to the design
  except top 98, which ends lines earlier with the same data; the
  specification gives no cycle bound on a line start that a top-level
  check could hold it to (run record "Mutant survivors").
- A reset assertion that falls within a flop's setup and hold window of a
  sampling edge can still leave that flop metastable or a sampled word
  with some bits from before the reset; no simulation covers it (run
  record "Reset domains of the clock crossings").
- The sign-off bench's BIST request sweep asserts the reset after the
  request's write only; requests written after the assertion are swept by
  `tb/rdc` (`bist_in_reset`), not by the sign-off bench.

## Layout

```
rtl/common/   wrappers: SRAMs, clock gate, synchronizers
rtl/tracker/  partition mset_tracker
rtl/top/      top mset_top
tb/           self-checking testbench and its cell and memory models;
              tb/rdc reset-domain tests, tb/scan scan flush, tb/xcheck
              four-state simulation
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
| `make rdc` | reset-domain tests of the top RTL (`tb/rdc/run.sh`) |
| `make rdc-release-1.0` | the same tests on the top RTL of release 1.0, which must fail the six that its faults break |
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |

The default build uses neither the older repair stages (`TRACKER_ECO=1`,
`TOP_ECO=1`) nor the route fix (`TOP_ROUTE_FIX=1`), which stay as make
options, and `flow/mset_top/eco_close.tcl`, which finished top-r12's routed
repair by hand, is outside the build and CI; it runs at commit `cda2dac`,
its last change.
