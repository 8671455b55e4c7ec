===========================
dalkeith-ibuf design review
===========================

The architecture was reviewed before design work by working concrete cases through it. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it. DR-17 to DR-20 come from a
second review of the revised design, and DR-21 to DR-24 from the review of the release 1.1 change, which worked
directed cases on the packers and the cell buffer under a waiting write bus. DR-21 to DR-23 are fixed in release 1.2.
DR-25 and DR-26 were found in the work on release 2.0, by its mutant draw and its clock tree, and DR-27 by the
depth measurement that followed DR-25.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A refused lossy first cell was counted in the loop and refused after it, so at a quota of 256 cells the port
       filled with phantom counts within 4.4 us and refused all lossy frames with an empty store.
     - serious
     - The admission compares run in parallel with the add on the bypassed counts, and the sum is written back only
       when the event is admitted. A refused cell goes back to its bank's free cache.
     - workload (congestion phase, then all counts zero after the drain), update pipeline model
   * - DR-2
     - A frame of 64 x n bytes filled its last cell before its terminate block showed the end and FCS verdict, which
       put TVALID at cycle 13 or 14.
     - serious
     - The packer holds a full cell until the next block shows whether the frame goes on, and writes it with its end
       and FCS flags.
     - latency (64, 65, 128 and 1,518 bytes, last word on each PCS lane)
   * - DR-3
     - A one-cell frame committed while a 1,518-byte frame of another port is leaving waits for the 24 beats of that
       frame, so the 12-cycle bound cannot hold.
     - serious
     - The bound is stated for an empty queue, no other frame leaving and TREADY high, and the wait under load is
       stated as the frames that round-robin serves first. Frames are not interleaved, because the DMA takes whole
       frames.
     - latency (bound and loaded case)
   * - DR-4
     - Egress read the tail cell's link entry in the cycle that a new commit wrote it, and either freed a cell twice
       or emptied the queue and lost the new frame.
     - serious
     - Commits and dequeues change queue state in update pipeline order with a same-queue bypass. The link scheduler
       forwards a pending write to a read of the same address and never reorders two accesses to one address.
     - race, update pipeline model, cell ownership model
   * - DR-5
     - Four lane stores, four lane channels and their halos need 75 um against 64 um in the west fifth, before the
       port pipelines.
     - serious
     - The port region takes a third of the width.
     - floorplan and placement runs (density map, layout picture), floorplan check script
   * - DR-6
     - Between two 84 um bank rows a 42 um link macro with halos needs 46 um of 45 um, and blocks M1 to M4 under about
       1,040 bus wires.
     - serious
     - Each link macro stands in its bank's row beside the bank.
     - floorplan and global route runs (overflow)
   * - DR-7
     - One scan_clk drives 18 trees whose insertions differ by 200 to 250 ps, against a 60 ps skew limit.
     - serious
     - scan_clk is one domain in shift mode, fed by one balanced net, with matched delay on the legs to the 17 small
       trees.
     - clock skew and insertion script in shift mode at both corners
   * - DR-8
     - After 2,500 cycles with TREADY low the store holds about 830 cells, and a dequeue every cycle plus 0.33
       enqueues a cycle exceeds one event a cycle, so the packers overflow and lossless frames are lost.
     - serious
     - Enqueues have priority and dequeues take the free cycles.
     - workload (drain at full TREADY with all ports at line rate)
   * - DR-9
     - A synchronized release of hresetn kept the slave in reset for two cycles while it showed HREADYOUT high and
       OKAY, so a write in the first cycle after reset completed and did nothing.
     - serious
     - The AHB interface flops take hresetn directly as a synchronous reset.
     - resets (access in the first hclk cycle after hresetn)
   * - DR-10
     - A deskew search that started between markers after a lane reset held three lanes at marker k+1 and the late
       lane at marker k, and stayed aligned with all frames failing their FCS.
     - serious
     - The search starts only with all four lanes locked, a lane held more than 36 blocks raises a skew error and the
       search goes on, and the marker spacing is at least 128 blocks.
     - align (lane reset at several phases of the marker period, skew beyond 180 ns)
   * - DR-11
     - A core reset in mid-handshake left the request high, so the core performed a write that had been answered with
       ERROR. Ignoring that request instead hung the bus after a core reset too short for hclk to see.
     - serious
     - The hclk side drops its request on seeing a core reset and raises no new one until the acknowledge is low.
       The core acts only on a request that rises after its reset. The minimum core reset covers the clocks that
       must see it.
     - resets, first phase (core reset at each cycle of a register read and write)
   * - DR-12
     - The latency table counted the commit at cycle 3 and the read data at cycle 6 but left 4 cycles of margin,
       where 2 remain.
     - minor
     - The table is corrected, and the head entry read has priority in the link scheduler.
     - latency
   * - DR-13
     - The 512-bit path alone holds about 10,500 flops, for about 25,000 in all and 21,000 core_clk sinks, above the
       scan and clock plan.
     - minor
     - 32 chains of up to about 900 flops, and a core tree planned for 21,000 sinks.
     - synthesis count, scan stitch report, scan shift simulation. At NUM_CLASSES = 2 the chains hold 959 to 970
       flops, within the 990 allowed, and the core tree has about 27,000 sinks
   * - DR-14
     - A core reset cuts a frame on the stream off without TLAST.
     - minor
     - The DMA's stream interface is reset with core_rst_n, and the specification and the reference model state the
       outcome.
     - resets (core reset in mid-frame)
   * - DR-15
     - Four ports may each take a maximum frame past the shared-pool limit and leave a lossless frame without a free
       cell.
     - minor
     - The shared-pool limit is at most 1,024 cells less the lossless limits and four maximum frames, and the reset
       values keep the rule.
     - admission (four ports crossing the limit at once)
   * - DR-16
     - An insertion of 300 ps would fail all egress outputs if the 320 ps budget counted from the clock pin.
     - not taken
     - The budgets count from the mean clock arrival, because the DMA's clock is balanced with core_clk. Only the
       output registers' skew to the mean matters, which the 60 ps skew limit bounds.
     - port timing of the first clock tree run
   * - DR-17
     - The pool rule counted no lossy guarantee, while a class below its guarantee admits a whole frame whatever the
       pool count. At a GUARANTEE of 4 each lossy class can reach 27 cells, 756 at NUM_CLASSES = 8, which with four
       lossless classes at 96 exceeds the 1,024 cells.
     - serious
     - The largest legal POOL_LIMIT is 1,020 cells (one may stay parked in each bank's free list) less the lossless
       limits, GUARANTEE + 23 for each lossy class with a guarantee, and four frames of
       24 cells. GUARANTEE resets to 0 and POOL_LIMIT to 540.
     - admission (guarantees filled with the pool at its limit), regs (reset values)
   * - DR-18
     - With two cell registers a packer overflowed when all four ports finished 65-byte frames together, because the
       end, start and first data blocks came in consecutive cycles while the write bus was busy for 4 cycles.
     - serious
     - Each packer has three cell registers, which cover a wait of 36 core cycles for a cell write against at most 9
       on the write bus.
     - workload (four ports finishing 65-byte frames in the same cycles)
   * - DR-19
     - A frame cut off by a lane reset, and a frame that ran out of cells, left an open chain that nothing closed,
       so its cells were never committed or freed.
     - serious
     - On loss of alignment the packer ends the frame on the cell it holds with the end and error flags. A refused
       cell in mid-frame commits the open chain with its held tail entry marked end and error, with no new cell.
     - resets (lane reset in mid-frame), admission (lossless cut at LIMIT - 1, store full), cell ownership model
   * - DR-20
     - A reset of the crossing's address and data registers by hresetn in mid-handshake changed them under a core
       access that had already been launched, which then wrote the wrong register.
     - serious
     - The address, write data and write flag registers have no reset and load only when a new request may be
       raised, with the synchronized acknowledge low and the hclk side out of reset.
     - resets, first phase (hresetn at each cycle of a register write)
   * - DR-21
     - A refusal that arrives 5 or more cycles late, because the write bus waited for a free cell, lands after the
       next frame's first cell was granted. The packer kills that frame's other cells and drops its words. The frame
       is not counted, and its admitted first cell stays in an open chain that the next frame overwrites, so one cell
       and its counts are never freed.
     - serious
     - Release 1.2: admission signals every decision (cell_decided), and a packer holds a first cell until none of
       its port's cells awaits a decision, so a refusal always meets the frame of the last grant (*dalkeith-ibuf
       specification*, section Refusal protocol)
     - late_refusal (lossy and lossless refusals behind a waiting write bus, and a frame refused while it still
       arrives), with the leak check at the end of every run. On release 1.1 it fails: "DR-21: frames 54 and 55,
       behind a refusal on port 0 that the waiting write bus delayed, were not both delivered whole", and the leak
       check reads POOL_COUNT 1 and FREE_COUNT 0x3ff
   * - DR-22
     - A cell accepted on the write bus in the cycle in which its frame's refusal kills it in the packer: the grant
       of the next cycle removes the next frame's head cell, which is never written. That frame is lost uncounted.
     - serious
     - Release 1.2: the packer ignores, for its registers, the grant that follows the kill of its head, and counts
       it as a cell awaiting a decision. Admission refuses that cell as a later cell of the refused frame
     - refusal_grant (the refused frame's last cell offered 2, 3 and 4 cycles apart against the refusal). On release
       1.1 it fails: "DR-22: frame 54, behind a refused frame whose last cell took the write bus as the refusal came
       (beats 2 cycles apart), was not delivered whole"
   * - DR-23
     - The packer's 2-bit frame identity advances on every start, so three frames that place no cell (dropped whole
       or without bytes) during a bus wait give the next frame the identity of the frame being refused, which the
       refusal then kills uncounted.
     - moderate
     - Release 1.2: the identity advances only when a frame places its first cell. With at most one frame awaiting
       decisions and three registers, four identities are in use at most
     - identity_wrap (a refused frame and three frames without bytes during the wait). On release 1.1 it fails:
       "DR-23: frame 58, after a refused frame and three frames without bytes on port 0, was not delivered whole"
   * - DR-24
     - The interface said that the frames received equal the frames delivered plus FRAME_DROPS, but a frame cut
       after some of its cells were admitted is both delivered, truncated with TUSER, and counted.
     - minor
     - The interface states the balance less such cut frames.
     - admission run (cut frames leave with TUSER at the predicted length and are counted)
   * - DR-25
     - No run of the bench fills a bank's link write buffer beyond two slots, so slots 2 to 14 are never written in
       the workload run, and a fault that only those slots hold (release 2.0's mutant draw 30, take_chain of a slot
       stuck at 1) reaches no pin.
     - minor
     - The race run gains a phase after its existing checks in which egress reads stored long frames one bank at a
       time while all four ports go on at line rate: every bank holds four writes and stalls for 23 to 36 cycles,
       where release 1.2's bench reached three on banks 1 to 3 only. Every frame leaves whole. Slot 7 is still not
       reached, and draw 30 survives; an append cannot reach it (runs/mutant_survivors.rst, section Release 2.0).
       Fixed.
     - race (link write buffer phase), ``make check-link-depth`` (runs/link_buffer.rst)
   * - DR-26
     - With 314 clock gates on the core tree, a few gated branches come out up to 50 ps early or late after routing,
       and core_clk misses its skew limit of 60 ps (67.6 ps at SS on layout n13), and on some layouts its insertion
       limit of 380 ps too.
     - moderate
     - Gate taps both ways on the tree's estimate and a tree without its weakest buffer narrowed the spread of 98% of
       the registers to 37 ps on n9, but the outliers remained (67.6 ps on n13). The latest were packer words whose
       gate's one buffer drives leaves up to 170 um apart, on nets that the router left 40 ps wide. The route repair
       now splits such nets on extracted wires (flow/gate_split.tcl), before and after its timing repair: 54.2 ps at
       SS and 40.3 ps at FF on layout n16, scan_clk 57.3 ps. Closed.
     - ``make check-clock-tree`` (runs/build20.rst, section Wide root nets under clock gates)
   * - DR-27
     - The specification put the link write buffer's levels at four pending writes (writes ahead of refills) and five
       (stall of cell writes and dequeues), with eight writes still to come, but the RTL acts at three on the
       occupancy registered a cycle late, and up to nine writes can still come.
     - minor
     - The specification now gives the RTL's levels and the bound of 13 of 16 slots that follows, which the RTL asserts
       in every bench run. The RTL is unchanged.
     - every bench run (the RTL's occupancy assertion), ``make check-link-depth`` (runs/link_buffer.rst)

