==============================================================================
Partition routing and first sign-off
==============================================================================

Run tracker-r8-copies was routed to GDS and signed off in full. Its database
is the one that the top's views come from. Runs tracker-r8-eco and
tracker-r9-calibrated followed it and are recorded here too.

Run tracker-r8-copies, routed
=============================

Global routing had no overflow and its antenna repair left none. Detailed
routing converged in 34 minutes on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3015681 um.
   Total number of vias = 390841.

Sign-off then read the routed partition far worse than any estimate had:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.3975 ns (at least 0),
        u_window_ctrl.w_op_post[59]$_DFF_P_/Q to g_cmac[1].u_cmac.product_bd_high[23]$_DFF_P_/D;
        223 of 9219 endpoints miss, by 293.2 ns in all
   fail hold/func/slow_1p08V_125C: -0.82376 ns (at least 0),
        g_cmac[1].u_cmac.product_bd_low[23]$_DFF_P_/Q to u_line_writer.wr_addr[1]$_DFF_P_/SCD
   fail slew/typ_1p20V_25C: 473.46 ps (at most 150), u_bist_collar.capture_a_data[2][31]$_DFF_P_/CLK;
        117 of 4310 pins over

On the worst path the operand flop drives 0.356 pF and a ``sg13g2_buf_1``
further on drives 0.312 pF, 1.4 ns and 3.1 ns of delay. The same database
with the flow's placement estimate reads -0.49 ns. Per unit of length the
extraction agrees with the kit's estimate (569 pF over 3.02 m of wire at the
slow corner, 0.19 fF/um against 0.17 fF/um estimated at nominal), but the
critical nets are routed far longer than their placement estimate:

.. code-block:: text

   net19096           estimate 0.252 pF wire    extracted 0.551 pF
   sram_clock_trunk   extracted 0.348 pF to ground, 0.395 pF coupling, 3125 ohm

The correlators' and the energies' logic is spread over the logic band, the
middle band and the side strips, so their nets cross the macro rows, which
block Metal1 to Metal4 and leave Metal5 under the grid's straps. Such a net
goes round a macro or through the 40 um gap between the two of a row.
Net19096 has loads at y 572 and y 985 to 992 um, on both sides of the near
macro row. Flop centroids of the routed partition (core 1,848 x 1,232 um)
show the spread:

.. code-block:: text

   g_cmac[0]          x 1435  y 734   spread x 197 y 150
   g_cmac[1]          x  779  y 568   spread x 149 y 139
   u_energy_acc       x  143  y 688   spread x  71 y 203
   w_op_post copy 0   x 1068  y 880   spread x 322 y  29

Run tracker-r8-eco
==================

``flow/mset_tracker/eco.tcl`` repairs the routed database with extracted
parasitics and routes again only the nets whose pins changed or moved. Its
repair took the flow's own view from -3.77 ns to -1.32 ns and added 49
design and 340 hold buffers, and 2,526 nets were to be routed again. The
detailed router then stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(239.47, 1019.34)
                    end=(239.98, 1019.89), layer Metal2 on net net19037

Seventeen such wires were left on nets that the stage had not marked, so
the stage runs only with ``TRACKER_ECO=1`` and the routed database went to
finishing without it.

Run tracker-r9-calibrated
=========================

Read first as a fault of the estimate, the difference led to a run with the
kit's layer capacitances times 2.2. From the r8 floorplan, resizing after
placement inserted 11,804 buffers, the SRAM branch led by 0.82 to 0.95 ns
at the slow corner and 0.05 to 0.17 ns at the fast one, and global routing
had no overflow. The estimate at global route read -2.82 ns, TNS -506 ns,
in the energies' squares and the products. The run was stopped before
detailed routing, to free the cores for the top. The sign-off figures of
r8 then showed that the capacitance per unit of length is the kit's, and
the factor was withdrawn. The top's run top-r5 was placed and its tree
built while the factor stood.

Figures before and after
========================

The table gives the slow-corner functional figures of each database.

=================================== ============== ============== ==============
Figure                              r8, estimate   r8, sign-off   r9, estimate
=================================== ============== ============== ==============
Setup WNS                           -0.49 ns       -5.40 ns       -2.82 ns
Setup TNS                           -16.5 ns       -293 ns        -507 ns
Hold WNS                            -0.03 ns       -0.82 ns       -0.16 ns
Detailed-route violations           n/a            0              not run
=================================== ============== ============== ==============

What the sign-off run of r8 passed and missed is in ``signoff/pending`` and
in the run table. The next pass has to keep each correlator's and the
energies' logic on one side of the macro rows.
