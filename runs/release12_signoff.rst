Sign-off runs of release 1.2
============================

Both grades and their ECOs were built in one clean clone of commit
``cf6df20`` with ``build/`` empty: ``make finish eco eco1`` for each grade,
side by side at four threads each. The flow repeated exactly: the released
layouts came out as ``eco.def`` with SHA-256 ``5aaab2f43bf4`` (1.125 GHz)
and ``3f5246e16ecd`` (1.25 GHz), and the ECO stage wrote ``eco1.def`` with
``16a43b735414`` and ``95ef708c84dd``, the layouts whose views are under
``views/eco1/`` and ``views/g1250/eco1/``.

The ECO configurations were then recorded, one after the other, by ``make
signoff SIGNOFF_LEVELS=eco1 SIGNOFF_ARGS=--record`` and the same with
``GRADE=g1250``: the ECO stage (found up to date), its own checks, the
patched copy's benches, the equivalence proof, the views and their checks,
the abstract comparison, then the sign-off command.

1.125 GHz ECO (``harbory_sre_eco1``), recorded
----------------------------------------------

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 6 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 473 s
  PASS  frozen       7 of 7 items passed, 486 s
  PASS  coverage     3 of 3 items passed, 487 s
  PASS  bench        16 of 16 items passed, 508 s
  PASS  rtl          6 of 6 items passed, 554 s
  PASS  slack        36 of 36 items passed, 573 s
  PASS  power        4 of 4 items passed, 1603 s
  PASS  clocks       16 of 16 items passed, 1657 s
  PASS  ir           2 of 2 items passed, 1897 s
  PASS  mutants      2 of 2 items passed, 2235 s
  PASS  drc          3 of 3 items passed, 2292 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 179 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre_eco1: 31 passed; not applicable: antenna, levels, record

Frozen figures against ``5aaab2f43bf4``::

  cells_added 652, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 240
  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  goals: cells_added 652 (at most 661), cells_moved 0 (at most 0),
         nets_rerouted 240 (at most 240)
  faults clear_wins: the command exited with 1 and printed 'UNIT FAIL sre_decompressor_tb'

The own checks on the same layout::

  insertion 280.9 to 336.6 ps, skew 55.7 ps      clock_report slow: PASS
  insertion 164.2 to 218.8 ps, skew 54.6 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  57.0%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS (eight chains of the ECO netlist)
  XCHECK PASS
  14 passed, 0 failed                            eco1_bench
  UNIT PASS 4 of 4 benches                       eco1_unit
  proved equal to the patched RTL                eco1_equivalence
  views: PASS, 13 views in build/eco1/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -1.90 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -1.45 ps (hclk_chain setup out at SS)
  check_same_abstract: PASS, views views/eco1 share one abstract and pin order

Worst paths, in ps. None of them ends at an endpoint that the patch
changed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +61.8, ``g_port[2].u_fetch.free_ptr[0]`` to ``u_fill.gap[29]``
     - +41.6, ``g_port[0].u_fetch.req_bank[0]`` to ``req_bank[1]`` (SI)
   * - ``func`` TT
     - +218.3, ``g_port[1].u_skew_buffer.replay_valid`` to
       ``replay_valid[1]``
     - +24.6, ``scan_in[7]`` to ``u_regs.scratch[24]`` (SI)
   * - ``func`` FF
     - +262.6, as at TT
     - +13.9, as at TT
   * - ``shift`` SS
     - +5316.9, ``u_regs.phase[2]`` to ``hrdata[17]``
     - +41.6, as in ``func``
   * - ``shift`` FF
     - +5662.5, as at SS
     - +13.9, as in ``func``

Power in the sustained workload is 76.06 mW at TT (75.97 mW released), with
3.12 mW of leakage; the drop is 1.06% on ``VDD`` (at
``clkbuf_6_4__f_core_clk``) and 1.15% on ``VSS`` (at
``g_port[5].u_skew_buffer.u_sram``), as released. Both are estimates.

1.25 GHz ECO (``harbory_sre_g1250_eco1``), recorded
----------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  N/A   antenna      the kit has no antenna rules
  PASS  frozen       7 of 7 items passed, 425 s
  PASS  slack        36 of 36 items passed, 511 s
  PASS  rtl          6 of 6 items passed, 684 s
  PASS  equiv        6 of 6 items passed, 689 s
  PASS  coverage     3 of 3 items passed, 916 s
  PASS  bench        16 of 16 items passed, 1100 s
  PASS  power        4 of 4 items passed, 1552 s
  PASS  clocks       16 of 16 items passed, 1650 s
  PASS  ir           2 of 2 items passed, 1887 s
  PASS  mutants      2 of 2 items passed, 2309 s
  PASS  drc          3 of 3 items passed, 2399 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 163 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre_g1250_eco1: 31 passed; not applicable: antenna, levels, record

Frozen figures against ``3f5246e16ecd``::

  cells_added 664, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 269
  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  goals: period_ns 0.8 (at most 0.8), cells_added 664 (at most 680),
         cells_moved 0 (at most 0), nets_rerouted 269 (at most 269)
  faults clear_wins: the command exited with 1 and printed 'UNIT FAIL sre_decompressor_tb'

The own checks on the same layout::

  insertion 275.1 to 335.7 ps, skew 60.6 ps      clock_report slow: PASS
  insertion 166.9 to 219.1 ps, skew 52.2 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  57.1%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS (eight chains of the ECO netlist)
  XCHECK PASS
  14 passed, 0 failed                            eco1_bench
  UNIT PASS 4 of 4 benches                       eco1_unit
  proved equal to the patched RTL                eco1_equivalence
  views: PASS, 13 views in build/g1250/eco1/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -2.98 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -2.39 ps (hclk_chain setup out at FF)
  check_same_abstract: PASS, views/g1250 views/g1250/eco1 share one abstract and pin order

Worst paths, in ps. None of them ends at an endpoint that the patch
changed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +31.1, ``u_core_config.port_group[22]`` to
       ``u_core_config.ring_start[50]``
     - +37.0, ``g_port[3].u_skew_buffer.head_hold[3]`` to
       ``g_port[3].u_decompressor.entry_vector[2]`` (SI)
   * - ``func`` TT
     - +140.7, ``replay_ready[6]`` to ``u_release.ready_q[6]``
     - +23.1, ``g_port[3].u_fetch.req_valid`` to
       ``g_port[7].u_fetch.req_bank[1]`` (SI)
   * - ``func`` FF
     - +187.2, ``g_port[6].u_skew_buffer.replay_valid`` to
       ``replay_valid[6]``
     - +14.3, ``g_port[5].u_skew_buffer.replay_data[37]`` to
       ``replay_data[45]`` (SI)
   * - ``shift`` SS
     - +5246.9, ``u_regs.phase[2]`` to ``hrdata[5]``
     - +37.0, as in ``func``
   * - ``shift`` FF
     - +5636.1, as at SS
     - +14.3, as in ``func``

Power in the sustained workload at 800 ps is 80.44 mW at TT (80.34 mW
released), with 3.12 mW of leakage; the drop is 0.84% on ``VDD`` (at
``g_port[7].u_skew_buffer.u_sram``) and 1.23% on ``VSS`` (at
``g_port[5].u_skew_buffer.u_sram``). Both are estimates.

The release bars
----------------

The release commit, ``0a3e207``, adds the figures of these two runs to
``runs/signoff.csv`` with the documents. In the same clone, brought to that
commit, the sign-off ran with its release bars on each configuration, one
run at a time:

* ``harbory_sre_eco1``: ``make signoff SIGNOFF_LEVELS=eco1
  SIGNOFF_ARGS=--release``, all of the ECO level again: the own checks, the
  benches, the equivalence proof, the views and their checks, then the
  sign-off command.
* ``harbory_sre_g1250_eco1``: ``signoff run
  signoff/harbory_sre_g1250_eco1.toml -j 8 --release``, on the build of its
  recorded ``make signoff`` above, and later again as one make invocation,
  ``make signoff GRADE=g1250 SIGNOFF_LEVELS=eco1 SIGNOFF_ARGS=--release``,
  after the two released levels below.
* ``harbory_sre`` and ``harbory_sre_g1250``: the released level's own checks
  and view checks of ``make signoff`` (``clock_report``, ``vt_share``,
  ``utilization``, ``bank_report``, ``scan_shift``, ``xcheck``, ``views``,
  ``check_lef``, ``check_sdc``, ``check_models``), each run by make in that
  clone, then ``signoff run signoff/NAME.toml -j 8 --release``. The checks
  ran beside the ECO configurations' sign-off runs, so that only the
  sign-off runs went one after the other. This passed for ``harbory_sre``.
  The run for ``harbory_sre_g1250`` stopped after its bench check, when the
  build machine stopped, and gave no verdict.
* ``harbory_sre_g1250`` and ``harbory_sre`` again, each as one make
  invocation in the same clone at the same commit, one after the other:
  ``make signoff GRADE=g1250 SIGNOFF_LEVELS=released SIGNOFF_ARGS=--release``
  and ``make signoff SIGNOFF_LEVELS=released SIGNOFF_ARGS=--release``. Each
  finds the flow up to date, runs every own check and view check, then the
  sign-off command.

1.125 GHz ECO, release bars::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  PASS  frozen       7 of 7 items passed, 545 s
  PASS  slack        36 of 36 items passed, 758 s
  PASS  drc          3 of 3 items passed, 2615 s
  PASS  mutants      2 of 2 items passed, 2675 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 185 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_eco1: 32 passed; not applicable: antenna, levels

Its figures equal the recorded ones: setup +61.8 ps, hold +13.9 ps,
cells_added 652, nets_rerouted 240, 76.06 mW.

1.25 GHz ECO, release bars::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  PASS  frozen       7 of 7 items passed, 634 s
  PASS  slack        36 of 36 items passed, 720 s
  PASS  drc          3 of 3 items passed, 2572 s
  PASS  mutants      2 of 2 items passed, 2594 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 172 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_g1250_eco1: 32 passed; not applicable: antenna, levels

Its figures equal the recorded ones: setup +31.1 ps, hold +14.3 ps,
cells_added 664, nets_rerouted 269, 80.44 mW.

The make invocation with the release bars on the same build ran the ECO
level's own checks, the patched copy's 14 bench runs and four unit benches,
the equivalence proof, the views and their checks and the abstract
comparison, all passing with the figures of the recorded run, then::

  PASS  frozen       7 of 7 items passed, 480 s
  PASS  slack        36 of 36 items passed, 691 s
  PASS  mutants      2 of 2 items passed, 2360 s
  PASS  drc          3 of 3 items passed, 2382 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 168 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_g1250_eco1: 32 passed; not applicable: antenna, levels

with the same figures: setup +31.1 ps, hold +14.3 ps, cells_added 664,
cells_removed 4, nets_rerouted 269, 80.44 mW.

1.125 GHz released layout, release bars::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 8 s
  PASS  slack        36 of 36 items passed, 813 s
  PASS  clocks       16 of 16 items passed, 2134 s
  PASS  power        4 of 4 items passed, 2226 s
  PASS  ir           2 of 2 items passed, 2528 s
  PASS  mutants      2 of 2 items passed, 2644 s
  PASS  drc          3 of 3 items passed, 2646 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal release 1.1's: setup +61.1 ps, hold +14.0 ps, 75.97 mW.

The own checks and view checks on ``5aaab2f43bf4`` in the clone, as in 1.1::

  insertion 280.9 to 336.5 ps, skew 55.7 ps      clock_report slow: PASS
  insertion 164.2 to 218.7 ps, skew 54.6 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  56.8%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS
  XCHECK PASS
  views: PASS, 13 views in build/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -2.02 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -1.45 ps (hclk_chain setup out at SS)

1.25 GHz released layout: the own checks and view checks on
``3f5246e16ecd`` in the clone, as in 1.1::

  insertion 274.5 to 335.6 ps, skew 61.1 ps      clock_report slow: PASS
  insertion 166.9 to 219.1 ps, skew 52.2 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  56.9%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS
  XCHECK PASS
  views: PASS, 13 views in build/g1250/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -2.97 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -2.39 ps (hclk_chain setup out at FF)

1.25 GHz released layout, release bars, by ``make signoff GRADE=g1250
SIGNOFF_LEVELS=released SIGNOFF_ARGS=--release``::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 432 s
  PASS  bench        16 of 16 items passed, 546 s
  PASS  slack        36 of 36 items passed, 611 s
  PASS  power        4 of 4 items passed, 1601 s
  PASS  clocks       16 of 16 items passed, 1872 s
  PASS  ir           2 of 2 items passed, 1876 s
  PASS  mutants      2 of 2 items passed, 2279 s
  PASS  drc          3 of 3 items passed, 2364 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_g1250: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal release 1.1's: setup +32.3 ps at SS, hold +14.3 ps at
FF, 80.34 mW, drop 1.23%. The own checks and view checks of that make
invocation gave the lines above again, figure for figure.

1.125 GHz released layout, release bars, by ``make signoff
SIGNOFF_LEVELS=released SIGNOFF_ARGS=--release``::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  bench        16 of 16 items passed, 192 s
  PASS  slack        36 of 36 items passed, 649 s
  PASS  equiv        6 of 6 items passed, 705 s
  PASS  power        4 of 4 items passed, 1426 s
  PASS  ir           2 of 2 items passed, 1721 s
  PASS  clocks       16 of 16 items passed, 2156 s
  PASS  mutants      2 of 2 items passed, 2368 s
  PASS  drc          3 of 3 items passed, 2402 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the direct run's above: setup +61.1 ps, hold +14.0 ps,
75.97 mW, drop 1.15%. Its own checks and view checks gave the 1.125 GHz
lines above again, figure for figure.
