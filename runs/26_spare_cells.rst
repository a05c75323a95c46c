Spare cells at both levels
==========================

Runs 30 (partition) and top_23 (top), at commit c1c96fa, rebuilt both levels from synthesis with spare cells inserted in each level's global placement hook, ahead of the scan stitch (specification, section Spare cells). The RTL, the outlines, the constraints and the settings of every other stage are those of release 1.1. Three builds before them (runs.csv rows top_spares_a, top_spares_b and top_spares_no_flops) decided where the spare flops go and how they meet the clock tree. Each build is ``make stripe-handoff`` and ``make top-final`` on 8 threads (partition) and 4 (top), about 6 and 10 minutes.

::

   make stripe-handoff
   make top-final
   signoff run signoff/alf_stripe.toml --out build/flow/alf_stripe/signoff -j 8 --record
   signoff run signoff/alf_top.toml --out build/flow/alf_top/signoff --only bench,size,placement,routing,timing -j 6 --record
   signoff run signoff/alf_top.toml --out build/flow/alf_top/signoff_power --only power -j 4 --record
   make check-scan check-slvt check-layout check-figures report-final report-memory-clock
   make -f flow/alf_top/top.mk top-check-slvt top-check-routed top-scan top-scan-partitions top-flat top-budgets top-scan-enable

The builds
----------

A netlist reader in sign-off stopped the first whole run of the partition: each tie net had the name of its tie cell (``spare_0_tie_0``), and a net and a cell of one name are refused. The tie nets are now ``spare_tie_<cluster>_<n>``.

In the first build the plan spread the 24 spare flops over 24 of the 28 clusters. Eleven clusters lie beyond the partition's own flops, which span x = 42.7 to 207.8 um (at the west and east memories), and the tree builder balanced every register to the farthest of them: the partition's insertion delay rose from 291.7 ps (release 1.1) to 332.1 ps, and the top, which balances its registers against the partitions', from a mean of 796 ps to 891 ps, with 6,792 hold buffers against 4,813. The spare flops now go only to the clusters within 10 um of the level's own flops (18 of 28 in the partition, 20 of 25 at the top).

The top still had 7,322 hold buffers with the flops so placed. Two more top builds on the same partition, one without the top's spare flops and one without any top spares, showed the cause: without the spare flops the top held 4,541 hold buffers and its tree had a mean register arrival of 770.6 ps, against 836.7 ps with them. With the flops among the tree builder's sinks the tree's topology changed (16 levels, the sample buffers' capture branches parting from their launch near the root, with a BUFx2 stage of 50 ps on one side). The spare flops' clock pins are now taken off the clock net before the tree is built and each is hung on the nearest ungated leaf of its clock afterwards (``flow/spare_clocks.tcl``), so that the tree is built for the design's own registers alone.

=============================================== ========= ========= ========= =========
build                                           first     second    no top    runs 30
                                                                    spare     and
                                                                    flops     top_23
=============================================== ========= ========= ========= =========
spare flops placed                              all       near own  near own  near own
                                                clusters  flops     flops     flops
spare flops seen by the tree builder            yes       yes       partition no
                                                                    only
partition insertion delay at SS (views, ps)     332.1     296.1     296.1     347.7
top registers' mean clock arrival at SS (ps)    891.3     836.7     770.6     870.7
top hold buffers                                6,792     7,322     4,541     5,546
=============================================== ========= ========= ========= =========

The partition's insertion delay moves between builds with the tree builder's choice of leaves: runs 30's tree has 341 leaf buffers with up to 38 sinks, against 366 with up to 33 in run 29, on the same wire length of 11,697 um, and 348.6 to 355.7 ps of latency against 302.0 to 307.4 ps. The spare flops are not among its sinks in run 30. The top's hold buffers follow the partition's insertion, since the top balances its own registers against it, and stay within the bar of 6,297.

Results
-------

The sign-off run of the partition (run 30) gave SIGNOFF PASS with 28 checks passed and recorded its figures. The top's figure checks (bench, size, placement, routing, power and timing) passed and recorded theirs, and so did every own check of both levels: the scan shift through the partition's 4 chains and the top's 26, the SLVT count, the floorplan and layer checks, the spare check after every saved stage, flat timing, the partition budgets and the ``scan_en`` timing.

::

   [INFO FLW-0990] spares: 612 cells in 28 clusters, 24 of them flops, with 140 tie cells
   [INFO FLW-0993] spares: 24 spare flops hung on the nearest ungated leaf, at most 21.5 um from its buffer
   PASS spares alf_stripe 6_final: 612 of 612 planned spares in place, fixed, tied and unused
   [INFO FLW-0904] scan: 59928 core_clk stages over 25 chains with 8202 scan flops in each partition, the longest chain 2398 stages
   [INFO FLW-0993] spares: 56 spare flops hung on the nearest ungated leaf, at most 57.0 um from its buffer
   PASS spares alf_top 6_final: 456 of 456 planned spares in place, fixed, tied and unused
   SIGNOFF PASS alf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================= ============ ============ ============ ============
figure                                  run 29       run 30       top_22       top_23
======================================= ============ ============ ============ ============
spare cells and ties                    0            612 and 140  0            456 and 126
spare area                              0            86.31 um2    0            72.21 um2
cells routed                            47,477       47,485       39,634       41,012
standard-cell area                      7,027 um2    7,102 um2    6,811 um2    7,062 um2
setup slack at SS (sign-off)            +30.7 ps     +41.6 ps     +106.2 ps    +87.2 ps
hold slack at FF (sign-off)             +12.0 ps     +11.4 ps     +11.2 ps     +11.9 ps
hold buffers                            448          628          4,813        5,546
longest scan chain                      2,045        2,051        2,390        2,398
memory clock slew at SS                 44.6 ps      44.7 ps
memory inputs behind hold buffers       43           22
power on the workload                   94.07 mW     94.12 mW     578.6 mW     579.5 mW
IR drop                                 0.62%        0.73%        1.04%        (release)
======================================= ============ ============ ============ ============

The hold buffer counts are the instances named ``hold`` in each final netlist. An earlier version of this record gave 5,543 for top_23, which its final netlist does not bear out. The top's drop is not among its figure checks: the release run gives it (run record Release 1.2). Flat timing of top_23 on both levels' sign-off netlists and extraction: ``func`` setup +38.9 ps and hold +34.6 ps at SS, hold +11.5 ps at FF; ``shift`` hold +34.6 and +11.5 ps. The partition budgets keep 21.3 to 39.1 ps below the flat relation, and the output relation is -18.6 ps (data) and -14.0 ps (ready) at SS, covered by the top's repair as in release 1.1.

Two changes in the partition were seen and not traced further. The ``scan_en`` tree that the stitch builds (546 buffers in run 29) was rebuilt by timing repair: 335 of the 360 nets on SE pins now come from repair buffers, and 24 of the stitch's buffers remain. The scan-enable tree check (every SE pin reached from ``scan_en`` through buffers, none inverted) and ``make -f flow/alf_top/top.mk top-scan-enable`` pass on it. The partition's hold buffers rose from 448 to 628, of which 193 are on scan inputs (181 in run 29) and 375 on data inputs (133).
