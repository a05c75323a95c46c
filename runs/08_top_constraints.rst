Top-level constraints on a first netlist
========================================

The top was synthesized once from the RTL at f5120be with the six partitions left as black boxes, by a script outside the flow, so that its constraints could be read against real names. The netlist has 28,379 cells of the top's own, 10,628 of them registers (6,915 um2).

The constraints were read in the flow's mode and in func and shift, and no name in them matched nothing. The reset ports, the FIFO's Gray pointers, its live flag, its entries and the asynchronous clears of its two reset crossings are all bounded by 1,111 ps with ``-ignore_clock_latency``, each with a false path for hold. The crossing clears map to the RESETN pins of DFFASRHQNx1.

The first early run failed ``sdc`` in shift mode, because the locked budgets of the ``sao`` and ``fs_`` ports apply to func alone, and no entry gave the scan ports, clocks and resets a budget. The top's sign-off configuration now keeps the stream budgets in shift mode and gives the other ports 0.5 ns each way. The second early run gave SIGNOFF PARTIAL, with lock, exceptions, sdc and constrained passing:

::

   PASS  exceptions   3 of 3 items passed, 76 s
   PASS  sdc          23 of 23 items passed, 77 s
   PASS  constrained  12 of 12 items passed, 78 s
   figures: exceptions=14 excepted_endpoints=992 max_delays_ns=1.111

Not judged: paths into and out of the partitions, which have no timing view yet, and the scan outputs, which have no driver before the top's scan chains are stitched. The synthesis estimate of this netlist (a miss of 226 ps at fab_clk) came from the flow's mode before ``test_mode`` was held low there. Its worst path ran from the reset pipeline through the test-mode bypass of the FIFO's reset crossing, a path that exists in shift mode only.
