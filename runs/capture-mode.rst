==============================================================================
Scan capture mode
==============================================================================

Release 1.0 timed three modes, func, mbist and shift. The locked limits now
bind a fourth, ``capture``: stuck-at scan capture at the shift clock, with
the 40 ns clock entries of both levels and every port budget of the top. In
capture ``scan_en`` is 0 and ``test_mode`` is 1, so every flop takes its
functional input, the reset synchronizers are bypassed and ``rst_n`` and
``hresetn`` drive every clear of the top from their pins. No mode timed
those paths, and the flow repaired no removal from the reset pins, since
the resets had ``set_false_path -hold`` in every mode.

Constraints
===========

``constraints/mset_<level>.capture.sdc`` holds both clocks at 40 ns with
the uncertainties of the other modes and sets ``scan_en`` 0 and
``test_mode`` 1. The partition's reset is synchronous at its pin and its
``test_mode`` is unused, so its capture SDC is its functional one at 40 ns.
At the top the tester holds the resets still around each capture edge, so
the capture SDC times them as inputs, with recovery and removal, against
the clocks whose clears they reach:

============ ============================== ====================================
Reset        Late arrival                   Early arrival
============ ============================== ====================================
``rst_n``    0.5 ns on ``clk``              0 ns on ``clk`` and on ``hclk``
``hresetn``  4.0 ns on ``hclk``             0 ns on ``hclk`` and on ``clk``
============ ============================== ====================================

A reset's late arrival stays on its own clock. On the other clock's clears
it is a crossing under the 8.333 ns bound, which counts the mean clock
arrival too. With 4.0 ns on ``rst_n`` that bound read -2.79 ns on a scratch
top after the clock tree (``rst_n`` into the ``hclk`` clears), and with the
second clock's late arrival added, -5.52 ns. A false path there removes the
bound, which sign-off's ``constrained`` check refuses. The ``rst_n`` budget
of 0.5 ns is what the bound leaves: its path to the ``hclk`` clears (about
2 ns), their recovery time (0.4 ns) and the mean ``clk`` arrival (up to
5.4 ns at the slow corner). ``hresetn`` keeps the 4.0 ns of the locked
"h*" entry. The top's sign-off configuration gives ``rst_n`` a port entry
of its own in capture, and the reset crossings hold in func and mbist, with
an entry of scheme ``other`` for shift and capture, where ``test_mode``
bypasses the synchronizers.

The flow's hold repair
======================

The flow repairs hold on the functional SDC with the scan controls free
(``SCAN_CONTROLS_FREE``). In that SDC alone the reset pins now take
capture's early arrival on both clocks, and the hold false path is dropped,
so repair sees removal from the pins. A separate capture repair step could
not be read into the same session: the port budgets' reference pins cannot
be replaced or unset there. The late arrival of ``rst_n`` stays on an ideal
virtual clock, so that its 8.333 ns bound in the flow stays what it was.
Sign-off, the hand-off and flat timing never set ``SCAN_CONTROLS_FREE``,
and the SDCs that they write for func, mbist and shift are the same line
for line as before.

On a scratch clock tree of the top, before repair, ``report_checks
-path_delay min -from rst_n`` (and from ``hresetn``) printed "No paths
found" with the old SDC. With the new one the removal paths appear, at the
fast corner +0.41 ns into ``u_core_reset_sync``, +1.45 ns at the partitions'
``rst_n`` pins and +0.67 ns into ``u_ahb_reset_clk_sync``.

Scratch top
===========

Before the partition's rebuild ended, a scratch top was laid out from the
changed RTL to its final database on views written from the partition's
clock-tree database (not its routed one), with four threads, to try the
flow and the capture constraints end to end. Its routed repair ended at
setup +0.029 ns and hold +0.044 ns in the flow's own extraction. Sign-off's
``--only slack,constrained,exceptions,sdc`` on it passed every item, in
capture (slow corner):

========================== ========== ================================================
Check, capture, slow       Slack (ns) Path
========================== ========== ================================================
recovery                   +1.143     ``rst_n`` to an event synchronizer's pulse flop
bound into a synchronizer  +1.637     ``rst_n`` to ``u_core_run_sync`` stage 1
removal                    +0.423     ``hresetn`` to ``u_ahb_reset_clk_sync`` stage 1
hold                       +0.143     partition output to the seed buffer
========================== ========== ================================================

Removal at the fast corner read +0.185 ns and hold +0.040 ns. These are
figures of views that are not the routed partition's, so they judge the
constraints and the paths that capture times, not the layout.
