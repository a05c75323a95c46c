Top placement of 410e8a0
========================

Run top_01 took ``alf_top`` (RTL of 410e8a0) through synthesis, floorplan, power grid, global placement, repair and legalization, with the partitions as black boxes behind their stand-in views. Run top_02 placed the same netlist against views written from the partition's placed database. Both ran on 4 threads:

::

   make -f flow/alf_top/top.mk top-report top-image top-check TOP_RTL_DIR=<rtl of 410e8a0> TOP_SDC=<constraints>
   make -f flow/alf_top/top.mk top-report TOP_VIEWS_FROM=placed TOP_BUILD=<own folder> TOP_RTL_DIR=<rtl of 410e8a0> TOP_SDC=<constraints>

The constraints were ``constraints/alf_top.sdc`` with one line changed. Its derate of the memories names ``fakeram_256x128`` and ``fakeram7_256x32``, which exist only inside the partitions. Synthesis reads that as two SDC warnings and the flow stops:

::

   Warning: [SDC-002] constraints/alf_top.sdc:114: get_lib_cells: nothing is named */fakeram_256x128
   Warning: [SDC-002] constraints/alf_top.sdc:114: get_lib_cells: nothing is named */fakeram7_256x32

The runs derated ``*/fakeram7_128x64`` alone, the top's own memory. A second run of top_01 from the same inputs gave the same figures to the last digit.

Figures
-------

================================== ============= ============= =============
figure                             top_01 GP     top_01 placed top_02 placed
================================== ============= ============= =============
partition views                    stand-in      stand-in      placed
setup WNS at SS (ps)               -73.0         72.3          -259.6
setup TNS at SS (ps)               -3,219.7      0.0           -1,855.0
hold WNS, ideal clocks (ps)        8.3           8.3           2.4
global placement overflow          0.0994        0.0994        0.0998
top's cells                        33,790        34,325        34,420
cell area (um2)                    5,446         5,513         5,480
spine utilization                  25.2%         25.4%         25.3%
filled share of the rows           23.5%         23.8%         23.7%
busiest spine cross-section (nets) 1,059         1,023         993
global route overflow (tracks)     34            51            119
================================== ============= ============= =============

"GP" is the database after global placement (``3_3_place_gp``), and "placed" the one after the legalization and the setup repair that follows it (``3_6_place_repair_timing``). Synthesis gave 29,180 cells (10,934 registers), against a plan of 16,000. The cross-section counts the nets whose pins span a vertical cut of the spine, against 2,495 tracks of M2, M4 and M6 across it. Global routing left every overflowing gcell edge with free tracks:

::

   [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (342.0, 213.2) (344.3, 215.5) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

M6 carries 38% of its capacity, M4 34%, M2 20% and M7 1%. The tightest places lie next to the memories of the middle column, between a memory and a partition's pin row.

After global placement the worst paths of top_01 run from a partition's outputs into the merge's sample buffers of the same stripe (``u_stripe_3`` to ``u_merge.g_stripe[3].g_chroma[1].u_buffer.slot_tag``, -73.0 ps), so placement alone misses the -56 ps goal by 17 ps. The repair after legalization closes every path. In top_02 the views from the placed partition give shorter arcs, and the worst paths are others:

::

   core_rst_n -> sao0_ready                                -259.6 (VIOLATED)
   core_rst_n -> sao1_ready                                -258.0 (VIOLATED)
   u_stripe_0 -> scan_out[0]                                -79.0 (VIOLATED)
   u_stripe_5 -> scan_out[20]                               -74.4 (VIOLATED)

``sao<k>_ready`` is the AND of the link's ready and the core reset synchronizer's output, and the synchronizer sits far from the west-end ports, among the reset pipelines that it feeds. The bounded path from ``core_rst_n`` through it (1,111 ps less the 445 ps output budget) then crosses the spine twice, about 460 ps of it in buffers before the synchronizer's output gate. The scan ports carry a 500 ps budget at the functional period, and the end of a chain of stripe 0 or 5 crosses the whole die to its port at the east end. The functional clocks' own paths met, with 132.7 ps (``core_clk``) and 209.2 ps (``fab_clk``).

The views of top_02 were written from the partition's placed database as it stood in the partition's build folder during this run, a build that has no run record. Every M6 strap of VDD and VSS was made part of its pin, and the layers in use were blocked whole.

Choices on the way
------------------

Earlier runs on the RTL before 571bf81 set the upper row's orientation and the density. With stand-in constraints, MX and R180 both closed after repair (45.4 and 1.3 ps). R180 was kept for the halo links' lengths (Handbell-ALF top floorplan, section Partitions), which MX leaves over the 270 um slice spacing on four links. With the committed constraints, placement densities gave:

========== =========== ============= ================================
density    GP WNS (ps) placed WNS    global route overflow (tracks)
========== =========== ============= ================================
0.50       -42.8       47.3          165
0.65       5.9         87.0          2,804
========== =========== ============= ================================

Not covered
-----------

No clock tree, scan swap or stitch of the top's own flops, detailed routing, extraction or drop analysis was run. Hold is reported with ideal clocks only. Pin access to partition pins under the spine's M5 straps and the routability of the overflowing edges are unchecked until detailed routing. The stand-in views spend the whole port budget and the placed partition's views come from an unrecorded build of it, so neither is the partition's sign-off view. The top's sign-off configuration was not run.
