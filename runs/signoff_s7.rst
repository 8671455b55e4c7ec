====================
Release run s7 (n16)
====================

Run s7 is the release run of release 2.0 on layout n16. A clean clone of commit 19e68c8, whose sibling folder
holds the locked limits, built the layout with ``make gds`` at 8 threads: its DEF and netlist equal n16's of the
working tree bit for bit, and its GDS differs only in the dates of its library and cell headers. ``signoff run -j 6
--release signoff/dalkeith_ibuf.toml`` then judged it in 73 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        32 of 32 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  coverage     8 of 8 items passed, 329 s
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  electrical   13 of 13 items passed, 1078 s
   PASS  slack        39 of 39 items passed, 1085 s
   PASS  power        20 of 20 items passed, 1289 s
   PASS  rtl          7 of 7 items passed, 1501 s
   PASS  gatesim      24 of 24 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 2664 s
   FAIL  mutants      1 of 2 items passed, 2920 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  routing      6 of 6 items passed, 4275 s
   PASS  clocks       61 of 61 items passed, 4331 s
   PASS  sdc          37 of 37 items passed, 4333 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dalkeith_ibuf (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the mutant check, whose bar of 26 of 30 the gated RTL misses by one (DR-25,
runs/mutant_survivors.rst, section Release 2.0). A release takes no pending row, so the row that lists it does not
open the check here as it did in the whole run w4, and release 2.0 is not signed off. The record check found all 20
figures within 2% of w4's, and the figures of this run equal w4's.

.. list-table:: Worst slack of run s7 (ns)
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

The targets of release 2.0 against their figures, and the table of e9 against n16, are those of run w4
(runs/signoff_w4.rst): power 108.0 mW (at most 150.0), 113,619 placed cells (at most 116,000), 19,221 um2 of cell
area (below 20,433), setup +36.7 ps at SS in func (at least +20), leakage 5.00 mW at SS (e9: 6.22).

The own checks ran on the same clone after the run (``make own-checks``) and all passed in 10 minutes: the clock
trees in both modes at both corners (core_clk 54.2 ps of skew at SS, scan_clk 57.3 ps), the Gray buses, latency,
threshold share and leakage, X check, scan shift, the hand-off check in all four modes and corners, loss watch and
drop saturation. ``make handoff`` on the clone then found the abstract's outline and its 1,916 pins (2,034
shapes) equal to release 1.0's.

Not run: the flow at other thread counts.
