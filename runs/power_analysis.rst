============================
Power and cells of layout e9
============================

Layout e9, release 1.2, draws 220.1 mW at SS in the functional mode on the workload run's activity (sign-off run
s5). This record splits that figure by group, unit and cell class, and measures how much of the register clocking
is gated, before any change for release 2.0. It reads the sign-off command's own per-instance power table and pin
activity of run s5, e9's final netlist, the kit's LEFs and Liberty files, and the per-buffer hold table that ``make
hold-buffers`` wrote for r18 (runs/hold_buffers.rst). The sign-off's power check was not run again. e9's DEF in the
working tree has the checksum that run s5 recorded for it, and the netlist comes from the same build.

.. code-block:: text

   make power-analysis POWER_SIGNOFF=<sign-off folder of run s5> POWER_NETLIST=<6_final.v of e9> \
     POWER_HOLD_TABLE=<buffers.tsv of make hold-buffers on r18> POWER_RUN=s5 POWER_LAYOUT=e9

It takes 10 s. The groups come to 220.135 mW, the sign-off's figure to the last digit, and the cells to 126,967
and 20,433.2 um2, again the sign-off's figures. The tables below are the script's output.

Where the power goes
====================

The macros take 178.9 mW, 81% of the total. 62.0 mW of that is the SRAM power that the limits state for sign-off
(5, 1.5 and 1 mW a macro), which no change of the logic moves. Of the remaining 116.9 mW that the Liberty models
give, 112.9 mW is clock pin energy: every macro clock pin is charged 1.345 pJ an edge and toggles at every core_clk
edge, while the cell banks are enabled 8.5% of the time, the link RAMs 10.2% and the lane stores' read ports 11.0%.
The 16 read clocks of the lane stores alone take 60.7 mW and their write clocks, on the lane clocks, 6.7 mW. The
macro figures rest on the kit's abstract SRAM models and are estimates.

The standard cells take 41.2 mW: 23.3 mW in registers, 10.0 mW in the clock network and 7.9 mW in combinational
logic. Register power is almost all clock pin power. An SDFHx1 flop on the free-running core clock takes 1.498 uW
when its output never changes in the run and 1.519 uW when it does, that is 1.062 fJ a clock cycle against about
0.2 fJ an output transition. Each sink on a leaf of the free-running core clock adds 0.345 uW of net switching.
Leakage is 6.2 mW, 3.6 mW of it in the macros. The SLVT cells are 6.82% of the cells and give 1.17 of the 2.61 mW
of standard-cell leakage.

By unit, the lane read side leads the logic with 8.7 mW, ahead of the links and free list (4.9 mW without their
macros) and the clock tree (9.8 mW, on a line of its own).

Clock gating
============

14,722 of the 31,091 flops (47%) sit behind the 120 clock gates, in the packer, cell write, cell banks, egress and
register file, and their clock pins take 0.89 mW. Another 11,999 flops hold their value through an enable mux and
take 15.0 mW at their clock pins, and 4,370 flops load every cycle and take 4.8 mW. Of the enable-loop flops, 9,638
are on core_clk, and 4,752 never change in the workload run. The lane read side holds 4,002 of them (6.0 mW), most
in the slot data registers of 66 bits (48 registers, 4.7 mW), and the links hold 2,097 (3.2 mW).

By register width, registers of 64 bits or more hold 4,136 enable-loop flops (6.2 mW), those of 8 to 63 bits 4,341
(6.5 mW), and those below 8 bits 3,522 (2.3 mW). 2,047 of the narrow ones are the two-bit sync header entries of
the lane write sides, on the lane clocks, which take 0.34 mW together.

The cost of a gate is taken from the LVT Liberty at SS and a clock slew of 40 ps. An enabled ICGx1 takes 2.13 fJ a
cycle with its clock pin, 1.71 times an SDFHx1 clock pin (1.24 fJ), and a disabled one 1.26 fJ, 1.01 times. Its
clock pin (2.14 fF) loads the parent net 4.6 times as much as a flop's (0.46 fF), which is why a disabled gate still
costs about one flop clock pin. It takes 0.262 um2 against the flop's 0.365 um2. The table's own figures agree: the
four LVT ICGx1 cells of e9, mostly disabled, take 0.401 fJ of internal energy a cycle against the Liberty's 0.413.

Cells
=====

The flops take 11,378 um2, 56% of the cell area. 16,602 of them drive 17,113 output inverters (767 um2, 0.89 mW),
because the scan flops of the kit have only a QN output. The hold buffers are 13,319 cells (1,028 um2, 0.55 mW), the
enable muxes 11,999 (1,412 um2), the repair buffers 4,044 (429 um2, 2.0 mW), the port buffers 1,955 and the tie
cells 1,131. e9's hold buffers are r18's: every name of r18's table is in e9's netlist with the same master, and no
other cell has a hold buffer's name. Their classes are therefore r18's, by the endpoint that each protected on r18.
2,318 cells of e9 come from the two ECOs, 48 of them buffers, which count as repair buffers.

How the figures are formed
==========================

The clock network is every cell on a clock path traced from core_clk, hclk and the lane clocks through buffers,
muxes and clock gates to the register and macro clock pins, as the timer propagates the functional clocks. Compared
once with the group list of run s5, it gives the sign-off's clock group cell for cell. Flops and latches are the
registers, and the rest is combinational, as in the sign-off's grouping. The stated SRAM power is read from the
limits.

A flop takes its enable through a loop when the first logic cell before its D, past buffers and inverters, is an
AND-OR or OR-AND cell one of whose inputs comes back from the flop's own QN or output inverter, directly or through
one two-input gate. Flops behind a clock gate are not tested for a loop. As a cross-check, 12,501 flops that no gate
drives carry a name that marks an enable in synthesis. The loop test finds 11,919 of them and 80 counters and flags
that hold through their own logic, and misses 582 (0.88 mW of clock pins) whose enable is merged into other gates.
A register is the set of flops that share a name but for the last bit index, so the width histogram assumes that
the bits of a register share one enable.

Logic that has no name of its own is given to the unit of the registers that it feeds at the fewest levels, and
logic that feeds none to the unit of the registers that feed it. Every cell reached a unit. A flop's clock pin power
is the mean internal power of the idle flops of its master on the free-running core clock, scaled to its own clock
rate.

The script stops with status 2 on a missing file, a line that it cannot read or a cell that the netlist and the
power table do not share, and with status 1 when a group, the total, the cell count or the area differs from the
sign-off's figure by more than 0.5%. ``make power-analysis-cases`` feeds it two tables derived from the run's by
tests/cases/power_truncated_table.sed (the first 400,000 lines) and tests/cases/power_hot_macro.awk (10 mW more in
one cell macro; a sed script with run s5's figures until release 2.0, whose layout n16 it no longer fitted):

.. code-block:: text

   power analysis: cannot run: the power table has no line for _102646_
   power analysis: differs from the sign-off by more than 0.5%: macros: 188.928 mW against the sign-off's 178.928 mW
   power analysis: differs from the sign-off by more than 0.5%: total: 230.135 mW against the sign-off's 220.135 mW
   case power_truncated_table: refused as expected
   case power_hot_macro: missed as expected

Not run or not checked: the sign-off's power check itself, any other activity than the workload run's (the sign-off
notes that its activity comes from a run without cell delays, so glitch power is left out), and the hold slack of
e9's hold buffers, whose classes were not timed again on e9. The figures of the Liberty's clock gate cost are read
at one slew and the least load.

Tables
======

Generated by scripts/power_analysis.py (make power-analysis) from sign-off run s5 on layout e9, at corner SS on the workload run's activity.

Power by group
--------------

============================== ======= ============= ============== ============ ========== =============
group                          cells   internal (mW) switching (mW) leakage (mW) total (mW) sign-off (mW)
============================== ======= ============= ============== ============ ========== =============
clock network                  2,526   3.003         6.276          0.676        9.954      9.954
registers                      31,108  21.799        0.716          0.820        23.335     23.335
combinational                  93,333  2.448         4.355          1.116        7.919      7.919
macros (Liberty)               28      113.050       0.269          3.609        116.928
SRAM power stated for sign-off 28                                                62.000
macros with stated SRAM power                                                    178.928    178.928
total                          126,995 140.298       11.615         6.221        220.135    220.135
============================== ======= ============= ============== ============ ========== =============

The groups add up to 220.135 mW against the sign-off's 220.135 mW, a difference of +0.000 mW. Leakage is 6.221 mW against 6.221 mW.

Macro power by kind
-------------------

================= ===== ========================= ====================== ============ =============== =========================== =========== ==========================
macro             count clock pins                pJ a clock edge        Liberty (mW) clock pins (mW) other pins and leakage (mW) stated (mW) enable asserted
================= ===== ========================= ====================== ============ =============== =========================== =========== ==========================
fakeram7_256x256  8     clk core_clk              clk 1.345              31.548       30.344          1.204                       40.000      ce_in 8.5%
fakeram7_256x32   4     clk core_clk              clk 1.345              15.711       15.172          0.539                       6.000       ce_in 10.2%
fakeregfile_64x64 16    rclk core_clk, wclk rxclk rclk 1.345, wclk 1.345 69.668       67.411          2.257                       16.000      ren_in 11.0%, wen_in 99.6%
================= ===== ========================= ====================== ============ =============== =========================== =========== ==========================

The clock pin part is the pin's toggle rate in the activity times the Liberty energy of an edge. The stated power is the limits' SRAM figure, which the sign-off adds to the Liberty power. The enable column gives the share of time that each enable pin is asserted.

Cells by class
--------------

==================================================== ======= ========== ========== =====================
class                                                cells   area (um2) power (mW) of which leakage (mW)
==================================================== ======= ========== ========== =====================
scan flops                                           31,057  11,364.9   23.321     0.817
flops without scan                                   34      12.9       0.012      0.002
lockup latches                                       17      3.9        0.002      0.001
clock gates                                          120     49.8       0.150      0.016
clock tree buffers and muxes                         2,406   414.7      9.804      0.660
hold: scan hop, flops on two leaves                  3,330   233.4      0.042      0.018
hold: scan hop, flops on one leaf                    930     70.0       0.052      0.006
hold: scan hop, from scan_in or after a lockup latch 33      2.8        0.001      0.001
hold: macro inputs, bank 0 to 3                      1,806   145.5      0.047      0.006
hold: macro inputs, lane stores                      441     31.3       0.038      0.001
hold: lane input registers                           4,216   347.7      0.224      0.024
hold: synchronizer stages                            702     55.3       0.014      0.006
hold: other register to register                     1,728   130.5      0.127      0.015
hold: output ports and gate inputs                   133     11.6       0.003      0.002
scan enable, scan clock and chain buffers            1,015   216.1      0.092      0.090
port buffers                                         1,955   121.2      0.160      0.009
repair buffers                                       4,044   428.5      1.993      0.138
flop output inverters                                17,113  766.6      0.888      0.060
enable muxes                                         11,999  1,412.4    0.444      0.122
tie cells                                            1,131   49.5       0.000      0.000
other logic                                          42,757  4,564.6    3.795      0.620
placed standard cells                                126,967 20,433.2   41.207     2.612
of which SLVT (6.82% of cells)                       8,655   1,115.3    11.898     1.167
==================================================== ======= ========== ========== =====================

Each cell is counted once, in the first class that fits, in the order of the table. The hold buffers (13,319 cells, 1,028.3 um2, 0.547 mW) carry the classes of the hold table, matched by name and master. 16,602 flops drive 17,113 output inverters. 11,999 flops that no clock gate drives take an enable through 11,999 muxes.

The sign-off counts 126,967 placed cells and 20,433.2 um2 of cell area, against 126,967 and 20,433.2 um2 here (+0 cells, +0.00 um2). Both leave out the 28 macros and the 630,811 fill and tap cells of the layout, which draw no power in the table.

Power by unit
-------------

============================== ======= ====== ========== ================== ================== =========== ========== =========
unit                           cells   flops  area (um2) cells dynamic (mW) cells leakage (mW) macros (mW) total (mW) share (%)
============================== ======= ====== ========== ================== ================== =========== ========== =========
lane write                     11,874  3,728  1,995.1    0.769              0.136              0.000       0.905      0.4
lane store                     2,436   0      122.5      0.178              0.006              69.668      69.852     31.7
lane read                      21,336  5,008  3,307.5    8.465              0.282              0.000       8.747      4.0
deskew                         2,368   520    380.7      1.270              0.040              0.000       1.310      0.6
descrambler and decoder        3,134   800    516.0      1.662              0.033              0.000       1.696      0.8
FCS and classifier             4,758   464    663.2      1.133              0.043              0.000       1.177      0.5
packer                         11,064  6,776  2,889.1    1.857              0.278              0.000       2.135      1.0
cell write                     4,157   567    677.9      0.625              0.070              0.000       0.694      0.3
cell banks                     7,211   4,144  1,669.9    0.826              0.129              31.548      32.502     14.8
links and free list            14,772  2,501  2,278.2    4.623              0.247              15.711      20.581     9.3
admission and pause            5,788   1,286  898.9      2.207              0.132              0.000       2.339      1.1
queues                         1,793   548    306.7      0.860              0.027              0.000       0.887      0.4
egress                         9,815   3,706  1,903.2    1.988              0.159              0.000       2.147      1.0
registers and AHB-Lite         3,557   1,007  591.0      0.499              0.050              0.000       0.548      0.2
clocks and resets              166     36     23.1       0.026              0.006              0.000       0.032      0.0
clock tree                     2,388   0      412.1      9.129              0.659              0.000       9.787      4.4
hold buffers                   13,319  0      1,028.3    0.467              0.079              0.000       0.547      0.2
repair buffers                 4,044   0      428.5      1.855              0.138              0.000       1.993      0.9
port buffers                   1,955   0      121.2      0.151              0.009              0.000       0.160      0.1
scan                           1,032   0      220.0      0.004              0.090              0.000       0.094      0.0
SRAM power stated for sign-off                                                                 62.000      62.000     28.2
total                          126,967 31,091 20,433.2   38.595             2.612              178.928     220.135    100.0
============================== ======= ====== ========== ================== ================== =========== ========== =========

A unit is named by the instance's hierarchy. Logic without a name of its own goes to the unit of the registers that it feeds at the fewest levels (the majority at that level), or, if it feeds none, to the unit of the registers that feed it. Clock tree, hold, repair and port buffers and the scan distribution have lines of their own. 0 cells reach no register either way.

Flop clock pins
---------------

Flops on the free-running core clock (1.41 GHz in the workload run), by master. A flop is idle when its output never changes in the run.

=================== ========== =================== ============== ======================= ====================== ======================
master              idle flops idle, internal (uW) toggling flops toggling, internal (uW) toggling, output (M/s) idle, fJ a clock cycle
=================== ========== =================== ============== ======================= ====================== ======================
SDFHx1_ASAP7_75t_L  5641       1.498               6011           1.519                   95.3                   1.062
SDFHx2_ASAP7_75t_L  157        1.498               206            1.549                   97.0                   1.062
SDFHx4_ASAP7_75t_L  73         2.210               111            2.382                   105.7                  1.567
SDFHx4_ASAP7_75t_SL 31         3.078               71             3.283                   92.3                   2.183
SDFHx3_ASAP7_75t_L  39         1.502               40             1.586                   101.2                  1.065
SDFHx1_ASAP7_75t_SL 11         1.915               54             2.026                   115.9                  1.358
SDFHx2_ASAP7_75t_SL 17         1.945               44             2.138                   124.1                  1.379
SDFHx3_ASAP7_75t_SL 1          1.985               9              2.174                   80.4                   1.408
=================== ========== =================== ============== ======================= ====================== ======================

The leaf nets of the free-running core clock add 0.345 uW a sink in switching power (12,519 sinks, 4.314 mW in the clock network group), which the table leaves out.

Clock gate cost
---------------

Energy of a clock cycle from asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, at a clock slew of 40 ps. The internal energy sums rise and fall on both supplies, as the power analysis does, and that of the enabled gate includes its GCLK output arc. The clock pin is charged at 0.63 V from its Liberty capacitance, without wire. The area is the LEF's.

=================== ============= ============ ============ ========== =============== ==========
cell                internal (fJ) CLK pin (fF) CLK pin (fJ) total (fJ) flop clock pins area (um2)
=================== ============= ============ ============ ========== =============== ==========
SDFHx1, data steady 1.060         0.462        0.183        1.243      1.00            0.3645
ICGx1, enabled      1.281         2.137        0.848        2.129      1.71            0.2624
ICGx1, disabled     0.413         2.137        0.848        1.261      1.01
=================== ============= ============ ============ ========== =============== ==========

In the power table, the 4 ICGx1 cells of the layout take 0.401 fJ of internal energy a core clock cycle on average, and an idle SDFHx1 flop 1.062 fJ.

Clock gating by unit
--------------------

======================= ====== =========== ============= =========== ============================ ============ =============================
unit                    flops  clock gates behind a gate enable loop enable loop, clock pins (mW) free-running free-running, clock pins (mW)
======================= ====== =========== ============= =========== ============================ ============ =============================
lane write              3,728  0           0             2,276       0.378                        1,452        0.241
lane read               5,008  0           0             4,002       6.032                        1,006        1.552
deskew                  520    0           0             374         0.569                        146          0.222
descrambler and decoder 800    0           0             734         1.101                        66           0.101
FCS and classifier      464    0           0             384         0.575                        80           0.123
packer                  6,776  96          6,144         543         0.822                        89           0.158
cell write              567    1           512           46          0.074                        9            0.017
cell banks              4,144  8           4,096         31          0.046                        17           0.029
links and free list     2,501  0           0             2,097       3.173                        404          0.708
admission and pause     1,286  0           0             589         0.889                        697          1.067
queues                  548    0           0             444         0.669                        104          0.156
egress                  3,706  6           3,356         171         0.282                        179          0.278
registers and AHB-Lite  1,007  9           614           308         0.371                        85           0.124
clocks and resets       36     0           0             0           0.000                        36           0.009
total                   31,091 120         14,722        11,999      14.981                       4,370        4.784
======================= ====== =========== ============= =========== ============================ ============ =============================

A flop is behind a gate when a clock gate lies on its clock path. A flop that no gate drives takes its enable through a loop when the first logic cell before its D (past buffers and inverters) is an AND-OR or OR-AND cell, one of whose inputs comes back from the flop's own QN or output inverter, directly or through one two-input gate. The clock pin power is the idle energy of the flop's master (that of SDFHx1 where the master has no idle flop on the core clock) times its clock rate.

Clock gating by register width
------------------------------

A register is the set of flops that share a name but for the last bit index (2,716 registers). Width is its number of flops.

============ ================ ================= ===================== =================== =================== ==================
width (bits) enable registers enable loop flops their clock pins (mW) their internal (mW) flops behind a gate free-running flops
============ ================ ================= ===================== =================== =================== ==================
1            104              104               0.149                 0.150               0                   228
2-3          1,274            2,604             1.207                 1.159               20                  351
4-7          138              814               0.936                 0.915               0                   1,105
8-15         164              1,480             2.211                 2.135               418                 751
16-31        103              1,841             2.771                 2.732               176                 619
32-63        29               1,020             1.501                 1.538               0                   76
64+          64               4,136             6.205                 6.448               14,108              1,240
all          1,876            11,999            14.981                15.077              14,722              4,370
============ ================ ================= ===================== =================== =================== ==================

Largest enable registers
------------------------

Enable loop flops by register name with every index replaced by an asterisk, the 15 with the most clock pin power.

========================================= ========= ================= ================= ===============
register                                  registers mean width (bits) enable loop flops clock pins (mW)
========================================= ========= ================= ================= ===============
g_lane[*].u_lane.u_read.slot_data[*]      48        65.9              3,164             4.743
u_buffer.u_link.g_bank[*].slot_entry[*]   64        19.4              1,239             1.858
u_buffer.u_link.g_bank[*].slot_index[*]   64        8.0               512               0.779
g_port[*].u_port.u_descramble.out_payload 4         64.0              256               0.385
g_port[*].u_port.u_deskew.payload         4         64.0              256               0.383
u_buffer.u_admit.class_drops[*]           8         31.8              254               0.383
g_lane[*].u_lane.u_read.position          16        15.9              255               0.382
g_port[*].u_port.u_packer.data_q          4         57.2              229               0.348
g_port[*].u_port.u_descramble.history     4         58.0              232               0.347
g_port[*].u_port.u_decode.data            4         57.8              231               0.346
g_lane[*].u_lane.u_write.header[*]        1024      2.0               2,047             0.340
u_buffer.u_admit.frame_drops[*]           4         31.5              126               0.192
g_port[*].u_port.u_fcs.crc                4         32.0              128               0.192
g_port[*].u_port.u_fcs.data_term          4         32.0              128               0.192
u_buffer.u_alloc.g_bank[*].cache[*]       16        8.0               128               0.192
========================================= ========= ================= ================= ===============

Predicted savings
=================

The predictions below were written from the tables above, the hold buffer estimate that follows and trial
syntheses of the changed RTL, before any layout run of the new build. Each is the saving against e9 at SS on the
workload run.

Hold buffers against the routed need
------------------------------------

The pre-route repairs put hold buffers in on estimated wires: at the clock tree without margin on placement
estimates (3,786 on r18) and on global routes with 5 ps (8,077), before the routed repair added 1,456 on extracted
wires. ``make hold-need`` times each buffer of r18's hold table at the fast corner in both modes and takes them out
at each endpoint, the slowest first, for as long as the endpoint's routed slack stays at 3 ps or more. The wires are
left as they are, so this is an estimate, but it shows that two thirds of the buffers were put in for a need that
the routed layout does not have:

Generated by scripts/hold_need.py (make hold-need) on run r18, the routed layout of commit d16acd7, at the fast corner with extracted parasitics and a margin of 3 ps.

======================== ========= ======= ========== ======================
class                    endpoints buffers not needed endpoints needing none
======================== ========= ======= ========== ======================
clock gate enable        1         1       1          1
lane input register      1,149     4,216   2,129      117
logic input              18        65      65         18
macro input, bank 0      193       240     195        148
macro input, bank 1      551       894     136        27
macro input, bank 2      366       375     210        201
macro input, bank 3      297       297     46         46
macro input, lane stores 369       441     198        137
output port              18        67      67         18
register to register     1,420     1,728   1,676      1,385
scan hop, from scan_in   9         25      8          2
scan hop, one leaf       929       930     930        929
scan hop, other launch   7         8       7          6
scan hop, two leaves     2,212     3,330   2,596      1,527
synchronizer stage       227       702     685        210
all                      7,766     13,319  8,949      4,772
======================== ========= ======= ========== ======================

Every one-leaf scan hop and nearly every register-to-register and synchronizer buffer is surplus, and so are 2,596
of the 3,330 two-leaf hops. Bank 1's macro inputs, where the macro clock branch comes about 50 ps late
(runs/hold_buffers.rst), and half the lane input registers, which the flow pads with 20 ps of extra uncertainty in
shift mode, keep most of theirs. The tool's own delay of one buffer is 13.6 ps at the median.

Measures and their predicted savings
------------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Basis
     - Power (mW)
     - Cells
     - Area (um2)
   * - Macro clock gates: each macro clock pin on core_clk behind a gate whose enable is what the macro samples
     - clock pin power 60.7 (lane store reads), 30.3 (banks), 15.2 (link RAMs) mW, enabled 11.0%, 8.5% and
       10.2% of the time; 24 gates at about 4 uW each
     - -95.3
     - +24
     - +15
   * - Clock gates on enable registers of 16 bits and more (the width where a gate, about one flop clock pin when
       closed, saves at least ten), each enable mux removed
     - 7,400 enable-loop flops of 16 bits or more, 0.68 uW of clock pin and 0.345 uW of leaf wire each, at their
       enables' duty in the workload run (0 to 35%); 214 gates
     - -7
     - -8,300
     - -790
   * - Flop output inverters: the logic between registers left free in synthesis, registers at their true value
     - a trial synthesis gave 1,587 fewer inverters behind flops and 3,037 fewer cells; stored complements would
       remove about 3,000 more inverters but fail the sign-off RTL check, so none is used
     - -0.1
     - -1,100
     - -180
   * - Hold buffers: hold repaired on global and routed wires only, not on the tree's placement estimates
     - 8,949 of r18's 13,319 buffers are not needed on the routed layout; the repair on global routes keeps some of
       that surplus, so 7,000 are counted
     - -0.3
     - -7,000
     - -550
   * - Threshold voltage: cells with setup slack swapped up after routing (SLVT to LVT, LVT to RVT)
     - standard-cell leakage 2.61 mW at SS (SLVT 1.17); an INVx2 leaks 12.3 nW in LVT, 77.6 in SLVT and 1.9 in
       RVT, so each swap saves about 84% of the cell's leakage; half the SLVT and LVT leakage is counted
     - -1.1
     - 0
     - 0
   * - Spare cells: 15 cells at each point of a 20 um grid clear of macros
     - 79 clusters on the same floorplan, tied inputs
     - +0.05
     - +1,185
     - +127

Together these give about 116 mW, 111,800 placed cells and 19,050 um2. The synthesis of the changed RTL with the
free register policy has 90,171 cells and 14,933 um2 against release 1.2's 99,626 and 15,777. The power
prediction rests on the macros' clock pin energy, which the kit's abstract SRAM models give, and leaves out the
buffers that the gated branches add to the tree.

Targets of release 2.0
======================

The floors are release 1.2's figures less the aims of the release. The analysis tightens the power floor, because
the macro clock gates alone are predicted to take 95 mW off. The target keeps about 30 mW of the prediction's 104
mW in hand for the abstract SRAM models, the tree below 338 gates and the repair buffers of a new build. The cell
and area floors are kept, because the hold buffer saving rests on an estimate and the repair of a new build is
not known before its first run. The sign-off configuration holds the same figures as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e9)
     - Floor
     - Target
     - Derivation
   * - sign-off power on the workload run, SS
     - 220.1 mW
     - 209.0 mW
     - 150.0 mW
     - 220.1 mW less the predicted 104 mW, with 30 mW in hand
   * - placed cells, spare cells included
     - 126,967
     - 116,000
     - 116,000
     - predicted 111,800
   * - cell area, spare cells included
     - 20,433.2 um2
     - below 20,433
     - below 20,433
     - predicted 19,050 um2
   * - setup slack at SS in func
     - +57.4 ps
     - +20 ps
     - +20 ps
     - the rest is kept for metal-only ECOs
   * - leakage at SS
     - 6.22 mW
     - reported
     - reported
     - beside release 1.2's

Every target of the requirements holds as before: hold at every corner, skew and insertion per domain, the Gray
buses, the SLVT share, IR drop, the twelve-cycle latency, line rate and lossless drops, coverage and the mutant
bars.
