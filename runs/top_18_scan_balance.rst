Top scan chains balanced and re-stitched by clock leaf
======================================================

Run top_18_scan_balance took ``alf_top`` from placement to GDS with the top's scan flops spread over the 25 ``core_clk`` chains and stitched again after the clock tree, on 4 threads. Synthesis, the floorplan and the partition's hand-off were those of the release. The baseline below is the release build that the clone started from, whose final figures are top_17's (47,757 cells, 81.1 ps of setup slack).

::

   make -f flow/alf_top/top.mk top-final
   make -f flow/alf_top/top.mk top-scan top-scan-partitions
   python3 scripts/cell_breakdown.py --level alf_top --synth build/flow/alf_top/synth/netlist.v \
       --final .../6_final.v --def .../6_final.def
   signoff run signoff/alf_top.toml --only equiv,rtl,structure,crossings --out build/flow/alf_top/signoff_check -j 4
   signoff run signoff/alf_top.toml --only slack,electrical --out build/flow/alf_top/signoff_timing -j 4
   make -f flow/alf_top/top.mk top-flat top-check-selftest TOP_SIGNOFF_OUT=build/flow/alf_top/signoff_timing \
       TOP_STRIPE_SIGNOFF=<the release partition's timing sign-off run>

Rule
----

In the release, chain 24 held all 10,620 of the top's ``core_clk`` scan flops, so a load took 10,620 shift cycles against about 2,046 on the partitions' chains. The stitch now fills each of chains 0 to 23 up to the mean over the 25 ``core_clk`` chains, rounded up, with a segment of the top's flops spliced between ``scan_out_q[k]`` and ``scan_out[k]``, and chain 24 takes the rest. With partitions of 8,178 scan flops the chains hold 59,736 stages, so the mean is 2,389.4 and the target 2,390.

::

   [INFO FLW-0902] scan: chain 0 (core_clk) holds 344 top flops, 2390 stages between the ports
   [INFO FLW-0902] scan: chain 24 (core_clk) holds 2376 top flops, 2376 stages between the ports
   [INFO FLW-0904] scan: 59736 core_clk stages over 25 chains with 8178 scan flops in each partition, the longest chain 2390 stages

===================== ========== ============= ============ ==========
chains                clock      partition     top          stages
===================== ========== ============= ============ ==========
0, 2, ..., 22         core_clk   2,044         344          2,390
1, 3, ..., 23         core_clk   2,045         343          2,390
24                    core_clk   none          2,376        2,376
25                    fab_clk    none          206          206
===================== ========== ============= ============ ==========

In the release, 8,404 of the top's 12,595 hold buffers ended on scan inputs, because neighbours in a chain sat on different leaves of the tree and a shift path between leaves carries their skew. After the tree each chain now keeps its flops and is ordered leaf by leaf. The re-stitch reaches every pair that the leaves allow, 10,826 flops less 1,122 leaves:

::

   [INFO FLW-0905] scan: chain 24, 2376 flops on 112 leaves, 1434 of 2375 neighbour pairs on one leaf before the re-stitch, 2264 after
   [INFO FLW-0906] scan: re-stitched 10826 flops on 1122 leaves, 4470 of 10800 neighbour pairs on one leaf before, 9704 after, 152 buffers removed

Causes and fixes
----------------

The first trial passed the scan benches, but sign-off's equivalence failed on 27 registers and 4 partition inputs, all in the functional logic:

::

   FAIL  equiv        4 of 6 items passed, 96 s
           fail registers: 27 of 10886 registers' next states differ from the synthesised netlist: g_spine[1].u_rx.cfg_data[25], ...
           fail macros: 4 of 1392 macro inputs differ from the synthesised netlist: u_stripe_4/halo_w_data[10], ...

The re-stitch had taken the buffer nearest the old last flop as the end of each chain and moved its input to the new last flop. Where that buffer was one of the placement repair's buffers on the old last flop's functional fanout, its loads then took the wrong register. The re-stitch now moves only the input of the port buffer, and equivalence passed in every later trial.

In the second trial chain 24 ended at x = 294 um, 470 um from its pin. Sign-off's slack check passed, but flat timing at SS met the path from its last flop to ``scan_out[24]`` by 0.0 ps, and ``scan_out[11]`` and ``scan_out[8]`` came next at 46.0 and 49.2 ps. Chain 24 now ends on the eight flops nearest the east end (x = 686 to 689 um). Tails of four or eight such flops on every chain were tried too, and were dropped for the figures below. Every change of the stitch changes the placement's repair and so the tree's clusters. Over these trials the hold buffers on data inputs, which the chains do not touch, moved between 3,832 and 6,367, so one trial of each variant cannot rank totals that differ by less than that spread.

=========================================== ======= ======= ====== ============ ==========================
trial                                       cells   hold    on SI  setup, hold  note
                                                    buffers        (ps, flow)
=========================================== ======= ======= ====== ============ ==========================
2: no tail                                  40,063  5,183   1,121  40.8, 16.7   flat 0.0 ps at scan_out[24]
3: wiring kept where neighbours stay        40,529  5,372   1,165  32.2, 15.8
4: tails of 4, leaves in the stitch order   43,396  7,921   1,521  56.5, 6.4
5: tails of 8 on all 25 chains              40,431  5,157   1,288  35.7, -2.8   one hold miss in the flow
6: tail of 8 on chain 24 (this run)         40,828  5,918   963    84.8, 11.1
=========================================== ======= ======= ====== ============ ==========================

Figures
-------

======================================== ================ ====================
figure                                   release layout   top_18_scan_balance
======================================== ================ ====================
longest chain between the ports          10,620           2,390
neighbour pairs on one leaf, final       4,146 of 10,824  9,704 of 10,800
hold buffers, tree and global routing    7,455 + 5,162    3,717 + 2,201
hold buffers ending on scan inputs       8,404            963
hold buffers ending on data inputs       3,815            4,912
hold buffers, all                        12,595           5,918
timing repair buffers                    4,193            4,055
standard cells, final                    47,757           40,828
standard cell area, flow report (um2)    7,575            6,949
setup WNS at SS, flow report (ps)        81.1             84.8
hold WNS, flow report (ps)               3.5              11.1
sign-off setup, func SS (ps)             81.1             82.2
sign-off hold, func FF (ps)              9.7              9.6
sign-off shift setup SS, hold FF (ps)    323.2, 9.7       208.8, 9.6
flat setup func SS, hold FF (ps)         45.8, 1.1        3.2, 5.6
routed wire (um)                         569,502          586,472
global route overflow                    235              171
router violations                        0                0
======================================== ================ ====================

The hold buffer classes are those of ``scripts/cell_breakdown.py``. The release's sign-off and flat figures are top_17's, and the new sign-off ones come from the slack check alone. The pairs on one leaf were counted in each final database by walking the chains back from their ``scan_out`` pins. The routed wire grows by 17.0 mm, since each segment lies about 75 to 470 um west of its port register and adds two long nets.

The segments keep their long last path into the pin. Flat timing at SS now meets ``scan_out[11]``, whose slice is the farthest west, by 3.2 ps, then ``scan_out[23]`` by 18.9 ps and ``scan_out[9]`` by 22.8 ps, where the release's worst flat path had 45.8 ps. These port paths carry data only in shift, where they have 208.8 ps or more, but the func mode times them against the port's budget. Sign-off's own timing of the top met func SS by 82.2 ps.

Checks
------

=========================================== =====================================================================
check                                       result
=========================================== =====================================================================
``top-scan``                                all 26 chains pass with stub partitions, 2,632 shift cycles
``top-scan-partitions``                     all 26 chains pass with the routed partitions, 2,646 shift cycles,
                                            at least 257 bits compared on each
``top-check-selftest``                      every fault run fails: the cut chain stops the re-stitch, the
                                            misordered netlist fails the bench, and flat timing misses hold
sign-off equiv, rtl, structure, crossings   pass, with ``scan_out[23:0]`` listed as inserted ports
sign-off slack, electrical                  pass, 42 and 13 items
``top-flat``                                met in func and shift at SS and FF
=========================================== =====================================================================

The flat runs took the partition from the release's timing sign-off run, since this clone has no sign-off run of the partition. The rest of sign-off, the design rule run above all, was not run. The placement stitch's own stops (no port buffer at ``scan_out[k]``, no scan flop in the partition's netlist) were not seen to fail.
