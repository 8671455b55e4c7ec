==================
dalkeith-ibuf runs
==================

Each row is one run of the flow at full size, at ``NUM_CLASSES = 2``, from the clock tree on. Runs p1 to r6 used
the RTL of 99,195 synthesized cells and r7 on that of 99,377. Slack is in ps at the
slow corner for setup and at the fast corner for hold. Up to the clock tree it is read on estimated wires, and on
routed runs on extracted wires, both corners annotated. From r12 on, slack is the sign-off command's over both modes, except r14 to r17, whose slack is the layout session's, and r19
and r20, whose slack is the router's own. Runs e1 to e5 are the ECO of release 1.1 on r18's database; e1 and e2
give the estimate after the ECO's repair, e4 and e5 the sign-off command's slack. Runs e6 to e9 are the ECO of
release 1.2 on e5's database; e6 to e8 give the estimate after the ECO's repair, e9 the sign-off command's slack.
Runs n1 to n16 are release 2.0's new build of release 1.2's RTL with its clock gates, m1 to m5 release 2.1's
build of the mended RTL and k1 to k12 release 2.2's, with the slack of the flow's final report and, where given, the
sign-off command's hold. Of k1 to k12 only the overflow, markers and area of the kept stages are given, and from
k10 the clock figures are on OpenROAD's extraction. Overflow is the global router's last count of tracks over
capacity, and DRC the router's own markers at the end of detailed routing. Area is the standard-cell and macro
area over the core. The records named in the last column tell what each run decided.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 8 8 9 7 14 28

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - placement
     - +44.7
     - 0
     - -15.2
     - 
     - 
     - 46,714 (67%)
     - ideal clocks, before the tree
   * - c1
     - clock tree
     - 
     - 
     - -134.4
     - 
     - 
     - 46,887 (67%)
     - *Macro clock pins and hold repair*, stopped by the hold buffer limit
   * - c2
     - clock tree
     - +27.4
     - 0
     - +9.8
     - 
     - 
     - 46,845 (67%)
     - *scan_clk balance in shift mode*, scan legs ran away
   * - r1
     - detailed route
     - 
     - 
     - 
     - 1,792
     - 50
     - 48,215 (69%)
     - *The first route*, supply spacing on M8 and M9
   * - r2
     - GDS
     - +1.6
     - 0
     - -3.1
     - 2,363
     - 0
     - 48,048 (69%)
     - *The first route*, first GDS, core skew 78.6 ps
   * - r3
     - GDS
     - +43.3
     - 0
     - -8.1
     - 1,322
     - 0
     - 48,544 (70%)
     - *Gated leaves of the packer*, leaf estimate on M2 and M3
   * - r4
     - GDS
     - -8.7
     - 
     - -12.1
     - 897
     - 0
     - 48,682 (70%)
     - *Gated leaves of the packer*, clock gate copies, taken back
   * - r5
     - GDS
     - +43.3
     - 0
     - +5.4
     - 1,322
     - 0
     - 48,690 (70%)
     - *Timing after the route*
   * - r6
     - GDS
     - 
     - 
     - 
     - 1,206
     - 0
     - 48,542 (70%)
     - *Gated leaves of the packer*, leaves of 30 um at most, core skew 56.6 ps
   * - r7
     - GDS
     - +55.0
     - 0
     - +8.5
     - 1,039
     - 0
     - 48,716 (70%)
     - *scan_clk balance in shift mode*, legs trimmed on global routes, new RTL
   * - r8
     - GDS
     - +52.8
     - 0
     - +8.8
     - 1,123
     - 0
     - 48,697 (70%)
     - *scan_clk balance in shift mode*, no trims on the core leg
   * - r9
     - GDS
     - +44.5
     - 0
     - +7.9
     - 1,123
     - 0
     - 48,755 (70%)
     - *scan_clk balance in shift mode*, legs aim 15 ps ahead on global routes
   * - r10
     - GDS
     - +52.8
     - 0
     - +8.7
     - 1,123
     - 0
     - 48,699 (70%)
     - *Gated leaves of the packer*, trees evened out after routing judged by skew; sign-off run s1
   * - r11
     - GDS
     - +43.8
     - 0
     - +8.4
     - 
     - 0
     - 48,737 (70%)
     - *Deskew change*, the RTL at freeze from a clean clone; core_clk skew 60.9 ps
   * - r12
     - GDS
     - +57.1
     - 0
     - -7.0
     - 1,657
     - 0
     - 48,887 (70%)
     - *Shift-mode hold, scan ports and the supply*, shift mode in the repair, denser mesh; slack read by sign-off
   * - r13
     - GDS
     - +55.9
     - 0
     - +7.3
     - 1,627
     - 0
     - 49,179 (71%)
     - *Shift-mode hold, scan ports and the supply*, lane input hold allowance; sign-off run s2
   * - r14
     - GDS
     - +38.4
     - 0
     - +8.6
     - 
     - 0
     - 48,296 (69%)
     - *Hold buffers by class*, chains restitched by leaf after the tree, late gates fed earlier
   * - r15
     - GDS
     - +11.4
     - 0
     - 
     - 
     - 0
     - 48,195 (69%)
     - *Hold buffers by class*, wider macro branch search, core skew 82.4 ps, taken back
   * - r16
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - *Hold buffers by class*, macro buffers beside far branches, 7,213 hold buffers at the tree, stopped
   * - r17
     - GDS
     - +38.4
     - 0
     - +7.2
     - 
     - 0
     - 48,173 (69%)
     - *Hold buffers by class*, hold margin of 5 ps on global routes
   * - r18
     - GDS
     - +57.5
     - 0
     - +6.9
     - 
     - 0
     - 48,127 (69%)
     - *Hold buffers by class* and *Late packer gates, revisited*, gates fed earlier past 8 ps; release run s3
   * - r19
     - GDS
     - +24.2
     - 0
     - +3.1
     - 
     - 0
     - 
     - *Hold buffers by class*, macro branches up to 80 um, router's own slack, not kept
   * - r20
     - GDS
     - +55.2
     - 0
     - +3.0
     - 
     - 0
     - 
     - *Hold buffers by class*, restitch in groups of eight leaves, router's own slack, not kept
   * - e1
     - ECO placement
     - +23.0
     - 
     - +1.9
     - 
     - 
     - 
     - *ECO runs e1 to e5*, matched cone nets taken from the database, 147 start cells moved, stopped
   * - e2
     - ECO placement
     - +25.3
     - 
     - +2.3
     - 
     - 
     - 
     - *ECO runs e1 to e5*, cut count registered, start cells locked for placement only, 147 moved, stopped
   * - e3
     - ECO GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *ECO runs e1 to e5*, no cell moved, equiv failed on 142 registers
   * - e4
     - ECO GDS
     - +28.4
     - 0
     - +6.9
     - 
     - 0
     - 
     - *ECO runs e1 to e5*, whole cones, equiv and frozen passed, new bus_cut path the worst
   * - e5
     - ECO GDS
     - +57.5
     - 0
     - +6.9
     - 0
     - 0
     - 48,215 (69%)
     - *ECO runs e1 to e5*, 45 ps setup margin on the new paths; release 1.1, release run s4
   * - e6
     - ECO GDS
     - +46.0
     - 
     - +2.3
     - 
     - 0
     - 
     - *ECO runs e6 to e9*, no bound on a leaf's new flops, eight on one leaf, clock pin slew 75.7 ps at SS
   * - e7
     - ECO GDS
     - +48.9
     - 
     - +2.2
     - 
     - 0
     - 
     - *ECO runs e6 to e9*, one new flop a leaf, stubs up to 41 um, clock pin slew 77.9 ps at SS
   * - e8
     - ECO GDS
     - +48.0
     - 
     - +2.4
     - 
     - 0
     - 
     - *ECO runs e6 to e9*, two new flops a leaf, stubs up to 28 um, clock pin slew 72.3 ps at SS
   * - e9
     - ECO GDS
     - +57.4
     - 0
     - +6.9
     - 0
     - 0
     - 48,286 (69%)
     - *ECO runs e6 to e9*, each new flop beside the register whose leaf it joins, 65.9 ps; release 1.2, release run s5
   * - n1
     - GDS
     - +22.7
     - 0
     - 
     - 1,426
     - 0
     - 47,673 (68%)
     - *Release 2.0's build*, release 1.0's flow on the gated RTL, 15,871 hold buffers
   * - n2
     - global route
     - 
     - 
     - 
     - 
     - 
     - 
     - *Release 2.0's build*, no hold repair at the tree, stopped at the scan clock trim
   * - n3
     - GDS
     - +16.4
     - 0
     - 
     - 1,387
     - 0
     - 47,096 (68%)
     - *Release 2.0's build*, no repair before routing, 10,432 hold buffers
   * - n4
     - GDS
     - +27.9
     - 0
     - +2.3
     - 2,688
     - 0
     - 46,981 (67%)
     - *Release 2.0's build*, hold once after routing, setup to 45 ps, threshold swap; sign-off +36.5 ps, 106.8 mW
   * - n5
     - GDS
     - +24.4
     - 0
     - 
     - 
     - 0
     - 
     - *Release 2.0's build*, setup repair leaves the tree, early gates fed later
   * - n6
     - GDS
     - +28.0
     - 0
     - 
     - 
     - 0
     - 
     - *Release 2.0's build*, gate taps again on global routes, taken back
   * - n7
     - GDS
     - +28.0
     - 0
     - 
     - 
     - 0
     - 
     - *Release 2.0's build*, late gate taps on global routes, taken back
   * - n8
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - *Release 2.0's build*, no threshold swaps before routing, stopped at the tree
   * - n9
     - GDS
     - +25.3
     - 0
     - 
     - 2,937
     - 0
     - 47,033 (67%)
     - *Release 2.0's build*, tree without BUFx6f, constant nets back to LVT; whole run w1
   * - n10
     - GDS
     - +35.0
     - 0
     - 
     - 1,402
     - 0
     - 47,089 (68%)
     - *Release 2.0's build*, release 1.0's pins, constant-net drivers in SLVT; whole run w2
   * - n13
     - GDS
     - +35.0
     - 0
     - 
     - 993
     - 0
     - 47,067 (67%)
     - *Release 2.0's build*, test-control trees repaired at placement with the case analysis lifted (n11, n12), held drivers in SLVT; whole run w3
   * - n14
     - GDS
     - 
     - 
     - 
     - 993
     - 0
     - 
     - *Release 2.0's build*, wide gated root nets split on routed wires before the timing repair
   * - n15
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *Release 2.0's build*, the split made after the tree for every wide root net, taken back
   * - n16
     - GDS
     - +35.0
     - 0
     - +7.2
     - 993
     - 0
     - 47,074 (67%)
     - *Release 2.0's build*, *Wide root nets under clock gates*, split again after the timing repair; whole run w4, release runs s7 (failed, mutant bar) and s8
   * - m1
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *Release 2.1's build*, eight-fold macro gates, macro taps on measured delays in two rounds
   * - m2
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *Release 2.1's build*, macro taps in four rounds, the best kept
   * - m2b
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *Release 2.1's build*, tree of BUFx12f and BUFx16f alone, not kept
   * - m3
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - *Release 2.1's build*, gated groups trimmed on routed wires
   * - m4
     - GDS
     - +35.0
     - 0
     - 
     - 2,173
     - 0
     - 47,104 (68%)
     - *Release 2.1's build*, write clocks after their median, nearby branches in the trim; whole run w5 (one hold miss)
   * - m5
     - GDS
     - +35.0
     - 0
     - 
     - 2,173
     - 0
     - 47,058 (67%)
     - *Release 2.1's build*, the bus slave's input registers with the extra hold uncertainty; whole run w6, release run s9
   * - k1
     - GDS
     - +35.0
     - 0
     - 
     - 
     - 
     - 
     - *Release 2.2's build*, the mended RTL, via resistance, lockups fed from above (runs/build22.rst)
   * - k2
     - GDS
     - +32.6
     - 0
     - 
     - 
     - 
     - 
     - a window of 20 ps about the median, macro pins in the trim
   * - k3
     - GDS
     - +33.4
     - 0
     - 
     - 
     - 
     - 
     - the trim's changes measured and taken back
   * - k4
     - GDS
     - -18.0
     - 0
     - 
     - 2,500
     - 
     - 
     - muxes beside their pins, five trim rounds
   * - k5
     - GDS
     - +25.3
     - 0
     - 
     - 2,500
     - 
     - 
     - the trim's window kept from its first round
   * - k6
     - GDS
     - +21.2
     - 0
     - 
     - 2,500
     - 
     - 
     - the window from the ungated registers' span
   * - k7
     - GDS
     - +32.4
     - 0
     - 
     - 2,500
     - 0
     - 47,491 (68%)
     - constraints read again before the last repair; whole run w7, stopped (placed cells)
   * - k8
     - GDS
     - +32.4
     - 0
     - 
     - 2,500
     - 0
     - 47,491 (68%)
     - k7 without via resistance in the routed repair, the same DEF
   * - k9
     - GDS
     - +22.1
     - 0
     - 
     - 2,500
     - 0
     - 47,431 (68%)
     - the trim ahead of the first repair; whole run w8 passed, but k9 misses the clock check on OpenROAD's extraction
   * - k10
     - GDS
     - +33.2
     - 0
     - 
     - 2,500
     - 
     - 
     - lane and bus lockups fed from above beyond 10 ps after the window's middle (shift FF miss)
   * - k11
     - GDS
     - +22.1
     - 0
     - 
     - 2,500
     - 0
     - 47,434 (68%)
     - the bus clock's lockup left in place; whole run w9 failed on one lockup's clock slew
   * - k12
     - GDS
     - +33.2
     - 0
     - 
     - 2,500
     - 0
     - 47,433 (68%)
     - *Release 2.2's build*, a moved lockup's clock pin slew bounded (runs/build22.rst); whole run w10 and release run s10 passed

Clock figures of the routed runs, from the clock check on the extracted layout at the slow corner (skew and
latest register arrival, in ps; limits 60 and 380). From m1 the check counts the macro clock pins in their domain,
and from k1 it takes each latch at its opening edge on parasitics with via resistance:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew
     - core_clk latest
     - scan_clk skew
     - scan_clk latest
     - lanes and hclk skew
   * - r2
     - 78.6
     - 376.4
     - 108.5
     - 394.1
     - 17.1 at most
   * - r3
     - 73.3
     - 363.0
     - 119.0
     - 377.7
     - 
   * - r4
     - 72.5
     - 373.1
     - 115.2
     - 411.1
     - 
   * - r6
     - 56.6
     - 360.1
     - 106.3
     - 377.3
     - 
   * - r7
     - 73.1
     - 387.7
     - 73.1
     - 430.5
     - 18.9 at most
   * - r8
     - 49.6
     - 355.5
     - 63.3
     - 386.0
     - 
   * - r9
     - 72.6
     - 385.8
     - 72.7
     - 403.0
     - 18.9 at most
   * - r10
     - 52.1
     - 356.1
     - 52.1
     - 373.3
     - 19.0 at most
   * - r11
     - 60.9
     - 367.5
     - 60.9
     - 419.0
     - 16.5 at most
   * - r12
     - 58.0
     - 356.8
     - 58.0
     - 357.3
     - 
   * - r13
     - 57.2
     - 356.7
     - 57.2
     - 356.5
     - 20.8 at most
   * - r14
     - 45.1
     - 347.0
     - 45.1
     - 345.8
     - 
   * - r17
     - 52.7
     - 354.0
     - 52.7
     - 352.1
     - 
   * - r18
     - 51.9
     - 353.8
     - 51.9
     - 352.0
     - 20.9 at most
   * - e5
     - 51.8
     - 353.9
     - 51.8
     - 352.2
     - 20.9 at most
   * - e9
     - 51.8
     - 354.0
     - 51.8
     - 352.2
     - 20.9 at most
   * - n3
     - 65.8
     - 375.8
     - 67.8
     - 381.3
     - 
   * - n4
     - 80.2
     - 409.6
     - 80.2
     - 412.8
     - 
   * - n5
     - 53.0
     - 386.2
     - 53.0
     - 388.5
     - 
   * - n6
     - 150.2
     - 467.8
     - 150.2
     - 470.7
     - 
   * - n7
     - 79.5
     - 402.6
     - 79.5
     - 404.7
     - 
   * - n9
     - 67.9
     - 380.2
     - 67.9
     - 382.5
     - 
   * - n10
     - 82.2
     - 389.2
     - 82.2
     - 386.7
     - 11.1 at most
   * - n13
     - 67.6
     - 374.0
     - 67.6
     - 371.5
     - 15.8 at most
   * - n14
     - 64.1
     - 370.5
     - 64.1
     - 368.0
     - 
   * - n15
     - 122.7
     - 404.8
     - 122.7
     - 403.4
     - 
   * - n16
     - 54.2
     - 360.6
     - 57.3
     - 361.1
     - 15.4 at most
   * - m1
     - 78.4
     - 421.7
     - 86.7
     - 423.7
     - 
   * - m2
     - 79.3
     - 377.6
     - 79.3
     - 376.0
     - 
   * - m2b
     - 68.2
     - 382.2
     - 68.2
     - 380.2
     - 
   * - m3
     - 61.5
     - 363.1
     - 61.5
     - 361.5
     - 
   * - m4
     - 47.8
     - 346.9
     - 47.8
     - 345.2
     - 26.2 at most
   * - m5
     - 48.3
     - 346.4
     - 48.3
     - 344.8
     - 26.2 at most
   * - k1
     - 60.4
     - 366.0
     - 60.4
     - 366.1
     - 30.1 at most
   * - k2
     - 94.1
     - 388.6
     - 94.1
     - 388.6
     - 
   * - k3
     - 75.8
     - 382.1
     - 75.8
     - 382.1
     - 
   * - k4
     - 107.5
     - 412.4
     - 107.5
     - 410.7
     - 
   * - k5
     - 68.8
     - 374.7
     - 68.8
     - 372.9
     - 
   * - k6
     - 56.6
     - 362.3
     - 56.6
     - 360.6
     - 16.1 at most
   * - k7
     - 56.6
     - 362.3
     - 56.6
     - 360.6
     - 16.1 at most
   * - k9
     - 57.4
     - 363.2
     - 57.4
     - 361.4
     - 16.1 at most
   * - k10
     - 54.3
     - 361.5
     - 63.6 (FF)
     - 359.7
     - 
   * - k11
     - 54.3
     - 361.5
     - 54.3
     - 359.7
     - 35.3 at most
   * - k12
     - 54.2
     - 361.5
     - 54.2
     - 359.7
     - 33.4 at most

Run r10 was not run through sign-off by the flow itself; the whole sign-off run s1 read it afterwards. Its own checks: the route check passes (no marker, no unrouted net, no
open supply pin, setup +52.8 ps at the slow corner, hold +8.7 ps at the fast one), the floorplan check passes, the
routed netlist is proven equal to the RTL, and the clock check passes every domain in both modes at both corners
(fast corner: core_clk skew 52.6 ps, scan_clk 56.5 ps). The worst clock pin slew at the typical corner is 44.7 ps.
It has 131,368 cells besides fillers and taps, about 20,600 of them hold buffers.
