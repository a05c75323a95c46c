First placement of the partition
================================

Runs 03 and 04 took the RTL at 6dd431a (one lane) through floorplan, scan swap, timing-driven global placement, scan stitching, repair and legalisation, followed by one round of timing repair. Timing is at SS with the committed constraints, so scan flops, clock gates, 5% derates, 10% on the memories and 35 ps of setup uncertainty are all in. Clocks are ideal.

Run 03 missed the placement goal of -56 ps. The worst ends, from the placed report:

::

   u_window.u_classifier.sum_d1[15]$_DFFE_PP_/D  1047.00 1124.25  -77.25 (VIOLATED)
   u_window.u_classifier.sum_d0[15]$_DFFE_PP_/D  1046.29 1123.31  -77.03 (VIOLATED)
   halo_w_ready (output)                          576.00  614.57  -38.57 (VIOLATED)
   pix_ready (output)                             576.00  607.56  -31.56 (VIOLATED)

106 ends failed. Two kinds of path stood out.

- The classifier's gradient sums start at ``u_window.column_x_q`` and run through 40 cells, all of them already LVT. The path is logic depth, not wire, and synthesis had called the clock out of reach by 209 ps.
- ``rst_n`` reached ``pix_ready``, ``cfg_ready``, both halo readys and the ``out_`` valids through one AND gate each. With 500 ps of input and 500 ps of output budget, 76 ps are left for the port buffers and the gate, which no placement can meet.

The report also showed 4,424 cells of the ``*xp*`` sizes that the platform bars. The floorplan and post-placement repair steps of the stage scripts size cells without reading the barred list, so the flow now sets it in a hook before both. Synthesis moved to high effort, which its own note offered for a miss of this size. The estimate's worst miss fell from 209 to 88 ps, and its worst path moved from the classifier to the reset-gated outputs.

================================ ========== ========
figure                           run 03     run 04
================================ ========== ========
synthesis effort                 default    high
barred cells set before repair   no         yes
placed WNS (ps)                  -77.3      -33.9
placed TNS (ps)                  -2,180.7   -357.4
hold at FF, ideal clocks (ps)    2.4        1.4
global placement overflow        0.0997     0.0986
placed cells                     56,086     54,817
standard-cell area (um2)         7,916      8,098
================================ ========== ========

After run 04 the worst ends were the six reset-gated outputs (down to -33.9 ps) and the classifier sums (down to -25.7 ps). The reset gating is a port-to-port path against the rule that every partition port is registered, and the RTL at fdcb633 took it out. The classifier was reworked at d968f59, where the Laplacian sums lost their own carry chains. Run 07 has the result.
