Top drop at bump patterns
=========================

The top's signed-off drop (top_15) is fed at every M9 pin, along the whole length of all 141 M9 straps, so it leaves out the drop along M9 to the chip's bumps. Runs top_15_bumps_50, top_15_bumps_100 and top_15_bumps_50_shifted ran sign-off's drop check alone on the routed top of top_15 (commit faa1d87, on run 22's hand-off), each with a bump pattern as the feed (``power.sources``). They ran in a clone of 1f928fb with ``scripts/bump_sources.py`` and ``flow/alf_top/bumps.mk`` as committed with this record. The clone's ``build/`` held copies of what the check reads from top_15's build: the top's synthesized netlist and routed DEF, and the partition's LEF, Liberty views at three corners, GDS and sign-off report. Each ran on 2 cores, two at a time, beside another sign-off run on the machine.

::

   make -f flow/alf_top/bumps.mk top-ir-bumps TOP_BUMPS_CORES=2
   make -f flow/alf_top/bumps.mk top-ir-bumps TOP_BUMP_PITCH=100 TOP_BUMPS_OUT=build/flow/alf_top/signoff_bumps_100 TOP_BUMPS_CORES=2
   make -f flow/alf_top/bumps.mk top-ir-bumps TOP_BUMP_SHIFT="25 25" TOP_BUMPS_OUT=build/flow/alf_top/signoff_bumps_50_shifted TOP_BUMPS_CORES=2

The first two ran under a draft of the make file that kept the configuration copy in ``build/flow/alf_top/bumps_50`` and ``bumps_100``. The committed generator writes the same sources for both patterns, which was compared.

Patterns
--------

The chip's bump plan is not known. The patterns stand for a fine-pitch bump array over the chip's core, with VDD and VSS bumps alternating in a checkerboard on a square grid. Each bump is a 25 um square pad on M9 that joins every M9 strap of its net lying wholly under it, two or three straps, and is fed at points 2 um apart along each of them over the pad's height. The sources sit on the straps of the bump's own net alone, as a pad's vias would.

============================ ========= ========================== ============ ============== ================
run                          grid (um) grid's centre (um)         bumps        feed points    bumps of a rail
                                                                  VDD, VSS     VDD, VSS       at most (um)
============================ ========= ========================== ============ ============== ================
top_15_bumps_50              50        382, 241.4 (die centre)    67, 68       1,859, 2,002   50
top_15_bumps_50_shifted      50        407, 266.4                 80, 80       2,080, 2,210   50
top_15_bumps_100             100       382, 241.4 (die centre)    17, 18       468, 546       100
============================ ========= ========================== ============ ============== ================

A 50 um grid is within the reach of fine-pitch copper pillar bumps, and leaves no point inside the array more than 50 um from a bump of each rail. The 100 um grid is the sparser case. Centred, the 50 um grid keeps its outer bumps 32 um from the west and east edges and 41.4 um from the north and south edges. Moved by half a pitch in both directions, it puts bumps 7 um and 16.4 um from the edges, which is the other extreme of the grid's unknown alignment against the die.

Results
-------

::

   top_15_bumps_50
   PASS  ir           2 of 2 items passed, 1083 s
           pass drop/VDD: 1.8686 % (at most 2), 13.1 mV at u_stripe_0 (124, 109.977)
           pass drop/VSS: 1.8106 % (at most 2), 12.7 mV at u_stripe_4 (381.992, 373.207)
           note: static, with ideal supplies: VDD at the 1859 points of power.sources; VSS at the 2002 points of power.sources

   top_15_bumps_50_shifted
   PASS  ir           2 of 2 items passed, 1184 s
           pass drop/VDD: 1.9356 % (at most 2), 13.5 mV at u_stripe_3 (639.992, 372.823)
           pass drop/VSS: 1.794 % (at most 2), 12.6 mV at u_stripe_5 (124.04, 373.207)

   top_15_bumps_100
   FAIL  ir           0 of 2 items passed, 1063 s
           fail drop/VDD: 5.9656 % (at most 2), 41.8 mV at u_stripe_0 (124, 109.977)
           fail drop/VSS: 5.8729 % (at most 2), 41.1 mV at u_stripe_5 (124.04, 373.207)

========================================= ================ ================ =========== ===========
drop of the top, 580.9 mW at TT           VDD              VSS              top's cells wall time
========================================= ================ ================ =========== ===========
every M9 pin fed (top_15, whole run)      1.04% (7.28 mV)  1.05% (7.38 mV)  2.5 mV      in the run
top_15_bumps_50                           1.87% (13.1 mV)  1.81% (12.7 mV)  7.4 mV      18 min 9 s
top_15_bumps_50_shifted                   1.94% (13.5 mV)  1.79% (12.6 mV)  5.4 mV      19 min 49 s
top_15_bumps_100                          5.97% (41.8 mV)  5.87% (41.1 mV)  37.8 mV     17 min 49 s
========================================= ================ ================ =========== ===========

The centred 50 um grid was run again on the release's top, top_17 (581.0 mW), with ``make top-ir-bumps`` from 49604c3 on 8 cores in the release clone, and gave the same drop:

::

   pass drop/VDD: 1.8687 % (at most 2), 13.1 mV at u_stripe_0 (124, 109.977)
   pass drop/VSS: 1.8106 % (at most 2), 12.7 mV at u_stripe_4 (381.992, 373.207)

It took 15 minutes 13 seconds.

The worst point of every run lies at a partition, where sign-off draws each partition's current. The column "top's cells" is the worst of the top's own cells on either rail, read from the check's voltage files (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``). The wall time covers the whole make target, most of it the workload simulation and power analysis that the drop check needs.

The 50 um grid meets the top's share of 2.0% at both alignments, with 0.06 points left on VDD in the worse one, and adds 0.7 to 0.9 points of drop along M9 to the signed-off figures. With the partition's own drop (0.54% on VDD and 0.58% on VSS, run 22) the two levels reach at most 2.48% of the 3% per rail. The 100 um grid is three times over the share on both rails, and its middle column of partitions drops about half as much as the outer ones. The top's share therefore needs bumps on a grid of about 50 um or finer with pads of this size, or a feed that spreads more widely above M9.

A first run of the 50 um pattern stopped after 394 s, because the clone held no partition GDS:

::

   ERROR ir           0 of 1 items passed, 394 s
           error run: macro alf_stripe: there is no file build/flow/alf_top/stripe/alf_stripe.gds

The check wants the GDS of the partition's ``[[macro]]`` entry as well, so it was copied and the run started again.

``scripts/bump_sources.py`` was seen to fail on three bad inputs: the partition's DEF, which has no M9 strap, a pad of 4 um, under which the first bump finds no strap of its net, and a configuration that already has a ``[power]`` table.

Not covered
-----------

The pad is modelled by its feed points on M9 alone. The chip's pad layer, bump, package and board resistance and any spreading above M9 are left out. So are dynamic drop, current density (the voltage and current files hold each segment, and nothing was checked against a limit), other pad sizes, other alignments than the two above, and grids between 50 and 100 um. The power is the workload's of top_15, which rests on the memories' typical views and the specification's figures for their power, so every drop here is an estimate.
