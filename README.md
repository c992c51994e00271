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
the partition has had a full sign-off run and the top a run of every check
but DRC, gate-level simulation and mutants. The RTL is frozen at commit
`5bd6c92`. The partition misses setup by 2.23 ns at the slow corner, on nets
between its two bands. The top's routing is not clean (65 violations), and
its timing and electrical checks fail on unbuffered nets into the
partitions.

## Targets and results

Partition figures come from the sign-off run (`runs/signoff.csv`) of run
tracker-r11-bands, built by `make gds-tracker views-tracker` at commit
`b79bd89` on the RTL of the freeze. Top figures come from run top-r6
(`runs/top-route.rst`), routed by the flow of commits `7ef4998` and
`d62f3a9` on the views of run tracker-r8-copies and finished on those of
tracker-r11, with sign-off's partial run and the project's own scripts on its
final database.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the stated
uncertainties and extracted parasitics, in every mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, func and mbist | 0 ns | -2.23 ns slow (137 of 9,081 endpoints, TNS -70.6 ns), +2.16 ns typical, +2.53 ns fast | sign-off `slack`, open |
| Partition setup, shift | 0 ns | +22.2 ns slow | sign-off `slack` |
| Partition hold, every mode | 0 ns | +0.010 ns slow, -0.009 ns typical, -0.040 ns fast (35 input-port endpoints) | sign-off `slack`, open |
| Partition slew and capacitance | Liberty and macro pin limits | slew to 4.4 ns on 266 pins, capacitance to 648 fF on 44 pins, slow corner | sign-off `electrical`, open |
| Partition clock-pin slew | 150 ps at typical | 216.6 ps on 4 of 4,236 pins | sign-off `clocks`, open |
| Partition placed timing after repair | -0.42 ns | -0.63 ns, TNS -11.9 ns (functional, scan held) | `flow/check/func_timing.sh`, rebuild of r11's placement, open |
| SRAM clock lead over the flops | 0.8 to 1.0 ns slow | partition 0.86 to 0.91 ns slow, 0.23 to 0.28 ns fast (tracker-r11); top 0.99 ns slow, 0.36 ns fast (top-r6) | clock step, `runs/tracker-clock-tree.rst`, `runs/top-route.rst` |
| Partition IR drop at the virus power | 0.5% share | 0.061% (0.73 mV) | sign-off `ir` |
| Partition power, virus | | 79.5 mW with the SRAMs at full duty (cells 43.7 mW) | sign-off `power` |
| Partition DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS match, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Partition register correspondence | every register | 7 of 7 items pass | sign-off `rtl` |
| `line_cycles` (virus) | at most 8,820 | 8,737 | bench `test=virus` |
| `window_cycles` (virus) | at most 140 | 138 | bench `test=virus` |
| Bench runs | all pass | 12 of 12, on the RTL and the partition's netlists | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | partition 100% and 99.2%; top passes in CI | sign-off `coverage` |
| Mutants | 85% all, 70% control | partition 90% and 100% | sign-off `mutants`, `runs/mutants.rst` |
| Partition logic cells | at most 49,500 (1.5 x 33,000) | 48,574 | sign-off `size` |
| Partition outline | 1.5:1, 54% at floorplan | core 1,848 x 1,228.5 um (1.504:1), 65.7% routed without fillers | `flow/check/outline_check.sh` |
| Top outline | 1.4:1, channels at most 50 um | die 4,130.88 x 2,950.50 um (1.400:1), channels 49.92 um, 10 of 10 pass | `flow/check/outline_check.sh` (top-r6) |
| Scan chains | flush through every chain | partition 4 chains (final netlist); top 20 chains (top-r6 globally routed netlist), pass | `tb/scan/flush.sh` |
| No control output unknown after reset | four-state simulation | RTL and the top-r6 globally routed netlist with tracker-r11's: 10,400 values known over 200 cycles | `tb/xcheck/run.sh` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | top-r6 GDS: 100 wide shapes, 0 violations | `flow/check/tm2_spacing.py` |
| Top routing | no overflow, 0 violations | global 19 gcells over; detailed 65 violations (48 shorts) after 21 iterations | sign-off `routing`, open |
| Top setup, func and mbist | 0 ns | -8.94 ns slow (454 of 4,831 endpoints), -1.17 ns typical | sign-off `slack`, open |
| Top hold | 0 ns | -0.39 ns slow, -0.21 ns fast | sign-off `slack`, open |
| Top slew and capacitance | Liberty limits | slew to 17.4 ns on 1,065 pins, capacitance to 2,667 fF on 439 pins | sign-off `electrical`, open |
| Top clock-pin slew | 150 ps at typical | 175.2 ps on 9 of 1,989 pins | sign-off `clocks`, open |
| Top antennas, LVS | clean | 76 nets over the ratio; LVS 1 short and 2 wires touching a partition's inner metal | sign-off `antenna`, `lvs`, open |
| Top IR drop at the virus power | 1.1% share | VDD 1.08% (13.0 mV), VSS 1.21% (14.5 mV) | sign-off `ir`, open |
| Top power, virus | | 353.3 mW | sign-off `power` |
| Top DRC | clean | not run | open |
| IR drop per partition instance, 1.25 x virus | 2% (24 mV) per rail | VDD 15.1 to 16.6 mV, VSS 17.3 to 17.5 mV; top's own worst 15.2 mV (globally routed top-r6) | `flow/check/ir_instances.sh` |
| Flat timing across the hierarchy | 0 ns | setup -13.52 ns slow, -7.55 ns fast; hold -0.93 ns slow, -0.42 ns fast (globally routed top-r6, estimated top wires) | `flow/check/flat_timing.sh`, open |
| SRAM full-duty power for IR | derived | 2P 8.94 mW, 1P 5.70 mW added per macro | `runs/macro-power.rst` |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the
RTL at `LAGS = 2` with full-size memories, frozen at `5bd6c92`, the
testbench (12 runs, passing on the RTL and on the partition's netlists), the
constraints of the three modes at both levels, and a flow that takes the
partition from RTL to GDS (scan flops and chains, floorplan with the middle
band fenced during global placement, grid, placement, clock tree with the
early SRAM branch, routing, fill, GDS, views one corner a session). The
partition's sign-off run passes lock, design, size, structure, placement,
grid, antennas, crossings, equivalence, macros, routing, parasitics,
corners, LVS, coverage, bench, power, rtl, IR drop, exceptions, constraints,
SDC, gate-level simulation, mutants and DRC. Its scan chains flush, and its
outline and utilization meet the plan. CI runs coverage on both levels.

Open, each with its figure in `signoff/pending`:

- Partition timing: setup -2.23 ns at the slow corner, with slew,
  capacitance and clock-slew misses, on the nets between the middle band
  and the loop band, which repair before routing estimates straight across
  the near macro row (`runs/tracker-bands.rst`); the correlators' worst path
  is -1.44 ns behind a chain of repair buffers. Hold misses on input ports by
  up to 0.040 ns at the fast corner. The repair stage on the routed database
  (`TRACKER_ECO=1`) stops with DRT-1010.
- Placed timing of the partition after repair is -0.63 ns, over the
  -0.42 ns target.
- The top (top-r6) has a GDS with the grid that brings the drop within its
  share (`runs/top-grid.rst`), but it is not clean. Sign-off (all but DRC,
  gate-level simulation and mutants) passes lock, design, size, equivalence,
  rtl, crossings, placement, grid, corners, parasitics, constraints, SDC,
  exceptions, bench and coverage, and fails on routing (65 violations, most
  of them shorts against the spine's supply straps and via stacks), antennas
  (76 nets), LVS (one short, two wires touching a partition's inner metal),
  setup (-8.94 ns in the strain buffer's queue), hold (-0.39 ns from the
  partitions' ports into the seed buffer), slew and capacitance
  (`u_cfg_cdc.cfg_out` drives 2.7 pF into all four partitions unbuffered) and
  clock-pin slew. Power is 353.3 mW on the virus, and the grid's drop is
  1.08% on VDD and 1.21% on VSS against the top's 1.1% share. Its structure
  check passes once the constant AHB outputs
  and unread write-data bits are listed with their reasons. It is routed
  against the abstract of tracker-r8, which differs from tracker-r11's in one
  supply pin segment and by under 1 um of obstruction at the partition's
  sides (sign-off `macros`); `flow/mset_top/partition_vias.tcl` takes out the
  8 grid vias that miss the new segment.
- Flat timing across the hierarchy, on the globally routed top-r6: setup
  -13.52 ns at the slow corner, where the top's configuration register
  `u_cfg_cdc.cfg_out` drives 1.77 pF into all four partitions unbuffered and
  the partitions' hold cells on those inputs then take 18.6 ns; hold
  -0.93 ns from a scan input into the input distribution.
- Rebuilding the partition with make from the same commit gave a different
  database before (the tree step's database hash differed), so the flow does
  not repeat exactly.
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
