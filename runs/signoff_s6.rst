====================
Release run s6 (n13)
====================

Run s6 was the first release run of release 2.0. A clean clone of commit 4df7c93 beside the locked limits built
layout n13 with ``make gds`` (DEF and netlist equal to n13's, bit for bit) and ran ``signoff run -j 6 --release
signoff/dalkeith_ibuf.toml`` in 68 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2516 s
   PASS  clocks       61 of 61 items passed, 4053 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dalkeith_ibuf (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

A release takes no pending row, so the mutant bar (25 of 30 against 26, DR-25) failed it; every other check passed,
the record check with its 20 figures within 2% of w3's. The own checks on the same clone then missed the clock trees'
skew at SS (core_clk and scan_clk 67.6 ps against 60), and the hand-off check stopped in shift mode at scan_in[12]
(runs/build20.rst, sections Wide root nets under clock gates and Hand-off check in shift mode, gives the
fixes). Release 2.0 moved on to layout n16.
