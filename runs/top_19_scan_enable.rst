scan_en at the change between shift and capture
===============================================

Before this run no mode timed ``scan_en`` at a relation that a test controller could keep. The func and shift modes hold it by case analysis, so its paths into the 206 ``fab_clk`` scan flops were timed nowhere, and its paths into the ``core_clk`` flops only in the flow's own mode, at the functional period. The flow keeps its false path from ``scan_en`` to ``fab_clk``.

========================================= ========================================= ==========================================
``scan_en`` into                          before (top_17)                           after (top_19)
========================================= ========================================= ==========================================
the top's ``core_clk`` flops and gates    the flow's mode only, at 1.111 ns         sign-off's scan_change, at 10 ns
the top's ``fab_clk`` flops               nowhere                                   sign-off's scan_change, at 10 ns
the partitions' flops                     the partition's flow only, at 1.111 ns    ``top-scan-enable``, flat, at 10 ns
========================================= ========================================= ==========================================

Sign-off now has a third mode, scan_change (``constraints/alf_top_scan_change.sdc``), which is the shift mode with ``scan_en`` free. Both clocks run at 10 ns, ``test_mode`` is held high, and ``scan_en`` has an input delay against each clock (``-add_delay`` for ``fab_clk``), from 0.5 ns to 5 ns after the mean register arrival. The locked limits give clock bars only to func and shift, and a mode that no entry matches is held to the design's functional targets, so ``signoff/alf_top.toml`` gives scan_change the shift mode's bars (10 ns, 8 ps and 35 ps of uncertainty) and a ``scan_en`` budget of [0.5, 5.0] ns. ``make -f flow/alf_top/top.mk top-scan-enable`` times the same windows across the hierarchy, since the partition's timing views carry no check on its ``scan_en`` pin.

The run took the baseline build of the release (the top's layout of top_17 on run 24's hand-off) in a clone of 19ef880 with the constraints and configuration of this record::

   signoff run signoff/alf_top.toml --only timing --out build/flow/alf_top/signoff_timing -j 4
   make -f flow/alf_top/top.mk top-scan-enable -o build/flow/alf_top/stamps/final.done \
        TOP_SIGNOFF_OUT=build/flow/alf_top/signoff_timing TOP_STRIPE_SIGNOFF=build/flow/alf_stripe/handoff_files

The clone held no sign-off run of the partition, so the flat run read the partition's netlist and extraction from its hand-off (``alf_stripe.v`` and ``alf_stripe.spef``, the flow's extraction, for both corners) through ``build/flow/alf_stripe/handoff_files``. The top's files are those of the sign-off run above.

First attempt
-------------

The first draft gave both windows 0 to 5 ns and cut the two cross relations (a change counted from one clock into the other clock's flops) with ``set_false_path``. Sign-off's constrained check failed on it, because a full false path between the clocks leaves those paths with no bound::

   FAIL  constrained  25 of 26 items passed, 1679 s
           fail crossings/scan_change: core_clk to fab_clk: no bound on the paths to u_merge.u_fifo.rd_data[0]$_DFFE_PP_/SE, ...

A bound with ``set_max_delay`` was not tried, since a path that starts 5 ns after the edge can't meet the locked ``max_delay_ns`` of 1.111 ns, the longest maximum delay that sign-off allows. The cross relations are therefore timed as they stand, with both clocks' edges aligned at the pins, as one tester source gives them. Counted from ``fab_clk``, a change at 0 ps would then reach the ``core_clk`` flops 428 ps (SS) ahead of their own arrival, so the earliest change in both windows is 0.5 ns. That draft's own-clock figures (hold into the ``core_clk`` flops 19.9 ps at SS and 5.4 ps at FF with a 0 ps window) show how much a change at the arrival itself leaves.

Results
-------

::

   PASS  parasitics   3 of 3 items passed, 570 s
   PASS  electrical   19 of 19 items passed, 570 s
   PASS  slack        63 of 63 items passed, 573 s
   PASS  corners      14 of 14 items passed, 573 s
   PASS  exceptions   3 of 3 items passed, 2158 s
   PASS  constrained  26 of 26 items passed, 2160 s
   PASS  clocks       24 of 24 items passed, 2160 s
   PASS  sdc          33 of 33 items passed, 2161 s
   figures: period_ns=1.111 setup_slack_ns=0.081094 hold_slack_ns=0.009653 timed_endpoints=82064 exceptions=14 excepted_endpoints=1652 max_delays_ns=1.111
   SIGNOFF PARTIAL alf_top (not signed off): 8 passed; not run: lock, design, bench, ...

The sign-off figures below are the worst slack of the ``scan_en`` paths in each group, read from the timer's list of every endpoint (``timing/scan_change/CORNER/sta.tsv``, 11,332 endpoints from ``scan_en``). The clock gates are the 506 ``core_clk`` gates of the merge buffers and FIFO entries.

================================================ ========== ========== ========== ==========
worst ``scan_en`` path                           setup, SS  setup, FF  hold, SS   hold, FF
================================================ ========== ========== ========== ==========
sign-off, top's ``core_clk`` flops (10,620)      4,163.8 ps 4,488.7 ps 123.6 ps   296.3 ps
sign-off, top's clock gates (506)                4,144.4 ps 4,484.1 ps 349.0 ps   419.4 ps
sign-off, top's ``fab_clk`` flops (206)          3,769.9 ps 4,291.3 ps 784.1 ps   652.0 ps
flat, every ``core_clk`` flop and gate           3,412.4 ps 4,107.5 ps 123.7 ps   296.3 ps
flat, behind the partitions' ``scan_en`` pins    3,412.4 ps 4,107.5 ps 604.8 ps   539.1 ps
flat, ``fab_clk`` flops                          3,788.3 ps 4,286.4 ps 784.0 ps   652.0 ps
================================================ ========== ========== ========== ==========


The lines below are from that commit. The messages now carry the numbers FLW-0977 (FLW-0970 here), FLW-0978 (FLW-0971) and FLW-0979 (FLW-0972).

::

   [INFO FLW-0970] scan_en: slow core_clk setup slack 3412.4 ps at u_stripe_2/u_window.u_classifier.rank_hv_max[7]$_DFFE_PP_/SE
   [INFO FLW-0970] scan_en: slow core_clk hold slack 123.7 ps at g_spine[3].u_sao_port.entry[8]$_DFFE_PP_/SE
   [INFO FLW-0970] scan_en: slow fab_clk setup slack 3788.3 ps at u_merge.u_fifo.rd_data[91]$_DFFE_PP_/SE
   [INFO FLW-0970] scan_en: fast core_clk_partitions hold slack 539.1 ps at u_stripe_4/u_window.luma_body[8][39]$_DFF_P_/SE
   [INFO FLW-0971] scan_en: all worst paths met at slow
   [INFO FLW-0971] scan_en: all worst paths met at fast

The flat run agrees with sign-off on the top's hold within 0.1 ps. Its setup into the ``fab_clk`` flops is 18.4 ps better at SS and 4.9 ps worse at FF, a difference that was not traced. The worst setup of all lies inside a partition, whose own ``scan_en`` tree of 546 buffers follows the top's.

Every window is met at both corners, and at TT sign-off gives at least 4,100.8 ps of setup and 235.0 ps of hold. The hold into the ``core_clk`` flops binds, at ``g_spine[3].u_sao_port.entry[8]``, on a change counted from ``fab_clk`` (the flat run's path report). Setup has over 3.4 ns in hand, so the latest change could move well past 5 ns. The worst setup into the ``fab_clk`` flops (``u_merge.u_fifo.rd_data[91]``) comes from a change counted from ``core_clk``. The mode adds no worse slack to the design's, whose worst hold stays 9.7 ps (func at FF) and worst setup 81.1 ps. It does add endpoints, since the functional paths are timed at 10 ns with ``scan_en`` free, so the recorded figures move from 47,156 timed and 1,098 excepted endpoints (top_17, ``runs/signoff.csv``) to 82,064 and 1,652. Both lie far outside the record check's 2%, so a whole run with ``--record`` must write them again.

Sign-off's crossings check, run alone afterwards (``--only crossings``, into ``build/flow/alf_top/signoff_crossings``), searched the new mode, in which the reset entry of the scan modes now applies, and passed::

   PASS  crossings    11 of 11 items passed, 110 s
           note: mode shift only shifts scan chains, and was not searched

The fault run of ``top-scan-enable``, a change up to 9.9 ns after ``fab_clk``, ran alone with the call that ``top-check-selftest`` makes, on the extraction of the first attempt's sign-off run (the same layout), and failed as it should::

   [WARNING FLW-0972] scan_en: 3 of 6 worst paths missed at slow

Not checked
-----------

The flat run read the partition's extraction from the flow, not from a sign-off run. Sign-off's other logic checks and its function, layout and design rule checks were not run with the new mode, and the hand-off still carries the func and shift constraints only. The draft's hold figures with the 0 ps window come from the first attempt, whose constraints are not committed. The whole ``top-check-selftest`` and ``top-signoff`` were not run. Since the top's flow reads ``constraints/alf_top.sdc``, its stamps take the new file as a changed input and rerun the top from synthesis, although the flow's own mode is unchanged.
