====================
Release run s8 (n16)
====================

Run s8 is the release run of release 2.0 on layout n16, with the bench of commit e224433. A clean clone of the
release commit 938fc94, whose sibling folder holds the locked limits, built the layout with ``make gds`` at 8 threads
in 7.5 minutes. Its DEF and netlist equal n16's of the working tree (built from commit 8c3e232) bit for bit, and its
GDS holds the same cells and geometry (KLayout's layout comparison) and differs only in the dates of its library and
cell headers; rtl/, constraints/, flow/ and tools/ are those of n16's commit. ``signoff run -j 6 --release
signoff/dalkeith_ibuf.toml`` then judged it in 89 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  bench        32 of 32 items passed, 178 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  coverage     8 of 8 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  crossings    8 of 8 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  grid         7 of 7 items passed, 1144 s
   PASS  power        20 of 20 items passed, 1444 s
   PASS  electrical   13 of 13 items passed, 1485 s
   PASS  parasitics   3 of 3 items passed, 1488 s
   PASS  slack        39 of 39 items passed, 1497 s
   PASS  corners      11 of 11 items passed, 1497 s
   PASS  gatesim      24 of 24 items passed, 1674 s
   PASS  macros       15 of 15 items passed, 1714 s
   PASS  rtl          7 of 7 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  mutants      2 of 2 items passed, 3002 s
   PASS  routing      6 of 6 items passed, 5062 s
   PASS  exceptions   3 of 3 items passed, 5309 s
   PASS  clocks       61 of 61 items passed, 5310 s
   PASS  constrained  19 of 19 items passed, 5311 s
   PASS  sdc          37 of 37 items passed, 5313 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The signoff/pending list of the release commit is empty. The record check found all 20 figures within 2% of
runs/signoff.csv (run w4's); the bench's figures did not move with the new phases (17,908 workload cycles, 704
frames at 100% line rate, no lossless drop, worst latency 32.561 ns), so the file was not renewed.

.. list-table:: Worst slack of run s8 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0367
     - +0.1339
     - +0.1838
     - +0.0246
     - +0.0159
     - +0.0072
   * - shift
     - +4.5201
     - +4.6450
     - +4.7154
     - +0.0246
     - +0.0159
     - +0.0072

Function
========

The bench's twelve runs passed on the RTL in 30.2 s of simulation together, and the gate-level runs of the new bench
(four of each run on each of the synthesized and the routed netlist) passed. Coverage is 99.7% of lines (1,541 of
1,546) and 99.2% of branches (611 of 616).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3002 s
           all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Draw 6, a queue's capture term, which release 1.2's bench let survive, is caught by test=race::

   BENCH FAIL at 43666.862 ns: frame with unknown id -1702499812 on port 3 class 0

The survivors are draws 0, 3, 20 and 30, and 102 and 109 among the control mutants; draw 7 was set aside by the
check's rule and draw 29 proved equivalent. Each survivor's argument is in runs/mutant_survivors.rst, section Release
2.0. Draw 30 (slot 7 of bank 3's link write buffer) is not caught: the new phase brings every bank to its stall with
four writes waiting (runs/link_buffer.rst), and an append cannot reach slot 7.

Targets of release 2.0
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e9, run s5)
     - Target
     - n16, run s8
   * - sign-off power on the workload run, SS
     - 220.1 mW
     - at most 150.0 mW
     - 108.0 mW
   * - placed cells, spare cells included
     - 126,967
     - at most 116,000
     - 113,619
   * - cell area, spare cells included
     - 20,433.2 um2
     - below 20,433 um2
     - 19,221 um2
   * - setup slack at SS in func
     - +57.4 ps
     - at least +20 ps
     - +36.7 ps
   * - leakage at SS
     - 6.22 mW
     - reported
     - 5.00 mW

The goals check held all seven bounds, these four among them. The other figures of release 2.0 against release 1.2,
flop output inverters included, are those of run w4 (runs/signoff_w4.rst), which s8 repeats: static drop 1.42% on
VDD and 1.13% on VSS, no DRC or router marker, LVS passed, 90,171 synthesized cells.

Own checks and hand-off
=======================

The own checks ran on the same clone after the run (``make own-checks``) and all passed in 10 minutes: the clock
trees in both modes at both corners (core_clk 54.2 ps of skew at SS and 40.3 ps at FF, insertion 360.6 ps; scan_clk
57.3 ps), the Gray buses, latency, threshold share and leakage, X check, scan shift, the hand-off check in all four
modes and corners, loss watch, drop saturation, and the new link depth check, in which every bank reached its stall
(four writes waiting, 23 to 36 stall cycles). ``make handoff`` on the clone then found the abstract's outline and its
1,916 pins (2,034 shapes) equal to release 1.0's. The integration notes are unchanged: the layout, the spare list and
the views are n16's.

A CI trial (``.ci/run`` with an empty HOME on a clean clone of commit 9aa091a, which records this run) passed in
20.8 minutes, its mutant check with the same figures.

Not run: the flow at other thread counts.
