Scan chains re-stitched on the clock tree's leaves
==================================================

Run 25 rebuilds the partition from the clock tree to the final database at 5e93888, on the placement of the release (run 24). Its flow change is the re-stitch of the four scan chains after the tree, described in the flow document, section Scan. Sign-off was not run.

Cause
-----

The chains are stitched by location after global placement, before there is a tree. Neighbours in a chain then often hang on different leaves. In three such steps, sampled at FF in run 25's database after the tree, the capture clock arrived 40 to 56 ps after the launch clock, of which only 22 to 28 ps came back as common path pessimism. The hold repair after the tree and again at global routing bought that back with buffers on the scan inputs, 1,423 of the release's 3,486 hold buffers. In run 24, 4,199 of the 8,174 neighbour pairs sat on different leaves, and 1,084 of those had hold buffers in front of the SI pin, against 3 of the 3,975 pairs on one leaf.

Fix
---

``flow/scan_restitch.tcl`` runs in the cts stage after the memories' branches are hung and before the constraints are read for the repairs. It keeps each chain's flops and ends and orders them leaf by leaf. The stage prints per chain:

::

   [INFO FLW-0905] scan: chain 0, 2044 flops on 79 leaves, neighbours on one leaf 979 before and 1965 after, scan wire 6204 um before and 3106 um after
   [INFO FLW-0905] scan: chain 1, 2045 flops on 92 leaves, neighbours on one leaf 976 before and 1953 after, scan wire 6106 um before and 2866 um after
   [INFO FLW-0905] scan: chain 2, 2044 flops on 106 leaves, neighbours on one leaf 978 before and 1938 after, scan wire 6043 um before and 3315 um after
   [INFO FLW-0905] scan: chain 3, 2045 flops on 91 leaves, neighbours on one leaf 1042 before and 1954 after, scan wire 6005 um before and 3364 um after
   [INFO FLW-0906] scan: 37 buffers and inverters of the old scan paths removed

The scan wire is the sum of the Manhattan distances between the centres of neighbouring flops. The 37 cells removed are inverters (``rebuffer*``) that the placement's timing repair had put between a flop's output and the old scan input of its neighbour.

Figures
-------

Hold buffers by what they end on are counted by ``scripts/cell_breakdown.py`` on the final netlist and DEF. Timing is from ``make report-final``, on the flow's own extraction.

========================================== ============== ==============
figure                                     run 24         run 25
========================================== ============== ==============
neighbour pairs on one leaf (of 8,174)     3,975          7,810
scan wire, flop to flop                    24,358 um      12,651 um
hold buffers on scan inputs (chains)       1,423 (1,073)  160 (107)
hold buffers, all                          3,486          2,270
hold buffers inserted after the tree       2,233          1,647
hold buffers inserted at global routing    1,227          600
standard cells                             49,457         48,234
setup WNS, SS                              34.7 ps        39.4 ps
hold WNS, FF                               10.1 ps        10.3 ps
hold WNS, SS                               31.6 ps        35.7 ps
register skew, SS                          39.3 ps        41.5 ps
gcell edges over after global routing      6              13
detailed routing violations                0              0
========================================== ============== ==============

Every gcell edge over capacity still has free tracks. Hold buffers on data and memory inputs changed little (956 and 913 in run 24, 962 and 954 in run 25).

What is left
------------

No pair on one leaf has a hold buffer. At FF the clock-to-QN of SDFHx1 in the sampled paths (38 to 44 ps) exceeds the SI hold time (8.5 to 9.6 ps) with the 8 ps uncertainty and the 10 ps margin of the repair. The 160 buffers left stand on 104 of the 364 steps between leaves and on the four paths from ``scan_in``, whose minimum input delay is 0. A step into a later leaf, taken from the tree's database with placement parasitics, reads:

::

                    0.0    0.0   clock core_clk (rise edge)
                  190.1  190.1   clock network delay (propagated)
            17.3    0.0  190.1 ^ u_window.u_classifier.rank_d_min[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      1.3   16.7   37.8  227.9 v u_window.u_classifier.rank_d_min[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.6    5.2   15.1  243.0 v hold12516/Y (BUFx2_ASAP7_75t_R)
             5.2    0.0  243.1 v hold_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0    0.0   clock core_clk (rise edge)
                  230.4  230.4   clock network delay (propagated)
                    8.0  238.4   clock uncertainty
                  -21.8  216.5   clock reconvergence pessimism
                    8.5  225.0   library hold time
                          18.0   slack (MET)

No further change was tried, since the steps between leaves are few. The order of the leaves is geometric and does not look at their clock arrival.

Checks
------

``make check-scan`` shifted all four chains (2,044, 2,045, 2,044 and 2,045 flops), ``check-selftest-final``, ``check-slvt`` and ``check-layout`` passed, and ``check-selftest`` sees the re-stitch stop on an open SI and on a flop that feeds two SI pins. Two builds of the stage, before and after a change to the script that kept its logic, gave the same databases, netlist and DEF byte for byte. The second build stopped at global routing and again at detailed routing. A stage that writes the same database as before leaves the next stage's inputs unchanged, so that stage's stamp stands although the stage before has deleted its results. The stamps of global routing, routing, final and views were removed by hand. Not checked: sign-off, the top on this partition's views, and equivalence of the re-stitched netlist.
