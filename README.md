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

![Routed partition: four SRAMs in two rows at the north edge, the loop band below them](doc/images/mset_tracker_routed.png)

The design is **not signed off**. Both levels go from RTL to GDS with make,
and both have had a full sign-off run in every mode and corner, recorded
in `runs/signoff.csv`.
The RTL is frozen at commit `5bd6c92`. The partition misses setup by 1.32 ns
at the slow corner and the top by 3.93 ns, both on long nets that the flow's
estimates read within limits. The top's routing, LVS and grid are clean; its
DRC, antennas and share of the IR drop are not.

## Targets and results

Partition figures come from the sign-off run of tracker-r12, the flow of
commit `0d5b23e` from tracker-r11's placement (stages 1 to 3 of commit
`b79bd89`, whose inputs are unchanged). Top figures come from the sign-off
run of top-r7, built from synthesis on tracker-r11's views with the flow of
commit `0d5b23e` to the tree, the global route of `50c8445` and the
finishing of `10e0232`, and read back onto tracker-r12's abstract
(`runs/repair-chains.rst`). Project checks ran on the same
databases. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the
stated uncertainties and extracted parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | -1.32 ns slow (53 of 9,081 endpoints, TNS -20.1 ns), +1.92 ns typical, +2.34 ns fast | sign-off `slack`, open |
| Partition setup, shift | 0 ns | +21.5 ns slow | sign-off `slack` |
| Partition hold, every mode | 0 ns | +0.103 ns slow, +0.035 ns typical, -0.013 ns fast (4 endpoints, bist_data inputs) | sign-off `slack`, open |
| Partition slew and capacitance | Liberty and macro pin limits | slew to 4.01 ns on 79 pins, capacitance to 601 fF on 33 pins, slow corner | sign-off `electrical`, open |
| Partition clock-pin slew | 150 ps at typical | 182.2 ps on 4 of 4,236 pins | sign-off `clocks`, open |
| Partition placed timing after repair | -0.42 ns | -0.30 ns, TNS -7.03 ns (functional, scan held) | `flow/check/func_timing.sh` on tracker-r12's placement |
| Top placed timing after repair | -0.42 ns | -0.17 ns, TNS -1.21 ns (functional) | top-r7 placement repair stage |
| SRAM clock lead over the flops | 0.8 to 1.0 ns slow | partition 0.86 to 0.91 ns slow, 0.23 to 0.28 ns fast (tracker-r12); top 0.92 ns slow, 0.32 ns fast (top-r7) | tree stage's log, `runs/tracker-clock-tree.rst` |
| Partition IR drop at the virus power | 0.5% share | VDD 0.06% (0.75 mV), VSS 0.08% (0.92 mV) | sign-off `ir` |
| Partition power, virus | | 79.6 mW with the SRAMs at full duty | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS match, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Partition register correspondence | every register | 7 of 7 items pass | sign-off `rtl` |
| `line_cycles` (virus) | at most 8,820 | 8,737 | bench `test=virus` |
| `window_cycles` (virus) | at most 140 | 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12, on the RTL and on the netlists of both levels | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | partition 100% and 99.2%; top passes | sign-off `coverage` |
| Mutants | 85% all, 70% control | partition 90% and 100%; top passes | sign-off `mutants`, `runs/mutants.rst` |
| Partition logic cells | at most 49,500 (1.5 x 33,000) | 48,574 | sign-off `size` |
| Partition outline | 1.5:1, 54% at floorplan | core 1,848 x 1,228.5 um (1.504:1), 65.9% routed without fillers | `flow/check/outline_check.sh` |
| Top outline | 1.4:1, channels at most 50 um | die 4,130.88 x 2,950.50 um (1.400:1), channels 49.92 um, 10 of 10 pass | `flow/check/outline_check.sh` |
| Scan chains | flush through every chain | partition 4 chains, top 20 chains (final netlists), pass | `tb/scan/flush.sh` |
| No control output unknown after reset | four-state simulation | RTL and the final netlists: 10,400 values known over 200 cycles | `tb/xcheck/run.sh` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | top GDS: 100 wide shapes, 0 violations | `flow/check/tm2_spacing.py` |
| Top routing | no overflow, 0 violations | global 28 gcells over; detailed routing 0 violations after 10 iterations (46 minutes) | sign-off `routing` |
| Both levels from a clean checkout | make builds to GDS | `make gds-tracker views-tracker gds-top` at `2798ed4`: partition routed clean, top 34 gcells over at global route and 0 violations after 9 iterations (23 minutes), GDS of both | clean clone, outside sign-off |
| Top setup, func and mbist | 0 ns | -3.93 ns slow (174 of 4,830 endpoints, TNS -175.8 ns), +1.46 ns typical, +2.41 ns fast | sign-off `slack`, open |
| Top hold | 0 ns | +0.070 ns slow, +0.021 ns typical, -0.037 ns fast (16 endpoints, the strain buffer's write data into the seed buffer's scan inputs) | sign-off `slack`, open |
| Top slew and capacitance | Liberty limits | slew to 3.72 ns on 407 pins, capacitance to 499 fF on 325 pins; fanout 16 on 6 clock buffers | sign-off `electrical`, open |
| Top clock-pin slew | 150 ps at typical | passes | sign-off `clocks` |
| Top LVS, macros, grid | clean | LVS match, macros and grid pass | sign-off `lvs`, `macros`, `grid` |
| Top antennas | clean | 211 nets over the ratio | sign-off `antenna`, open |
| Top IR drop at the virus power | 1.1% share | VDD 1.12% (13.4 mV), VSS 1.38% (16.6 mV) | sign-off `ir`, open |
| Top power, virus | | 352.7 mW | sign-off `power` |
| Top DRC | clean | 862 rules; Slt.c.TM2 on 2 TopMetal2 straps wider than 30 um, the rest clean | sign-off `drc`, open |
| IR drop per partition instance, 1.25 x virus | 2% (24 mV) per rail | VDD 15.2 to 16.6 mV, VSS 19.2 to 19.8 mV, pass; top's own worst 15.6 and 18.3 mV (routed top-r7 with tracker-r12) | `flow/check/ir_instances.sh` |
| Flat timing across the hierarchy | 0 ns | setup -3.93 ns slow (TNS -256.3 ns), +2.25 ns fast; hold -0.153 ns slow, -0.083 ns fast, on input ports (top-r7 with tracker-r12) | `flow/check/flat_timing.sh`, open |
| SRAM full-duty power for IR | derived | 2P 8.94 mW, 1P 5.70 mW added per macro | `runs/macro-power.rst` |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the
RTL at `LAGS = 2` with full-size memories, frozen at `5bd6c92`, the
testbench (12 runs, passing on the RTL and on both levels' netlists), the
constraints of the three modes at both levels, and a flow that takes both
levels from RTL to GDS (scan flops and chains, floorplans, grids,
placement, clock trees with the early SRAM branch, repair at placement,
behind the tree and at global route, routing, fill, GDS, partition views
one corner a session). Placed timing meets the target at both levels. The
partition's sign-off passes 25 checks, among them DRC, LVS, antennas,
routing, IR drop, power, equivalence, gate-level simulation and mutants;
the top's passes lock, design, size, structure, equivalence, bench,
coverage, mutants, gate-level simulation, rtl, crossings, placement,
macros, grid, routing, parasitics, corners, LVS, power, clock-pin slew,
constraints, SDC and exceptions. Scan chains flush on both final netlists,
the drop per partition instance passes, and the outlines, channels and
TopMetal2 spacing meet the plan.

Open, each with its figure in `signoff/pending`:

- Partition setup (-1.32 ns), slew, capacitance and clock-pin slew, on the
  nets between the middle band and the loop band and in the first
  correlator, where the post-energy operand register also drives a 1.6 mm
  scan hop and the product register stands 1.45 mm from its multiplier.
  Hold misses by 0.013 ns on the bist_data inputs at the fast corner.
- The repair stage on the routed partition (`TRACKER_ECO=1`) reads
  sign-off's slack, but its detailed routing restarts from the whole design
  (423,847 violations) and was stopped.
- Top setup (-3.93 ns), slew and capacitance, on long spine nets that
  single-strength gates drive unbuffered; hold misses by 0.037 ns into the
  seed buffer's scan inputs.
- Top antennas (211 nets): repair at global route was left out because
  every reroute through the spine's remaining overflow took tens of minutes.
- The top's share of the IR drop: VDD 1.12% and VSS 1.38% against 1.1%.
- Top DRC: two TopMetal2 straps wider than 30 um without slits. The grid
  now lays such straps as two, checked at the floorplan only.
- Flat timing across the hierarchy.
- The flow does not repeat exactly after placement. A clean clone's
  `make gds-tracker views-tracker` at commit `2798ed4` gave the same
  synthesis, placement and abstract bit for bit as tracker-r12, but a
  different routed netlist (global route -0.46 ns, TNS -9.91 ns against
  -9.83 ns).
- `make check-floorplan` on the routed partition reports flops on no chain,
  because it does not follow the hold buffers that repair put into the
  chains. The scan flush, which traces through them, passes.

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
| `flow/check/func_timing.sh ODB SDC [CTS] [OUT]` | functional-mode slack of a flow database by unit, scan controls held |
| `bash .ci/run` | the landing checks |
