=================================
Macro clock pins and hold repair
=================================

The macros' clock pins were taken off the clock nets before the tree was built and put back afterwards on the
nearest leaf whose registers are clocked within 10 ps of the tree's mean. Hold repair after the tree then ran into
its buffer limit with the cell store inputs still failing:

.. code-block:: text

   [INFO RSZ-0046] Found 6258 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 24342 buffers
   -134.4   slack (VIOLATED)   u_buffer.g_bank[0].u_cell_bank.u_high/wd_in[38]

The cell store's write data come from one flop and one inverter in the bank channel, about 45 ps at the fast
corner, against a macro hold time of 50 ps with its 10% derate and 8 ps of uncertainty. On top of that the leaf
chosen for the macro lay 46 to 59 um from the pin, and with the pin's 25 fF the macro was clocked 99 ps after its
leaf and 132 ps after the flops that launch its data.

Each macro clock pin now has a buffer of its own beside the pin, fed from the branch of its tree whose arrival,
with 0.25 ps/um for the wire to the buffer and 25 ps for the buffer, is nearest to 40 ps before the mean register
arrival, looked for within 40 um first. The macro is then clocked ahead of the flops that write it, which covers
its hold time and gives its read path the same lead.

.. list-table::
   :header-rows: 1

   * - 
     - Leaf of its own
     - Buffer on an early branch
   * - Hold buffers after the tree
     - 24,342 (stopped)
     - 10,482
   * - Of them on macro inputs
     - about 4,600
     - 1,282
   * - Worst hold after the tree (ps)
     - -134.4
     - 0 (margin met)

The bank 0 macros still find no early branch within 80 um, so they are clocked with their registers and keep
about 1,300 hold buffers on their inputs. Macro clock pins are not held to the skew limit, which names registers.
