Release 1.3
===========

The release run took a clean clone of 439b0e7 through ``make release SIGNOFF_CORES=8 TOP_SIGNOFF_CORES=8``, with ``build/`` an empty folder: the partition from the RTL of f8eee8f to GDS with its whole sign-off run (run 35), the four-state reset check on the RTL, then the top (RTL of 4f935d0) on that partition's views with its whole sign-off run (top_24), both under sign-off's ``--release`` bars, the own checks of both levels (the latency contract check included), and the four-state reset check on the routed netlists of both levels. The clone sat beside the specification's lock, so sign-off's lock check compared the limits and the locked testbench, and passed. The run took 90 minutes 31 seconds and exited with 0. Two ECO trials' whole sign-off runs (4 threads each) and, from its last 30 minutes, a continuous integration run shared the machine's 15 cores with it.

The figures that the release bars compare were recorded first on the same design by ``make signoff`` on commit 228b20b in the main build (55 minutes 43 seconds, SIGNOFF PASS at both levels, every own check passing). The release run's final netlists and DEFs of both levels are byte for byte those of the recording builds, and the partition's are those of run 34.

Verdicts
--------

::

   alf_stripe  PASS  record       15 of 15 items passed, 0 s
   alf_stripe  SIGNOFF PASS alf_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   alf_top     PASS  lock         3 of 3 items passed, 0 s
   alf_top     PASS  equiv        6 of 6 items passed, 241 s
   alf_top     PASS  slack        63 of 63 items passed, 324 s
   alf_top     PASS  clocks       24 of 24 items passed, 657 s
   alf_top     PASS  lvs          7 of 7 items passed, 856 s
   alf_top     PASS  drc          3 of 3 items passed, 3710 s
   alf_top     PASS  levels       1 of 1 items passed, 0 s
   alf_top     PASS  record       16 of 16 items passed, 0 s
   alf_top     SIGNOFF PASS alf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS clock contract alf_stripe: every clock within 10 ps of its stated latency at SS and FF
   PASS clock contract alf_top: every clock within 10 ps of its stated latency at SS and FF
   [INFO FLW-0940] flat: func slow setup WNS 33.0 ps TNS 0.0 ps, hold WNS 34.0 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift slow setup WNS 240.5 ps TNS 0.0 ps, hold WNS 34.0 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 253.8 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift fast setup WNS 659.9 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
   scan: 26 chains, 2632 shift cycles
   scan: 26 chains, 2654 shift cycles
   PASS alf_stripe: 16 edges in reset, 4999 after it, 4096 luma and 2048 chroma samples, pix 1536 of 1536 beats
   PASS alf_top: 16 core_clk edges in reset, 5999 after it, 2216 fs_ beats, sao0 sent 1979 of 1979 beats

The partition's own checks (scan, SLVT, layout, figure bounds) and the top's (SLVT, routed and reserved tracks, scan through the top alone and through the partitions, flat timing, ``scan_en`` timing, the partitions' input budgets) all passed.

Latency contract
----------------

================ ============ ========= ========== ========== =======
level            clock        corner    stated     built      off
================ ============ ========= ========== ========== =======
``alf_stripe``   core_clk     SS        244.0 ps   243.8 ps   -0.2 ps
``alf_stripe``   core_clk     FF        152.0 ps   151.6 ps   -0.4 ps
``alf_top``      core_clk     SS        595.0 ps   594.5 ps   -0.5 ps
``alf_top``      core_clk     FF        389.0 ps   388.9 ps   -0.1 ps
``alf_top``      fab_clk      SS        236.0 ps   235.4 ps   -0.6 ps
``alf_top``      fab_clk      FF        152.0 ps   152.0 ps   -0.0 ps
================ ============ ========= ========== ========== =======

The stated figures are sign-off's figures of the same design in run 34 and top trial 3 (specification, section Latency contract), so this agreement shows that the build repeats, not that an adjust step holds it; the adjust step is not built.

Partition budgets from the rebuilt top
--------------------------------------

``top-budgets`` derived the partition's minimum input budgets again from the release top, as in release 1.1: the least hold slack that the top gives at each interface, flat less alone, over six instances, both modes, SS and FF, less the guard of 15 ps.

=========== ============== ============== ==================
interface   least (ps)     derived (ps)   committed (ps)
=========== ============== ============== ==================
pix         67.3           52             27
cfg         52.8           37             17
halo_w      89.9           74             56
halo_e      63.5           48             48
out_hold    65.2           50             27
rst_n       51.6           36             23
=========== ============== ============== ==================

Every committed budget lies at or under the derived one, so the partition's constraints were left as released; raising them toward the derived figures would take hold buffers out of the partition and was not tried. At the partition's outputs the flat relation is -45.3 ps (``out_chroma_y[7]``) and -21.1 ps (``pix_ready``) at SS, against -18.6 and -14.0 ps in release 1.2: the top's units are matched to the partition's latest register (the views' clock tree path), 27 ps after its mean at SS, so every partition-to-top path lost that much hold (design review, C5). The top's own repair covers it, and flat hold is met (5.8 ps at FF).
