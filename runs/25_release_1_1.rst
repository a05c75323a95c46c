Release 1.1
===========

The release run took a clean clone of b3a3d92 through ``make release`` on 14 cores, with ``build/`` an empty folder: the partition from the RTL of f8eee8f to GDS with its whole sign-off run (run 29), the four-state reset check, then the top (RTL of 4f935d0) on that partition's views with its whole sign-off run (top_22), both runs under sign-off's ``--release`` bars, and every own check. ``make handoff`` and ``make handoff-timing`` followed in the same clone. The clone sat beside the specification's lock, so sign-off's lock check compared the limits and the locked testbench, and passed.

The release bars compare every main figure with ``runs/signoff.csv`` and can't write it, so the figures of this design were recorded first: the partition by a whole sign-off run of the same build (SIGNOFF PASS, 25 minutes), and the top by its figure checks (bench, size, placement, routing, power and timing, with ``--only`` and ``--record``), the power once more after the partition's whole run had passed, since the top counts each partition at the power of its own passing run. The release run's netlists and DEFs of both levels are byte for byte those of the recording runs.

========================================= ========================= ==============
step                                      started                   time, about
========================================= ========================= ==============
partition flow, synthesis to views        16:16                     5 minutes
partition sign-off run (run 29)           16:21                     24 minutes
partition's own checks, reset check       16:45                     1 minute
top flow, synthesis to GDS                16:46                     6 minutes
top sign-off run (top_22)                 16:52                     1 hour 21 minutes
top's own checks                          18:13                     4 minutes
whole ``make release``                    16:16                     2 hours 1 minute
``make handoff``, ``make handoff-timing``  18:18                    84 seconds
========================================= ========================= ==============

The top's design rule run took 4,859 s on 755 windows. A continuous integration run of 0be6e66 shared the machine for the first 50 minutes.

Verdicts
--------

::

   alf_stripe  PASS  lock         3 of 3 items passed, 0 s
   alf_stripe  PASS  drc          3 of 3 items passed, 1431 s
   alf_stripe  PASS  record       15 of 15 items passed, 0 s
   alf_stripe  SIGNOFF PASS alf_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   alf_top     PASS  lock         3 of 3 items passed, 0 s
   alf_top     PASS  drc          3 of 3 items passed, 4859 s
   alf_top     PASS  levels       1 of 1 items passed, 0 s
   alf_top     PASS  goals        2 of 2 items passed, 0 s
   alf_top     PASS  record       16 of 16 items passed, 0 s
   alf_top     SIGNOFF PASS alf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: exit 0, 7,245 s

Own checks, all passed:

::

   scan: 8178 flops, chains of 2044 2045 2044 2045, 2301 shift cycles      (partition, SCAN PASS)
   count_slvt: .../alf_stripe/.../6_final.v: 47495 instances, 0 SLVT
   PASS register clock skew: clock_skew_ns 0.02166 ns, bound 0.0555 ns
   PASS register insertion delay: clock_latency_ns 0.2911 ns, bound 0.4 ns
   PASS static IR drop: ir_drop_pct 0.6154 %, bound 1 %
   PASS alf_stripe: 16 edges in reset, 4999 after it, 4096 luma and 2048 chroma samples, pix 1536 of 1536 beats
   PASS alf_top: 16 core_clk edges in reset, 5999 after it, 2216 fs_ beats, sao0 sent 1979 of 1979 beats
   count_slvt: .../alf_top/.../6_final.v: 39640 instances, 0 SLVT
   [INFO FLW-0952] routed check: clean
   scan: 26 chains, 2632 shift cycles                                     (top-scan and top-scan-partitions, SCAN PASS)
   [INFO FLW-0940] flat: func slow setup WNS 30.3 ps TNS 0.0 ps, hold WNS 36.1 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 306.9 ps TNS 0.0 ps, hold WNS 11.2 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift slow setup WNS 363.3 ps TNS 0.0 ps, hold WNS 36.1 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift fast setup WNS 692.6 ps TNS 0.0 ps, hold WNS 11.2 ps TNS 0.0 ps
   [INFO FLW-0978] scan_en: all worst paths met at slow
   [INFO FLW-0978] scan_en: all worst paths met at fast
   PASS budget pix: 27 ps committed, the top gives 49.7 ps, 22.7 ps to spare   (and PASS for the five other interfaces)

Figures
-------

============================================ =============================================
figure                                       value
============================================ =============================================
partition setup SS, hold FF, hold SS         +30.7 ps, +12.0 ps, +27.3 ps
partition clock skew, insertion delay        21.7 ps, 291.1 ps at SS
partition drop VDD, VSS                      0.62%, 0.58%
partition power on the workload              94.1 mW
partition mutants, control mutants           96.7%, 90.0%
top setup SS, hold FF, hold SS               +106.2 ps, +11.2 ps, +36.1 ps
top clock skew, port skew                    63.6 ps, 39.3 ps
top drop VDD, VSS, fed at every M9 pin       1.04%, 1.05%
top power on the workload                    578.6 mW
top mutants, control mutants                 86.7%, 85.0%
flat, func SS setup and hold                 +30.3 ps, +36.1 ps
flat, func FF setup and hold                 +306.9 ps, +11.2 ps
flat, shift SS setup and hold                +363.3 ps, +36.1 ps
flat, shift FF setup and hold                +692.6 ps, +11.2 ps
hold buffers, partition and top              448, 4,813
routed cells, partition and top              47,477, 39,634
longest scan chain                           2,390 stages
============================================ =============================================

The partition's budgets against the built top, from ``top-budgets`` (least relation, then the committed budget):

::

   interface   least ps budget ps  where
   pix             49.7        34  u_stripe_5/input197/A (pix_valid) func fast
   cfg             34.3        19  u_stripe_0/input48/A (cfg_data[45]) func fast
   halo_w          70.6        55  u_stripe_5/input142/A (halo_w_data[34]) func fast
   halo_e          64.4        49  u_stripe_0/input107/A (halo_e_data[3]) func fast
   out_hold        53.0        37  u_stripe_0/input156/A (out_hold) func fast
   rst_n           40.8        25  u_stripe_0/input198/A (rst_n) func fast
   out            -18.7         0  u_stripe_3/output248/Y (out_luma_data[5]) func slow
   ready          -13.5         0  u_stripe_2/output281/Y (pix_ready) func slow

The correlation of the top's hold estimates on this design (``make -f flow/alf_top/top.mk top-hold-correlation``, run on the byte-identical top_22 of the recording build) is in the run record Hold repair of the routed top. On it the sixth ``sao`` port's input registers (``g_spine[5].u_sao_port``, data inputs) read +101.8 ps routed and +87.3 ps flat at SS, and +38.6 ps and +33.2 ps at FF, against +42.0 and +1.1 ps, and +16.6 and +9.3 ps, in release 1.0.

Hand-off
--------

``make handoff`` wrote 22 files for both levels at b3a3d92, the manifest naming both sign-off runs with their PASS, and ``make handoff-timing`` timed the top from those files alone. Both took 84 seconds.

=================================== ================ ================ ================
figure (top_22)                     sign-off         hand-off files   difference
=================================== ================ ================ ================
setup slack, func at SS             106.2 ps         106.1 ps         -0.1 ps
hold slack, func at FF              11.2 ps          11.2 ps          0.0 ps
setup slack, func at FF             313.6 ps         313.5 ps         -0.1 ps
setup slack, shift at SS            367.7 ps         363.3 ps         -4.4 ps
setup slack, shift at FF            694.9 ps         692.6 ps         -2.3 ps
hold slack, func and shift at SS    36.1 ps          36.1 ps          0.0 ps
=================================== ================ ================ ================

The shift differences lie on paths with over 300 ps of slack, as in release 1.0.
