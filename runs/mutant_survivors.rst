=============================
Mutant survivors of run s2
=============================

The mutant check of the whole sign-off run s2 met its bars with 27 of 30 mutants caught over all modules and 16 of 20
in control logic, and left seven survivors. Each of them was applied by hand to a copy of the frozen RTL, in the one
instance that the draw names and without the RTL's assertions, which the sign-off mutant runs leave out as well. The
twelve bench runs were then repeated on each copy with the simulator options of the sign-off bench check. A traced
copy of the bench compared each copy with the unmutated RTL on every egress beat (cycle, TDEST, TLAST, TUSER and
data), every register access and every rise of pause_req.

Two survivors reach the pins in a way that the specification decides, and the bench now catches both. The other five
change nothing that the specification fixes: two only move egress beats in time, two act only while test_mode or
scan_en is 1, and one is equivalent by the argument below. They stay survivors. The mutant that the draw set aside at
the packer's refused entry is argued here too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 18 42

   * - Draw
     - Mutation
     - Verdict
     - Shown by
   * - 95
     - ``ibuf_lane_read.sv:96``, fetch_valid of ``g_lane[2].u_lane.u_read`` set instead of cleared in reset and flush
     - caught by test=align
     - ``no skew error on port 0 with lane 2 37 blocks ahead (PORT_STATUS 0xe01)``
   * - 98
     - ``ibuf_decode.sv:92``, in_frame of ``g_port[3].u_port.u_decode`` set instead of cleared on an abort
     - caught by test=marker_gap
     - ``tkeep 0x0000000000000000 is not a run of ones from bit 0``
   * - 0
     - ``ibuf_cell_write.sv:102``, ``u_buffer.u_cell_write.bank_pointer[0]`` stuck at 0
     - survivor, egress timing only
     - twelve runs pass, same frames in the same order on each queue, beat times differ in three runs
   * - 100
     - ``ibuf_packer.sv:233``, ``word_q && eof_q`` stuck at 1 for dropping of ``g_port[0].u_port.u_packer``
     - survivor, egress timing only
     - twelve runs pass with identical outputs, a directed case moves 12 of 720 beats by one cycle
   * - 20
     - ``ibuf_clock_mux.sv:16``, scan_clk inverted at pin A1 of ``g_lane[7].u_rx_clock_mux.u_mux``
     - survivor, shift mode only
     - twelve runs with identical outputs, argument
   * - 32
     - ``ibuf_clock_gate.sv:8``, clock inverted at the ICG of ``g_port[2].u_port.u_packer.g_cell[1].g_word[3]``
     - survivor, scan_en only
     - twelve runs with identical outputs, argument
   * - 107
     - ``ibuf_deskew.sv:190``, reset of state of ``g_port[1].u_port.u_deskew`` stuck at 0
     - survivor, argued equivalent
     - twelve runs and nine short core resets in mid-traffic with identical outputs, argument
   * - 3
     - ``ibuf_packer.sv:300``, a constant in ``entry_state[c] <= FREE;`` for entry_error of ``g_port[2]``
     - set aside by the check, argued equivalent
     - both readings of the change give identical outputs in the twelve runs, argument

Skew limit of a flushed lane (draw 95)
======================================

After every core reset and every flush of lane 2 the mutant's read side takes one block that was never written. The
lane is unlocked then, so the deskew drains the block, and the lane's pop pointer runs one ahead of its write pointer
until the next flush. lane_level reads one low, and its only reader is the deskew's skew limit, so lane 2 raised its
skew error with 37 blocks behind its held marker one block late. The align run tested skew well inside the range (180
ns, 28 blocks) and well outside it (300 ns), but never at the limit of the specification, which is a skew error when
more than 36 blocks have arrived behind a held marker.

The align run now restarts all four ports five times, each time with one lane of every port ahead of the other three:
once by 36 blocks and 2 ns, which must align without a skew error, and then four times by 37 blocks and 2 ns, which
must raise one and not align, so that each lane of every port leads once. During these rounds the port's lanes run on
the transmitters' period with their edges placed 2 ns apart, so the lag is exact and does not drift. On the RTL the
lead lane reached level 38 about 2.8 ns (four core cycles) before the last marker was held at 37 blocks, and 36 blocks
left about 3.6 ns, as did the mutant at 37. The bench's skew setter now drops every block that is already due at the
new skew. It used to keep one, and a lane moved ahead then ran one block behind its intended lag.

.. code-block:: text

   13360.000 ns: a lane 37 blocks ahead of the others at the search raises a skew error, one 36 blocks ahead does not
   BENCH FAIL at 29482.500 ns: no skew error on port 0 with lane 2 37 blocks ahead (PORT_STATUS 0xe01)

Alignment regained inside a frame (draw 98)
===========================================

The mutant leaves port 3's decoder inside a frame after a loss of alignment. When the port aligns again in the middle
of a frame, the decoder passes that frame's data blocks on without a start, the packer stores them as cells that
belong to no frame, and egress puts out a beat that belongs to no frame. Both earlier cases of lost alignment in the
bench (the lanes and marker_gap runs) aligned again on idle blocks, where the mutant only adds an empty error word
that the packer ignores.

The marker_gap run now spoils one marker on every port inside a 1,518-byte frame, and sends a second such frame so
that it spans the next marker period, where the ports align again. The first frame must leave with the error flag and
the second must not leave at all, because outside a frame only a start block counts. The frames after them must be
intact. With the RTL's assertions in place the queue's check of an admitted non-first cell without an open chain fires
first. The mutant runs leave the assertions out, so the bench's own check is the one that counts.

.. code-block:: text

   5595.000 ns: a spoiled marker inside a long frame on every port, and alignment again inside the next one
   marker_gap: 48 frames offered (26 lossless), 40 intact, 4 with error flag as expected, 0 cut, 4 dropped  (RTL)
   BENCH FAIL at 6772.860 ns: tkeep 0x0000000000000000 is not a run of ones from bit 0                        (mutant)

Survivors
=========

Bank choice (draw 0)
--------------------

With the mutation the write bus starts its bank search at bank 0 or 2 instead of rotating over all four, so cells
crowd into banks 0 and 2. The specification fixes neither the order of banks nor which cell a frame gets. The data,
flags, counters and the order of frames on each queue were the same in every run. What changes is the load on the link
memories. In the errors run the mutant stalled cell writes and dequeues for 135 cycles against 42, beats inside a
frame came up to 6 cycles apart instead of 4 with TREADY high, and one frame of tdest 0x18 left after another port's
frame instead of before it, because the round-robin saw the queues fill in other cycles. The specification allows
these stalls (pending writes on a bank stop cell writes and dequeues, from three on, DR-27) and gives no egress cadence that the RTL
itself keeps, so a check that fails here would have to pin this implementation's cycle timing. Left undecided is
whether some load makes the extra stalls push a frame past the latency bound under load. The latency run keeps one
frame in the store at a time, where the mutant changed nothing.

Rest of a refused frame (draw 100)
----------------------------------

With the mutation port 0's packer takes the rest of a frame that the buffer refused in mid-frame instead of dropping
it. Those words fill new cells with the first flag clear, which admission refuses without counting, as it does every
later cell of a refused frame until the port's next first cell, and returns to the free caches. Nothing of them
reaches egress or a counter, but they take write bus and update pipeline cycles. The twelve runs gave identical
outputs. A directed case (POOL_LIMIT 0, forty 1,518-byte lossy frames on port 0 refused at their first cell while
ports 1 to 3 sent 360 lossless frames with TREADY high) gave the same 360 frames in the same order, with 12 of 720
beats one cycle later. Left undecided is a store that is full while such a cell waits on the write bus, where the wait
could change which frame a packer cuts. The specification lets such a cut depend on how long the write bus waits.

Scan clock and clock gate (draws 20 and 32)
-------------------------------------------

The clock mux is an AO22 with A2 driven by test_mode, so with test_mode at 0 the A1 term is 0 whatever scan_clk is,
and in the functional mode the mutant is the same circuit. The gate mutant clocks word 3 of cell 1 of port 2's packer
at the falling edge. Its latch then passes the enable during the high phase, and the word takes the same data that it
would take at the next rising edge, half a cycle early. That matters only if the write bus takes the cell at the
rising edge where the word is written, and the packer writes a cell only while it fills or as the new tail, and offers
it only when it is ready at the head, with a full ring blocking any write. Reset opens every word gate, and the words
load zeros there in both. With scan_en at 1 every word loads in every cycle, and a cell taken in that cycle differs.

Both mutants therefore act only in shift mode, the one mode of the specification with test_mode or scan_en at 1. The
RTL has no scan chains, since they are stitched at layout, while the netlist's flops shift instead of computing. The
RTL's outputs in shift mode are not the block's, and a bench check on them would fail on the netlist in the gate-level
runs. scan_out reads 0 in the RTL either way. Left undecided is a capture cycle with test_mode at 1 and scan_en at 0,
a mode that the specification does not list.

Deskew state reset (draw 107)
-----------------------------

With the mutation port 1's deskew state follows its next state during reset instead of going to DRAIN. The internal
core reset comes from a two-stage synchronizer that clears at once and releases after two core_clk edges, so every
core reset, however short at the pin, is seen at two edges. The lanes' read sides share this reset and drop their lock
at the first edge, so at the second all_locked is 0 and the next state is DRAIN from every state, the unused code
included. From the second edge on the two designs hold the same state. In between, the deskew's registered outputs are
held by their own reset, blk_ready reaches only lane read sides that are in reset themselves, and a payload loaded
then is not read before the next valid. test_mode holds the reset off, and the state alike, in both. Besides the
twelve runs, nine core reset pulses of 0.2 ns, one cycle and two cycles in mid-traffic, shorter than the
specification's minimum, gave 4,394 identical trace lines. The bench flagged the frames cut by the sub-cycle pulses in
both designs alike. The sign-off check's proof had left the mutant undecided.

Refused packer entry (draw 3)
-----------------------------

The check set this mutant aside and did not prove it. Its text names the constant of ``entry_state[c] <= FREE;`` in
the logic of entry_error, so it was read both ways on port 2: a killed entry left in FILL instead of FREE, and a
killed entry's error flag set. A killed entry has left the ring, no logic tests an entry for FILL, and the write that
allocates the entry again sets FILL and clears the error flag in the same cycle. The flag reaches the write bus only
for a ready cell at the head. Both readings gave identical outputs in the twelve runs.

Release 1.1
===========

The mutant check on the patched copy of release 1.1 (its function checks before the release run, with the bench of
eco/eco1.patch) caught 27 of 30 and 18 of 20 control mutants, the bars being 26 and 14. Its survivors are draws 0,
20, 100 and 107 of the table above, the same mutations with their lines moved by the patch, with the same
arguments, and draw 3, the refused packer entry, which the check now reports as a survivor where run s2 set it
aside. The argument above holds for it unchanged, since the patch's cut flag is written only with the entry's other
flags and is read only at the head. Of the rest, draw 30 was proved equivalent and draw 5 (a clock gate's scan
enable held at 0) set aside. None of the survivors touches the logic of the change.

Release 1.2
===========

The mutant check on the twice-patched copy of release 1.2 (``signoff run signoff/dalkeith_ibuf_eco2.toml --only
design,bench,coverage,mutants`` on a clean clone of commit 9d8861f) caught 26 of 30 mutants and 18 of 20 control
mutants, the bars being 26 and 14. The patch moved lines, so the draw differs from release 1.1's. Its survivors are
draws 0 (bank_pointer[0] of the write bus stuck at 0), 7 (a queue's capture term stuck at 1), 20 and 32 (the scan
clock mux and a packer word's clock gate, the arguments of which are given above) and, among the control mutants,
100 (the rest of a refused frame, above) and 106 (a Gray synchronizer's reset, the argument of draw 107 above).
Draws 3 and 5 were set aside by the check's rule.

Draw 0 changes which bank the write bus tries first after a write. Draw 7 is new in this draw and was not analysed:
no run of the bench fails with it, and whether any input sequence shows it at the pins is open. Both lie in code
that the patch does not touch.

Draw 100 lies in the packer, next to the changed code but not in it. The bench of release 1.2 added a case for it,
a long frame refused on its first cell while it still arrives with port 1 holding the write bus, so that the
frame's remaining words, which the mutant keeps as cells, would fill the packer's registers and cost the frame
behind it. On a copy with the mutation the case still passed, and why it does not reach the registers' limit was
not found. It stays a survivor and a listed weakness of the bench.

The check thus passes at its bar with no margin. A change of the draw, from any change of the RTL, can move it
either way.

Release 2.0
===========

Release 2.0's RTL adds the clock gates of the power analysis, and the draw moved with it. On release 1.2's bench the
mutant check on the gated RTL (``signoff run signoff/dalkeith_ibuf.toml --only mutants``, the same draw in the whole
runs w1 and w4 and the release run s7) caught 25 of 30 mutants and 18 of 20 control mutants, one short of the bar of
26.

The race run then gained two phases after its existing checks (commit e224433): link writes held waiting on every bank
until the buffer stalls (DR-25, runs/link_buffer.rst), and a queue's tail cell read in each cycle around the commit of
the queue's next frame, on all eight queues. On the same draw the mutant check (``signoff run
signoff/dalkeith_ibuf.toml -j 8 --only lock,design,bench,coverage,mutants``, run f8 on commit 5f1e193) caught 26 of 30
and 18 of 20, the bars being 26 and 14. The bench and coverage checks passed in the same run, at 99.7% of lines and
99.2% of branches as before, and the twelve runs took 34.2 s of simulation together. The run failed only on the
pending row, which nothing failed under any more, and the row was removed.

The bench against release 1.2's (tb/ at commit 01c942f, unchanged up to a7d7625): ``git diff 01c942f -- tb/``
removes no line and adds 183 in three places.

* tb/dalkeith_ibuf_tb.sv, after the task run_backpressure: the two new tasks run_link_buffer and run_stale_handoff
  (85 lines).
* tb/dalkeith_ibuf_tb.sv, the race run's process: after ``run_backpressure();`` the four lines ``next_part();
  run_link_buffer(); next_part(); run_stale_handoff();``, before ``finish_run();``.
* tb/ibuf_link_depth.sv, a new file: the monitor of ``make check-link-depth``, which the sign-off bench does not
  compile into any run.

No earlier stimulus or check moved: every other run is as it was, and the race run's own phases and the backpressure
phase run first and see the cycles that they saw before. Only the run's closing drain and leak check
(``finish_run``), which end every run, now come after the new phases. The bench's figures are unchanged.

.. list-table:: The draw of release 2.0 on the bench of commit e224433
   :header-rows: 1
   :widths: 6 36 18 40

   * - Draw
     - Mutation
     - Verdict
     - Shown by
   * - 6
     - ``ibuf_queue.sv:166``, ``link_valid & (link_queue == 5'(q))`` stuck at 1 in the capture term of queue 24 (port
       3, class 0)
     - caught by test=race
     - ``BENCH FAIL at 43666.862 ns: frame with unknown id -1702499812 on port 3 class 0``, in the link write buffer
       phase
   * - 0
     - ``ibuf_cell_write.sv:106``, ``u_buffer.u_cell_write.bank_pointer[0]`` stuck at 0
     - survivor, egress timing only
     - as in run s2 (section Bank choice)
   * - 3
     - ``ibuf_packer.sv:325``, a constant in ``entry_state[c] <= FREE;`` for entry_error of ``g_port[2]``
     - survivor, argued equivalent
     - as in run s2 (section Refused packer entry); the check's analysis of idle RAM pins, which set it aside in
       release 1.2, does not end within its fixed time on this design
   * - 20
     - ``ibuf_clock_mux.sv:16``, scan_clk inverted at pin A1 of ``g_lane[7].u_rx_clock_mux.u_mux``
     - survivor, shift mode only
     - as in run s2 (section Scan clock and clock gate)
   * - 30
     - ``ibuf_link.sv:240``, ``take_chain`` of slot 7 of bank 3's link write buffer stuck at 1 as the condition of
       the slot's data select
     - survivor, argued unreachable
     - the argument below; the deepest occupancy reached is 4 (runs/link_buffer.rst)
   * - 7
     - ``ibuf_clock_gate.sv:8``, a packer word gate's scan enable held at 0
     - set aside by the check's rule (scan mode)
     -
   * - 29
     - ``ibuf_lane_read.sv:252``, lock_state[0] of lane 6 stuck at 1 in the position logic
     - proved equivalent by the check
     -
   * - 102 (control)
     - ``ibuf_packer.sv:257``, ``word_q && eof_q`` stuck at 1 for dropping of ``g_port[0]``
     - survivor, egress timing only
     - release 1.2's draw 100, as in run s2 (section Rest of a refused frame)
   * - 109 (control)
     - ``ibuf_deskew.sv:194``, reset of state of ``g_port[1].u_port.u_deskew`` stuck at 0
     - survivor, argued equivalent
     - release 1.2's draw 106, run s2's draw 107 (section Deskew state reset)

Stale head handoff (draw 6)
---------------------------

A dequeue that egress read while its cell was still the queue's tail carries no next pointer: the queue takes the
next head from the commit that links a new frame behind that cell. If the commit comes in the cycle after egress took
the tail, the capture term takes the commit's head at once; if it comes later, the queue marks the tail as taken and
captures the head when the commit's link write is registered. The mutant captures whatever head was registered in the
cycle in which egress takes the tail of queue 24, and clears the taken mark, so a later commit is never captured and
the stale dequeue sets queue 24's head to a cell of another frame.

None of release 1.2's runs reached this case on queue 24: the race run's sweep of a commit against the release of
tready read the tail long before the next commit, because its four earlier frames had already filled the output
register. ``make check-handoff-watch`` (scripts/handoff_watch.sh, with the monitor tb/ibuf_handoff_watch.sv bound
into the class queues) counts the dequeues of a tail cell that a commit to the queue passed; on release 1.2's bench it
found eight in the twelve runs: four on queue 0 in the workload run, three on queue 8 in the errors and resets runs
and one on queue 16 in the resets run, none in the race run. In the stale handoff phase
four one-cell frames fill the output register and its skid places, a fifth is the tail, and tready rises one beat
later on each of 12 passes around the sixth frame's commit. In the new race run every queue meets the case 4 to 7
times, about half of them through the capture register and half in the cycle of the capture, and the own check
requires it on every queue (it misses on the workload run, case handoff_watch_workload of ``make check-cases``). A copy
of the RTL with the mutation fails there too, at pass 20 on port 3 class 0
(``tkeep 0x0000000000000000 is not a run of ones from bit 0``). In the mutant check the link write buffer phase,
which comes first in the run, already fails: its traffic makes such captures by chance.

Slot 7 of a link write buffer (draw 30)
---------------------------------------

The mutant loads slot 7 of bank 3 with the pending chain write's address and entry whenever an append takes the slot,
so that append is lost and a stale chain write is repeated. Only an append shows it: a push takes its own data first,
and a chain write loads the same data either way. An append takes the lowest free slot, so slots 0 to 6 must all be
waiting at that moment. Appends and pushes take the low slots (lowest and next lowest free), chain writes the highest,
and the buffer drains its lowest waiting slot.

* At an edge at which three or more writes wait while at most two waited at the edge before (the first edge below),
  at most four of them lie in the low slots: two from before, and an append and a push that arrive together. Every
  append that comes while writes are stalled belongs to the window of such an edge.
* The stall takes effect at the next edge, and no cell write or dequeue enters the update pipeline after it. At most
  five events are then still in the pipeline, and each writes at most one low slot: an enqueue of a cell other than a
  frame's first makes one append, a dequeue or a refused cell one push, and a commit's chain write goes high. If an
  append and a push both arrived at the first edge, only the four later events remain.
* The writes of these events arrive in the four edges after the first, appends three edges after the event entered
  and pushes four. Once three writes wait, refills wait too, and head reads take the port at most every other cycle
  (egress reads a cell at most every two cycles), so the buffer drains in at least one of any two cycles.

For the append to find slots 0 to 6 waiting, seven low writes must wait before it, all of them of bank 3. With four at
the first edge, the three that follow and the append itself are the last four events; they arrive in the three edges
after the first and the fourth, and the two cycles between the second and fourth edges drain at least one. With three
at the first edge, the five events give at most four more before the append, and the same two cycles drain one. The
count therefore reaches six at most, and slot 7 is never loaded by an append. The argument counts the pipeline's
stages from the RTL and the specification's latency table, and has not been run as a proof. The bench reached four
waiting writes on every bank (runs/link_buffer.rst).

Release 2.1
===========

Release 2.1 mends four faults in the lanes, the deskew and the AHB slave, and the bench gains phases in its regs
and lanes runs for three of them. The draw did not move: the whole runs w5 and w6 drew the
mutants of release 2.0, and the check caught 26 of 30 and 18 of 20 with the same survivors, 0, 3, 20 and 30, and
control 102 and 109 (now at ``ibuf_deskew.sv:206``, the line of the same reset, which the port's new row count moved).
None of the new phases reaches a survivor: they exercise the lanes' overflow flag and lock and the deskew's marker
period, and no survivor lies there.

Bench run time
==============

Wall times are the best of five runs in a row of each bench on a shared machine, with the bench check's build of run
s2 before and the bench check's build of the changed bench after. Runs whose bench did not change differ by up to 20%
between the two, which is load and build rather than the bench. Only align and marker_gap simulate longer.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Before (s)
     - Simulated after (us)
     - After (s)
   * - workload
     - 12
     - 0.50
     - 12
     - 0.49
   * - resets
     - 17
     - 0.63
     - 17
     - 0.70
   * - reset_min
     - 23
     - 0.81
     - 23
     - 0.88
   * - align
     - 36
     - 1.25
     - 59
     - 1.79
   * - errors
     - 10
     - 0.36
     - 10
     - 0.36
   * - admission
     - 26
     - 0.87
     - 26
     - 0.94
   * - race
     - 26
     - 0.89
     - 26
     - 0.95
   * - regs
     - 26
     - 0.84
     - 26
     - 0.99
   * - backpressure
     - 9
     - 0.32
     - 9
     - 0.38
   * - latency
     - 9
     - 0.47
     - 9
     - 0.56
   * - lanes
     - 28
     - 0.94
     - 28
     - 1.15
   * - marker_gap
     - 6
     - 0.19
     - 7
     - 0.27
   * - all twelve
     - 228
     - 8.07
     - 252
     - 9.46

The bench check passed on the changed bench (32 of 32 items, line rate 100%, no lossless drop), and so did the
coverage check, at 99.5% of lines and 98.8% of branches as before. The mutant check, run afterwards on the changed
bench with the same draw, caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Draws 95 and 98
failed in align and marker_gap with the lines above, and draws 0, 20, 32, 100 and 107 survived as argued here.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1305 s
           note: survivor 100 (control): rtl/ibuf_packer.sv:233: 'word_q && eof_q' stuck at 1, in the logic of g_port[0].u_port.u_packer.dropping
           note: survivor 107 (control): rtl/ibuf_deskew.sv:190: g_lane[0].u_lane.u_read.u_write_gray_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of g_port[1].u_port.u_deskew.state

Not run: the gate-level runs of the changed bench, which read the layout flow's netlists while that flow is being
rebuilt.

Release 2.2
===========

Release 2.2 mends the marker lock's search, and the bench's lanes run gains a phase for it. The mended line moved
the draw by one place: release 2.1's draw 29 (``ibuf_lane_read.sv:253``, a lock state bit in the condition that the
mend rewrote, proved equivalent) is no longer drawn, so release 2.1's draws 30 and 31 are now 29 and 30. The whole
runs w7, w8, w9 and w10 caught 26 of 30 and 18 of 20 with the same survivors as release 2.1: 0, 3, 20 and 29 (release 2.1's
30, slot 7 of bank 3's link write buffer), and control 102 and 109. The new phase reaches none of them.
