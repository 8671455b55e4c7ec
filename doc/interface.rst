=======================
dalkeith-ibuf interface
=======================

``dalkeith_ibuf`` meets the rest of the NIC at four interfaces: the sixteen 40GBASE-R receive lanes from the SerDes,
the AXI4-Stream to the DMA engine, the pause outputs to the transmit MACs and the AHB-Lite register slave. N stands
for NUM_CLASSES, and a cycle is a core_clk cycle unless another clock is named. Port budgets are the share of the
period taken outside the block. Core and hclk budgets count from the mean clock arrival at the block's registers, and
lane budgets from the rxclk edge at the pin.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - core_clk
     - in
     - 1
     -
     -
     - core clock, 1.41 GHz
   * - core_rst_n
     - in
     - 1
     - async
     -
     - core reset, active low, also resets the lane write sides
   * - rxclk
     - in
     - 16
     -
     -
     - recovered clock of lane n in bit n, 156.25 MHz
   * - lane_rst_n
     - in
     - 16
     - async
     -
     - reset of lane n, active low
   * - rx_data
     - in
     - 1056
     - rxclk[n]
     - valid 0.4 to 2.9 ns after the edge
     - block of lane n in bits 66n+65 to 66n
   * - rx_valid
     - in
     - 16
     - rxclk[n]
     - valid 0.4 to 2.9 ns after the edge
     - lane n delivers a block on this edge
   * - pause_req
     - out
     - 4
     - core_clk
     - 250 ps
     - pause request of port p in bit p, a level
   * - pause_quanta
     - out
     - 64
     - core_clk
     - 250 ps
     - PAUSE_QUANTA of port p in bits 16p+15 to 16p
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - 320 ps
     - beat valid
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - 320 ps
     - the DMA takes the beat
   * - m_axis_tdata
     - out
     - 512
     - core_clk
     - 320 ps
     - byte k of the cell in bits 8k+7 to 8k
   * - m_axis_tkeep
     - out
     - 64
     - core_clk
     - 320 ps
     - bit k set when byte k is part of the frame
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - 320 ps
     - last beat of the frame
   * - m_axis_tdest
     - out
     - 5
     - core_clk
     - 320 ps
     - port in bits 4:3, class in bits 2:0
   * - m_axis_tuser
     - out
     - 1
     - core_clk
     - 320 ps
     - with TLAST, 1 when the frame is in error, else 0
   * - hclk
     - in
     - 1
     -
     -
     - AHB clock, 400 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - 1.35 ns
     - AHB reset, active low, released on an hclk edge
   * - hsel, htrans, hwrite, hsize, haddr, hwdata, hready
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - hclk
     - 1.35 ns
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - 1.25 ns
     - AHB-Lite slave outputs
   * - scan_clk
     - in
     - 1
     -
     -
     - shift clock, 100 MHz, shift mode only
   * - test_mode
     - in
     - 1
     - static
     -
     - 1 switches the clock roots to scan_clk and holds the resets inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - 4 ns
     - 1 shifts the chains
   * - scan_in, scan_out
     - in, out
     - 32, 32
     - scan_clk
     - 4 ns
     - chain inputs and outputs, scan_out is 0 until the chains are stitched

In shift mode each timed port has 4 ns outside on scan_clk. Inputs are taken as driven by a BUFx4_ASAP7_75t_L and
outputs as loaded with 5 fF.

Lane input
==========

Each lane delivers the 66-bit blocks of one physical lane after block lock, still scrambled and with the alignment
markers in place. A block is taken on each rxclk[n] edge with rx_valid[n] high.

.. list-table:: Block of lane n
   :header-rows: 1

   * - Bits of rx_data
     - Content
   * - 66n+1 to 66n
     - sync header, {bit 1, bit 0}. 2'b10 is a data block (transmitted 0 then 1), 2'b01 a control block, 2'b00 and
       2'b11 are invalid
   * - 66n+65 to 66n+2
     - payload bits 0 to 63, bit 0 transmitted first. Payload byte k is bits 8k+7 to 8k

The transmitter distributes the port's blocks round-robin to PCS lanes 0 to 3 after scrambling, and inserts an
alignment marker on each PCS lane at the same block position once in MARKER_SPACING blocks, the marker counted.
Markers are not scrambled and are removed before descrambling.

.. list-table:: Alignment markers (payload bytes 0 to 2, sync header 2'b01)
   :header-rows: 1

   * - PCS lane
     - M0, M1, M2
   * - 0
     - 0x90, 0x76, 0x47
   * - 1
     - 0xF0, 0xC4, 0xE6
   * - 2
     - 0xC5, 0x65, 0x9B
   * - 3
     - 0xA2, 0x79, 0x3D

Bytes 4 to 6 must be the inverse of bytes 0 to 2. Bytes 3 and 7 (BIP3 and BIP7) are not checked and may hold any
value.

After descrambling (x^58 + x^39 + 1 over the payload bits in transmit order), control block types are read from
payload byte 0.

.. list-table:: Control blocks
   :header-rows: 1

   * - Type
     - In a frame
     - Outside a frame
   * - 0x78 start
     - ends the frame with error, then starts a new one
     - starts a frame, whose data begins with the next block. Bytes 1 to 7 are not checked
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF terminate
     - ends the frame with 0, 1, ... 7 data bytes in payload bytes 1 to 7
     - ignored
   * - 0x1E with all control codes 0x00
     - ends the frame with error
     - idle, ignored
   * - 0x1E with another control code, 0x4B, any other type, an invalid sync header
     - ends the frame with error
     - ignored

A frame runs from the destination address through the FCS. Its FCS is good when the CRC-32 (reflected, initial value
0xFFFFFFFF) over all its bytes leaves the residue 0xC704DD7B.

AXI4-Stream output
==================

Each committed frame leaves as one beat per cell, in order, with no beat of another frame between its first and last
beat. Egress reads at most one cell every two cycles, so m_axis_tvalid falls between the beats of a frame unless
TREADY has been low and the skid entries hold beats. A beat, once valid, holds all its signals stable until the cycle
in which m_axis_tready is high.

.. list-table:: Beat
   :header-rows: 1

   * - Signal
     - Value
   * - m_axis_tdata
     - the cell, frame byte 64i+k of beat i in bits 8k+7 to 8k, the FCS included
   * - m_axis_tkeep
     - all ones on each beat but the last. On the last, bit k is set for k below the cell's byte count (1 to 64).
       Bytes whose bit is clear carry no meaning
   * - m_axis_tlast
     - 1 on the last beat of the frame
   * - m_axis_tdest
     - {port[1:0], class[2:0]} of the frame, the same on each beat
   * - m_axis_tuser
     - 0 on each beat but the last. On the last, 1 when the frame had a bad FCS, was a runt or a giant, was cut by
       a decode error, loss of alignment, its class limit or the lack of a free cell

A giant leaves with the cells stored up to the word in which its length passed MAX_FRAME, at most 24, as given in
*dalkeith-ibuf specification*, section Decode and framing. A frame cut at a lossless limit leaves with the cells
stored before the refusal. A lossy frame refused on its first cell
never appears. A frame cut by a loss of alignment leaves with TUSER, and its last words and its class are free,
because the blocks that the port reads before it finds the loss need not be the link's.

Egress serves ports by round-robin among those with a queue that can be picked, and within the chosen port the classes
whose queue can be picked by round-robin, one whole frame a turn. A queue can be picked while it is non-empty and does
not wait for the dequeue of its previous frame's last cell. The latency bound, its form at the pins, the rate of a
single queue and the wait under load are given in *dalkeith-ibuf specification*, section Egress and latency.

Pause outputs
=============

pause_req[p] is high while any lossless class of port p is in XOFF state. A class enters XOFF when its count reaches
XOFF and leaves it when its count falls to XON. Its timing is given in *dalkeith-ibuf specification*, section XOFF,
XON and pause. pause_quanta carries each port's PAUSE_QUANTA register and changes only when that register is written.
During a core reset pause_req is 0 and each field of pause_quanta is 0xFFFF.

AHB-Lite slave
==============

The slave takes NONSEQ and SEQ transfers with hsel and hready high. IDLE and BUSY transfers get a zero-wait OKAY. Only
word accesses are legal (hsize 3'b010, haddr[1:0] 2'b00). Any other NONSEQ or SEQ transfer gets a two-cycle ERROR
(hreadyout low and hresp high, then both high) and has no effect.

A legal access has at least five wait states, because it crosses to core_clk and back. With an idle handshake it
has between 5 and 7, depending on the phase of the clocks. An access that starts within four hclk cycles of the end
of the previous one can wait up to 3 more, while the previous handshake closes. Read data is valid in the cycle in
which hreadyout rises. hrdata keeps its last read value otherwise. A write takes effect 3 cycles after the core sees
the request, before hreadyout rises.

Unmapped addresses read 0, and writes to them are ignored, with OKAY. Writes to read-only fields are ignored.

During hresetn, hreadyout is high and hresp is OKAY. The slave sees a core reset 2 to 3 hclk cycles after
core_rst_n falls, and until 2 core_clk cycles and 2 to 3 hclk cycles after it rises, at most 4 hclk cycles. While it
sees the reset each legal access gets the two-cycle ERROR and has no effect. An access launched before the slave
saw the reset ends with ERROR, or with OKAY when its acknowledge reached hclk first.

Registers
=========

Registers are 32-bit words at haddr[11:0]. The per-port block of port p starts at 0x100 + 0x20p, and the per-class
block of class c of port p at 0x400 + 0x20q with q = 8p + c. The blocks of classes c >= N read 0 and ignore writes.
The registers are reset by core_rst_n only. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x000
     - ID
     - [31:16] 0x1B0F, [15:8] N, [7:0] 0x01
     -
     - RO
     - block identity, class count and version, 0x1B0F0201 at N = 2
   * - 0x004
     - MARKER_SPACING
     - [15:0]
     - 16384
     - RW
     - alignment marker spacing in blocks, the marker counted. A value below 128 is stored as 128
   * - 0x008
     - MAX_FRAME
     - [10:0]
     - 1522
     - RW
     - longest good frame in bytes. A value above 1536 is stored as 1536
   * - 0x00C
     - POOL_LIMIT
     - [10:0]
     - 540
     - RW
     - shared-pool limit in cells for lossy classes above their guarantee
   * - 0x010
     - LANE_LOCK
     - [15:0]
     - 0
     - RO
     - bit n set while lane n has marker lock
   * - 0x014
     - PORT_STATUS
     - [3:0] aligned, [7:4] pause_req, [11:8] skew error
     - 0
     - RO, W1C on [11:8]
     - per port, bit p of each field. The skew error bits are sticky
   * - 0x018
     - LANE_OVERFLOW
     - [15:0]
     - 0
     - RO, W1C
     - bit n set when lane n's store was full and a block was lost. Sticky, and 0 while lane n is in reset
   * - 0x01C
     - POOL_COUNT
     - [10:0]
     - 0
     - RO
     - cells held by lossy classes
   * - 0x020
     - FREE_COUNT
     - [10:0]
     - 1024
     - RO
     - free cells, up to one parked cell per bank included
   * - 0x100 + 0x20p
     - PORT_QUOTA
     - [10:0]
     - 512
     - RW
     - cells that the port may hold before its lossy classes above their guarantee are refused
   * - 0x104 + 0x20p
     - LOSSLESS_MASK
     - [N-1:0]
     - 1 << (N-1), 0x2 at N = 2
     - RW
     - bit c set makes class c lossless
   * - 0x108 + 0x20p
     - DEFAULT_CLASS
     - [2:0]
     - 0
     - RW
     - class of untagged frames. A value of N or more is stored as N-1
   * - 0x10C + 0x20p
     - PCP_MAP
     - [3k+2:3k] for k = 0 to 7
     - PCP k to class kN/8, rounded down, 0x249000 at N = 2
     - RW
     - class of a tagged frame with priority k. An entry of N or more is stored as N-1
   * - 0x110 + 0x20p
     - PAUSE_QUANTA
     - [15:0]
     - 0xFFFF
     - RW
     - driven on pause_quanta[16p+15:16p]
   * - 0x114 + 0x20p
     - PORT_COUNT
     - [10:0]
     - 0
     - RO
     - cells held by the port. A cell leaves the count at its dequeue, up to four beats before the DMA takes it
   * - 0x118 + 0x20p
     - FRAME_DROPS
     - [31:0]
     - 0
     - RO, any write clears
     - frames of the port that do not leave the block whole, saturating
   * - 0x400 + 0x20q
     - XOFF
     - [10:0]
     - 64
     - RW
     - count at which a lossless class enters XOFF
   * - 0x404 + 0x20q
     - XON
     - [10:0]
     - 32
     - RW
     - count at which it leaves XOFF
   * - 0x408 + 0x20q
     - GUARANTEE
     - [10:0]
     - 0
     - RW
     - cells a lossy class is always admitted below
   * - 0x40C + 0x20q
     - LIMIT
     - [10:0]
     - 96
     - RW
     - count at which a lossless class refuses cells
   * - 0x410 + 0x20q
     - CLASS_COUNT
     - [10:0]
     - 0
     - RO
     - cells held by the class, counted as PORT_COUNT is
   * - 0x414 + 0x20q
     - CLASS_DROPS
     - [31:0]
     - 0
     - RO, any write clears
     - frames of the class refused or cut by admission, saturating

A read returns the stored value, so a clamped write reads back clamped. Bits above a field are dropped before the
clamp, so 0x800 written to MAX_FRAME stores 0 and 0x10000 written to MARKER_SPACING stores 128. XOFF, XON and LIMIT
act only on lossless classes and GUARANTEE only on lossy ones, but all fields can be written and read whatever the
class kind. The block does not check that thresholds are consistent. POOL_LIMIT must satisfy the rule in
*dalkeith-ibuf specification*, section Shared-pool limit, or a lossless class can find no free cell below its limit.

FRAME_DROPS counts, exactly once, each frame of the port that arrives with a start and does not leave the block
whole. A frame that admission or the packer cuts after some of its cells were admitted also leaves, truncated and
with TUSER set, so the frames received by the port's MAC equal the frames delivered on the stream plus FRAME_DROPS,
less the frames cut in that way.

.. list-table:: Frame losses
   :header-rows: 1

   * - Loss
     - FRAME_DROPS
     - CLASS_DROPS
     - Counted at the end of
   * - a lossy frame refused on its first cell
     - 1
     - 1
     - the cycle in which frame_refused reaches the packer, at the earliest the third cycle after the cell's grant
   * - a lossless frame cut at its LIMIT
     - 1
     - 1
     - the same cycle, for the first refused cell
   * - a frame that the packer cuts, because its three cell registers are busy when the frame needs another cell
     - 1
     - 0
     - the cycle after the one in which a refusal of the cut frame's last cell would reach the packer. If admission
       refuses that cell, the frame counts as refused instead
   * - a frame that the packer drops whole, because its three cell registers are busy when its first word arrives
     - 1
     - 0
     - the core cycle after the one in which the packer takes the first word
   * - a frame with no bytes (a start followed at once by a terminate block with no data, or by an error block)
     - 1
     - 0
     - the same cycle as a whole drop, whatever the room in the packer

CLASS_DROPS counts only the decisions of its class's thresholds. A packer loss comes from the write bus waiting for a
free cell, which is a matter of the port, and a frame that is dropped at its first word has no class yet, because the
classifier reads bytes 12 to 14. A packer loss is counted whatever errors the frame carries, because the packer
decides before the frame's end. Frames with FCS, length, decode or alignment errors that leave the block are delivered
with TUSER and are not counted. A giant that ends on its held cell at MAX_FRAME leaves as a giant and is not counted,
even when the packer had no register for its next word.

Around a loss of alignment this balance can fail by a few frames. The descrambler keeps its history across the
loss and starts from zero after a core reset, so the first block after every alignment, the first after a reset
included, can decode as a start. The frame that it opens is delivered with TUSER, or, when it has no bytes, counted in
FRAME_DROPS, although the link partner never sent it. A host that reconciles the counts should clear FRAME_DROPS after
the port reports alignment again.

A refusal can reach the packer late while the write bus waits for a free cell. From release 1.2 the packer holds a
frame's first cell until admission has decided every earlier cell of its port, so the refusal always meets the
frame that it refuses, and a frame that places no cell takes no identity (*dalkeith-ibuf specification*, section
Refusal protocol). Releases 1.0 and 1.1 could take a late refusal for the port's next frame, remove the wrong cell
when the refused cell was granted in the cycle of its refusal, or match it to a later frame of the same 2-bit
identity after three frames that placed no cell. In each case a frame was lost without being counted, and in the
first the next frame's admitted first cell was never freed (*dalkeith-ibuf design review*, DR-21 to DR-23).

Release 1.0 counted only the first two rows. Frames that a packer cut or dropped, and frames with no bytes, were
counted in no register.

Concurrent events
=================

.. list-table::
   :header-rows: 1

   * - Events that meet
     - Outcome
   * - a threshold or configuration write and traffic that uses it
     - an event that reaches the update pipeline in the cycle that the write takes effect, or in the next, may use
       either value. Later events use the new value. No count is changed by the write
   * - a MAX_FRAME write and a frame that arrives
     - the frame is judged against the value in force at its first word. A frame whose first word reaches the
       classifier in the cycle that the write takes effect, or in the next, may use either value
   * - a drop counter clear and a drop counted in the same cycle
     - clear, then count. The counter reads 1, or for FRAME_DROPS the number of the port's losses counted in that
       cycle
   * - losses of one port counted in the same cycle (a refusal, a packer cut of an earlier frame, and a whole drop or
       a frame with no bytes)
     - FRAME_DROPS counts each of them, up to three in one cycle in release 1.1. From release 1.2 a refusal and a
       packer cut of one port never fall in one cycle, so the step is at most two
   * - a drop counter at 0xFFFFFFFF and a new drop
     - the counter stays at 0xFFFFFFFF
   * - a W1C of a skew error bit and a new skew error of that port in the same cycle
     - the bit stays set
   * - a W1C of LANE_OVERFLOW and a new overflow on that lane
     - an overflow in the rxclk cycle that the clear arrives, or later, sets the bit again. The clear crosses to
       rxclk[n] and back, so a read may still return 1 until 30 ns after the W1C access completes. While rxclk[n]
       is stopped the clear waits
   * - a status read and a status change in the same cycle
     - order free. The read returns the value before or after the change
   * - two ports finishing frames in the same cycle
     - the cell writes are granted in round-robin order from the port after the last one granted, and each frame is
       committed when its last cell is written. The frames are in different queues, so their order at egress is set by
       the egress round-robin
   * - a commit and a dequeue on one queue in one cycle
     - the commit goes first, because enqueues have priority. When the dequeue takes the queue's last cell, the new
       frame's link is forwarded to it, the queue does not run empty and the new frame follows the current one
   * - a lossy first cell and a dequeue that would bring the pool below its limit, in the same cycle
     - the enqueue is decided first against the count before the dequeue
   * - an AHB access during a core reset
     - two-cycle ERROR, no effect
   * - an AHB access in the first cycle after a core reset ends
     - ERROR while the slave still sees the reset, at most 4 hclk cycles after core_rst_n rises, then served
       normally
   * - an AHB access in the first cycle after hresetn rises
     - served normally. An access that was in flight when hresetn was asserted is completed by the core, or not at
       all, with the address and data that were launched
   * - a core reset during an AHB access
     - the access ends with the two-cycle ERROR, or with OKAY when its acknowledge reached hclk before the slave saw
       the reset. A write may have reached its register, which the reset then returns to its reset value
   * - a lane reset during a frame
     - the frame ends with the error flag and leaves with TUSER set
   * - a core reset during a frame on the stream
     - m_axis_tvalid falls without TLAST, and the DMA's stream interface is reset at the same time
