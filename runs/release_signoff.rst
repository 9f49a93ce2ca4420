Sign-off runs of release 1.1
============================

Both grades were built and signed off in one clean clone of commit
``35aa1d4`` with ``build/`` empty, by ``make signoff SIGNOFF_ARGS=--record``
and then ``make signoff GRADE=g1250 SIGNOFF_ARGS=--record``: synthesis to the
ECO stage at four threads, the project's own checks, the views and their
checks, then the sign-off command. The two sign-off steps ran one after the
other. The flow repeated exactly: the 1.125 GHz grade rebuilt ``eco.def``
with SHA-256 ``5aaab2f43bf4``, its release 1.0 layout, and the 1.25 GHz grade
rebuilt ``3f5246e16ecd``, the layout whose views are under ``views/g1250/``.

1.125 GHz (``harbory_sre``)
---------------------------

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  slack        36 of 36 items passed, 845 s
  PASS  clocks       16 of 16 items passed, 1960 s
  PASS  power        4 of 4 items passed, 2066 s
  PASS  ir           2 of 2 items passed, 2357 s
  PASS  drc          3 of 3 items passed, 2566 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures equal those of release 1.0, so ``runs/signoff.csv``
did not change for this grade. The own checks on the same layout::

  insertion 280.9 to 336.5 ps, skew 55.7 ps      clock_report slow: PASS
  insertion 164.2 to 218.7 ps, skew 54.6 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  56.8%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS (eight chains of the ECO netlist)
  XCHECK PASS
  views: PASS, 13 views in build/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -2.02 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -1.45 ps (hclk_chain setup out at SS)

Worst paths, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +61.1, ``g_port[2].u_fetch.free_ptr[0]`` to ``u_fill.gap[29]``
     - +40.4, ``g_port[4].u_fetch.req_bank[1]`` to ``req_bank[0]`` (SI)
   * - ``func`` TT
     - +221.4, ``g_port[1].u_skew_buffer.replay_valid`` to ``replay_valid[1]``
     - +23.2, as at SS
   * - ``func`` FF
     - +262.6, as at TT
     - +14.0, ``scan_in[7]`` to ``u_regs.scratch[24]`` (SI)
   * - ``shift`` SS
     - +5339.8, ``u_regs.phase[2]`` to ``hrdata[0]``
     - +40.4, as in ``func``
   * - ``shift`` FF
     - +5673.8, ``u_regs.phase[2]`` to ``hrdata[17]``
     - +14.0, as in ``func``

1.25 GHz (``harbory_sre_g1250``)
--------------------------------

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  slack        36 of 36 items passed, 650 s
  PASS  power        4 of 4 items passed, 1431 s
  PASS  ir           2 of 2 items passed, 1824 s
  PASS  clocks       16 of 16 items passed, 1852 s
  PASS  drc          3 of 3 items passed, 2363 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre_g1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote the grade's first rows into ``runs/signoff.csv``: period
0.8 ns, setup +32.3 ps, hold +14.3 ps, 80.3 mW, 62,446 cells at synthesis
as sign-off counts them. The drop is 0.83% on ``VDD``
(``g_port[7].u_skew_buffer.u_sram``) and 1.23% on ``VSS``
(``g_port[5].u_skew_buffer.u_sram``), against 1.06% and 1.15% in the
released grade. The own checks on the same layout::

  insertion 274.5 to 335.6 ps, skew 61.1 ps      clock_report slow: PASS
  insertion 166.9 to 219.1 ps, skew 52.2 ps      clock_report fast: PASS
  SL        0 cells   0.0%                       vt_share: PASS
  final utilization  56.9%, aspect 1.200          utilization: PASS
  bank_report: PASS
  SCAN SHIFT PASS (eight chains of the ECO netlist)
  XCHECK PASS
  views: PASS, 13 views in build/g1250/views
  check_lef: PASS
  check_sdc: PASS (func and shift at SS and FF)
  check_models: func PASS, largest difference -2.97 ps (ahb setup out at SS)
  check_models: shift PASS, largest difference -2.39 ps (hclk_chain setup out at FF)

Worst paths, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +32.3, ``g_port[2].u_decompressor.entry_hold[0]`` to
       ``g_port[2].u_skew_buffer.held[9]``
     - +37.0, ``g_port[3].u_skew_buffer.head_hold[3]`` to
       ``g_port[3].u_decompressor.entry_vector[2]`` (SI)
   * - ``func`` TT
     - +139.4, ``replay_ready[6]`` to ``u_release.ready_q[6]``
     - +22.9, ``g_port[3].u_fetch.req_valid`` to
       ``g_port[7].u_fetch.req_bank[1]`` (SI)
   * - ``func`` FF
     - +187.0, ``g_port[6].u_skew_buffer.replay_valid`` to
       ``replay_valid[6]``
     - +14.3, ``g_port[5].u_skew_buffer.replay_data[37]`` to
       ``replay_data[45]`` (SI)
   * - ``shift`` SS
     - +5244.2, ``u_regs.phase[2]`` to ``hrdata[5]``
     - +37.0, as in ``func``
   * - ``shift`` FF
     - +5634.2, as at SS
     - +14.3, as in ``func``

The model check of the fast grade passes with less room than the released
grade's: the ``hclk`` groups read up to 2.97 ps less slack in the models
than in flat timing, against the margin of 3 ps. The difference is on the
safe side for every group, and it is the same in both modes, so it does not
come from a mode's constraints. The margin stayed as it was for release
1.1. For release 1.2 the cause was measured: the ``hclk`` port wire, which
the model check's wrapper sees as a lumped pin, and long late
clock-to-output arcs. The margin is now derived from them, -4.0 to +2.5 ps
(doc/integration.rst, section "Model check margin").

Release bars
------------

The release commit ``e704466`` adds the figures above and the documents. In the
same clone, pulled to that commit with the builds of the runs above, the
sign-off command ran with ``--release`` for each grade, one after the other
at 12 jobs::

  harbory_sre
  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  PASS  slack        36 of 36 items passed, 555 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre: 30 passed; not applicable: frozen, antenna, levels, faults

  harbory_sre_g1250
  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 8 s
  PASS  slack        36 of 36 items passed, 623 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_g1250: 30 passed; not applicable: frozen, antenna, levels, faults

Both ended with nothing open, the worst paths of the runs above, and every
recorded figure within its 2% of ``runs/signoff.csv``.

