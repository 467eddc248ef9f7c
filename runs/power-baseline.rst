Power of release 1.0 on the workload
====================================

This is the baseline of the power work of release 1.1. Every figure comes
from sign-off run ``signoff-7`` (commit cbd5c1c, release 1.0, layout
``route-6``): its power folder (the power of each instance with extracted
parasitics, typical corner, 1.20 V, 25 C) and its activity table (the
toggle rate and duty of every pin, from the bench's workload run on the
routed netlist). ``scripts/power_breakdown.py`` reads both and the routed
netlist, and ``make power_breakdown POWER_RUN=signoff-7`` wrote the tables
below (``power-signoff-7.inc``) and their figures (``power-signoff-7.tsv``).
Cell areas are the typical Liberty's.

The workload is the bench's throughput run: two bicubic frames of 640 x 64
pixels at a grid spacing of 8, 21,620 cycles of ``clk`` (135.1 us). The lanes
take a beat in 94.7% of its cycles, so the lane pipeline is clocked in 94.7%
of them. The total is 122.8 mW.

Where the power goes
--------------------

* Registers, 57.5 mW in 16,153 flip-flops. The four lanes take 38.0 mW in
  4,385 flip-flops. Nearly all of that is work: their products, partial
  products, sums and weights change in most clocked cycles. The exception
  is the lanes' copy of the four-column window (``cols_q``, 768 flip-flops,
  5.28 mW). It is clocked with the lane pipeline in 94.7% of the cycles, but
  no bit of it changes in more than 40.2% of them, and the mean bit changes
  in 9.2%. 339 flip-flops run on an ungated clock (2.8 mW), and most of them
  change in under 1% of the cycles (configuration-derived limits, counters
  that step once a line, the box ring's read select, the FIFO's read select).
* Clock network, 21.6 mW in 2,926 buffers and 153 clock gates. The gates sit
  high in the tree: 172 buffers in up to 12 levels above them take 4.0 mW,
  and 2,754 buffers in up to 4 levels below them 17.0 mW. The leaf level
  holds 2,246 buffers for about 16,150 sinks, about 7 sinks each, of which
  926 are ``sg13g2_buf_4``, 1,168 ``sg13g2_buf_8`` and 152 ``sg13g2_buf_16``.
  The kit's Liberty allows 8 loads on a clock net, so the leaf count can fall
  by a tenth at most; their size can fall much further.
* Combinational logic, 29.4 mW, 19.2 mW of it in the lanes' synthesized
  logic. Of the cells that the flow adds, setup repair's 11,916 buffers and
  inverters take 5.35 mW: 2,239 on lane logic nets (1.58 mW), 192
  ``sg13g2_buf_1`` repeaters on the pass-through's middle segment
  (1.15 mW), 1,196 on multiplier nets (0.61 mW), 757 on the lanes'
  ``cols_q`` outputs (0.34 mW). About 1,800 of them repeat the compute reset
  and tie nets and take no power on the workload, only area.
* Port buffers, 767 cells and 2.27 mW. Hold repair turned the pass-through
  inputs' buffers into delay cells (228 ``sg13g2_dlygate4sd3_1``), which drive
  the long wire to stage 1 with a slew of 1.36 to 1.55 ns; the 384 gated
  pass-through flip-flops take 4.0 mW, the most per flip-flop of any group.
* SRAMs, 14.4 mW. The banks are enabled in 38 to 45% of the cycles and the
  ping-pong halves in 49%: each access is a read or write that the function
  needs.

The flow adds 27,415 cells to the synthesized netlist's remaining 79,349:
clock tree 2,926, scan enable 2,116, ports 767, ties 873, copies with their
inverters 80, fanout, slew and load repair 2,199, setup repair 11,916 and hold
repair 6,538. Cells are counted by where they are (clock and test-control
buffer trees by connection) and otherwise by the name that the step that adds
them gives: ``rebuffer``, ``remap`` and ``split`` for setup repair, ``hold``
for hold repair, ``fanout``, ``load_slew`` and ``max_cap`` for design repair,
``input`` and ``output`` for port buffers.

Targets that follow
-------------------

Release 1.1 must give at most 116.7 mW, 6.1 mW less. The figures point at:

* the lanes' ``cols_q``, clocked only when the window moves (up to about
  2.5 mW), and clock gates for the free-running registers that hold their
  value (up to about 1.5 mW);
* leaf buffers sized for their load, gates placed among their registers and
  a shallower tree above the gates (part of 21.6 mW);
* a strong buffer at each pass-through input with its hold delay at the
  register, which also sharpens the slew into stage 1 (part of 2.27 + 4.0 mW);
* fewer repair buffers on switching nets (part of 5.35 mW).

The tables
----------

"clocked" is the share of the workload's cycles in which a group's
flip-flops get a clock edge, "changed" the share in which a flip-flop's
output changes (mean over the group), and "changed, most" the largest share
of any one flip-flop of the group. For an SRAM, "enabled" is the share of
the cycles with ``A_MEN`` high. Gated registers are those whose clock comes
through a clock gate.

.. include:: power-signoff-7.inc
