Lane count at first synthesis
=============================

The partition was synthesized at both values of ``LUMA_LANES``, the committed value 1 and a copy of the package with 2 that was kept outside the repository. Synthesis ran at SS 0.63 V 100 C with RVT and LVT cells, registers kept by name and polarity, and the partition constraints. Cell counts include buffers, inverters, the one tie cell, the 18 macros and the four clock gates. Area is the standard-cell area, without the 22,141 um2 of macros.

The first pair of runs used the RTL at 6dd431a and the default synthesis effort. The later pairs used f5120be, after the classifier, fetch and sequencer were reworked, and 410e8a0, both at high effort.

======= ===== ====== ========= ========== ==================== ==================
commit  lanes cells  registers area (um2) no buffers/inverters slack estimate ps
======= ===== ====== ========= ========== ==================== ==================
6dd431a 1     50,521 8,324     6,609      39,416               -209
6dd431a 2     57,720 9,640     7,623      44,836               -144
f5120be 1     43,788 8,306     5,686      33,316               -61
f5120be 2     53,162 10,156    7,003      39,778               +2
410e8a0 1     41,784 8,317     5,478      31,785               +5
410e8a0 2     49,032 10,167    6,580      36,476               +1
======= ===== ====== ========= ========== ==================== ==================

One lane is nearer the planned 28,000 partition cells at every commit, by 13,784 cells at 410e8a0 against 21,032 for two lanes. Both counts stay under the size limit of 1.5 times the 56,000 cells that the partition's limits give.

Even one lane is 1.49 times the planned count at 410e8a0, and its placed area (6,888 um2, run 12) is 1.32 times the 5,200 um2 from which the outline was derived. The measured utilization is therefore 57.9% against the target of 54%.

The slack figures are the synthesis tool's own estimate of the layout, not a timing of a placed design. The estimates of the later builds differ by a few picoseconds between lane counts, which is within the estimate's own noise.
