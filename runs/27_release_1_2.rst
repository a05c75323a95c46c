Release 1.2
===========

The release run took a clean clone of f65fe00 through ``make release`` with ``SIGNOFF_CORES=8 TOP_SIGNOFF_CORES=8``, with ``build/`` an empty folder: the partition from the RTL of f8eee8f to GDS with its whole sign-off run (run 30), the four-state reset check on the RTL, then the top (RTL of 4f935d0) on that partition's views with its whole sign-off run (top_23), both under sign-off's ``--release`` bars, the top's own checks, and the four-state reset check on the routed netlists of both levels. The clone sat beside the specification's lock, so sign-off's lock check compared the limits and the locked testbench, and passed.

The figures that the release bars compare were recorded first on the same design (run record Spare cells): the partition by its whole sign-off run (run 30, SIGNOFF PASS) and the top by its figure checks. The release run's final netlists and DEFs of both levels are byte for byte those of the recording builds.

========================================= ========================= ==============
step                                      started                   time, about
========================================= ========================= ==============
partition flow, synthesis to views        21:41                     7 minutes
partition sign-off run (run 30)           21:48                     40 minutes
partition's own checks, reset check       22:28                     1 minute
top flow, synthesis to GDS                22:29                     7 minutes
top sign-off run (top_23)                 22:36                     2 hours 17 minutes
top's own checks, reset check on netlists 00:53                     5 minutes
whole ``make release``                    21:41                     3 hours 17 minutes
========================================= ========================= ==============

The machine was shared for most of the run: a continuous integration run until 22:32, and the ECO trials' whole sign-off runs until 23:57, when they were stopped to give the top's design rule run the machine. The load stood at 14 to 24 on 15 cores until then, and the top's design rule run had finished 228 of its 755 windows in its first hour. A continuous integration run of 47123e6 ran niced beside the rest of it.

Verdicts
--------

::

   alf_stripe  PASS  lock         3 of 3 items passed, 0 s
   alf_stripe  PASS  mutants      2 of 2 items passed, 2417 s
   alf_stripe  PASS  drc          3 of 3 items passed, 2425 s
   alf_stripe  PASS  record       15 of 15 items passed, 0 s
   alf_stripe  SIGNOFF PASS alf_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   alf_top     PASS  lock         3 of 3 items passed, 0 s
   alf_top     PASS  mutants      2 of 2 items passed, 2684 s
   alf_top     PASS  drc          3 of 3 items passed, 8241 s
   alf_top     PASS  levels       1 of 1 items passed, 0 s
   alf_top     PASS  record       16 of 16 items passed, 0 s
   alf_top     SIGNOFF PASS alf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: exit 0, 11,822 s

Own checks, all passed:

::

   scan: 8202 flops, chains of 2050 2051 2050 2051, 2307 shift cycles      (partition, SCAN PASS)
   count_slvt: .../alf_stripe/.../6_final.v: 47503 instances, 0 SLVT
   count_slvt: .../alf_stripe/.../6_final.def: 144898 instances, 0 SLVT
   PASS spares alf_stripe 6_final: 612 of 612 planned spares in place, fixed, tied and unused
   54 passed, 0 failed                                                      (partition floorplan and layers)
   PASS register clock skew: clock_skew_ns 0.01798 ns, bound 0.0555 ns
   PASS register insertion delay: clock_latency_ns 0.3466 ns, bound 0.4 ns
   PASS static IR drop: ir_drop_pct 0.7284 %, bound 1 %
   PASS alf_stripe: 16 edges in reset, 4999 after it, 4096 luma and 2048 chroma samples, pix 1536 of 1536 beats
   PASS alf_top: 16 core_clk edges in reset, 5999 after it, 2216 fs_ beats, sao0 sent 1979 of 1979 beats
   count_slvt: .../alf_top/.../6_final.v: 41018 instances, 0 SLVT
   count_slvt: .../alf_top/.../6_final.def: 140383 instances, 0 SLVT
   PASS spares alf_top 6_final: 456 of 456 planned spares in place, fixed, tied and unused
   [INFO FLW-0952] routed check: clean
   scan: 26 chains, 2632 shift cycles                                     (top-scan, SCAN PASS)
   scan: 26 chains, 2654 shift cycles                                     (top-scan-partitions, SCAN PASS)
   [INFO FLW-0940] flat: func slow setup WNS 38.9 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 299.3 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift slow setup WNS 360.1 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift fast setup WNS 716.7 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
   [INFO FLW-0978] scan_en: all worst paths met at slow
   [INFO FLW-0978] scan_en: all worst paths met at fast
   PASS budget pix: 27 ps committed, the top gives 54.7 ps, 27.7 ps to spare   (and PASS for the five other interfaces)
   PASS alf_stripe: 16 edges in reset, 4999 after it, 4096 luma and 2048 chroma samples, pix 1536 of 1536 beats   (routed netlist)
   PASS alf_top: 16 core_clk edges in reset, 5999 after it, 2216 fs_ beats, sao0 sent 1979 of 1979 beats   (routed netlists)

Figures
-------

The partition's figures equal run 30's. Setup +41.6 ps at SS, hold +11.4 ps at FF, 0.73% of drop on VDD and 0.65% on VSS, 94.12 mW on the workload, 47,485 cells and 7,101.5 um2 of cells. The top's equal top_23's: setup +87.2 ps at SS, hold +11.9 ps at FF, 579.5 mW on the workload, 41,012 cells and 7,062.2 um2 of cells, and 1.04% of drop on VDD (7.26 mV) and 1.05% on VSS (7.36 mV), fed at every M9 pin, as in release 1.1. The top's design rule run took 8,241 s on 755 windows, against 4,859 s in release 1.1 on a machine that it did not share for most of its run.

``make handoff`` in the same clone wrote the hand-off of both levels, 22 files, at f65fe00 with a clean tree, and ``make handoff-timing`` timed the top from those files alone:

::

   handoff-timing: alf_top func SS setup 85.575 ps hold 34.610 ps
   handoff-timing: alf_top func FF setup 321.563 ps hold 11.889 ps
   handoff-timing: alf_top shift SS setup 360.137 ps hold 34.610 ps
   handoff-timing: alf_top shift FF setup 716.666 ps hold 11.889 ps

The worst setup is 1.6 ps below sign-off's +87.2 ps (0.1 ps in release 1.1), and the worst hold equals sign-off's. The path behind the difference was not traced.

The partition's register insertion delay, 346.6 ps at SS, is within 53 ps of the own check's bound of 0.4 ns, against 291.1 ps in run 29 (run record Spare cells).
