ECO head_marker
===============

The trial of the metal-only ECO stage at the top. The change is a small one in the configuration decode of the six stream decoders. It is a test of the stage and no part of the released design.

The top's configuration decode is ``alf_stream_rx``, one in each stream decoder of the spine. ``alf_cfg_decode`` is the partition's own decode of the ``cfg_`` writes, and the top does not instantiate it, so a change there would be a partition change. The change (``eco/head_marker``) sets bit 30 of every CTU head write, which the interface reserves and the partition does not read, so that a probe on the ``cfg_`` links tells head writes from set words without decoding the address. Only the ``cfg_data[30]`` register of each decoder changes, and the benches see no difference at any port. The released layout was the release 1.2 top with spares from main's build at c1c96fa (its DEF's SHA-256 begins 367f23074864), on the partition views of the same build.

::

   make eco ECO=head_marker ECO_RELEASED_BUILD=/work/main/build/flow
   make eco-check ECO=head_marker ECO_RELEASED_BUILD=/work/main/build/flow
   signoff run build/eco/head_marker/config/alf_top.toml --out build/eco/head_marker/signoff/alf_top -j 4

Mapping
-------

eqcheck found the six ``cfg_data[30]`` registers changed and proved every other point of the top equal. For each of them the new function is the released one ORed with one more released net, the one that loads a CTU head into the register, so the released logic stays in front of one new gate and nothing of the new netlist is copied:

::

   eco points: 6 changed points, 0 new registers, 0 removed; the other points proved equal
   eco: 6 changed points, 0 new registers, 0 gates of the resynthesized netlist cut at 12 signals (6 released, 6 reused)
   eco: 6 spares taken (6 OR2x2_ASAP7_75t_R), 6 nets created, 24 nets to route again, the farthest pin 37.2 um from its spare

Each decoder took the ``OR2`` of the spine cluster next to it (clusters 2, 4, 10, 13, 19 and 22), on the spine's centre row, 19 to 28 um from the centre of its pins. Before this rule was added, the same change was mapped from the new netlist's logic onto 15 spares, 12 ``AO21`` and 3 inverters, and the cluster nearest ``g_spine[5]`` had no ``AO21`` left within reach.

Layout
------

The router's first pass left 75 violations, at the crowded pins of the spine's rows. The stage took the wires off the 97 signal nets on the cells around them and routed again, and the second pass left none. The DEF shows 733 changed nets, since the detailed router also moves the wires of neighbours of the nets it routes, on M2 to M7 with the vias V1 to V6. No cell, filler or M1 shape moved, and the reserved M7 tracks stayed free.

::

   [INFO FLW-0961] eco: 6 spares taken, 6 nets created, 24 nets to route, 18 wires removed
   [INFO FLW-0962] eco: 97 nets around 75 router violations routed again
   [INFO FLW-0963] eco: saved 6_1_fill.odb with 0 router violations and 0 antenna violations
   [INFO FLW-0921] reserved M7 tracks: 116552 shapes of the top checked, 0 on or beside a reserved track
   [INFO FLW-0951] signal layers: 41443 routed signal nets checked, 0 shapes above M7

=============================================== ============== ==============
figure                                          released       ECO
=============================================== ============== ==============
worst setup at SS (ps)                          +77.4          +70.9
worst setup at FF (ps)                          +321.7         +321.0
worst hold at SS (ps)                           +31.9          +31.9
worst hold at FF (ps)                           +10.8          +10.8
cells in the DEF                                140,383        140,383
spares free                                     456            450
nets given new routes by the stage                             24 and 97
nets changed in the DEF                                        733
farthest pin from its spare (um)                               37.2
=============================================== ============== ==============

The worst setup path is the same before and after, from ``sao5_data[23]`` to the port slice ``g_spine[5].u_sao_port``. It lost 6.5 ps on its first net, the port net of ``sao5_data[23]``, which the router moved along with the nets it routed there and which came out 2.3 fF heavier (7.9 against 5.6 fF). No net that the change connects lies on the path. The stage took 3.7 minutes from the patch to the timing on 4 threads.

Checks
------

The changed netlist and DEF hold no SLVT cell, the scan shift passed through all 26 chains with the partitions as stubs, and the reserved-track and layer checks passed. The top's resynthesized netlist was proved equal to the patched RTL with the partitions as black boxes, and the ECO's netlist equal to the resynthesized one, from the reset of both clocks.

Flat timing across the hierarchy, on the netlist and extraction of the top's sign-off run below and those of the released partition's run 30, met setup and hold in both modes at both corners, with the release's figures (top_23_flat: +38.9 ps of setup in func at SS, +11.5 ps of hold at FF):

::

   [INFO FLW-0940] flat: func slow setup WNS 38.9 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift slow setup WNS 360.5 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 291.1 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift fast setup WNS 716.9 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps

Sign-off
--------

The whole sign-off run of the ECO's configuration (``build/eco/head_marker/config/alf_top.toml``) started at 21:48 on 4 threads, beside a partition run of the same trial and the release runs of both levels on the same machine. After 64 minutes every check but five had passed, 25 in all, among them frozen (base layers, pins and outline unchanged), equiv, rtl, lvs, slack with 63 items, ir and gatesim:

::

   PASS  frozen       3 of 3 items passed, 419 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 1321 s
   PASS  slack        63 of 63 items passed, 2276 s
   PASS  lvs          7 of 7 items passed, 2525 s
   PASS  gatesim      10 of 10 items passed, 3106 s

DRC, mutants, levels, goals and record were still open. The DRC runs the kit's deck on 755 windows of the merged GDS, and with four at a time on a loaded machine it finished about one window a minute. At 23:57, after 2 hours 9 minutes and 119 windows, the run was ended from outside the stage, together with the top run of stripe_fault, and left no verdict line. At that rate the DRC alone needs some 12 hours on 4 threads, so it was not started again. Runs of the level check alone (``--only levels``) and of the mutants alone (``--only mutants``, 25 minutes) passed: the partition is taken as signed off on the released report, and the benches caught 26 of 30 mutants, 17 of 20 in control logic (bars 85% and 70%), none of them in the changed line. Of the whole run's checks only the DRC, and the goals and record that follow it, were left unjudged. The whole run has to be repeated with more cores before the trial's verdict stands.

Whole run on the release 1.2 build
----------------------------------

The whole run was repeated on its own: ``make eco-signoff ECO=head_marker ECO_SIGNOFF_THREADS=12`` on the release 1.2 build (its DEFs byte-identical to the release clone's), with the stage rebuilt from the current scripts, so that the layout now rests on the corrected netlist reader. The mapping, the six ``OR2`` spares, the 24 nets and the router's second pass came out as above. Only a partition clock trial of three threads shared the machine. The run gave ``SIGNOFF PASS`` with 31 checks passed in 1 hour 15 minutes, the DRC on the 755 windows taking 4,433 s of it, and flat timing across the hierarchy met setup and hold in both modes at both corners:

::

   PASS  frozen       3 of 3 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        63 of 63 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 4433 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alf_top: 31 passed; not applicable: antenna, rebuilt, faults
   [INFO FLW-0940] flat: func slow setup WNS 38.9 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 291.1 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps

Sign-off's setup and hold are 81.1 and 11.9 ps (top_23: 87.2 and 11.9 ps). The loss of 6.1 ps of setup is close to the 6.5 ps that the stage's own timing showed on the port net of ``sao5_data[23]`` (section Layout); sign-off's worst path itself was not read. The record check held the run's 16 figures within 2% of the release's rows, and ``runs/signoff.csv`` was the same before and after the run. The trial's verdict on release 1.2 is ``SIGNOFF PASS``.

Whole run on the release 1.3 build
----------------------------------

The trial was made again on the release 1.3 build (the main build of commit 228b20b, whose final DEFs and netlists are byte for byte those of the release clone) with ``make eco ECO=head_marker`` (1 minute 22 seconds) and ``make eco-signoff ECO=head_marker ECO_SIGNOFF_THREADS=4`` (2 hours, beside the release run and the other trial). The stage took the same 6 ``OR2x2`` spares as on release 1.2, created 6 nets and routed 24 again with no router violation; its own timing moved setup at FF from 272.7 to 272.6 ps and nothing else.

::

   PASS  equiv        6 of 6 items passed, 125 s
   PASS  frozen       3 of 3 items passed, 180 s
   PASS  slack        63 of 63 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 7163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alf_top: 31 passed; not applicable: antenna, rebuilt, faults
   [INFO FLW-0940] flat: func slow setup WNS 33.0 ps TNS 0.0 ps, hold WNS 34.0 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 254.3 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
   level       clock     corner stated_ps  built_ps  off_ps  verdict
   alf_top     core_clk  SS         595.0     594.5    -0.5  pass
   alf_top     core_clk  FF         389.0     389.0    -0.0  pass
   alf_top     fab_clk   SS         236.0     235.6    -0.4  pass
   alf_top     fab_clk   FF         152.0     152.1    +0.1  pass
   PASS clock contract alf_top: every clock within 10 ps of its stated latency at SS and FF

Sign-off's setup and hold are 16.1 and 5.7 ps (top_24: 15.8 and 5.7 ps). The contract check on the ECO layout passed, with the clock within 0.5 ps of the stated figures, since the change touched no clock net. ``runs/signoff.csv`` was unchanged by the run, and the target exited with 0.
