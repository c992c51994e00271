==============================================================================
Mutant survivors
==============================================================================

The sign-off mutant check passes at both levels on this revision: the
partition kills 27 of 30 drawn mutants and 20 of 20 control mutants, the top
27 of 30 and 16 of 20. Every survivor was rebuilt with its mutation in a copy
of the RTL, with the RTL assertions removed as the check runs it, and run
through the 13 distinct bench runs of both levels with a trace of every
output port at every rising edge of ``clk`` and ``hclk``. Each trace was
compared with that of the unmutated design. The table below gives each
survivor and its reading.

============ ================================================ ==========================
Survivor     Mutant                                           Reading
============ ================================================ ==========================
tracker 18   quality gate ``g_gate[0]`` SCE inverted          equivalent
tracker 27   ``result_port.tag_index[1]`` inverted at Q       equivalent (odd latency)
tracker 31   ``line_writer.settle[2]`` inverted in the count  equivalent
top 3        ``lhs != 0`` true always in ``overflow_now``     equivalent
top 13       bit 8 of non-negative ``value_x``, lane 1        equivalent
top 28       strain buffer ``A_BIST_CLK`` inverted            equivalent under the model
top 98       ``tag_held`` loses its hold                      not caught, timing only
top 104      ``local_answer`` without reset                   equivalent
top 106      ``rd_men[3]`` stuck at 1                         equivalent
top 109      ``!pin_port`` stuck at 1                         equivalent
============ ================================================ ==========================

The traces were identical in every cycle of every run for all survivors
except top 98. Its strain values are identical, but lines end earlier from
the first line of group 1 on (virus ``line_cycles`` 8,728 against 8,737).
The same rebuild of tracker 27 with a plain inversion, without the
alternation described below, fails all 13 runs. Top 28, 106 and 109 were
also run through BIST with stuck-at faults at the addresses and ports that
they touch (strain buffer addresses 0, 1 and 511, port B of ``u_post_hi``
in partition 0, both ports in partition 1), again with identical traces.

Reasons
=======

Tracker 18. With ``scan_en`` at 0 the gate is always open. It clocks only
``mant_q``, ``numerator_shift`` and ``energies_nonzero`` of the quality
unit. They are read one, three and five edges after their load and at the
window's decision, before the exponents or sums that feed them can change,
since passes start at least 46 cycles apart and the accumulators take their
next term no earlier than 6 edges after a decision. With ``scan_en`` at 1
the mutant gates the three flops as the design does in function, which is
only a scan-mode difference, and RTL has no chains.

Tracker 27. The register has an enable, so the inverted output alternates
on every edge after a load. Its only reader samples it exactly 11 edges
after the load (capture, nine divider steps, done), an odd count, so the
value read is the right one. The count is fixed at ``LAGS = 2``. A change of
the subsample latency to an even count would expose it.

Tracker 31. ``settle`` is only ever 0 or 2 and is read only as zero or
non-zero. The mutant counts 2, 5, 0 instead of 2, 1, 0, non-zero for the
same two cycles.

Top 3. ``lhs`` is zero only when both correlation mantissas are zero, which
is when the lag-0 correlation is zero. The correlation exponent is then 0
and the shift is 42 less the energy exponents, so the top bit is at most 42
and the overflow test (above 74) is false either way.

Top 13. The mutation changes ``magnitude_x`` only where ``value_x`` is not
negative, and ``magnitude_x`` feeds only the bit length of lane 1, whose
exponent is the length less 15, floored at 0. Bit 8 moves the length only
where the length is 9 or less, which gives an exponent of 0 either way.

Top 28. With ``A_BIST_EN`` low the macro clocks from ``A_CLK``, and each
edge of ``A_BIST_EN`` falls in the cycles in which every ``MEN`` is low. In
BIST the macro works on the falling edge, half a cycle early, so the capture
flop sees the data after the next operation. After every read but those of
the last element (r0) that operation is a write with ``REN`` low, which
leaves ``A_DOUT`` as it was. In the last element (r0) each compare sees the
next address's data, expected 0 like its own, so only the final read of
address 0 goes unchecked. The macro model plants stuck-at faults in the cell or on
the read path, and every such fault at address 0 is already caught by the
r0 and r1 of the second and third elements, so BIST_FAIL is the same.

Top 104. ``local_answer`` loads ``w_pf_req && w_pf_first`` on every edge,
and ``w_pf_req`` is held low in reset, so it is 0 after the first edge of
any reset. The partition's reset is released through the top's
synchronizer, at least two edges after it is asserted. The one flop it
reaches first, ``pf_lag``, is read only while ``pf_ready`` is high, which
reset clears.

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
the specification fixes no cycle at which a line starts. With the hold
lost, ``tag_held`` is high for one cycle after each window's decision
instead of until its displacement, so the next line's window-0 seed request
is no longer deferred until the finished line's results have settled. The
data is the same because the seed buffer counts windows written per bank
and slot, and window 0 of the finished line was written long before. The
rule that the mutant breaks is stated at the partition's ``seed_req`` port
(*Mayenne-SET tracker partition*, 3.2.2), which the top-level bench does
not see. The RTL assertion in ``result_port`` catches it, but mutants run
without assertions. A top-level check would have to take the line start
cycle from the RTL itself, so none is written.

The partition chapter's port table described ``seed_ok`` as "the bank and
slot hold a complete line", while its protocol text and the RTL count the
windows written. The table now reads as the count.
