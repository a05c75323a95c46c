Buffer sites at the memory clock pins
=====================================

Run 27 rebuilt the partition from synthesis on the integrated main branch (scan re-stitch after the tree, input hold budgets, memory clock branches of buffers) with buffer sites at the band's clock pins. The outline and the macro places are unchanged. Slews and leads are timed as in run 26 (``flow/report_memory_clock.tcl``), on the flow's extraction and on sign-off's.

Cause
-----

The twelve band memories face each other in pairs across a 6 um channel, and their clock pins lie at the south end of it. The rows' halo (3.0 um in x) leaves no row in the channel, so the end buffer stood at the nearest row north of the band, 86 to 112 um away, and the end net was wire alone. It gave 106 to 139 ps of slew at SS and a delay that does not scale between corners, which drove the hold buffers on memory inputs.

Change
------

The floorplan now adds six rows (1.62 um) at the south end of each band channel, 0.5 um clear of both memories and on the core's site grid, with an end cap at each row end. The memory grid's halo in the power grid is 0.5 um instead of 1.0 um, so that the rails of these rows reach the pair of M5 straps that crosses every channel. A placement blockage keeps the sites empty through placement and is lifted before the clock tree, so the branch builder puts each end buffer at the row point nearest its pin. The floorplan check admits cells inside the sites and fails a site that comes within 0.5 um of a memory (``make check-selftest``).

The end buffers land 0.6 to 2.6 um from their clock pins, all twelve in the new rows.

Results
-------

Memory clock slew and lead, sign-off extraction of run 27 (flow extraction within 2 ps):

=================== ============ ============ ============
memory              lead SS (ps) lead FF (ps) slew SS (ps)
=================== ============ ============ ============
``u_ctu_chroma_0``  0.9          -3.2         31.1
``u_ctu_chroma_1``  2.6          -0.9         31.2
``u_ctu_chroma_2``  33.4         14.1         31.8
``u_ctu_luma_0``    35.1         15.0         31.9
``u_ctu_luma_1``    37.9         16.2         31.7
``u_ctu_luma_2``    34.9         18.2         31.9
``u_ctu_luma_3``    29.2         14.1         32.1
``u_ctu_luma_4``    13.6         7.0          31.2
``u_ctu_luma_5``    15.5         8.1          31.1
``u_line_luma_0``   36.0         15.1         31.9
``u_line_luma_1``   -15.1        -7.5         31.1
``u_line_luma_2``   -9.5         -4.0         31.2
``u_line_chroma_0`` 75.6         38.4         44.6
``u_line_chroma_1`` 77.3         40.1         40.6
``u_set_0``         63.6         39.3         32.1
``u_set_1``         65.9         40.2         32.1
``u_left_columns``  67.8         40.7         32.4
``u_halo``          67.1         32.2         31.7
=================== ============ ============ ============

The registers' mean arrival is 291.1 ps at SS and 161.3 ps at FF. The branch builder still missed its aims by 4 to 35 ps after ten passes, with 43.4 ps per repeater stage.

================================== ============= =============
figure                             run 26        run 27
================================== ============= =============
memory clock slew, SS, sign-off    139.1 ps      44.6 ps
memory clock slew, SS, flow        139.4 ps      43.7 ps
hold buffers ending on memory      487           86
inputs (chains with a memory end)
memory inputs behind hold buffers  271 of 2,258  43 of 2,258
hold buffers, all                  2,716         448
setup slack, SS, sign-off          31.4 ps       30.7 ps
hold slack, FF, sign-off           10.2 ps       12.0 ps
hold slack, SS, sign-off           30.1 ps       27.3 ps
memory clock branch cells          71            75
standard cells                     48,873        47,477
================================== ============= =============

Of the 86 hold buffers on memory inputs, 63 are on chains that end on memory inputs alone and 23 on chains that also end on data inputs. Run 26 was built without the scan re-stitch and the input hold budgets, so the drop in scan and data input hold buffers (1,362 to 181 and 848 to 133) is not this change's, and the memory figures are compared against a different base. The main branch was not rebuilt without the sites.

Sign-off's timing groups passed (``--only timing``):

::

   PASS  electrical   13 of 13 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 303 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 875 s
   PASS  constrained  19 of 19 items passed, 876 s
   PASS  clocks       10 of 10 items passed, 876 s
   PASS  sdc          20 of 20 items passed, 877 s

Sign-off's layout groups passed on run 27 too (placement 4 of 4, grid 7 of 7, macros 15 of 15, and frozen has nothing to check). Detailed routing ended with no violation and the antenna repair with none. The floorplan check passed on the placed design (54 of 54), including the six site checks and the keep-outs.

Unchecked
---------

Sign-off's lvs group passed (7 of 7), ``make check-layout`` passed on the routed DEF (54 of 54), ``make check-scan`` shifted all four chains, and ``make check-selftest`` passed with the new site case. Sign-off's drc group passed (3 of 3, in 1,415 s), though the deck ran on 115 of the die's 575 windows, drawn at random, so a window with a channel site may not have been among them. The top was not rebuilt on this partition's views, and a second build to show that the run repeats byte for byte was not made.
