==============
Release run s4
==============

Run s4 is the release run of release 1.1. A clean clone of commit 4727db7, whose sibling folder holds the locked
limits, built release 1.0's layout r18 and the ECO's layout e5 with ``make eco`` (7 minutes, both DEFs equal to those
of the working tree, and r18's equals that of release run s3). ``signoff run -j 7 --release
signoff/dalkeith_ibuf_eco1.toml`` then judged e5 in 108 minutes, with the release bars, the frozen table and the lock
compared, and ``make own-checks`` ran on the same layout beside it with the ECO's variables. Both passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 1096 s
   PASS  slack        39 of 39 items passed, 3531 s
   PASS  ir           2 of 2 items passed, 3956 s
   PASS  drc          3 of 3 items passed, 4054 s
   PASS  mutants      2 of 2 items passed, 4286 s
   PASS  routing      6 of 6 items passed, 6319 s
   PASS  clocks       61 of 61 items passed, 6448 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   own checks: all passed

The 30 checks that passed are lock, size, structure, design, frozen, equiv, bench, placement, coverage, grid,
gatesim, lvs, parasitics, electrical, slack, corners, crossings, rtl, power, macros, ir, drc, mutants, routing,
exceptions, constrained, clocks, sdc, goals and record. Antenna, rebuilt, levels and faults had nothing to judge: the
kit has no antenna rules, no view is listed as rebuilt, no macro is a hardened block and no fault is listed. The
record check compared the run with the rows of dalkeith_ibuf_eco1 in runs/signoff.csv, and goals held all 17
bounds, among them the ECO's own targets.

A first start of the run on commit 47e95fb stopped after 17 minutes, when the machine's disk filled and the session
that had started it ended. Its checks up to frozen had passed. After space was freed it was started again from the
beginning on the same layout, at commit 4727db7, which adds only a picture and notes.

.. list-table:: Worst slack of run s4 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0575
     - +0.1439
     - +0.1869
     - +0.0198
     - +0.0127
     - +0.0069
   * - shift
     - +4.6004
     - +4.6974
     - +4.7466
     - +0.0121
     - +0.0127
     - +0.0069

.. list-table:: Frozen figures of run s4 against layout r18
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - cells added
     - 1,434
     - <= 1,590
   * - cells removed
     - 638
     - <= 700
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 3,001
     - <= 3,600

.. list-table:: Release 1.0 (run s3, r18) against release 1.1 (run s4, e5)
   :header-rows: 1

   * - Figure
     - s3
     - s4
   * - worst setup, func, SS (ps)
     - +57.5
     - +57.5
   * - worst hold, func, FF (ps)
     - +6.9
     - +6.9
   * - worst hold, shift, SS (ps)
     - +16.2
     - +12.1
   * - clock skew at port registers, latency (ps)
     - 59.1, 299.7
     - 58.9, 299.9
   * - port skew (ps)
     - 21.1
     - 20.9
   * - worst clock pin slew, TT (ps)
     - 43.9
     - 46.5
   * - static drop, VDD / VSS
     - 2.10% / 2.12%
     - 2.10% / 2.12%
   * - power on the workload
     - 220.2 mW
     - 220.4 mW
   * - synthesized cells, placed cells
     - 99,388, 125,384
     - 99,438, 126,180
   * - cell area, wire length
     - 20,275 um2, 1.333 m
     - 20,363 um2, 1.349 m
   * - coverage of lines, branches
     - 99.5%, 98.8%
     - 99.5%, 98.9%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - worst egress latency of the bench
     - 32.594 ns
     - 32.379 ns
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The own checks on the same layout:

.. code-block:: text

   clock tree: every domain within its limits in mode func at corner slow
   clock tree: every domain within its limits in mode shift at corner fast
   gray buses: all 32 within their limits at corner fast
   FIGURE latency_cycles 10
   vt share: SLVT 6.21% of 126180 cells, pass
   xcheck: 64065 samples of the control outputs, 0 unknown, 24 frames out
   scan shift: every chain shifts as predicted
   handoff check: func at slow, 32 port checks within 10 ps
   handoff check: shift at fast, 20 port checks within 10 ps
   LOSS WATCH port 3 refusal 1 clear 2
   loss_watch: every port met both coincidences
   own checks: all passed

The worst clock pin slew at the typical corner rose by 2.6 ps, to 46.5 ps against the ECO's bound of 48.9 and
sign-off's limit of 60, on a leaf that took new flops. The bound had been raised from 46.9 after the own clock check
of e5 at SS, before this figure was read. Not run here: the bench on TT views of the macros (there are none), a DRC
of the whole layout rather than the deck's sampled windows (146 of 726), and a chip-level read of the views beyond
the hand-off check.
