Top from placement to GDS
=========================

Runs top_06 to top_09 took ``alf_top`` through scan, clock trees, global and detailed routing, extraction and the GDS merge, on 4 threads, with the top's RTL of 4f935d0 (unchanged at 2e555b0). Top_06 to top_08 used the partition's hand-off of 18:13 (``build/handoff/alf_stripe``). Top_09 used the hand-off that the partition's sign-off run of 4cb0ec5 judged, whose abstract is the same and whose views, netlist and GDS are newer:

::

   make -f flow/alf_top/top.mk top-final TOP_RTL_DIR=<rtl of 4f935d0> TOP_STRIPE_HANDOFF=<hand-off of 4cb0ec5>
   make -f flow/alf_top/top.mk top-check-slvt top-check-routed top-scan top-scan-partitions top-flat top-check-selftest top-picture-routed TOP_RTL_DIR=... TOP_STRIPE_HANDOFF=...
   signoff run signoff/alf_top.toml --out build/flow/alf_top/signoff -j 4   # from a clean clone of 2e555b0

Causes and fixes
----------------

In top_06 the repair after placement chased -612 ps at the FIFO's ``fs_`` registers. The scan swap replaces each flop, and the timer drops every exception that names a replaced instance, so the FIFO's crossing bounds had gone and the crossings were timed as plain paths between the two clocks. The flow now reads the constraints again right after the swap, and the placed WNS went to +109.6 ps. The same trial timed ``scan_en`` from ``core_clk`` into the ``fab_clk`` flops, which is now a false path in the flow's own mode.

In top_07 detailed routing stopped at once:

::

   [ERROR DRT-0073] No access point for u_stripe_3/cfg_ready (alf_stripe). 944 pins have none ... 944 pins of blocks lie on no track of their layer

These were the pins of the upper row. Turned by 180 degrees, a partition's M5 pins land on the top's tracks only where its west edge lies at 0.040 um modulo 0.048 um. The floorplan now moves stripes 3 and 4 by 8 nm to the west and stripe 5 by 40 nm to the east, and checks every pin. Top_08 and top_09 then routed with no violation in the router's count.

The tree builder balanced the partitions' clock pins against the top's registers by the insertion delay in their views, so no hand balancing was needed. The partitions' registers came out 16 to 35 ps ahead of the mean of the top's.

Figures
-------

================================== ============== ==============
figure                             top_08         top_09
================================== ============== ==============
partition hand-off                 18:13          4cb0ec5
top's cells after synthesis        28,756         28,777
setup WNS at SS, placed (ps)       109.6          119.8
top's core_clk registers (ps)      782 to 802     867 to 891
partitions' registers (ps)         15 to 28 early 16 to 35 early
fab_clk registers (ps)             345 to 347     340 to 342
hold buffers, tree and GRT         5,110 + 4,399  4,690 + 4,637
setup WNS at SS, global route (ps) 64.3           28.9
hold WNS at FF, global route (ps)  10.8           11.5
global route overflow (tracks)     252            204
router violations                  0              0
wire (um), of it on M7             558,685; 4,627 561,925; 5,286
standard cells, final              47,622         47,327
cell area, final (um2)             7,376          7,293
setup WNS at SS, final (ps)        125.9          63.7
hold WNS, final (ps)               5.1            6.7
================================== ============== ==============

The final figures are the flow's own report, with one extraction read for both corners. The global-route figures come from a timing session on the routed guides. The overflow lies at the west region's edge and every edge over capacity had free tracks.

Flat timing
-----------

``top-flat`` on top_09, with the partition's netlist and extraction of 4cb0ec5 under each of the six instances:

====== ====== =============== ==============
mode   corner setup WNS (ps)  hold WNS (ps)
====== ====== =============== ==============
func   SS     40.1            7.0
func   FF     333.7           1.1
shift  SS     207.6           7.0
shift  FF     650.6           1.1
====== ====== =============== ==============

TNS was 0 in every case. The worst setup path runs inside stripe 5's line buffer (``ring_base_slot[0]`` to ``src_chroma_base[22]``), and the worst hold path from ``sao2_valid`` into its port slice. In top_08 the worst hold at FF was 0.1 ps at a memory address pin inside stripe 2. 997 drivers had no parasitics, all outputs that drive no wire (unused half-adder and memory outputs and buffers inside the partition). With a missing partition extraction the script stopped with STA-1640 and printed no result line.

Own checks
----------

=================================== =========================================================================
check                               top_09
=================================== =========================================================================
``top-check-slvt``                  45,012 netlist instances and 145,092 DEF components, no SLVT
``top-check-routed``                109,306 M7 shapes, none on or beside a reserved track; 45,831 routed
                                    signal nets, no shape above M7
``top-scan``                        chains 24 (10,620 flops) and 25 (206 flops) pass
``top-scan-partitions``             all 26 chains pass, partition chains of 2,085 and 2,086 flops with
                                    8,789 or more bits compared on each
``top-check-selftest``              an SLVT inverter, a wire on a reserved track, a wire on M8 and two
                                    swapped SI nets are each found
=================================== =========================================================================

The same checks passed on top_08.

Sign-off
--------

The whole run of top_09 started from a clean clone of 2e555b0 and was stopped in drc, which checks a fifth of the die's 10 um windows (709) and had finished 63 of them after about 20 minutes on 4 threads. Every check that ended before then passed, apart from design and crossings:

::

   PASS  equiv        6 of 6 items passed, 715 s
   PASS  slack        42 of 42 items passed, 940 s
   PASS  lvs          7 of 7 items passed, 1793 s
   PASS  clocks       16 of 16 items passed, 2076 s
   PASS  routing      6 of 6 items passed, 2191 s
   PASS  ir           2 of 2 items passed, 2527 s
           note: static, with ideal supplies: VDD over its 210 pin shapes on M9; VSS over its 213 pin shapes on M9
   PASS  gatesim      18 of 18 items passed, 2793 s

size, structure, placement, grid, macros, bench, parasitics, electrical, corners, coverage, power, constrained, exceptions and sdc passed too. The timing check reads the partitions through their views: setup 77.8 ps and hold 28.8 ps at SS in func, hold 5.8 ps at FF. The static drop was 1.18% on VDD and 1.15% on VSS against the top's 2.0%, fed over all M9 pins, since the chip's bump plan is not known.

Design also failed there on an ``ifndef SYNTHESIS`` in ``rtl/alf_output_merge.sv``, which the RTL no longer has at 69aa62f. Crossings failed first on the registers that take a reset asserted at once as a synchronous reset: the sao port slices behind the early core reset, and the FIFO's read half behind the synchronized fabric reset. Each now has an entry of scheme other with its reason, which sign-off prints as not verified. A later run with ``--only design,crossings,levels,bench,goals`` at 69aa62f gave:

::

   FAIL  design       13 of 14 items passed, 27 s
           fail macros: 1 macros of the RTL are missing from "macros": alf_stripe
   PASS  crossings    9 of 9 items passed, 60 s
   PASS  bench        13 of 13 items passed, 64 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail alf_stripe: build/flow/alf_stripe/signoff/report.json says FAIL, but changed since: rtl/alf_lb_fetch.sv, ...
   PASS  goals        1 of 1 items passed, 0 s

The finished drc windows show rules that stock blocks don't break: GCUT.AUX.1 (176 markers), M3.A.1 (36), M3.W.1 (30), M4.W.5 (26), V7.M7.EN.1 (23), V1.M2.EN.2 (7), M2.A.1, M2.S.2 and M2.S.6 (3 each) and M5.W.5 (2). Their causes were not traced.

Not covered
-----------

drc did not finish, and mutants did not run on the routed top. The drop was judged with the grid fed over every M9 pin, not at real bumps. The scan benches run without the cells' timing, and no capture or ATPG pattern was run.
