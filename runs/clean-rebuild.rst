==============================================================================
Rebuild from a clean checkout: tracker-r41 again and top-r15
==============================================================================

.. sectnum::

tracker-r41 and top-r14 were made by stages run by hand on earlier
databases: tracker-r41 from tracker-r37's routing, top-r14 from top-r12's
routing repaired on tracker-r39's views and read back onto tracker-r41's.
Neither had been rebuilt by ``make`` from the committed files. Both levels
were therefore built again by ``make`` from empty build folders, each in a
clean clone of commit ``4e1f776``, with the thread counts that the flow
pins (7 for the partition, 8 for the top). The two builds ran side by side.
The top was built on tracker-r41's abstract and views, since the
partition's own rebuild was still running, and the two were joined by
checksum afterwards (section 1).

Partition: tracker-r41 rebuilt
==============================

Every stage database of the rebuild has the SHA-1 of the database of the
same stage in the runs that made tracker-r41 (tracker-r37 up to the filled
routing, tracker-r41 after it). The table gives the first 12 digits, and
the wall time of the ``make`` target that wrote each file.

==========================  ==============  ==============  ==========
Stage                       Rebuild         Original        Wall (s)
==========================  ==============  ==============  ==========
``1_2_yosys.v``             7a9d3116c2b1    7a9d3116c2b1    52
``2_floorplan.odb``         8c4a7cd3a253    8c4a7cd3a253    33
``3_3_place_gp.odb``        a92a7e9a41ff    a92a7e9a41ff    121
``3_place.odb``             b9c883310858    b9c883310858    154
``4_cts.odb``               058bf3345d92    058bf3345d92    156
``5_1_grt.odb``             7f5381e36748    7f5381e36748    239
``5_2_route.odb``           8c9ef2b3d787    8c9ef2b3d787
``5_3_fillcell.odb``        89c63bc22b5f    89c63bc22b5f    2,825 (both)
``6_final.odb``             e323f7603b25    e323f7603b25    7,081 (with
                                                            repair)
``6_final.v``               1bf7cb1d957c    1bf7cb1d957c
``6_final.def``             fe99de2645a2    fe99de2645a2    191
``mset_tracker.lef``        987b174042f9    987b174042f9
``mset_tracker_slow.lib``   7e4039a2a646    7e4039a2a646    105 (three
                                                            views)
``mset_tracker_typ.lib``    199864e2afa5    199864e2afa5
``mset_tracker_fast.lib``   d03fc3b20a6a    d03fc3b20a6a
==========================  ==============  ==============  ==========

The GDS and the SPEF files differ only in their time stamps. Every SPEF
line but ``*DATE`` is equal. With the time stamps of the GDS library and
structure records set to zero, the rebuilt GDS and tracker-r41's have the
same SHA-1 (1bb1577a9875, 8,189,546 records), while tracker-r37's, with
other routing, gives 614aed6e9602. The partition's sign-off runs of
tracker-r41 (full with ``--record``, and release) therefore stand for the
rebuilt partition.

Top: top-r15
============

The top's rebuild is top-r15. Its stages up to global routing took
4 minutes, detailed routing 13 minutes, the routed repair 22 minutes and
finishing 2 minutes. The routed repair read, on its own extraction:

.. code-block:: text

   [INFO FLW-0675] routed again: setup -0.602 ns, TNS -1.04 ns in functional mode
   [INFO FLW-0676] routed again: hold -0.038 ns with the scan controls free
   [INFO FLW-0663] routed again: 6 max slew and 2 max capacitance violations
   [INFO FLW-0675] after round 1: setup -0.012 ns, TNS -0.01 ns in functional mode
   [INFO FLW-0676] after round 1: hold 0.045 ns with the scan controls free
   [INFO FLW-0675] after round 3: setup -0.012 ns, TNS -0.01 ns in functional mode

The endpoint left at -0.012 ns is the enable of the strain buffer's queue 0
clock gate (``gen_queue[0].u_queue_gate``) from ``m_strain_tready``, which
no sizing move improved in rounds 2 and 3. Sign-off's extraction of the
same database reads that path at +0.030 ns, 42 ps above the stage's
reading; on top-r14 the two differed by 7 ps, on another path (+0.029 ns in
the stage, +0.036 ns at sign-off).

The top's full sign-off run on top-r15 (``-j 6``, ``--record``, started at
commit ``28afb82``, the partition's recorded run of tracker-r41 beside it) reads **SIGNOFF PASS**:
30 checks pass; frozen, rebuilt, faults and record do not apply (console
output in ``runs/logs/top-r15-signoff.txt``). Its DRC ended 11,829 s after
the start. The release run that followed (``--release``, started at commit
``0a1dad3``) reads **SIGNOFF PASS**: 31 checks, its 19 recorded figures
equal, DRC without the kit's extra rules ending 1,953 s after the start
(``runs/logs/top-r15-release.txt``).

=========================  ==============  ==============  ==============
Mode                       Corner          Setup (ns)      Hold (ns)
=========================  ==============  ==============  ==============
func, mbist                slow            +0.030          +0.197
func, mbist                typical         +1.573          +0.104
func, mbist                fast            +2.461          +0.042
shift                      slow            +3.539          +0.197
shift                      typical         +5.491          +0.104
shift                      fast            +6.608          +0.042
=========================  ==============  ==============  ==============

No endpoint fails, so TNS is 0 in every mode and corner. The other figures
against top-r14:

================================  ======================  ======================
Figure                            top-r14                 top-r15
================================  ======================  ======================
slew, capacitance, fanout         none over               none over (worst seed
                                                          SRAM A_DOUT[26]
                                                          60.76 fF against 64)
clock-pin slew, typical           86.2 ps                 83.3 ps
port skew, slow                   0.223 ns (clk)          0.284 ns (clk),
                                                          0.080 ns (hclk)
antenna, routing                  0 nets, 0 violations    0 nets, 0 violations
DRC                               3 of 3, 862 rules       3 of 3, 862 rules
LVS                               534,340 instances       534,503 instances,
                                                          11,788 nets
IR drop at the virus power        VDD 1.259%, VSS 1.169%  VDD 1.258%, VSS 1.170%
power, virus                      353.8 mW                353.7 mW
cells at the top                  5,648 logic             5,648 logic
wire length                       2,611,900 um            2,613,100 um
mutants, coverage                 90% / 80%; 99.8% /      90% / 80%; 99.8% /
                                  99.3%                   99.3%
================================  ======================  ======================

The project's own checks on top-r15, with tracker-r41 inside, all pass:

=================================  ===========================================
Check                              Result
=================================  ===========================================
flat timing                        setup +0.020 ns slow (shift +0.632 ns),
(``flow/check/flat_timing.sh``)    +2.459 ns fast; hold +0.156 ns slow,
                                   +0.009 ns fast; every mode, TNS 0; 8 min
IR drop of each instance in its    worst u_tracker1 VSS 23.02 mV (1.919%),
placement, 1.25 x virus            VDD 21.85 mV; top's own worst VDD
(``flow/check/ir_instances.sh``)   18.61 mV, VSS 17.53 mV; 57 min
scan flush (``tb/scan/flush.sh``)  top 20 chains, 3,580 shift cycles: PASS
four-state after reset             10,400 values known, RTL and netlists
outline check                      10 of 10: PASS
TopMetal2 spacing (TM2.bR)         102 wide shapes, 0 violations: PASS
hand-off read-back                 21 of 21 (``make handoff``)
=================================  ===========================================

The flat hold of +0.009 ns at the fast corner is the thinnest margin of the
design. It is on the same kind of path as sign-off's worst hold, a
partition output into the seed buffer, which sign-off's view-based timing
reads at +0.042 ns.

Wall time of make signoff
=========================

``make signoff`` was not run as one command. Its steps were run from the
clean clones as ``make`` targets and ``signoff`` runs, two or three side by
side on the 15 cores, so that each figure below is a loaded one.
``runs/logs/clean-rebuild-wall.txt`` has every flow stage.

=====================================  ============  =====================
Step                                   Wall          Needs
=====================================  ============  =====================
partition, RTL to views                3 h 03 min    nothing
top, RTL to GDS                        41 min        partition's views
partition sign-off (tracker-r41)       43 min        partition's GDS
top sign-off                           3 h 17 min    top's GDS, partition's
                                                     sign-off
flat timing                            8 min         both sign-off runs
IR of each instance                    57 min        both GDS
scan, four-state, outline, TM2         5 min         both GDS
=====================================  ============  =====================

The critical path is the partition's flow, the top's flow, the top's
sign-off and flat timing: about 7 h 10 min as measured here, and about
6 h 40 min from tracker-r37's unloaded stage times (2 h 36 min to the
partition's views). It does not fit within six hours. Two steps set it.
The partition's detailed routing and routed repair take 1 h 50 min
unloaded, since the repair routes the loaded database again from its guides
before its rounds. The top's DRC with the kit's extra rules runs in one
KLayout process for 3 h 17 min; a release run leaves those rules out at
this size and takes 27 minutes.

``make signoff`` was later run as one command from a clean checkout of
commit ``7165ec6`` and took 5 h 23 min, with the release bars, which leave the
kit's extra DRC rules out at this size (run record "make signoff from a
clean checkout").

Not checked
===========

- ``make signoff`` as a single command from a clean checkout, and the
  ``make -j`` order of its steps, in this rebuild; the steps were run by
  hand as above (run as one command later, see above).
- The top built by ``make`` on the views of the partition's own rebuild.
  Those views are byte for byte the views of tracker-r41, on which top-r15
  was built, and the stamps of ``make`` go by content. (The later run of
  ``make signoff`` built the top on the partition's own rebuild: top-r15
  again, byte for byte.)
