==============================
ECO runs e6 to e9, release 1.2
==============================

Release 1.2 fixes the packers' refusal handling under a waiting write bus, which in releases 1.0 and 1.1 could lose
a frame uncounted and, in one case, leave a cell and its counts allocated for good (*dalkeith-ibuf design review*,
DR-21 to DR-23). The protocol is that of *dalkeith-ibuf specification*, section Refusal protocol. The change is taken
as a second functional ECO on the routed database of layout e5, release 1.1. rtl/, tb/, models/, constraints/ and
the flow settings are unchanged, the ECO stage's scripts are generalized (below), ``make gds`` still builds r18 and
``make eco`` still builds e5. The
change is eco/eco2.patch, which ``make eco2`` applies after eco/eco1.patch to a copy under build/eco2.

The patch
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ibuf_admit
     - decided_port[p], registered in the commit stage beside drop_port for every enqueued cell of port p,
       admitted or refused, and sent out as cell_decided
   * - ibuf_buffer, dalkeith_ibuf, ibuf_port
     - cell_decided wired from admission to each packer
   * - ibuf_packer
     - a 2-bit count of cells between grant and decision (undecided), which holds a first cell's request until it
       is zero, in place of the 3-bit four-cycle window (gap). A killed-head flag (head_killed) that keeps the
       grant after a refusal killed the head from freeing another register. frame_id loads when a frame places
       its first cell, not at every start. Three assertions: no refusal and no decision with nothing undecided,
       and no grant into a full count
   * - bench and model
     - three directed runs for DR-21 to DR-23, three runs merged into others as phases, a leak check at the end of
       every run, the counter coincidences that release 1.1 left out, and a model function for a drained store

With the write bus free, a cell is decided in the third cycle after the packer sees its grant, as before, and a
first cell can be requested in the fourth cycle after the previous last cell's grant, one cycle earlier than with
the window. Under a wait on the write bus, the first cell now waits for the decision, which is the point of the
change. The unchanged bench of release 1.1 passed on the patched RTL with the same figures: line rate 100%, 0
lossless drops, 704 frames uncongested, 17,061 cycles and a worst latency of 32.379 ns.

Synthesis of the twice-patched copy with the release settings gave 99,626 cells and 31,091 flops, against release
1.1's 99,438 and 31,087. flow/eco_cones.py, run against release 1.1's synthesized netlist, finds 16 new registers,
12 removed ones and 119 changed endpoints. The random evaluation alone found 78 of them and missed the write
bus's choice registers and most grant and bus registers, whose change needs a packer in one state, a first cell and
a wait all at once. Every endpoint that a new register reaches, or that a removed one reached, is now marked
changed by structure, which gave the 119 and changed nothing for release 1.1 (its cone file is the same but for the
empty list of removed registers). The cones hold 1,351 cells and start at 431 nets of the database, and 1,359
cells of release 1.1's synthesized netlist feed only the changed endpoints.

The bench
=========

The tests came first (commit 2018e47, the bench part of the patch alone). The sign-off bench allows twelve runs, so
reset_min, backpressure and marker_gap became the first or last phase of resets, race and lanes, and the three
freed places hold the directed runs. Each directed case fills the store with TREADY low, sends one-cell frames on
port 1 until FREE_COUNT stops falling, and then frees one cell at a time with a single TREADY beat, which times a
refusal against the waiting write bus from the pins. The frame's fate (delivered whole, cut with TUSER or counted)
is checked against the model, and every run ends with a drain and a leak check: FREE_COUNT 1,024, POOL_COUNT and
every PORT_COUNT and CLASS_COUNT 0, pause low.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - First failing line on release 1.1's sources
   * - late_refusal
     - DR-21, lossy and lossless, and a frame refused while it still arrives
     - ``BENCH FAIL at 9119.791 ns: DR-21: frames 54 and 55, behind a refusal on port 0 that the waiting write bus
       delayed, were not both delivered whole (never delivered, FRAME_GOOD)``
   * - refusal_grant
     - DR-22 at beat spacings of 2, 3 and 4 cycles, then CLASS_DROPS clears against refusals
     - ``BENCH FAIL at 11042.008 ns: DR-22: frame 54, behind a refused frame whose last cell took the write bus as
       the refusal came (beats 2 cycles apart), was not delivered whole (never delivered)``
   * - identity_wrap
     - DR-23, then a packer cut and a whole drop of one port in one cycle, and FRAME_DROPS clears against two losses
     - ``BENCH FAIL at 9317.801 ns: DR-23: frame 58, after a refused frame and three frames without bytes on port 0,
       was not delivered whole (never delivered)``

With ``+max_failures=100`` the late_refusal run on release 1.1 goes on to the leak check, which reads
``POOL_COUNT: 0x01c reads 0x00000001, expected 0x00000000``, FREE_COUNT 0x3ff, and PORT_COUNT and CLASS_COUNT of
port 0 at 1. The lossless variant leaks a second cell. DR-22 and DR-23 lose frames uncounted but leak no cell, as
the review table says. The other nine runs pass on release 1.1. A monitor bound into the design during development
(not part of the bench) confirmed on both RTLs that the coincidences are reached: a cut and a whole drop of one port
in one cycle in one slot, a FRAME_DROPS clear against two losses in three slots (reading 2), and a CLASS_DROPS clear
against a count in one attempt (reading 1). On the fixed RTL the DR-22 condition, a grant in the cycle after the
refusal, still occurs in two of the three spacings.

Saturation of FRAME_DROPS cannot be reached from the pins within the bench's budget (about 1.4e9 cycles at three
losses a cycle). ``make check-drop-saturation`` checks it at unit level on ibuf_admit, from preset counts. A step of
three no longer occurs from release 1.2 because of the first-cell hold. A next frame's first cell is committed at
the earliest four cycles after a cut cell's decision. A refusal and a cut of one frame can still fall in one
cycle, with the cut undone. The clear
sweeps are still timed to the present RTL latencies, as in release 1.1.

The twelve runs take 17 s together. On the patched copy, sign-off's bench check passed, coverage reached 99.7% of
lines and 99.2% of branches, and the mutant check caught 26 of 30 and 18 of 20 control mutants (bars 26 and 14).
The survivors are draws 0, 7, 20 and 32, and 100 and 106 among the control mutants (runs/mutant_survivors.rst,
release 1.2). Draw 100, the rest of a refused frame taken as cells, sits beside the changed packer code. A case
aimed at it (a long frame refused while it arrives, with port 1 holding the write bus) did not catch it, and it
stays listed. The mutant bar is met with no margin. The gate-level runs of the new bench passed on the synthesized
and the final netlist of e9 (sign-off's gatesim check, 24 of 24 items).

Line rate, lossless behaviour and latency
=========================================

The change leaves them as they were. On the twice-patched copy the workload run gives a line rate of 100.00% over
704 uncongested frames and no lossless drop, and ``make check-latency`` gives 10 cycles from the last cell's write
to the first egress beat in all 16 cases, against the bound of 12, as on e5. Release 1.1's unchanged bench on the
patched RTL gave release 1.1's figures exactly (worst egress latency 32.379 ns, 17,061 cycles). The new bench's
workload figures (32.561 ns and 17,908 cycles) are the same on release 1.1's RTL and on the patched RTL, so they
come from the bench's own changes.

Targets
=======

The targets of [[goal]] in signoff/dalkeith_ibuf_eco2.toml were written from the cone counts above and from
layout e5's figures (runs/signoff_s4.rst) before run e6's figures were read, with the derivations of release 1.1.
The two starts of the stage before them stopped on the stage's own check and gave no figure (see Runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - <= 1,780
     - the cones' 1,351 cells and 16 registers, plus 30% for the buffers and sizes of the repair
   * - cells_removed
     - <= 1,510
     - the 1,359 cells that feed only changed endpoints and the 12 removed registers, plus 10% for the buffers
       that earlier repairs put into that logic
   * - cells_resized, cells_moved
     - 0
     - start cells stay locked and untouched through placement and repair
   * - nets_rerouted
     - <= 4,100
     - about 2,050 nets that the cones touch (1,351 outputs, 16 registers, 431 cone inputs, 119 endpoints, three
       clock and scan nets a new flop and five nets a removed register), and as many again for the neighbours that
       the router moves
   * - setup_slack_ns
     - >= 0.050
     - e5's +0.0575 less 7.5 ps
   * - hold_slack_ns
     - >= 0.003
     - e5's +0.0069 less about 4 ps
   * - clock_skew_ns, clock_latency_ns, port_skew_ns, clock_slew_ps
     - <= 0.062, 0.305, 0.024, 48.9
     - e5's 0.0589, 0.2999, 0.0209 and 46.5, plus 2.4 to 5 ps for 16 flops on existing leaves and 12 taken off
   * - ir_drop_pct, power_mw
     - <= 2.2, 222.6
     - e5's 2.12% and 220.4 mW, plus about 1%, the added cells' share
   * - bench_latency_worst_ns
     - <= 32.594
     - release 1.0's and 1.1's bound, since no egress path changes

The project's own checks keep their limits.

The stage
=========

flow/eco.tcl is release 1.1's stage, generalized. It runs on e5's 6_final.odb and saves eco_1_place.odb,
eco_2_repair.odb, eco_3_route.odb and 5_route.odb as before. What is new is the removal of registers: a removed
register's data input is disconnected first, so that the sweep takes the logic that only it read (the window's own
decrement), and then its scan chain is closed over it, its clock pin leaves the leaf and the cell is deleted. The
stage stops if a removed register still drives anything but the next element of its chain.

Each new flop joins the clock leaf of the nearest register on its own tree that is on a scan chain, as in release
1.1, but a leaf takes at most two of the ECO's flops (ECO_LEAF_FLOPS, none for release 1.1, which builds as
released), and the flop is placed beside that register before legalization, so that the leaf gains a short stub.
The data wires to the flop lengthen instead, and repair follows them. Run e9's stage reports:

.. code-block:: text

   cells of the cones: 1367
   removed register g_port\[0\].u_port.u_packer.gap\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L, chain closed over it
   (and 11 more)
   cells swept: 673
   before repair: setup -110.2 ps, hold 2.2 ps
   after repair: setup 49.1 ps, hold 2.2 ps
   start cells resized: 0
   start cells moved: 0
   nets with changed pins: 2342
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Repair inserted 127 buffers and removed 23 of its own, and stopped hold at 24 endpoints within its 5 ps margin
(RSZ-0064). The stage's hold figure did not move, because its worst path is a start path that repair may not touch.
The 12 removed registers leave their chains three flops shorter a port.

The stage, fill and GDS of release 1.2 take about two minutes on e5's database. ``make eco`` still gave e5's DEF bit
for bit after every change of the stage script, compared with the DEF of release run s4's clone. In the clean clone
of release run s5, ``make eco2`` built r18, e5 and e9 from nothing in 11.4 minutes, and all three DEFs equal those
of the working tree bit for bit.

CI takes the second ECO with it. ``.ci/run`` on a clean clone of commit 13c066f, with an empty HOME, passed in 23.0
minutes: the sign-off command's function checks on the twice-patched copy ran beside the flow, which went through
r18, its checks and its equivalence, then both ECO stages through detailed routing and the proof of e9's netlist
against the twice-patched RTL (``Verdict: EQUIVALENT``).

Runs
====

Two starts of ``make eco2-route`` came before run e6, on the same patch, and both stopped on the stage's check of
removed registers. In the first a removed register still drove the logic of its own decrement, because its data
input was disconnected only after the sweep. In the second it still drove the write bus's choice logic, which the
random evaluation had judged unchanged, so that its old cone stayed. Neither reached repair, so neither gave a
figure. Both fixes are described above.

e6
  No bound on the flops a leaf takes. frozen and equiv passed, and the own checks passed, but eight of the sixteen
  flops joined one leaf, whose worst clock pin slew rose from 64.1 to 75.7 ps at SS, and five another, which rose to
  75.0 ps. Against e5's 65.0 ps that would have broken the clock slew target.
  Fix: a bound on the flops a leaf takes.
e7
  One flop a leaf. The flops of the cones' cluster reached leaves up to 41 um away, and the stubs raised one leaf to
  77.9 ps and another to 72.0 ps. Fix: two flops a leaf.
e8
  Two flops a leaf. Stubs of up to 28 um still raised two leaves to 72.3 and 70.5 ps. Fix: each new flop placed
  beside the register whose leaf it joins.
e9
  The layout of release 1.2. The worst register clock pin slew at SS is 65.9 ps, on the leaf that e5 had at 65.0,
  and sign-off's clock pin slew at TT is 47.6 ps against e5's 46.5.

The slews of e6 to e9 were read in a timing session of the router on each layout's SPEF at SS, over every clock pin,
and the e5 figures the same way. None of these runs moved a target.

The sign-off figures of e9, with those of r18 and e5 beside them, are in runs/signoff_s5.rst, the record of the
release run. The project's own checks on e9 passed: core_clk skew 51.8 / 36.3 ps and latest arrival 354.0 ps at SS,
Gray spread 71.2 / 36.6 ps, SLVT 6.82% of 126,967 cells, every chain shifting as predicted (31,057 flops, 959 to
986 a chain), the hand-off views within 10 ps of flat timing, the loss watch meeting both coincidences on every
port and the drop counter saturating in all 44 unit cases.
