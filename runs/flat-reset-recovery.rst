==============================================================================
Core reset recovery into the partitions, flat
==============================================================================

.. sectnum::

top-r16 (the top of the reset-domain RTL, built by ``make`` from commit
``13790a0``) passes the top's sign-off on the partition's views in every
mode, but flat timing of both final netlists, ``flow/check/flat_timing.sh``
on the netlists and parasitics of the two sign-off runs, fails in func and
mbist at the slow corner. Every other mode and corner passes. The log
excerpt is in ``runs/logs/top-r16-checks.txt``.

Result
======

The figures of the two timers are compared below for the same endpoints.

=================================== ==================== ====================
Figure                              top-r15, tracker-r41 top-r16, tracker-r41
=================================== ==================== ====================
Flat setup, func and mbist, slow    +0.020 ns            -0.077 ns, TNS -0.845
Flat setup, shift / capture, slow   +0.632 ns / not run  +0.433 / +1.045 ns
Flat hold, slow / fast              +0.156 / +0.009 ns   +0.196 / +0.033 ns
Sign-off on views, ``u_tracker2``   not read             +0.382 ns
``rst_n``, func slow
=================================== ==================== ====================

The failing endpoints are clears (``RESET_B``) of ``u_tracker2``'s
registers behind its ``rst_n`` pin, a recovery check::

  u_core_reset_sync/sync_stage2$_DFF_PN0_/Q  0.383   4.850
  u_core_reset_sync/_7_/Y (sg13g2_nand2_2)   0.623   5.589
  fanout2037/X (sg13g2_buf_1)                1.034   6.622   slew 1.010
  fanout2019/X (sg13g2_buf_1)                0.866   7.488
  fanout1987/X (sg13g2_buf_1)                0.884   8.373
  fanout1986/X (sg13g2_buf_1)                0.892   9.265   slew 0.817
  u_tracker2/input5174/X (sg13g2_buf_1)      0.641   9.906
  ...                                               11.224   arrival
                                                    11.147   required
                                                    -0.077   slack (VIOLATED)

Cause
=====

The partition's timing views give each input a scalar setup and hold
constraint, which ``write_timing_model`` takes at the input slew of the
view's session. ``flow/common/views.tcl`` drives every input ideally
(``set_drive 0``), so the ``rst_n`` arc assumes a sharp edge. At the top
the core reset leaves the synchronizer through the ``test_mode`` bypass
gate and a chain of four ``sg13g2_buf_1`` fanout buffers that the top's
repair left at 0.7 to 1.0 ns of slew, all within the kit's transition
limit. The partition's own input buffer and reset tree are then about
0.46 ns slower than the view counts, which the top's sign-off and the
top's flow, both timed on the views, cannot see. ``u_tracker2`` is the
farthest instance from the synchronizer, so it alone fails.

Trial on a scratch copy
=======================

A scratch copy of top-r16's work folder took the routed repair's database
(``5_5_eco_post.odb``), swapped the six ``sg13g2_buf_1`` buffers between
the core reset gate and the four ``rst_n`` pins (``fanout1986``,
``fanout1987``, ``fanout2019``, ``fanout2037``, ``fanout2042``,
``fanout2043``) for ``sg13g2_buf_4``, legalised them (three moved, at most
7.62 um), routed the 7 changed nets in the same session (0 violations, every
net routed) and extracted each corner as the views are extracted (via cuts
20 ohm, capacitance x1.12 slow and x0.88 fast). On the unchanged database
that extraction gives the same flat figure as sign-off's, -0.077 ns slow,
and hold 4 ps better at the fast corner. Flat timing then reads as below.

=================================== ==================== ====================
Figure (own extraction)             top-r16              trial
=================================== ==================== ====================
Worst clear of ``u_tracker2``,      -0.077 ns            +1.789 ns
func slow
Flat setup, func and mbist, slow    -0.077 ns            +0.100 ns
Flat setup, shift / capture, slow   not run              +0.827 / +1.045 ns
Flat hold, fast                     +0.037 ns            +0.037 ns
=================================== ==================== ====================

The trial is not in the build and was not signed off, so no figure of it
stands for the design.

Next step
=========

The fix belongs at the top, as a scripted stage after the routed repair
that sizes the buffers on the core reset's path into the partitions up, as
in the trial. A transition limit at the partitions' input pins in the
top's constraints would hold every such net near the slew at which the
views are written, but it reruns the top from synthesis. Either needs the
top's sign-off, flat timing and ``make signoff`` again. Until then
``signoff/pending`` lists the miss under ``flat-timing``. The trial's flat timing
is in ``runs/logs/top-r16-reset-trial.txt``.

Fix in the build
================

The scratch ECO above was not made a stage. The partition's views now give
``rst_n`` a ``max_transition`` of 0.3 ns (``flow/common/views.tcl``), the
one input that the partition does not register at its pin, so that the
top's own repair buffers the net to it and the top's sign-off checks it.
On top-r17 the slew at the four ``rst_n`` pins is 0.07 to 0.11 ns, and flat
timing passes in every mode and corner, the recovery of ``u_tracker2``'s
clears at +1.024 ns (run record "Top laid out for the configuration
handshake after a core reset"). The trial's script is kept in
``eco/reset_path``, outside the build, and runs on the top that ``make``
builds at commit ``13790a0``.
