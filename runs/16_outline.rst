Outline for 54% utilization
===========================

The specification plans 54% utilization at placement, and the partition at f8eee8f filled 57.8% of its core at 248 x 207 um (run 19's placement, ``make report``). The outline keeps its width, which the band of six memory pairs sets, and grows in height, so that the band, the west pair, the east memory and the U shape of the logic region stay as they are and the logic region and the two upper memories move up.

Derivation
----------

At 248 x 207 um the cells, taps and memories took 6,852.5 + 76 + 22,140.6 = 29,069.1 um2 of a 50,307.1 um2 core. At 54% the core needs 53,831.7 um2, which at the core's width of 245.808 um is 219.00 um of height, rounded up to 812 rows of 0.27 um (219.24 um). With the 1.08 um inset on both sides the outline is 248 x 221.4 um, and the die of three partitions across and two high becomes 3 x 248 + 2 x 10 = 764 um by 2 x 221.4 + 40 = 482.8 um.

Run 20
------

Run 20 placed the RTL of f8eee8f in the new outline, in a build folder of its own, through ``make report check-floorplan``:

::

   PASS utilization: 54.0% of the core (cells 6867, taps 89, macros 22141 um2), target 54 +- 6; rows 27.2% full
   48 passed, 0 failed

======================================= ============== ==============
figure                                  248 x 207 um   248 x 221.4 um
======================================= ============== ==============
core area (um2)                         50,307.1       53,890.9
utilization                             57.8%          54.0%
placed cells                            45,352         45,724
cell area (um2)                         6,852.5        6,867.5
placed WNS at SS, ideal clocks (ps)     63.9           51.0
hold at FF, ideal clocks (ps)           2.1            2.7
global placement overflow               0.0987         0.0992
======================================= ============== ==============

The floorplan check passed all 48 items there, with the filter-set pair at y = 197.64 um and the halo memory at y = 177.12 um, both flush with the top of the new core. The worst ends moved from the luma filter's partial sums and the line buffer's sequencer to a fetch flag, the luma filter's products and the classifier, all of them logic paths with over 50 ps to spare:

::

   u_line_buffer.u_fetch.pending[1][2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1034.64  983.66   50.99 (MET)
   u_window.g_lane[0].u_luma_filter.product_q[7][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1033.30  977.84   55.47 (MET)
   u_window.u_classifier.edge_v[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1044.43  988.48   55.95 (MET)

Not covered: the new outline was placed, not routed. The top's floorplan still holds 248 x 207 um in its own setting.
