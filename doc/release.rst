========
Releases
========

Release 1.5
===========

Release 1.5 mends three faults of the RTL, found after release 1.4, in every
level that carries the function:

* A restart of a port whose beats waited behind another port's held fill beat
  wrote the port's next beat two words too far, so the port replayed its old
  stream or lost its record alignment.
* A port of buffered 11-byte records fell below 8 vectors per 11 cycles beside
  the fill writing other rings (0.6809) or beside other replaying ports
  (0.7111), at every ``RETURN_DEPTH``, because the fetch issues at most one
  word a cycle and never wins a lost slot back.
* An asynchronously asserted ``hresetn`` could reach the request toggle an
  ``hclk`` edge before the reset flag, and the core then executed the last
  command again.

The change is ``eco/restart_fetch_hresetn.patch``, applied after the patches
of releases 1.2 and 1.3 to a copy of ``rtl/`` and ``tb/`` (``make src``),
with its tests and four fault patches in ``tests/cases``. ``ID`` reads
0x5352_0105. The fix of the rate changes bank arbitration (continuing and
urgent reads, the passing fill beat), so the three levels were laid out again
rather than changed by an ECO: ``eco.def`` ``62ae44b2521d`` (1.125 GHz),
``af5320f97933`` (1.25 GHz) and ``41fc242b7005`` (compact derivative). Die,
pins, macro places, abstracts and pin orders are those of release 1.4. Both
grades now carry the spare set of release 1.2 placed before the clock tree,
as the derivative does. The changed plan was reviewed (findings 27 to 34 of
``design_review.rst``).

The levels were recorded by ``make signoff SIGNOFF_ARGS=--record`` (with
``GRADE=g1250`` and ``DERIVATIVE=compact``) at commits ``4256fd6``,
``fbe0142`` and ``1612a5c``, which differ only in documents, pictures and the
other levels' views. Each ended in SIGNOFF PASS with 30 checks passed, and
every own check passed. Their figures stand in ``runs/signoff.csv``. A clean
clone of commit ``a17b5ff`` with ``build/`` empty rebuilt the three layouts
to the same hashes and passed ``make signoff SIGNOFF_ARGS=--release`` for
``harbory_sre`` whole: SIGNOFF PASS with 31 checks passed and every own
check passing. The release bars were not run for the other two levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``harbory_sre``
     - ``harbory_sre_g1250``
     - ``harbory_sre_compact``
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +51.7 ps
     - +46.6 ps
     - +38.9 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +15.1 ps
     - +13.4 ps
     - +15.2 ps
   * - Clock insertion and skew (SS)
     - 350 ps, 80 ps
     - 337.9 ps, 63.4 ps
     - 340.2 ps, 54.8 ps
     - 310.1 ps, 57.3 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 0.81%, 1.13%
     - 0.90%, 1.22%
     - 0.97%, 1.48%
   * - Power in the sustained workload (estimate)
     -
     - 76.2 mW
     - 80.5 mW
     - 75.7 mW
   * - Cells at synthesis
     -
     - 62,728
     - 63,362
     - 62,728

Changes from release 1.4:

* ``flow/source.mk``: every level synthesizes its patched copy and runs its
  benches (``src_bench`` with a pass at ``RETURN_DEPTH`` 10, ``src_unit``);
  ``make signoff`` signs off one level, chosen by ``GRADE`` or
  ``DERIVATIVE``.
* The spare stage runs in every level, and the tree stage holds every signal
  port net after the port buffers.
* ``make layout_equivalence`` (formerly ``derivative_equivalence``) for every
  level.
* The sign-off configurations read their level's copy and hold six faults.
* CI runs the patched copy's benches in place of the ECO steps, and took 13.4
  minutes from a fresh clone on commit ``6129acd`` (19 passed).
* The ECO flows of releases 1.2 and 1.3 stay in the tree outside the build
  and CI; they run at commit ``e790cb2``.

Release 1.4
===========

Release 1.4 adds ``harbory_sre_compact``, the compact derivative: the
function of release 1.3 at the 1.125 GHz targets, with the same ports on the
same edges in the same order, in a die of 219.024 x 182.520 um (39,976 um2)
at 1.2:1, for a version of the chip that needs area back. It is a new set of
base layers, built from the RTL with both ECO patches by ``make ...
DERIVATIVE=compact`` in ``build/compact/``, with its own floorplan and a
spare stage that places the spare set of release 1.2 before the clock tree.
Its signed-off layout is ``build/compact/flow/eco.def`` ``936a93141de1``.
Releases 1.0 to 1.3 are unchanged. Their settings stay as they were, every
setting of the derivative is read only with ``DERIVATIVE=compact``, and make
rebuilds their six layouts bit for bit (``5aaab2f43bf4``, ``3f5246e16ecd``,
``16a43b735414``, ``95ef708c84dd``, ``a60ba6f176c2``, ``12a869620df7``).

The derivative was recorded by ``make signoff DERIVATIVE=compact
SIGNOFF_ARGS=--record`` at commit ``c060eef`` (``runs/compact.rst``), whose
figures stand in ``runs/signoff.csv``. Release 1.4 is commit ``f05207a``,
which adds them and the documents. A clean clone of commit ``e61d08a`` with
``build/`` empty rebuilt the six layouts of release 1.3 and the derivative's
layout to these hashes. Brought to ``f05207a``, it passed ``make signoff
DERIVATIVE=compact SIGNOFF_ARGS=--release`` whole: SIGNOFF PASS with 31
checks passed and every own check passing. The first release run, on
``d99bc27``, passed the sign-off, but make failed because the pin order
check ran before the views that it reads; ``f05207a`` runs it after them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or bound
     - ``harbory_sre_compact``
   * - Die area
     - at most 40,000 um2
     - 39,976 um2
   * - Core clock period
     - 889 ps
     - 889 ps
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +42.2 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +14.3 ps
   * - Clock insertion and skew (SS)
     - 350 ps, 80 ps
     - 344.7 ps, 76.8 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 0.83%, 1.50%
   * - Power in the sustained workload (estimate)
     -
     - 76.0 mW

Changes from release 1.3:

* ``DERIVATIVE=compact`` (``flow/flow.mk``, ``flow/derivative.mk``,
  ``flow/derivative_compact.tcl``): the doubly patched copy, its synthesis
  with the released settings, and the derivative's outline, side columns,
  fill band and placement density.
* The spare stage ``flow/spares.tcl`` and the tree stage's hold of the spare
  flops; the clock root buffers moved to their pins where the settings ask.
* The floorplan and utilization checks take a derivative's die bound and
  utilization from its settings; ``make spare_leaves``,
  ``derivative_equivalence``, ``derivative_pin_order``, ``region_report``
  and ``bumps``; ``scripts/cell_classes.py``.
* ``signoff/harbory_sre_compact.toml`` with the specification's limits of the
  derivative and ``signoff/bumps_compact.toml``; the views under
  ``views/compact/``.
* CI runs the derivative through global placement, with its equivalence
  proof, ``signoff run --early`` and the floorplan check. From a fresh
  clone, CI on commit ``201a438`` took 48.5 minutes (24 passed). Commit
  ``d933e84`` runs the three levels' early sign-off runs side by side, and
  CI then took 29.9 minutes (24 passed).

Release 1.3
===========

Release 1.3 is commit ``52a8cf5``, the first metal-only change of the
block: bit 27 of ``RING_STATUS[p]`` carries port p's format error flag and
``ID`` reads 0x5352_0103 (``interface.rst``). The change is made on each
grade's ECO 1 layout from 21 spare cells of the register-port cluster, with
every cell of the layout as it is and where it is. make rebuilds the four
layouts of release 1.2 bit for bit (``5aaab2f43bf4``, ``3f5246e16ecd``,
``16a43b735414``, ``95ef708c84dd``), and the ECO 2 stage then writes the ECO 2
layouts, ``eco2.def`` ``a60ba6f176c2`` (1.125 GHz) and ``12a869620df7``
(1.25 GHz), which are the product from this release. The change to RTL and
testbench is ``eco/ring_status_flag.patch``, applied after
``eco/format_error_w1c.patch`` to a copy in each ECO 2 build folder.

A clean clone of commit ``742a6b4`` with ``build/`` empty rebuilt all six
layouts to these hashes. The ECO 2 configurations were recorded by ``make
signoff SIGNOFF_LEVELS=eco2 SIGNOFF_ARGS=--record`` for each grade
(``runs/release13_signoff.rst``), whose figures stand in
``runs/signoff.csv``. The release commit adds only those figures and the
documents. In the clean clone, brought to the release commit, ``make signoff
SIGNOFF_LEVELS=eco2 SIGNOFF_ARGS=--release`` passed for both ECO 2
configurations with nothing open, 32 checks each; the project's own checks
whose inputs were unchanged showed their recorded passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or bound
     - 1.125 GHz ECO 2
     - 1.25 GHz ECO 2
   * - Core clock period
     - 889 ps; 800 ps for the fast grade
     - 889 ps
     - 800 ps
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +61.4 ps
     - +31.2 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +13.9 ps
     - +14.3 ps
   * - The flag's worst path (SS, ECO 2 stage)
     - 0 or more
     - +173.1 ps
     - +175.6 ps
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 53 and 56 at most
     - 53
     - 56
   * - Masks changed against release 1.2
     -
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 1.06%, 1.15%
     - 0.84%, 1.23%
   * - Power in the sustained workload (estimate)
     -
     - 76.1 mW
     - 80.4 mW

Changes from release 1.2:

* Bit 27 of ``RING_STATUS[p]`` is port p's format error flag, from the same
  core cycle as the other fields, and bits 31:28 read 0. ``ID`` reads
  0x5352_0103. ``FORMAT_ERROR`` is unchanged.
* The ECO 2 stage (``flow/eco2.mk``, ``flow/eco2_map.py``,
  ``flow/eco2.tcl``): synthesis of the doubly patched copy, the first step's
  findings on the two response registers, a mapping onto spare gates that
  taps existing nets and is proved cone by cone, the rewiring of the spares
  with every cell locked, and incremental routing of the 51 nets whose pins
  change. ``flow/eco2_masks.py`` lists the layers whose wires changed.
* The sign-off configurations ``harbory_sre_eco2`` and
  ``harbory_sre_g1250_eco2``, each holding the ECO 2 layout to its grade's
  ECO 1 layout with ``[frozen]`` (ports, pins, pin order, outline, clock
  tree, base layers), with 0 cells added, removed, resized and moved and a
  bound on rerouted nets as goals.
* The bench of the doubly patched copy keeps every run of release 1.2,
  changes the expectations of ``ID`` and of bit 27 of each ``RING_STATUS``
  read, and adds three directed runs (``verification.rst``, Metal-only ECO
  2). A fault in which a read takes the next port's flag is caught.
* Views of each ECO 2 layout under ``views/eco2/`` and ``views/g1250/eco2/``;
  the abstract and the pin order are the released ones.
* The project's own checks and view checks are keyed on their inputs'
  content, so ``make signoff`` shows a recorded pass for a check whose
  files, settings and tool versions are unchanged (``CHECKS_FORCE=1`` runs
  them all).

Not covered in 1.3:

* No run at the ports shows that bit 27 comes from the same core cycle as
  the pointers.
* No spare flop was needed, so the review's findings on spare flops were
  not exercised.
* SRAM views are typical only, so slack through the SRAMs, power and IR
  drop are estimates, as before.

Release 1.2
===========

Release 1.2 is commit ``0a3e207``, the first functional change of the block, made as an ECO on
each grade's signed-off layout: ``FORMAT_ERROR`` becomes write-one-to-clear
(``interface.rst``, Format error flag) and ``ID`` reads 0x5352_0102. The
released layouts stay as they are, and make rebuilds them bit for bit
(``eco.def``, SHA-256 ``5aaab2f43bf4`` and ``3f5246e16ecd``); the ECO stage
then writes the ECO layouts, ``eco1.def`` ``16a43b735414`` (1.125 GHz) and
``95ef708c84dd`` (1.25 GHz), which are the product from this release. The
change to RTL and testbench is ``eco/format_error_w1c.patch``, applied to a
copy in each ECO's build folder; ``rtl/`` and ``tb/`` are as released.

Both grades and their ECOs were built in a clean clone of commit
``cf6df20`` with ``build/`` empty, and the ECO configurations were recorded
there by ``make signoff SIGNOFF_LEVELS=eco1 SIGNOFF_ARGS=--record`` for each
grade (``runs/release12_signoff.rst``), whose figures stand in
``runs/signoff.csv``. The release commit adds only those figures and the
documents. In the clean clone, brought to the release commit, ``make signoff
SIGNOFF_LEVELS=eco2 SIGNOFF_ARGS=--release`` passed for both ECO 2
configurations with nothing open, 32 checks each; the project's own checks
whose inputs were unchanged showed their recorded passes. In the same clone, brought to the release commit, the sign-off
with its release bars passed for all four configurations with nothing
open. The released configurations ``harbory_sre`` and ``harbory_sre_g1250``,
whose layouts are the ones signed off in 1.1, each passed by ``make signoff
SIGNOFF_LEVELS=released SIGNOFF_ARGS=--release`` (``runs/release12_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or bound
     - 1.125 GHz ECO
     - 1.25 GHz ECO
   * - Core clock period
     - 889 ps; 800 ps for the fast grade
     - 889 ps
     - 800 ps
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +61.8 ps
     - +31.1 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +13.9 ps
     - +14.3 ps
   * - The clear's worst path (SS, ECO stage)
     - 0 or more
     - +106.7 ps
     - +43.1 ps
   * - Cells added, removed, resized, moved
     - 661 and 680 added at most, 0 moved
     - 652, 1, 0, 0
     - 664, 4, 0, 0
   * - Nets rerouted
     - 240 and 269 at most
     - 240
     - 269
   * - Clock insertion, ``core_clk``, with derates
     - 350 ps
     - 280.9 to 336.6 ps (SS), 164.2 to 218.8 ps (FF)
     - 275.1 to 335.7 ps (SS), 166.9 to 219.1 ps (FF)
   * - Clock skew
     - 80 ps
     - 55.7 ps (SS), 54.6 ps (FF)
     - 60.6 ps (SS), 52.2 ps (FF)
   * - SLVT share
     - 28%
     - 0%
     - 0%
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 1.06%, 1.15%
     - 0.84%, 1.23%
   * - Power in the sustained workload (estimate)
     -
     - 76.1 mW
     - 80.4 mW
   * - Cells at synthesis of the patched RTL
     - about 50,000 (estimate)
     - 61,200
     - 62,662

Changes from release 1.1:

* ``FORMAT_ERROR`` (0x114) is write-one-to-clear with an OKAY response; a
  flag set in the cycle of its clear stays set, a restart still clears it,
  and bits 31:8 of the write are ignored. ``ID`` reads 0x5352_0102.
* The ECO stage (``flow/eco1.mk``, ``flow/eco1.tcl``): synthesis of the
  patched copy, a patch of joining gates proved cone by cone, placement in
  free sites with every start cell locked, repair of the new nets only,
  incremental routing and the fitted extraction. 616 spare cells (528
  gates and plain flops in RVT, 88 tie cells) stand in 11 clusters by unit.
* The sign-off configurations ``harbory_sre_eco1`` and
  ``harbory_sre_g1250_eco1``, each holding the ECO layout to its grade's
  released ``eco.def`` with ``[frozen]``, and bounding cells added, cells
  moved and nets rerouted as goals.
* The bench of the patched copy keeps every released run, changes the
  expectations of ``ID`` and of a write to ``FORMAT_ERROR``, and adds two
  directed runs and the decompressor's set-wins unit test
  (``verification.rst``, Functional ECO 1). A fault in which the clear wins
  is caught.
* Views of each ECO layout under ``views/eco1/`` and ``views/g1250/eco1/``;
  the abstract and the pin order are the released ones.
* The model check's margin is derived, -4.0 to +2.5 ps
  (``integration.rst``, Model check margin).

Not covered in 1.2:

* The order of a clear and a delta-0 parse in one cycle is shown only in the
  decompressor's unit bench, since at the ports it is free.
* No metal-only change has been tried on the spare cells.
* SRAM views are typical only, so slack through the SRAMs, power and IR
  drop are estimates, as in 1.1.

Release 1.1
===========

Release 1.1 is commit ``e704466``. It adds the 1.25 GHz grade,
``harbory_sre_g1250``, for the chip's
faster version, and leaves the 1.125 GHz grade, ``harbory_sre``, as
released in 1.0. Both grades were signed off by ``make signoff`` from a
clean clone of commit ``35aa1d4`` (``runs/release_signoff.rst``), whose
figures stand in ``runs/signoff.csv``. The release commit adds only those
figures and the documents, and the sign-off command with its release bars
passed on it for each grade with nothing open
(``runs/release_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.125 GHz
     - 1.25 GHz
   * - Core clock period
     - 889 ps; 800 ps for the fast grade
     - 889 ps
     - 800 ps
   * - Sustained replay, incompressible records
     - 1.0, 0.727
     - 1.0, 0.7273
     - 1.0, 0.7273
   * - Read latency and its spread over the banks
     - 8 cycles, 0
     - 7, 0
     - 7, 0
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +61.1 ps
     - +32.3 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +14.0 ps
     - +14.3 ps
   * - Clock insertion, ``core_clk``, with derates
     - 350 ps
     - 280.9 to 336.5 ps (SS), 164.2 to 218.7 ps (FF)
     - 274.5 to 335.6 ps (SS), 166.9 to 219.1 ps (FF)
   * - Clock skew
     - 80 ps
     - 55.7 ps (SS), 54.6 ps (FF)
     - 61.1 ps (SS), 52.2 ps (FF)
   * - SLVT share
     - 28%
     - 0%
     - 0%
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 1.06%, 1.15%
     - 0.83%, 1.23%
   * - Power in the sustained workload (estimate)
     -
     - 76.0 mW
     - 80.3 mW
   * - Cells at synthesis
     - about 50,000 (estimate)
     - 61,150
     - 62,470

Changes from release 1.0:

* The 1.25 GHz grade: its own settings (``flow/grade_g1250.tcl``), build
  folder, sign-off configuration and views (``views/g1250/``). The
  constraints take the core period from one variable, and every bound that
  counts in core cycles follows it. The 1.125 GHz grade's layout is
  unchanged (``eco.def``, SHA-256 ``5aaab2f43bf4``).
* SS and FF timing models of the shift mode for each grade, checked in the
  wrapper like the functional ones.
* The delivered constraints resolve the core period and the mean clock
  arrival to numbers and keep none of the flow's own settings.
* The fast grade's flow extracts parasitics fitted to sign-off's
  (``runs/extraction.rst``).
* The README and this file name each release by its commit, since a clone
  of the repository carries no tags.

Views of the 1.25 GHz grade
---------------------------

``make views GRADE=g1250`` writes them into ``build/g1250/views`` from the
fast grade's signed-off layout (``eco.def``, SHA-256 ``3f5246e16ecd``), with
the same file names as the released grade's. The LEF abstract and the pin
order equal the released grade's but for their first line. The LEF, the four
timing models, the pin order and the bank report are kept under
``views/g1250/``.

Not covered in 1.1
------------------

* The GDS holds the SRAMs as the empty abstracts that the kit ships, and
  the SRAMs' views are typical only, so slack through them, power and IR
  drop are estimates, in both grades.
* The bench runs at the period that ``design.json`` gives, 889 ps, for both
  grades. Its figures count cycles, and the fast grade's power workload runs
  at 800 ps.

Release 1.0
===========

Release 1.0 of ``harbory_sre`` is commit ``6f1515e``. Its RTL, flow and views
were signed off by the closing sign-off run, ``make signoff`` from a clean
clone of commit ``0163409`` (``runs/closing_signoff.rst``), whose figures
stand in ``runs/signoff.csv``. The release commit adds only those figures
and the documents, and the sign-off command with its release bars passed on
it with nothing open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Sustained replay, least over the ports
     - 1.0 vector a cycle
     - 1.0
   * - Buffered incompressible records
     - 0.727
     - 0.7273
   * - Read latency and its spread over the banks
     - 8 cycles, 0
     - 7, 0
   * - Setup slack, worst of both modes (SS)
     - 0 or more
     - +61.1 ps
   * - Hold slack, worst of both modes (FF)
     - 0 or more
     - +14.0 ps
   * - Clock insertion, ``core_clk``, with derates
     - 350 ps
     - 280.9 to 336.5 ps (SS), 164.2 to 218.7 ps (FF)
   * - Clock skew
     - 80 ps
     - 55.7 ps (SS), 54.6 ps (FF)
   * - SLVT share
     - 28%
     - 0%
   * - Static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 1.06%, 1.15%
   * - Power in the sustained workload (estimate)
     -
     - 76.0 mW
   * - Die
     - 238.896 x 199.800 um
     - 238.896 x 199.800 um
   * - Cells at synthesis
     - about 50,000 (estimate)
     - 61,150

Views
-----

``make views`` writes every view into ``build/views`` from the signed-off
layout (``eco.def``, SHA-256 ``5aaab2f43bf4``). The LEF abstract, both
timing models, the pin order and the bank report are also kept under
``views/``, and the sign-off run held each to the rebuilt one.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``harbory_sre.gds``
   * - Abstract
     - ``harbory_sre.lef``
   * - Timing models
     - ``harbory_sre_ss.lib``, ``harbory_sre_ff.lib``
   * - Netlist and parasitics
     - ``harbory_sre.v``, ``harbory_sre_ss.spef``, ``harbory_sre_ff.spef``
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
   * - Pin order and bank report
     - ``pin_order.csv``, ``bank_report.rst``

Not covered
-----------

* The GDS holds the SRAMs as the empty abstracts that the kit ships.
* The SRAMs have typical-only timing and power views. Slack on paths
  through them, power and IR drop are estimates.
* The timing models cover functional mode only. Scan shift is not modelled
  (added in 1.1).
* The kit has no LVS deck and no antenna rules. The sign-off traced the
  GDS's metal and vias to the cells' pins, and its DRC ran on a sample of
  the die's windows.
