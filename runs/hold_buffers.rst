=====================
Hold buffers by class
=====================

Layout r13 had 27,900 hold buffers among 139,814 placed cells, against 10,482 after the tree on c2. ``make
hold-buffers`` traces each one forward through the buffers of its chain to the endpoint that it protects, and back
to the chain's launch, and names the stage that put it in from the databases after the tree and after global
routing. Each endpoint is then timed in both modes at the fast corner on extracted wires, and the class is said
to bind in the mode with the lower slack, or in both when the two lie within 1 ps. A scan hop is timed in both
modes, because the scan input of these flops has its hold check whatever the scan enable holds, so its slack is
the same in both.

The full tables are runs/r13_hold_buffers.txt and runs/r18_hold_buffers.txt. In short:

.. list-table::
   :header-rows: 1

   * - Class
     - r13 tree
     - r13 global routes
     - r13 routed
     - r13 all
     - r18 all
     - Mode that binds
   * - Scan hop, flops on two leaves
     - 7,118
     - 8,195
     - 1,728
     - 17,041
     - 3,330
     - both
   * - Scan hop, flops on one leaf
     - 0
     - 1,117
     - 0
     - 1,117
     - 930
     - both
   * - Scan hop, from scan_in or after a lockup latch
     - 1
     - 49
     - 9
     - 59
     - 33
     - shift
   * - Macro inputs, bank 0 to 3
     - 1,352
     - 547
     - 309
     - 2,208
     - 1,806
     - both
   * - Macro inputs, lane stores
     - 465
     - 43
     - 4
     - 512
     - 441
     - both
   * - Lane input registers
     - 0
     - 2,950
     - 1,212
     - 4,162
     - 4,216
     - shift
   * - Synchronizer stages
     - 0
     - 484
     - 162
     - 646
     - 702
     - shift
   * - Other register to register
     - 71
     - 1,843
     - 102
     - 2,016
     - 1,728
     - both (258 and 200 shift)
   * - Output ports and gate inputs
     - 0
     - 139
     - 0
     - 139
     - 133
     - shift
   * - All
     - 9,007
     - 15,367
     - 3,526
     - 27,900
     - 13,319
     -

No buffer binds in the functional mode alone. The shift-mode classes (lane inputs, synchronizer stages, the
tester's ports) hold 5,204 buffers on r13 and 5,254 on r18.

Scan hops between leaves
------------------------

The chains are stitched by location after global placement, before any leaf exists. On r13, 10,869 of about 31,000
hops joined flops on two leaves, and every hop whose capture leaf was the later one needed hold buffers: 7,118 of
them at the tree, in the functional mode alone, where the core tree's leaves spread over 50 ps. The stitch order
was the cause. After the tree, flow/scan_restitch.tcl puts the flops of each stretch between lockup latches in
order again, leaf by leaf along the old order, and within each group of four neighbouring leaves the latest leaf
first. A stretch keeps its first and last flop, and with them its lockup latches, port buffers and the rule that no
synchronizer stage ends a stretch. 15,385 scan inputs were joined again, and 54 repair buffers that had fed only a
scan input were removed. Two-leaf hops fell to 2,212 endpoints and 3,330 buffers. Most of those left are the hop
between two groups of leaves, where the order cannot favour hold.

Margin on global routes
-----------------------

The tree's repair pads hold with no margin, the repair on global routes with HOLD_SLACK_MARGIN and the routed one
with 3 ps. Hops between flops of one leaf differ by a few ps of leaf wire, and 1,117 of them were padded on global
routes alone at a margin of 10 ps. At 5 ps (r17 against r14) the global-route repair put in 1,314 fewer buffers and
the routed repair 19 more. The routed repair's margin and the uncertainties of the constraints are unchanged.

Lane input registers
--------------------

In shift mode the tester's inputs count from the mean scan_clk arrival, that is from the sign-off helper's reference
pin, and the lane input registers capture them. At the fast corner on r13 the reference pin and a lane register
have almost the same clock arrival (211.2 and 210.0 ps late, 181.6 and 182.4 ps early), but the input delay counts
from the reference's early arrival and the hold check from the register's late one. The two clock paths share only
the scan_clk port buffer, so the 5% derates on each side cost about 28 ps with no reconvergence credit. With 8 ps of
uncertainty, about 5 ps of hold time, the 20 ps flow allowance and the margin, less the 13 ps of the input buffer,
each register needs about 55 ps of delay, three to four buffers. Sign-off on r13 found these endpoints at 18.6 ps
slack at the least and 44 ps at the median, and a layout session on the flow's own parasitics at 21.0 and 47.5 ps,
so the flow's extraction is not what the allowance covers. The routed repair meets its own target on the working
parasitics of its new buffers, and their final routes have moved the worst of these endpoints by 4 ps (r13) to
13 ps (r12) against it, which the allowance of 20 ps covers. It was kept. The derates and the input budget are the
specification's, so the class stays at 4,216 buffers.

Macro inputs
------------

The macros' clock pins are fed from the branch that clocks them about 40 ps ahead of their registers, within 40 um
when one exists. Bank 1's cell macros found branches only at 326 and 339 ps against a target of 280 ps, so their
inputs need about 50 ps of padding, 894 buffers on r18. A search that went further (r15, stubs of up to 154 um on
leaf nets) slowed those leaves and raised core_clk skew to 82.4 ps. With the buffer placed beside the far branch
instead (r16), the long wire came out far slower than its 0.25 ps/um estimate, and the tree's repair needed 7,213
buffers on 1,892 endpoints. Both were taken back. Bank 0 (519 buffers on r13, mostly on global routes) fell to 240
with the other changes.

Other classes
-------------

The synchronizer stages (702) are the lane crossings in shift mode, where both sides are clocked by scan_clk through
trees that differ by up to 45 ps at the fast corner. The register-to-register class (1,728) is mostly the egress
unit (1,112 on r17), whose bus and skid registers lie behind clock gates with 512 and 583 flops over up to 167 um,
so that neighbouring branches of one gate differ.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - core_clk skew at SS (ps)
     - Setup (ps)
   * - r13
     - signed off in s2
     - 27,900
     - 57.2
     - +53.8
   * - r14
     - chains restitched after the tree, gates fed earlier past 12 ps
     - 15,058
     - 45.1
     - +38.4
   * - r15
     - r14 with a wider macro branch search, gates past 6 ps, margin 5 ps
     - 13,503
     - 82.4
     - +11.4
   * - r16
     - r15's macro search with the buffer beside the branch, gates past 12 ps
     - stopped at the tree's 7,213
     -
     -
   * - r17
     - r14 with a margin of 5 ps on global routes
     - 13,763
     - 52.7
     - +38.4
   * - r18
     - r17 with gates fed earlier past 8 ps
     - 13,319
     - 51.9
     - +57.2

Two settings were then tried on r18, each in a run of its own, and neither was kept. Feeding macro clock buffers
from branches up to 80 um away where the nearest miss their target by more than 15 ps (r19, CTS_MACRO_REACH = 80)
brought the tree's hold buffers from 3,786 to 2,594 and the whole to 12,724, but clocked the macros earlier against
their inputs, and setup fell from +56.2 to +24.2 ps in the routed repair. Groups of eight leaves in the restitch
(r20, CTS_SCAN_BAND = 8) gave 13,448 buffers, no fewer than r18.

Skew and setup are the layout session's (runs/r18_clock_tree.txt, runs/r18_path_excerpts.txt), which can differ
from sign-off's by a few ps. Hold at the fast corner was +6.8 ps on r18 in both modes.
