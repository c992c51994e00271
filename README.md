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
  transfer could give the core a mix of two configurations. Each reset's
  minimum length is 8 `clk` plus 5 `hclk` cycles (116.7 ns).
- A configuration request no longer stays pending through a core reset
  (commit `7e70c4f`): the `hclk` side clears it on the synchronized core
  reset and sends the registers once the core runs, so the core never
  takes a word sent before the reset, and writes made during the reset
  reach the first line after it. `s_iq_tready` now first rises on the 10th
  to 14th `clk` edge after the release at the nominal clocks
  (*Mayenne-SET interface*, 4.1.1).
- The reset-domain testbench (`tb/rdc`, 9 tests) passes all nine (`make
  rdc`); eight fail on release 1.0 (`make rdc-release-1.0`) and the two
  configuration tests fail on commit `e7760f4` (`make rdc-e7760f4`).
- Scan capture is a fourth timed mode at both levels, as the locked limits
  now require (run record "Scan capture mode"); the locked limits are
  copied as they are (`signoff lock`: LOCK PASS).
- The partition's views give `rst_n` a `max_transition` of 0.3 ns, so that
  the top repairs the core reset net into the partitions, whose slew had
  hidden a recovery miss from the top's sign-off (run record "Core reset
  recovery into the partitions, flat").
- The specification is corrected where it was false of the design.
- Antenna ratios hold in each level's GDS, with the partitions' and SRAMs'
  own metal and gates (run record "Antenna ratios in the GDS, with the
  partitions' and SRAMs' own metal"): each input pin of the partition's
  and the top's abstracts that drives a gate carries the gate area behind
  it, and the top puts
  a diode beside each partition input, each top gate that a partition
  drives and each input of its two SRAMs. The project's strict antenna
  check (`flow/check/antenna_strict.sh`) reads 0 items on tracker-r41's
  GDS and on top-r19's. The AHB test now writes each lane-0 register field
  through the other lanes alone, which the write-enable lane of each field
  must ignore.
- The partition's timing views leave out the SDC's driving cell, and
  `make signoff` checks hold on those views against flat timing at every
  top endpoint that a partition feeds (step `view-hold`). `make gds-top`
  builds every partition view that the top's flow reads, which CI checks.

The partition's RTL and flow are unchanged, and `make` rebuilds tracker-r41
byte for byte. Its full sign-off run with `--record` in a clean clone of
commit `637d617` (the kit's extra DRC rules included) reads **SIGNOFF
PASS**, 29 checks, every figure as recorded: setup +0.231 ns slow in func
and mbist, +22.19 ns in shift and capture, hold +0.043 ns fast
(`runs/logs/tracker-r41-record-637d617.txt`).

The top is laid out by `make gds-top` as top-r19 on tracker-r41 at commit
`e8732db`, from an empty build folder (`doc/images/mset_top_r19_routed.png`,
run record "Partition views with ideally driven ports, and hold against
flat timing"). The partition's timing views now leave out the SDC's
driving cell, which had put 0.039 ns of a virtual clock driver, and its
slew, into every clock-to-output arc, so that the top's repair and
sign-off read hold into the top 0.042 ns better than flat timing did
(top-r18: -0.006 ns flat). top-r19's sign-off run with the release bars
(`runs/logs/top-r19-release.txt`) passes 30 checks: setup +0.155 ns slow
in func, hold +0.042 ns, IR VDD 1.245% and VSS 1.166% against 1.35%, power
352.74 mW, antennas, DRC (without the extra rules) and LVS clean, bench 16
of 16, mutants 86.7% and 80%. It fails only the record check, whose row
holds top-r17's figures (excepted endpoints 4,022 against 4,018). Flat
timing of both netlists passes every mode at both corners: setup +0.155 ns
slow, hold +0.196 ns slow and +0.039 ns fast. Hold on the partition's
views reads no top endpoint fed from a partition better than flat (step
`view-hold`: at the fast corner 204 such endpoints within 0.3 ns, view
minus flat -0.169 to -0.007 ns; `runs/logs/top-r19-view-hold.txt`). The
partition, rebuilt byte for byte, reads **SIGNOFF PASS** with the release
bars, 30 checks, record 18 of 18 (`runs/logs/tracker-r41-release-b97a73f.txt`).
The project's own checks on top-r19 (`runs/logs/top-r19-checks.txt`) pass:
outline, TopMetal2 spacing, four-state, scan flush through 20 chains, and
the strict antenna check of its merged GDS, 0 items
(`runs/logs/top-r19-antenna.txt`). The IR drop of each instance passes,
worst u_tracker1 VSS 22.98 mV (1.915%) against 24 mV.
The top's row of `runs/signoff.csv` comes from top-r17's full run with
`--record` at commit `0f68ccb` (**SIGNOFF PASS**, 30 checks, the kit's
extra DRC rules included; `runs/logs/top-r17-record.txt`). Release 1.1 is
not released: top-r19 has no full run with `--record`, and `make signoff`
from a clean checkout has not been run on it. The targets table below gives
release 1.0's figures.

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
| Hand-off views | read back by their tools | 23 of 23 on tracker-r41 and top-r17 (run `handoff-20261229-0418`, commit `0f68ccb`) | `make handoff`, final databases |
| `make signoff` from a clean checkout | within six hours | 5 h 23 min as one command (`make -j 4 -k signoff`, commit `7165ec6`): both levels rebuilt byte for byte, SIGNOFF PASS at both levels in their release runs, every own check passing | run record "make signoff from a clean checkout" |

## What is closed and what is open

Closed at this commit: the reset-domain faults of release 1.0 and the
configuration request kept through a core reset, fixed in the RTL and
tested by `tb/rdc` (9 of 9); the sign-off bench, coverage and mutants on
the changed RTL (top 12 bench runs, mutants 86.7% and 80% against 85% and
70%, with the bench case `ladder` catching a lost seed-buffer write); the
AHB test's byte-lane writes, which a register enabled by the wrong lane
fails (the RANGE field of `rtl/top/ahb_regs.sv` written on lane 1: "byte
lanes: 00c reads 00000005, expected 0000001b"); the locked limits copied
as they are; capture timed at both levels; the antenna ratios of both
levels' GDS by the strict antenna check (0 items on tracker-r41 at commit `11d31e9`, and on top-r19);
the partition's release run at commit `b97a73f` (SIGNOFF PASS);
top-r17's full run with `--record` (SIGNOFF PASS); flat timing of top-r19
with tracker-r41 in every mode at both corners, with the partition's views
made not optimistic against it (`view-hold`); `make gds-top` from an empty
build folder; outline, TopMetal2, four-state, scan flush and the IR drop of each instance on top-r19; the specification, the integration notes and the
review table made true of the design.

Open:

- top-r19's full sign-off run with `--record`, the kit's extra DRC rules
  included (about four and a half hours), then `make signoff` from a clean
  checkout (about six hours), which make release 1.1. top-r19's release
  run fails only its record check, which holds top-r17's figures.
- The partition's fast view, timed with a sharp clock edge at its pin, is
  up to 0.017 ns later than the partition netlist at some outputs
  (`flow/check/view_arcs.sh`); with the top's clock at the pins, the
  views read every partition-fed top endpoint worse than flat on top-r19,
  which `view-hold` checks on each layout.
- tool: sign-off's antenna check reads the routed database, where a
  partition and an SRAM are abstracts, so it cannot see their own metal
  and gates behind a pin. The project's strict antenna check of each
  level's GDS stands beside it in `make signoff`.
- The hand-off views were built from top-r17 (run `handoff-20261229-0418`,
  23 of 23 read-back checks), not yet from top-r19, and with the driving
  cell in their arcs, which the hand-off's view script now leaves out.
- The top's VDD drop margin: 1.245% on top-r19 against the 1.35% share,
  short of the aimed 1.215%.
- Mutant survivors, top: 3, 14, 27 and 28 of 30 and 4 of 20 control
  mutants. Reading the RTL, 3 and 14 change no value that reaches an
  output and 27 very likely none; 28 inverts a BIST clock pin that a
  simulation without delays cannot see. Sign-off proved 27 equivalent on
  top-r16 but not within its limit on this RTL. Partition: 18, 27 and 31
  (run record "Mutant survivors").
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
| `make rdc-release-1.0` | the same tests on the top RTL of release 1.0, which must fail the eight that its faults break |
| `make rdc-e7760f4` | the same tests on the configuration handshake of commit `e7760f4`, which must fail the two configuration tests |
| `flow/check/antenna_strict.sh GDS TOPCELL OUT` | antenna ratios of a GDS by a strict copy of the kit's antenna deck, made at run time: a drain or diode counts at a layer only where the metal up to that layer joins it; a metal ratio up to 220 is listed, anything else fails (`make signoff` runs it on both levels) |
| `tests/cases/antenna_damage.sh GDS TOPCELL OUT` | the strict antenna check on a copy of a GDS with a gate that its driver joins only through a higher metal, which it must name, and on a copy joined through Metal2, which it must not |
| `flow/check/top_view_deps.sh` | fails if `make gds-top` from an empty build folder does not build every partition view that the top's flow reads (CI; `tests/cases/top_view_deps_damage.sh` must see it fail) |
| `flow/check/view_hold.sh [VIEW_LIB] [OUT]` | hold on the partition's views against flat hold at every top endpoint that a partition feeds, both corners, on sign-off's netlists and parasitics; fails where a view reads better (`make signoff` step `view-hold`) |
| `flow/check/view_arcs.sh [CORNER] [LOADS] [SLEWS]` | the partition view's clock-to-output arcs against the partition netlist, per output, at given loads and clock slews at the pin; a measurement |
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |

The default build uses neither the older repair stages (`TRACKER_ECO=1`,
`TOP_ECO=1`) nor the route fix (`TOP_ROUTE_FIX=1`), which stay as make
options, and `flow/mset_top/eco_close.tcl`, which finished top-r12's routed
repair by hand, is outside the build and CI; it runs at commit `cda2dac`,
its last change. `eco/reset_path`, the sizing trial of the core reset's
buffers into the partitions that the views' slew limit replaced, is outside
the build and CI too; it runs on the top that `make` builds at commit
`13790a0`.
