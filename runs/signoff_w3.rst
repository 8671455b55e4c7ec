=====================
Whole sign-off run w3
=====================

Run w3 is the whole sign-off run of release 2.0's layout n13, built by ``make gds`` from the sources of commit
66458f2 (a clean clone of that commit rebuilt its DEF bit for bit, and CI passed on it). ``signoff run -j 6
--record -D results=build/flow/results/asap7/dalkeith_ibuf/pin -D synth=build/flow/synth/pin/dalkeith_ibuf.v
signoff/dalkeith_ibuf.toml`` (n13 was built in the flow variant pin of the working tree) judged n13 in 65 minutes and renewed the rows of dalkeith_ibuf in
runs/signoff.csv. It is not the release run: that is made with ``--release`` on a clean clone of the release
commit, and has not been made.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  rtl          7 of 7 items passed, 1170 s
   PASS  power        20 of 20 items passed, 1171 s
   FAIL  electrical   13 of 15 items passed, 1214 s
           fail pending/slew/func/SS: nothing fails under the pending row dalkeith_ibuf:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row dalkeith_ibuf:electrical:slew/shift/SS: remove the row
   PASS  slack        39 of 39 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 2228 s
   OPEN  mutants      1 of 2 items passed, 2456 s
   PASS  routing      6 of 6 items passed, 3813 s
   PASS  clocks       61 of 61 items passed, 3889 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dalkeith_ibuf (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   (electrical alone, with the two rows removed, -D as above)
   PASS  electrical   13 of 13 items passed, 799 s

The run ended in SIGNOFF FAIL with 26 checks passed, the mutant check open on its pending row and one check failed.
That one, electrical, failed only on the two pending rows for slew that the layout no longer needed: the sign-off
slew check found no pin over on n13, where the project's own quick look with the case analysis lifted had found
three, and a pending row with nothing under it fails. The rows were taken off the list, and electrical run alone on
the same layout then passed 13 of 13. With the rows off, the mutant check is the only item left open by the checks of
this run; the configuration as it stands on main has not been run as a whole. Goals held all 7 bounds, release 2.0's four targets among them. The record check wrote 18 figures
to runs/signoff.csv and compared none, as a recording run does.

.. list-table:: Worst slack of run w3 (ns)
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
     - +0.1327
     - +0.1830
     - +0.0245
     - +0.0158
     - +0.0046
   * - shift
     - +4.5199
     - +4.6448
     - +4.7152
     - +0.0245
     - +0.0158
     - +0.0046

Targets of release 2.0
======================

The targets were fixed in the power analysis of release 1.2 (runs/power_analysis.rst) before the first layout run
of the new build, and the sign-off configuration holds them as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e9, run s5)
     - Target
     - n13 (run w3)
     - Predicted
   * - sign-off power on the workload run, SS
     - 220.1 mW
     - at most 150.0 mW
     - 108.0 mW
     - 116 mW
   * - placed cells, spare cells included
     - 126,967
     - at most 116,000
     - 113,608
     - 111,800
   * - cell area, spare cells included
     - 20,433.2 um2
     - below 20,433 um2
     - 19,214 um2
     - 19,050 um2
   * - setup slack at SS in func
     - +57.4 ps
     - at least +20 ps
     - +36.7 ps
     - 
   * - leakage at SS
     - 6.22 mW
     - reported
     - 4.99 mW
     - 5.1 mW

Every other target of the requirements is held as before, except the clock trees' skew at SS and the mutant bar,
which stand in signoff/pending.

Release 1.2 against release 2.0
===============================

.. list-table:: Release 1.2 (run s5, layout e9) and release 2.0 (run w3, layout n13)
   :header-rows: 1

   * - Figure
     - e9
     - n13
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
     - 4.99
   * - placed cells
     - 126,967
     - 113,608
   * - synthesized cells
     - 99,626
     - 90,171
   * - cell area (um2)
     - 20,433
     - 19,214
   * - hold buffers
     - 13,319
     - 9,683
   * - flop output inverters
     - 17,113
     - not counted
   * - spare cells
     - 0
     - 1,185
   * - clock gates
     - 120
     - 338
   * - SLVT share of cells
     - 6.82%
     - 3.62%
   * - RVT share of cells
     - 0
     - 88.0%
   * - worst setup, func, SS (ps)
     - +57.4
     - +36.7
   * - worst hold, func, FF (ps)
     - +6.9
     - +4.6
   * - worst hold, shift, SS (ps)
     - +14.0
     - +24.5
   * - core_clk skew SS / FF, insertion SS (ps)
     - 51.8 / 36.3, 354.0
     - 67.6 / 58.9, 374.0
   * - Gray spread SS / FF, launch to capture SS (ps)
     - 71.2 / 36.6, 281.6
     - 85.5 / 34.3, 265.8
   * - static drop, worse rail
     - 2.12%
     - 1.42%
   * - wire length (m)
     - 1.36
     - 1.31

The own checks ran on the same layout beside the run (``make own-checks`` with CHECK_VARIANT=pin, the variant in
which n13 was built). They passed but for the clock trees' skew at SS (pending) and the hand-off check, whose flat
timing of the shift mode at SS stopped with ``cannot run: no timed path late at port scan_in[12]``; that was not
diagnosed, and the hand-off views of shift mode are not yet held to flat timing. The abstract's pins equal release
1.0's (1,916 pins, 2,034 shapes).

Not run: the release run, and the flow at other thread counts.
