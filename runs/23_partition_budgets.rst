Partition input budgets
=======================

Release 1.0 repaired the partition against a minimum input delay of 0 at every input, so 956 of its 3,486 hold buffers stood on paths from the ports, 196 chains of them starting right at an input. The top gives more than that. A partition's input pin is driven from a register of the top or of a neighbouring partition, through the top's wires and buffers, so data reaches it well after the mean clock arrival at the partition's registers. The budgets below take that delay into the partition's constraints, less a guard.

Method
------

``make -f flow/alf_top/top.mk top-budgets`` times the hold slack at the first pins behind each partition input twice, in both modes at SS and FF, on each level's sign-off netlist and extraction:

* alone, with the partition's own constraints and a minimum input delay of 0 (``flow/partition_slack.tcl``), and
* flat, with the top's constraints and the partition's netlist and extraction under each of the six instances (``flow/alf_top/flat_timing.tcl``).

The difference at a pin is the delay that the top puts in front of it, counted as the partition's constraints count it, with the derates of both and the credit of the common clock path as each session computes it. ``scripts/partition_budgets.py`` takes the least difference over the interface's pins, the six instances (three in each orientation), both modes and both corners. It fails on a missing or cut report, on a pin that the alone run does not know, and on a committed budget above the least difference (``make -f flow/alf_top/top.mk top-budgets-selftest`` shows both). The top's sign-off target runs it on every build.

The guard is 15 ps. It covers the change of the relation between builds of the top, which the runs below show to be about 35 ps when the partition's own tree changes and the top is not rebuilt, and up to 20 ps from one built top to the next (release 1.0 against top_21).

Figures
-------

Least difference in ps, each at ``func`` FF, where every interface binds:

================ =============== ================== =================== =================== ===========
interface        1.0 (24/top_17) trial on top_17    28 on top_21        29 on top_22        committed
================ =============== ================== =================== =================== ===========
``pix``          42.2            77.6               57.3                49.7                27
``cfg``          32.5            68.5               35.2                34.3                17
``halo_w``       71.5            107.7              91.0                70.6                56
``halo_e``       63.5            98.0               68.2                64.4                48
``out_hold``     42.1            78.0               56.0                53.0                27
``rst_n``        38.1            76.8               51.8                40.8                23
================ =============== ================== =================== =================== ===========

The committed budgets are the release 1.0 figures less the guard. On the rebuilt top (run 28 with top_21, which carry the scan re-stitch, the chain balance, the memories' branches of buffers and the top's repair after routing) each interface kept 18.2 to 35.0 ps above its budget, so the budgets were left as they were. On the release 1.1 design (run 29, with the memories' buffer sites, and top_22) the margin is 14.6 to 26.0 ps, the least on ``halo_w``. ``stripe_id`` is tied at the top and has no timed path. ``scan_in`` keeps 0.

With the budgets alone (before the other changes), the partition's hold buffers on data inputs fell from 956 to 207 and all its hold buffers from 3,486 to 2,656. Run 28 has 91 on data inputs and 678 in all, and run 29 has 133 and 448.

The same check at the cells that drive the partition's outputs, against a minimum output delay of 0, gives -18.7 ps on ``out_luma_*`` and ``out_chroma_*`` and -13.5 ps on the ``ready`` outputs, both at SS on top_22: the top needs more hold at its capturing registers than the partition's constraints assume, and its own repair supplies it. Run 29 repairs hold at 48 output ports with one buffer each against the minimum of 0. No output budget was set, since a negative one would move the top's repair into all six copies of the partition.

What moved, and a miss on the way
---------------------------------

A trial build of the partition with the scan re-stitch and the budgets (dffa0c9, before the memories' new branches) came out with a tree 53 ps shorter than run 24's at TT (285 against 338 ps of insertion), with no change to the tree's settings. Timed flat against the unchanged 1.0 top, the relation at every partition input grew by about 35 ps (column "trial on top_17"), and the top's ``sao`` input paths missed hold by 33.2 ps at SS and 19.7 ps at FF. The input budgets of the top count from the mean clock arrival at all registers, and flat that mean is mostly the partitions' registers, which had moved earlier. Run 28 (270 ps of insertion) and the top built on its views (top_21) show the top balancing its tree to the partition again. Flat timing met hold with +24.1 ps at SS and +5.6 ps at FF. The relation at the partition inputs came back to 3 to 20 ps above release 1.0's. A partition change therefore needs the top rebuilt before the budgets are judged, which ``make signoff`` does.
