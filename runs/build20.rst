==========================================
Release 2.0's build: hold, tree and swaps
==========================================

Release 2.0 is a new build of release 1.2's RTL with the clock gates of the power analysis
(runs/power_analysis.rst), the free register policy in synthesis and spare cells, at release 1.0's die. Its runs
are n1 to n9, each a full flow from synthesis at eight threads. Slack is the flow's final report at the slow
corner unless a row says sign-off, skew and insertion are those of ``make check-clock-tree`` at SS in the
functional mode, and hold buffers count the cells named ``hold*``.

Hold repair
===========

With the flow of release 1.0, n1 put in 15,871 hold buffers: 5,064 at the tree on placement estimates, 8,980 on
global routes and 1,703 on extracted wires. Two thirds of r18's buffers were not needed on its routed wires
(``make hold-need``, runs/power_analysis.rst), and on n1 the surplus also sat on setup paths. n1's worst setup
path, into the queue head register, carried four hold buffers (111 ps) between the enable mux and its driver,
and its launch clock came 42 ps after the capture clock::

     7    5.30   57.80   25.60  805.96 v _150998_/Y (OAI21x1_ASAP7_75t_SL)
     1    0.78   12.15   35.15  841.11 v hold20421/Y (BUFx2_ASAP7_75t_L)
     1    0.58    8.93   22.02  863.13 v hold25573/Y (BUFx2_ASAP7_75t_L)
     2    1.12   10.92   22.43  885.56 v hold20422/Y (BUFx2_ASAP7_75t_L)
     1    0.67   16.06   35.16  920.72 v _152087_/Y (AO32x1_ASAP7_75t_L)
     1    0.69   12.89   31.52  952.24 v hold27574/Y (BUFx4_ASAP7_75t_L)
                                 22.71   slack (MET)

Without the tree's hold repair (n2) the repair on global routes alone put in 14,081 buffers for 4,587 endpoints,
worst -72.9 ps at the lane inputs in shift mode, so the estimate on global routes is as pessimistic as the tree's.
With no hold repair before routing (n3) the routed repair found 4,206 endpoints and put in 10,222 buffers, and the
layout held 10,432 hold buffers and 113,669 cells against n1's 15,871 and 119,196. n3 had also dropped the setup
repair on global routes, and its setup came out at +16.4 ps. From n4 on, hold is repaired once, on extracted wires
after routing at 3 ps, and the global-route stage keeps its setup repair with a hold margin of -1 ns, which pads
no endpoint.

Setup margin and the threshold swap
===================================

The threshold swap after routing gives slack for leakage, so setup is repaired to 45 ps before it
(SETUP_SLACK_MARGIN, and the routed repair's setup margin), and the swap keeps 35 ps. On n4 the swap kept 35.0 ps
in its own session and the final report read +27.9 ps; sign-off read +36.5 ps at SS.

The repair's last gasp moves register clocks to close near misses, and with the margin of 45 ps it took core_clk
skew from 65.8 ps (n3) to 80.2 ps and insertion to 409.6 ps (n4). From n5 the setup repair leaves the clock tree
alone (SKIP_LAST_GASP).

The repair's own threshold swaps use RVT from placement on, although RVT is kept from buffering and sizing. On the
test controls, which case analysis holds constant in both modes, the flow's timer sees no slew, and n4's sign-off
found 66 pins over the 320 ps limit, up to 457 ps, behind an RVT INVx1 on test_mode and on the scan enables. The
swap after routing now sets every driver of a constant net back to LVT and leaves it there. A run that barred the
repair's swaps instead (n8, SKIP_VT_SWAP) stopped at the tree, where the scan restitch met a clock inverter that
repair had put on a chain and the setup repair found no buffer for hold, and was taken back.

Clock tree
==========

The new RTL has 314 gates on the core tree against 120. The tree builder balances gated branches against free ones
coarsely, and after routing some gated branches came out early and some late. flow/gate_taps.tcl fed only late
gates from earlier branches. From n5 it also feeds a gate whose registers all come out more than 8 ps early from a
later branch, aiming its mean at the median. Setting the taps again on global routes (n6 both ways, n7 late gates
only) was tried and taken back: gates moved to branches far away came out much later than their estimate.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Setup (ps)
     - Skew / insertion (ps)
   * - n1
     - release 1.0's flow on the new RTL
     - 15,871
     - 119,196
     - +22.7
     -
   * - n2
     - no hold repair at the tree
     - 14,081 on global routes
     -
     -
     - stopped at the scan clock trim on global routes, which restored dont_touch on a trim it had taken out (fixed)
   * - n3
     - no repair before routing at all
     - 10,432
     - 113,669
     - +16.4
     - 65.8 / 375.8
   * - n4
     - setup repair on global routes, hold once after routing, setup margin 45 ps, threshold swap
     - 8,948
     - 113,146
     - +27.9 (sign-off +36.5)
     - 80.2 / 409.6
   * - n5
     - setup repair leaves the tree, early gates fed later
     - 9,175 routed
     -
     - +24.4
     - 53.0 / 386.2
   * - n6
     - taps set again on global routes, both ways
     -
     -
     - +28.0
     - 150.2 / 467.8
   * - n7
     - taps set again on global routes, late gates only
     -
     -
     - +28.0
     - 79.5 / 402.6
   * - n8
     - no threshold swaps before routing, clock inverters barred
     -
     -
     -
     - stopped at the tree
   * - n9
     - tree without BUFx6f, drivers of constant nets back to LVT
     - 9,164 routed
     - 113,161
     - +25.3
     - 67.9 / 380.2

   * - n10
     - release 1.0's pins, constant-net drivers in SLVT, more hold uncertainty at the bus slave's inputs in shift
     - 9,745
     - 113,759
     - +35.0
     - 82.2 / 389.2

   * - n11
     - the test control nets repaired at placement with the case analysis lifted, then held
     - 
     - 
     - +31.8
     - 
   * - n12
     - the same with 30% of the slew limit in hand
     - 
     - 
     - +35.0
     - 
   * - n13
     - the held drivers set to SLVT after routing as well
     - 9,683
     - 113,608
     - +35.0
     - 67.6 / 374.0
   * - n14
     - wide root nets under clock gates split on routed wires, before the routed timing repair
     -
     -
     -
     - 64.1 / 370.5
   * - n15
     - the same split for every root net wider than 90 um, after the tree on placement instead
     -
     -
     -
     - 122.7 / 404.8, taken back
   * - n16
     - n14 with a second split after the routed timing repair, and that repair again where it splits
     - 9,674
     - 113,619
     - +35.0
     - 54.2 / 360.6

On n9 the registers of core_clk lie between 322 and 359 ps for 98% of them at SS, and the limits are missed by a
few gated groups after routing: lane 12's slot 0 gate (57 registers) and five packer words late, the packer input
gate of port 3 and bank 2's write data gate early. The router's own evening of the tree judges all clock sinks,
the macros' gated pins among them, which are meant to come early, and it kept no round that helped core_clk. The
skew and insertion of core_clk and scan_clk stand in signoff/pending with these figures. Each change to the tree
reshuffled which groups came out early or late. n10, with release 1.0's pins fixed for the drop-in, missed by more
(82.2 ps and 389.2 ps). The whole run w1 on n9 was stopped once the pins had to move; its finished checks found the
slew and hold misses that n10 mends. The whole run w2 on n10 passed slack, power and the rest that it reached, but
electrical still found 11 pins of test_mode's net over the slew limit (360.6 ps against 320): setup repair at
placement had put an INVx1 on it that drives 11 clock mux selects, and setting that driver to SLVT was not enough.
The test controls are constant in both modes, so the flow's timer gives them no slew and no repair drives them.
From n11 their nets are repaired at placement with the case analysis lifted, and held as they are afterwards. A
quick check of the routed slews with the case analysis lifted found 31 pins over on n11 (up to 354 ps at the
packer gates' test enables), 3 on n12 with 30% of the limit in hand, and the same 3 on n13, whose held drivers are
SLVT too: clock mux selects of lanes 13 to 15 at the far end of test_mode's net, up to 328.8 ps, slow on their wire
rather than their driver. Sign-off's own slew check, which judges those nets in its own way, found no pin over on
n13 (run w3), so nothing stands pending for them. w2 was stopped, and n13 is the layout of the whole sign-off run
w3. Its clock figures came out better than n10's, with only the skew at SS over the limit.

``make hold-buffers`` on n13 (runs/n13_hold_buffers.txt) gives 9,683 hold buffers on 4,900 endpoints, all but 40
from the routed repair, against r18's 13,319: scan hops 1,457 (r18: 4,293), register to register 198 (1,728),
synchronizer stages 130 (702) and lane input registers 3,882 (4,216). The macro inputs of the banks rose to 3,658
(1,806), 1,604 of them at bank 0, whose macros the clock gates now clock later against their input registers than
the old macro clock buffers did. That is left for a later build.

Wide root nets under clock gates
================================

On n13 the earliest registers of core_clk (306.4 ps at SS) were three flops of bank 1 on a free leaf, and the latest
(374.0 ps) were packer word flops. Each packer word gate drives one buffer, and that buffer drives every leaf buffer
of the word: 10 to 14 leaves over up to 170 um, since the word's 64 flops lie across a bank channel. The root net
of port 2's cell 2 word 3 had taken 322 um of wire, up to M7; the far leaves' inputs came 40 ps after the near ones
(152 ps of slew at the farthest), and that net and its twin in port 1 gave the tree its last 9 ps. Root nets of the same span on other
words came out within 7 ps, so it is the topology that the router chose for a net of 13 far-apart loads. The
placement estimate at the tree had put the same subtree within 13 ps, which is why flow/gate_taps.tcl could not
see it, and a tap chosen earlier only moves the whole subtree, near leaves with the far ones.

These changes were tried on n13's routed database in a scratch session (core_clk at SS on extracted wires, by the
clock report's measure) before any flow run:

.. list-table::
   :header-rows: 1

   * - Change on n13's routed wires
     - Skew (ps)
   * - none
     - 67.6
   * - late and early gates and leaves fed from other branches
     - 84.8: the gates' new branches took their load and came 6 to 14 ps later for 2,300 registers
   * - the far half of each wide net's leaves on a buffer of its own at their centre, fed from the gate
     - 66.2: the gate (ICGx2) then drives a long wire, and the whole subtree came later
   * - the same, with the gate two sizes up
     - 57.0, but the gate's new shape rerouted its clock net, which moved a bank's 512 registers by 11 ps
   * - the far half on a buffer beside the root
     - 60.4: a far half that lies in two places gains little
   * - groups of leaves spanning at most 60 um, each but the nearest on a buffer beside the root
     - 68.0: up to five buffers on an ICGx2
   * - groups of at most 90 um
     - 54.0 (6 nets, 16 buffers)
   * - groups of at most 90 um, also for nets whose leaves lie 15 ps apart
     - 57.2 (27 buffers)
   * - groups of at most 90 um for every net that spans more
     - 63.1 (85 nets, 143 buffers): more nets routed again, some of them worse

flow/gate_split.tcl takes the 90 um groups, for root nets whose leaf inputs lie more than 20 ps apart on extracted
wires, and the route repair calls it before its timing repair. In the flow (n14) the split nets came within range,
but the timing repair's routing then left another word's root net (port 1, cell 0, word 3) 40 ps wide, and skew was
64.1 ps. The same split made after the tree on placement, for every root net over 90 um (n15), came out at 122.7 ps:
before routing the split cannot tell which nets will come out wide, and it changed the taps that gate_taps chose.
It was taken back. From n16 the route repair splits a second time after its timing repair and repairs again where
that pass splits (2 nets, 4 buffers on n16): core_clk 54.2 ps at SS and 40.3 ps at FF, insertion 360.6 ps,
scan_clk 57.3 ps at SS. The limits hold, with 5.8 ps in hand at SS for core_clk and 2.7 ps for scan_clk, whose legs
are trimmed against the core tree.

Hand-off check in shift mode
============================

``make handoff-check`` times the block flat and compares a few ports with the hand-off models. On n13 its shift mode
at SS stopped with ``cannot run: no timed path late at port scan_in[12]``. Chain 12 now begins at
g_port[0].u_port.u_classify.full_words_q[1], behind the clock gate u_classify.u_gate_word, and in shift mode OpenSTA
passes no rising edge through a clock gate whose SE is held high, so the chain's flops are untimed there (sign-off
times them). On n16, 23 of the 32 scan inputs have no timed path in shift mode in OpenSTA. scripts/handoff_flat.tcl now compares the first
two chains whose scan input and scan output are timed late and early, names them, and refuses with fewer than two
(the case handoff_untimed_chains of ``make check-cases`` shows the refusal). On n16 these are chains 0 and 1, and the
check passes all four modes and corners within 10 ps.

n16 is the layout of release 2.0: ``make gds`` on main built the same DEF in the base variant. Its whole sign-off
run is w4 (runs/signoff_w4.rst), and its release run s8 (runs/signoff_s8.rst).

Not run: the flow at other thread counts.
