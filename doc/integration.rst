===============================
dalkeith-ibuf integration notes
===============================

dalkeith-ibuf is delivered as one hard block, ``dalkeith_ibuf``, for the slot between the four SerDes quads on the
west side of the NIC and the host DMA engine on the east. It has four clock domains of its own and a scan shift mode.
These notes give what the chip needs to place, connect, time and test it. Ports and registers are specified in
*dalkeith-ibuf interface*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - The chip must provide
   * - core_clk
     - NIC core PLL
     - 1.41 GHz
     - a clock to the DMA engine balanced with the mean core_clk arrival at the block's registers
   * - rxclk[15:0]
     - SerDes CDR, one per lane
     - 156.25 MHz +-100 ppm
     - each lane's recovered clock with its data. It may stop while lane_rst_n[n] is asserted
   * - hclk
     - fabric
     - 400 MHz
     - a clock balanced with the mean hclk arrival at the slave's registers, or the hclk insertion taken from the
       fabric's budget
   * - scan_clk
     - tester
     - 100 MHz
     - shift mode only

The clocks are asynchronous to each other. Inside the block each domain has a skew of at most 60 ps and an insertion
of at most 380 ps at the slow corner, and scan_clk is held to the same figures over all 18 clock roots in shift mode.

Each clock enters at its own pin and reaches its registers through the block's own tree. The chip must balance its
side of core_clk and hclk against the insertion below, counted from the pin to the register clock pins with the
late derate of the constraints. The figures are from the clock report of layout k12 (runs/k12_clock_tree.txt) on
parasitics that OpenROAD extracts, count the macro clock pins with the registers, and take each lockup latch at its
falling edge, on which it opens.

.. list-table:: Clock insertion of layout k12 (ps)
   :header-rows: 1

   * - Clock
     - Entry pin
     - Earliest, SS
     - Latest, SS
     - Earliest, FF
     - Latest, FF
   * - core_clk
     - south edge, centre, M5
     - 307.3
     - 361.5
     - 198.7
     - 244.7
   * - rxclk[n]
     - west edge, with lane n's data
     - 104.2 (lane 4)
     - 175.0 (lane 15)
     - 61.5 (lane 4)
     - 115.9 (lane 15)
   * - hclk
     - south edge, east of core_clk
     - 107.6
     - 118.1
     - 66.8
     - 70.1
   * - scan_clk (shift mode)
     - south edge, west of core_clk
     - 305.4
     - 359.7
     - 185.9
     - 243.1

The macro clock pins are clocked from branches of their tree, within the spread of its registers, and are counted
above.

Resets
======

The resets are active low and can be asserted at any time. No order between the domains is required, because each
reset is applied and released on its own and the crossings survive a reset on either side.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - core_rst_n
     - asynchronous
     - synchronized inside to core_clk
     - 32 core_clk cycles (22.7 ns) with core_clk running
   * - lane_rst_n[n]
     - asynchronous
     - synchronized inside to rxclk[n]
     - 4 rxclk[n] cycles while rxclk[n] runs
   * - hresetn
     - applied on the next hclk edge
     - on an hclk edge, by the fabric
     - 4 hclk cycles

lane_rst_n[n] should be held while the CDR of lane n is out of lock. A core reset also resets the lane write sides,
so a lane reset is needed only for a lane event. The DMA's stream interface must be reset with core_rst_n, because a
core reset cuts a frame on the stream without TLAST. The derivation of each minimum is given in *dalkeith-ibuf
specification*, section Resets.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
   * - west
     - M4
     - four port bands from the north, each with its lanes in order (rx_data, rx_valid, lane_rst_n and rxclk of each
       lane together) and then the port's pause_quanta and pause_req at the south end of the band
   * - east
     - M4
     - the m_axis ports, over the whole height
   * - south
     - M5
     - core_clk and core_rst_n at the centre, the test ports west of them and the AHB-Lite ports east of them
   * - north
     -
     - none

The floorplan allows side pins on M6 as well, but every pin of layout r18 stands on M4 (1,172 west, 585 east) or,
on the south edge, on M5 (157). The block routes signals on M1 to M7. M8 and M9 carry its power mesh only, and the
chip's supply connects to that mesh. The LEF gives the exact pin positions.

Port timing
===========

The budgets below are the part of the period taken outside the block. Core and hclk budgets count from the mean clock
arrival at the block's registers, so the block's clock insertion does not take from them (DR-16). The lanes count
from the rxclk edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Left inside (setup)
   * - rx_data, rx_valid
     - rxclk[n]
     - valid from 2.9 ns (max) to 0.4 ns (min) after the edge at the pin
     - 6.399 - 2.9 - 0.19 = 3.31 ns
   * - m_axis_tvalid, tdata, tkeep, tlast, tdest, tuser
     - core_clk
     - 320 ps
     - 709 - 320 - 21 = 368 ps
   * - m_axis_tready
     - core_clk
     - 320 ps
     - 368 ps
   * - pause_req, pause_quanta
     - core_clk
     - 250 ps
     - 709 - 250 - 21 = 438 ps
   * - AHB-Lite inputs
     - hclk
     - 1.35 ns
     - 2.5 - 1.35 - 0.075 = 1.08 ns
   * - AHB-Lite outputs
     - hclk
     - 1.25 ns
     - 2.5 - 1.25 - 0.075 = 1.18 ns
   * - all timed ports in shift mode
     - scan_clk
     - 4 ns
     - 10 - 4 - 0.1 = 5.9 ns

The lane hold requirement of 0.4 ns has to cover the lane tree insertion, which the block keeps below 380 ps. Inputs
are timed as driven by a BUFx4_ASAP7_75t_L and outputs as loaded with 5 fF. A stronger load or a longer
wire outside must come out of the outside budget.

Pause and the MAC
=================

pause_req[p] is a level. The MAC of port p must turn it into PAUSE frames with the quanta on pause_quanta, refresh
them while the level stays high, and may send a zero-quanta frame when it falls. The chip must give the MAC's pause
response time, from pause_req rising to the last byte that the link partner sends, because the headroom LIMIT - XOFF
of each lossless class is set from it by the rule in *dalkeith-ibuf specification*, section XOFF, XON and pause. The
reset values cover a response of only about 50 ns with the full lane skew. POOL_LIMIT must then be set by the rule in
the section Shared-pool limit of the same document.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - functional
     - 0
     - 0
     - core_clk, rxclk, hclk
   * - shift
     - 1
     - 1
     - scan_clk on all 18 clock roots

There are 32 chains from scan_in[i] to scan_out[i], 31,029 flops in all, of 959 to 970 flops each (at most 990),
with 17 lockup latches where a chain changes clock domain. Each scan flop passes its inverted output to the next, so
the tester must invert the expected data once per flop of a chain. In shift mode the internal resets are held
inactive. The reset synchronizers are not on the chains, and the macros are not scanned. Capture with test_mode high
and scan_en low runs on scan_clk, but it is not a timed mode, so its paths between domains are not constrained.

Shift is timed at 100 MHz on scan_clk with 100 ps of setup and 8 ps of hold uncertainty. The tester's inputs and
outputs each take 4 ns of the period outside the block, counted from the mean scan_clk arrival at the registers
(186 to 231 ps at FF and 300 to 352 ps at SS on r18, so the mean lies near 210 and 323 ps). Between the chains'
lockup latches the flops are ordered leaf by leaf of the clock tree, so the order is that of the routed netlist's
scan inputs, not of the names. The scan report of each build gives each chain's length, lockup latches and end flops.

Crossings
=========

Every path between the clock domains passes one of the schemes below, and the constraints give each its bound and
reason. A chip-level CDC run can take these as the block's own, with the ports in the domains of the Port timing
table and the resets as asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - rxclk[n]
     - core_clk
     - write pointer of lane n's store (``write_gray``)
     - Gray code, three-stage synchronizer, bounded to 700 ps
   * - core_clk
     - rxclk[n]
     - read pointer of lane n's store (``read_gray``)
     - Gray code, three-stage synchronizer, bounded to 700 ps
   * - rxclk[n]
     - core_clk
     - sync headers of lane n's store
     - written with the pointer that covers them, read four core cycles after it, bounded to two core periods
   * - rxclk[n]
     - core_clk
     - lane reset status, sticky overflow
     - level, two-stage synchronizer
   * - core_clk and rxclk[n]
     - each other
     - overflow clear request and acknowledge
     - four-phase handshake, two-stage synchronizers
   * - hclk and core_clk
     - each other
     - register request and acknowledge, with address, write flag and write data held stable
     - four-phase handshake, two-stage synchronizers, data bounded to one core period
   * - core_rst_n, lane_rst_n[n]
     - their domains
     - reset
     - asynchronous assertion, release through a two-stage synchronizer in each domain


Hand-off views
==============

``make handoff`` builds the views of the routed block into ``build/handoff``, and ``make handoff-check`` reads them
back as an integrator would. Each view comes from the routed layout of the release (r18) and is built again with it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
     - Written by
   * - GDS
     - dalkeith_ibuf.gds
     - all
     - the flow's GDS merge (KLayout)
   * - database
     - dalkeith_ibuf.odb
     - all
     - the router, at the end of the flow
   * - LEF
     - dalkeith_ibuf.lef
     - all
     - flow/handoff.tcl, with the SS model
   * - Liberty, functional
     - dalkeith_ibuf_slow.lib, dalkeith_ibuf_fast.lib
     - SS and FF, func
     - flow/handoff.tcl, one session a corner
   * - Liberty, shift
     - dalkeith_ibuf_shift_slow.lib, dalkeith_ibuf_shift_fast.lib
     - SS and FF, shift
     - flow/handoff.tcl, one session a corner
   * - netlist
     - dalkeith_ibuf.v
     - all
     - the router, with the scan chains stitched
   * - SPEF, DEF
     - dalkeith_ibuf.spef, dalkeith_ibuf.def
     - the flow's extraction
     - the router
   * - SDC
     - dalkeith_ibuf_func_slow.sdc, dalkeith_ibuf_func_fast.sdc, dalkeith_ibuf_shift_slow.sdc,
       dalkeith_ibuf_shift_fast.sdc
     - one a mode and corner
     - scripts/handoff_sdc.tcl

The port budgets count from the mean clock arrival at the block's registers. In the hand-off SDC they are numbers,
resolved on the routed database and its parasitics by scripts/handoff_sdc.tcl. For each clock it takes the register
nearest the mean arrival, as sign-off does, and adds that register's late arrival to late checks and its early
arrival to early checks. A comment above each group names the register and gives both arrivals. Each SDC therefore
belongs to one layout and one corner, and is written again with the other views. It propagates the clocks itself
and reads on its own in OpenSTA, with no other file. Against the netlist and SPEF of layout r13 it gave the same
slack as the sign-off constraints within 2.7 ps at every port that was compared (*Hand-off views of layout r13*).

Each timing model is written from the hand-off SDC of its mode and corner, without its driving cells, with that
corner alone loaded. Its setup and hold arcs include the block's 5% derate, but its clock-to-output arcs do not, so
the chip must derate the block instance as it derates its own cells. At the compared ports the models agree with
flat timing of the netlist and SPEF within 1 ps, except for the hold from haddr[0], where the model is 8.4 ps
pessimistic at SS. Exceptions that name a -to or -through point are not part of the models, and arcs through the
macros rest on their typical-only views.

The shift models time every port that has a budget in shift mode against scan_clk, with test_mode and scan_en held
high, so chip-level shift timing can use them. OpenSTA passes no rising edge through a clock gate whose SE is held
high, so a flat shift run of the netlist in OpenSTA leaves the chains behind clock gates and the egress data ports
untimed. The shift models and sign-off do time them. Capture is not a timed mode.

The abstract blocks M1 to M9 and the threshold implant layers over the whole outline, so the chip routes around the
block and connects to its supply on the M9 straps. It carries no antenna data, because the ASAP7 LEFs have none.

Power
=====

The block runs from one supply (VDD, 0.63 V at the slow corner) and one ground (VSS), with its supply pins on the M9
mesh at a pitch of 5.4 um. Its macros draw 62 mW (5 mW per
fakeram7_256x256, 1.5 mW per fakeram7_256x32, 1 mW per fakeregfile_64x64), and the cells' power follows from the
workload's activity. The block is signed off for a static drop of 3% of 0.63 V, 18.9 mV, on each rail, measured from
bumps on a checkerboard of VDD and VSS at a 35 um pitch over the block, with 16 um pads on its M9 straps. The first
VDD bump stands at (24.5, 22.0) um from the block's origin. The chip's bump map must place bumps of each rail at
least this densely over the block, or the drop must be judged again with the chip's map. At a usual flip-chip
pitch the block would not hold the limit: with a 150 um checkerboard, two bumps of each rail over the block, the
sign-off drop analysis of layout r18 gave 19.3% on VDD and 20.3% on VSS (feed points from ``scripts/bump_map.py --pitch 150
--first 89.5 34.5 --columns 2 --rows 2``, with the power check's 220 mW). The chip must therefore spread its supply
over the block in its upper metal or redistribution layer down to the stated density. Drops add across levels,
so the chip's supply path up to the bumps must be budgeted from what the chip keeps beyond the block's share.

Release 1.1
===========

Release 1.1 changes FRAME_DROPS only (*dalkeith-ibuf interface*, section Registers). Its layout is release 1.0's
routed database with the patch's cells added, so the chip sees the following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 1.1 against release 1.0
   * - outline, pins, pin layers, abstract
     - unchanged. ``make handoff`` compares the two abstracts (scripts/lef_compare.py): the same size (328.86 by
       219.24 um) and class, all 1,916 pins with their 2,034 shapes equal, and the same 13 obstruction shapes
   * - Liberty models, netlist, SPEF, DEF, GDS, database
     - new, from the ECO layout, in build/handoff-eco1 (``make handoff HANDOFF_ECO=eco1``) with the same names, and
       held to flat timing of that layout by ``make handoff-check`` as release 1.0's are
   * - clock insertion and skew
     - within 0.2 ps of the table above at SS, with 24 more registers on core_clk
   * - scan
     - 31,053 flops in the same 32 chains, 959 to 982 flops a chain, with the same 17 lockup latches. The new flops
       sit in chains 12, 13, 14, 15, 18, 21 and 22, and the tester's patterns must be written again from the new
       netlist
   * - power and drop
     - 220.4 mW on the workload against 220.2, and a static drop of 2.12% on the worse rail, with the same bump
       map
   * - registers
     - FRAME_DROPS counts packer losses and frames with no bytes. A driver that reconciles the MAC's received
       frames with the delivered ones and FRAME_DROPS should clear FRAME_DROPS after a port aligns again

Release 1.2
===========

Release 1.2 changes the packers' refusal handling only (*dalkeith-ibuf specification*, section Refusal protocol).
Its layout is release 1.1's routed database with the second patch's cells added, so the chip sees the following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 1.2 against release 1.1
   * - outline, pins, pin layers, abstract
     - unchanged. ``make handoff`` compares the abstract with release 1.0's (scripts/lef_compare.py): the same size
       (328.86 by 219.24 um) and class, all 1,916 pins with their 2,034 shapes equal, and the same 13 obstruction
       shapes
   * - Liberty models, netlist, SPEF, DEF, GDS, database
     - new, from layout e9, in build/handoff-eco2 with the same names, each corner's model written in a session of
       its own, and held to flat timing of that layout by ``make handoff-check``
   * - clock insertion and skew
     - within 0.1 ps of release 1.1 at SS (core_clk skew 51.8 ps, latest arrival 354.0 ps), with 16 registers added
       to core_clk leaves and 12 removed
   * - scan
     - 31,057 flops in the same 32 chains, 959 to 986 flops a chain, with the same 17 lockup latches. The tester's
       patterns must be written again from the new netlist
   * - power and drop
     - 220.1 mW on the workload against 220.4 (the bench's workload changed with the release), and a static drop
       of 2.12% on the worse rail, with the same bump map
   * - registers and behaviour
     - no register changes. FRAME_DROPS steps by two at most in a cycle, and no frame is lost uncounted when a
       refusal reaches a packer late

Release 2.2
===========

Release 2.2 is a new build of release 2.1's design with the marker lock's search mended. It is layout k12, signed
off by the whole run w10 and released by the release run s10 (section Sign-off status). The chip sees the
following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 2.2 against release 2.1
   * - outline, pins, pin layers, abstract
     - unchanged: ``make handoff`` finds the same size (328.86 by 219.24 um) and all 1,916 pins with their 2,034
       shapes equal to release 1.0's pin list
   * - Liberty models, netlist, SPEF, DEF, GDS, database
     - new, from layout k12, in build/handoff with the same names
   * - clock insertion and skew
     - core_clk between 307.3 and 361.5 ps at SS (198.7 and 244.7 at FF), 54.2 ps of skew, macros included;
       scan_clk between 305.4 and 359.7 ps at SS with the lockup latches at their falling edge. The lane clocks
       reach theirs within 175.0 ps and hclk within 118.1 ps at SS, about 25 ps later than in release 2.1, since
       each clock mux now stands beside its pin. The chip must balance core_clk and hclk against the figures of
       section Clocks
   * - scan
     - 31,125 flops in 32 chains of 962 to 973 flops, with the same 17 lockup latches, in a new order. The
       tester's patterns must be written again from the new netlist
   * - power and drop
     - 109.2 mW on the workload against 109.1 mW, and a static drop of 1.39% on the worse rail, with
       the same bump map
   * - registers and behaviour
     - no register changes. A searching lane no longer locks on two markers that are not MARKER_SPACING apart
       after MARKER_SPACING is lowered

Release 2.1
===========

Release 2.1 is a new build of release 2.0's design with four faults of its RTL mended and the macro clock pins held
within their clock domains. It is layout m5, released by the release run s9 (section Sign-off status). The chip
sees the following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 2.1 against release 2.0
   * - outline, pins, pin layers, abstract
     - unchanged: ``make handoff`` finds the same size (328.86 by 219.24 um) and all 1,916 pins with their 2,034
       shapes equal to release 1.0's pin list
   * - Liberty models, netlist, SPEF, DEF, GDS, database
     - new, from layout m5, in build/handoff with the same names
   * - clock insertion and skew
     - counted over all clock pins, the macros' included: core_clk between 298.1 and 346.4 ps at SS (193.2 and 233.6
       at FF), 48.3 ps of skew; scan_clk between 296.5 and 344.8 ps at SS. The lane clocks reach theirs within
       151.5 ps and hclk within 105.5 ps at SS. Release 2.0 clocked the bank macros up to 415.3 ps, 55 ps after its
       latest register, which its clock check did not count. The chip must balance core_clk against the figures of
       section Clocks
   * - macros
     - each macro clock gate is eight-fold, and each macro clock pin on core_clk is clocked 10 ps before the tree's
       median register arrival, within the tree's spread
   * - scan
     - 31,125 flops in 32 chains of 962 to 973 flops, with the same 17 lockup latches, in a new order. The
       tester's patterns must be written again from the new netlist
   * - power and drop
     - 109.1 mW on the workload against 108.0 mW, and a static drop of 1.69% on the worse rail, with the same
       bump map
   * - registers and behaviour
     - LANE_OVERFLOW reads 0 for a lane in reset. A lowered MARKER_SPACING takes effect at once on a locked lane. A
       marker period at which a lane presents no marker ends the port's alignment. An access is handed to the core
       with the address and data that were launched, or not at all, wherever hresetn is asserted

Release 2.0
===========

Release 2.0 is a new build of release 1.2's function at release 1.0's outline and pins, with clock gates on the
macros and on wide enable registers, a swap to higher thresholds after routing and spare cells. It is layout n16,
released by the release run s8 (section Sign-off status). The chip sees the following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 2.0 against release 1.2
   * - outline, pins, pin layers, abstract
     - unchanged. The floorplan places every pin as release 1.0's abstract has it, and ``make handoff`` compares
       the abstract with release 1.0's pin list (scripts/lef_compare.py): the same size (328.86 by 219.24 um) and
       class, all 1,916 pins with their 2,034 shapes equal. The obstructions (15 shapes) follow the routing
   * - Liberty models, netlist, SPEF, DEF, GDS, database
     - new, from layout n16, in build/handoff with the same names
   * - clock insertion and skew
     - core_clk reaches its registers between 306.4 and 360.6 ps at SS (200.0 and 240.3 at FF), 54.2 ps of skew
       against the block's limit of 60 ps; scan_clk between 303.9 and 361.1 ps at SS. The lane clocks reach theirs
       within 154.3 ps and hclk within 103.4 ps at SS. The chip must balance core_clk against these figures
   * - macros
     - each macro clock pin on core_clk is behind a clock gate that passes only the edges at which the macro acts.
       The gates pass every edge in shift mode
   * - scan
     - 31,057 flops in 32 chains of 956 to 971 flops, with the same 17 lockup latches, in a new order. Every
       register holds its true value, so each flop still inverts its data once, as the Test section says. The
       tester's patterns must be written again from the new netlist, whose scan report gives each chain's length,
       lockup latches and end flops
   * - power and drop
     - 108.0 mW on the workload against 220.1 mW, and a static drop of 1.42% on the worse rail, with the same
       bump map
   * - registers and behaviour
     - unchanged

Spare cells
-----------

79 clusters of 15 cells stand about 20 um apart over the standard-cell area, clear of the macros, their pin strips
and the bank channels. Each holds two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1, XOR2x1, two INVx2,
BUFx2 and a DFFHQNx1, all LVT, with a TIELOx1 and a TIEHIx1. Every input, the flop's clock and data included, is on
the cluster's tie-low net spare_<row>_<column>_low, the outputs are open, and the TIEHI drives nothing. The cells
are named spare_<row>_<column>_<kind>_<n>, are fixed, and are kept through repair and routing; the gates and ties
are dont_touch. A metal-only fix takes a cell's inputs off the tie net and its output onto the net that it drives.
The spare flop is on no scan chain and no clock tree, so a fix that uses it must give it a clock and accept it as
unscanned.

The table below is generated by scripts/spare_list.py from layout n16's DEF (the same as n13's). x and y are the cluster's centre from
the block's origin.

=======  ======  ======  ====  =====  =====  ===  ======  ===  =====  ====  =====  =====  =====  ====  =====
cluster  x (um)  y (um)  AO22  AOI21  AOI22  BUF  DFFHQN  INV  NAND2  NOR2  OAI21  TIEHI  TIELO  XOR2  cells
=======  ======  ======  ====  =====  =====  ===  ======  ===  =====  ====  =====  =====  =====  ====  =====
0_3      74.44   19.71   1     1      1      1    1       2    2      2     1      1      1      1     15
0_4      94.42   19.71   1     1      1      1    1       2    2      2     1      1      1      1     15
0_9      194.43  19.71   1     1      1      1    1       2    2      2     1      1      1      1     15
0_14     294.44  19.71   1     1      1      1    1       2    2      2     1      1      1      1     15
0_15     314.42  19.71   1     1      1      1    1       2    2      2     1      1      1      1     15
1_0      14.45   42.39   1     1      1      1    1       2    2      2     1      1      1      1     15
1_1      34.42   42.39   1     1      1      1    1       2    2      2     1      1      1      1     15
1_2      54.41   42.39   1     1      1      1    1       2    2      2     1      1      1      1     15
1_3      74.44   39.69   1     1      1      1    1       2    2      2     1      1      1      1     15
1_4      94.42   39.69   1     1      1      1    1       2    2      2     1      1      1      1     15
1_9      194.43  39.69   1     1      1      1    1       2    2      2     1      1      1      1     15
1_14     294.44  39.69   1     1      1      1    1       2    2      2     1      1      1      1     15
1_15     314.42  39.69   1     1      1      1    1       2    2      2     1      1      1      1     15
2_0      14.45   59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
2_1      34.42   59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
2_2      54.41   59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
2_3      74.44   59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
2_4      94.42   59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
2_15     314.42  59.67   1     1      1      1    1       2    2      2     1      1      1      1     15
3_3      74.44   79.65   1     1      1      1    1       2    2      2     1      1      1      1     15
3_4      94.42   79.65   1     1      1      1    1       2    2      2     1      1      1      1     15
3_15     314.42  79.65   1     1      1      1    1       2    2      2     1      1      1      1     15
4_0      14.45   99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_1      34.42   99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_2      54.41   99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_3      74.44   99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_4      94.42   99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_5      114.45  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_6      134.43  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_7      154.41  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_8      174.45  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_9      194.43  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_10     214.41  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_11     234.44  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_12     254.42  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_13     274.46  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_14     294.44  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
4_15     314.42  99.63   1     1      1      1    1       2    2      2     1      1      1      1     15
5_0      14.45   119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_1      34.42   119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_2      54.41   119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_3      74.44   119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_4      94.42   119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_5      114.45  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_6      134.43  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_7      154.41  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_8      174.45  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_9      194.43  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_10     214.41  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_11     234.44  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_12     254.42  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_13     274.46  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_14     294.44  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
5_15     314.42  119.61  1     1      1      1    1       2    2      2     1      1      1      1     15
6_3      74.44   139.59  1     1      1      1    1       2    2      2     1      1      1      1     15
6_4      94.42   139.59  1     1      1      1    1       2    2      2     1      1      1      1     15
6_15     314.42  139.59  1     1      1      1    1       2    2      2     1      1      1      1     15
7_0      14.45   159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
7_1      34.42   159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
7_2      54.41   159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
7_3      74.44   159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
7_4      94.42   159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
7_15     314.42  159.57  1     1      1      1    1       2    2      2     1      1      1      1     15
8_0      14.45   173.61  1     1      1      1    1       2    2      2     1      1      1      1     15
8_1      34.42   173.61  1     1      1      1    1       2    2      2     1      1      1      1     15
8_2      54.41   173.61  1     1      1      1    1       2    2      2     1      1      1      1     15
8_3      74.44   179.55  1     1      1      1    1       2    2      2     1      1      1      1     15
8_4      94.42   179.55  1     1      1      1    1       2    2      2     1      1      1      1     15
8_9      194.43  179.55  1     1      1      1    1       2    2      2     1      1      1      1     15
8_14     294.44  179.55  1     1      1      1    1       2    2      2     1      1      1      1     15
8_15     314.42  179.55  1     1      1      1    1       2    2      2     1      1      1      1     15
9_0      14.45   204.39  1     1      1      1    1       2    2      2     1      1      1      1     15
9_1      34.42   204.39  1     1      1      1    1       2    2      2     1      1      1      1     15
9_2      54.41   204.39  1     1      1      1    1       2    2      2     1      1      1      1     15
9_3      74.44   199.53  1     1      1      1    1       2    2      2     1      1      1      1     15
9_4      94.42   199.53  1     1      1      1    1       2    2      2     1      1      1      1     15
9_9      194.43  199.53  1     1      1      1    1       2    2      2     1      1      1      1     15
9_14     294.44  199.53  1     1      1      1    1       2    2      2     1      1      1      1     15
9_15     314.42  199.53  1     1      1      1    1       2    2      2     1      1      1      1     15
total                    79    79     79     79   79      158  158    158   79     79     79     79    1185
=======  ======  ======  ====  =====  =====  ===  ======  ===  =====  ====  =====  =====  =====  ====  =====

Sign-off status
===============

Release 2.2's build is layout k12. The whole sign-off run w10 on a clean clone of commit 218a467 passed in both
modes at SS, TT and FF with nothing open, the release's targets included, and so did the project's own checks; the
release run s10 on the release commit ceccb6c passed with the release bars and the figures within that run's
record. It has 90,495 synthesized cells, 31,125 scan flops and 115,799 placed cells, 10,495
of them hold buffers and 1,185 spare cells. The earlier layout k11 failed its whole run w9 on one lockup latch's
clock pin slew.
Its views are built by ``make handoff`` into build/handoff.

Release 2.1 is layout m5. The whole sign-off run w6 on a clean clone of commit 76547d9 passed in both modes at SS,
TT and FF with nothing open, the release's targets included, and so did the project's own checks; the release run
s9 on the release commit 3a3e9ce passed with the release bars and the figures within that run's record. It has 91,629 synthesized cells, 31,125 scan flops and 113,229 placed cells, 7,601 of them hold
buffers and 1,185 spare cells. Its views are built by ``make handoff`` into build/handoff.

Release 2.0 is layout n16. The release run s8 on commit 938fc94 passed in both modes at SS, TT and FF with
nothing open, the release's targets included, and so did the project's own checks; its bench has two more phases in
the race run than release 1.2's (the release run s7 on commit 19e68c8, with release 1.2's bench, had failed on the
mutant bar alone). It has
90,171 synthesized cells, 31,057 scan flops and 113,619 placed cells, 9,674 of them hold buffers and 1,185 spare
cells. Its views are built by ``make handoff`` into build/handoff.

Release 1.2 is layout e9, layout e5 with the cells of the second ECO. The release run s5 on commit 336fb82 passed in both modes at SS, TT and FF
with nothing open, the frozen table and the ECO's targets included, and so did the project's own checks. It has
99,626 synthesized cells, 31,057 scan flops and 126,967 placed cells. Its views are in
build/handoff-eco2.

Release 1.1 is layout e5, layout r18 with the cells of the ECO. The release run s4 on commit 4727db7 passed in
both modes at SS, TT and FF with nothing open, the frozen table and the ECO's targets included, and so did the
project's own checks. It has 99,438 synthesized cells, 31,053 scan flops and 126,180 placed cells. Its views are in
build/handoff-eco1.

Release 1.0 is layout r18 at NUM_CLASSES = 2. The release run s3 on commit 81a55ad passed in both modes at SS, TT
and FF with nothing open, and so did the project's own checks. It has 99,388 synthesized cells, 31,029 scan flops in
32 chains of 959 to 970, and 125,384 placed cells on a core of 324.5 x 214.9 um, 13,319 of them hold buffers. The
timing views are written from that layout. Paths that touch the macros rest on the macros' typical-only timing
views, so their figures are estimates, and the static drop holds only for a bump map at least as dense as the one
given under Power.
