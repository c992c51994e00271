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
pair sums in carry-save form, commits `899a147` and `10d6966`), and the
partition was placed, routed and repaired again. The last full sign-off run
of the partition, tracker-r32e, met setup (+0.122 ns) and hold (+0.061 ns)
in every mode and corner, clock-pin slew, DRC, LVS, antennas and IR drop,
and read FAIL on `rtl` (three constant-one pair-sum register bits that
synthesis took out, since left out of the RTL) and OPEN on 4 slew and
2 capacitance pins (since cleared in the routed repair's own extraction,
tracker-r32f). The partition of the final RTL and flow, tracker-r37, was
routed without violations; its routed repair took it from -1.110 ns to
+0.232 ns of setup on its own extraction, with hold at -0.017 ns (scan
controls free) and one antenna net left, and it has not been finished or
signed off (`runs/tracker-closure.rst`, sections 8 and 9). The top's last full sign-off is top-r12's, with the
earlier partition tracker-r19b inside: OPEN with 27 checks passed, DRC and
LVS among them, setup +0.009 ns and hold +0.0085 ns, open on 26 antenna
nets, one SRAM output 1.8 fF over its load limit and the partition's
verdict (`levels`). The top has not been read back onto the new partition.

## Targets and results

Partition figures come from the full sign-off run of tracker-r32e, recorded
in `runs/signoff.csv`: the RTL of commit `899a147`; tracker-r32's placement
and routing (the flow of `899a147` with the correlators' fence at most
322 um tall), repaired in two rounds in the router's own session by
`flow/mset_tracker/eco_post.tcl` of `5958b8b` (`runs/tracker-closure.rst`,
section 9). Top
figures come from the full sign-off run of top-r12 with tracker-r19b
inside (`runs/top-closure.rst`, section 8). Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, the stated uncertainties and extracted
parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | +0.122 ns slow (tracker-r19b: -1.116 ns) | sign-off `slack` |
| Partition hold, every mode | 0 ns | +0.061 ns (worst corner) | sign-off `slack` |
| Partition slew and capacitance | Liberty and macro pin limits | slew over the SRAM input limit on 4 pins (u_post_lo `A_BIST_DIN[6]`, 0.608 ns against 0.595 ns), capacitance over 300 fF on 2 pins (308.8 fF); tracker-r19b: 151 and 5 pins | sign-off `electrical`, open |
| Partition clock-pin slew | 150 ps at typical | 114.6 ps | sign-off `clocks` |
| Partition RTL against netlist | every register | 12 accumulator bits differ (constant-one registers taken out by synthesis; the RTL now registers them no more) | sign-off `rtl`, fail |
| Partition IR drop at the virus power | 0.25% share | VDD 0.085%, VSS 0.089% (1.07 mV) | sign-off `ir` |
| Partition power, virus | | 79.85 mW with the SRAMs at full duty | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | all pass (DRC 3 of 3) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Partition cells | at most 1.5 x 97,000 (145,500) | 53,278 logic cells, buffers and ties aside (tracker-r19b 48,574) | sign-off `size` |
| Partition utilization | plan 54% at the floorplan | 61% at the floorplan, 67.6% placed (the project's own ceiling of 66% is exceeded; outlines are locked) | `make check-floorplan`, fail |
| Top setup, func and mbist | 0 ns | +0.009 ns slow, +1.62 ns typical, +2.49 ns fast; shift +0.66 ns slow | sign-off `slack`, top-r12 |
| Top hold, every mode | 0 ns | +0.186 ns slow, +0.064 ns typical, +0.0085 ns fast | sign-off `slack`, top-r12 |
| Top slew, capacitance, fanout | Liberty and macro pin limits, fanout 8 | slew met; capacitance 65.8 fF against 64 fF on one SRAM output (`u_seed_buffer` `A_DOUT[26]`) | sign-off `electrical`, open |
| Top clock-pin slew | 150 ps at typical | met | sign-off `clocks` |
| Top antennas | clean | 26 nets over the ratio, worst ratio 356 | sign-off `antenna`, open |
| Top DRC, LVS, routing | clean | top-r12: pass, DRC 3 of 3 in 9,525 s | sign-off `drc`, `lvs`, `routing` |
| Top IR drop at the virus power | 1.35% share | VDD 1.20% (14.4 mV), VSS 1.11% (13.4 mV) | sign-off `ir`, top-r12 |
| Top power, virus | | 335.0 mW, partitions included (top-r12) | sign-off `power` |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,737 and 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12 on the final RTL; 24 of 24 gate-level runs on tracker-r32e | `make -f tb/bench.mk bench`, sign-off `gatesim` |
| Scan chains, partition | flush through every chain | 4 chains of 1,172 flops pass on tracker-r32e | `tb/scan/flush.sh` |

Earlier figures of the top's own checks (flat timing, IR per partition
instance, scan flush of the whole design, four-state simulation, TopMetal2
spacing, outlines) were measured on top-r12 with tracker-r19b and are in
`doc/integration.rst`; they have not been measured with the new partition.

## What is closed and what is open

Closed in this revision: the partition's setup (-1.116 ns before) by the
carry-save correlators, a correlators' fence at most 322 um tall, and repair
on the routed partition in the router's own session (rounds on an
extraction of a copy, so that the router's patches stay); the partition's
clock-pin slew; the partition's SRAM input slew from 151 pins to 4, and 0
in the repair stage's own extraction once antenna repair went inside its
rounds.

Open, each with its figure in `signoff/pending` and in `doc/release.rst`:

- The partition of the final RTL and flow (tracker-r37): its routed repair
  and its full sign-off. tracker-r32e's records stand for the partition
  until then.
- The top on the new partition: read back onto its abstract, and signed
  off. Read onto tracker-r32e's abstract, top-r12's routing met setup and
  hold as before, but 12 partition nets in the die margins grew the
  abstract and gave 84 shorts and spacing violations at the partition
  edges; the partition's margins are now blocked for routing.
- Top antennas (26 nets): a repair round after detailed routing stalls the
  router (18 violations on top-r12).
- One top SRAM output 1.8 fF over its load limit.
- The partition's placed utilization, 67.6%, over the project's ceiling of
  66% (`flow/check/floorplan_check.tcl`).
- The release runs of both levels; `make signoff` end to end from a clean
  checkout was not timed this revision.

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
