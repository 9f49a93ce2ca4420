Compact derivative: harbory_sre_compact in 39,976 um2
=====================================================

The derivative is the RTL of release 1.3 (both ECO patches) built from
synthesis to GDS in a die of 219.024 x 182.520 um, by ``make ...
DERIVATIVE=compact`` into ``build/compact/``. Its signed-off layout is
``build/compact/flow/eco.def`` (sha256 ``936a93141de1``), built at commit
``ee86440``. A clean clone of commit ``e61d08a``, brought to ``d4dfeec``
(a comment of the tree stage), rebuilt it to the same hash. The floorplan
picture colours the cells by unit, the layout picture shows the routed
wires.

.. image:: compact_floorplan.png
   :alt: the compact derivative's routed cells coloured by unit, with the 24 SRAMs and the pins

.. image:: compact_layout.png
   :alt: the compact derivative's routed layout

Synthesis
---------

The doubly patched copy in ``build/compact/src`` was synthesized with the
released settings: 61,143 cells with the 24 macros (61,119 standard cells),
17,232 registers and 22,185.2 um2, the same netlist byte for byte as the ECO 2
configurations' reference synthesis (``build/eco2/synth/synth.v``).

Floorplan attempts
------------------

Each attempt was judged at placement and at a global route of the placed
design (``make region_report DERIVATIVE=compact``): cell area and room by
region, the route's overflow, and the worst setup slack by the unit of the
endpoint at SS on global-route parasitics, with scan flops, clock gates, OCV
and the 25 ps uncertainty. The released layout's placement is measured the
same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released, placed
     - A: density 0.70
     - B: density 0.62
   * - Placed setup WNS (ps, placement parasitics)
     - +45.9
     - +44.3
     - +30.9
   * - Global route overflow (edges above adjusted capacity)
     - 0 (42)
     - 0 (46)
     - 0 (39)
   * - Spine density
     - 46.5%
     - 54.5%
     - 55.2%
   * - South region density
     - 45.2%
     - 54.0%
     - 53.1%
   * - Bank channels, fill band
     - 36.7%, 10.4%
     - 39.5%, 31.0%
     - 42.6%, 34.3%
   * - Worst setup, port slices (ps)
     - +40.3
     - +39.7
     - +21.5
   * - Worst setup, fill writer, register port (ps)
     - +52.1, +85.5
     - +48.0, +57.3
     - +21.5, above +100
   * - Worst setup, log banks, crossbar (ps)
     - +84.6, +74.5
     - +68.3, +95.9
     - +87.7, +92.3
   * - Design area (um2)
     - 24,429
     - 24,340
     - 24,358

Attempt A is the floorplan of the specification (``plan.rst``, section
"Compact derivative"): side columns of 2.16 um, a spine of 29.1 um, a fill
band of 7.56 um and a port band of 53.2 um, at a placement density of 0.70.
Every region stayed below its budget, the route had no overflow, and the
worst classes are those of the released layout, logic depth in the port
slices, at the same slack. The register port lost 28 ps and keeps 57 ps;
its worst path was not studied further.

.. image:: compact_attempt_a.png
   :alt: attempt A placed, cells coloured by unit

Attempt B tried the released density of 0.62 on the same floorplan, since
every region of A stood below 0.62. The placer then spread the port slices
and the fill writer thinner, and both lost about 25 ps, with no gain in
routing. Its picture shows the port slices mixed further into each other
and the fill writer spread along the whole north band. A was kept.

.. image:: compact_attempt_b.png
   :alt: attempt B placed at density 0.62, cells coloured by unit

No third floorplan was needed, since A met every target at the required
die.

Trial through the tree and the route gate
-----------------------------------------

Attempt A was taken through the spare stage, the clock tree with hold
repair and the global route of the route stage before the outline was
fixed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Design area (um2)
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
   * - Placement
     - 24,340
     - +44.3
     -
   * - Spares (528 spares, 88 ties)
     - 24,408
     -
     -
   * - Clock tree and hold repair
     - 25,595
     - +37.1
     - +30.4 / +15.0
   * - Global route, repair, route gate
     - 25,732
     - +28.8 (gate)
     -
   * - Routed, extracted
     - 25,732
     - +33.1
     - +33.2 / +13.6

The route gate passed with 57 gcell edges above the adjusted capacity and no
overflow, so the outline was frozen (``plan.rst``, "Outline freeze"). The
cells grew by 1,392 um2 from placement to routing (port buffers, 959 clock
buffers and 14,078 hold buffers in all, the spares), against 1,622 um2 in the
released flow. The spare stage moved no cell of the placement; its largest
move of a spare was 19.3 um (``spare_regport_42``), where the group's row,
centred on a register beside bank 7's keep-out, did not fit.

Detailed routing then ended with no violations. The scripted ECO stage
repaired hold to its 10 ps margin on extracted wires (474 cells resized,
1,940 hold buffers reported by the repair, 862 nets routed again, against
585, 1,880 and 1,005 in the released flow) and routed with no violations:

.. list-table::
   :header-rows: 1

   * - Stage
     - Design area (um2)
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
   * - ECO stage, extracted
     - 25,885
     - +32.8
     - +34.7 / +14.5

Area
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Released 1.125 GHz
     - Compact
   * - Die (um)
     - 238.896 x 199.800 (47,731 um2)
     - 219.024 x 182.520 (39,976 um2)
   * - Core (um)
     - 234.576 x 195.480 (45,855 um2)
     - 214.704 x 178.200 (38,260 um2)
   * - Starting utilization
     - 52.2%
     - 62.6%
   * - Routed utilization
     - 56.8%
     - 67.7%

Density by region once routed (``make region_report REGION_STAGE=eco``),
against the budget of the specification:

.. list-table::
   :header-rows: 1

   * - Region
     - Released
     - Budget
     - Compact
   * - Fill band
     - 13.4%
     - 39%
     - 39.2%
   * - Side columns
     - 9.4%
     - 50%
     - 28.3%
   * - Bank channels
     - 51.5%
     - 51%
     - 52.2%
   * - Bank row gap
     - 52.5%
     - 53%
     - 47.2%
   * - Spine
     - 48.4%
     - 68%
     - 55.9%
   * - South
     - 50.4%
     - 59%
     - 60.4%

The crossbar spread from the spine into the south region, as the budget
allowed, so the spine stands 12 points below its budget and the south region
one point above it.

Cells by class of the routed layouts (``scripts/cell_classes.py``), in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Released cells
     - Released area
     - Compact cells
     - Compact area
   * - Flops
     - 17,232
     - 6,311.8
     - 17,232
     - 6,299.6
   * - Logic
     - 43,701
     - 4,277.5
     - 43,703
     - 4,262.0
   * - Hold buffers
     - 15,963
     - 1,299.3
     - 14,078
     - 1,138.0
   * - Repair buffers
     - 5,049
     - 428.2
     - 4,809
     - 384.9
   * - Clock buffers, clock gates
     - 929, 213
     - 252.1, 69.9
     - 959, 213
     - 258.6, 69.9
   * - Port buffers
     - 755
     - 60.5
     - 760
     - 66.2
   * - Spares, spare ties
     - 0, 0
     - 0, 0
     - 528, 88
     - 64.2, 3.8
   * - Taps
     - 8,383
     - 244.4
     - 7,852
     - 229.0

Clock tree
----------

``make clock_report DERIVATIVE=compact`` on the signed-off layout::

  core_clk sinks 17188 (17156 flops, 32 SRAM clock pins), hclk flops 120
  slow: insertion 267.9 to 344.7 ps, skew 76.8 ps      clock_report slow: PASS
  fast: insertion 158.5 to 223.7 ps, skew 65.2 ps      clock_report fast: PASS

The released layout has 280.9 to 336.5 ps and 55.7 ps at SS. The 17,156
flops on ``core_clk`` are the released 17,114 with the 42 spare flops, and
``hclk`` gains the two register-port spares. ``make spare_leaves`` shows
every spare flop on a leaf of its own clock's tree and held. The derivative
keeps 5.3 ps of insertion and 3.2 ps of skew below the limits, less than
the released layout's 13.5 and 24.3 ps. The latest pin is bank 11's SRAM
clock, behind its gate, and the earliest a port 4 fetch register.

Sign-off
--------

``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record`` at commit
``c060eef`` in the working build, on layout ``936a93141de1``, ran the
project's own checks (all passing) and then the sign-off command::

  signoff 1.6d: harbory_sre_compact (block, asap7)
  N/A   frozen       the configuration freezes nothing
  PASS  slack        36 of 36 items passed, 563 s
  PASS  ir           2 of 2 items passed, 1710 s
  PASS  clocks       16 of 16 items passed, 1721 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 186 s
  figures: ... die_area_um2=39976 core_area_um2=38260 cell_area_um2=12547
    power_mw=76.009 period_ns=0.889 setup_slack_ns=0.04215 hold_slack_ns=0.014324
  SIGNOFF PASS harbory_sre_compact: 30 passed; not applicable: frozen, antenna, levels, record

Against the released 1.125 GHz layout (its sign-off record in
``runs/signoff.csv``, ``runs/release_signoff.rst``); power and drop rest on
the SRAMs' typical-only views and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released 1.125 GHz
     - Compact
   * - Die area (goal at most 40,000 um2 for the compact)
     - 47,731 um2
     - 39,976 um2
   * - Setup slack, ``func``, SS / TT / FF
     - +61.1 / +221.4 / +262.6 ps
     - +42.2 / +242.3 / +290.7 ps
   * - Hold slack, both modes, SS / TT / FF
     - +40.4 / +23.2 / +14.0 ps
     - +35.3 / +23.7 / +14.3 ps
   * - Worst setup path, SS
     - ``g_port[2].u_fetch.free_ptr[0]`` to ``u_fill.gap[29]``
     - ``g_port[3].u_skew_buffer.held[0]`` to ``held[10]``
   * - Insertion at SS, skew (own check)
     - 280.9 to 336.5 ps, 55.7 ps
     - 267.9 to 344.7 ps, 76.8 ps
   * - Power in the sustained workload
     - 76.0 mW
     - 76.0 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.06%, 1.15%
     - 0.83%, 1.50%
   * - Wire length
     - 610,226 um
     - 583,397 um
   * - Standard cell area (sign-off)
     - 12,699 um2
     - 12,547 um2

The worst setup path moves from the fill writer's space check to a port
slice's skew buffer in the fuller south region, 19 ps closer to the limit. On the
smaller die 8 of the 20 ``VSS`` bump sites fall off (``doc/integration.rst``,
Compact derivative), and the ``VSS`` rail's worst point is port 7's skew
buffer in the south-east corner. The bench, coverage (lines
99.6%, branches 98.6%) and mutants (100%, control 95%, the known survivor
101) are those of the ECO 2 configuration on the same doubly patched copy,
and both faults were caught. The own checks on the same layout passed:
``clock_report``, ``vt_share`` (LVT 8.9%, SLVT 0%), ``utilization`` (62.6%
at the start, 67.7% routed, die 39,976 um2), ``bank_report``, ``scan_shift``
(8 chains), ``xcheck``, ``spare_leaves``, ``derivative_equivalence``,
``derivative_pin_order``, ``check_floorplan`` on the placed design, and the
views with ``check_lef``, ``check_sdc`` and ``check_models`` (largest
difference -0.84 ps in ``func``, -0.96 ps in ``shift``).

Release run
-----------

A clean clone of commit ``e61d08a`` with ``build/`` empty built the six
layouts of release 1.3 and the derivative's layout, and was brought to each
later commit with ``git pull``. Every hash came out as released::

  5aaab2f43bf4 build/flow/eco.def            a60ba6f176c2 build/eco2/eco2.def
  3f5246e16ecd build/g1250/flow/eco.def      12a869620df7 build/g1250/eco2/eco2.def
  16a43b735414 build/eco1/eco1.def           936a93141de1 build/compact/flow/eco.def
  95ef708c84dd build/g1250/eco1/eco1.def

On commit ``d99bc27`` ``make signoff DERIVATIVE=compact
SIGNOFF_ARGS=--release`` ended in ``SIGNOFF PASS harbory_sre_compact: 31
passed``, but make failed: the pin order check ran before the views that it
reads and found no pin order (``FAIL derivative_pin_order:
build/compact/views/pin_order.csv is missing``). Commit ``f05207a`` runs it
after the views. On ``f05207a``, the release commit, the same command passed
whole in 2,262 s, the own checks with unchanged inputs showing their passes
of the run before::

  derivative_pin_order: PASS, 769 pins on the released edges in the released order and layers
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_compact: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the recorded ones (die 39,976 um2, setup +42.2 ps, hold
+14.3 ps, 76.0 mW).

Own checks seen to fail
-----------------------

Each check that the derivative added or keyed was run once on an input
outside its bounds:

* ``make check_floorplan DERIVATIVE=compact`` on the released placed design
  (``build/flow/global_place.def``)::

    FAIL utilization: 2 faults
      utilization 53.0% lies outside 65.0% +- 10% of it
      die area 47731.4 um2 exceeds 40000.0 um2

* ``scripts/utilization.tcl`` with the derivative's settings on the released
  floorplan and layout::

    FAIL start die area 47731.4 um2 exceeds 40000.0 um2
    FAIL start utilization 52.2% lies outside 58.5% to 65.0%
    FAIL final die area 47731.4 um2 exceeds 40000.0 um2
    utilization: FAIL

* The floorplan stage, with the derivative's settings and a core of 220.050 x
  183.600 um: ``floorplan: the die of 224.370 x 187.920 um exceeds 40000
  um2``, and the stage stops.
* ``make spare_leaves DERIVATIVE=compact`` on the spare stage's layout, before
  the tree: ``FAIL spare_port0_5 is clocked by core_clk, which is no leaf of
  a clock tree`` for each of the 44 flops, and ``spare_leaves: FAIL``.
* ``make derivative_pin_order`` on a copy of the derivative's pin order with
  two fill pins swapped: ``FAIL derivative_pin_order: edges, order or layers
  differ``.

The released checks print and judge what they did before on the released
layouts (``check_floorplan``: 53.0%, all groups passed; ``utilization``:
52.2% at the start, 56.8% routed, PASS).

What went wrong on the way
--------------------------

* The first clock-root step moved the port buffer of each clock to its pin,
  but the port buffering leaves the clock ports alone, so ``core_clk`` drove
  4,374 pins and the step stopped. The step now moves the tree's root buffer
  once the tree stands.
* The region report first used the open tool on the layout tool's database,
  which it cannot read, and now runs in the layout tool.
* The first release run failed on the order of the pin order check (Release
  run, above).
* A sign-off run in the working build, started by ``make -n signoff`` (whose
  sub-makes run, with make's dry-run flag in their environment), failed the
  fault ``clear_wins`` with exit 127 of its unit bench without the fault.
  The bench's build runs make as well, so we take it that the dry-run flag
  left the bench uncompiled; this was not traced further. The run is void;
  the recorded and the release runs caught both faults.

Not covered
-----------

* Only one floorplan arrangement was taken to routing, with the released
  macro arrangement, since it met every target.
* The clock tree keeps little margin to the insertion and skew limits (5.3
  and 3.2 ps at SS), which a later change to the tree or the placement could
  use up.
