=====================
Whole sign-off run w4
=====================

Run w4 is the whole sign-off run of release 2.0's layout n16, built by ``make gds`` on main from the sources of
commit 8c3e232 (runs/build20.rst, section Wide root nets under clock gates). ``signoff run -j 6 --record
signoff/dalkeith_ibuf.toml`` judged n16 in 85 minutes, beside other work, and renewed the rows of dalkeith_ibuf in
runs/signoff.csv. It is not the release run: the release runs were made with ``--release`` on clean clones, s7 on commit
19e68c8, which failed on the mutant bar (runs/signoff_s7.rst), and s8 on the release commit 938fc94 with the new
bench, which passed (runs/signoff_s8.rst).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 1135 s
   PASS  power        20 of 20 items passed, 1161 s
   PASS  electrical   13 of 13 items passed, 1606 s
   PASS  slack        39 of 39 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 2553 s
   OPEN  mutants      1 of 2 items passed, 2846 s
   PASS  routing      6 of 6 items passed, 4860 s
   PASS  clocks       61 of 61 items passed, 5082 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dalkeith_ibuf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutant check, which is open on its pending row (25 of 30 caught against a bar of 26,
DR-25). Goals held all 7 bounds, release 2.0's four targets among them.

.. list-table:: Worst slack of run w4 (ns)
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

Targets of release 2.0
======================

The targets were fixed in the power analysis of release 1.2 (runs/power_analysis.rst) before the first layout run
of the new build, and the sign-off configuration holds them as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e9, run s5)
     - Target
     - n16 (run w4)
     - Predicted
   * - sign-off power on the workload run, SS
     - 220.1 mW
     - at most 150.0 mW
     - 108.0 mW
     - 116 mW
   * - placed cells, spare cells included
     - 126,967
     - at most 116,000
     - 113,619
     - 111,800
   * - cell area, spare cells included
     - 20,433.2 um2
     - below 20,433 um2
     - 19,221 um2
     - 19,050 um2
   * - setup slack at SS in func
     - +57.4 ps
     - at least +20 ps
     - +36.7 ps
     - 
   * - leakage at SS
     - 6.22 mW
     - reported
     - 5.00 mW
     - 5.1 mW

Every other target of the requirements holds as before, the clock trees' skew now included; the mutant bar stands
in signoff/pending.

Release 1.2 against release 2.0
===============================

.. list-table:: Release 1.2 (run s5, layout e9) and release 2.0 (run w4, layout n16)
   :header-rows: 1

   * - Figure
     - e9
     - n16
   * - power on the workload, SS (mW)
     - 220.1
     - 108.0
   * - clock network (mW)
     - 10.0
     - 8.5
   * - registers (mW)
     - 23.3
     - 10.6
   * - combinational (mW)
     - 7.9
     - 5.3
   * - macros, with the stated SRAM power (mW)
     - 178.9
     - 83.6
   * - leakage, in the groups above (mW)
     - 6.22
     - 5.00
   * - placed cells
     - 126,967
     - 113,619
   * - synthesized cells
     - 99,626
     - 90,171
   * - cell area (um2)
     - 20,433
     - 19,221
   * - hold buffers
     - 13,319
     - 9,674
   * - flop output inverters
     - 17,113
     - 14,292
   * - spare cells
     - 0
     - 1,185
   * - clock gates
     - 120
     - 338
   * - SLVT share of cells
     - 6.82%
     - 3.64%
   * - RVT share of cells
     - 0
     - 88.0%
   * - worst setup, func, SS (ps)
     - +57.4
     - +36.7
   * - worst hold, func, FF (ps)
     - +6.9
     - +7.2
   * - worst hold, shift, SS (ps)
     - +14.0
     - +24.6
   * - core_clk skew SS / FF, insertion SS (ps)
     - 51.8 / 36.3, 354.0
     - 54.2 / 40.3, 360.6
   * - scan_clk skew SS / FF, insertion SS (ps)
     - 51.8 / 44.9, 352.2
     - 57.3 / 40.3, 361.1
   * - Gray spread SS / FF, launch to capture SS (ps)
     - 71.2 / 36.6, 281.6
     - 85.5 / 34.3, 265.8
   * - static drop, VDD / VSS
     - 2.10% / 2.12%
     - 1.42% / 1.13%
   * - wire length (m)
     - 1.36
     - 1.31

Flop output inverters are counted by ``make power-analysis`` on each layout, as for e9: on n16 from run w4's
power table and n16's netlist, 13,805 flops drive 14,292 output inverters (673.9 um2, 0.83 mW;
runs/n16_power_analysis.txt). Clock and Gray figures are those of the project's reports on n16 (runs/n16_clock_tree.txt,
runs/n16_gray_report.txt), hold buffers those of ``make hold-buffers`` (runs/n16_hold_buffers.txt), the threshold
shares those of ``make check-vt-share`` and ``make check-leakage``. The leakage of the standard cells alone at SS is
1.12 mW, 0.83 mW of it in the 4,132 SLVT cells; the rest of the sign-off figure is the macros'.

The own checks ran on the same layout after the run (``make own-checks``) and all passed: clock trees in both modes
at both corners, Gray buses, latency, threshold share and leakage, X check, scan shift, the hand-off check in all
four modes and corners (shift mode on chains 0 and 1), loss watch and drop saturation. The abstract's pins equal
release 1.0's.

Not run: the flow at other thread counts.
