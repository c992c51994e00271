==============================================================================
make signoff from a clean checkout
==============================================================================

.. sectnum::

``make -j 4 -k signoff`` was run once, as one command, in a clean clone of
commit ``7165ec6`` with no build folder, on the 15-core machine, alone
until 12:53 UTC, when a run of the landing checks (``.ci/run``, about a
quarter of an hour) started beside its last step. It rebuilt both levels from RTL to GDS,
routed repair included, ran ``signoff run --release`` on each level
(``-j 6``) and the project's own checks, and ended in "signoff: every step passed" (exit 0) after 5 h 23 min. The console
output of each step and the wall times are in
``runs/logs/make-signoff-steps.txt`` and ``runs/logs/make-signoff-wall.txt``.

What ran
========

- The flow's thread counts as committed: 7 for the partition, 8 for the
  top. Sign-off runs with ``-j 6``.
- ``SIGNOFF_MODE`` at its default, ``--release``: each level's run applies
  the release bars, so nothing may be open and every figure must match the
  level's row in ``runs/signoff.csv`` within 2%. On IHP a release of over
  10,000 cells leaves out the kit's extra DRC rules; both levels are over
  that size. Those rules ran in the recorded runs of the same databases
  (tracker-r41 and top-r15, section 3), and ``make signoff
  SIGNOFF_MODE=--record`` runs them again, at about three more hours for
  the top's DRC.
- The lock check printed N/A in both runs: the clone lies outside the
  project's folder, so the locked limits were not beside it. In the
  project's folder ``signoff lock`` gives LOCK PASS (0 of 2 locked files
  missing or changed).

The first attempt, at commit ``0bc6f95``, failed within a minute: under
``make -j 4`` the flow's own make started synthesis before the
canonicalised RTL existed. Commit ``7165ec6`` runs the flow's stage targets
of one call in order (``-j 1`` on the flow's make); the run below is the
second attempt.

Results
=======

The run started at 07:40:59 UTC. Every step exited 0; the table gives each
step's start and its wall time as the step wrote them.

==============================  ==========  ============  =====================================
Step                            Started     Wall          Result
==============================  ==========  ============  =====================================
partition, RTL to views         07:40:59    3 h 17 min    byte for byte tracker-r41 (section 3)
four-state, RTL                 07:40:59    1 s           10,400 values known: PASS
partition sign-off, release     10:58:56    1,394 s       **SIGNOFF PASS**, 29 checks; record
                                                          18 of 18; lock N/A
partition scan flush            10:58:24    43 s          4 chains, 3,580 shift cycles: PASS
partition outline, TM2.bR       10:58:20    4 s, 2 s      3 of 3; 0 wide shapes: PASS
top, RTL to GDS                 10:58:51    56 min        byte for byte top-r15 (section 3)
top sign-off, release           11:55:31    1,832 s       **SIGNOFF PASS**, 30 checks; record
                                                          19 of 19; lock N/A
top scan flush                  11:55:14    247 s         20 chains, 3,580 shift cycles: PASS
four-state, final netlists      11:55:14    32 s          10,400 values known: PASS
top outline, TM2.bR             11:55:14    5 s, 5 s      10 of 10; 102 wide shapes, 0: PASS
flat timing                     12:26:03    772 s         PASS every mode and corner
IR of each instance             11:55:19    4,144 s       PASS; worst u_tracker1 VSS 23.02 mV (1.919%)
==============================  ==========  ============  =====================================

Figures of the release runs (the record check holds 18 figures of the
partition and 19 of the top to the recorded runs'; those below equal
tracker-r41's and top-r15's):

- partition: setup +0.231 ns slow, hold +0.043 ns fast, power 79.35 mW,
  DRC 3 of 3 without the extra rules (1,003 s into the run).
- top: func and mbist setup +0.030 ns slow, +1.573 ns typical, +2.461 ns
  fast; hold +0.197 / +0.104 / +0.042 ns; IR drop VDD 1.258% (15.1 mV);
  power 353.72 mW; clock-pin slew 83.25 ps; DRC 3 of 3 without the extra
  rules (1,827 s into the run).
- flat timing: setup +0.020 ns slow (shift +0.632 ns), +2.459 ns fast; hold
  +0.156 ns slow, +0.010 ns fast in func and mbist and +0.009 ns in shift;
  TNS 0.

Against the recorded databases
==============================

The partition's rebuild is tracker-r41 byte for byte at every stage that
was compared: ``3_place.odb``, ``4_cts.odb``, ``5_3_fillcell.odb``,
``5_5_eco_post.odb``, ``5_route.odb``, ``6_1_fill.odb``, ``6_final.odb``
(SHA-1 e323f7603b25), ``6_final.v`` (1bf7cb1d957c), ``6_final.def``
(fe99de2645a2), the abstract (987b174042f9) and the timing views at slow,
typical and fast (7e4039a2a646, 199864e2afa5, d03fc3b20a6a). Every SPEF line
but ``*DATE`` is equal, and with the GDS time stamps set to zero both GDS
give 1bb1577a9875.

The top's rebuild, made by ``make`` on the partition's own rebuilt views,
is top-r15 byte for byte: ``1_synth.odb`` (24c6a1f04bbd), ``3_place.odb``
(3465177af03e), ``4_cts.odb`` (fb7ed654cc93), ``5_1_grt.odb``
(02c5f51fe27c), ``5_3_fillcell.odb`` (187191f64109), ``6_final.odb``
(eb3560c8372c), ``6_final.v`` (675f0845fe0b) and ``6_final.def``
(de1b0b47e6d3). Every SPEF line but ``*DATE`` is equal, and with the GDS
time stamps set to zero both merged GDS give 443d4a0bc43a (13,614,455
records). Its routed repair read the same figures as top-r15's (setup
-0.602 ns routed again, -0.012 ns after round 1; hold +0.043 ns at the end,
on the stage's own extraction).

So the recorded runs of tracker-r41 and top-r15, which include the kit's
extra DRC rules (partition 2,562 s, top 11,829 s into their runs), stand for
the layouts that this run rebuilt.

Hand-off from the same clone
============================

``make handoff`` in the same clone after the run (with ``-o`` on the IR
check's summary, which the run's own IR step had written, so that it was
not made a second time) built the hand-off of the rebuilt databases in
about 6 minutes: 21 of 21 read-back checks pass. Of its 48 files, 40 have
the size and SHA-256 listed in the committed manifest of tracker-r41 and
top-r15 (``doc/handoff/``), the IR maps and tables among them; the 8 others
are the GDS and SPEF files of both levels, which carry time stamps.

Wall time
=========

``make``'s own wall time was 5 h 23 min 23 s (19,404 s from the first
step's start to the last step's end), under the six hours asked. The
critical path was the partition's flow (3 h 17 min to its views), the top's
flow (56 min to its GDS) and the IR check of each instance (69 min: its
gate-level simulator took 24 minutes to build and the virus activity
about 38 minutes to simulate). Beside it ran the partition's release run
during the top's flow, and the top's release run (31 min) and flat timing
(13 min) during the IR check.

Against the earlier rebuild, in which the partition and the top were built
side by side (run record "Rebuild from a clean checkout"), the partition
took 3 h 17 min here against 3 h 03 min, its routed repair rounds 34 to 35
minutes each against 30 to 33, and the top 56 min against 41 min, with the
partition's release run on six cores beside it. Those figures are wall
times on this machine, which was otherwise idle until the last quarter of
an hour.

With ``SIGNOFF_MODE=--record`` the top's sign-off takes about 3 h 17 min
(top-r15's recorded run), which puts the whole command at about 7 h 40 min
along the same path; the release bars are the default for that reason.

Run at the reset-domain RTL
===========================

``make -j 4 -k signoff`` ran once more, in a clean clone of commit
``2efd78c`` (the RTL of the reset-domain fixes and the capture mode), from
10:52:41 UTC. The machine was shared with the top-r16 sign-off run with
``--record`` (its DRC in one KLayout process), the hand-off and, later, a
scratch ECO trial. The step lines are in ``runs/logs/make-signoff-2efd78c.txt``.

================================  ===========  =====================================
Step                              Wall         Result
================================  ===========  =====================================
partition, RTL to views           3 h 32 min   tracker-r41 byte for byte
partition release run             1,024 s      **SIGNOFF PASS**, 29 checks, record
                                               18 of 18
top, RTL to GDS                   1 h 05 min   not top-r16: the databases part at
                                               detailed placement
top release run                   1,669 s      **SIGNOFF FAIL**: 29 checks pass,
                                               record 18 of 19 (excepted endpoints
                                               4,016 against 4,020)
flat timing                       850 s        FAIL: -0.105 ns slow in func and
                                               mbist, the core reset into
                                               ``u_tracker2``
scan flush, four-state, outline,  6 min at     PASS at both levels
TopMetal2, reset-domain tests     most
IR of each instance, 1.25 x       4,043 s      PASS; worst u_tracker1 VSS 22.99 mV
virus                                          (1.916%)
whole command                     5 h 45 min   "signoff: failed: top flat-timing"
================================  ===========  =====================================

The rebuilt top is not top-r16. Both read the same ``3_4_place_resized.odb``
(SHA-1 ``9fcf178fcf8d``), and the detailed placement stage legalised it to
the same HPWL, but after its mirroring pass it reported 2,380,435.5 um
against top-r16's 2,380,447.1 um, and every later database differs. The
partition, whose flow has no such stage difference, repeated tracker-r41.
top-r16 was built in the project's own folder and the clone under
``/var/cache``. The work folder's path changed a stage's result once
before, through a sort of object handles (run record "Repeatability of the
partition build"), and the same kind of cause is suspected here but was
not traced. The rebuilt top passes every check of its own (setup
+0.038 ns slow, hold +0.056 ns), but the release bars hold it to
top-r16's record, and one count is off.

Flat timing fails on the rebuilt top at the same place as on top-r16 (run
record "Core reset recovery into the partitions, flat"). ``make`` ended
after 20,700 s with exit 2, naming the top's release run and flat timing;
the wall times of every stage and step are in
``runs/logs/make-signoff-2efd78c-wall.txt``. The partition's flow took
3 h 32 min here against 3 h 17 min alone, with the top's DRC and the
hand-off running beside it.

Rehearsal at the configuration handshake RTL
=============================================

``make -j 4 -k signoff`` ran in a clean clone of commit ``0f68ccb``, before
the top's record row held top-r17's figures, beside the top's full run with
``--record`` and ``make handoff`` in other folders
(``runs/logs/make-signoff-0f68ccb.txt``). It took 21,618 s, just over six
hours under that load, and exited 2 on one step: the top's release run
passed 30 checks and failed only the record check against top-r16's row
(excepted endpoints 4,018 against 4,020). Its figures equal, every one,
those that the top's run with ``--record`` then wrote. The partition's
release run read SIGNOFF PASS, record 18 of 18, and every own check passed:
flat timing in every mode and corner, scan flush, four-state, outline,
TopMetal2, the reset-domain tests, and the IR drop of each instance (worst
u_tracker1 VSS 22.99 mV). Both levels were rebuilt byte for byte:
``6_final.odb`` of the partition and of the top and the top's netlist equal
tracker-r41's and top-r17's. This run is not a release run; release 1.1
needs the same command at a commit that holds top-r17's record row.
