==============================================================================
Mayenne-SET run log
==============================================================================

.. sectnum::

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (1.08 V, 125 C) with 5% derate and the stated
uncertainties, ideal clocks, placement parasitics, in the functional mode.
Cells count standard cells without the macros. The records beside this file
give each run's diagnosis and the change that followed.

Run table
=========

The table gives the stage reached and the main figures of each run.

========================= ========= ======== ========= ======== ========= ===== =========== ================================
Run                       Level     Stage    WNS (ns)  TNS (ns) Hold (ns) Ovfl  DRC         Cells / std-cell area (um2)
========================= ========= ======== ========= ======== ========= ===== =========== ================================
tracker-r1-ripple         tracker   placed   -1.61     -152.5   +0.09     n/a   not run     69,439 / 698,088 at floorplan
tracker-r1-repair         tracker   repaired -0.86     -23.2    n/a       n/a   not run     see record
tracker-r2-booth          tracker   placed   -1.33     -478.4   n/a       n/a   not run     40,060 logic at synthesis
tracker-r3-split          tracker   placed   -1.44     -324.3   n/a       n/a   not run     booth, split products
tracker-r4-split-prefix   tracker   placed   -2.16     -747.5   n/a       n/a   not run     47,973 logic / 627,000
tracker-r5-exponent       tracker   repaired -0.55     -42.4    0 viol.   n/a   not run     functional recheck; flow -0.27
tracker-r6-quality        tracker   repaired -0.42     -12.4    0 viol.   n/a   not run     64,089 / 825,761, 62.9%
top-r1                    top       placed   -2.97     -270.2   n/a       n/a   not run     8,182 / 180,097
top-r1-repair             top       repaired +0.06     0        n/a       n/a   not run     see record
top-r2                    top       repaired -0.27     -12.7    -2.44     n/a   not run     8,270 / 183,648
tracker-r7-tree           tracker   tree     -0.56     -35.0    -0.10     0     not run     global route stopped, DRT-9419
tracker-r8-copies         tracker   GDS      -5.40     -293.2   -0.82     0     0           63,168 / 874,218, sign-off
tracker-r8-eco            tracker   stopped  n/a       n/a      n/a       n/a   n/a         DRT-1010 in rerouting
tracker-r9-calibrated     tracker   grt      -2.82     -506.5   -0.16     0     not run     estimate only, withdrawn
top-r3                    top       grt      n/a       n/a      n/a       large not run     stopped, 70 um strip
top-r4                    top       grt      n/a       n/a      n/a       3,055 not run     stopped, SRAMs apart
top-r5                    top       droute   n/a       n/a      n/a       97    2 (it. 45)  not finished at landing
tracker-r10a-bands        tracker   placed   -23.9     n/a      n/a       n/a   not run     strain fit in the middle band
tracker-r10b-bands        tracker   grt      -1.85     -52.7    n/a       1,993 not run     stopped, 464 crossing nets
tracker-r10c-bands        tracker   placed   -6.77     -354.3   n/a       n/a   not run     cells spilled into side strips
tracker-r10d-bands        tracker   grt      -2.22     -101.0   n/a       9     not run     100 um band, cells inflated 51%
tracker-r10e-squarer      tracker   placed   -4.01     -201.5   n/a       n/a   not run     48,009 logic, inflated 80%
tracker-r10f-bands        tracker   placed   -1.13     -44.1    n/a       n/a   not run     congestion mode off
tracker-r10g-bands        tracker   grt      -1.18     -43.2    n/a       0     not run     flow at GRT -0.89 / -57.5
tracker-r11-bands         tracker   GDS      -2.23     -70.6    -0.04     0     0           48,574 logic, sign-off
tracker-r11-eco           tracker   stopped  n/a       n/a      n/a       n/a   n/a         DRT-1010 in rerouting
top-r5b                   top       droute   n/a       n/a      n/a       97    2 (it. 41)  stopped in antenna rerouting
top-r6                    top       GDS      -8.94     -1448    -0.39     19    65 router   partial sign-off, see record
tracker-r12-chains        tracker   placed   -0.30     -7.03    n/a       n/a   not run     rebuffer chains removed
top-r7-chains             top       placed   -0.17     -1.21    n/a       n/a   not run     rebuffer chains removed
tracker-r12-repair        tracker   GDS      -1.32     -20.1    -0.013    0     0           48,574 logic, sign-off
tracker-r12-eco           tracker   stopped  n/a       n/a      n/a       n/a   423,847 it0 routed repair, DRT from scratch
top-r7-ndr                top       grt      n/a       n/a      n/a       80    not run     root rule on the tree, stopped
top-r7                    top       GDS      -3.93     -175.8   -0.037    28    0 router    sign-off, see record
top-r8                    top       tree     -1.49     -43.7    +0.032    121   not run     rebuffer rows, repair trials
tracker-r13               tracker   grt      -1.36     -17.4    +0.031    75    not run     scan order, repair modes, gap 40
tracker-r14               tracker   grt      -1.12     -10.9    +0.030    0     not run     gap 120, stopped (latency)
tracker-r15               tracker   grt      -0.17     -0.28    +0.033    0     not run     correlators fenced, latency fixed
top-r9                    top       GDS      -0.07     -0.07    +0.031    0     0 router    strain SRAM east, fenced; DRC run
tracker-r16               tracker   GDS      -3.90     -25.9    -0.073    0     0           sign-off, see record
top-r10                   top       GDS      -0.089    -0.61    -0.083    0     0 router    sign-off look, r16 views
tracker-r17               tracker   grt      -3.07     -100.0   +0.101    0     not run     repair at GRT, 800 um, stopped
tracker-r18               tracker   grt      -2.75     -56.2    +0.101    0     not run     repair at GRT, 1,650 um, stopped
tracker-r19               tracker   grt      -3.53     -41.0    +0.019    0     not run     repair at GRT without hold
tracker-r19b              tracker   GDS      -1.116    -5.41    +0.048    0     0           48,574 logic, sign-off
top-r11                   top       GDS      -1.270    -2.98    -0.037    0     0 router    sign-off without DRC
tracker-r20-5             tracker   ECO      -2.710    -9.69    +0.034    n/a   0 router    routed repair, every net again
tracker-r20-7             tracker   ECO      -1.648    -9.02    +0.017    n/a   0 router    lower reserve for changed nets
tracker-r20-8             tracker   ECO      -1.882    -11.88   +0.025    n/a   0 router    repair in the router's session
top-r12                   top       GDS      +0.009    0        +0.0085   n/a   pass        routed repair, sign-off OPEN
tracker-r22               tracker   routed   -1.252    -5.68    -0.031    0     0 router    1.0 ns setup margin behind tree
tracker-r23               tracker   tree     -1.262    -12.49   +0.093    n/a   not run     clock offsets at the gates
tracker-r24               tracker   tree     -8.808    -458.0   +0.099    n/a   not run     16 x 4 products, buffers out
tracker-r25               tracker   tree     -3.484    -188.4   +0.100    n/a   not run     virtual placement repair
tracker-r29               tracker   tree     -0.664    -7.60    +0.093    n/a   not run     16 x 4, buffers pulled in
tracker-r31               tracker   tree     -1.332    -17.96   +0.099    n/a   not run     carry-save, fence 1,000 x 405
tracker-r32               tracker   routed   -0.488    -1.92    +0.021    0     0 router    carry-save, fence 1,257 x 322
tracker-r33               tracker   tree     -3.856    -68.81   n/a       n/a   not run     no correlators' fence
tracker-r34               tracker   routed   n/a       n/a      n/a       0     0 router    r32 placement, clock leaves
tracker-r35               tracker   grt      -0.233    -0.60    -0.013    0     0 router    margins 0.8 ns and 30%
tracker-r32e              tracker   ECO      +0.122    0        +0.061    n/a   0 router    repair in the router's session
tracker-r32f              tracker   ECO      +0.111    0        +0.057    n/a   0 router    antenna repair inside rounds
tracker-r36               tracker   routed   -0.270    -4.64    -0.054    0     0 router    final RTL, stopped (margins)
tracker-r37               tracker   GDS      +0.232    0        -0.032    n/a   0 router    margins blocked, sign-off look
tracker-r38               tracker   ECO      +0.231    0        +0.003    n/a   0 router    clock fanout clones, stopped
tracker-r39               tracker   GDS      +0.231    0        +0.043    n/a   pass        hold to 0.02 ns, full sign-off
tracker-r40               tracker   ECO      +0.283    0        +0.038    n/a   0 router    diodes at gates, not kept
top-r13                   top       GDS      +0.061    0        +0.041    n/a   not run     top repair in router's session
tracker-r41               tracker   GDS      +0.231    0        +0.043    n/a   pass        repeater at antenna pin, PASS
top-r14                   top       GDS      +0.036    0        +0.044    n/a   see text    views without output pin cap
tracker-r41 rebuilt       tracker   GDS      +0.231    0        +0.043    n/a   pass        make, clean checkout, same bytes
top-r15                   top       GDS      +0.030    0        +0.042    n/a   pass        make, clean checkout, PASS
tracker-r41 make signoff  tracker   GDS      +0.231    0        +0.043    n/a   pass        one command, release bars
top-r15 make signoff      top       GDS      +0.030    0        +0.042    n/a   pass        one command, release bars
tracker-r41 four modes    tracker   GDS      +0.231    0        +0.043    n/a   pass        make, same bytes, capture, PASS
top-r16                   top       GDS      +0.100    0        +0.032    n/a   pass        reset-domain RTL, PASS, 30 checks
top-r16 flat              top       GDS      -0.077    -0.845   +0.033    n/a   pass        flat timing with tracker-r41, fails
tracker-r41 make signoff2 tracker   GDS      +0.231    0        +0.043    n/a   pass        commit 2efd78c, same bytes, PASS
top make signoff 2efd78c  top       GDS      +0.038    0        +0.056    n/a   pass        not top-r16, record 18 of 19
top-r17a                  top       placed   n/a       n/a      n/a       n/a   not run     DPL-0017 in the BIST fence
top-r17a routed           top       GDS      n/a       n/a      n/a       0     not run     1 antenna net, 228.7 of 200
top-r17                   top       GDS      +0.114    0        +0.048    0     pass        cfg handshake RTL, 30 of 31
top-r17 flat              top       GDS      +0.114    0        +0.003    0     pass        flat timing with tracker-r41, pass
tracker-r41 record3       tracker   GDS      +0.231    0        +0.043    n/a   pass        rst_n limit in views, PASS
top-r17 record            top       GDS      +0.114    0        +0.048    0     pass        every DRC rule, PASS, 30 checks
tracker-r41 release4      tracker   GDS      +0.231    0        +0.043    n/a   pass        commit 11d31e9, PASS, antenna 0
top-r18                   top       GDS      +0.045    0        +0.036    0     pass        strict antenna 0, record 18 of 19
tracker-r41 release5      tracker   GDS      +0.231    0        +0.043    n/a   pass        commit b97a73f, rebuilt, PASS
top-r19                   top       GDS      +0.155    0        +0.042    0     pass        views without driving cell
top-r19 flat              top       GDS      +0.155    0        +0.039    0     pass        flat timing, every mode, pass
========================= ========= ======== ========= ======== ========= ===== =========== ================================

Up to top-r2, global routing, detailed routing and DRC had not been run,
so overflow and DRC count are "n/a" and "not run". From tracker-r7 on the
clocks are propagated; tracker-r8 is timed by sign-off on the extracted
routed partition, the others by the flow's estimate with the scan controls
held. Overflow counts gcells over capacity after global routing (top-r4
counts the congestion report's entries after 20 iterations). Runs r5, r6 and r10 give the functional-mode
recheck with the scan controls held (``flow/check/func_timing.sh`` from r10 on,
on the detailed placement); the flow's own report, which leaves
them free, read -0.27 ns and -0.21 ns. The top-r2 WNS leaves out the scan
inputs into the partitions (-1.25 ns, test-only paths timed through the
partition's view); its hold figure is before the clock tree.

From tracker-r13 and top-r8 on, WNS, TNS and hold are the flow's own
figures behind the tree on placement parasitics, except for tracker-r17 to
r19, which give the estimate after the global-route repair, and for the
runs marked sign-off, which give sign-off's figures at the slow corner (hold:
the worst of every corner). tracker-r23 to r31 and r33 give the flow's figure
after repair behind the tree (tracker-r33 before it, as it was stopped
there), tracker-r35 the figure after global route; tracker-r32 and r32e give
sign-off's figures on their routed databases (``--only slack,electrical,clocks``
on tracker-r32; tracker-r32e's full run in ``runs/signoff.csv``); tracker-r32f
gives its routed repair's own extraction, tracker-r36 its global route,
tracker-r37 sign-off's look (``--only slack,electrical,clocks``),
tracker-r38 and tracker-r40 their stage's own extraction (hold with the
scan controls free), tracker-r39 its full sign-off run, and top-r13
sign-off's look read back onto tracker-r37's abstract (routing: on the
abstract written without the die margins' obstructions). tracker-r41 gives
its full sign-off run (SIGNOFF PASS); top-r14 gives sign-off's look on
tracker-r39's views rewritten without output pin capacitance (its full run
on tracker-r41's views is in ``runs/top-closure.rst``, section 10).
"tracker-r41 rebuilt" and top-r15 were built by ``make`` from clean
checkouts (record "Rebuild from a clean checkout"); the first repeats
tracker-r41 byte for byte, the second gives its full sign-off run. The
two "make signoff" rows are the release runs of ``make signoff``, run once
as one command from a clean checkout, which rebuilt both levels byte for
byte (record "make signoff from a clean checkout"). top-r16 gives its full
sign-off run on tracker-r41's views; "top-r16 flat" gives flat timing
of both final netlists (record "Core reset recovery into the partitions,
flat"). The last two rows are the release runs of ``make signoff``
from a clean checkout of commit ``2efd78c`` (record "make signoff from a
clean checkout", section "Run at the reset-domain RTL"). top-r17a stopped
in detailed placement and top-r17a routed failed sign-off's antenna check;
top-r17 gives its sign-off run with the release bars (every check but the
record, which still holds top-r16's figures), "top-r17 flat" its flat
timing, and "tracker-r41 record3" the partition's full run with
``--record`` at commit ``637d617``; "top-r17 record" is the top's full run
with ``--record`` at commit ``0f68ccb``, which wrote the top's row of
``runs/signoff.csv`` (record "Top laid out for the configuration handshake
after a core reset").
"tracker-r41 release4" is the partition's release run at commit
``11d31e9``, rebuilt by ``make`` byte for byte with the gate areas in its
abstract, and top-r18 the top built on it, with its sign-off run at the
release bars (every check but the record, which holds top-r17's figures);
"antenna" and "strict antenna" give the project's strict antenna check of
each level's GDS (record "Antenna ratios in the GDS, with the partitions'
and SRAMs' own metal").
"tracker-r41 release5" is the partition rebuilt from an empty build folder
at commit ``b97a73f``, byte for byte, and its release run; top-r19 the top
that ``make gds-top`` builds on it at commit ``e8732db``, whose partition
views leave out the SDC's driving cell, with its sign-off run at the
release bars, and "top-r19 flat" its flat timing (record "Partition views
with ideally driven ports, and hold against flat timing").

Records
=======

The records below give the cause, the fix and the figures of each run.

.. toctree::
   :maxdepth: 1

   tracker-size
   tracker-placement
   top-placement
   tracker-clock-tree
   tracker-route
   top-route
   mutants
   macro-power
   tracker-bands
   top-grid
   repair-chains
   rc-calibration
   top-ir-causes
   repeatability
   repair-modes
   tracker-closure
   top-closure
   routed-repair
   clean-rebuild
   make-signoff
   reset-domains
   capture-mode
   flat-reset-recovery
   top-r17
   top-r18
   top-r19
