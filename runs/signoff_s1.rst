=======================
Whole sign-off run s1
=======================

Run s1 is the whole sign-off command on layout r10 (commit d1a6299), both modes at SS, TT and FF, with the workload
for power. It read the layout from a clean clone of that commit, with four cores. The functional mode closes at
every corner, and the run fails on three groups:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[11], scan_in[12], ...
   FAIL  slack        36 of 39 items passed
           fail hold/shift/SS: -0.06277 ns (at least 0), rx_data[1011] to g_lane[15].u_lane.u_write.rx_data_q[21]$_DFF_P_/D
           fail hold/shift/FF: -0.041289 ns (at least 0), scan_in[11] to u_buffer.u_admit.class_count[0][2]$_DFFE_PP_/SI
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 10.482 % (at most 3), 66 mV at g_lane[14].u_lane.u_store.u_macro (44.14, 26.88)
           fail drop/VSS: 9.0505 % (at most 3), 57 mV at g_lane[13].u_lane.u_store.u_macro (28.75, 26.88)
   OPEN  crossings    7 of 8 items passed
           fail synchroniser/g_lane*.u_lane.u_write.write_gray: ... stage 2 of 3 (...u_read_gray_sync.stage[1][6])
           must feed one flip-flop of its own clock and nothing else, and feeds ...stage[2][6], scan_lockup_0_0

.. list-table:: Worst slack of run s1 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func
     - +0.0496
     - +0.0192
     - +0.0084
   * - shift
     - +4.3526
     - -0.0628
     - -0.0413

The passed groups include drc, lvs, equiv, rtl, structure, placement, grid, power, corners, parasitics, macros,
bench, coverage and gatesim. The causes and the next steps:

- Shift-mode hold: the flow repairs hold in the functional mode only, so the input ports' 0 ns minimum delay in shift
  mode and the paths from scan_in to the first SI are not repaired. The next layout repairs hold with the shift
  constraints as a second scene.
- Unbuffered scan inputs: the ports are buffered before the chains are stitched, when these inputs have no load.
  Buffering them after the stitch is the fix.
- Static drop: the worst points are at the west lane stores. The feed points of the configuration are an estimate
  of the bump map, and the drop has not been diagnosed further.
- Crossings: fixed in the scan stitch of commit e4f286b, which layout r11 uses; no whole run has read r11 yet.

The rows stand in signoff/pending with these figures. The checks that were still running when this record was
written (routing, clocks, sdc, constrained, exceptions, goals and record) are not reported here, and the run has
no verdict yet.

The session that ran s1 ended before its verdict. Its misses were mended in layouts r12 and r13, recorded in
*Shift-mode hold, scan ports and the supply*, and the whole run s2 on r13 passed (*Whole sign-off run s2*).
