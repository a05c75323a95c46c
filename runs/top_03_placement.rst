Top placement without spine memories
====================================

Runs top_03 to top_05 took ``alf_top`` through synthesis, floorplan, power grid, global placement, repair and legalization on 4 threads. The RTL is that of 3afdec7, unchanged up to ea3ab6c: the set half-words are paired in a register, so the top holds no memory, ``sao<k>_ready`` comes from the port slice's own register, and the partitions' scan chains start and end in registers at the ports. Run top_03 used the flow of 53342bb, and top_04 and top_05 that of ea3ab6c, which keeps the port registers in regions at the spine's ends.

::

   make -f flow/alf_top/top.mk top-report top-image top-check TOP_VIEWS_FROM=placed TOP_BUILD=<own folder> \
        TOP_STRIPE_DB=<placed partition> TOP_RTL_DIR=<rtl of 53342bb>
   make -f flow/alf_top/top.mk top-report top-check TOP_BUILD=<own folder> TOP_RTL_DIR=<rtl of 53342bb>

The partition's views in top_03 and top_04 were written from the placed database of run 12 (410e8a0, 45,661 cells, WNS 51.6 ps, 57.9% utilization), whose partition RTL is unchanged since. Top_05 used the stand-in views, which spend the partition's whole port budget. The constraints were ``constraints/alf_top.sdc`` as committed, which no longer derate any memory. Synthesis gave 29,066 cells with the placed views (10,886 registers), and the same run repeated gave the same figures to the last digit.

Causes and fixes
----------------

Top_02 missed by 260 ps on ``core_rst_n -> sao0_ready``, where the ready port was the AND of the first slice's ready and the synchronizer's output. The ready pin now comes from the ready register of the port slice, and the port slices take their reset from a pipeline of their own, ANDed with the synchronizer's output, so that the register clears at the first edge of a core reset. The path from ``core_rst_n`` ends at that register, within the reset ports' bound of one period.

The ends of the partitions' scan chains crossed the die to their ports within the 500 ps port budget (-79 ps). Each chain now starts in a register at the west end and ends in one at the east end.

In top_03 both paths met, but the placer drew the registers that belong at the ports inland: the core reset synchronizer stood at x = 477 um, a ``scan_in_q`` register at x = 228 um and a ``scan_out_q`` register at x = 567 um. Top_04 keeps them in regions at the spine's ends (Handbell-ALF top floorplan, section Port regions). With the registers alone in the regions, a trial left 135 tracks of global-route overflow at the west region's edge, since their select gates stayed outside. With those gates in the regions it left 15.

Figures
-------

================================== ============ ====== ====== ========
figure                             top_02       top_03 top_04 top_05
================================== ============ ====== ====== ========
partition views                    placed       placed placed stand-in
port regions                       no           no     yes    yes
setup WNS at SS after GP (ps)      not recorded 55.0   -121.6 -136.8
setup TNS at SS after GP (ps)      not recorded 0.0    -859.4 -2,252.8
setup WNS at SS, placed (ps)       -259.6       127.8  125.0  87.9
setup TNS at SS, placed (ps)       -1,855.0     0.0    0.0    0.0
hold WNS, ideal clocks (ps)        2.4          9.4    0.4    3.2
global placement overflow          0.0998       0.0999 0.0930 0.0961
top's cells                        34,420       33,571 33,614 33,380
cell area (um2)                    5,480        5,399  5,388  5,415
spine utilization                  25.3%        17.9%  17.9%  17.9%
busiest spine cross-section (nets) 993          946    1,416  1,393
global route overflow (tracks)     119          0      15     15
================================== ============ ====== ====== ========

"Placed" is the database after legalization and the setup repair that follows it (``3_6_place_repair_timing``), and GP the one after global placement (``3_3_place_gp``). Top_02's figures are those of its own record, made with the six memories in the spine. The spine's utilization fell with them. The cross-section counts nets against 2,495 tracks of M2, M4 and M6. In top_04 it peaks at the west region's edge (x = 24 um). Global routing left 15 gcell edges one track over capacity, all with free tracks, and filled the tightest gcell, at (21.7, 217.7) um on that edge, to 100% of what detailed routing can use.

Worst paths of top_04 at the slow corner, after repair, by group:

::

   g_spine[2].u_rx.u_input.head -> u_stripe_3                          125.0 (MET)
   u_stripe_3 -> g_spine[2].u_rx.u_input.space_q                       148.8 (MET)
   u_merge.taken_q[11] -> u_merge.u_arbiter.after_q[17]                146.3 (MET)
   u_merge.u_fifo.rd_data[160] -> fs_tag[0]                            173.3 (MET)
   fs_ready -> u_merge.u_fifo.rd_data[165]                             187.8 (MET)

After global placement the worst path of top_04 ran inside stripe 3's decoder (``column_beat_q[0] -> band_q[2]``, -121.6 ps), and that of top_05 from stripe 2's ``halo_e_ready`` into stripe 3's decoder (-136.8 ps). The repair closed both.

================================================= ======= ======= =======
path, slack after repair (ps)                     top_03  top_04  top_05
================================================= ======= ======= =======
``core_rst_n`` to the port slices                 275.2   679.0   676.3
port slice to ``sao<k>_ready``                    135.9   488.1   457.8
``scan_in`` to ``scan_in_q``                      312.2   499.8   482.8
``scan_in_q`` to a partition's ``scan_in``        359.2   206.0   267.5
a partition's ``scan_out`` to ``scan_out_q``      342.5   181.9   322.5
``scan_out_q`` to ``scan_out``                    278.2   448.3   414.9
stripe 2's outputs to the merge                   234.6   233.8   87.9
stripe 3's outputs to the merge                   278.8   277.7   98.6
``write_live_q`` to the clear of ``u_write_live`` 1,022.3 1,024.6 1,015.6
================================================= ======= ======= =======

The paths from stripes 2 and 3 into the merge met with either view, so the merge takes no input register for them. In top_05 after global placement they had 8.8 ps and 44.6 ps, and the path from ``scan_in_q`` to stripe 2's ``scan_in`` -95.7 ps.

Early sign-off
--------------

The early run on top_04's synthesized netlist gave SIGNOFF PARTIAL, with lock, exceptions, sdc and constrained passing, and placement not applicable to a netlist:

::

   PASS  exceptions   3 of 3 items passed, 117 s
   PASS  sdc          23 of 23 items passed, 119 s
   PASS  constrained  12 of 12 items passed, 119 s
   figures: exceptions=14 excepted_endpoints=1098 max_delays_ns=1.111

Paths into and out of the partitions were not judged, since the sign-off configuration gives the partition no Liberty. The early run on top_04's placed DEF stopped before any check, because the port list that sign-off makes for the partition from its RTL names ``out_luma_valid`` as a single bit, while the DEF connects ``out_luma_valid[0]``:

::

   [WARNING ODB-0100] error: netlist component-pin (u_stripe_2, out_luma_valid[0]) is not defined

Not covered
-----------

No clock tree, scan swap or stitch of the top's own flops, detailed routing, extraction or drop analysis was run. Hold is reported with ideal clocks only. The regions' edge and the 15 overflowing gcell edges are unchecked until detailed routing. The placed partition's views come from the database of run 12, not from the partition's sign-off views, and the early run could not judge the placed DEF.
