===========================
dalkeith-ibuf release notes
===========================

Release 2.2
===========

Release 2.2 mends the marker lock's search, holds every clock pin to the domain limits at the edge on which it
opens and on parasitics extracted as the sign-off extracts them, and lays the design out again. Its layout is k12
(runs/build22.rst), built by ``make gds``. The whole sign-off run w10 (``signoff run signoff/dalkeith_ibuf.toml
--record`` on a clean clone of commit 218a467 beside the locked limits, after ``make gds``, which rebuilt k12's DEF
and netlist from an empty build folder) ended in
``SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with
nothing pending, and the project's own checks passed on the same clone (runs/signoff_w10.rst). w10 wrote k12's
figures to runs/signoff.csv. The release run s10 (``signoff run signoff/dalkeith_ibuf.toml --release`` on a clean
clone of the release commit ceccb6c beside the locked limits, after ``make gds``, which rebuilt k12's DEF and
netlist) ended in ``SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (runs/signoff_s10.rst).
The earlier layout k11 failed its whole run w9 on one lockup latch's clock pin slew (runs/signoff_w9.rst).

What differs from release 2.1
-----------------------------

* A searching lane locks only on a marker exactly MARKER_SPACING blocks after its candidate. Where a write lowered
  MARKER_SPACING in the last block before the link partner's next marker, a lane whose search count had passed the
  new value took that marker as its second and locked on markers that were not MARKER_SPACING apart, and kept the
  lock until four checks at the new spacing missed. A locked lane still takes its next block as an expected
  position when its count has passed the new value.
* The bench's lanes run gains a phase that lowers MARKER_SPACING from 165 to 128 while every lane searches on
  markers 164 blocks apart, in six trials from three blocks after a marker to two blocks before it. It fails on
  release 2.1's RTL (LANE_LOCK 0x1ffe with the sign-off's seed).
* The clock tree check takes a latch at the edge that opens it, reads parasitics that OpenROAD extracts from the
  routed DEF with the platform's via resistances, as the sign-off does, and judges skew on the late arrivals and
  midway between early and late. On release 2.1's layout m5 it finds 62.3 ps of scan_clk skew in shift mode at SS,
  a miss: the lockup latches open on the falling edge, which the scan clock legs pass about 25 ps after the rising
  one there. The sign-off's clock_skew_ns of 61.5 ps on m5, which no item judges, came from the same domain, mode
  and corner. On k12 the sign-off gives 52.0 ps.
* The lane clock muxes and the bus clock mux stand beside their clock pins: on the first layout of this RTL two
  lane muxes that placement left up to 52 um in gave their inputs 335 ps of slew at SS, over the 320 ps limit.
* The clock trim after routing keeps gated groups inside the span of the core tree's ungated registers, feeds the
  lane lockups that open late from the branch above, measures each change in the next round and takes back those
  that came out worse, and runs ahead of the first timing repair. A lockup that it moves keeps at most 55 ps of
  slew at its clock pin at SS: where the branch above is already slow near the lockup, the lockup gets a buffer of
  its own instead, and a move that leaves more slew is taken back. The constraints are read again before each
  repair, so that the port budgets follow the tree as it stands. core_clk has 54.2 ps of skew and 361.5 ps of
  insertion at SS, macros included, 46.0 ps at FF, and scan_clk 54.2 and 57.2 ps at SS and FF. The worst clock pin
  slew at TT is 37.7 ps (release 2.1: 36.5).
* Sign-off power on the workload run is 109.2 mW (release 2.1: 109.1), with 115,799 placed cells (113,229) and
  19,580 um2 of cell area (19,206). Setup slack in func at SS is +33.7 ps (+34.3), hold at FF +9.4 ps
  (+4.2). The layout has 10,495 hold buffers (7,601): the new synthesis placed the design so that the tree, and
  with it hold, came out wider.
* The outline, the pins and the abstract's pin shapes are release 1.0's. The Liberty models, netlist, SPEF, DEF and
  GDS are new, built with ``make handoff`` into build/handoff. The scan chains hold 31,125 flops in 32 chains of
  962 to 973, with 17 lockup latches, in a new order, so the tester's patterns must be written again.

Known limitations of release 2.2
--------------------------------

Those of release 2.1 below hold, except the last, whose trim window is now the span of the ungated registers. In
addition:

* scan_lockup_3_3 hangs on a buffer of its own at the far end of a 127 um upper branch of lane 15's tree, whose
  70.8 ps of slew there makes that buffer as slow as the leaf buffer it replaced: the lockup opens about where it
  did on its leaf (1.9 ps later), inside the window. The branch itself was not split.
* The clock skew limit is met with little to spare: scan_clk keeps 2.8 ps at FF in shift mode, and core_clk 5.8 ps
  at SS. One packer word group (port 2, cell 1, word 2) spans 43 ps within its own subtree, which no trim of its
  gate can narrow, and sets the latest arrival.
* The trim measures on the router's extraction, which puts the lane lockups 12 to 16 ps earlier than OpenROAD's;
  the check on the final layout measures on OpenROAD's.
* The placed cells lie 201 under the goal of 116,000.
* The routed repair's own extraction gave the same layout with and without the via resistances (k8 against k7).

Release 2.1
===========

Release 2.1 mends four faults of release 2.0's RTL, counts the macro clock pins in the clock tree check and holds
them to the limits, and times the threshold swap on the routed wires. Its layout is m5 (runs/build21.rst), built by
``make gds``. The whole sign-off run w6 (``signoff run signoff/dalkeith_ibuf.toml --record`` on a clean clone of
commit 76547d9 beside the locked limits, after ``make gds``, which rebuilt m5's DEF and netlist) ended in
``SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` with
nothing pending, and the project's own checks passed on the same clone (runs/signoff_w6.rst). w6 wrote m5's figures
to runs/signoff.csv. The release run s9 (``signoff run signoff/dalkeith_ibuf.toml --release`` on a clean clone of
the release commit 3a3e9ce beside the locked limits, after ``make gds``, which rebuilt m5's DEF) ended in
``SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (runs/signoff_s9.rst).

What differs from release 2.0
-----------------------------

* LANE_OVERFLOW[n] reads 0 while lane n is in reset. A lane whose rxclk stopped in reset kept its overflow flag,
  which a core reset and a W1C could not clear until the clock ran again.
* A write that lowers MARKER_SPACING below a locked lane's count since its last marker takes effect at the lane's
  next block. The lane kept its lock for up to 65,536 blocks.
* An aligned port counts its rows from the last marker row, and a marker period at which any lane presents an
  ordinary block, one at which no lane presents its marker included, ends alignment and passes none of its blocks
  on. A row of four spoiled markers went on as data, and the next frame was lost uncounted while the port showed
  itself aligned.
* The AHB slave's crossing registers load at every launch, whatever hresetn does in that edge, so an asynchronous
  assertion of hresetn can no longer raise the register request over an address and data that mix two accesses.
* The bench's regs and lanes runs gain phases for the first three faults, each of which fails on release 2.0's RTL,
  and ``make check-ahb-reset-skew`` checks the fourth with two slaves reset an hclk cycle apart.
* The clock tree check counts the macro clock pins in their domain, and on release 2.0's layout n16 it misses in
  both modes at both corners (core_clk 117.7 ps of skew and 415.3 ps of insertion at SS), since n16 clocks the bank
  macros up to 55 ps after the latest register. The macro clock gates are eight-fold, each macro clock driver is
  fed from a branch chosen on measured delays, and gated groups that routing leaves more than 25 ps from the core
  tree's median are trimmed on the routed wires. core_clk has 48.3 ps of skew and 346.4 ps of insertion at SS,
  macros included, and scan_clk 48.3 ps and 50.7 ps of skew at SS and FF.
* The threshold swap after routing times the routed wires extracted for the timer just before it, and every setup
  path keeps 35 ps on them.
* The specification and interface state the egress rate of one queue and the round-robin among queues that can be
  picked, and eight rules that were left unsaid (clamped fields, a short frame's class, the phantom start after any
  alignment, a giant's timing, MAX_FRAME below 8, a frame cut by a loss of alignment, XOFF state and LOSSLESS_MASK,
  and a MAX_FRAME write during a frame).
* Sign-off power on the workload run is 109.1 mW (release 2.0: 108.0), with 113,229 placed cells (113,619) and
  19,206 um2 of cell area (19,221 um2). Setup slack in func at SS is +34.3 ps (+36.7 ps), hold at FF +4.2 ps
  (+7.2 ps). The layout has 7,601 hold buffers (9,674), fewer at the bank macro inputs now that their clocks come
  near the median of their registers.
* The outline, the pins and the abstract's pin shapes are release 1.0's. The Liberty models, netlist, SPEF, DEF and
  GDS are new, built with ``make handoff`` into build/handoff. The scan chains hold 31,125 flops in 32 chains of
  962 to 973, with 17 lockup latches, in a new order, so the tester's patterns must be written again.

Known limitations of release 2.1
--------------------------------

Those of release 2.0 below hold, except the macro clock pins' misses, which release 2.1 mends: core_clk keeps 11.7 ps
of its skew limit at SS and scan_clk 9.3 ps at FF. In addition:

* The bench's lanes run can fail on some seeds of its own random numbers (not the one that the sign-off runs):
  after a realignment a frame with TUSER that the phantom start opened leaves without a frame identity, and the
  model rejects it, although the interface allows it (section Registers, Around a loss of alignment).
* The overflow clear's acknowledge from a lane whose rxclk stopped while it was high holds back the next clear
  until the clock runs; no register shows it, and it is not tested.
* The clock trim aims at a window of 25 ps about the core tree's median on the routed wires; the timing repair and
  the threshold swap that follow it move clocks by a few ps, which the check on the final layout measures.

Release 2.0
===========

Release 2.0 is a new build of release 1.2's RTL, at release 1.0's outline, pins and abstract, with lower power and
spare cells for metal-only fixes, and release 1.2's bench with two more phases in its race run. Its layout is n16
(runs/build20.rst), built by ``make gds``. The release run s8 (``signoff run signoff/dalkeith_ibuf.toml --release``
on a clean clone of the release commit 938fc94 beside the locked limits, after ``make gds``, which rebuilt n16's DEF
and netlist) ended in ``SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
with nothing pending, and the project's own checks passed on the same layout (runs/signoff_s8.rst). The earlier
release runs s6 (layout n13) and s7 (n16, on commit 19e68c8) had failed on the mutant bar alone, with release 1.2's
bench (runs/signoff_s6.rst, runs/signoff_s7.rst).

What differs from release 1.2
-----------------------------

* The function is release 1.2's. Every cycle that release 1.2's bench sees is unchanged.
* The bench's race run gains two phases after its existing checks, which see the same cycles as before; tb/ gains
  lines only against release 1.2's bench. In the first, egress reads stored long frames one bank at a time while all
  four ports go on at line rate, so that every bank's link write buffer holds four writes and stalls the cell writes
  and dequeues (DR-25; runs/link_buffer.rst). In the second, a queue's tail cell is read in each cycle around the
  commit of the queue's next frame, on every queue. Both check that every frame leaves whole and in order with its
  flags, the drop counters and an empty store. They catch the mutant of a queue's capture term (draw 6), which
  release 1.2's bench let survive, and the mutant check now catches 26 of 30 (runs/mutant_survivors.rst, section
  Release 2.0). ``make check-link-depth``, one of the own checks, measures the depth that each bank reaches, and
  ``make check-handoff-watch`` (added after the release run) shows that every queue meets the handoff case.
* The specification gives the link write buffer's levels as the RTL has them: three pending writes, judged a cycle
  late, for both the priority over refills and the stall, and at most 13 of the 16 entries in use (DR-27).
* Each macro clock pin on core_clk is behind a clock gate that passes only the edges at which the macro acts, and
  registers of 16 bits or more that hold through an enable move behind a gate of their enable: 218 gates, 338 in
  all (*dalkeith-ibuf specification* and the release 1.2 power analysis, runs/power_analysis.rst).
* Synthesis leaves the logic between registers free in form, with every register at its own name and true value.
* Hold is repaired on routed wires only. The layout has 9,674 hold buffers against release 1.2's 13,319.
* After routing, cells with setup slack are swapped to higher thresholds (SLVT to LVT, LVT to RVT) while every
  setup path keeps 35 ps. 99,984 of the 113,619 placed cells are RVT.
* 79 clusters of 15 spare cells (1,185 cells) stand about 20 um apart, with their inputs tied low (integration
  notes, section Release 2.0).
* Sign-off power on the workload run is 108.0 mW against 220.1 mW, with 113,619 placed cells against 126,967
  and 19,221 um2 of cell area against 20,433 um2. Setup slack in func at SS is +36.7 ps against +57.4 ps.
* The route repair splits root nets under clock gates that routing left wide (flow/gate_split.tcl): core_clk skew
  over the registers is 54.2 ps at SS (release 1.2: 51.8), insertion 360.6 ps (354.0). Release 2.0's clock tree
  check left the macro clock pins out; with them, as release 2.1's check counts them, n16 has 117.7 ps of skew and
  415.3 ps of insertion at SS.
* The scan chains hold 31,057 flops in 32 chains of 956 to 971, with 17 lockup latches, in a new order. The
  tester's patterns must be written again.
* The outline, the pins and the abstract's pin shapes are release 1.0's. The Liberty models, netlist, SPEF, DEF and
  GDS are new, built with ``make handoff`` into build/handoff.

Known limitations of release 2.0
--------------------------------

Those of release 1.2 below hold. In addition:

* Four mutants of the draw survive the bench, each with its argument in *Mutant survivors of run s2*, section
  Release 2.0: the write bus's first bank and the scan clock mux as before, the packer's entry reset constant, and
  slot 7 of bank 3's link write buffer, which an append cannot reach. Slots 5 to 13 of the link write buffers are
  never written in the bench.
* The bank macros' clock pins come up to 55 ps after the latest register of core_clk, so core_clk and scan_clk
  miss the skew and insertion limits once the macro pins are counted (core_clk 117.7 ps and 415.3 ps at SS,
  scan_clk 117.7 ps and 412.8 ps). Release 2.0's own clock check did not count them, and release 2.1 mends it.
* The macro clock figures rest on the kit's abstract SRAM models, and are estimates.

Release 1.2
===========

Release 1.2 is release 1.1 with the packers' refusal handling fixed, taken as a second ECO on the routed database of
layout e5. A packer now holds a frame's first cell until admission has decided every earlier cell of its port, so
a refusal always meets the frame that it refuses, a grant that follows the kill of its head cell frees no other
register, and a frame that places no cell takes no identity (*dalkeith-ibuf specification*, section Refusal
protocol). The change is eco/eco2.patch, which make applies after eco/eco1.patch to a copy under build/eco2, and
the layout is e5 with the patch's cones taken in (layout e9, runs/eco2.rst). The release run s5
(``signoff run signoff/dalkeith_ibuf_eco2.toml --release`` on a clean clone of commit 336fb82 beside the locked
limits, after ``make eco2``) ended in ``SIGNOFF PASS dalkeith_ibuf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``, and the project's own checks passed on the same layout
(runs/signoff_s5.rst). Later commits change only records and documents.

What differs from release 1.1
-----------------------------

* No frame is lost uncounted and no cell stays allocated when a refusal reaches a packer late (DR-21 to DR-23). Each
  frame is delivered whole, delivered cut with TUSER, or counted once in FRAME_DROPS.
* A first cell waits for the decision of its port's earlier cells. With the write bus free that is one cycle less
  than release 1.1's fixed window, and line rate, lossless behaviour and the latency bound are unchanged. After a
  wait on the write bus the first cell waits about four cycles longer than in release 1.1, until the cell that
  waited is decided. The packer's registers hold the words that arrive meanwhile, so under a long shortage of free
  cells a packer cut or whole drop can come slightly sooner.
* FRAME_DROPS steps by two at most in one cycle. A next frame's first cell is committed at the earliest four
  cycles after the decision of a cut cell, so its refusal never falls in the cycle of that cut. A refusal and a cut
  of one frame can still fall in one cycle, and the cut is then undone.
* 16 new registers (each packer's count of cells awaiting a decision and its killed-head flag, and admission's
  decision of each port) and 12 removed (each packer's four-cycle window). 1,472 cells were added
  and 685 removed against e5, no start cell moved or changed its size, and 3,605 nets were routed again. The new
  flops joined existing clock leaves, two at most on a leaf, and the scan chains hold 31,057 flops (959 to 986 a
  chain).
* The outline, the pins and the abstract's pin shapes are those of releases 1.0 and 1.1. The Liberty models,
  netlist, SPEF, DEF and GDS are new, built with ``make handoff`` into build/handoff-eco2.

Known limitations of release 1.2
--------------------------------

Those of release 1.1 below hold, except the refusal faults, which release 1.2 fixes. In addition:

* FRAME_DROPS saturation is not reached by the full-chip bench, whose time budget is far short of 2^32 losses. It
  is checked at unit level by ``make check-drop-saturation``.
* The bench's clear sweeps are still timed to the present RTL latencies.
* Mutant draw 100 (a refused frame's remaining words taken as cells, which admission then refuses) survives. A
  directed case with a waiting write bus did not catch it (runs/mutant_survivors.rst).

Release 1.1
===========

Release 1.1 is release 1.0 with one functional change, taken as an ECO on the routed database of layout r18:
FRAME_DROPS now counts, once each, the frames that a packer cuts or drops whole for want of a cell register, and
frames with no bytes (*dalkeith-ibuf interface*, section Registers, table Frame losses). CLASS_DROPS is unchanged.
The change is eco/eco1.patch, which make applies to a copy of the RTL, model and bench under build/eco1, and the
layout is release 1.0's with the patch's cones taken in (layout e5, runs/eco1.rst). The release run s4
(``signoff run signoff/dalkeith_ibuf_eco1.toml --release`` on a clean clone of commit 4727db7 beside the locked
limits, after ``make eco``) ended in ``SIGNOFF PASS dalkeith_ibuf_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, and the project's own checks passed on the same layout (runs/signoff_s4.rst). Later commits change
only records and documents.

What differs from release 1.0
-----------------------------

* FRAME_DROPS counts packer cuts, whole-frame drops and frames with no bytes, and can step by up to three in one
  cycle. A packer cut is counted a cycle after a refusal of its last cell would have been.
* 24 new registers (cut flags, the whole-frame loss and the cut count's pipeline) and the new FRAME_DROPS step.
  1,434 cells were added and 638 removed, no start cell moved or changed its size, and 3,001 nets were routed
  again. The clock tree took the new flops on existing leaves, and the scan chains hold 31,053 flops (959 to 982 a
  chain).
* The outline, the pins and the abstract's pin shapes are those of release 1.0. The Liberty models, netlist,
  SPEF, DEF and GDS are new, built with ``make handoff HANDOFF_ECO=eco1`` into build/handoff-eco1 (plain ``make
  handoff`` builds release 1.2's since that release).

Known limitations of release 1.1
--------------------------------

Those of release 1.0 below hold, except the packer-drop one, which release 1.1 fixes. In addition:

* After a loss of alignment the first block can decode as a start, because the descrambler keeps its history. The
  frame that it opens is delivered with TUSER or, with no bytes, counted in FRAME_DROPS, although the link partner
  never sent it.
* While the write bus waits for a free cell, a late refusal can be taken for the port's next frame, a refused cell
  granted in the cycle of its refusal removes the next frame's head cell, and three frames that place no cell can
  give a later frame the refused frame's identity. Each loses a frame without counting it, and the first also
  leaves one cell and its counts allocated (*dalkeith-ibuf design review*, DR-21 to DR-23). These are faults of
  release 1.0's refusal handling in the packers, found in the review of release 1.1 and not changed by it. They
  need an ECO of their own.
* The bench does not reach a clear that meets two losses in one cycle, a cut count together with a whole drop,
  FRAME_DROPS saturating on a step of two or three, or a CLASS_DROPS clear that meets a count.

Release 1.0
===========

Release 1.0 is the hard block ``dalkeith_ibuf`` at NUM_CLASSES = 2, layout r18, from commit 81a55ad. The
release run s3 (``signoff run signoff/dalkeith_ibuf.toml --release`` on a clean clone beside the locked
limits, after ``make gds``) ended in ``SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, and the project's own checks passed on the same layout. The run
is recorded in runs/signoff_s3.rst. Later commits change only records and documents.

Hand-off views
--------------

``make handoff`` on the release commit rebuilds every view from the committed files, and ``make handoff-check``
reads them back. No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/handoff
   * - GDS and routed database
     - dalkeith_ibuf.gds, dalkeith_ibuf.odb
   * - abstract
     - dalkeith_ibuf.lef
   * - timing models, functional and shift, SS and FF
     - dalkeith_ibuf_slow.lib, dalkeith_ibuf_fast.lib, dalkeith_ibuf_shift_slow.lib, dalkeith_ibuf_shift_fast.lib
   * - netlist, parasitics, placed and routed design
     - dalkeith_ibuf.v, dalkeith_ibuf.spef, dalkeith_ibuf.def
   * - constraints, one a mode and corner
     - dalkeith_ibuf_func_slow.sdc, dalkeith_ibuf_func_fast.sdc, dalkeith_ibuf_shift_slow.sdc,
       dalkeith_ibuf_shift_fast.sdc

*dalkeith-ibuf integration notes* give each view's corner, mode and generator, and what the chip must provide.

Known limitations
-----------------

* The design is built with NUM_CLASSES = 2, the value whose synthesized size is nearest the plan. The planned size
  is corrected from 80,000 to 97,843 cells, and the release has 99,388.
* The three macros have typical-only timing views. Every path into or out of a macro, and the macros' 62 mW of
  power, rest on them and are estimates, although the constraints give the macros a 10% derate in place of 5%.
* The static drop of 3% holds for bumps of each rail 50 um apart over the block (a 35 um checkerboard of 16 um pads).
  The chip's bump map must be at least as dense over the block, or the drop must be judged again. At a 150 um
  checkerboard the drop analysis gave about 20% on each rail.
* Frames that a packer drops itself, when all three of its cell registers are full on a first word, are not counted
  in FRAME_DROPS. Fixed in release 1.1.
* LANE_OVERFLOW cannot be forced from the pins, and two enqueues on one class in consecutive cycles cannot occur
  from the pins, so neither is exercised at the top level.
* Five mutants of the sign-off draw survive the bench, each with its argument in *Mutant survivors of run s2*: two
  change only the cycle timing of egress beats (the bank rotation of the cell write bus and the rest of a refused
  frame), which the specification does not fix, two act only in scan shift, and one is argued equivalent. None was
  proved equivalent.
* core_clk skew is 51.9 ps at SS against 60, a margin of 8.1 ps. The latest registers are packer words behind clock
  gates whose subtree the placement estimate shows as earlier than it routes.
* 13,319 hold buffers remain. The lane input registers take 4,216 of them for the tester's shift-mode budget, with a
  20 ps hold allowance in the flow's repair that covers a 4 to 13 ps move of these endpoints after the routed repair.
* Capture with test_mode high and scan_en low is not a timed mode.
* The DRC deck samples windows of the layout as the sign-off command draws them, not the whole layout.
