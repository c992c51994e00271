==============================================================================
Mutant survivors
==============================================================================

The sign-off mutant check passes at both levels, at the commit that adds
the operand copies: the partition kills 27 of 30 drawn mutants and 20 of 20
control mutants, the top 27 of 30 and 16 of 20. Every survivor was rebuilt
with a monitor on the ports and run through all 12 bench runs against the
unmutated design. The table below gives each survivor and its reading.

============ ================================================ ==========================
Survivor     Mutant                                           Reading
============ ================================================ ==========================
tracker 18   quality gate ``g_gate[0]`` enabled always        equivalent
tracker 26   ``result_port.tag_index[1]`` inverted at Q       equivalent (odd latency)
tracker 28   ``line_writer.settle[2]`` inverted in the count  equivalent
top 4        ``lhs != 0`` true always in ``overflow_now``     equivalent
top 13       bit 8 of ``magnitude_x`` inverted                equivalent
top 28       strain buffer ``A_BIST_CLK`` inverted            equivalent under the model
top 98       ``tag_held`` loses its hold                      not caught, timing only
top 104      ``local_answer`` without reset                   equivalent
top 106      ``rd_men[3]`` stuck at 1                         equivalent
top 109      ``!pin_port`` stuck at 1                         equivalent
============ ================================================ ==========================

Ports were identical in every cycle of every run for all survivors except
top 98, whose strain values are identical but whose next line starts up to
10 cycles early (virus ``line_cycles`` 8,728 against 8,737).

Reasons
=======

Tracker 18. The gate clocks only ``mant_q``, ``numerator_shift`` and
``energies_nonzero`` of the quality unit. Each is read at a fixed cycle
after the start (2, 4 and 6 cycles), before the energies or exponents that
feed it can change again, since starts are at least 33 cycles apart and the
sums change no earlier than 6 cycles after the lag decision.

Tracker 26. The register has an enable, so the inverted output alternates
on every edge after a load. Its only reader samples it exactly 11 edges
after the load (capture, nine divider steps, done), an odd count, so the
value read is the right one. A change of the subsample latency to an even
count would expose it.

Tracker 28. ``settle`` is only ever 0 or 2 and is read only as zero or
non-zero. The mutant counts 2, 5, 0 instead of 2, 1, 0, non-zero for the
same two cycles.

Top 4. ``lhs`` is zero only when both correlation mantissas are zero. The
shift is then at most 42, so the overflow bit (74) is clear either way.

Top 13. ``magnitude_x`` feeds only the bit length, and the exponent is the
length less 15, floored at 0. Bit 8 cannot move a top bit at 15 or above.

Top 28. With ``A_BIST_EN`` low the macro clocks from ``A_CLK``. In BIST the
macro samples half a cycle early. The compare reads two edges after the
bus, so it sees the data after the next operation, which in the read-write
elements is a write with ``REN`` low that leaves ``A_DOUT`` as it was. Only
the last read-only element compares an address with its neighbour's data,
all zeros, and a stuck-at fault there has already set the sticky flag in
the first element.

Top 104. ``local_answer`` loads ``w_pf_req && w_pf_first`` on every edge,
and ``w_pf_req`` is held low in reset, so it is 0 after the first edge of
any reset (the minimum core reset is 8 cycles). The one flop it reaches
first, ``pf_lag``, is read only while ``pf_ready`` is high, which reset
clears.

Top 106. The extra port-B reads of ``u_post_hi`` land only in
``captured[3]``, which the operand reads only under the registered copies
of the original read condition, and which the BIST compare reads a cycle
after its own capture.

Top 109. In the port-B phase port A repeats the same operation with the
same address and data, so its writes store the same values, and its read
data is not captured in that phase.

Open
====

Top 98 is a real change of timing that no top-level check catches, because
the specification fixes no cycle at which a line starts. With ``tag_held``
lost, the next line's window-0 seed request is no longer deferred until the
finished line's results have settled. The data is the same because the
seed buffer counts windows written per bank and slot. The RTL assertion in
``result_port`` catches it, but mutants run without assertions. A check at
the partition's ``seed_req`` port would catch it; none is written yet.

The partition chapter's port table described ``seed_ok`` as "the bank and
slot hold a complete line", while its protocol text and the RTL count the
windows written. The table now reads as the count.
