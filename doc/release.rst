==============================================================================
Mayenne-SET release 1.0
==============================================================================

.. sectnum::

Status
======

Release 1.0 is tracker-r41 and top-r15 at the commit that this chapter
stands in. Both levels pass sign-off in full and their release runs, on
databases that ``make`` builds from a clean checkout: the partition's
rebuild repeats tracker-r41 byte for byte, and top-r15 is the top as
``make`` builds it on tracker-r41's views (run record "Rebuild from a clean
checkout"). ``make -j 4 -k signoff``, run once as one command in a clean
clone of commit ``7165ec6``, rebuilt both levels byte for byte, read
SIGNOFF PASS at both levels with the release bars and passed every own
check in 5 h 23 min (section 5). The figures below name the run that made
each of them.

Release runs
============

``signoff run --release`` applies the release bars: nothing may be open,
and every figure must lie within 2% of the one recorded by the level's last
run with ``--record`` (``runs/signoff.csv``). The two cannot be given in
one run.

================== ============================ ============================ =================================
Level              Recorded run (``--record``)  Release run (``--release``)  Verdict
================== ============================ ============================ =================================
``mset_tracker``   tracker-r41, commit          tracker-r41, started at      **SIGNOFF PASS**, 30 checks;
                   ``8e4d522``: SIGNOFF PASS,   commit ``2887d4f``           record 18 of 18 figures equal
                   29 checks
``mset_top``       top-r15 on tracker-r41,      top-r15 on tracker-r41,      **SIGNOFF PASS**, 31 checks;
                   started at commit            started at commit            record 19 of 19 figures equal
                   ``28afb82``: SIGNOFF PASS,   ``0a1dad3``
                   30 checks
================== ============================ ============================ =================================

The partition's release run is in ``runs/logs/tracker-r41-release.txt``,
its recorded run in ``runs/logs/tracker-r41-signoff.txt``. The top's
release run is in ``runs/logs/top-r15-release.txt``, its recorded run in
``runs/logs/top-r15-signoff.txt``; each ran with ``-j 6`` and its own
output folder. A release run of a level of over 10,000 cells leaves out the
kit's extra DRC rules, which the recorded runs include (the top's DRC
ended 11,829 s after the start with them and 1,953 s without), so both
release runs rest on the recorded runs for those rules.

top-r14, the top of the closure runs (top-r12's routing repaired on
tracker-r39's views and read back onto tracker-r41's), also passed its
release run (31 checks, record 19 of 19, ``runs/logs/top-r14-release.txt``)
before top-r15 replaced it, since ``make`` does not rebuild top-r14.

Figures
=======

The main figures of the release are listed below, at the slow corner
unless a corner is named.

=============================================== =============================== ===============================
Figure                                          ``mset_tracker`` (tracker-r41)  ``mset_top`` (top-r15)
=============================================== =============================== ===============================
Setup, func and mbist, slow / typical / fast    +0.231 / +1.858 / +2.303 ns     +0.030 / +1.573 / +2.461 ns
Setup, shift, slow                              +22.19 ns                       +3.539 ns
Hold, every mode, slow / typical / fast         +0.196 / +0.121 / +0.043 ns     +0.197 / +0.104 / +0.042 ns
TNS, every mode and corner                      0                               0
Slew, capacitance, fanout                       none over                       none over
Clock-pin slew, typical                         98.6 ps                         83.3 ps
Antennas, routing, DRC, LVS                     0, 0, pass, pass                0, 0, pass, pass
IR drop at the virus power                      VDD 0.063%, VSS 0.070%          VDD 1.258%, VSS 1.170%
Power at the virus, typical                     79.35 mW                        353.7 mW with the partitions
Logic cells                                     52,988                          5,648 at the top
=============================================== =============================== ===============================

Flat timing across both levels passes in every mode and corner (setup
+0.020 ns slow, hold +0.009 ns fast), and the IR drop of each partition
instance in its placement at 1.25 times the virus power is at most
23.02 mV (u_tracker1 VSS, 1.92%) against 24 mV.

Hand-off
========

The hand-off views of tracker-r41 and top-r15 (``make handoff``) were built
from those databases and read back by the tools that consume them: 21 of 21
checks pass. Their manifest is in ``doc/handoff/``, and the IR maps at 1.25
times the virus power in ``doc/images/ir/``.

make signoff
============

``make -j 4 -k signoff`` in a clean clone of commit ``7165ec6``, with no
build folder and nothing else running, rebuilt the partition and the top
from RTL to GDS, routed repair included, ran ``signoff run --release`` on
each level and the project's own checks (run record "make signoff from a
clean checkout"):

=================================  ==========================================
Step                               Result (wall time)
=================================  ==========================================
partition, RTL to views            tracker-r41 byte for byte (3 h 17 min)
top, RTL to GDS                    top-r15 byte for byte (56 min)
``mset_tracker`` release run       **SIGNOFF PASS**, 29 checks, record 18 of
                                   18 (1,394 s)
``mset_top`` release run           **SIGNOFF PASS**, 30 checks, record 19 of
                                   19 (1,832 s)
flat timing                        PASS; setup +0.020 ns slow, hold +0.009 ns
                                   fast (772 s)
IR of each instance, 1.25 x virus  PASS; worst u_tracker1 VSS 23.02 mV (1.919%) (4,144 s)
scan flush, four-state, outline,   PASS at both levels (5 min at most each)
TopMetal2 spacing
whole command                      5 h 23 min
=================================  ==========================================

The lock check printed N/A in both release runs, since the clone lay
outside the project's folder; in the project's folder ``signoff lock``
passes. Those release runs leave the kit's extra DRC rules out, as a
release of over 10,000 cells does.

Each rebuilt database, netlist, DEF, abstract and timing view has the
SHA-1 of tracker-r41's or top-r15's; the GDS and SPEF files differ from
theirs only in time stamps. So the recorded runs, which ran the kit's extra
DRC rules that a release run of this size leaves out, stand for the
rebuilt layouts.

Open items
==========

Top IR drop margin (top-r15 with tracker-r41)
   VDD 1.258% (15.1 mV) and VSS 1.170% (14.0 mV) at the virus power,
   under the top's share of 1.35%; VDD is short of the 10% margin that
   closure aims for (1.215%). The worst points are the through bus's
   first-stage clock buffers on the spine (x 1,225 um). The grid was not
   changed.

Mutant survivors
   Partition: 18, 27 and 31, at 90% against the bar of 85%. Top: 3, 13, 28
   and the control survivors 98, 104, 106, 109, at 90% and 80% against 85%
   and 70%. A port trace of every bench run finds each equal to the design
   except top 98, which ends lines earlier with the same data (virus
   ``line_cycles`` 8,728 against 8,737); no test catches them (run record
   "Mutant survivors").

Flat hold margin
   +0.009 ns at the fast corner into the seed buffer from a partition
   output, where sign-off's view-based timing reads +0.042 ns.

Partition utilization
   63.5% placed (``make check-floorplan``: under the project's own ceiling
   of 66%), 67.4% after routing and repair (tracker-r41). The partition
   routes without violations at that density.

Work towards release 1.1
========================

The commits after release 1.0 fix the reset-domain faults of the clock
crossings in the top's RTL (commit ``cf72077``) and the configuration
request that a core reset left pending (commit ``7e70c4f``), add the
reset-domain testbench ``tb/rdc``, time scan capture at both levels as the
locked limits now require, lengthen each reset's minimum to 8 ``clk`` plus
5 ``hclk`` cycles, give the partition's ``rst_n`` pin a slew limit in its
views and correct the specification. They are not released. The state of
each level at commit ``637d617`` is listed below.

================ ============================================== ================================
Level            Run                                            Result
================ ============================================== ================================
``mset_tracker`` tracker-r41, its views with ``rst_n``'s limit, **SIGNOFF PASS**, 29 checks,
                 full sign-off with ``--record`` in a clean     record figures unchanged
                 clone of commit ``637d617``
``mset_top``     top-r17, laid out by ``make`` from the         **SIGNOFF PASS**, 30 checks,
                 changed RTL, full sign-off with ``--record``   DRC with the kit's extra rules
                 in the same clone at commit ``0f68ccb``        3 of 3; it wrote the top's
                                                                record row (setup +0.114 ns,
                                                                hold +0.048 ns, 4,018 excepted
                                                                endpoints)
both             project's own checks on top-r17 with           flat timing (setup +0.114 ns,
                 tracker-r41                                    hold +0.003 ns), scan flush,
                                                                four-state, outline, TopMetal2
                                                                and IR of each instance (worst
                                                                22.99 mV) pass
================ ============================================== ================================

The hand-off views of both levels read back 23 of 23 (run
``handoff-20261229-0418``, commit ``0f68ccb``).

Commits ``30604af`` to ``11d31e9`` add byte-lane writes to the AHB test,
the project's strict antenna check of each level's GDS (``make signoff``
steps ``antenna-tracker`` and ``antenna-top``, and the damaged case in CI),
gate areas on the input pins of both levels' abstracts, and a diode at each
input of the top's SRAMs. The partition rebuilds as tracker-r41 byte for
byte, and the top becomes top-r18 (run record "Antenna ratios in the GDS,
with the partitions' and SRAMs' own metal"):

================ ============================================== ================================
Level            Run at commit ``11d31e9``                      Result
================ ============================================== ================================
``mset_tracker`` tracker-r41, release bars                      **SIGNOFF PASS**, 30 checks,
                                                                record 18 of 18
``mset_top``     top-r18 on tracker-r41, release bars           30 checks pass; record fails
                                                                on its top-r17 row (excepted
                                                                endpoints 4,020 against 4,018);
                                                                setup +0.045 ns, hold +0.036 ns
both             strict antenna check of each GDS               0 items at both levels
both             project's own checks on top-r18 with           flat hold fails at the fast
                 tracker-r41                                    corner, -0.006 ns at one
                                                                endpoint; outline, TopMetal2,
                                                                four-state, scan flush and IR
                                                                of each instance (worst
                                                                22.99 mV) pass
================ ============================================== ================================

Commits ``b97a73f`` to ``86b6b2c`` make the partition's typical view a
prerequisite of the top's routed repair, so that ``make gds-top`` builds
from an empty build folder, write the partition's and the hand-off's timing
views without the SDC's driving cell, which had made the top read hold
into the top 0.042 ns better than flat timing, and add the ``make signoff``
step ``view-hold``, which fails where a partition view reads a top
endpoint's hold better than flat. The partition rebuilds as tracker-r41
byte for byte, and the top becomes top-r19 (run record "Partition views
with ideally driven ports, and hold against flat timing"):

================ ============================================== ================================
Level            Run                                            Result
================ ============================================== ================================
``mset_tracker`` tracker-r41, release bars, commit ``b97a73f``  **SIGNOFF PASS**, 30 checks,
                                                                record 18 of 18
``mset_top``     top-r19 on tracker-r41, release bars, commit   30 checks pass; record fails
                 ``e8732db``                                    on its top-r17 row (excepted
                                                                endpoints 4,022 against 4,018);
                                                                setup +0.155 ns, hold +0.042 ns
both             flat timing of top-r19 with tracker-r41        pass in every mode at both
                                                                corners: setup +0.155 ns,
                                                                hold +0.039 ns fast
both             ``view-hold`` on top-r19                       pass at both corners (fast: 204
                                                                endpoints, view minus flat
                                                                -0.169 to -0.007 ns)
both             strict antenna check of top-r19's GDS,         0 items; pass
                 outline, TopMetal2, four-state, scan flush,
                 IR of each instance (worst 22.98 mV)
================ ============================================== ================================

Release 1.1 needs top-r19's full run with ``--record``, and then ``make
signoff`` from a clean checkout of the commit that holds the top's new
record row.
