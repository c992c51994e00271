==============================================================================
Top level clock tree and routing
==============================================================================

Runs top-r3 to top-r5 take the top from placement to GDS with the views of
the routed partition (run tracker-r8-copies). Timing is at the slow corner
with 5% derate and propagated clocks.

Clock tree
==========

The partition's views give its clock pin a clock-tree path of 1.38 to
3.17 ns at the slow corner (0.71 to 1.82 ns fast). The tree builder
balances the top's flops against it, so their mean arrival is 4.9 to
5.4 ns at the slow corner. The SRAM branch was then trimmed to lead those
flops by 0.89 to 0.92 ns in run top-r3 and by 0.96 to 0.98 ns in top-r5,
0.43 and 0.15 ns at the fast corner. Hold repair after the tree added 658
to 1,204 buffers and ended at +0.03 ns in the flow's view. Setup stayed
at -2.0 to -3.5 ns in the flow's view, on the scan enable into the clock
gates and flops, which the flow leaves free and sign-off holds at 0.

Run top-r3
==========

Die 3,990.72 x 2,850.54 um, escape strip 70 um, the partition's routing
reserve (0.65 on Metal2, 0.50 on Metal3, 0.15 above). Global routing was
still removing overflow after 27 of its 30 extra iterations and 30
minutes, and was stopped. Its report after 20 iterations held 20,000
entries (the report's cap), most of them in the partitions, where the
capacity is 0:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:s_iq_tvalid
       comment: capacity:0 usage:1 overflow:1
       bbox = (1447.2000, 698.4000) - (1454.4000, 705.6000) on Layer -

Beside each SRAM only the escape strip is open below Metal5, and every
east-west wire of the spine (the partitions' ports, about 330 nets each,
and the through bus) crosses the SRAMs near the centre. The strip is now
170 um, which gives a die of 4,130.88 x 2,950.50 um (1.400:1), and the top
keeps a smaller reserve (0.30, 0.15, 0.10).

Run top-r4
==========

The report after 20 iterations fell to 3,055 entries, now in the spine at
the centre, most on ``line_data`` (1,283) and ``cfg_core`` (217). The seed
SRAM hung from the north row and the strain SRAM stood on the south row, so
the open band below Metal5 was south of the spine west of the central
channel and north of it east of the channel. Every east-west wire had to
change band inside the 50 um channel. Both SRAMs now hang from the north
row with their pins down, and the strip runs the whole width.

Run top-r5
==========

The overflow shrank to about 830 gcells, each over by one or two tracks,
next to the strain SRAM and the edge of ``u_tracker3``. With a token
reserve of 0.05 it remained, so global routing passes its guides on with
``-allow_congestion`` and the detailed router settles the rest.

Global routing, run by the top's own stage, ended with 97 gcells over
(85 on Metal5) and 3.82 m of wire. Detailed routing then brought the
violations down as follows, at about 1.5 minutes an iteration and 4 minutes
for the later ones:

.. code-block:: text

   iteration   0     1     2     3     5    10    15    20    25    30    35  38  40-45
   violations  24666 9234  8361  2263  674   230   77    58    38    16    7   3   2

Its later iterations on the last two took about 7 minutes each, and the
pass was landed while the router was in its 46th iteration, so the top
has no GDS yet, and its sign-off run, the TopMetal2 spacing of its GDS, its
scan flush and the four-state simulation of its netlist have not been run.

Checks on the globally routed top
=================================

Two of the project's own checks ran on the globally routed top, with its
wires estimated, and the routed partition (run record *SRAM power added for
the IR analysis* gives their power inputs). Flat timing across the
hierarchy read the partition's own misses, -5.40 ns setup and -0.82 ns hold
at the slow corner, and +1.97 ns setup and -0.68 ns hold at the fast one.
The drop of each partition instance in its place, at 1.25 times the virus
power, is given below.

============ ====== ============ ============ ========== ========
Instance     Rail   Top (mV)     Own (mV)     Sum (mV)   Limit
============ ====== ============ ============ ========== ========
u_tracker0   VDD    21.80        3.37         25.17      24.00
u_tracker0   VSS    16.25        7.46         23.70      24.00
u_tracker1   VDD    21.81        3.36         25.18      24.00
u_tracker1   VSS    16.21        7.47         23.68      24.00
u_tracker2   VDD    21.02        3.39         24.41      24.00
u_tracker2   VSS    15.81        7.48         23.29      24.00
u_tracker3   VDD    21.07        3.35         24.42      24.00
u_tracker3   VSS    15.76        7.47         23.23      24.00
============ ====== ============ ============ ========== ========

The partitions stay within their share (7.5 mV at 1.25 times), and the
top's drop at their pins exceeds its share of 16.5 mV on both rails. The
top's own worst drop is 89.1 mV on VDD, in the spine near (1039, 1297) um,
where the hclk tree's delay buffers and the partitions' antenna diodes
stand. The top grid (TopMetal2 straps fed at five taps, TopMetal1 ring) is
the next work on IR.

Run top-r5b
===========

The detailed routing of top-r5 was run again from its global routing with
the router stopped after 41 iterations. It reached 2 violations (two
shorts beside the seed SRAM's pins) as before, and then the stock step's
antenna repair put in 257 diodes and started the router again:

.. code-block:: text

   [INFO GRT-0015] Inserted 257 diodes.
   [INFO DRT-0199]   Number of violations = 14250.

The run was stopped there. Its grid was also the one whose drop the record
*Top level power grid* traces, so the next run changed both.

Run top-r6
==========

Top-r6 is built from the floorplan with the grid of that record, the SRAMs'
Metal5 straps 40 um apart, antenna repair at global routing and detailed
routing stopped after 45 iterations. Global routing left 19 gcells over
capacity (4 on Metal5, 15 on Metal3), against 97 in top-r5, and the antenna
repair put in 94 and then 8 diodes:

.. code-block:: text

   Metal3          835208        187554           22.46%             1 /  0 / 15
   Metal5          827633        117214           14.16%             1 /  0 /  4
   Total          2393854        430203           17.97%             2 /  0 / 19
   [INFO GRT-0015] Inserted 94 diodes.
   [INFO GRT-0015] Inserted 8 diodes.

Two of the diodes stood under the spine's new Metal2 straps, which the
placement check refuses (DPL-0010, blocked layers). The stage now lets the
detailed placer move them and routes their nets again incrementally.

The first detailed routing of top-r6, set to 45 iterations, took 6 to 13
minutes an iteration after the 9th and stood at 176 to 226 violations in its
16th to 19th. It was stopped and run again to stop after 20 iterations,
without the antenna repair after routing, so that ``route_fix.tcl`` routes
what is left.

Checks on the globally routed top-r6, with the routed partition of run
tracker-r11, each by the project's own script:

============================== ==================================================
Check                          Result
============================== ==================================================
Scan flush                     20 chains (16 to 18 on clk, 19 on hclk), pass
Four-state simulation          10,400 values known over 200 cycles, pass
IR per instance, 1.25 x virus  VDD 15.1 to 16.6 mV, VSS 17.3 to 17.5 mV, pass
Top's own worst drop           15.2 mV VDD, 15.5 mV VSS
Flat setup, func               -13.52 ns slow, -7.55 ns fast
Flat hold, func                -0.93 ns slow, -0.42 ns fast
============================== ==================================================

The IR check ran on this database with the 8 grid vias that miss the new
partition's supply pin taken out, as ``partition_vias.tcl`` does at
finishing. Without that it fails, since such a via stands on no strap of
the partition. Flat setup is set by ``u_cfg_cdc.cfg_out``, which drives
1.77 pF into all four partitions without a buffer, so the partitions' hold
cells on those inputs take 18.6 ns. Flat hold is set by ``scan_in[18]``
into the input distribution. The top's wires are the global router's
estimate here.

Detailed routing of top-r6 ended after its iterations 0 to 20 with 65
violations (58 shorts, 7 Metal spacing), in 114 minutes:

.. code-block:: text

   iteration   0      5     10    15    17    20
   violations  25681  1117  337   147   226   65

``route_fix.tcl`` then took the 51 signal nets of those violations off and
routed them again alone. After 8 of its iterations it stood at 89
violations, more than it started from, and it was stopped; the top was
finished from the router's own database. The stage now runs only with
``TOP_ROUTE_FIX=1``. The report's net names drop the escapes of flat names
(``clknet_0_u_cfg_cdc/cfg_hold_clk`` for ``clknet_0_u_cfg_cdc\/cfg_hold_clk``),
which the stage had first failed on.

Finishing took out the 8 grid vias that miss the new partition's supply
pin (``partition_vias.tcl``), filled, reported and wrote the GDS. On the
final database the TopMetal2 check found 0 violations on 100 wide shapes
and the outline check passed 10 of 10 items.

Sign-off of top-r6 ran every check but DRC, gate-level simulation and
mutants (``build/signoff/mset_top``, not recorded in ``runs/signoff.csv``):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -8.9421 ns (at least 0),
        u_strain_buffer/gen_port[1].entry_q[35]$_DFF_P_/Q to u_strain_buffer/filled_q[11]$_DFFE_PN0P_/D;
        454 of 4831 endpoints miss, by 1448 ns in all
   fail hold/func/slow_1p08V_125C: -0.38577 ns (at least 0),
        u_tracker0/disp_data[27] to u_seed_buffer/gen_port[0].entry_q[27]$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: 439 pins over;
        worst u_cfg_cdc/cfg_out[21]$_DFF_PN0_/Q 2667 fF (at most 600)
   fail nets: 76 nets break an antenna rule
   fail shorts: 48 shorts: VDD to clknet_1_0_0_u_through_bus/stage1_clk on Metal2 at 1233.600 1440.180 um
   fail lef/mset_tracker: 7 differences from the LEF that the layout was made with

Lock, design, size, equivalence, rtl, crossings, placement, grid, corners,
parasitics, constraints, SDC, exceptions, bench and coverage passed. The
structure check failed on the AHB port's constant outputs and unread write
data, which are now listed with their reasons, and then passed. Power and
IR stopped on a configuration fault (the 2P macros, which stand only inside
the partitions, were listed under ``power.macro_mw``). Run again alone once
mended (``build/signoff/top_power``), power passed at 353.3 mW on the virus
and IR read:

.. code-block:: text

   pass drop/VDD: 1.0821 % (at most 1.1), 13 mV at delaybuf_104_clk (1370.64, 1334.85)
   fail drop/VSS: 1.2077 % (at most 1.1), 14.5 mV at delaybuf_151_clk (1637.04, 1421.67)

The shorts sit in the spine's lower rows, where the top's flow put the new
Metal2 ties and the denser via stacks of the 40 um TopMetal1 pitch. The
configuration register ``u_cfg_cdc.cfg_out`` reaches all four partitions
with no buffer, which sets the capacitance, the slew at the partitions'
input diodes and the flat-timing miss. Neither was repaired here.
