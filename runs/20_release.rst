Release 1.0
===========

The release run took a clean clone of a0e536a through ``make signoff`` on 12 cores, with ``build/`` an empty folder: the partition from the RTL of f8eee8f to GDS with its whole sign-off run (run 24), the four-state reset check, then the top (RTL of 4f935d0) on that partition's views with its whole sign-off run (top_17), both runs with ``--record``, and every own check. ``make handoff`` and ``make handoff-timing`` followed in the same clone. The clone sat beside the specification's lock, so sign-off's lock check compared the limits, and passed. The only change in the clone at the end was ``runs/signoff.csv``, which the two runs' ``--record`` wrote, and which is committed as written.

========================================= ========================= ==============
step                                      started                   time, about
========================================= ========================= ==============
partition flow, synthesis to views        05:02                     6 minutes
partition sign-off run (run 24)           05:09                     31 minutes
partition's own checks, reset check       05:40                     2 minutes
top flow, synthesis to GDS                05:42                     6 minutes
top sign-off run (top_17)                 05:48                     2 hours
top's own checks, flat timing             07:47                     6 minutes
whole ``make signoff``                    05:02                     2 hours 48 minutes
``make handoff``, ``make handoff-timing``  07:54                    1 minute 26 seconds
========================================= ========================= ==============

The top's design rule run took 7,233 s of its two hours, on 755 windows. The continuous integration run of f3ad8df shared the machine for its first hour.

Verdicts
--------

::

   alf_stripe  PASS  lock         2 of 2 items passed, 0 s
   alf_stripe  PASS  drc          3 of 3 items passed, 1866 s
   alf_stripe  SIGNOFF PASS alf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   alf_top     PASS  drc          3 of 3 items passed, 7233 s
   alf_top     PASS  levels       1 of 1 items passed, 0 s
   alf_top     PASS  goals        2 of 2 items passed, 0 s
   alf_top     SIGNOFF PASS alf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: exit 0

The record check is not applicable to a run with ``--record``, which writes the figures instead of comparing them. The runs were made without sign-off's ``--release`` bars.

Own checks, all passed:

::

   scan: 8178 flops, chains of 2044 2045 2044 2045, 2301 shift cycles      (partition)
   48 passed, 0 failed                                                     (partition layout check)
   PASS static IR drop: ir_drop_pct 0.5809 %, bound 1 %
   PASS alf_top: 16 core_clk edges in reset, 5999 after it, 2216 fs_ beats, sao0 sent 1979 of 1979 beats
   [INFO FLW-0921] reserved M7 tracks: 117304 shapes of the top checked, 0 on or beside a reserved track
   [INFO FLW-0951] signal layers: 48582 routed signal nets checked, 0 shapes above M7
   scan: chain 24, 10620 flops, 257 bits compared                        (all 26 chains shifted)
   [INFO FLW-0940] flat: func slow setup WNS 45.8 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 322.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps

No SLVT cell is in any netlist or DEF of either level.

Figures
-------

Run 24 gave the same final netlist and DEF as the trial build of run 23, byte for byte, and top_17 the same as top_16. The partition's routing equals run 22's, since the memory via fix moved only supply vias, so its figures equal run 22's.

========================================== ============== ============== ==============
figure                                     run 22         run 24         top_17
========================================== ============== ============== ==============
setup slack, func SS (ps)                  46.5           46.5           81.1
hold slack, FF (ps)                        10.1           10.1           9.7
hold slack, SS (ps)                        31.6           31.6           39.1
flat setup / hold, func SS (ps)                                          45.8 / 1.1
flat setup / hold, func FF (ps)                                          322.6 / 9.3
flat setup / hold, shift SS (ps)                                         319.2 / 1.1
flat setup / hold, shift FF (ps)                                         674.3 / 9.3
register clock skew (ps)                   37.7           37.7           41.5
port register skew (ps)                    25.5           25.5           17.4
static drop VDD, VSS                       0.54%, 0.58%   0.54%, 0.58%   1.04%, 1.05%
power on the workload (mW)                 94.4           94.4           581.0
cells, synthesized and routed              41,710, 49,457 41,710, 49,457 28,658, 47,757
DRC markers beyond the stock block's       0              0              0
lines and branches covered                 100%, 100%     100%, 100%     100%, 100%
mutants caught, all and control            96.7%, 90.0%   96.7%, 90.0%   86.7%, 85.0%
luma samples per 1,000 cycles              914.2          914.2          858.3
========================================== ============== ============== ==============

Against top_15 the top carries 3,322 more cells, 3,186 of them hold buffers from the repair's 20 ps margin, and its setup slack fell from 86.5 to 81.1 ps.

Hand-off
--------

``make handoff`` wrote 21 files into ``build/handoff`` in 1 minute 19 seconds, and its manifest names both sign-off runs with their verdicts (PASS, signed off) and the commit, marked as not clean for ``runs/signoff.csv``. The top timed from the hand-off files alone (``make handoff-timing``, 7 seconds):

============================ ============ ============== ==========
figure (ps)                  sign-off     hand-off files difference
============================ ============ ============== ==========
setup, func SS               81.1         81.2           +0.1
hold, func FF                9.7          9.7            +0.1
setup, func FF               331.6        322.6          -9.0
setup, shift SS              323.2        319.2          -4.0
setup, shift FF              676.3        674.3          -2.0
hold, func and shift SS      39.1         39.0           -0.1
============================ ============ ============== ==========

The differences over a few picoseconds lie on paths with far more slack than the worst, and come from the timer that ``handoff-timing`` runs, not from the files. At FF in func mode the worst setup path ends at the output ``fs_tag[13]``, whose output delay counts from a reference pin. ``handoff-timing`` takes that pin's clock at its early arrival with the 5% derate, while sign-off takes the late one. In shift mode the worst setup path is the ``fab_rst_n`` path through about 25 buffers, whose delays add up to about 0.5% more there. Read by sign-off's timer, the same hand-off files gave sign-off's setup figures in both modes when the hand-off target was written (top_15).
