==============================================================================
Repair on the routed databases
==============================================================================

What was wrong
==============

Both levels went to sign-off with the flow's last repair on estimated
parasitics. Sign-off read the partition tracker-r19b at -1.116 ns (12
endpoints, TNS -5.41 ns), 151 SRAM input pins over their slew limit and 8
clock pins over 150 ps at typical, and the top top-r11 at -1.270 ns, hold
-0.037 ns, 2 slew pins, 1 capacitance pin, 1 clock pin and 46 antenna nets.
The routed repair stage of the partition (``eco.tcl``) had been left off:
on tracker-r12 its detailed routing began at 423,847 violations.

Causes
======

Detailed routing in a new session
---------------------------------

A detailed router started in a new session does not keep the wires that it
reads: it routes every net that has a guide again, on top of them. On
tracker-r12 that gave 423,847 violations in the first iteration. The stage
now takes every signal wire out and routes from the global-route guides,
which stay as they were for the nets that did not change. Routed this way,
the partition's detailed routing took 13 minutes to 0 violations (7
iterations, 8 threads), against 39 minutes for the flow's first routing.

Slew and capacitance repair on detoured nets
--------------------------------------------

The stock repair judges a net by a wire estimate from its pins' places. The
far row's address and BIST nets detour round the near row: on tracker-r19b
the net into ``u_pre_lo`` ``A_ADDR[2]`` is a ``buf_2`` driving 276 fF of
routed wire for 360 um between its pins, 1.27 ns at the SRAM pin against
0.595 ns. Read with the extracted parasitics and placement estimates for
the changed nets, repair left 97 of 151 slew misses; read with the extracted
parasitics alone it claimed all fixed and the timer still found 102. The
stage therefore first sizes up (or buffers) the driver of each net that the
extraction finds over a limit: on tracker-r19b's extraction 158 pins over a
limit went to 1 by 77 sized drivers and one buffer after an SRAM output
(``flow/mset_tracker/eco.tcl``, ``strengthen_drivers``).

Clock-pin slew
--------------

The typical corner is loaded in the stage, at which sign-off limits the
clock pins' slew to 150 ps. Extracted as sign-off does, the stage read
230.3 ps on ``u_bist_collar.macro_expect[2]`` (sign-off 204.8 ps) and 13
pins over the 135 ps target, on four leaf nets of the BIST collar's
gated clocks, each a ``buf_16`` driving four registers at the end of a long
wire. The farther half of each leaf's registers gets a ``buf_16`` of its
own at their centre. Nets with a macro or partition sink are left to the
tree, whose balance they set.

Attempts on tracker-r19b's routed database
==========================================

Each attempt ran ``flow/mset_tracker/eco.tcl`` on tracker-r19b's
``5_3_fillcell.odb`` with CORNERS = slow fast typ, 8 threads.

=========== =============================================================== ==================================================
Attempt     Result                                                          Change that followed
=========== =============================================================== ==================================================
1           the clock split matched no pin (escaped brackets in database     leaf sinks found through the timer
            names), so no buffer went in; stopped at detailed routing
2           global route of the changed nets stopped on the port edge's     ``-allow_congestion`` as in the flow's global
            few gcells over capacity (GRT-0232)                             route
3           repair left 102 of 155 slew misses (see above); stopped at      drivers sized up from the extraction
            detailed routing
4           detailed routing 0 violations in 13 minutes; antenna check 41   antenna repair with ``-allow_congestion``; the
            nets, and the router refused the diodes' guides (DRT-0352)      routed database saved before antenna repair
=========== =============================================================== ==================================================
