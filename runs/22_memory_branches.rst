Memory clock branches of buffers
================================

Run 26 rebuilt the release partition (run 22's placement, RTL of f8eee8f) from the clock tree on, with the memories' clock branches made of buffers and each memory's lead aimed by its own input hold. The baseline is the release layout in the same build folder, measured before any change. Leads and slews are timed on the flow's extraction (``6_final.spef``) in one session per corner (``flow/report_memory_clock.tcl``), midway between early and late arrival, and run 26 also on sign-off's own extraction.

Cause
-----

In the release layout each branch was a BUFx12f feeder at a tap of the register tree, a wire of 60 to 170 um, and an end buffer at the row nearest the memory's clock pin, all aimed 60 ps ahead of the registers at SS. Most of a branch's delay was wire, which is the same at both corners, while the register tree's cells speed up at FF. The memories therefore led by 19.3 to 101.1 ps at SS but by 8.5 to 31.1 ps at FF, where their 50 ps input hold is decided, and the repairs put 1,072 hold buffers on chains that end on memory inputs.

The band's clock pins lie at the south end of their pin channels, where there is no row. Each end net runs 86 to 112 um from the nearest row into the pin's 25 fF, about 1.9 kohm at the least width on M5, so the end stage stays mostly wire whatever drives it. That wire gave up to 197.4 ps of slew at SS.

Change
------

Each branch is now a feeder at a tap, repeaters at most 55 um apart (BUFx2 to BUFx6f) and a BUFx12f end buffer at the row nearest the pin. The tap and the number of stages are picked from the measured stage delay, and the repeaters' sizes take up what is left. The branches are built four times. The first build aims every memory 60 ps ahead of the registers' mean arrival at SS. Each later build aims each memory at the lead at FF that leaves 50 ps of hold on its worst input before repair (``MEMORY_HOLD_AIM``), converted to SS by the ratio of the registers' mean arrivals (about 1.7), and holds that lead within 20 ps (``MEMORY_SETUP_RESERVE``) of the setup slack into the memory and out of it. Each build corrects by the miss of the one before.

Repeaters every 25 um and then 40 um left the halo memory, the chroma line buffers and the filter-set memories 29 to 71 ps later than their aim, since a stage takes 35 to 40 ps at SS. At 55 um these misses are 24 to 67 ps. Eight of the band's memories miss by 54 to 114 ps, since their end stage alone takes 100 to 130 ps at SS, and the four at the east end of the band meet aims that the setup into them holds back:

::

   cts: misses after 24 passes 114 110 105 85 81 76 54 -3 1 34 14 67 52 105 -0 3 25 24
   cts: u_line_buffer.u_ctu_chroma_0.u_ram 4 stages, 0.7 ps ahead at SS and -38.6 ps at FF, hold -16.1 ps, setup in 462.0 out 505.2 ps
   cts: u_line_buffer.u_line_luma_2.u_ram 5 stages, -6.4 ps ahead at SS and -31.7 ps at FF, hold 0.3 ps, setup in 15.1 out 422.6 ps
   cts: u_set_0.u_ram 4 stages, 87.2 ps ahead at SS and 47.9 ps at FF, hold 36.5 ps, setup in 440.8 out 493.0 ps

In a trial build the global router took the band's end nets down M3, and the estimates at global routing then put their clock up to 58 ps later than extraction, with 234 ps of slew, so its hold repair added 2,686 buffers. The end nets are therefore held to M5 and M6 through the router binding's layer hook. Global routing then prices every memory's clock arrival at FF within -2.3 to +5.5 ps of the flow's extraction, so ``MEMORY_HOLD_MARGIN``, which covered branch wires that extracted slower than global routing priced them, is 0.

A wide-wire rule on the end nets (0.12 um on M5 and 0.16 um on M6, widths from the layers' width tables, which the router builds, where it wrote three times the least width as taper) was tried in a trial build. The flow's extraction then gave 53.3 to 65.0 ps of slew at the band's pins and 172 hold buffers on memory inputs. Sign-off's extraction, whose rules hold one width per layer, priced the wide wires as narrow ones, though. It gave 132.1 ps of slew, put the band's clocks 24 to 31 ps later at FF than the flow did, and failed hold at FF on five memory inputs:

::

   fail hold/func/FF: -0.008525 ns (at least 0), u_line_buffer.address[11][2]$_DFFE_PP_/QN to u_line_buffer.u_line_luma_2.u_ram/addr_in[2]; 5 of 18622 endpoints miss, by 0.02686 ns in all

The rule was dropped, so that the flow and sign-off time the same wires.

Leads and slew by memory
------------------------

Flow extraction, release layout (before) and run 26 (after):

=================== ====== ====== ====== ====== ====== ======
memory              lead SS (ps)  lead FF (ps)  slew SS (ps)
------------------- ------------- ------------- -------------
\                   before after  before after  before after
=================== ====== ====== ====== ====== ====== ======
``u_ctu_chroma_0``  85.6   40.1   15.2   0.3    126.0  139.4
``u_ctu_chroma_1``  84.6   41.1   13.7   2.2    143.9  132.7
``u_ctu_chroma_2``  81.9   55.2   24.8   13.8   153.1  112.7
``u_ctu_luma_0``    75.7   89.2   31.1   30.4   192.1  117.1
``u_ctu_luma_1``    76.5   87.8   30.6   29.0   197.4  120.4
``u_ctu_luma_2``    78.0   87.6   27.1   29.3   167.2  118.3
``u_ctu_luma_3``    70.6   81.9   20.8   25.0   174.6  124.6
``u_ctu_luma_4``    81.3   49.0   25.3   12.0   144.3  106.8
``u_ctu_luma_5``    86.8   38.0   27.9   5.3    144.2  114.4
``u_line_luma_0``   88.3   58.8   30.3   15.1   144.3  115.1
``u_line_luma_1``   89.1   32.4   19.8   2.5    109.7  106.3
``u_line_luma_2``   101.1  28.3   29.6   0.3    111.5  108.4
``u_line_chroma_0`` 33.8   77.8   14.3   39.7   37.0   46.1
``u_line_chroma_1`` 32.0   82.5   13.0   43.2   36.9   42.8
``u_set_0``         38.9   88.6   15.1   48.2   25.5   31.9
``u_set_1``         41.5   89.4   17.3   48.6   25.6   32.3
``u_left_columns``  23.7   -3.0   12.0   7.9    25.6   32.2
``u_halo``          19.3   86.0   8.5    46.1   24.5   31.8
=================== ====== ====== ====== ====== ====== ======

The registers' mean arrival is 341.1 ps at SS and 204.5 ps at FF before, 323.3 and 191.0 ps after. Five of the six memories off the band now lead by 1.8 to 2.0 times as much at SS as at FF, close to the registers' 1.69, where the release layout had 2.3 to 2.6. The left-column memory has over 40 ps of hold before repair at almost no lead, so it is aimed at about none. The band's memories lead by 0.3 to 30.4 ps at FF, since their end wire keeps its delay at FF while the tree speeds up.

Sign-off's extraction of run 26 (``signoff run --only timing``, read by ``make report-memory-clock``) gives nearly the same figures. The registers' mean arrival is 319.9 ps at SS and 189.7 ps at FF, and the memories lead by -2.9 to 86.1 ps at SS and -2.7 to 46.7 ps at FF. Slew at SS is 111.8 to 139.1 ps at the band's pins and 31.9 to 47.0 ps at the others.

Hold buffers
------------

Hold buffers by what each chain ends on (``scripts/cell_breakdown.py``):

====================== ================ ================
chains ending on       before           after
                       (chains/buffers) (chains/buffers)
====================== ================ ================
memory inputs          390 / 913        218 / 458
mixed: D, memory       60 / 142         19 / 29
mixed: D, memory, SI   4 / 12           0 / 0
mixed: memory, SI      3 / 5            0 / 0
all with memory inputs 457 / 1,072      237 / 487
scan inputs (SI)       1,073 / 1,423    1,092 / 1,362
data inputs (D)        346 / 956        332 / 848
other mixed classes    13 / 35          8 / 19
all                    1,889 / 3,486    1,669 / 2,716
====================== ================ ================

Memory inputs behind a hold buffer went from 736 to 271 of 2,258. The filter-set and halo memories have none. Of the buffers that lead straight into a memory input, 340 are on the band's twelve memories, on 10 to 17 inputs of each, and 32 on the chroma line buffers and the left-column memory.

Timing and checks
-----------------

================================== ========= =========
figure (flow extraction)           before    after
================================== ========= =========
setup slack, SS (ps)               34.7      25.3
hold slack, FF (ps)                10.1      8.5
hold slack, SS (ps)                31.6      28.9
hold buffers                       3,486     2,716
memory clock branch cells          36        71
standard cells                     49,457    48,873
================================== ========= =========

Sign-off's timing checks passed (``--only timing``):

::

   PASS  electrical   13 of 13 items passed, 298 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  sdc          20 of 20 items passed, 869 s

The parasitics, exceptions, constrained and clocks checks passed too. The worst slacks are 31.4 ps of setup at SS (46.5 ps in the release run), 10.2 ps of hold at FF (10.1 ps) and 30.1 ps of hold at SS (31.6 ps), the same in both modes for hold. Hold at FF without the memory margin is thus as in the release.

Global routing ended with two gcell edges over their adjusted capacity by a track, both with free tracks, and detailed routing with no violation. ``make check-layout`` passed (48 of 48) and ``make check-scan`` shifted all four chains. A second build from the clock tree on, with the committed flow, gave the same netlist and DEF, byte for byte.

Misses
------

Two bars are not met. The band's clock pins see 106.3 to 139.4 ps of slew at SS (111.8 to 139.1 ps in sign-off's extraction), against at most 100 ps, and 487 hold buffers end on memory inputs, against at most 268. Both come from the band's end nets, which are wire from the last row to the pin and neither scale between corners nor can be made faster in sign-off's extraction. A row or a buffer site at the south end of each pin channel would let the end buffer stand at the pin. The top was not rebuilt on this partition's views, and sign-off ran its timing checks alone, not the whole run.
