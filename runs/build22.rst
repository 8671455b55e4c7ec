=================================================
Release 2.2's build: lockup latches and the trim
=================================================

Release 2.2 is a new build of release 2.1's flow on the RTL with the marker lock's search mended. Its runs are k1 to
k12, each from the stage that changed, at eight threads. Clock figures are those of ``make check-clock-tree``, at
SS in the functional mode unless a column says otherwise, which from this build takes each latch at its opening edge
and, from k10, reads parasitics that OpenROAD extracts from the routed DEF with via resistance, as the sign-off does.

The sign-off's clock skew figure
================================

The sign-off gave m5 a clock_skew_ns of 61.5 ps, which no item judges, against the 48.3 ps of the project's check.
The figure is the largest spread of register clock pin arrivals, macros left out, midway between early and late,
over every mode, corner and clock. From the timing tables of whole run w6 it comes from scan_clk in shift mode at
SS, between a lockup latch and a link slot register::

    u_buffer.u_link.g_bank[2].g_slot[0].entry_value[17]$_DFF_P_/CLK   272.0 ps (rising)
    scan_lockup_2_0/CLK                                              333.5 ps (falling)

The other sessions give 46.8 (func, SS), 38.7 (func, TT), 37.7 (func, FF), 42.4 (shift, TT) and 41.6 ps (shift,
FF). The 17 lockup latches open on the falling edge, which the sign-off takes as their arrival. In shift mode each
lane tree is reached through its scan clock leg, whose BUFx2 trims and BUFx12f legs pass the falling edge about
25 ps after the rising one at SS (21.0 against 16.4 ps in each trim), so the lockups opened 301 to 333 ps after
scan_clk's falling edge while every register of the domain rose by 320 ps. At FF the legs pass the falling edge
relatively earlier, and the lockups lie inside the domain's spread.

The project's check took every pin at its rising arrival, and read the flow's parasitics, which had no via
resistance: the technology LEF gives the cut layers none, and the sign-off sets the platform's per-cut values before
it extracts. Each register pin now takes the edge of its cell's clock-to-output arc, counted from that edge of its
clock, and the routed repair and the final report extract with the platform's via resistances
(flow/cut_resistance.tcl). On m5's DEF, shift mode at SS, the new check gives:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - scan_clk (ps)
     - Latest pin
   * - the flow's, without via resistance
     - 296.5 to 349.6 (53.2)
     - scan_lockup_2_0, falling
   * - the sign-off's
     - 295.6 to 357.8 (62.3), a miss
     - scan_lockup_2_0, falling

On k1's DEF the flow's parasitics, now with via resistance, and the sign-off's gave core_clk 305.7 to 366.0 and
308.2 to 365.6 ps. The new case tests/cases/clock_late_fall.sdc delays scan_clk's falling edge by 30 ps at its
source, which moves only the lockups, and the check misses on m5 with it (83.2 ps).

Lockups, muxes and the trim
===========================

k1 fed each lockup whose opening lay more than 25 ps after the core tree's median from the net above its leaf
buffer (9 lockups, 16 to 24 ps earlier). Its tree came out wider than m5's from the new synthesis: packer word
groups behind two- and three-fold gates up to 366 ps, the lane stores' read clocks from 305.7 ps, and at FF the
bus clock's lockup, moved earlier for SS, 188.6 ps against a latest register at 252.6. Its sign-off electrical check
failed on the inputs of two lane clock muxes that placement had left up to 52 um from their rxclk pins::

    fail slew/func/SS: 3 pins over; worst g_lane[15].u_rx_clock_mux.u_mux/A2 0.3354 ns (at most 0.32)

k2 to k5 tightened the trim's window to 20 ps around the median and counted macro clock pins in their gates'
groups. The predicted gains of a new feed or a stronger gate missed the routed result by 10 to 30 ps in either
direction (a packer word gate swapped to ICGx8DC came out 12 ps later), and each feed loaded the branch above it,
so the median drifted later and the window drew more groups after it: k4 made 63 changes in its fifth round and
ended at 107.5 ps. From k3 each change is measured again in the next round and taken back if its group came out
further outside the window; from k5 the window stays where the first round put it.

k6 takes the window from the span of the core tree's ungated registers, which no trim of a gate can move, widened
to 55 ps (303.5 to 358.5 ps), so that only groups outside what the tree already spans are changed. It made two
changes, took one back, and left one packer word whose own registers span 43 ps (319.5 to 362.4 ps). The clock muxes
now stand beside their pins, fixed until the tree is built. Lockups are moved only into the later half of the
window, and none needed it. The flow's final report gave k6 +21.2 ps at SS on an egress output where the threshold
swap had seen +35.0 ps: the port budgets count from the mean clock arrival, which the constraints read before the
tree repair and the trims. k7 reads both modes' constraints again ahead of the last repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk at SS (ps), macros
     - core_clk at FF
     - scan_clk at SS / FF
     - Setup at SS
   * - k1
     - the mended RTL, opening edges, via resistance, lockups fed from above
     - 305.7 to 366.0 (60.4), 305.7 to 323.2
     - 55.6
     - 60.4 / 64.0
     - +35.0
   * - k2
     - a window of 20 ps around the median, macro pins in the groups
     - 294.5 to 388.6 (94.1), 314.1 to 353.0
     - 80.0
     - 94.1 / 82.2
     - +32.6
   * - k3
     - changes measured in the next round and taken back
     - 306.4 to 382.1 (75.8), 314.1 to 351.2
     - 59.4
     - 75.8 / 71.0
     - +33.4
   * - k4
     - muxes beside their pins (from the tree on), feeds first, five rounds
     - 304.9 to 412.4 (107.5), 327.5 to 382.1
     - 86.7
     - 107.5 / 105.8
     - -18.0
   * - k5
     - the window kept from the first round, three rounds
     - 305.9 to 374.7 (68.8), 312.3 to 354.1
     - 56.2
     - 68.8 / 74.7
     - +25.3
   * - k6
     - the window from the ungated registers' span, 55 ps
     - 305.8 to 362.3 (56.6), 305.9 to 334.8
     - 47.3
     - 56.6 / 55.9
     - +21.2
   * - k7
     - constraints read again before the last repair
     - 305.8 to 362.3 (56.6), 305.9 to 335.5
     - 47.3
     - 56.6 / 55.9
     - +32.4
   * - k9
     - the trim ahead of the first repair, constraints read again before each repair
     - 305.8 to 363.2 (57.4), 305.9 to 325.4
     - 48.0
     - 57.4 / 56.6
     - +22.1
   * - k9, OpenROAD's extraction
     - the check of commit 00497d3
     - 307.3 to 361.0 (53.7), 308.2 to 326.5
     - 45.6
     - 64.5 / 56.7, a miss
     -
   * - k10
     - lockups fed from above beyond 10 ps after the window's middle
     - 307.3 to 361.5 (54.3), 308.2 to 326.5
     - 46.0
     - 54.3 / 63.6, a miss
     - +33.2
   * - k11
     - the bus clock's lockup left in place
     - 307.3 to 361.5 (54.3), 308.2 to 326.5
     - 46.0
     - 54.3 / 57.2
     - +22.1
   * - k12
     - a moved lockup's clock pin slew bounded
     - 307.3 to 361.5 (54.2), 308.2 to 326.5
     - 46.0
     - 54.2 / 57.2
     - +33.2

Setup is the flow's final report's. From k9 on the check also judges skew midway between early and late: 52.5 ps
for scan_clk at SS on k11. The sign-off's timing groups on k6 (``--only slack,electrical``) passed, with
setup +33.8 ps at SS and hold +4.2 ps at FF, where the flow's report gave +21.2 ps. k7 has an area of 47,491 um2
(68%), with 2,500 tracks of overflow at the end of global routing and no router markers.

Hold buffers
============

The whole run w7 on k7 (a clean clone of commit 10b046b, which rebuilt k7 bit for bit) passed every check that it
reached, mutants included, and was stopped during the routing check, since k7 has 116,898 placed cells against the
goal of 116,000. It has 11,595 hold buffers where m5 has 7,601 (runs/m5_hold_buffers.txt), and k1 already had
12,176 before any change to the trim, so the growth came with the new synthesis's placement and tree: scan hops
between leaves took 3,371 against 1,666, the bank macro inputs 3,487 against 1,967 and register paths 876 against
194. The first repair padded hold against the tree as it stood before the trim, and no later step takes padding out.
k9 trims the tree before the first repair and reads the constraints again ahead of each repair, and has 10,480 hold
buffers (its table was not kept; k12's is runs/k12_hold_buffers.txt). A run without the via resistances in the
routed repair, k8, gave k7's DEF bit for bit, so they change nothing there; they do change the final parasitics,
which the clock check reads.

Extraction
==========

The whole run w8 on k9 passed (runs/signoff_w8.rst), and its clock figure came to 59.3 ps, from scan_clk in shift
mode at SS between scan_lockup_3_1 and lane 4's pop_pointer[6], where the project's check had given 57.4 ps with
that lockup earlier than the latest register. Timed on both SPEFs in one session, the lockup's falling edge arrives
at 357.3 ps late on the flow's parasitics, which come from the router's extraction, and at 369.9 ps on the
sign-off's, which OpenROAD extracts; the register differs by 1.5 ps. The two SPEFs give the nets on that path
within 2% in total resistance and capacitance, and the router's SPEF splits them into up to four times as
many pieces, but they time the lane legs 12 to 16 ps apart. The own checks now read parasitics that OpenROAD
extracts from the routed DEF with the platform's rules and via resistances (scripts/extract_parasitics.tcl), and on
them k9 misses in shift mode at SS: 64.5 ps on late arrivals, 60.7 ps midway.

The trim still measures with the router's extraction, in the routed repair's session, so it now feeds a lane lockup
from above once its opening lies more than 10 ps after the window's middle, which leaves room for that offset. k10
moved eleven lockups and met SS (54.3 ps), but the bus clock's lockup, whose tree is the shortest, then opened at
179.5 ps at FF against an earliest register at 185.9 ps, for 63.6 ps. k11 leaves that lockup in place and moves
ten, with 115,826 placed cells:

.. code-block:: text

   | scan_clk  |     31176 |   305.4 |   359.7 |   54.3 |   52.5 | ... | pass   (shift, SS)
   | scan_clk  |     31176 |   185.9 |   243.1 |   57.2 |   52.1 | ... | pass   (shift, FF)

Not run: the trim on OpenROAD's extraction, which the routed repair's session cannot read, and a release run of
k11.

Whole run w9
============

The whole run w9 on k11 (runs/signoff_w9.rst) passed every check but one item of the clocks check: scan_lockup_3_3,
which the trim fed from clknet_2_0__f__034607_ in lane 15's tree, has 67.0 ps of slew at its clock pin at TT against
60 ps. The trim checks the arrival that a move gives, not the slew, and the routed repair after it does not touch
clock nets. The item stood in signoff/pending, and k11 is not signed off.

Lockup slew, k12
================

clknet_2_0__f__034607_ runs from x = 4 um to x = 131 um with 14 loads, and its BUFx12f driver stands at x = 74 um.
scan_lockup_3_3 sits at its far end (131.4, 6.5 um), where lane 15's leaf buffers already see 70.8 ps of slew at
SS on the router's extraction; the latch took 75.2 ps there, 77.4 ps on the sign-off's SS extraction and 67.1 ps
on its TT one. The other nine lockups that k11 fed from above had 25 to 38 ps at TT.

k12 bounds the slew of a moved lockup (flow/clock_trim.tcl, CLOCK_TRIM_LOCKUP_SLEW = 55 ps at the slow corner on
the router's extraction, about 49 ps at TT on the sign-off's). Before a lockup is fed from above, the slew at the
upper net's load nearest it is read; over 50 ps, the lockup instead gets a BUFx6f of its own beside it on the upper
net. Each move is taken back in the next round if the lockup's clock pin has more slew than the bound. k12 fed the
same nine lockups as k11 (scan_lockup_1_1 twice) and gave scan_lockup_3_3 its own buffer; that buffer, driven by
70.8 ps of input slew, is as slow as the leaf buffer it replaces, so the lockup opens 1.9 ps later than before
(352.4 ps against the window's end of 357.2 ps on the router's extraction) and keeps 8.4 ps of slew at TT. Every
lockup has at most 37.7 ps at TT on OpenROAD's extraction, and the clock check passes (the table above). k12 has
the same 10,495 hold buffers as k11 (runs/k12_hold_buffers.txt) and one cell more.

The whole run w10 on k12 (runs/signoff_w10.rst, a clean clone of commit 218a467) gave ``SIGNOFF PASS`` with
nothing pending, and the project's own checks passed on the same clone. The release run s10 on a clean clone of the
release commit ceccb6c passed with the release bars (runs/signoff_s10.rst). Not tried: a stronger own buffer or a
split of the long upper net, which could move scan_lockup_3_3 earlier; the lockup lies inside the window as it is.
