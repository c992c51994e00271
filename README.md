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

The design is **not signed off**. Both levels go from RTL to GDS, and
the final databases of this revision have had sign-off runs: the partition
tracker-r19b in full, the top top-r11 without DRC, mutants and coverage
(those ran in CI on the same RTL). The RTL is frozen at commit `5bd6c92`.
The partition misses setup by 1.12 ns on 12 endpoints and the top by 1.27
ns on 9; hold closes at every corner and mode in the partition and misses
by 0.037 ns on 3 endpoints at the top.

## Targets and results

Partition figures come from the full sign-off run of tracker-r19b: the
flow of commit `45e7943` from tracker-r16's placement, which that flow
rebuilds bit for bit (`runs/tracker-closure.rst`). Top figures come from the
sign-off run of top-r11: the flow of `45e7943`, built on tracker-r16's
views and read back onto tracker-r19b's abstract (`runs/top-closure.rst`).
The figures below stand at commit `5cf46e3` and later. The project's
checks ran on the same databases. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV, the stated uncertainties and extracted parasitics, in
every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | -1.116 ns slow (12 of 9,081 endpoints, TNS -5.41 ns), second correlator's products | sign-off `slack`, open |
| Partition hold, every mode | 0 ns | met at slow, typical and fast in func, mbist and shift | sign-off `slack` |
| Partition slew and capacitance | Liberty and macro pin limits | slew over the SRAM input limits on 151 pins (A_ADDR[2] 1.271 ns against 0.595 ns), capacitance to 333 fF on 5 pins | sign-off `electrical`, open |
| Partition clock-pin slew | 150 ps at typical | 204.8 ps on 8 of 4,236 pins | sign-off `clocks`, open |
| Partition IR drop at the virus power | 0.25% share | 0.069% (0.83 mV) | sign-off `ir` |
| Partition power, virus | | 74.7 mW with the SRAMs at full duty | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | all pass (DRC 3 of 3 in 2,699 s) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Partition cells | at most 1.5 x 97,000 | 48,574 logic cells | sign-off `size` |
| Scan hops | bounded | longest 605.6 um at global placement, every hop over 100 um from a flop with functional loads buffered (20 on tracker-r13) | `FLW-0525`, `runs/repair-modes.rst` |
| Nets across the near macro row | no detour | tracker-r19b: 302 nets, 311.0 mm routed for 200.0 mm half perimeter (ratio 1.55); tracker-r16 1.18, tracker-r12 1.41 | `flow/check/band_detour.tcl` |
| Global-route overflow | none | partition 0 (gap 120 um), top 0 (strain SRAM east of the pins) | global route logs |
| Top setup, func and mbist | 0 ns | -1.270 ns slow (9 of 4,830 endpoints, TNS -2.98 ns), input distribution into `core_idle` | sign-off `slack`, open |
| Top hold | 0 ns | -0.005 slow, -0.017 typical, -0.037 ns fast (3 endpoints, a partition's BIST fail flag into the CDC snapshot) | sign-off `slack`, open |
| Top recovery in shift | 0 ns | met (top-r10: -1.495 ns) | sign-off `slack` |
| Top slew, capacitance, fanout | Liberty limits, fanout 8 | slew 2.80 ns on 2 pins, capacitance 302.9 fF on 1 pin; no clock buffer over fanout 8 | sign-off `electrical`, open |
| Top clock-pin slew | 150 ps at typical | 237.1 ps on 1 of 1,989 pins (`thru_out_valid`) | sign-off `clocks`, open |
| Top antennas | clean | 46 nets over the ratio (top-r7: 211) | sign-off `antenna`, open |
| Top routing | 0 violations | detailed routing 0 violations | flow log, sign-off `routing` |
| Top DRC | clean | not run on top-r11; top-r9 (same top flow on tracker-r12's layout) see `runs/top-closure.rst` | open |
| Top IR drop at the virus power | 1.35% share | VDD 1.20% (14.4 mV), VSS 1.11% (13.4 mV); passes, the run failed `ir` only on its stale pending row | sign-off `ir` |
| Top power, virus | | 335.0 mW, partitions included | sign-off `power` |
| Top LVS, macros, grid, routing | clean | pass | sign-off `lvs`, `macros`, `grid`, `routing` |
| IR drop per partition instance, 1.25 x virus | 2% (24 mV) per rail, top's drop at the pins added | worst u_tracker1 VDD 19.23 mV (1.60%), VSS 18.22 mV; top's own worst VDD 17.65 mV, VSS 16.61 mV; pass | `flow/check/ir_instances.sh` |
| Flat timing across the hierarchy | 0 ns | top-r11 with tracker-r19b: setup -1.270 ns slow, +2.54 ns fast; hold -0.351 ns slow, -0.149 ns fast on `s_iq_tdata` into the input distribution; fail | `flow/check/flat_timing.sh`, open |
| SRAM clock lead over the flops | 0.8 to 1.0 ns slow | partition 0.89 to 0.94 ns, top 0.97 ns (tree stage logs) | `FLW-0602` |
| Scan chains | flush through every chain | partition 4 chains, top 20 chains, final netlists, pass | `tb/scan/flush.sh` |
| No control output unknown after reset | four-state simulation | final netlists of both levels pass | `tb/xcheck/run.sh` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | top-r11 GDS passes | `flow/check/tm2_spacing.py` |
| Outlines | partition 1.5:1, top 1.4:1, channels 50 um | pass at both levels | `flow/check/outline_check.sh` |
| Floorplan and scan targets | plan | 10 of 10 pass on tracker-r19b's routed database | `flow/check/floorplan_check.tcl` |
| `line_cycles`, `window_cycles` (virus) | 8,820 and 140 | 8,737 and 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12 on RTL and netlists | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed in this revision: the wire RC fitted per corner to sign-off's
extraction (`runs/rc-calibration.rst`), repair in sign-off's modes with
buffering and without the rebuffer rows (`runs/repair-modes.rst`), scan
chains ordered by placement with bounded hops, the near row's gap and the
correlators' fence, the SDC's ideal SRAM latency removed behind the tree,
global routing without overflow at both levels, the strain SRAM and its
buffer at the east end of the spine, the top's clock roots within fanout 8,
repeatable tree stages (`runs/repeatability.rst`), the floorplan check
through repair cells, the interface and integration notes, and the reset
tests between the clocks.

Open, each with its figure in `signoff/pending`:

- Partition setup (-1.12 ns) in the second correlator, SRAM input slew and
  clock-pin slew in the middle band. Repair on the global route's
  parasitics made setup 2 to 3 ns worse after the reroute of the changed
  nets (tracker-r17 to r19), so the partition routes the tree's state
  unrepaired, and its electrical misses stand.
- The routed repair stage (`eco.tcl`) restarts detailed routing from the
  whole design and is not run.
- Top setup (-1.27 ns), hold (-0.037 ns), two slew pins, one clock pin, 46
  antenna nets; the repair after detailed routing did not converge.
- Top DRC of the final top (not run: it takes about 3.3 hours; on top-r9
  the run lost one of its decks to the out-of-memory killer while other
  runs shared the machine), and flat timing across the hierarchy (see its
  row in `signoff/pending`).
- The hand-off views (`make handoff`) and the IR maps were built on the
  earlier databases only.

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
| `tb/scan/flush.sh LEVEL NETLIST [PARTITION_NETLIST]` | scan flush through every chain |
| `tb/xcheck/run.sh [TOP_NETLIST PARTITION_NETLIST]` | four-state simulation after reset |
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |
