Clock tree and the memories' branch
===================================

Runs 13 to 15 and 17 took the placed partition of run 12 (RTL of 410e8a0) through the clock tree. Runs 18 and 19 built the partition from fresh checkouts with ``make signoff``, run 18 at 4cb0ec5 (RTL of 18055fd) and run 19 at 85fb0f4 (RTL of f8eee8f). The register tree is the builder's, with the memories' clock pins taken off ``core_clk`` before it is built and the skew bounded at 30 ps. In run 19 it has 433 buffers over 8,178 registers and eight clock gates, with a latency of 316 to 320 ps and 4.6 ps of skew by the builder's own estimate.

Cause and fix
-------------

Left to itself, the builder clocked the memories level with the registers, with no lead at all and up to 229 ps of slew at the band's clock pins, which lie at the far south end of the pin channels. A tree of its own for the 18 pins, built by the builder from a buffer on the port net, came 270 ps behind the port, later than the registers. The memories are therefore hung on the register tree by hand, one branch each, with a feeder at a tap of the tree and an end buffer at the row nearest the pin.

The first branches (run 13) took their taps from any level and loaded the port net and the root's net with their feeders. The registers' insertion delay moved from 319.6 to 345.0 ps, and the leads then spread from 24 to 80 ps at SS. With the port net left out and the upper levels barred, the feeders' wires to the band grew to 100 ps and more, and no tap was early enough (run 14, leads of -54 to 39 ps). Run 15 allows every level below the root and sizes each end buffer after the taps are chosen. Its leads were 38 to 63 ps at SS on the global routes.

A wide-wire rule on the branch nets was meant to cut their resistance. The router could not build it on these layers and wrote the wires at the least width, as taper; its warning is among the log excerpts of the tool binding. The estimates in the session that builds the branches still counted the wide wires, so the branches came out later than aimed once extracted. Sign-off's first run (run 16) then found the memories' 50 ps hold missed at FF:

::

   fail hold/func/FF: -0.007178 ns (at least 0), u_line_buffer.enable[6]$_SDFF_PP0_/QN to u_line_buffer.u_ctu_chroma_0.u_ram/ce_in; 5 of 18900 endpoints miss, by 0.01213 ns in all

The rule is gone, and the repairs before routing keep 20 ps more hold in hand at the memories' inputs than elsewhere. The worst extracted hold at FF was +5.7 ps in run 17, and sign-off found +7.3 ps in run 18 and +12.2 ps in run 19.

Hold buffers and the hold report at FF
--------------------------------------

The repairs of run 19 inserted 1,946 hold buffers after the tree and 1,350 at global routing, and the routed netlist holds 3,341. Most sit on the scan chains, where a flop's output drives the next flop's SI directly. Counted by what each chain of buffers drives:

================================== ========= =========
endpoints                          chains    buffers
================================== ========= =========
scan inputs (SI) of flops          1,303     1,713
memory inputs                      316       606
paths from input ports             190       594
data inputs (D) of flops           147       215
other cells                        130       213
================================== ========= =========

Without the branches every one of the 2,258 memory inputs needed one to three buffers (design review, row R9). The worst hold ends at FF in run 19, from the flow's extraction (``make report-final``):

::

   u_window.u_chroma_filter.result[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  195.75  207.68   11.93 (MET)
   u_window.u_fetch.cc_coeff[42]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  194.70  206.99   12.28 (MET)
   u_window.u_classifier.rank_hv_min[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  176.81  189.12   12.31 (MET)
   u_line_buffer.u_write.write_data[73]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  187.48  199.98   12.49 (MET)

Figures
-------

Clock figures from the flow's own extraction of the routed partition, midway between early and late arrival:

==================================== ============== ============== ============== ==============
figure                               run 15         run 17         run 18         run 19
==================================== ============== ============== ============== ==============
RTL                                  410e8a0        410e8a0        18055fd        f8eee8f
register insertion at SS (ps)        316.9          341.4          302.3          325.0
register skew at SS (ps)             26.0           16.9           18.7           15.9
memory lead at SS (ps)               19.7 to 64.3   57.6 to 90.8   58.7 to 87.2   59.0 to 105.3
memory lead at FF (ps)               -13.6 to 31.9  17.9 to 36.5   2.6 to 38.0    11.7 to 38.9
largest memory clock slew (ps)       157.8          163.6          162.1          182.3
hold buffers                         1,994          2,555          2,715          3,341
worst hold at FF (ps)                0.1            5.7            7.4            11.9
worst setup at SS (ps)               34.7           31.9           39.5           25.2
==================================== ============== ============== ============== ==============

Not covered: the leads are aimed with placement estimates, which do not follow the extracted wires closely, so they spread over 30 to 45 ps at SS, wider than the aim of 60 ps would want. At FF the lead shrinks to about 10 ps on the farthest memories, since the long branch wires do not speed up with the cells; hold there rests on the repairs' extra margin, which cost about 600 buffers at the memory inputs. The feeders also load the upper nets of the tree, several to a net: in run 19 the registers' estimated insertion delay rose from 309.9 to 344.3 ps when the branches were hung. A smaller feeder, or one feeder for each pair of memories, would cut that load.
