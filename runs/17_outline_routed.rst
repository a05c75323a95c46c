The taller outline routed
=========================

Run 21 took the RTL of f8eee8f through ``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout of 626cf10, in the outline of 248 x 221.4 um. Its tree builder put inverter pairs below the root, where the memories' branches had followed buffers alone and stopped (``cts: the register tree has 1 buffers``); since 626cf10 they follow inverters too and tap the tree only where its clock is upright.

Verdict
-------

::

   fail drop/VSS: 1.3453 % (at most 1), 9.42 mV at macro_clock_end_1010160 (230.958, 174.96)
   SIGNOFF FAIL alf_stripe (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The worst drop sits on the end buffer of ``u_left_columns``' branch, a BUFx24 that the sizing of the branches chose, in the short rows between that memory and the halo memory, which the taller outline opened. In every earlier run the worst drop was also at a branch's end buffer, at the edge row next to the band, but at 0.5 to 0.84%. The own figure check failed on the same drop (``FAIL static IR drop: ir_drop_pct 1.345 %, bound 1 %``); the scan shift, the SLVT count and the layout check passed, at 54.7% utilization after routing.

============================================ ============== ==============
figure                                       run 19         run 21
============================================ ============== ==============
outline (um)                                 248 x 207      248 x 221.4
setup slack, func SS (ps)                    32.1           46.5
hold slack, func FF (ps)                     12.2           10.1
register skew (ps)                           19.5           37.7
register insertion at SS (ps)                322.3          338.0
static IR drop, worst net                    0.64%          1.35%
memory lead at SS, flow extraction (ps)      59.0 to 105.3  19.3 to 101.1
cell area (um2)                              7,195          7,249
gcell edges over capacity, global routing    4              6
router violations, DRC markers               0, 0           0, 0
============================================ ============== ==============

Not covered: the drop and the wider spread of the leads are open in this outline. The end buffers' size wants a cap, or a place one row in from the edge rows, and the memories above the band want their leads aimed again. The run's figures were written to the checkout's own ``runs/signoff.csv`` and not kept, so the project's record stays that of run 19, which the hand-off comes from.
