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
routing, tracker-r41 after it). The table gives the first 12 digits.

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
==========================  ==============  ==============  ==========

Top: top-r15
============

The top's rebuild is top-r15. Its stages up to global routing took
4 minutes, detailed routing and the routed repair 35 minutes, finishing
2 minutes. The routed repair read, on its own extraction:

.. code-block:: text

   [INFO FLW-0675] routed again: setup -0.602 ns, TNS -1.04 ns in functional mode
   [INFO FLW-0676] routed again: hold -0.038 ns with the scan controls free
   [INFO FLW-0663] routed again: 6 max slew and 2 max capacitance violations
   [INFO FLW-0675] after round 1: setup -0.012 ns, TNS -0.01 ns in functional mode
   [INFO FLW-0676] after round 1: hold 0.045 ns with the scan controls free
   [INFO FLW-0675] after round 3: setup -0.012 ns, TNS -0.01 ns in functional mode

The endpoint left at -0.012 ns is the enable of the strain buffer's queue 0
clock gate (``gen_queue[0].u_queue_gate``), which no sizing move improved
in rounds 2 and 3. Sign-off's extraction of the same database reads it
with positive slack, as sign-off's timing of the whole top shows below.
