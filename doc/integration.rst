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
     - M4 and M6
     - four port bands from the north, each with its lanes in order (rx_data, rx_valid, lane_rst_n and rxclk of each
       lane together) and then the port's pause_quanta and pause_req at the south end of the band
   * - east
     - M4 and M6
     - the m_axis ports, over the whole height
   * - south
     - M5
     - core_clk and core_rst_n at the centre, the test ports west of them and the AHB-Lite ports east of them
   * - north
     -
     - none

The block routes signals on M1 to M7. M8 and M9 carry its power mesh only, and the chip's supply connects to that
mesh. The LEF gives the exact pin positions.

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

There are 32 chains from scan_in[i] to scan_out[i], of about 900 flops and at most 990 each, with a lockup latch
wherever a chain changes clock domain. Each scan flop passes its inverted output to the next, so the tester must
invert the expected data once per flop of a chain. In shift mode the internal resets are held inactive. The reset
synchronizers are not on the chains, and the macros are not scanned. Capture with test_mode high and scan_en low runs
on scan_clk, but it is not a timed mode, so its paths between domains are not constrained. The chain lengths and
orders are in the scan report of each build.

Hand-off views
==============

``make handoff`` builds the views of the routed block into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - dalkeith_ibuf.gds
     - the routed block
   * - LEF
     - dalkeith_ibuf.lef
     - the abstract, with pins, obstructions and the M9 supply pins
   * - Liberty
     - dalkeith_ibuf_slow.lib, dalkeith_ibuf_fast.lib
     - one timing view a corner, written from the functional constraints without their driving cells, so that the
       chip's own drivers are not counted twice
   * - netlist
     - dalkeith_ibuf.v
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF, DEF
     - dalkeith_ibuf.spef, dalkeith_ibuf.def
     - parasitics and the placed and routed design
   * - SDC
     - dalkeith_ibuf_func.sdc, dalkeith_ibuf_shift.sdc
     - the constraints of the functional and shift modes, with a written reason for each crossing exception

Power
=====

The block runs from one supply (VDD, 0.63 V at the slow corner) and one ground (VSS), with its supply pins on the M9
mesh at a pitch of 5.4 um. Its macros draw 62 mW (5 mW per
fakeram7_256x256, 1.5 mW per fakeram7_256x32, 1 mW per fakeregfile_64x64), and the cells' power follows from the
workload's activity. The block is signed off for a static drop of 3% of 0.63 V, 18.9 mV, on each rail, measured from
bumps on a checkerboard of VDD and VSS at a 35 um pitch over the block, with 16 um pads on its M9 straps. The first
VDD bump stands at (24.5, 22.0) um from the block's origin. The chip's bump map must place bumps of each rail at
least this densely over the block, or the drop must be judged again with the chip's map. Drops add across levels,
so the chip's supply path up to the bumps must be budgeted from what the chip keeps beyond the block's share.

Sign-off status
===============

The block is signed off at NUM_CLASSES = 2 on layout r13: the whole sign-off run passed in both modes at SS, TT and
FF, and so did the project's own checks. It has 99,388 synthesized cells, 31,063 flops in 32 scan chains of 959 to
970, and 139,814 placed cells on a core of 324.5 x 214.9 um. The timing views are written from that layout. Paths
that touch the macros rest on the macros' typical-only timing views, so their figures are estimates, and the
static drop holds only for a bump map at least as dense as the one given under Power.
