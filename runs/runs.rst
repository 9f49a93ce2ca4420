Runs
====

Every run that decided something, with the stage it reached. Slack is at SS
in ``func`` mode for setup and at FF for hold unless noted, in ps. Area is
cells and macros in um2: the layout tool's design area, or for a sign-off run
the sign-off's cell area plus 13,108 um2 of macros. Records of the runs are
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout from
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - RETURN_DEPTH 8, 9, 10
     - ``1a2a43b``
     - synthesis, bench
     -
     -
     -
     -
     -
     - 22,183 (depth 8)
     - ``return_depth.rst``
   * - first placement
     - ``e23a30f``
     - placement (ideal clocks)
     - +40.6
     - 0
     -
     -
     -
     - 24,980
     - ``first_signoff.rst``
   * - first route
     - back end before ``ae7a44c``
     - routing
     - +45.7
     - 0
     - +5.2
     - 0
     - 0
     - 25,215
     - ``clock_tree.rst``
   * - first whole sign-off
     - ``2016e2b``
     - sign-off, FAIL (5 checks)
     - +45.9
     - 0
     - +7.2
     - 0
     - 0
     - 25,089
     - ``first_signoff.rst``
   * - IR at the bump sites
     - ``2016e2b``
     - power and IR only
     -
     -
     -
     -
     -
     -
     - ``ir_drop.rst``
   * - second whole sign-off
     - ``ae7a44c``
     - sign-off, OPEN (IR)
     - +63.8
     - 0
     - +3.7
     - 0
     - 0
     - 25,456
     - ``second_signoff.rst``
   * - denser power mesh
     - ``ae7a44c`` with the new mesh
     - routing, power and IR only
     - +45.3
     - 0
     - +6.9
     - 0
     - 0
     - 25,694
     - ``ir_drop.rst``
   * - third whole sign-off
     - the denser mesh, as committed
     - sign-off, OPEN (IR on VSS)
     - +49.5
     - 0
     - +3.0
     - 0
     - 0
     - 25,449
     - ``ir_drop.rst``
   * - gated SRAM clocks, ICGx3 gates
     - ``1593ba5``
     - ECO, power and IR only
     - +45.5
     - 0
     - +12.9
     - 0
     - 0
     - 26,115
     - ``ir_drop.rst``
   * - SRAM gates as tree leaves (ICGx8DC)
     - work tree after ``b53b68d``
     - sign-off of the ECO layout, FAIL (views not yet committed, record)
     - +66.4
     - 0
     - +12.5
     - 0
     - 0
     - 25,631
     - ``closing_signoff.rst``
   * - clock wires timed before the constraints
     - ``43f088b``
     - ECO, slack and electrical only
     - +61.1
     - 0
     - +14.0
     - 0
     - 0
     - 26,052
     - ``port_timing.rst``
   * - closing sign-off
     - clean clone of ``0163409``
     - sign-off, PASS
     - +61.1
     - 0
     - +14.0
     - 0
     - 0
     - 25,807
     - ``closing_signoff.rst``
   * - released layout at 800 ps
     - ``92791a8`` (layout ``5aaab2f43bf4``)
     - slack at 800 ps only, FAIL (87 endpoints)
     - -27.9
     - -920
     - +14.0
     - 0
     - 0
     - 25,807
     - ``speed_grade.rst``
   * - 1.25 GHz step 1: synthesis and repair at 800 ps
     - ``92791a8``
     - ECO, slack, electrical and clocks
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 26,095
     - ``speed_grade.rst``
   * - 1.25 GHz step 1 with SLVT allowed
     - ``92791a8`` with SLVT in the layout steps
     - ECO (flow's own timing)
     - +57.3
     - 0
     - +14.1
     - 0
     - 0
     - 26,057
     - ``speed_grade.rst``
   * - first whole sign-off, 1.25 GHz
     - ``e20dc2a`` (layout ``8b3a0c292ee0``)
     - sign-off, FAIL (power, IR, record)
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 25,850
     - ``speed_grade.rst``
   * - 1.25 GHz with fitted extraction
     - ``548dc96`` (layout ``3f5246e16ecd``)
     - ECO; slack, electrical, power and IR only
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 26,095
     - ``extraction.rst``, ``ir_drop.rst``
   * - release sign-off, 1.125 GHz
     - clean clone of ``35aa1d4``
     - sign-off, PASS (recorded)
     - +61.1
     - 0
     - +14.0
     - 0
     - 0
     - 25,807
     - ``release_signoff.rst``
   * - release sign-off, 1.25 GHz
     - clean clone of ``35aa1d4``
     - sign-off, PASS (recorded)
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 25,850
     - ``release_signoff.rst``
   * - release bars, 1.125 GHz
     - ``e704466``, build of the release sign-off
     - sign-off ``--release``, PASS
     - +61.1
     - 0
     - +14.0
     - 0
     - 0
     - 25,807
     - ``release_signoff.rst``
   * - release bars, 1.25 GHz
     - ``e704466``, build of the release sign-off
     - sign-off ``--release``, PASS
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 25,850
     - ``release_signoff.rst``
   * - ECO 1, whole cones copied, 1.125 GHz
     - ECO stage on ``5aaab2f43bf4``, first attempt
     - ECO stage, routed
     - -26.7
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ECO 1, joins without buffers on start nets, 1.25 GHz
     - ECO stage on ``3f5246e16ecd``, first attempt
     - ECO stage, routed
     - -88 (``port_group``)
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ECO 1 sign-off, 1.125 GHz
     - clean clone of ``cf6df20``
     - sign-off, PASS (recorded)
     - +61.8
     - 0
     - +13.9
     - 0
     - 0
     - 25,879
     - ``release12_signoff.rst``
   * - ECO 1 sign-off, 1.25 GHz
     - clean clone of ``cf6df20``
     - sign-off, PASS (recorded)
     - +31.1
     - 0
     - +14.3
     - 0
     - 0
     - 25,922
     - ``release12_signoff.rst``
   * - release bars, ECO 1, 1.125 GHz
     - ``0a3e207``, build of the clean clone of ``cf6df20``
     - sign-off ``--release``, PASS
     - +61.8
     - 0
     - +13.9
     - 0
     - 0
     - 25,879
     - ``release12_signoff.rst``
   * - release bars, ECO 1, 1.25 GHz
     - ``0a3e207``, build of the clean clone of ``cf6df20``
     - sign-off ``--release`` and ``make signoff`` ``--release``, PASS
     - +31.1
     - 0
     - +14.3
     - 0
     - 0
     - 25,922
     - ``release12_signoff.rst``
   * - release bars, 1.125 GHz, release 1.2
     - ``0a3e207``, build of the clean clone of ``cf6df20``
     - sign-off ``--release`` and ``make signoff`` ``--release``, PASS
     - +61.1
     - 0
     - +14.0
     - 0
     - 0
     - 25,807
     - ``release12_signoff.rst``
   * - release bars, 1.25 GHz, release 1.2
     - ``0a3e207``, build of the clean clone of ``cf6df20``
     - ``make signoff`` ``--release``, PASS
     - +32.3
     - 0
     - +14.3
     - 0
     - 0
     - 25,850
     - ``release12_signoff.rst``
   * - ECO 2, tap inside the clear logic, 1.125 GHz
     - ECO 2 stage on ``16a43b735414``, first routed attempt
     - ECO 2 stage, routed
     - -91.4 (crossing bound)
     -
     - +14.4
     -
     - 0
     - 26,123
     - ``eco2.rst``
   * - ECO 2, tap at a flag flop's output, 1.25 GHz
     - ECO 2 stage on ``95ef708c84dd``, first routed attempt
     - sign-off ``--only``, slew 325 ps against 320
     - +30.9
     - 0
     - +13.6
     -
     - 0
     - 26,167
     - ``eco2.rst``
   * - ECO 2 stage, 1.125 GHz
     - ``a60ba6f176c2``
     - ECO 2 stage, routed
     - +58.7
     - 0
     - +14.4
     -
     - 0
     - 26,123
     - ``eco2.rst``
   * - ECO 2 stage, 1.25 GHz
     - ``12a869620df7``
     - ECO 2 stage, routed
     - +30.9
     - 0
     - +13.6
     -
     - 0
     - 26,167
     - ``eco2.rst``
   * - ECO 2 sign-off, 1.125 GHz
     - ``9c79423``, working build
     - sign-off, PASS (recorded)
     - +61.4
     - 0
     - +13.9
     - 0
     - 0
     - 25,879
     - ``release13_signoff.rst``
   * - ECO 2 sign-off, 1.25 GHz
     - ``8e4d708``, working build
     - sign-off, PASS (recorded)
     - +31.2
     - 0
     - +14.3
     - 0
     - 0
     - 25,922
     - ``release13_signoff.rst``
   * - release bars, ECO 2, 1.125 GHz, release 1.3
     - ``52a8cf5``, clean clone of ``742a6b4``
     - ``make signoff`` ``--release``, PASS
     - +61.4
     - 0
     - +13.9
     - 0
     - 0
     - 25,879
     - ``release13_signoff.rst``
   * - release bars, ECO 2, 1.25 GHz, release 1.3
     - ``52a8cf5``, clean clone of ``742a6b4``
     - ``make signoff`` ``--release``, PASS
     - +31.2
     - 0
     - +14.3
     - 0
     - 0
     - 25,922
     - ``release13_signoff.rst``
   * - Compact floorplan A, placement density 0.70
     - ``ee86440``, 219.024 x 182.520 um die
     - placement and global route
     - +44.3
     - 0
     -
     - 0
     -
     - 24,340
     - ``compact.rst``
   * - Compact floorplan B, placement density 0.62
     - A's floorplan at the released density
     - placement and global route
     - +30.9
     - 0
     -
     - 0
     -
     - 24,358
     - ``compact.rst``
   * - Compact trial through the tree and the route gate
     - floorplan A, ``ee86440``
     - route gate passed, outline frozen
     - +28.8 (gate)
     - 0
     - +15.0 (tree stage)
     - 0
     -
     - 25,732
     - ``compact.rst``
   * - Compact derivative, routed and ECO stage
     - ``936a93141de1``
     - ECO stage, routed
     - +32.8
     - 0
     - +14.5
     - 0
     - 0
     - 25,885
     - ``compact.rst``
   * - Compact sign-off
     - ``c060eef``, working build, layout ``936a93141de1``
     - sign-off, PASS (recorded)
     - +42.2
     - 0
     - +14.3
     - 0
     - 0
     - 25,656
     - ``compact.rst``
   * - release bars, compact, first try
     - ``d99bc27``, clean clone of ``e61d08a``
     - sign-off PASS, make failed on the pin order check's order
     - +42.2
     - 0
     - +14.3
     - 0
     - 0
     - 25,656
     - ``compact.rst``
   * - release bars, compact, release 1.4
     - ``f05207a``, clean clone of ``e61d08a``
     - ``make signoff`` ``--release``, PASS
     - +42.2
     - 0
     - +14.3
     - 0
     - 0
     - 25,656
     - ``compact.rst``
   * - 1.5 run A, three levels (1.125 GHz, 1.25 GHz, compact)
     - working tree before ``a62ec6a``
     - ECO stage
     - +38.9, +48.2, +25.0
     - 0
     - +15.0, +13.9, +12.4
     - 0
     - 0
     - 25,977, 26,277, 25,940
     - ``release15.rst``
   * - 1.5 run B, three levels
     - ``a610fdf``
     - ECO stage
     - +51.6, +20.5, +33.2
     - 0
     - +14.9, +13.3, +14.2
     - 0
     - 0
     -
     - ``release15.rst``
   * - 1.5 run B, whole sign-off, 1.125 GHz
     - ``5f4a0a4``
     - sign-off, FAIL (electrical, faults)
     - +58.5
     - 0
     - +15.1
     - 0
     - 0
     - 25,956
     - ``release15.rst``
   * - 1.5 run C, three levels, port nets held
     - ``d3ba318``
     - ECO stage; ``--only slack,electrical`` PASS on each
     - +44.2, +45.8, +29.4
     - 0
     - +14.9, +14.1, +15.6
     - 0
     - 0
     -
     - ``release15.rst``
   * - 1.5 record, 1.125 GHz
     - ``4256fd6``
     - ``make signoff`` ``--record``, PASS
     - +51.7
     - 0
     - +15.1
     - 0
     - 0
     - 25,937
     - ``release15.rst``
   * - 1.5 record, 1.25 GHz
     - ``fbe0142``
     - ``make signoff`` ``--record``, PASS
     - +46.6
     - 0
     - +13.4
     - 0
     - 0
     - 25,984
     - ``release15.rst``
   * - 1.5 record, compact
     - ``1612a5c``
     - ``make signoff`` ``--record``, PASS
     - +38.9
     - 0
     - +15.2
     - 0
     - 0
     - 25,929
     - ``release15.rst``
   * - 1.5 release bars, 1.125 GHz
     - clean clone of ``a17b5ff``
     - ``make signoff`` ``--release``, PASS
     - +51.7
     - 0
     - +15.1
     - 0
     - 0
     - 25,937
     - ``release15.rst``
