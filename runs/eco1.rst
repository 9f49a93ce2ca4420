Functional ECO 1: FORMAT_ERROR write-one-to-clear
=================================================

The ECO takes the change of ``eco/format_error_w1c.patch`` into each grade's
signed-off layout: ``build/flow/eco.def`` (sha256 ``5aaab2f43bf4``) of the
1.125 GHz grade and ``build/g1250/flow/eco.def`` (``3f5246e16ecd``) of the
1.25 GHz grade, both rebuilt by make from the frozen sources. The ECO
layouts are ``build/eco1/eco1.def`` (``16a43b735414``) and
``build/g1250/eco1/eco1.def`` (``95ef708c84dd``), made by ``make eco1`` and
``make eco1 GRADE=g1250`` in a clean clone of commit ``cf6df20``. The pictures are
``eco1.png`` and ``eco1_g1250.png``: patch cells and their wires in red,
spare cells in cyan.

.. image:: eco1.png
   :alt: the 1.125 GHz ECO layout with the patch cells, their wires and the spare cells marked

The patch
---------

Synthesis of the patched copy gives 61,200 cells (62,662 at 800 ps) against
the released 61,150 (62,470). ``flow/eco1_patch.py`` finds the same ten
changed endpoints in both grades: the eight ``format_error`` flops,
``u_cdc.core_resp_ok`` and ``hrdata[1]``. Each flag and the response flop get
one joining gate on a net of their old cone that depends on a few registers
only, mostly the flag's own output, fed by a copy of the clear's decode;
``hrdata[1]``'s small cone is copied. Every patched cone is proved equal to
the new netlist's with registers and inputs free before the patch is written.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Patch cells, from the patch file
     - 20
     - 26
   * - Joins refused by the proof, rounds
     - 1, 2 rounds
     - 9, 5 rounds
   * - Buffers that keep the load of a start net
     - 12
     - 19
   * - Repair of the new nets
     - 4 buffers, 5 cells sized
     - 3 buffers, 1 cell sized
   * - Spare and tie cells
     - 528 + 88
     - 528 + 88
   * - Cells removed (no load left)
     - 1
     - 4

Sign-off's frozen figures, against the start layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - Bound
     - 1.25 GHz
     - Bound
   * - ``cells_added``
     - 652 (36 patch, 616 spare set)
     - 661
     - 664 (48 patch, 616 spare set)
     - 680
   * - ``cells_removed``
     - 1
     - listed under ``except``
     - 4
     - listed under ``except``
   * - ``cells_resized``
     - 0
     -
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 240
     - 240
     - 269
     - 269

The stage strips the wires of 72 (86) routed nets whose pins changed: the 44
leaf clock nets that the spare flops join, the start nets that feed the
patch or its buffers, and the rewired ones. The rest of the rerouted nets are
neighbours that the router moved. The bounds on ``nets_rerouted`` are this
first run's measure.

Spare cells
-----------

Eleven clusters, one for each port slice, the crossbar, the fill unit and
the register port, stand around the centroid of their unit's registers.
Each holds 48 spares in RVT, four each of NAND2x1, NAND2x2, NOR2x1, NOR2x2,
XOR2x1, INVx1, INVx2, BUFx2 and DFFHQNx1 and six each of AOI21x1 and
OAI21x1, with their inputs on 8 tie-low cells, outputs open and
``dont_touch`` set. Each spare flop is clocked by the ungated leaf clock net of
its unit with a cell nearest to it, one flop to a leaf, and its D input is
tied low. A cluster takes 6.18 um2 (0.048% of the
block's cell area) and leaks 59.8 nW at SS and 5.1 nW at FF by the Liberty
tables; all eleven take 68.0 um2 (0.53%) and 657.8 nW. The 528 spares are
0.86% of the 61,200 cells at synthesis. Every cell with its place and clock
net is listed in ``eco1_spares.rpt`` and ``eco1_spares_g1250.rpt``, copies
of each ECO stage's ``spares.rpt``.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Units
     - Extent, 1.125 GHz (um)
     - Extent, 1.25 GHz (um)
   * - port 0
     - ``g_port[0]``
     - (10.3, 51.6) to (23.4, 68.9)
     - (10.6, 50.8) to (24.5, 67.5)
   * - port 1
     - ``g_port[1]``
     - (37.6, 45.6) to (50.9, 62.9)
     - (35.9, 48.3) to (51.5, 63.2)
   * - port 2
     - ``g_port[2]``
     - (59.0, 37.8) to (73.0, 55.9)
     - (60.2, 41.6) to (76.6, 53.7)
   * - port 3
     - ``g_port[3]``
     - (94.5, 40.5) to (110.9, 54.8)
     - (96.3, 38.9) to (112.7, 55.4)
   * - port 4
     - ``g_port[4]``
     - (125.2, 37.8) to (144.5, 50.2)
     - (125.9, 36.2) to (143.4, 54.0)
   * - port 5
     - ``g_port[5]``
     - (160.4, 41.3) to (180.0, 55.4)
     - (158.9, 38.9) to (176.0, 56.7)
   * - port 6
     - ``g_port[6]``
     - (185.5, 48.6) to (205.1, 62.1)
     - (186.5, 44.6) to (200.0, 66.2)
   * - port 7
     - ``g_port[7]``
     - (209.8, 58.1) to (225.3, 72.9)
     - (205.7, 57.2) to (224.4, 72.6)
   * - crossbar
     - ``u_crossbar``
     - (111.1, 79.4) to (126.3, 91.5)
     - (110.4, 81.8) to (123.8, 94.8)
   * - fill
     - ``u_fill``
     - (108.7, 153.1) to (137.9, 181.7)
     - (108.2, 163.4) to (136.9, 183.1)
   * - register port
     - ``u_regs``, ``u_cdc``, ``u_core_config``
     - (53.6, 106.4) to (76.9, 132.6)
     - (67.1, 113.7) to (101.5, 132.8)

Timing
------

Worst slack of all endpoints, in ps: setup at SS and hold at FF, in
``func`` mode (``shift`` reads the same hold and far more setup). "Before"
is the released layout, "after" the ECO layout. The flow's figures come from
each layout's own stage report (``eco.summary.rpt``, ``eco1.summary.rpt``),
sign-off's from the runs of ``make signoff`` in release 1.1
(``release_signoff.rst``) and release 1.2 (``release12_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz before
     - 1.125 GHz after
     - 1.25 GHz before
     - 1.25 GHz after
   * - Setup, flow
     - +54.69
     - +58.95
     - +32.56
     - +30.82
   * - Setup, sign-off
     - +61.13
     - +61.78
     - +32.27
     - +31.11
   * - Hold, flow
     - +15.11
     - +14.35
     - +13.36
     - +13.63
   * - Hold, sign-off
     - +13.96
     - +13.92
     - +14.35
     - +14.35
   * - Power, sign-off (estimate)
     - 75.97 mW
     - 76.06 mW
     - 80.34 mW
     - 80.44 mW
   * - Static drop ``VDD``, ``VSS``, sign-off (estimate)
     - 1.06%, 1.15%
     - 1.06%, 1.15%
     - 0.83%, 1.23%
     - 0.84%, 1.23%

The released grade's flow extracted with the layout tool's own rules when it
was built, so its "before" setup reads 6.4 ps below sign-off's; the ECO stage
extracts with the fitted rules in both grades, and its figures lie within
2.8 ps (setup) and 0.5 ps (hold) of sign-off's at 1.125 GHz, and within
0.3 ps and 0.7 ps at 1.25 GHz. No worst path ends at an endpoint that the
patch changed (``release12_signoff.rst``). At 1.25 GHz the worst setup path
is now ``u_core_config.port_group[22]`` to ``u_core_config.ring_start[50]``
at +31.11 ps, against the released +32.27 ps on
``g_port[2].u_decompressor.entry_hold[0]`` to
``g_port[2].u_skew_buffer.held[9]``, which now reads +31.58 ps. The new
worst path had +36.84 ps in the released layout. Its launch flop's leaf
clock net, ``clknet_leaf_104_core_clk``, gained the spare flop
``spare_crossbar_41``, and its load rose from 16.43 to 22.21 fF. The leaf
buffer then takes 2.6 ps longer and its slower edge adds 2.5 ps to the
flop's clock-to-output delay, so the launch comes 5.6 ps later while the
capture flop's leaf is unchanged (flat SS timing of the grade's released and ECO views in
the clean clone). The spares add 657.8 nW of leakage at SS (56.5 nW at
FF) by the Liberty tables (``eco1_spares.rpt``); sign-off's power is for
the sustained workload at TT, in which of the spares only the 44 flops'
clock pins toggle. Power rose by 0.10 mW in each grade.

The clear's paths, from the stage's extraction at SS (the fitted extraction
in both grades, as sign-off extracts):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, 1.125 GHz
     - Hold, 1.125 GHz
     - Setup, 1.25 GHz
     - Hold, 1.25 GHz
   * - ``format_error``, port 0
     - +115.14
     - +89.40
     - +82.37
     - +91.71
   * - port 1
     - +120.58
     - +91.12
     - +93.65
     - +94.42
   * - port 2
     - +114.07
     - +70.88
     - +57.23
     - +63.60
   * - port 3
     - +141.91
     - +83.80
     - +43.05
     - +100.44
   * - port 4
     - +141.44
     - +67.59
     - +75.45
     - +47.78
   * - port 5
     - +112.87
     - +98.25
     - +88.71
     - +52.76
   * - port 6
     - +106.72
     - +79.74
     - +62.87
     - +61.87
   * - port 7 (the longest wire)
     - +107.96
     - +84.08
     - +92.41
     - +96.82
   * - ``u_cdc.core_resp_ok``
     - +167.73
     - +58.52
     - +78.08
     - +68.09
   * - ``hrdata[1]``
     - +1348.62
     - +86.32
     - +1307.14
     - +87.61

Slack in ps, setup at SS and hold at FF, from ``eco1.endpoints.rpt`` of each
ECO stage. The clear's budget for logic and wire is about 650 ps at 889 ps
and about 560 ps at 800 ps (``doc/plan.rst``, Functional ECO 1); the worst
flag leaves 106.7 ps (port 6) and 43.1 ps (port 3) of it. ``hrdata[1]`` is
an output of the 4 ns bus clock with half of its cycle as the output delay,
hence its large slack.

Port timing and the views
-------------------------

``make check_models`` times each grade's released and ECO layout flat, a
worst slack for each port group, check and direction, in both modes at SS
and FF (``views/work/flat_*.tsv`` in each views folder, built in the clean
clone of ``cf6df20``). Against the released layout, no group moves by more
than 1.75 ps at 1.125 GHz and 2.62 ps at 1.25 GHz, with one exception: the
AHB outputs of the 1.125 GHz ECO lose 22.9 ps of setup slack at SS (11.3 ps
at FF), from +1,339.8 ps (``hrdata[0]``) to +1,316.9 ps (``hrdata[17]``),
both from ``u_regs.phase[2]``, against a budget of 2 ns.
The path is the read multiplexer's shared decode. ``hrdata[1]``'s copied
cone ends in a new OA331 (``eco1_cell_19``) that takes the place of the
removed AO32 ``_086385_``, and its B1 and C1 inputs join two decode nets
that also drive the other read bits: ``net2057`` (12 to 13 loads, 8.53 to
9.83 fF) and ``_031599_`` (9 to 10 loads, 6.51 to 7.83 fF). Both drivers
stay as they were, because the stage repairs new nets only, and their
slower edges reach every ``hrdata`` bit. A flat SS timing of the released
and ECO views in the clean clone gives the steps:

.. list-table::
   :header-rows: 1

   * - Stage of the path
     - Released (ps)
     - ECO (ps)
   * - ``rebuffer2057`` (INVx1), one load more
     - 52.45
     - 58.68
   * - ``rebuffer2059`` (INVx2), slower input edge
     - 72.21
     - 74.98
   * - ``_075378_`` (OR3x1), one load more
     - 84.23
     - 93.11
   * - ``_086397_`` (OA331x1), slower input edge
     - 111.71
     - 116.22
   * - Arrival at ``hrdata[17]``
     - 724.63
     - 748.41

With 1,316.9 ps of slack left on these outputs, the two drivers were not
resized. The clock
insertion that the timing models give changes by at most 0.3 ps:

.. list-table::
   :header-rows: 1

   * - Timing model
     - ``core_clk``, released
     - ``core_clk``, ECO
     - ``hclk``, released
     - ``hclk``, ECO
   * - 1.125 GHz, SS
     - 245.16 to 316.07
     - 245.17 to 316.08
     - 61.32 to 70.41
     - 61.24 to 70.13
   * - 1.125 GHz, FF
     - 147.50 to 206.64
     - 147.51 to 206.66
     - 40.43 to 47.76
     - 40.40 to 47.53
   * - 1.25 GHz, SS
     - 245.84 to 314.69
     - 246.02 to 314.76
     - 61.09 to 71.77
     - 61.05 to 71.95
   * - 1.25 GHz, FF
     - 148.79 to 206.50
     - 148.81 to 206.54
     - 40.94 to 49.99
     - 40.92 to 49.77

Insertion in ps, from the views' logs. The models of each ECO layout pass
the model check: ``func`` -1.90 ps and ``shift`` -1.45 ps at 1.125 GHz,
-2.98 ps and -2.39 ps at 1.25 GHz, within the derived margin of -4.0 to
+2.5 ps.

What went wrong on the way
--------------------------

* Copying each changed register's whole cone from the new netlist, down to
  the first nets that the layout had, added 74 cells and put three new gates
  behind the routed parse path. ``format_error`` of port 4 missed setup by
  26.7 ps at 889 ps. The patch now joins the clear into the old cone with one
  gate, so the parse path keeps its routed cells.
* At 800 ps a join read ``u_cdc.fab_cmd_wdata[0]``'s output net across the
  die. The net is held, so no repair could buffer it, and 27 of its own paths
  (``port_group``) missed setup by up to 88 ps. Every start net that feeds a
  distant patch cell now gets a buffer beside its driver.
* A join on port 6's reset-or-restart net let the clear act as a reset, so
  the clear won over a delta-0 parse. Random patterns, also those
  conditioned on rare decodes, never met a parse and a clear in one cycle,
  and the simulation check passed. The equivalence job against the patched
  RTL ended without an answer after 822 s, and a SAT miter of port 6's cone
  found the case. The patch script now proves every patched cone and refuses
  a join that fails. With the fix, the job proves the ECO netlist equal to
  the patched RTL in about 4 minutes.
* The first bounds, 656 added cells for a patch of about 40 and the spare
  set, did not hold the 1.25 GHz patch with its buffers (48 cells). The
  bounds now count, before the run, the patch file's cells and a buffer for
  each start net that it reads.
* The sign-off bench takes twelve runs, which the released bench fills, so
  the two new directed runs run as an extra bench and in ``make
  eco1_bench``.

Not covered
-----------

* The set-wins order is shown only in the decompressor's unit bench; at the
  ports the order of a clear and a parse is free.
* The spare cells are placed and tied but no metal-only change was tried on
  them.
* SRAM timing views are typical only, so power, IR drop and the SRAM paths
  are estimates.
