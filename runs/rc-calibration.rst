==============================================================================
Wire RC calibrated to sign-off's extraction
==============================================================================

The flow estimates parasitics from unit resistance and capacitance per
layer. The platform gives one set for every corner, which on the routed
partition tracker-r12 read the worst functional setup slack at the slow
corner as -0.46 ns from global routing, where sign-off's extraction reads
-1.32 ns. The unit values are now fitted per corner to sign-off's SPEF and
written to flow/common/layer_rc.tcl, which the flow reads through
``LAYER_PARASITICS_FILE`` in place of the platform's setRC.tcl.

1. Fit
======

flow/check/rc_calibrate.sh measures every signal and clock net of the routed
database (tracker-r12, 6_final.odb) from its wires: length on each metal and
vias on each cut layer, an array of N cuts counting 1/N. Sign-off's SPEF of
each corner gives the net's total capacitance and the sum of its
resistances. Its header says ``PIN_CAP NONE``, and every ``*D_NET`` total is
the sum of the net's ``*CAP`` entries (ground and coupling), so the totals
hold no pin capacitance. The fitter refuses a SPEF for which either does not
hold. The placement estimate's SPEF at 1 ohm and 1 fF per micron gives each
net's Steiner length.

Per-layer capacitance and resistance are fitted by non-negative least
squares over the 49,503 nets of at least 5 um, vias taking part in the
resistance fit. The normalised problem is well conditioned (condition number
4.3 for capacitance, 66 for resistance), so no fallback to one scale factor
was needed. Only Metal2 to Metal5 carry signal wires. Metal1, TopMetal1 and
TopMetal2 take the technology LEF's values at the mean ratio of the fitted
layers to the LEF (capacitance 2.03 slow and 1.60 fast, resistance 0.85).
The placement wire RC of signal and clock nets is fitted against the Steiner
length, so it also carries the vias and the detour.

Sign-off's three SPEFs differ only in ``*C_UNIT`` (1.12 pF slow, 0.88 pF
fast), so the fitted capacitance of the two corners stands exactly in that
ratio and the resistance is the same at both.

The table gives the values before (platform, every corner) and after, in ohm
and fF per micron.

============  ========  ========  ========  ========  ========
Layer         R before  R after   C before  C slow    C fast
============  ========  ========  ========  ========  ========
Metal1        8.546     0.719     0.000     0.140     0.110
Metal2        2.535     0.441     0.169     0.172     0.135
Metal3        1.543     0.441     0.183     0.175     0.138
Metal4        0.631     0.434     0.166     0.176     0.138
Metal5        0.684     0.440     0.086     0.217     0.170
TopMetal1     (none)    0.011     (none)    0.225     0.177
Signal wire   2.073     1.337     0.173     0.216     0.169
Clock wire    2.486     1.703     0.145     0.200     0.157
============  ========  ========  ========  ========  ========

The via fit gives 20.07, 20.07, 20.03 and 20.15 ohm per cut for Via1 to
Via4, which is the kit's 20 ohm that sign-off sets before extraction. The
platform had 2 ohm. TopVia1 and TopVia2 carry no signal and keep the kit's
4.0 and 2.2 ohm.

On the routed wires the fitted values give each net's resistance within
0.6% (standard deviation of the ratio to the extraction) and its
capacitance with a standard deviation of 21%, the spread that coupling to
neighbours leaves. Against the Steiner length the spread is 29%.

2. Global-route estimate per net
================================

The per-net totals of the global-route estimate on 5_1_grt.odb were
compared with the extraction of the same nets at the slow corner. The table
gives the ratio of the summed totals, by routed length.

===============  ======  ==========  =========  ==========  =========
Routed length    Nets    C before    C after    R before    R after
===============  ======  ==========  =========  ==========  =========
5 to 50 um       36,338  1.23        1.22       0.65        1.37
50 to 200 um      9,994  0.99        1.07       0.78        1.23
over 200 um       3,171  0.67        1.02       0.95        1.10
===============  ======  ==========  =========  ==========  =========

The platform's low Metal5 capacitance had read the long nets a third light.
Note that the estimate's own SPEF gives ``*D_NET`` totals of twice its
``*CAP`` entries, so its entries were summed instead.

3. Timing correlation
=====================

The 100 worst setup endpoints under sign-off's SPEF (slow corner,
functional mode, scan_en and test_mode held at 0, clocks propagated, the
Liberty and SRAM views that sign-off reads) were timed again on 5_1_grt.odb
with the flow's estimates. The two databases hold the same instances and
masters; 6_final.odb adds only fill and 19 antenna diodes on 12 nets, so
every endpoint matches. Timing the SPEF again here reproduced sign-off's
endpoint slacks within 4 ps. A difference is estimate minus sign-off.

===================  ==========  ==========  ==========  ==========
Parasitics           Worst (ns)  Mean diff   Mean abs    Max abs
===================  ==========  ==========  ==========  ==========
Sign-off SPEF        -1.318
Global route before  -0.455      +0.380      0.461       1.562
Global route after   -2.194      -0.468      0.486       1.629
Placement before     -0.285      +0.601      0.601       1.831
Placement after      -0.990      -0.009      0.191       1.242
===================  ==========  ==========  ==========  ==========

The placement estimate now agrees on average and its spread fell to a
third. The global-route estimate went from optimistic to pessimistic by
about the same amount, and its spread is unchanged. Resistance takes almost
no part in that: with the platform's resistances and the fitted
capacitance the worst slack reads -2.25 ns, with the platform's vias -2.13
ns.

The error is the global router's length on a few long nets. On the worst
path the operand net ``g_cmac[0].u_cmac.op_pre[15]`` is routed 1,612 um on
Metal5 and 168 um on Metal4, and is estimated by placement at 1,625 um:

.. code-block:: text

   sign-off SPEF                 0.371 pF   1009 ohm
   global route, platform RC     0.345 pF   2612 ohm
   global route, fitted RC       0.774 pF   2387 ohm

Its guides are thus read about twice as long as the wire that detailed
routing laid, which the platform's light Metal5 had hidden. No unit value
corrects a net's length, so the global-route estimate stays a poor guide to
the worst paths of this partition.

4. Not checked
==============

The typical corner is not fitted, because the flow defines slow and fast
only. The fast corner's correlation and hold were not timed. The fit was
not repeated on another run, and the flow has not yet been run with the new
file. ORFS's detail_place.tcl sources the platform's setRC.tcl after the
design is loaded, so the detailed-placement step still reports with the
platform's values. Sign-off's resistance is the same at every corner, so
the fitted resistance carries no temperature dependence.
