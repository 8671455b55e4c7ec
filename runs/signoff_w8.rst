=================
Whole run w8 (k9)
=================

Run w8 was the whole sign-off run of layout k9. A clean clone of commit e628e50, whose sibling folder holds the
locked limits, rebuilt k9 from an empty build folder with ``make gds``, and its DEF and netlist equal those of the
working tree bit for bit. ``signoff run signoff/dalkeith_ibuf.toml -j 10 --record --out build/signoff/w8`` judged
it in 68 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  slack        39 of 39 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  routing      6 of 6 items passed, 4003 s
   PASS  clocks       61 of 61 items passed, 4103 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +33.7 ps, hold at FF +10.6 ps, power 109.2 mW, 115,783 placed cells and 19,579 um2 of cell area,
IR drop 1.27% (VDD) and 1.39% (VSS). The project's own checks, ``make handoff`` and ``make check-cases`` passed on
the same clone, with the clock check of commit e628e50 (57.4 ps at SS, 56.6 ps at FF in shift mode).

k9 is not released. The clocks check's figure clock_skew_ns came to 59.3 ps, from scan_clk in shift mode at SS
between scan_lockup_3_1 (343.6 ps, midway between early and late) and lane 4's pop_pointer[6] (284.3 ps), where
the project's check had the lockup earlier than the latest register. The check read the flow's parasitics, from
the router's extraction, which put that lockup's falling edge at 357.3 ps late against 369.9 ps on the sign-off's.
With parasitics extracted by OpenROAD as the sign-off extracts them (commit 00497d3), the check misses on k9 in
shift mode at SS: 64.5 ps on late arrivals, 60.7 ps midway (runs/build22.rst, section Extraction). The figures
that w8 wrote to runs/signoff.csv were replaced by those of the next whole run.
