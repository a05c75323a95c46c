Clock distribution
==================

The first builds of the partition's designed clock distribution (specification, section Clocking). Until release 1.2 the tree builder built the whole tree from the clock pin with ``-max_skew 30`` as its only setting, and its latency moved from 291.1 ps (run 29) to 346.6 ps (run 30) at SS with no change of the RTL. The aim is at most 260 ps at SS, a skew within 30 ps, no more clock power than release 1.2's 3.95 mW and no more than its 628 hold buffers.

Every build below started from the placement of run 30 (the same netlist and placement, byte for byte) and changed only the clock tree stage. Trials 1 to 4 ran scripts that were changed between the runs and not committed, so they are reported only for what they decided. Trial 5 is commit 506923b.

Tree stage trials
-----------------

The figures are the registers' mean clock arrival at SS and its spread, from the flow's placement estimate after the tree and its repairs (and for trial 5 also from sign-off's routed extraction).

========= =================================================================== =================== ===============
trial     structure                                                           mean at SS (ps)     spread (ps)
========= =================================================================== =================== ===============
1         H-tree buffered at every level (RVT ``BUFx12f``), each gate behind  368.9               315.6 to 424.2
          a buffer of its own on the quarters' net
2         levels 1 and 3 wire only, LVT nodes, the gates on the centre's net  283.0               231.4 to 328.0
3         the root driving the quarters, the gates and the memory chains      251 before balance  196 to 317
4         the H-tree's first buffer at the pin, the gates' buffer amid the    232.0 before        199.8 to 249.7
          gates                                                               balance
5         the memory chains back on the root, LVT memory repeaters, balance   248.0 before,       258.1 to 278.5
          by size and by delay buffers                                        265.0 after balance after balance
========= =================================================================== =================== ===============

What each step showed:

- Trial 1 took seven cell stages from the pin to a register, each 35 to 52 ps at SS with its wire, and the H-tree's net from the centre carried the eight gates' wires as well, 48 ps of wire to one quarter. Every level's buffer cost more than the wire it saved.
- In trial 2 the gates on the centre's net were 60 to 80 ps later than the taps, since a gate and the middle level that the tree builder puts below its larger groups stand where a tap alone stands.
- In trial 3 the root drove about 500 um of wire on one net: the gates' buffer saw 183 ps of slew at its input. The root now drives only short nets and one wire of 75 um.
- With the gates fed from the root by a buffer of their own (trial 4), the gates and the taps came within 50 ps of each other before balance.
- The tree builder's leaf level under each tap came out at 58 to 88 ps, since the taps' cells differ in size. The balance step sizes each tap and gate, and puts a delay buffer ahead of a group that is early by more than a buffer's delay. Its first form aimed at the registers' mean and held the early groups back while the late ones could not come earlier, so the mean rose by 20 to 40 ps; it now aims at the latest group less the tolerance and takes out a delay buffer that overshoots. In trial 5 it had not settled after 10 passes (258.1 to 278.5 ps).
- The band memories hung on nodes fed through a buffer of their own beside the root came out 60 to 120 ps behind their aim. With the chains on the root itself and LVT repeaters (trial 5) every memory input had positive hold at the tree stage (7 to 52 ps), the band memories leading the registers by 4 to 32 ps at SS and the others by 41 to 82 ps.

Trial 5 on the routed layout (run 31)
-------------------------------------

Trial 5 was routed with the release's flow (3 threads) and timed by sign-off in a partial run (``--only slack,clocks,electrical,parasitics,corners,power``), which signs nothing off but gives the figures that the plan's aims compare:

::

   PASS  slack        36 of 36 items passed, 607 s
   PASS  power        3 of 3 items passed, 618 s
   SIGNOFF PARTIAL alf_stripe (not signed off): 6 passed

=============================================== ================== ================== ==============
figure (sign-off's extraction)                  run 30 (1.2)       run 31 (trial 5)   aim
=============================================== ================== ================== ==============
pin to mean register arrival, SS / FF / TT      346.6 / 183.5 /    243.7 / 151.4 /    at most 260
                                                241.8 ps           184.7 ps           at SS
SS/FF ratio of the latency                      1.889              1.610
register clock skew                             18.0 ps            32.3 ps            30 ps
clock slew at the registers                     29.2 ps            27.2 ps
clock power                                     3.95 mW            4.15 mW            at most 3.95
hold buffers                                    628                552                at most 628
setup at SS, hold at FF                         +41.6, +11.4 ps    +42.0, +10.9 ps
power on the workload                           94.12 mW           94.43 mW
=============================================== ================== ================== ==============

The latency is 102.9 ps shorter than release 1.2's and within the aim. The skew misses the 30 ps bound by 2.3 ps, since the balance step had not settled, and the clock power is 0.20 mW higher, from the LVT distribution, the gates sized up and the 13 delay buffers of the balance step. The latency's SS/FF ratio fell from 1.889 to 1.610, since a larger share of it is now wire. Not run on run 31: the whole sign-off run (DRC, LVS, equivalence, the benches), the own checks (scan shift, SLVT count, the four-state reset check, the spare check), the memory clock report and the top on its views.

Trial 6 (run 32)
----------------

The balance step of commit eda5a25 aims at the groups' median in place of the latest group, takes out a delay buffer that overshoots, sizes taps down to ``BUFx4`` and leaves a group that has crossed the aim twice. At the tree stage it stopped after 10 passes with the groups at 248.9 to 274.8 ps and a mean of 256.5 ps. Routed and timed by sign-off as run 31 was:

=============================================== ================== ================== ==============
figure (sign-off's extraction)                  run 31 (trial 5)   run 32 (trial 6)   aim
=============================================== ================== ================== ==============
pin to mean register arrival, SS / FF / TT      243.7 / 151.4 /    235.7 / 147.8 /    at most 260
                                                184.7 ps           179.5 ps           at SS
register clock skew                             32.3 ps            36.7 ps            30 ps
clock power                                     4.15 mW            4.09 mW            at most 3.95
hold buffers                                    552                458                at most 628
setup at SS, hold at FF                         +42.0, +10.9 ps    +41.5, +11.4 ps
=============================================== ================== ================== ==============

The groups' mean arrivals on sign-off's extraction, measured with the project's own timing session (which gives sign-off's mean of 235.7 ps to 0.1 ps), lie at 223.4 to 246.3 ps but for one: the registers of ``u_gate_chroma_body`` at 257.0 ps, a gate that the step had sized down to ``ICGx2`` and then left after it crossed the aim twice. Without that group the spread is 25 ps. The placement estimate put the same group at 274.8 ps and the rest within 249 to 266 ps, so the step's aim on the estimate was not far off, and the skew comes from the one group it left. The next build sizes gates only between ``ICGx4`` and ``ICGx5`` and holds an early gate back by a delay buffer alone, whose sizes give finer steps.

Trial 7 (run 33)
----------------

Commit f3b4224 sizes the gates only between ``ICGx4`` and ``ICGx5``, holds an early gate back by a delay buffer alone, lets a group cross the aim four times and runs up to 20 passes. The step again did not settle (248.9 to 279.9 ps after 16 passes on the estimate), and routed it gave:

=============================================== ================== ================== ==================
figure (sign-off's extraction)                  run 31             run 32             run 33 (trial 7)
=============================================== ================== ================== ==================
pin to mean register arrival, SS / FF / TT (ps) 243.7 / 151.4 /    235.7 / 147.8 /    237.5 / 149.2 /
                                                184.7              179.5              181.0
register clock skew                             32.3 ps            36.7 ps            42.9 ps
clock power                                     4.15 mW            4.09 mW            4.10 mW
hold buffers                                    552                458                522
setup at SS, hold at FF                         +42.0, +10.9 ps    +41.5, +11.4 ps    +31.2, +10.8 ps
=============================================== ================== ================== ==================

On sign-off's extraction the taps' groups lie at 224.1 to 243.6 ps and the gates' at 234.4 to 248.3 ps, but for ``u_gate_chroma`` at 264.2 ps. In all three routed builds the gates came out 5 to 10 ps later against the taps than the placement estimate put them, and one group that the step left at the edge of its range set the skew. Balancing on the placement estimate is not enough: the balance has to be judged on the global routes or on the routed extraction, which is where the adjust step works.

Trial 8 (commit b27c9be)
------------------------

Commit b27c9be times the groups on global routes in place of the placement estimate: each pass of the balance step routes the clock nets globally (layers M2 to M6, with the layer adjustments of the global route stage, now in ``flow/route_layers.tcl`` and shared by both), estimates their parasitics from the routes and then sizes or holds back the groups as before. Routed and timed by sign-off as the runs above:

=============================================== ================== ================== ==================
figure (sign-off's extraction)                  run 31             run 33             trial 8
=============================================== ================== ================== ==================
pin to mean register arrival, SS / FF / TT (ps) 243.7 / 151.4 /    237.5 / 149.2 /    243.8 / 151.6 /
                                                184.7              181.0              184.9
register clock skew                             32.3 ps            42.9 ps            41.0 ps
clock power                                     4.15 mW            4.10 mW            4.08 mW
hold buffers                                    552                522                576
setup at SS, hold at FF                         +42.0, +10.9 ps    +31.2, +10.8 ps    +33.1, +11.3 ps
=============================================== ================== ================== ==================

Timing on global routes did not take the skew back under run 31's. The step still moved every group that was out of tolerance in the same pass; a change at one tap also moves the groups beside it, since they share the quarter's net, so groups crossed the aim to and fro and were frozen where they stood when they had crossed it four times.

Trial 9 (not committed) changed only that: each pass moved the four groups furthest from the aim and no others, for up to 30 passes. At the tree stage it ended with the groups at 253.7 to 283.5 ps on global routes, the gates of ``u_gate_chroma`` and ``u_gate_classifier`` frozen at 283 ps, no better than trial 8, and it was not routed.

The skew aim of 30 ps has now been missed by five builds with three different balancing methods (on the placement estimate aiming at the latest group, on the placement estimate aiming at the median, on global routes); the best is run 31's 32.3 ps. What limits it: a tap or gate can be moved only in steps of one cell size or one delay buffer (5 to 25 ps at SS), the groups share the quarters' nets, and the routed gates come out 5 to 10 ps later against the taps than either estimate puts them. The skew is to be taken on the routed extraction by the adjust step.

Top trial 1 (tree stage only)
-----------------------------

``flow/alf_top/clock_trunk.tcl`` builds the top's plan (specification, section Clocking, Top): a ``BUFx24`` LVT root at the west pin, a trunk of ``BUFx12f`` LVT buffers along the spine's middle with stations at x = 124, 253, 382, 511 and 640 um, a tap amid each pair of partition pins, and for the nearer pairs pad stages of the trunk's master and pitch folded east and back (four for the pair at 124 um, two for the pair at 382 um). The top's own registers and clock gates are grouped by their nearest station; each group's tap is fed from a branch beside its pair's tap through two long stages (the trunk's master, folded about the group) and three short ``BUFx4`` RVT stages, counts solved from the partition views' clock tree path (271.0 ps at SS, 166.2 ps at FF) and estimated stage figures. A group's clock gates have a tap of their own, one short stage earlier. ``fab_clk`` has a root at the east pin, one repeater and a tap amid its 212 registers. The tree builder is given the group taps' nets and the 506 gates' nets.

It was built on the partition of trial 8's flow and the top's placement with the flow of commit 7ebe69c and ``TOP_CLOCK_TRUNK=1``, to the tree stage only; the figures are the flow's placement estimate after the tree (log lines FLW-0930 to 0935), not sign-off's:

=================================================== ============================ ============================
figure (placement estimate after the tree, SS)      tree builder from the pins   top trial 1
=================================================== ============================ ============================
partition clock pins                                498.5 to 509.8 ps            324.2 to 327.4 ps
partitions' registers (pin and the views' 271.0)    769.6 to 780.9 ps            595.2 to 598.5 ps
top's core_clk registers, mean and range            792.3 ps, 780.4 to 812.5     729.1 ps, 617.7 to 940.7
ungated groups against the partitions (SS / FF)                                  +6.1 to +81.3 / -8.7 to +34.1
gated groups (7,366 registers behind 506 gates)                                  +97.3 and +169.4 / +35.8 and
                                                                                 +86.3, spread up to 219 ps
``fab_clk`` registers                                                            255.2 ps (158.8 at FF)
=================================================== ============================ ============================

What it showed:

- The padded trunk holds the six partition pins within 3.2 ps of each other at the estimate, 175 ps earlier than the tree builder's tree from the pin put them on the same partition.
- The ungated groups lie 6 to 81 ps late at SS. A group's first long stage drives the wire from its pair's branch to the group, which is 0 um for a group at its pair's station and about 129 um for one between pairs, so the groups' chains differ by that wire; the counts were solved for one chain. Each group needs its own counts, or a fold that gives every chain the same wire.
- The clock gates' registers are the top's largest share (7,366 of 10,722) and its worst: the tree builder builds each gate's net on its own and does not balance the gates' trees against each other or against the registers, and the gates' tap nets (about 250 gates each, over 130 um) came out with 220 ps of spread. ``-balance_levels`` changed nothing. The gates need a structure of their own (gates grouped by size, each group's gates on a tap of matched depth) before the trial is routed.
- ``fab_clk``'s registers came to 255.2 ps at SS against 404.7 ps on sign-off's extraction in release 1.2; the aim is 250 ps on sign-off's extraction.

The trial was not routed and has no sign-off figures. The flow keeps the tree builder from the pins (``TOP_CLOCK_TRUNK`` = 0) until the gates are balanced.

Run 34: the partition's whole run
----------------------------------

Run 34 is a whole sign-off run (``make stripe-signoff SIGNOFF_CORES=8``, 15 minutes 26 seconds, no record) of the partition that trial 8's flow builds, rebuilt from the RTL at commit ad957ee, whose partition flow is trial 8's. Every check passed but ``record``, which held the wire length (517,119 um) against release 1.2's 494,927 um within 2% and failed it; a recording run writes the release's new figures. Equivalence, LVS, DRC, gate-level simulation, the IR check and the mutants passed with the sized clock gates, and so did the own checks (scan, SLVT, layout, the figure bounds).

=============================================== ==================
figure (sign-off, run 34)                       value
=============================================== ==================
pin to mean register arrival, SS / TT / FF      243.8 / 184.9 / 151.6 ps
register clock skew, port skew                  41.0 ps, 21.1 ps
clock power                                     4.08 mW
hold buffers                                    576
setup at SS, hold at FF                         +33.1 ps, +11.3 ps
=============================================== ==================

The flow's own extraction of the routed partition gives 243.2 and 150.8 ps by the same measure (``make report-clock-arrival``), within 0.8 ps of sign-off's.

Top trial 2 (commit ad957ee)
----------------------------

The second trial gives each of the top's units a tap of its own: the registers and the narrow clock gates (at most 16 registers) by their nearest station, and the wide gates by their number of leaves. A unit's tap is fed from a head beside its pair's tap. A narrow gate drives its registers itself. A wide gate (the FIFO's eight entries, 188 registers each over 233 um, six luma and twelve chroma buffers) is moved amid leaves of its own, one ``BUFx8`` for each compact cluster of at most 16 registers, behind one ``BUFx12f``. After the tree, ``flow/alf_top/clock_unit_balance.tcl`` puts long pairs and short stages ahead of each unit's tap, counted from the unit's lag at SS and FF together, then adds shorts by the SS lag alone.

At the placement estimate the eleven units came within -16 to +17 ps of the partitions' registers at SS and -15 to +5 ps at FF (trial 1: up to +169 ps). A short stage gave 31 to 34 ps at SS, not the 22 ps of the first figure; the figures were set to what a pair and a short gave (64 / 40 and 33 / 17 ps). The wide gates' leaves were first cut in runs of equal count along x, which left a leaf's 24 registers over 30 by 30 um and the FIFO's unit spread over 84 ps; compact clusters of 16 took it to 50 ps.

It was routed (1 minute 18 seconds) and run through a whole sign-off run (38 minutes, 12 threads) on run 34's partition: 27 checks passed, and ``clocks`` failed on clock slew (143.6 ps at TT against 60 ps on 1,557 of 10,942 clock pins, all behind narrow gates whose ``ICGx1`` drives its ten registers), as did ``levels`` (run 34's report) and ``record``. Flat timing met in both modes (func SS +33.0 / +31.9 ps, FF hold +8.8 ps).

Top trial 3 (commit 6f5ade5)
----------------------------

Trial 3 sizes the narrow gates to ``ICGx4``, gives ``fab_clk``'s tap leaves of its own over compact clusters, adds fine passes that swap a late unit's short stages to LVT one at a time (about 9 ps at SS each), and times every input the contract's band of 10 ps earlier in the hold repairs (design review, C4). The first build of the band in the routed repair alone resized two cells at the ``sao`` ports and left five opens at M1 pins there; with the band in the repair after the tree as well, the routed repair had nothing left to do and the route closed.

=================================================== ============================ ============================
figure (sign-off's extraction unless stated)        release 1.2 (top_23)         top trial 3
=================================================== ============================ ============================
``core_clk`` pin to mean register arrival, SS / FF  773.2 / 452.4 ps             594.5 / 388.8 ps
``fab_clk`` pin to mean register arrival, SS / FF   404.7 / 236.4 ps             235.4 / 152.0 ps
units against the partitions (placement estimate)                                -15.0 to +12.3 ps at SS,
                                                                                 -17.5 to +4.7 ps at FF
tree skew (``clock_skew_ns``), port skew            68.1 ps, 41.1 ps             103.1 ps, 61.4 ps
worst clock pin slew (TT)                           37.3 ps                      47.2 ps
clock power                                         4.46 mW (tag rebuilt)        4.50 mW
hold buffers                                        5,546                        4,709
setup at SS, hold at FF                             +87.2, +11.9 ps              +41.2, +5.7 ps
flat: func SS setup / hold, FF hold                 +38.9 / +34.6, +11.5 ps      +33.0 / +34.0, +5.8 ps
=================================================== ============================ ============================

Its whole sign-off run (43 minutes with the own checks, 12 threads) passed 27 checks; ``levels`` failed on run 34's report and ``record`` on release 1.2's figures (setup 41.2 against 87.2 ps, within 22.2 ps), both of which a recording run of the release resolves. The scan benches through all 26 chains, the top's budgets check, the routed and SLVT checks and flat timing passed. The same commit's flow rebuilt the top in the main build byte for byte (final DEF and netlist).

What it showed:

- The top's latency target is met with 5.4 ps to spare at SS, and ``fab_clk``'s with 14.6 ps. The top's flow extraction reads both clocks 21 to 24 ps earlier than sign-off's (``make top-report-clock-arrival``): the trunk's nets extract within 1% of sign-off's resistance, but each of the trunk's long M6 and M7 stages comes out about 1.5 ps slower in sign-off's timing.
- The tree skew figure is 103.1 ps. The units lie within 28 ps of each other at the estimate, but the FIFO's wide unit still spreads over 50 ps and ``fab_clk``'s leaves over 40 ps (a tap driving 14 leaves over 300 um); the 30 ps bound is missed at the top as well.
- The units are matched to the views' clock tree path (271.0 / 166.2 ps), which is the partition's latest register and lies 27 ps (SS) and 15 ps (FF) beyond its mean (243.8 / 151.6 ps). Flat timing, whose port budgets count from the mean of all registers, the partitions' included, therefore reads every ``sao`` input path 39.4 ps worse than the routed top alone at SS and 26.1 ps at FF (release 1.2: 41.0 and 7.3 ps). The routed repair's shifts are raised to 40 and 27 ps on that measure (``TOP_ECO_SLOW_SHIFT``, ``TOP_ECO_FAST_SHIFT``), with the band on top.
- Hold buffers fell from 5,546 to 4,709; the flat hold at FF is 5.8 ps, against 11.5 ps in release 1.2.

Open
----

- The balance step works on the placement estimate, and the skew of each build rests on the group it leaves furthest out: the partition's skew aim of 30 ps is missed (best 32.3 ps, run 31; 41.0 ps in run 34), and the top's tree skew is 103.1 ps.
- Clock power: the partition's distribution is LVT throughout, and the gates are sized up (4.08 mW against 3.95). An RVT distribution where the slack allows, and fewer delay buffers once the balance settles, are the next things to try. Release 1.2's top clock power was not recorded; a rebuild of its tag timed by sign-off's power check alone gave 4.46 mW, against the top's 4.50 mW in release 1.3.
- The adjust step is not built. The contract therefore states sign-off's figures of the reference build (run 34 and top trial 3, specification, section Latency contract) in place of the plan's aims, which the built ratios missed (C3); the check fails a build or ECO whose clock moves by more than the band, but nothing brings it back. A root delay centred on the stated figure does not fit under the top's 600 ps target (5.4 ps to spare), and the step would have to aim by sign-off's extraction at the top, since the flow's reads 21 to 24 ps early.
- The top's units are matched to the partition's latest register (the views' clock tree path) and not to its mean, 27 ps earlier at SS; matching the mean would shorten the top's latency by about that and take the flat shift of the ``sao`` inputs to near 0.
