==============================================================================
Mayenne-SET tracker partition
==============================================================================

.. sectnum::
   :prefix: 3.

The partition ``mset_tracker`` tracks one line at a time. It holds four
two-port 512x32 macros, the pass loop and the result pipeline. Its sizing
parameter ``LAGS`` (1 to 3) is 2 and is never overridden. This chapter of
the specification gives its ports, the protocol on each, and the interfaces
between its units.

Ports
=====

Every port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the
scan ports is registered inside the partition next to its pin, on the input
side by a flop that the pin drives directly and on the output side by a flop
that drives the pin directly. ``rst_n`` comes from the top's core reset
synchronizer.

=================== ===== ====== =========================================================
Port                Dir   Width  Function
=================== ===== ====== =========================================================
clk                 in    1      core clock
rst_n               in    1      core reset, active low, released synchronously
line_valid          in    1      beat of the line stream
line_data           in    64     sample pair, as ``s_iq_tdata``
line_first          in    1      the line is group 0 of a frame, held for the whole line
line_bank           in    1      the line's group bank, held for the whole line
line_ready          out   1      the partition can take at least three more beats
seed_req            out   1      pulse: read the lateral seed of one window
seed_window         out   6      window index of the request
seed_bank           out   1      bank to read (the previous group's)
seed_rsp            in    1      pulse: response to the one outstanding request
seed_data           in    16     lateral displacement
seed_ok             in    1      the requested window is written
disp_valid          out   1      pulse: one window result
disp_window         out   6      window index
disp_bank           out   1      the line's bank
disp_last           out   1      the result is window 62
disp_data           out   32     ``{q[15:0], d[15:0]}``
strain_valid        out   1      pulse: one strain value
strain_index        out   6      value index, 0 to 55
strain_bank         out   1      the line's bank
strain_first        out   1      the line is group 0 of a frame
strain_data         out   32     strain value
strain_done         in    1      pulse: the value has been written
cfg_passes          in    2      PASSES
cfg_early_exit      in    1      CTRL.EARLY_EXIT
cfg_range           in    6      RANGE
cfg_thresh          in    16     THRESH
cfg_init_lag        in    8      INIT_LAG
cfg_recip           in    16     RECIP
stat_busy           out   1      a line is being tracked, or a line or result is held
stat_window_cycles  out   8      longest window since reset, saturating at 255
bist_en             in    1      BIST enable of all four macros
bist_port           in    1      0 for port A, 1 for port B
bist_men            in    1      BIST memory enable
bist_wen            in    1      BIST write enable
bist_ren            in    1      BIST read enable
bist_addr           in    9      BIST address
bist_data           in    32     write data, or expected data of a read
bist_clear          in    1      clears the fail flags
bist_fail           out   4      sticky fail flag of each macro
scan_en             in    1      scan shift enable
test_mode           in    1      test mode
scan_in             in    4      chain inputs
scan_out            out   4      chain outputs
=================== ===== ====== =========================================================

Port protocols
==============

Line stream
-----------

The top sends a beat in a cycle only when the ``line_ready`` that it sees in
that cycle is 1, and the partition takes every beat that arrives. Since both
sides register the port, up to two beats can still arrive after
``line_ready`` falls, so ``line_ready`` is 1 only when three more beats fit.
Beats of a line arrive in sample order, 1,024 of them, and the next line to
the same partition follows directly. ``line_first`` and ``line_bank`` are
taken with sample 0.

Lateral seed
------------

A request is a one-cycle ``seed_req``. At most one is outstanding, and the
top answers it with a one-cycle ``seed_rsp`` within 24 cycles. The data is
the displacement of window ``seed_window`` of the line that slot last
tracked in ``seed_bank``. ``seed_ok`` is 1 when that line has written
window ``seed_window`` to the seed buffer: the buffer counts the windows
written by the latest line of each bank and slot, restarts the count with a
window-0 write, and clears it on reset and after BIST. The partition requests
window 0 of a line only after every result of its previous line has left the
partition and 20 more cycles have passed, which covers the buffer's service
bound, so the first lateral seed of a line always sees the previous line's
result.

Window result
-------------

``disp_valid`` is a one-cycle pulse, at most one every 32 cycles. The top
takes every pulse and writes it within 16 cycles. ``disp_last`` marks window
62 and is informative.

Strain value
------------

``strain_valid`` is a one-cycle pulse. At most one value is outstanding:
the partition sends the next only after ``strain_done``. The top sends
``strain_done`` once the value is in the strain buffer, which may be much
later if the output stream is stalled.

Configuration
-------------

The ``cfg_*`` ports may change at any time. The partition registers them at
the pins and takes the registered copy at the start of each line into its
working configuration, which every unit then uses for that line.

Memory BIST
-----------

The BIST bus comes from the top's controller, one operation a cycle. The
partition registers it at the pins and drives the selected port's BIST
pins of all four macros from a second rank of flops, so a request reaches
the macros two edges after it is presented at the pins. A read's data is
captured one edge after the macro read and compared with the delayed
expected data on the next edge, so a miscompare sets its fail flag four
edges after the read was presented at the pins. The sticky flags are the
flops that drive ``bist_fail``, so the pins show a miscompare five edges
after the read was presented. ``bist_clear`` clears the flags with the same
latency, and a miscompare on the same edge as a clear leaves its flag set.

Units
=====

===================== ====================================================================
Unit                  Function
===================== ====================================================================
line_writer           line port, write-behind guard, port A of the four macros
window_ctrl           line, window and pass sequencing, port B reads, working configuration
cmac (x LAGS)         16 x 16 complex multiply-accumulate, 38-bit sums
energy_acc            pre and post energies
lag_step              phases by CORDIC, integer step, bracket test
quality               quality test in the loop, normalized quality beside it
subsample             interpolated crossing, displacement with 8 fraction bits
seed_select           lateral seed prefetch and choice
strain_fit            weighted least-squares slope over eight windows
result_port           disp and strain ports
bist_collar           BIST bus to the macros' BIST pins, compare, fail flags
===================== ====================================================================

The macros are ``u_pre_lo``, ``u_pre_hi``, ``u_post_lo`` and ``u_post_hi``
(``sram_2p_512x32``), holding pre samples 0 to 511, pre 512 to 1023, post
0 to 511 and post 512 to 1023. Port A writes, port B reads.

Correlator datapath
-------------------

Each ``cmac`` takes its operands from its own copy of the operand registers
and has three register stages, each behind a clock gate of its own:

1. Products, in carry-save form. Each of the four real products (a c, b d,
   b c and a d of the pre sample a + jb and the post sample c + jd) is
   formed as two 16 x 8 halves on the post component, the high byte signed
   and the low byte unsigned. The signed operands enter in offset binary
   (a = u - 2^15, a high byte h = v - 2^7), so that a h = u v - o u - 2^15 v
   + 2^15 o with o = 2^7 for a high byte and 0 for a low one. The eight
   rows of u v and the inverted rows of the negative terms are all
   non-negative; five levels of 3:2 compressors reduce them to a sum word
   and a carry word of 25 bits, whose total is a h + K, with K = 12,550,016
   for a high byte and 8,355,840 for a low one. No carry-propagate adder
   stands in this stage.
2. Pair sums, in carry-save form. The in-phase sum (a c + b d) takes its
   eight words and the constant -2 (2^8 K_high + K_low); the quadrature sum
   (b c - a d) takes the four words of b c, the four words of a d inverted
   and the constant 4. Four levels of 3:2 compressors reduce each to a sum
   word and a carry word of 38 bits, whose total modulo 2^38 is the pair
   sum. Bits 35 to 37 of each sum word are 1 for any terms, so only bits 0
   to 34 are registered.
3. Accumulators. A 3:2 compressor joins the accumulator (zero on the first
   term of a window), the sum word and the carry word, and one 38-bit
   carry-propagate adder closes the stage.

All arithmetic is exact modulo 2^38, as the accumulator's is, so the
accumulated correlations equal those of products taken whole. The latency
from the operand registers to the accumulator is three edges. Earlier
revisions formed each half with a Booth multiplier and its carry-propagate
adder in the product stage and added the pair sums in full there; they
missed the period by 1.1 ns at the slow corner after routing (run record
"Partition closure runs").

Line numbering
--------------

The partition numbers its lines from reset. The parity of that number tags
both pointers. The writer is on line ``n`` (``wr_parity``), having written
``wr_count`` samples of it. The tracker is on line ``m`` (``trk_parity``),
which is either ``n`` or ``n - 1``.

* The tracker may start window ``w`` of its line once
  ``min(1024, 16 w + 32 + R)`` samples of it are written. Samples of line
  ``m`` written are ``wr_count`` when ``wr_parity = trk_parity``, else 1024.
* The writer may write sample ``j`` of line ``n`` when ``j < wr_limit``.
  ``wr_limit`` is 1024 when ``wr_parity = trk_parity``, and
  ``max(0, 16 w - R - 4)`` while the tracker is still on line ``n - 1`` at
  window ``w``.
* The tracker moves to line ``m + 1`` once the last read of window 62 has
  been issued.

Unit interfaces
---------------

The signals between units that different files own are fixed as follows.
``w_*`` signals come from ``window_ctrl``.

line_writer to window_ctrl: ``wr_parity``, ``wr_count[10:0]``,
``tag_first[1:0]`` and ``tag_bank[1:0]`` (taken at sample 0, indexed by
parity). window_ctrl to line_writer: ``wr_limit[10:0]``.

window_ctrl to seed_select: ``w_pf_req`` (pulse), ``w_pf_window[5:0]``,
``w_pf_first``, ``w_pf_bank`` (the line's own bank) and ``w_init_lag[7:0]``
(working configuration). seed_select to window_ctrl: ``pf_ready`` (the
prefetched seed for ``w_pf_window`` is held) and ``pf_lag[7:0]``, which is
``seed_data >> 8`` when ``seed_ok`` is 1, else ``w_init_lag``, and
``w_init_lag`` directly for a line of group 0. window_ctrl clamps it.
window_ctrl requests window 0 at the start of each line and window
``w + 1`` at the start of window ``w``.

Pass loop to subsample: ``w_win_done`` (pulse in the decision cycle of a
window's last pass), ``w_win_index[5:0]``, ``w_win_bank``,
``w_win_first``, ``w_win_lc[7:0]``, ``w_win_lc_next[7:0]``,
``w_win_bracket``, ``ls_phi0[11:0]`` and ``ls_phi1[11:0]`` (for
``LAGS = 3`` the phases of the bracketing pair, for ``LAGS = 1`` the Newton
offset ``k`` in place of ``phi0``). subsample to result_port:
``ss_valid`` (pulse), ``ss_disp[15:0]``, within 24 cycles of
``w_win_done``.

quality to result_port: ``q_valid`` (pulse) and ``q_value[15:0]``, within 60
cycles of ``w_win_done``, from the last pass of that window.

result_port to window_ctrl: ``res_ready``, 1 when no window result is
waiting for or inside the strain fit and no strain value is waiting for
``strain_done``. window_ctrl starts a window, or ends a line, only while
``res_ready`` is 1. result_port sends ``disp_*`` once both ``ss_valid`` and
``q_valid`` of a window have arrived, passes ``(d, q)`` to strain_fit, and
sends its strain value for windows 7 to 62. strain_fit has 40 cycles for a
value.

Cycle budget of the pass loop
=============================

A pass reads ``32 + LAGS - 1`` post samples, one a cycle, and the window's
pre samples in step with them. The turnaround from a pass's last
accumulate to the next pass's first accumulate is at most 13 cycles, SRAM
read included, which keeps within the 14-cycle bound of the requirements
with a cycle spare. A three-pass window at ``LAGS = 2`` then takes
3 x (33 + 13) = 138 cycles from its first read to the next window's first
read, within the 140-cycle bound. The
window-to-window seed runs through the same loop.
