ECO stripe_fault
================

The first trial of the metal-only ECO stage on the partition. The change adds a register behind one of the partition's unit clock gates and changes a few gates of the luma output registers. It is a test of the stage and no part of the released design.

The change (``eco/stripe_fault``) reads a stripe number of 6 or 7 as a fault of the top's strapping. The new register ``u_window.stripe_fault_q`` is clocked by the luma clock gate ``u_gate_luma`` and loads ``stripe_id[2] && stripe_id[1]``, and the port registers ``out_luma_pic`` then take picture 7 for every luma sample. No top and no bench gives a stripe number above 5, so the locked testbench runs as before. The released layout was the release 1.2 partition with spares from main's build at c1c96fa (its DEF's SHA-256 begins db450d0a66b9).

::

   make eco ECO=stripe_fault ECO_RELEASED_BUILD=/work/main/build/flow
   make eco-check ECO=stripe_fault ECO_RELEASED_BUILD=/work/main/build/flow
   signoff run build/eco/stripe_fault/config/alf_stripe.toml --out build/eco/stripe_fault/signoff/alf_stripe -j 4

Mapping
-------

The resynthesized partition has 41,446 cells against the release's 41,728. eqcheck found four points that differ and proved every other point equal with those cut off. The logic in front of them was cut at 13 signals: the outputs of ``luma_valid_pipe[5]``, ``stripe_q[1]`` and ``stripe_q[2]``, the enable of ``u_gate_luma``, the new register's own output, and eight released nets whose function matched. That left five gates of the new netlist, which mapped onto 15 gates of the spare masters near the points:

::

   eco points: 4 changed points, 1 new registers, 0 removed; the other points proved equal
   eco: 4 changed points, 1 new registers, 5 gates of the resynthesized netlist cut at 13 signals (1 enable, 1 new, 3 register, 8 reused)
   eco: 16 spares taken (3 AND2x2_ASAP7_75t_R, 1 AO32x1_ASAP7_75t_R, 1 FAx1_ASAP7_75t_L, 6 INVx1_ASAP7_75t_R, 3 OAI22x1_ASAP7_75t_R, 1 OR2x2_ASAP7_75t_R, 1 SDFHx1_ASAP7_75t_R), 15 nets created, 39 nets to route again, the farthest pin 37.8 um from its spare

The new register took the spare flop ``spare_24_21`` of cluster 24, 5.9 um from the centre of its pins. It holds its value through an ``AO32`` and two inverters with the enable net of ``u_gate_luma`` (next = enable ? D : Q). The gates took spares of clusters 17, 24 and 25. Seven inverters were needed and the clusters there hold two each, so one ``FA`` stands in as an inverter (``CON`` with ``A`` and ``B`` on the same net and ``CI`` tied low).

Layout
------

The edits and routes on the released routed database took 40 seconds, and the router left no violation at its first pass. 39 nets changed in the DEF, and no other: the 15 new ones and the 24 released nets that lost or gained a pin. They use M2 to M6 and the vias V1 to V5, and no cell, filler or M1 shape moved.

::

   [INFO FLW-0961] eco: 16 spares taken, 15 nets created, 39 nets to route, 24 wires removed
   [INFO FLW-0963] eco: saved 6_1_fill.odb with 0 router violations and 0 antenna violations

=============================================== ============== ==============
figure                                          released       ECO
=============================================== ============== ==============
worst setup at SS (ps)                          +30.5          +30.6
worst setup at FF (ps)                          +323.9         +323.9
worst hold at SS (ps)                           +25.1          +25.1
worst hold at FF (ps)                           +11.9          +11.9
cells in the DEF                                144,898        144,898
spares free                                     612            596
nets changed                                                   39
farthest pin from its spare, mean (um)                         37.8, 26.5
spare from the centre of its pins, mean (um)                   33.6, 19.0
=============================================== ============== ==============

The slack is the stage's own timing on each database's extraction (``flow/eco/timing.tcl``, both corners in one session). The stage took 4.3 minutes from the patch to the views on 4 threads, synthesis 75 s of it. The trial was run step by step while the stage was written. A second run of ``make eco`` from a clean build, at f215246 under another change name, took 7.3 minutes on the loaded machine to the configurations and gave the same DEF and netlist but for the names of the new nets.

Checks
------

The changed netlist and DEF hold no SLVT cell, and the scan shift passed through all four chains of 2,050 and 2,051 flops. The netlist was proved equal to the patched RTL in two steps, the resynthesized netlist against the RTL and the ECO's netlist against the resynthesized one (73 s together). A proof of the ECO's netlist against the RTL in one step found no relation between the registers in 25 minutes, because the spare flop that holds ``stripe_fault_q`` pairs with no register of the reference (Tools, section Settings).

Sign-off
--------

The whole sign-off run of the ECO's configuration (``build/eco/stripe_fault/config/alf_stripe.toml``) on the trial's first layout (section After the trial) gave ``SIGNOFF PASS`` with 29 checks passed in 76 minutes on 4 threads, beside other runs on the machine:

::

   PASS  frozen       3 of 3 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 4532 s
   PASS  mutants      2 of 2 items passed, 4547 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS alf_stripe: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=============================================== ==============================
figure                                          sign-off
=============================================== ==============================
setup at SS, hold (ns)                          0.041631, 0.011435
cells added, removed, moved, resized            0, 0, 0, 0
nets rerouted                                   39
base layers, pins, outline against the release  0 changes each
equiv: registers' next states                   8,197 of 8,197
mutants caught, of them in control logic        29 of 30, 18 of 20
DRC violations, LVS opens and shorts            0, 0 and 0
IR drop                                         0.73%
=============================================== ==============================

Setup and hold are the release's figures (run 30) to the last digit. The worst setup path runs inside the classifier and the worst hold path from ``out_hold``, both far from the change. The coverage exclusion of ``eco/stripe_fault/signoff.toml`` takes out the arm that sets the mark, which no run reaches. No mutant of the 50 drawn lies in the changed lines, so the mutant bars say nothing about them, and no bench could catch one, since none gives stripe 6 or 7.

A first run of the same configuration under the name ``alf_stripe-stripe_fault`` passed every check but one and failed ``record``, since ``runs/signoff.csv`` has no row of that name, and only a recording run writes one. The configurations now keep the level's name, and the record check holds the ECO's figures to the release's rows. That is also what an ECO should show: its figures within 2% of the release's.

After the trial
---------------

The netlist reader read the bus ports of both netlists as one name each, so the patterns of bus inputs were 0 in both and no bus output was known as an output. Nothing of this trial rested on them, since its logic ends at registers, and both proofs passed. The reader now takes every bit, and output port nets are no longer taken as released signals, because rerouting one moves its wire at the port. The first layout, which the sign-off run above judged, cut at the output port net ``out_luma_pic[1]``. With the corrected scripts the same change takes the same 16 spares and cuts at ``net254``, the net in front of that port's buffer. The mapping of the top trial head_marker did not change.

make rebuilt the trial with the corrected scripts, since the mapping depends on them, so ``build/eco/stripe_fault`` now holds the second layout. It routed without violation, kept every slack of the table above to 0.1 ps (the farthest pin is 37.3 um from its spare, mean 26.3 um), held no SLVT cell, passed the scan shift and was proved equal to the patched RTL in both steps. The second whole sign-off run of the partition on it (``build/eco/stripe_fault/signoff/alf_stripe``, the first run's folder kept as ``alf_stripe_trial``) gave ``SIGNOFF PASS`` again in 65 minutes, with the same figures as the first: 29 checks passed, 0 cells added, removed, moved or resized, 39 nets rerouted, setup 0.041631 ns and hold 0.011435 ns, 29 of 30 mutants caught and no DRC violation.

The top on the changed partition
--------------------------------

The stage merged the released top's layout again with the ECO's partition GDS, and wrote the top's configuration with the partition's ``[[macro]]`` on the ECO's views, GDS and the report of the partition's run, and with the patched partition RTL in the top's design. The top's own layout is the released DEF itself, unchanged. Sign-off refuses a frozen start whose content is the final layout's (``frozen.start is the final layout itself``), from its own path and from a copy alike, so the top's configuration has no frozen table and no ECO goals.

The top's whole runs did not end in the session that started them. The kit's DRC deck runs on the top's 755 windows at about one a minute with four at a time on a loaded machine (run record ECO head_marker), and the first two runs were ended from outside at 23:57 together with head_marker's. The checks that the changed partition touches at the top were then run on the final layout in two partial runs (``--only``), and all passed but the goal on the die area, which only the size check measures:

=============================== ===================================================================
check                           result at the top, on the final partition layout
=============================== ===================================================================
levels                          PASS, the partition's run passed on the same GDS and RTL
lvs                             PASS, 7 of 7, on the top's GDS merged with the ECO's partition GDS
slack, corners                  PASS, 63 and 14 items, setup 0.087205 ns and hold 0.01187 ns
                                (top_23: 87.2 and 11.9 ps)
electrical, parasitics          PASS
bench, gatesim                  PASS, 9 and 10 items
macros, routing                 PASS
sdc, constrained, clocks,       PASS
exceptions
power, ir                       PASS, 579.5 mW (top_23: 579.5 mW) and 1.05% drop
=============================== ===================================================================

An earlier run of the first layout's top had also passed size, structure, design, crossings, equiv, rtl, placement, grid and coverage before it was ended. DRC, mutants, coverage, equiv and rtl of the top were not run on the final layout.

Flat timing across the hierarchy, on the top's netlist and extraction of the partial run and the partition's of its final run, met setup and hold in both modes at both corners, with the release's figures to 0.1 ps (top_23_flat: +38.9 ps and +11.5 ps):

::

   [INFO FLW-0940] flat: func slow setup WNS 39.0 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift slow setup WNS 360.1 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 299.5 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
   [INFO FLW-0940] flat: shift fast setup WNS 716.7 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps

The top's whole run (``make eco-signoff ECO=stripe_fault``) has to be repeated with more cores before the trial's verdict at the top stands.

Whole runs on the release 1.2 build
-----------------------------------

Both whole runs and flat timing were repeated in one ``make eco-signoff ECO=stripe_fault ECO_SIGNOFF_THREADS=12`` on the release 1.2 build, after the top trial's own run and with only partition clock trials of three threads beside it. The stage was rebuilt from the current scripts first and gave the same mapping (16 spares, 39 nets, cut at ``net254``). The make target now builds the top's configuration ahead of the runs, which it had left to ``make eco`` before. The whole run took 1 hour 50 minutes:

::

   SIGNOFF PASS alf_stripe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 5252 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [INFO FLW-0940] flat: func slow setup WNS 39.0 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 299.5 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps

The partition's run took 21 minutes and gave the figures of the earlier runs (setup 0.041631 ns, hold 0.011435 ns, 0 cells added, removed, moved or resized); the lock check, which the configuration now includes, makes 30 checks. The top's run passed every check on the released top merged with the changed partition, its levels check on the partition run just made, and its DRC on the 755 windows took 5,252 s. Its setup and hold are top_23's to the last digit (0.087205 and 0.01187 ns), since the top's own layout is the released one. ``runs/signoff.csv`` was the same before and after the runs. The trial's verdict on release 1.2 is ``SIGNOFF PASS`` at both levels.

Whole runs on the release 1.3 build
-----------------------------------

The trial was made again on the release 1.3 build (the main build of commit 228b20b, byte for byte the release clone's final DEFs and netlists) with ``make eco ECO=stripe_fault`` (2 minutes 11 seconds) and ``make eco-signoff ECO=stripe_fault ECO_SIGNOFF_THREADS=4`` (2 hours 27 minutes, beside the release run and the other trial). The stage took the same 16 spares as on release 1.2 (the spare flop among them), created 15 nets and routed 39 again with no router violation; its own timing moved setup at SS from 27.8 to 27.5 ps.

::

   SIGNOFF PASS alf_stripe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  slack        63 of 63 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 875 s
   PASS  drc          3 of 3 items passed, 6800 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [INFO FLW-0940] flat: func slow setup WNS 32.9 ps TNS 0.0 ps, hold WNS 34.0 ps TNS 0.0 ps
   [INFO FLW-0940] flat: func fast setup WNS 266.2 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   alf_stripe  core_clk  SS         244.0     244.0    +0.0  pass
   alf_stripe  core_clk  FF         152.0     151.8    -0.2  pass
   PASS clock contract alf_stripe: every clock within 10 ps of its stated latency at SS and FF
   alf_top     core_clk  SS         595.0     594.5    -0.5  pass
   alf_top     core_clk  FF         389.0     388.9    -0.1  pass
   alf_top     fab_clk   SS         236.0     235.4    -0.6  pass
   alf_top     fab_clk   FF         152.0     152.0    -0.0  pass
   PASS clock contract alf_top: every clock within 10 ps of its stated latency at SS and FF

The partition's run held its 0-cell goals (added, removed, moved, resized) and the frozen table, with setup 32.9 ps and hold 11.3 ps (run 35: 33.1 and 11.3 ps). The top on the changed partition gave 15.8 and 6.0 ps (top_24: 15.8 and 5.7 ps). The contract check passed at both levels on the ECO layouts: the new register hangs on a leaf of the luma clock gate and moved the partition's mean clock arrival by 0.2 ps at SS and FF. ``runs/signoff.csv`` was unchanged by the runs, and the target exited with 0.
