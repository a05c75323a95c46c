Placement at f5120be
====================

Run 07 took the RTL at f5120be (one lane, 43,788 cells at synthesis) through the whole flow to placement, with the settings of run 04. It meets the placement goal with 22.8 ps to spare at SS, and sign-off's early run passes on the placed DEF.

The worst ends are still the classifier's gradient sums, now with slack to spare, then the products of the chroma, luma and CC-ALF filters:

::

   u_window.u_classifier.sum_d0[15]$_DFFE_PP_/D          1034.45 1011.60   22.85 (MET)
   u_window.u_classifier.sum_v[14]$_DFFE_PP_/D           1033.71 1010.43   23.29 (MET)
   u_window.u_classifier.sum_h[15]$_DFFE_PP_/D           1044.97 1020.13   24.84 (MET)
   u_window.u_chroma_filter.product_q[3][18]$_DFF_P_/D   1031.56  997.80   33.77 (MET)
   u_window.g_lane[0].u_luma_filter.product_q[5][19]$_DFF_P_/D 1045.79 1010.77 35.01 (MET)

================================ =========
figure                           run 07
================================ =========
placed WNS (ps)                  22.8
placed TNS (ps)                  0.0
hold at FF, ideal clocks (ps)    2.3
global placement overflow        0.0988
placed cells                     48,517
standard-cell area (um2)         7,165
scan flops, in four chains       8,306 (2,076 or 2,077 each)
utilization of the core          58.4%
filled share of the rows         33.0%
SLVT instances                   0
================================ =========

The floorplan and scan check passed all 48 of its items, with utilization inside its window of 54 +- 6 points. Sign-off's early run on ``3_place.def`` gave SIGNOFF PARTIAL with lock, placement (taps of all 48,517 cells), sdc, constrained and exceptions passing in both modes.

Not covered here: clock tree, routing, extracted parasitics and the fast corner with real clocks. The memories' timing rests on their typical-only view and is an estimate. Utilization is 4.4 points over the target because the RTL is 1.56 times the planned cell count, so the outline will have to grow at RTL freeze unless the RTL shrinks.

A run from a fresh checkout at ef09e70 (run 09), with the platform copy and every stage built anew, gave 43,432 cells at synthesis and placed WNS 54.9 ps, TNS 0, 46,946 placed cells and 58.1% utilization. The floorplan check passed all 48 items there too, and both checks failed on their bad inputs. Its worst ends had moved to the products of the chroma and luma filters.

Run 12, at 410e8a0, is the latest. It placed 45,661 cells with WNS 51.6 ps, TNS 0 and 57.9% utilization, passed all 48 items of the floorplan check, and was proved equal to the RTL with ``scan_en`` held low. Sign-off's early run passed lock, placement (taps of all 45,661 cells), exceptions, constrained and sdc. The worst ends are the classifier's accumulators and the luma filter's partial sums and products:

::

   u_window.u_classifier.acc[1][2]$_DFFE_PP_/D                   1045.19  993.59   51.60 (MET)
   u_window.g_lane[0].u_luma_filter.partial_q[2][20]$_DFF_P_/D   1027.61  973.26   54.35 (MET)
   u_window.u_classifier.acc[2][4]$_DFFE_PP_/D                   1034.65  976.31   58.33 (MET)
