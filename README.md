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

The design is **not signed off** and release 1.0 is not released
(`doc/release.rst`). The correlators were redesigned for the clock (RTL
changes after the freeze at `5bd6c92`, each with its reason: products and
pair sums in carry-save form, commits `899a147` and `10d6966`), and both
levels were placed, routed and repaired again.

The partition's last full sign-off run, tracker-r39 (`--record`, figures in
`runs/signoff.csv` from commit `f6810a4`), reads **SIGNOFF OPEN**: 28 checks
pass, among them setup and hold in every mode and corner, clock-pin slew,
slew, capacitance and fanout, DRC, LVS, IR drop, power, the RTL-to-netlist
comparison and the gate-level bench; one check is open: one net over the
antenna ratio (`net18207`, the scan-enable net of seven clock gates, ratio
275.7 against 200 on Metal3 at a clock gate's SCE pin).

The top, top-r13 (top-r12's routing repaired again in the router's own
session and read back onto tracker-r39's abstract), has had no full
sign-off run: sign-off run with `--only` on it passed routing, antennas,
electrical rules, setup and hold in every mode and corner, clocks, LVS,
power and IR drop (`runs/top-closure.rst`, section 9); DRC, the bench,
coverage and mutants were not run on it, and `levels` waits for the
partition. Flat timing across both levels misses hold by 21 ps at the fast
corner on one endpoint.

## Targets and results

Partition figures come from the full sign-off run of tracker-r39, recorded
in `runs/signoff.csv` at commit `f6810a4`: the RTL of commit `10d6966`;
tracker-r37's placement and routing (the flow with the die margins blocked
for routing), repaired in the router's own session by
`flow/mset_tracker/eco_post.tcl` of commit `4b81106` (three rounds, since
that loop compared hold in seconds with a bound in ns, fixed in `1531083`),
its abstract written by `flow/common/views.tcl` of commit `a6fe648` (run
record "Partition closure runs", section 9). Top figures come from
`signoff run --only` on top-r13 with tracker-r39 inside (runs listed in
`runs/top-closure.rst`, section 9); they are not a sign-off. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, the stated uncertainties and
extracted parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | +0.231 ns slow (tracker-r19b: -1.116 ns) | sign-off `slack`, tracker-r39 |
| Partition hold, every mode | 0 ns | +0.043 ns (worst corner) | sign-off `slack`, tracker-r39 |
| Partition slew, capacitance, fanout | Liberty and macro pin limits, fanout 8 | none over (tracker-r19b: 151 slew and 5 capacitance pins) | sign-off `electrical`, tracker-r39 |
| Partition clock-pin slew | 150 ps at typical | 98.6 ps | sign-off `clocks`, tracker-r39 |
| Partition RTL against netlist | every register | pass | sign-off `rtl`, `equiv`, tracker-r39 |
| Partition IR drop at the virus power | 0.25% share | VDD 0.063%, VSS 0.070% (0.84 mV) | sign-off `ir`, tracker-r39 |
| Partition power, virus | | 79.35 mW with the SRAMs at full duty | sign-off `power`, tracker-r39 |
| Partition DRC, LVS, routing | clean | pass (DRC 3 of 3 in 2,622 s) | sign-off `drc`, `lvs`, `routing`, tracker-r39 |
| Partition antennas | clean | 1 net over (ratio 275.7 against 200) | sign-off `antenna`, open |
| Partition cells | at most 1.5 x 97,000 (145,500) | 52,988 logic cells, buffers and ties aside (tracker-r19b 48,574) | sign-off `size`, tracker-r39 |
| Partition utilization | plan 54% at the floorplan | 63.5% placed (project ceiling 66%), 67.4% routed | `make check-floorplan`, outline check |
| Top setup, func and mbist | 0 ns | +0.061 ns slow, +1.60 ns typical, +2.48 ns fast; shift +0.61 ns slow | sign-off `--only slack`, top-r13 |
| Top hold, every mode | 0 ns | +0.197 ns slow, +0.109 ns typical, +0.041 ns fast | sign-off `--only slack`, top-r13 |
| Top slew, capacitance, fanout | Liberty and macro pin limits, fanout 8 | none over (top-r12: one SRAM output at 65.8 fF against 64 fF) | sign-off `--only electrical`, top-r13 |
| Top antennas | clean | none over (top-r12: 26 nets) | sign-off `--only antenna`, top-r13 |
| Top clock-pin slew | 150 ps at typical | met | sign-off `--only clocks`, top-r13 |
| Top routing, LVS | clean | routing pass (6 of 6); LVS pass (11 of 11, the partition taken as clean from its own run) | sign-off `--only`, top-r13 |
| Top DRC | clean | not run on top-r13 (top-r12: pass, 3 of 3 in 9,525 s) | sign-off `drc` |
| Top IR drop at the virus power | 1.35% share | VDD 1.26% (15.1 mV), VSS 1.17% (14.0 mV); under the share, but VDD short of the aimed 10% margin (1.215%) | sign-off `--only ir`, top-r13 |
| Top power, virus | | 353.8 mW, partitions included (79.35 mW each, from tracker-r39's run) | sign-off `--only power`, top-r13 |
| Flat timing, both levels | 0 ns | setup +0.061 ns slow; hold -0.021 ns fast on one endpoint (`u_tracker1` `seed_window[2]` into the seed buffer) | `flow/check/flat_timing.sh`, top-r13 with tracker-r39 |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,737 and 138 | bench `test=virus`, sign-off `bench` |
| Bench runs | all pass | 12 of 12 on the final RTL; 24 of 24 gate-level runs on tracker-r39 | sign-off `bench`, `gatesim` |
| Scan chains | flush through every chain | partition: 4 chains of 1,172 flops; top: 20 chains; both pass | `tb/scan/flush.sh`, tracker-r39 and top-r13 |

## What is closed and what is open

Closed in this revision: the partition's setup (-1.116 ns before) by the
carry-save correlators, a correlators' fence at most 322 um tall, and repair
on the routed partition in the router's own session; the partition's
clock-pin slew, slew, capacitance and fanout (clock buffers over a fanout
of 8 are cloned in the routed repair); the partition's RTL-to-netlist
comparison; the top's antennas (26 nets on top-r12; diodes legalised in
each antenna round of the top's routed repair) and its SRAM output load;
the top's edges on the new partition (its abstract is written without the
partition's routing obstructions).

Open, each with its figure in `signoff/pending` and in `doc/release.rst`:

- One partition antenna net (`net18207`): the routed repair's antenna
  rounds put every diode beside the net's repeater, and a stage that put a
  diode beside each of its eight gates (tracker-r40, not kept) left it over
  too.
- The top's full sign-off run (DRC, bench, coverage, mutants and the
  record) on top-r13, and `levels`, which waits for the partition.
- Flat timing: hold -0.021 ns at the fast corner on one endpoint, where the
  top's own sign-off on the partition's views reads +0.041 ns.
- The top's VDD drop, 1.259% against the 1.35% share, is short of the 10%
  margin that closure aims for (1.215%), at the through bus's second-stage
  clock buffer.
- The hand-off views, IR maps and release runs of the changed design.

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
