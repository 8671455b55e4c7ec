===============================
Link write buffer depth (DR-25)
===============================

Each bank's link macro has one port. Writes to it (the append of a frame's previous cell, the chain write that links
a committed frame behind its queue's old tail, and the push of a freed cell onto the bank's free list) wait in a buffer
of 16 slots until the port is free of head reads and refills. The bench cannot see inside the design, so the depth
that it reaches is measured in a simulation of its own: ``make check-link-depth`` (scripts/link_depth.sh) binds the
monitor tb/ibuf_link_depth.sv into the link scheduler and runs one bench run. The monitor records, for each bank, the
deepest occupancy, the cycles in which the bank stalls cell writes and dequeues, and the slots that each kind of write
took. The check passes when every bank reaches its stall in the race run, and misses on the workload run, where no
bank does (case link_depth_workload in ``make check-cases``).

The specification's derivation against the RTL
==============================================

The specification (section Frame storage) gave the levels as four pending writes for writes to go ahead of refills,
and five for the stall, with 16 slots holding the eight writes that events already in the update pipeline can still
add. The RTL acts at three, on the occupancy registered one cycle late, for both (ibuf_link, STALL_LEVEL and
URGENT_LEVEL), and asserts at most 13 occupied slots in every bench run. The derivation was therefore wrong in its
levels, though not in its conclusion that 16 slots suffice. It now follows the RTL (DR-27):

* at the edge at which three writes are first pending, at most five are: two before, and an append, a chain write and
  a push that arrive together.
* the stall takes effect at the next edge. The events already in the update pipeline then are at most five, entered
  at the four edges before and at the edge itself. The oldest has at most its push left; each of the others adds at
  most two writes (an append and a chain write, or a push). That is nine.
* they arrive within four edges, in which head reads take the port at most every other cycle and refills wait, so at
  least one write drains: at most 5 + 9 - 1 = 13 slots are in use, the RTL's assertion.

Depth reached
=============

Deepest occupancy and stall cycles of each bank, in each run of the bench of release 1.2 (tb/ at commit 01c942f,
unchanged up to a7d7625) and of the bench with the new phases (commit e224433), on release 2.0's RTL. The runs not
listed (workload, resets, align, admission, regs, latency, lanes, late_refusal, refusal_grant, identity_wrap) reached
at most 2 on every bank, with no stall, in both benches.

.. list-table:: Deepest occupancy / stall cycles
   :header-rows: 1

   * - Run
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - errors, both benches
     - 2 / 0
     - 3 / 19
     - 3 / 8
     - 3 / 8
   * - race, release 1.2's bench
     - 2 / 0
     - 2 / 0
     - 2 / 0
     - 2 / 0
   * - race, new bench
     - 4 / 23
     - 4 / 31
     - 4 / 36
     - 4 / 33

The stall logic was exercised before, but only in the errors run, on banks 1 to 3, and only at its level of three:
bank 0 never stalled, and no bank ever held more than three writes. In the new race run every bank holds four, and
stalls for 23 to 36 cycles. The slots written there are 0 and 1 by appends, 1 to 4 by pushes and 14 and 15 by chain
writes, on every bank; release 1.2's bench wrote 0 and 1, 1 to 4 and 15. Slots 5 to 13 were never written in either.
A scratch sweep of the phase's parameters (fill, frame lengths, lossless share, tready pattern; not committed)
reached six on one bank at most.

The new phase
=============

The race run gains the phase after its existing checks (run_link_buffer in tb/dalkeith_ibuf_tb.sv). With tready low
each port stores four 1,518-byte frames; with all four ports sending together the write bus tends to keep each port's
cells in one bank. Tready then rises while every port goes on at line rate with frames of 65 to 200 bytes, half of them
lossless, for 2 us, and this is done twice. Egress reads the stored frames one bank at a time: its head reads take
that bank's link port in every other cycle, and its dequeues free cells into the same bank, while the commits and
appends of the new frames go on arriving. The phase checks that every frame leaves whole and in order on its queue,
with its flags, that no frame is lost, that CLASS_DROPS and FRAME_DROPS read what the interface states, and that the
store is empty afterwards::

   link write buffer: 678 frames offered (327 lossless), 678 intact, 0 with error flag as expected, 0 cut, 0 dropped, 0 in reset windows

It found no fault. Slot 7, which mutant draw 30 of release 2.0 changes, was not reached; runs/mutant_survivors.rst
(section Release 2.0) argues that an append cannot reach it.
