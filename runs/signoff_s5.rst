==============
Release run s5
==============

Run s5 is the release run of release 1.2. A clean clone of commit 336fb82, whose sibling folder holds the locked
limits, built release 1.0's layout r18, release 1.1's layout e5 and release 1.2's layout e9 with ``make eco2`` (11.4
minutes; all three DEFs equal to those of the working tree bit for bit). ``signoff run -j 7 --release
signoff/dalkeith_ibuf_eco2.toml`` then judged e9 in 74 minutes, with the release bars, the frozen table against
e5, the ECO's targets and the lock compared, and ``make own-checks`` ran on the same layout beside it with release
1.2's variables. Both passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  gatesim      24 of 24 items passed, 1181 s
   PASS  slack        39 of 39 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 2035 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  routing      6 of 6 items passed, 4294 s
   PASS  clocks       61 of 61 items passed, 4380 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   drop_saturation: every case saturated as specified
   own checks: all passed

The 30 checks that passed are lock, size, structure, design, frozen, equiv, bench, placement, coverage, grid,
gatesim, lvs, parasitics, electrical, slack, corners, crossings, rtl, power, macros, ir, drc, mutants, routing,
exceptions, constrained, clocks, sdc, goals and record. Antenna, rebuilt, levels and faults had nothing to judge: the
kit has no antenna rules, no view is listed as rebuilt, no macro is a hardened block and no fault is listed. The
record check compared the run with the rows of dalkeith_ibuf_eco2 in runs/signoff.csv, written by a recording run
of the same checks on the working tree's e9 (commit 336fb82), and goals held all 17 bounds, the ECO's own targets
among them. The own checks took 10.4 minutes beside the run.

.. list-table:: Worst slack of run s5 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0574
     - +0.1432
     - +0.1864
     - +0.0198
     - +0.0127
     - +0.0069
   * - shift
     - +4.6003
     - +4.6973
     - +4.7465
     - +0.0140
     - +0.0127
     - +0.0069

Frozen figures
==============

The frozen check compared e9 with e5's routed DEF, with the except list that the stage's summary gives
(signoff/dalkeith_ibuf_eco2.except.toml). The cumulative figures against r18 come from the same check with the
start set to r18's DEF (``-D start=build/flow/results/asap7/dalkeith_ibuf/base --only frozen``) on the working
tree's e9, which is the same layout bit for bit. That check fails by design: release 1.2's except list does not
name release 1.1's 24 registers and 638 swept cells, and it names 81 cells of release 1.1's cones that release 1.2
swept, which r18 never had. Its figures are the counts.

.. list-table:: Frozen figures of layout e9
   :header-rows: 1

   * - Figure
     - Against e5 (run s5)
     - Target
     - Against r18 (cumulative)
   * - cells added
     - 1,472
     - <= 1,780
     - 2,825
   * - cells removed
     - 685
     - <= 1,510
     - 1,242
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 3,605
     - <= 4,100
     - 5,915

Before and after
================

.. list-table:: Release 1.0 (run s3, r18), release 1.1 (run s4, e5) and release 1.2 (run s5, e9)
   :header-rows: 1

   * - Figure
     - r18
     - e5
     - e9
   * - worst setup, func, SS (ps)
     - +57.5
     - +57.5
     - +57.4
   * - worst hold, func, FF (ps)
     - +6.9
     - +6.9
     - +6.9
   * - worst hold, shift, SS (ps)
     - +16.2
     - +12.1
     - +14.0
   * - clock skew at port registers, latency (ps)
     - 59.1, 299.7
     - 58.9, 299.9
     - 58.9, 300.1
   * - port skew (ps)
     - 21.1
     - 20.9
     - 20.9
   * - worst clock pin slew, TT (ps)
     - 43.9
     - 46.5
     - 47.6
   * - static drop, VDD / VSS
     - 2.10% / 2.12%
     - 2.10% / 2.12%
     - 2.10% / 2.12%
   * - power on the workload
     - 220.2 mW
     - 220.4 mW
     - 220.1 mW
   * - synthesized cells, placed cells
     - 99,388, 125,384
     - 99,438, 126,180
     - 99,626, 126,967
   * - cell area, wire length
     - 20,275 um2, 1.333 m
     - 20,363 um2, 1.349 m
     - 20,433 um2, 1.358 m
   * - coverage of lines, branches
     - 99.5%, 98.8%
     - 99.5%, 98.9%
     - 99.7%, 99.2%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - worst egress latency of the bench
     - 32.594 ns
     - 32.379 ns
     - 32.561 ns
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The bench changed between e5 and e9 (three directed runs, merged phases and the leak check), so the bench's figures
and the power, which takes its activity from the workload run, compare benches as well as layouts. The worst egress
latency and cycle count of the new bench are the same on release 1.1's RTL. The mutant draw changed with the RTL,
and its survivors are argued in runs/mutant_survivors.rst.

The clock tree figures of the project's own check on e9 match e5's within 0.1 ps (core_clk skew 51.8 / 36.3 ps,
latest arrival 354.0 ps at SS), the Gray pointer figures are unchanged (71.2 / 36.6 ps spread), the SLVT share is
6.82% of 126,967 cells, the scan chains hold 31,057 flops (959 to 986 a chain) and shift as predicted, the latency
check gives 10 cycles against 12, and the hand-off views are within 10 ps of flat timing at every compared port.
