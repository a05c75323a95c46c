Sign-off of the routed partition
================================

Three whole runs of ``signoff run signoff/alf_stripe.toml`` judged the routed partition in the outline of 248 x 207 um, each on 8 cores with its own output folder. Run 16 read the layout of run 15 (RTL of 410e8a0) in the working tree. Runs 18 and 19 ran ``make signoff SIGNOFF_ARGS=--record`` in fresh checkouts of 4cb0ec5 (RTL of 18055fd) and 85fb0f4 (RTL of f8eee8f), which build the partition from the RTL to GDS and then run sign-off and the own checks. A whole run took 35 to 55 minutes, the longest while the top's sign-off ran beside it.

Verdicts
--------

Run 16, ``SIGNOFF FAIL``:

::

   fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": halo_e_data[40], halo_e_data[41], halo_e_data[42], halo_e_data[43], halo_e_data[45] and 18 more
   fail hold/func/FF: -0.007178 ns (at least 0), u_line_buffer.enable[6]$_SDFF_PP0_/QN to u_line_buffer.u_ctu_chroma_0.u_ram/ce_in; 5 of 18900 endpoints miss, by 0.01213 ns in all
   error run: runs/signoff.csv has no row for alf_stripe: run once with --record, and commit it

The unread inputs are ``test_mode`` and the type, flag and reserved bits of the sample and halo beats, which the partition never reads; they are listed under ``[[allow]]`` with their reasons. The hold miss is described in run 13's record.

Run 18, ``SIGNOFF FAIL`` on structure alone: the halo rings of 18055fd no longer read bit 44 of the halo links, which the list then gained. The lock check could not run there (``N/A``), since the fresh checkout stood in a folder without the locked files beside it; runs 19 and later stand where it can.

Run 19, ``SIGNOFF PASS``:

::

   SIGNOFF PASS alf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_luma_per_kcycle=914.2 synth_cells=41710 die_area_um2=51336 core_area_um2=29069 cell_area_um2=7194.8 wire_length_um=5.2901e+05 power_mw=94.293 period_ns=1.111 setup_slack_ns=0.032117 hold_slack_ns=0.01223 timed_endpoints=37410 exceptions=4 excepted_endpoints=0

Record is ``N/A`` in a run with ``--record``, which writes ``runs/signoff.csv`` in place of comparing with it. Antenna is ``N/A`` since the kit has no antenna rules, and the memories are black boxes in DRC and LVS, taken as their LEF pins, since the kit has no layout for them.

================================ ============== ============== ==============
figure                           run 16         run 18         run 19
================================ ============== ============== ==============
RTL                              410e8a0        18055fd        f8eee8f
verdict                          FAIL           FAIL           PASS
setup slack, func SS (ps)        40.7           44.2           32.1
hold slack, func FF (ps)         -7.2           7.3            12.2
register skew (ps)               25.4           22.6           19.5
register insertion at SS (ps)    316.6          299.8          322.3
static IR drop                   0.53%          0.84%          0.64%
power on the workload (mW)       94.3           94.6           94.3
cell area (um2)                  7,173          7,363          7,195
router violations, DRC markers   0, 0           0, 0           0, 0
mutants caught, all / control    93% / 85%      90% / 80%      90% / 80%
================================ ============== ============== ==============

Own checks
----------

In run 19 the scan shift passed on all four chains (2,044, 2,045, 2,044 and 2,045 flops, 257 or 258 bits compared after each chain was full), the final netlist and DEF held no SLVT cell (49,067 and 134,286 instances), and the clock and IR figures met their bounds:

::

   PASS register clock skew: clock_skew_ns 0.0195 ns, bound 0.0555 ns
   PASS register insertion delay: clock_latency_ns 0.3223 ns, bound 0.4 ns
   PASS static IR drop: ir_drop_pct 0.6396 %, bound 1 %

The layout check failed there on one item:

::

   FAIL scan enable tree: 8050 of 8178 SE pins from scan_en through buffers

The repairs at global routing had put a ``CKINVDCx16`` pair into the ``scan_en`` tree, and the check followed plain buffers and inverters only. Since 4df1885 it follows clock inverters too and fails where an odd count of inverters lies on the way. On the same DEF it then passes all 48 items, with 8,178 of 8,178 SE pins reached and none inverted, and utilization at 58.5%.

``make check-selftest-final`` showed each of these checks failing on a bad input, for that input's fault: the scan bench on a netlist with the SI nets of two flops swapped (407 bits out of order or unknown), the layout check on the DEF with one wire moved to M7, and the figure check on a report with 1.4% of drop and on one without the insertion delay. The SLVT count fails on a netlist with one SLVT inverter (``make check-selftest``).

Not covered: the memories' timing rests on their typical view with a 10% derate, and their power on the specification's figures. The scan shift runs without cell delays; shift timing is sign-off's shift mode. Capture through the scan flops is proved only in functional mode (``scan_en`` low).
