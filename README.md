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
(`doc/release.rst`). The final databases are tracker-r19b (the partition)
and top-r12 (the top, tracker-r19b's views and layout inside it). The
partition's full sign-off is OPEN and its release run FAILs on the same
three items: setup -1.116 ns on 12 endpoints, SRAM input slew and
capacitance, and clock-pin slew. The top's full sign-off is OPEN with 27
checks passed, DRC and LVS among them: it meets setup and hold in every
mode and corner (+0.009 ns setup, +0.0085 ns hold), and is open on 26
antenna nets, one SRAM output 1.8 fF over its load limit and the
partition's verdict (`levels`). The RTL is frozen at commit `5bd6c92`.

## Targets and results

Partition figures come from the full sign-off run of tracker-r19b (flow of
commit `45e7943`, `runs/tracker-closure.rst`), whose release run gave the
same figures. Top figures come from the full sign-off run of top-r12:
top-r11's routed database taken through the routed repair stage
(`flow/mset_top/eco.tcl` of commit `8fbbc69`, with tracker-r19b's views; its
antenna round after routing was stopped, and the routed database that it had
saved before that round was filled and extracted by
`flow/mset_top/eco_close.tcl` of commit `cda2dac`, which writes the database
before the extraction), then read back onto tracker-r19b's abstract
(`runs/top-closure.rst`, section 8). The project's checks ran on the same databases. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV, the stated uncertainties and
extracted parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | -1.116 ns slow (12 of 9,081 endpoints, TNS -5.41 ns), second correlator's products; +1.83 ns typical, +2.29 ns fast | sign-off `slack`, open |
| Partition hold, every mode | 0 ns | +0.145 ns slow, +0.106 ns typical, +0.048 ns fast | sign-off `slack` |
| Partition slew and capacitance | Liberty and macro pin limits | slew over the SRAM input limits on 151 pins slow, 90 typical, 32 fast (A_ADDR[2] 1.271 ns against 0.595 ns); capacitance to 333 fF on 5 pins | sign-off `electrical`, open |
| Partition clock-pin slew | 150 ps at typical | 204.8 ps on 8 of 4,236 pins | sign-off `clocks`, open |
| Partition IR drop at the virus power | 0.25% share | 0.069% (0.83 mV) | sign-off `ir` |
| Partition power, virus | | 74.7 mW with the SRAMs at full duty | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | all pass (DRC 3 of 3) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Partition cells | at most 1.5 x 97,000 (145,500) | 48,574 logic cells, buffers and ties aside | sign-off `size` |
| Partition release bars | nothing open | FAIL on slack, clocks, electrical; 18 of 18 figures equal the record | `signoff run --release` |
| Top setup, func and mbist | 0 ns | +0.009 ns slow, +1.62 ns typical, +2.49 ns fast; shift +0.66 ns slow | sign-off `slack` |
| Top hold, every mode | 0 ns | +0.186 ns slow, +0.064 ns typical, +0.0085 ns fast | sign-off `slack` |
| Top slew, capacitance, fanout | Liberty and macro pin limits, fanout 8 | slew met; capacitance 65.8 fF against 64 fF on one SRAM output (`u_seed_buffer` `A_DOUT[26]`) | sign-off `electrical`, open |
| Top clock-pin slew | 150 ps at typical | met | sign-off `clocks` |
| Top antennas | clean | 26 nets over the ratio (top-r11 46, top-r7 211), worst ratio 356 | sign-off `antenna`, open |
| Top routing | 0 violations | pass | sign-off `routing` |
| Top DRC | clean | top-r12: pass, 3 of 3 in 9,525 s (top-r11: pass, 9,743 s) | sign-off `drc` |
| Top IR drop at the virus power | 1.35% share | VDD 1.20% (14.4 mV), VSS 1.11% (13.4 mV) | sign-off `ir` |
| Top power, virus | | 335.0 mW, partitions included | sign-off `power` |
| Top LVS, macros, grid, bench, gate-level simulation | clean, all pass | pass | sign-off |
| IR drop per partition instance, 1.25 x virus | 2% (24 mV) per rail, top's drop at the pins added | top-r12 with tracker-r19b: worst u_tracker1 VDD 19.24 mV (1.60%: 16.91 mV of top at its pins, 2.32 mV of its own), VSS 18.22 mV; top's own worst VDD 17.65 mV, VSS 16.61 mV; pass; maps and worst cells in `doc/images/ir/` | `flow/check/ir_instances.sh` |
| Flat timing across the hierarchy | 0 ns | top-r12 with tracker-r19b: setup -1.117 ns slow in func and mbist (the partition's own product paths, TNS -21.9 ns over four instances), +0.662 ns in shift, +2.49 ns fast; hold +0.131 ns slow, -0.010 ns fast on one endpoint (u_tracker1 strain_valid into the strain buffer's write wait), every mode; fail (the port reference now taken over the top's own registers, as at the top's sign-off) | `flow/check/flat_timing.sh` |
| SRAM clock lead over the flops | 0.8 to 1.0 ns slow | partition 0.89 to 0.94 ns, top 0.97 ns (tree stage logs) | `FLW-0602` |
| Scan chains | flush through every chain | top-r12 with tracker-r19b inside: 20 top chains (3,241 shift cycles) pass; partition 4 chains pass on tracker-r19b | `tb/scan/flush.sh` |
| No control output unknown after reset | four-state simulation | top-r12 and tracker-r19b netlists: 10,400 values known over 200 cycles after reset, pass | `tb/xcheck/run.sh` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | top-r12 GDS: 102 wide shapes, 0 violations | `flow/check/tm2_spacing.py` |
| Outlines | partition 1.5:1, top 1.4:1, channels 50 um | top-r12 10 of 10 pass (channels 49.92 um); partition 3 of 3 on tracker-r19b | `flow/check/outline_check.sh` |
| Floorplan and scan targets | plan | 10 of 10 pass on tracker-r19b's routed database | `flow/check/floorplan_check.tcl` |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,737 and 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12 on RTL and netlists | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed in this revision: the top's setup, hold, slew, clock-pin slew and DRC
(repair on the routed top with extracted parasitics, diodes from the loaded
routes' antenna check, and only the database written before extraction,
`runs/routed-repair.rst`); flat timing's port reference, now the top's own
registers as at the top's sign-off; the hand-off views of the final
databases (`make handoff`: 21 of 21 read-back checks pass, manifest in
`doc/handoff/`) and their IR maps (`doc/images/ir/`); and, from earlier
revisions, the wire RC fitted to sign-off's extraction, repair in sign-off's modes, scan chains
ordered by placement, the near row's gap and the correlators' fence,
global routing without overflow at both levels, the top's clock roots
within fanout 8, repeatable tree stages, the interface and integration
notes, and the reset tests between the clocks.

Open, each with its figure in `signoff/pending` and in `doc/release.rst`:

- Partition setup (-1.116 ns) in the second correlator, SRAM input slew
  and clock-pin slew. Three routed repairs (every net routed again, the
  changed nets' reserve lowered, repair in the router's own session)
  cleared the slew and clock-pin misses in their own extraction but left
  setup at -2.71, -1.65 and -1.88 ns: any correlator net routed again takes
  a longer path through the crowded gcells. A 1.0 ns setup margin behind
  the tree read -1.252 ns after routing (tracker-r22), and a placement with
  the correlators' fence at a density of 0.45 stopped in the flow's own
  repair (RSZ-2008, tracker-r21). It needs a placement with room in the
  correlators that routes through.
- Top antennas (26 nets): a repair round after detailed routing stalls the
  router (18 violations on top-r12).
- One top SRAM output 1.8 fF over its load limit.
- The top's release run (not run: it repeats the 3.3-hour DRC after the
  recorded run), and the top's `levels` check, which needs the partition
  to pass.
- `make signoff` end to end from a clean checkout was not timed this
  revision.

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
| `make gds-tracker TRACKER_ECO=1` | the partition with the routed repair stage (off by default; see `runs/routed-repair.rst`) |
| `tb/scan/flush.sh LEVEL NETLIST [PARTITION_NETLIST]` | scan flush through every chain |
| `tb/xcheck/run.sh [TOP_NETLIST PARTITION_NETLIST]` | four-state simulation after reset |
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |
