ECO too_many
============

A test of the metal-only ECO stage on a change that the spares can't take. The change (``eco/too_many``) gives the luma output row ``out_luma_y`` the product of the band row and the CTU column, a multiplier of 13 bits by 4. It is no change to make, and the stage must stop at the mapping with its message. ``make eco-selftest`` runs it and fails if the stage gets past the mapping or stops without the message. The released layout was the release 1.2 partition of the run record ECO stripe_fault.

::

   make eco-selftest ECO=stripe_fault ECO_RELEASED_BUILD=/work/main/build/flow

Result
------

eqcheck found 13 output registers changed, and two registers that the released netlist lacks: ``luma_band_y[0]`` and ``luma_band_y[1]``, which the release dropped because nothing read them. The logic in front of the changed points took 124 gates of the new netlist, cut at 55 signals, and mapped onto 140 gates of the spare masters. The stage stopped when the first full adder found no spare within reach:

::

   eco points: 15 changed points, 2 new registers, 0 removed; the other points proved equal
   eco: 15 changed points, 2 new registers, 124 gates of the resynthesized netlist cut at 55 signals (2 new, 18 register, 35 reused)
   Note: [FLOW-040] 140 cells, 0 of them registers, area 15.5; no path is timed, so the design is built for area
   eco: the change needs a FAx1_ASAP7_75t_L (gate _199_, for u_window.out_luma_y[10]$_SDFFE_PP0P_, u_window.out_luma_y[11]$_SDFFE_PP0P_,
   u_window.out_luma_y[12]$_SDFFE_PP0P_ and 7 more) within 25 um of its pins (101.2 178.4 to 186.3 244.6 um), and the clusters
   there hold no free spare of it or of a master that can stand in for it; the change maps onto 27 AND2, 12 AO21, 1 AO221, 6 AO32,
   1 AO332, 23 FA, 34 INV, 10 OA332, 11 OAI22, 10 OR2, 5 XOR2, and the free spares there are 2 AO221, 2 AO32, 3 AO332, 2 BUF,
   1 INV, 4 OAI22, 1 OR2, 2 XOR2

================================================ ===================================
figure                                           too_many
================================================ ===================================
changed registers, new registers                 13, 2
gates of the new netlist, mapped gates           124, 140
full adders, inverters among the mapped gates    23, 34
spare flops needed, free within reach            2, not reached
stage time to the stop                           about 2 minutes, synthesis 75 s of it
================================================ ===================================

The gates are taken from the points backwards, so the spares near the output registers went to the last stages of the adder tree, and the box in the message is that of the first gate that found none. The message counts what is left free in that box when the stage stops. The whole partition holds 56 ``FA`` spares, two a cluster, so a change with 23 full adders can't be made within 25 um of its points, whatever their order.

The same self-test also sees the stage's other two checks fail on bad inputs: the routing check on a log whose round left two router violations, and the proof of the ECO's netlist on a copy of stripe_fault's netlist in which the spare ``OR2`` ``spare_24_9``, in front of the ``out_luma_pic`` registers, is an ``XOR2`` (eqcheck: NOT-EQUIVALENT, exit 1).
