Top hold repair on the routed wires
===================================

Top_20 rebuilt ``alf_top`` from the tree stage with the routed hold repair of ``make -f flow/alf_top/top.mk top-eco`` in place and the repairs before routing at ``HOLD_SLACK_MARGIN`` = 15 ps (20 in the release). It ran in a clone of 568db83, on the release build of both levels (the partition's run 24 with its sign-off run and hand-off, the top's synthesis, floorplan and placement of top_17). The sign-off run was limited to timing, and flat timing and the hold correlation ran on its extraction.

::

   make -f flow/alf_top/top.mk top-final
   signoff run signoff/alf_top.toml --only timing --out build/flow/alf_top/signoff -j 4
   make -f flow/alf_top/top.mk top-flat
   make -f flow/alf_top/top.mk top-hold-correlation

Cause
-----

The release's repairs before routing kept 20 ps of hold in hand, for the estimates' optimism and the flow's extraction against sign-off's. This margin cost 3,186 of the top's 12,595 hold buffers against 10 ps. The hold correlation of top_17 showed that the global-route estimate agrees with the routed extraction on most near endpoints at FF and is optimistic on a tail only, so most of those buffers covered a few hundred endpoints:

::

   mode   corner class        ends  near  place-rt   grt-rt  rt-flat  worst rt worst flat
   func   slow   data        10872   130     -14.3     20.1     41.0      42.0        1.1
   func   fast   data        10872  2781      28.3     18.3      7.3      16.6        9.3
   func   fast   scan        10826  9843      20.2     27.0      7.3       9.7        9.7

Flat timing read the input paths of ``core_clk`` 41.0 ps worse than the routed top at SS and 7.3 ps at FF, on every such path, because the mean clock arrival from which the port budgets count takes in the partitions' registers there. No repair saw that, and the sixth ``sao`` port's input registers met flat hold at SS by 1.1 ps only.

Fix
---

The repairs before routing now keep 15 ps, and a new stage after detailed routing repairs hold to 10 ps on the flow's extraction of the routed wires, with the ``core_clk`` inputs timed 8 ps earlier at both corners and then 41 ps earlier in a second round at SS alone (partition implementation, section Hold repair of the routed top). Only endpoints under the margin are padded, and only the new and resized cells are placed and routed again.

The routed repair found 41 endpoints under its margin, at worst -4.2 ps, and added 28 hold buffers and resized 13 cells in the first round. The second round found 4 and resized one cell. Worst setup on the flow's extraction was 81.8 ps before and after both rounds, and the router left no violation:

::

   [INFO FLW-0981] eco both: 28 cells added, 41 new or resized, 82 nets to route again, 0 of them clock nets
   [INFO FLW-0982] eco both: worst setup 81.8 ps before, 81.8 after; worst hold -4.2 ps before, 10.2 after (slow fast)
   [INFO FLW-0982] eco ports: worst setup 81.8 ps before, 81.8 after; worst hold 4.9 ps before, 10.7 after (slow)
   eco: 0 router violations left in 5_4_eco_ports.log

A first trial on the release layout without ``-hold_missed_only`` added 525 buffers where 12 sufficed, since the repair also padded endpoints that already met the margin. In a trial of the second round on that layout, the router left opens at two pins near x = 24 um, where the new cells crowded the ``sao`` ports' input region at the spine's west end. Routing the nets on the cells around each reported open again closed it in the third round, and top_20 did not need that step.

After top_20, the shifts were raised to 10 and 42 ps to cover its own correlation (below) and the stage was run again on the same routed top. It failed. The first round left 72 opens, all at M1 pins in the same region, and rerouting the nets around them cleared them in two passes. The second round resized one cell and left two opens, and the fallback then took off the wires of ``sao0_data`` ports and of ``core_clk``, which ended with 219 opens at the port pins:

::

   [INFO FLW-0984] eco ports: 16 nets around 8 router violations routed again
   [INFO DRT-0199]   Number of violations = 219.
   violation type: Open
        srcs: net:core_clk
        bbox = ( 28.7650, 239.8950 ) - ( 28.7650, 239.8950 ) on Layer M1

The fallback now leaves port and clock nets alone and stops when a pass does not lower the count. With that, the same trial stopped at two opens and failed as it should. The shifts stay at 8 and 41 ps, and the committed stage reproduces top_20 exactly, since the fallback is not used there.

The stage and the final stage were run again from the committed scripts (51e87fe), from the tree stage on, and the final DEF and netlist came out equal to the ones that sign-off judged.

Results
-------

======================================================= ============== ==============
figure                                                  top_17         top_20
======================================================= ============== ==============
hold buffers in the routed top                          12,595         10,242
hold buffers from the tree and global routing repairs   7,455, 5,162   6,770, 3,445
hold buffers from the routed repair                                    28
standard cells in the netlist                           47,757         45,379
sign-off setup, func SS (ps)                            81.1           86.6
sign-off hold, FF (ps)                                  9.7            11.4
sign-off hold, SS (ps)                                  39.1           34.2
sign-off hold, TT (ps)                                  22.3           22.4
flat setup, func SS and shift SS (ps)                   45.8, 319.2    45.8, 323.0
flat setup, func FF and shift FF (ps)                                  322.7, 676.8
flat hold, SS both modes (ps)                           1.1            15.0
flat hold, FF both modes (ps)                           9.3            10.1
``g_spine[5].u_sao_port`` D, SS alone and flat (ps)     42.0, 1.1      77.9, 36.2
``g_spine[5].u_sao_port`` D, FF alone and flat (ps)     16.6, 9.3      32.3, 23.1
``g_spine[5].u_sao_port`` SI, FF alone and flat (ps)    18.0, 18.0     15.0, 15.0
======================================================= ============== ==============

The counts are from ``scripts/cell_breakdown.py`` on each final netlist, and the repairs' counts from their log lines. The top_17 counts of the two repairs are top_16's, whose layout top_17 repeats. Sign-off's worst hold at FF is now on the output FIFO's scan path ``u_merge.u_fifo.g_entry[5].stored[152]``.

The correlation of top_20:

::

   mode   corner class        ends  near  place-rt   grt-rt  rt-flat  worst rt worst flat
   func   slow   data        10872   121     -18.4      3.3     41.7      48.7       15.0
   func   fast   data        10872  2880      33.2     16.1      9.2      16.5       13.7
   func   fast   scan        10826  9962      20.6     25.1      9.2      11.4       11.4

The shift of flat timing on the input paths moved to 41.7 ps at SS and 9.2 ps at FF with the new tree and repairs, above the 8 ps of the first round. The margins still cover it: an input path that the routed repair leaves at 10 ps, on an extraction that reads up to 7.1 ps better than sign-off's, keeps at least 1.7 ps flat at FF and 2.2 ps at SS. The least flat hold at FF on such paths was 13.7 ps.

Unchecked
---------

The sign-off run was limited to timing, which passed its eight checks. Drc, lvs, routing, antenna, power, IR drop and the other checks of the whole run were not run on top_20, and neither were the scan benches. ``make -f flow/alf_top/top.mk top-check-slvt top-check-routed`` passed on the final database, and ``top-check-selftest``, which now also feeds the ECO's router check a log with two violations left, passed. The routing of the ``sao`` input region at the spine's west end is the stage's weak point: a routed repair that puts more cells there than top_20's can fail, as the trial with the larger shifts did.
