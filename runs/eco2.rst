Metal-only ECO 2: the format error flag in RING_STATUS
======================================================

The ECO takes the change of ``eco/ring_status_flag.patch`` into each grade's
ECO 1 layout, ``build/eco1/eco1.def`` (sha256 ``16a43b735414``) and
``build/g1250/eco1/eco1.def`` (``95ef708c84dd``), with spare cells and wires
alone. The ECO 2 layouts are ``build/eco2/eco2.def`` (``a60ba6f176c2``) and
``build/g1250/eco2/eco2.def`` (``12a869620df7``), made by ``make eco2`` and
``make eco2 GRADE=g1250``; a clean clone of commit ``742a6b4`` rebuilt all
six layouts of both grades (released, ECO 1 and ECO 2) to these hashes. The
pictures are ``eco2.png`` and ``eco2_g1250.png``: the used spares and their
wires in red, the unused spares in cyan.

.. image:: eco2.png
   :alt: the 1.125 GHz ECO 2 layout with the 21 used spares of the register-port cluster and their wires marked

First step: the two response registers
--------------------------------------

``flow/eco2_map.py`` reads each grade's ECO 1 netlist before it maps
anything (``eco2_mapping.rpt``, ``eco2_mapping_g1250.rpt``):

.. list-table::
   :header-rows: 1

   * - Register
     - Found
     - D input
     - Load enable
   * - ``u_cdc.core_resp_rdata[27]`` (``core_clk``)
     - SDFHx1 scan flop, at (6.1, 136.9) um at 1.125 GHz and (28.5, 137.2)
       um at 1.25 GHz, on its chain
     - AND2 of its own output and the hold term, so it loads 0
     - no clock gate: the hold term (``core_req_seen`` equal to
       ``core_ack_toggle``) keeps the value, and the load enable is its
       complement
   * - ``u_regs.core_rdata[27]`` (``hclk``)
     - SDFHx1 scan flop beside it, on its chain
     - AO32 of its own output and ``core_resp_rdata[27]``
     - no clock gate: the AO32 selects the response in the WAIT phase when
       ``done`` is set

``hrdata[27]`` reads ``core_rdata[27]``, and its function equals the new
synthesis's, so the fabric side of bit 27 needs nothing and no spare flop
stands in for a register (review findings 18 to 21). The change has two
endpoints in each grade: the D input of ``core_resp_rdata[27]`` and
``hrdata[0]``. At 1.25 GHz the two netlists also differ in the structural
support of ``u_regs.phase[2]``'s D input, not in its function; the first
version of the script took that for a third endpoint and stopped.

Mapping
-------

The eight port terms take each port's negated RING_STATUS select (an OR2 of
the address decode, which the read multiplexer already has) and a copy of
the port's negated flag that already runs to the register port for the
``FORMAT_ERROR`` read. The terms are ORed by a tree of NOR and NAND gates,
and the response register's new D is an OAI21 of the hold term, the OR's
complement and the old D input's complement, so the register keeps its own
hold path. The ID term is not DONE and equal word bits, joined into
``hrdata[0]`` by a NAND2 that takes over the output buffer's net in place
of an inverter, which stays in place without a load (``_075487_`` at 1.125
GHz, ``_082293_`` at 1.25 GHz). Both patched cones were proved equal to the new
synthesis before the patch was written.

.. list-table:: Spares used, the same functions in both grades
   :header-rows: 1

   * - Cell
     - Used (register-port cluster)
     - Function
   * - NOR2x1, NOR2x2
     - 4 of 4, 4 of 4
     - the eight port terms
   * - AOI21x1 (A1 and A2 joined)
     - 5 of 6
     - four pair NORs and the NOR of the two halves
   * - NAND2x1, NAND2x2
     - 1 of 4, 3 of 4 (2 of 4 each at 1.25 GHz)
     - the halves of the OR, the ID term, the new ``hrdata[0]``
   * - INVx1, INVx2
     - 1 of 4, 1 of 4
     - the old D's complement, the equal word bits
   * - OAI21x1
     - 1 of 6
     - the new D
   * - XOR2x1
     - 1 of 4
     - the word bits differ

21 spares are used, all from the register-port cluster; 27 spares and its 8
tie cells are left there, and the ten other clusters are untouched: 595 of
616 spare and tie cells are left. 21 start nets are tapped in each grade.
No cell of the start layout changes: the first run of each grade's sign-off
reads 0 cells added, removed, resized and moved.

Nets and masks
--------------

51 nets change their pins in each grade, counted from the patch before the
run: 20 new nets, 8 tie nets that lose spare inputs, 21 tapped nets, the
response register's old D net and the ``hrdata[0]`` buffer's net. The stage
destroys their wires and routes them incrementally with no routing
violation. The router moved 2 neighbours more at 1.125 GHz
(``_010037_``, ``_021317_``) and 5 at 1.25 GHz, so sign-off reads 53 and 56
rerouted nets, which are the configurations' bounds. The wires of the two
layouts, compared layer by layer (``eco2_masks.rpt``,
``eco2_masks_g1250.rpt``), differ on 13 of 17 layers in both grades:

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed
     - Shapes added and removed, 1.125 GHz
   * - M1, V1
     - yes
     - 70 and 52 each (the spares' pins)
   * - M2 to M7, V2 to V6
     - yes
     - 127 to 641 added, 37 to 336 removed a layer
   * - V7, M8, V8, M9
     - no
     - none
   * - Cells (base layers)
     - no
     - every cell, fill and tie cell in place

Timing
------

Worst slack of all endpoints in ``func`` mode, in ps: setup at SS and hold at
FF. "Before" is the ECO 1 layout, "after" the ECO 2 layout. The flow's
figures come from the stage reports (``eco1.summary.rpt``,
``eco2.summary.rpt``, both with the fitted extraction), sign-off's from the
runs recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz before
     - 1.125 GHz after
     - 1.25 GHz before
     - 1.25 GHz after
   * - Setup, flow
     - +58.95
     - +58.68
     - +30.82
     - +30.85
   * - Setup, sign-off
     - +61.78
     - +61.44
     - +31.11
     - +31.21
   * - Hold, flow
     - +14.35
     - +14.42
     - +13.63
     - +13.59
   * - Hold, sign-off
     - +13.92
     - +13.93
     - +14.35
     - +14.35
   * - Power, sign-off (estimate)
     - 76.06 mW
     - 76.07 mW
     - 80.44 mW
     - 80.44 mW
   * - Static drop ``VDD``, ``VSS``, sign-off (estimate)
     - 1.06%, 1.15%
     - 1.06%, 1.15%
     - 0.84%, 1.23%
     - 0.84%, 1.23%

The rewired spares add no leakage, since every spare was already placed
and powered in release 1.2. Sign-off's power in the sustained workload moves
by 0.01 mW at most.

The flag's paths, from each stage's extraction (``eco2.endpoints.rpt``),
setup at SS and hold at FF, beside the clear's worst of ECO 1 (+106.7 ps at
889 ps, +43.1 ps at 800 ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, 1.125 GHz
     - Hold, 1.125 GHz
     - Setup, 1.25 GHz
     - Hold, 1.25 GHz
   * - ``format_error`` of port 0 to ``core_resp_rdata[27]``
     - +284.45
     - +150.78
     - +175.60
     - +157.73
   * - port 1
     - +290.52
     - +159.43
     - +278.34
     - +121.50
   * - port 2
     - +230.78
     - +169.62
     - +280.43
     - +108.96
   * - port 3
     - +264.01
     - +156.46
     - +265.96
     - +130.53
   * - port 4
     - +256.09
     - +160.41
     - +301.69
     - +114.26
   * - port 5
     - +314.99
     - +153.25
     - +242.76
     - +140.08
   * - port 6
     - +202.54
     - +186.67
     - +211.88
     - +150.11
   * - port 7
     - +173.14
     - +205.23
     - +213.39
     - +155.30
   * - ``core_resp_rdata[27]`` D, every start
     - +173.14
     - +97.85
     - +61.26
     - +90.26
   * - ``hrdata[0]``
     - +1057.58
     - +153.37
     - +1116.47
     - +171.68
   * - ``hrdata[27]``
     - +1342.39
     - +92.98
     - +1344.93
     - +93.98

At 1.25 GHz the worst start into the response register is the held command
address, through the existing RING_STATUS decode, under the crossing's bound
of one core period; it keeps 61.3 ps. The flag's own paths keep 175 ps or
more in both grades, because each port's flag reaches the register port on
an existing buffered wire and the five spare levels sit in one cluster.

Ports and views
---------------

``make check_models`` times each ECO 2 layout flat for every port group, in
both modes at SS and FF (``views/work/flat_*.tsv`` of each views folder).
Against the ECO 1 layout, every group but one moves by 0.5 ps at most at
1.125 GHz and 0.82 ps at most at 1.25 GHz. The AHB outputs lose setup slack,
now at ``hrdata[0]``: its output buffer, at the west edge, is driven by the
spare NAND2 in the register-port cluster, about 85 um away, behind the XOR2,
INV and NAND2 of the ID term.

.. list-table::
   :header-rows: 1

   * - AHB outputs, worst setup slack
     - ECO 1
     - ECO 2
   * - 1.125 GHz, SS
     - +1,316.9 ps (``hrdata[17]``)
     - +1,069.7 ps (``hrdata[0]``)
   * - 1.125 GHz, FF
     - +1,662.5 ps
     - +1,554.7 ps
   * - 1.25 GHz, SS
     - +1,246.9 ps
     - +1,128.0 ps (``hrdata[0]``)
   * - 1.25 GHz, FF
     - +1,636.1 ps
     - +1,573.9 ps

The budget is 2 ns of a 4 ns ``hclk`` cycle. The timing models of both ECO 2
layouts pass the model check: ``func`` -2.20 ps and ``shift`` -1.45 ps at
1.125 GHz, -2.58 ps and -2.38 ps at 1.25 GHz, within the margin of -4.0 to
+2.5 ps.

What went wrong on the way
--------------------------

* The stage stopped at the first edit: every spare cell and every tie net is
  dont_touch (ODB-0370, then ODB-0372). The stage now frees each one for its
  edit and holds it again once the patch is in.
* At 889 ps the first mapping took port 7's negated flag from a net inside
  ECO 1's clear logic, whose value equals the flag wherever the RING_STATUS
  term can be true. The held command address then reached the response
  register through the clear's decode, and the path missed the crossing's
  bound by 91.4 ps. A tapped net must now depend on no register beyond those
  of its function, and the worst start to the register reads +173.1 ps.
* At 800 ps port 4's negated flag was tapped at the flag flop's own output,
  about 125 um from its spare. Sign-off read a slew of 325 ps at
  ``spare_regport_7/B`` and 321 ps at ``eco1_cell_16/A``, against 320 ps. A
  register's own output now counts double in the choice of a tap, and the
  BUFx3 copy beside the flop was taken, which cleared the slew and left the
  path +301.7 ps.
* The first mapping of the 1.25 GHz grade stopped on the support-only
  difference of ``u_regs.phase[2]``. Only a difference of function is now an
  endpoint; the equivalence proof of the whole netlist and sign-off's
  ``equiv`` and ``rtl`` judge the rest.

Not covered
-----------

* No run at the ports shows that bit 27 comes from the same core cycle as
  the pointers (``doc/verification.rst``, Metal-only ECO 2).
* No spare flop was used, so findings 19 to 21 of the review were not
  exercised.
* The mask comparison compares wire records, not merged geometry, so it
  errs towards "changed". An XOR of both layouts' geometry in KLayout agreed
  on every layer.
* SRAM timing views are typical only, so power, IR drop and the SRAM paths
  are estimates.
