Lane count at first synthesis
=============================

The partition was synthesized at both values of ``LUMA_LANES``, the committed value 1 and a copy of the package with 2 that was kept outside the repository. Synthesis ran at SS 0.63 V 100 C with RVT and LVT cells, registers kept by name and polarity, and the partition constraints. Cell counts include buffers, inverters, the one tie cell, the 18 macros and the four clock gates. Area is the standard-cell area, without the 22,141 um2 of macros.

The first pair of runs used the RTL at 6dd431a and the default synthesis effort. The second pair used f5120be, after the classifier, fetch and sequencer were reworked, and high effort.

======= ===== ====== ========= ========== ==================== ==================
commit  lanes cells  registers area (um2) no buffers/inverters slack estimate ps
======= ===== ====== ========= ========== ==================== ==================
6dd431a 1     50,521 8,324     6,609      39,416               -209
6dd431a 2     57,720 9,640     7,623      44,836               -144
f5120be 1     43,788 8,306     5,686      33,316               -61
f5120be 2     53,162 10,156    7,003      39,778               +2
======= ===== ====== ========= ========== ==================== ==================

One lane is nearer the planned 28,000 partition cells at both commits, by 15,788 cells at f5120be against 25,162 for two lanes. Both counts stay under the size limit of 1.5 times the 56,000 cells that the partition's limits give.

Even one lane is 1.56 times the planned count, and its placed area (7,165 um2 at f5120be, run 07) is 1.38 times the 5,200 um2 from which the outline was derived. The measured utilization is therefore 58.4% against the target of 54%.

The slack figures are the synthesis tool's own estimate of the layout, not a timing of a placed design. The two-lane build met its estimate at f5120be only because another build order came out slightly faster, and both lane counts carry the same classifier path.
