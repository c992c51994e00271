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
``5_3_fillcell.odb`` with CORNERS = slow fast typ, 8 threads; attempt N is
run tracker-r20-N of the run table. Figures after routing are the stage's
own extraction (the kit's rules, capacitance x1.12 at the slow corner, as
sign-off extracts); before repair it read tracker-r19b at -1.116 ns, TNS
-5.41 ns, as sign-off did.

=========== ================================================================== ====================================================
Attempt     Result                                                             Change that followed
=========== ================================================================== ====================================================
1           the clock split matched no pin (escaped brackets in database       leaf sinks found through the timer
            names), so no buffer went in; stopped at detailed routing
2           global route of the changed nets stopped on the port edge's few    ``-allow_congestion`` as in the flow's global route
            gcells over capacity (GRT-0232)
3           repair left 102 of 155 slew misses (see above); stopped at         drivers sized up from the extraction
            detailed routing
4           detailed routing 0 violations in 13 minutes; antenna check 41      antenna repair with ``-allow_congestion``; the
            nets, and the router refused the diodes' guides (DRT-0352)         routed database saved before antenna repair
5           routed, 0 violations, antennas 41 -> 3 -> 0 nets in two rounds;    the changed nets' global route with a lower reserve
            after routing setup -2.710 ns (TNS -9.69 ns), 60 slew and 8
            capacitance pins, 6 clock pins over 135 ps: the product path's
            resized nand2_2 (moved 26 um) drove 282 fF and an xnor2_1 117 fF,
            their new guides round the correlators' crowded gcells
6           unchanged nets kept their wires and lost their guides: the router  every wire out again, as in attempt 5; only new and
            began at 223,775 violations (stopped); with every cell free,       resized cells legalised, as before
            legalisation had moved 962 cells, up to 96 um
7           lower reserve for the changed nets (Metal2 0.30, Metal3 0.20,      repair once more on the extraction of this routing,
            Metal4-5 0.05; no changed net's guide over twice its half          in the router's own session (``eco_post.tcl``)
            perimeter); routed, 0 violations, antennas 36 -> 2 -> 0; after
            routing setup -1.648 ns (TNS -9.02 ns), hold +0.017 ns, 47 slew
            and 9 capacitance pins, 7 clock pins over 135 ps (304 ps on the
            nearer half of a split leaf): the product path's xnor2_1 now drove
            105 fF of routed wire
=========== ================================================================== ====================================================

Attempt 8 (``eco_post.tcl``) routed attempt 7's database again from its
guides in a new session, which gave the same state (-1.658 ns, 43 slew and 8
capacitance pins), then repaired in that session: three clock leaves moved
whole to a buffer at their registers' centre, 26 drivers sized up and one
buffered, setup sizing to -0.518 ns on the timer's estimate, 16 hold
buffers; 265 changed nets were routed again in the same session (the
router kept the other wires: 3,743 violations in the first iteration, 0
after the last), antennas 11 -> 0. After routing: setup -1.882 ns (TNS
-11.88 ns), hold +0.025 ns, 12 slew and 1 capacitance pins, no clock pin
over 135 ps. The changed nets' new routes through the correlators took the
sizing's gain back and more.

Three well-founded attempts on the partition's setup after routing (repair
with every net routed again, with the changed nets' reserve lowered, and in
the router's own session) all left it worse than the unrepaired
tracker-r19b. What limits it is the routing of the correlators' products
through their crowded gcells: any net routed again there takes a longer
path than the first routing found. Closing it needs room in the
correlators (a lower fence density or a wider band), which means a new
placement and routing of the partition. One such placement was started
(tracker-r21, the correlators' fence at a density of 0.45 instead of 0.6,
``CORRELATOR_DENSITY``, from tracker-r19b's floorplan): the stock repair
inside global placement stopped on RSZ-2008 ("wire step options empty") on
an operand register's output, and the run went no further.

A larger setup margin behind the tree was tried as well (tracker-r22:
tracker-r19b's placement, ``SETUP_SLACK_MARGIN`` 1.0 ns instead of 0.3 ns,
the flow otherwise as tracker-r19b's). Behind the tree it read -1.001 ns
and repair sized 675 cells up to -0.516 ns; global route read -0.787 ns;
detailed routing ended at 0 violations. The routed database, extracted by
the routed repair stage's report (as sign-off extracts), read -1.252 ns
(TNS -5.68 ns), hold -0.031 ns, 168 slew and 6 capacitance pins and 13
clock pins over 135 ps: no better than tracker-r19b. The routed detours,
not the sizing before routing, decide these paths.

The clock split of attempts 1 to 7 moved the farther half of a leaf's
registers to a buffer at their centre. That left the long wire to the new
buffer on the leaf net, and the nearer half's slew rose (197 to 304 ps).
The split now moves every register of the leaf to the new buffer.

The partition's routed repair stays off in ``make`` (``TRACKER_ECO=0``):
tracker-r19b, routed once and not repaired, remains the partition of both
sign-offs.
