=================
Integration notes
=================

Harbory-SRE is delivered as one hard block, ``harbory_sre``, for each of the
four interconnect quadrants. These notes list what the chip must provide and
what it gets. The ports and registers are specified in ``interface.rst``.

Views
=====

The block comes in two speed grades of one layout footprint: 1.125 GHz
(``harbory_sre``) and 1.25 GHz (``harbory_sre_g1250``), and as a compact
derivative (``harbory_sre_compact``, Compact derivative below). The layouts
of release 1.5 are described in Release 1.5 below. ``make views`` writes the hand-off views of the signed-off layout (the
layout after the ECO stage) into ``build/views``, and ``make views
GRADE=g1250`` those of the fast grade into ``build/g1250/views``.
``make signoff`` builds them before it runs the sign-off command, which
holds the committed copies under ``views/`` and ``views/g1250/`` to the
rebuilt ones. Each view names in its first line the make target and the
layout, by the DEF's SHA-256, that produced it. Every model of both grades
is the cell ``harbory_sre``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``harbory_sre.gds``
     - the flow's GDS merge; the SRAMs are the empty abstracts that the kit
       ships, so the chip's GDS merge must supply their layouts
   * - Abstract
     - ``harbory_sre.lef`` (kept)
     - from the routed database: the frozen die as SIZE, every signal pin on
       its edge and layer, ``VDD`` and ``VSS`` as pins on their M8 and M9
       straps, and obstructions over all of M1 to M7 but one track pitch
       around each pin; ``make check_lef`` reads it back beside the routed
       DEF and compares size, pins and coverage
   * - Timing models, functional mode
     - ``harbory_sre_ss.lib``, ``harbory_sre_ff.lib`` (kept)
     - one session per corner, from parasitics extracted as sign-off
       extracts them; setup and hold arcs at every input, clock-to-output
       arcs at every output, the clock-tree arcs of ``core_clk`` and
       ``hclk``, pin capacitances and the corner's operating conditions
   * - Timing models, shift mode
     - ``harbory_sre_shift_ss.lib``, ``harbory_sre_shift_ff.lib`` (kept)
     - the same sessions with the shift constraints (``scan_en`` and
       ``test_mode`` high, both clocks at 10 ns); the scan flops' data and
       scan inputs are both timed whatever ``scan_en`` holds, so the
       functional ports keep their arcs, and ``core_rst_n`` reaches the
       flops directly past the bypassed reset synchronizer
   * - Netlist
     - ``harbory_sre.v``
     - the routed netlist with scan chains stitched
   * - Parasitics
     - ``harbory_sre_ss.spef``, ``harbory_sre_ff.spef``
     - the extraction of each corner's session (one set of RC rules serves
       both corners)
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's constraints with the grade's core period and the mean
       clock arrival of this layout resolved to numbers per corner; set
       ``harbory_sre_corner`` to ``SS`` or ``FF`` before reading them, and
       they need nothing else
   * - Pin order
     - ``pin_order.csv`` (kept)
     - edge, order along the edge, pin, layer, and x and y of the pin's
       centre in um; north and south pins count west to east, west pins
       south to north
   * - Bank report
     - ``bank_report.rst`` (kept)
     - each bank's worst setup slack at SS and the route length to its
       farthest port

Both grades share one abstract and one pin order, so either drops into the
same chip floorplan. ``make check_same_abstract`` compares the two grades'
LEF and pin order line by line, the first line aside.

``make check_models`` times each model as one cell in a small wrapper with
the port budgets, drivers and loads of its mode, and compares the worst
slack per interface group with flat timing of the same layout. A model may
read up to 2.5 ps more slack than flat timing and up to 4 ps less. On the
released layout they agree within 2.02 ps in functional mode and 1.45 ps in
shift mode:

.. list-table::
   :header-rows: 1

   * - Mode, group
     - SS setup, model / flat (ps)
     - FF hold, model / flat (ps)
   * - ``func``, fill stream
     - 179.86 / 180.59
     - 26.08 / 26.20
   * - ``func``, replay ports
     - 129.33 / 129.23
     - 25.91 / 26.11
   * - ``func``, AHB-Lite
     - 1337.82 / 1339.84
     - 14.07 / 14.99
   * - ``shift``, chains 0 to 6 (``core_clk``)
     - 5719.32 / 5719.81
     - 26.95 / 26.75
   * - ``shift``, chain 7 (``hclk``)
     - 5752.17 / 5753.62
     - 12.91 / 13.96

The models' setup and hold arcs carry the block's 5% derates. Their
clock-to-output and clock-tree arcs do not, so the chip applies its own
derates to the block's instance as to any cell. Paths through the SRAMs rest
on their typical-only timing views, so those figures are estimates.

Clocks and resets
=================

* ``core_clk`` enters at the middle of the west edge. The models carry its
  measured insertion from the pin to every register and SRAM clock pin as
  clock-tree arcs, without derates: 245.2 to 316.1 ps at SS and 147.5 to
  206.6 ps at FF (``hclk``: 61.3 to 70.4 ps and 40.4 to 47.8 ps). With the
  5% derates the sign-off applies, the tree spans 280.9 to 336.5 ps at SS
  with 55.7 ps of skew (``make clock_report``). The trace DMA and the lane
  muxes must be built to the same insertion, since the port budgets count
  from the mean clock arrival at the registers.
* ``hclk`` is asynchronous to ``core_clk`` and serves only the register port.
* ``core_rst_n`` may be asserted at any time, but ``core_clk`` must run
  while it is low, and it must stay low for at least 4 core cycles.
* ``hresetn`` may be asserted asynchronously and must be released
  synchronously to ``hclk``, as AHB-Lite requires, and it must stay low for
  at least 2 ``hclk`` cycles. It is a synchronous reset timed as an input, so
  it takes effect at an ``hclk`` edge at which it is low. Its fall needs no
  timing against ``hclk``. The slave takes an access in the first cycle after
  it rises.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - Ports
     - External budget
     - Driver or load assumed
   * - ``fill_valid``, ``fill_port``, ``fill_data``
     - 355 ps input
     - ``BUFx4`` (LVT)
   * - ``fill_ready``
     - 355 ps output
     - 10 fF
   * - ``replay_valid``, ``replay_data``
     - 490 ps output
     - 10 fF
   * - ``replay_ready``
     - 445 ps input
     - ``BUFx4`` (LVT)
   * - AHB-Lite and ``hresetn``
     - 2.0 ns each way
     - ``BUFx4`` (LVT), 10 fF
   * - Scan ports, shift mode
     - 4.0 ns each way at 10 ns
     - ``BUFx4`` (LVT), 10 fF

The fill and replay pins (``fill_valid``, ``fill_port``, ``fill_data``,
``fill_ready``, ``replay_valid``, ``replay_data`` and ``replay_ready``) are
registered inside the block next to their pins, so their budgets stand
whatever the block's internal timing does. The AHB-Lite pins pass through
logic inside their 2.0 ns budgets. The address-phase inputs are decoded
before the slave's phase register, and ``hreadyout``, ``hresp`` and
``hrdata`` are decoded from registers.

Model check margin
------------------

Two effects separate a model from flat timing, and neither can be changed in
the way the models are written:

* The ``hclk`` port wire. The wrapper's driver sees the model's ``hclk`` pin
  as one lumped capacitance (10.5 fF at SS), while in flat timing it drives
  the port net's resistance as well. The model carries that net from the pin
  to the root buffer as if an ideal ramp drove it, and the timer adds the
  net's own slew to the ramp's, so the root buffer sees 52.8 ps of slew in
  the model against 45.6 ps in flat timing. The root buffer of ``hclk``
  stands 33 um inside the west edge (1.04 kOhm and 8.3 fF of port net on the
  1.25 GHz layout, 759 Ohm and 5.1 fF on the 1.125 GHz one), while that of
  ``core_clk`` stands at its pin, whose registers move by 0.4 ps at most.
* The late clock-to-output arcs read 0.07 to 1.24 ps more than the same
  paths timed in the layout session, most on ``hrdata``. The early arcs agree
  within 0.03 ps.

The data ports' wires, table interpolation and the two timers leave at most
0.54 ps on the ``hclk`` groups and 1.02 ps on the ``core_clk`` groups. The
models clock the 118 ``hclk`` registers later than flat timing does (spread
0.03 ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - SS early
     - SS late
     - FF early
     - FF late
   * - 1.125 GHz
     - 1.24 ps
     - 1.55 ps
     - 0.92 ps
     - 1.12 ps
   * - 1.25 GHz
     - 1.72 ps
     - 2.13 ps
     - 1.74 ps
     - 2.20 ps

A later clock makes output setup and input hold read pessimistic, and input
setup and output hold optimistic. With the 5% late derate on the
clock-to-output arcs, the 1.25 GHz layout bounds the differences at 2.15 +
1.05 x 1.24 + 0.54 = 4.0 ps pessimistic (output setup), 2.21 + 0.54 = 2.8 ps
pessimistic (input hold) and 1.74 + 0.54 = 2.3 ps optimistic (input setup,
output hold). The check holds the differences to -4.0 to +2.5 ps. The
optimistic side, which could hide a miss at the chip, keeps the tighter
bound. These figures hold for this place of the ``hclk`` root buffer, and the
same mechanism likely makes the models' ``hclk`` insertion read about 2 ps
high, which was not measured. The check was seen to reject a doctored row of
+2.60 ps and one of -4.10 ps.

The 1.25 GHz grade
==================

The fast grade is the same block with ``core_clk`` at 800 ps. Its pins,
abstract, modes, budgets in ns, drivers, loads, resets and scan are those
above. What differs, from its sign-off timing of the ECO layout
``3f5246e16ecd`` and its own checks:

* Its views are under ``views/g1250/`` and its constraints give
  ``core_clk`` 800 ps, with the crossings and ``scan_en`` bounded to 800 ps
  and the fabric reset flag and request toggle to 400 ps.
* Clock insertion, as the models' clock-tree arcs carry it without derates:
  245.8 to 314.7 ps at SS and 148.8 to 206.5 ps at FF (``hclk``: 61.1 to
  71.8 ps and 40.9 to 50.0 ps). With the sign-off's 5% derates the tree spans
  274.5 to 335.6 ps at SS with 61.1 ps of skew, and 166.9 to 219.1 ps at FF
  with 52.2 ps. The trace DMA and the lane muxes of the faster chip must be
  built to this insertion.
* Port paths keep less room inside the block, since the external budgets
  stay in ns. Worst slack in ps:

  .. list-table::
     :header-rows: 1

     * - Ports
       - Inside the block at 800 ps
       - SS setup
       - FF hold
     * - ``fill_valid``, ``fill_port``, ``fill_data``
       - about 420 ps
       - +148.3
       - +30.1
     * - ``fill_ready``
       - about 420 ps
       - +157.2
       - +100.3
     * - ``replay_valid``, ``replay_data``
       - about 285 ps
       - +99.8
       - +45.2
     * - ``replay_ready``
       - about 330 ps
       - +33.6
       - +31.9
     * - AHB-Lite and ``hresetn``
       - unchanged
       - +1244.2
       - +15.2

* The timing models agree with flat timing within 2.97 ps in functional
  mode and 2.39 ps in shift mode, both on the ``hclk`` groups, where the
  models read less slack than flat timing (see the model check margin above).
* Power in the sustained workload is 80.3 mW with the specification's SRAM
  adders (76.0 mW at 1.125 GHz), and the static drop is 0.83% on ``VDD``
  and 1.23% on ``VSS`` (``runs/ir_drop.rst``). Power and drop are
  estimates, as for the released grade.

Release 1.5
===========

Release 1.5 mends three faults of the RTL, and every level is a new layout
built from the RTL with the patches of releases 1.2, 1.3 and 1.5. For chip
integration:

* ``ID`` (0x000) reads 0x5352_0105.
* ``hresetn`` may be asserted asynchronously, for at least 2 ``hclk``
  cycles, and must still be released synchronously (Clocks and resets). A
  fabric reset never executes a held command again, wherever it falls.
* A restart of a port whose beats wait behind another port's held beat
  replays the new log exactly. A port must be restarted together with every
  port of its group that ``FILL_HOLD`` shows (``interface.rst``, Core-side
  writes and their conditions).
* A port of buffered 11-byte records replays at 8 vectors per 11 cycles
  beside the fill at full rate and beside other replaying ports. Only the
  timing of bank arbitration changes, and ``fill_ready`` can now drop, with
  ``FILL_HOLD`` 0, while urgent reads hold the fill. The replayed data and
  every register are as before (``interface.rst``, Where requests meet).
* The abstract and the pin order of each level are those of release 1.4 but
  for their first line, which names the new layout: ``make
  check_same_abstract`` compares both grades and ``make derivative_pin_order
  DERIVATIVE=compact`` the derivative with the released order. Die, pins and
  macro places are unchanged.
* The timing models are new, written from the new layouts (``views/``,
  ``views/g1250/``, ``views/compact/``).
* Both grades now carry the spare set of release 1.2 (528 spare cells and 88
  tie cells) placed before the clock tree, as the derivative does, so their
  spare cells stand elsewhere than in the layouts of releases 1.2 and 1.3.
  The ECO 1 and ECO 2 scripts run on the layouts of release 1.1 at commit
  ``e790cb2``, and a later metal-only change needs its own spare mapping.

The sections below on releases 1.2 to 1.4 describe the layouts of those
releases.

Release 1.2: functional ECO 1
=============================

From release 1.2 the block's function differs in one register, and its
layouts are the released ones of each grade with an ECO. For chip
integration:

* ``FORMAT_ERROR`` (0x114) is write-one-to-clear. A write completes with
  OKAY and clears each port's flag whose bit is 1; a delta-0 record parsed in
  the cycle of the clear keeps its flag set. Up to release 1.1 a write
  completed with ERROR. Software that cleared the flags by restarting a
  port can now write the register instead, also while the port's group runs
  (``interface.rst``, Format error flag).
* ``ID`` (0x000) reads 0x5352_0102.
* The abstract and the pin order are unchanged: ``make eco1_same_abstract``
  (``GRADE=g1250`` for the fast grade) compares each ECO's LEF and pin order
  with its grade's released ones, line by line but for the first. The die,
  the pins, the macro places and the clock tree's cells stay as released.
* The timing models are new, written from each ECO layout as for the released
  layouts: ``views/eco1/`` (1.125 GHz, ``eco1.def`` ``16a43b735414``) and
  ``views/g1250/eco1/`` (1.25 GHz, ``95ef708c84dd``). The clear's paths are
  internal; at the ports only ``hrdata`` gains a gate in the path of bit 1.
  In flat timing the worst slack of each port group moves by 2.6 ps at
  most, but for the AHB outputs of the 1.125 GHz ECO, whose setup slack at
  SS falls by 22.9 ps to +1,316.9 ps; the models' clock insertion moves by
  0.3 ps at most (``runs/eco1.rst``, Port timing and the views).
* Each layout carries 616 spare cells (528 gates and flops, 88 tie cells), so
  that the next change can be metal-only. Their places are listed by unit in
  the ECO build folder (``spares.rpt``). The 44 spare flops are sinks of the
  clock tree, and the insertion and skew above were measured with them.

Release 1.3: metal-only ECO 2
=============================

From release 1.3 each grade's layout is its ECO 1 layout with 21 spare cells
of the register-port cluster rewired. Every cell, fill and tie cells
included, is the one of release 1.2, in the same place. For chip integration:

* Bit 27 of ``RING_STATUS[p]`` (0x1C0 + 4p) is port p's format error flag,
  from the same core cycle as the pointers, and bits 31:28 read 0. In
  release 1.2 bits 31:27 read 0. ``FORMAT_ERROR`` is unchanged
  (``interface.rst``, Format error flag).
* ``ID`` (0x000) reads 0x5352_0103.
* The abstract, the pin order, the die, the pins, the macro places, the cells
  and the clock tree are unchanged. ``make eco2_same_abstract``
  (``GRADE=g1250`` for the fast grade) compares each ECO 2 LEF and pin order
  with its grade's released ones.
* The timing models are new, written from each ECO 2 layout:
  ``views/eco2/`` (1.125 GHz, ``eco2.def`` ``a60ba6f176c2``) and
  ``views/g1250/eco2/`` (1.25 GHz, ``12a869620df7``). The flag's path is
  internal. At the ports only ``hrdata[0]`` changes: its output buffer is now
  driven by a spare NAND2 about 60 um away, in place of an inverter beside it
  (``runs/eco2.rst``, Ports and views).
* The masks that change are M1 to M7 and V1 to V6 in both grades. V7, M8, V8
  and M9 and every base layer are as in release 1.2.
* 595 spare cells are left for a later change, 27 of them in the register
  port's cluster (``runs/eco2.rst``, Spares).

Compact derivative (release 1.4)
================================

Release 1.4 adds ``harbory_sre_compact``, the 1.125 GHz block in a smaller
outline for a version of the chip that needs area back. It is a new set of
base layers built from the RTL of release 1.3, so its function and registers
(``ID`` reads 0x5352_0103), clocks, resets, modes, port budgets, drivers,
loads and scan chains are those of release 1.3 at 1.125 GHz. Its views are
under ``views/compact/``, and ``make views DERIVATIVE=compact`` writes the
full set into ``build/compact/views``. Each view in ``views/compact/``
names the layout ``936a93141de1`` in its first line. The models and the
abstract keep the cell name ``harbory_sre``, so a chip uses either outline
but not both under one name. The figures below compare these views with the
released ones of layout ``5aaab2f43bf4`` under ``views/``. The reasons for
the outline are given in the specification, section Compact derivative
(release 1.4).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Outline (``SIZE`` in ``harbory_sre.lef``)
     - ``harbory_sre``
     - ``harbory_sre_compact``
   * - Die (um)
     - 238.896 x 199.800
     - 219.024 x 182.520
   * - Area (um2)
     - 47,731
     - 39,976

The 769 signal pins are on the same edges, in the same order and on the same
layers. ``make derivative_pin_order DERIVATIVE=compact`` compares the edge,
order, pin and layer columns of ``views/compact/pin_order.csv`` with those
of ``views/pin_order.csv``. Only the positions change, so the chip's routes
to the block must be drawn again. The table gives the span of each pin group
and the steps between neighbouring pins, from the two pin order files (x for
the north and south edges, y for the west edge, in um from the block's lower
left corner).

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - ``harbory_sre`` span
     - Steps
     - ``harbory_sre_compact`` span
     - Steps
   * - North, 133 fill stream pins
     - M5
     - 41.244 to 197.628
     - 1.152 or 1.200
     - 37.932 to 181.068
     - 1.056 or 1.104
   * - South, 66 pins of replay port p
     - M5
     - from 3.180 (p = 0) or 32.460 + 29.328 (p - 1), 16.800 wide (16.848
       for port 1)
     - 0.240 or 0.288
     - from 3.180 + 26.832 p, 14.304 wide (14.352 for ports 5 to 7)
     - 0.192 or 0.240
   * - South, all 528 pins
     - M5
     - 3.180 to 225.228
     -
     - 3.180 to 205.356
     -
   * - West, ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``,
       ``core_rst_n`` (19 pins)
     - M4
     - 85.116 to 95.916
     - 0.576 or 0.624
     - 76.476 to 87.276
     - 0.576 or 0.624
   * - West, ``core_clk`` and ``hclk``
     - M4
     - 99.900 and 103.884
     -
     - 91.260 and 95.244
     -
   * - West, ``hresetn`` and AHB-Lite (87 pins)
     - M4
     - 104.940 to 193.644
     - 1.008 or 1.056
     - 96.204 to 176.364
     - 0.912 or 0.960

``core_clk`` stays at the middle of the west edge, 3.984 um from its
neighbours on either side, as released.

Bump sites
----------

The IR analysis puts the chip's bump grid over the die by the released rule
(Power, below): one ``VDD`` and one ``VSS`` bump per 50 x 50 um cell counted
from the block's lower left corner, ``VDD`` 12.5 um into the cell in x and y
and ``VSS`` 37.5 um. ``signoff/bumps_compact.toml`` holds the derivative's
sites as ``signoff/bumps.toml`` holds the released ones, both written from
the routed DEF by ``scripts/bump_sources.py``. A site feeds each M9 strap of
its rail under its 16 um pad (the nearest strap if none is under it) at
three points 7 um apart, so the files list three or six points a site.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``harbory_sre`` sites (points)
     - ``harbory_sre_compact`` sites (points)
   * - ``VDD``
     - 20 (96), x 12.5 to 212.5, y 12.5 to 162.5
     - 20 (96), the same
   * - ``VSS``
     - 20 (72), x 37.5 to 237.5, y 37.5 to 187.5
     - 12 (45), x 37.5 to 187.5, y 37.5 to 137.5

The ``VSS`` column at x = 237.5 um and the ``VSS`` row at y = 187.5 um fall
off the smaller die, 8 sites in all. Every ``VDD`` site stays, and since the
M9 straps of ``VDD`` stand at the same x in both layouts, its feed points
are the same. Bump sites that differ from these change the drop.

Timing models and port timing
-----------------------------

The models are made as for the released grade (Views). The table gives the
worst arc of each port group, read from ``views/compact/harbory_sre_ss.lib``
and ``_ff.lib`` and from ``views/harbory_sre_ss.lib`` and ``_ff.lib``. Each
value is interpolated in the arc's table at 20 ps of slew on the clock and
data pins and a 10 fF load. For inputs it is the largest setup constraint at
SS and the largest hold constraint at FF. For outputs it is the largest
clock-to-output delay at SS and the smallest early one (the arcs with an
``sdf_cond``) at FF. Clock-to-output arcs start at the block's clock pin, so
they include the clock insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - ``harbory_sre`` (ps)
     - ``harbory_sre_compact`` (ps)
     - Difference (ps)
   * - ``fill_valid``, ``fill_port``, ``fill_data``
     - setup, SS
     - -32.65
     - -32.89
     - -0.24
   * - ``fill_valid``, ``fill_port``, ``fill_data``
     - hold, FF
     - 119.03
     - 115.65
     - -3.38
   * - ``fill_ready``
     - clock to output, SS
     - 597.79
     - 518.50
     - -79.29
   * - ``fill_ready``
     - early clock to output, FF
     - 310.31
     - 279.33
     - -30.98
   * - ``replay_valid``, ``replay_data``
     - clock to output, SS
     - 500.71
     - 458.74
     - -41.97
   * - ``replay_valid``, ``replay_data``
     - early clock to output, FF
     - 227.95
     - 213.19
     - -14.76
   * - ``replay_ready``
     - setup, SS
     - -9.48
     - -12.22
     - -2.74
   * - ``replay_ready``
     - hold, FF
     - 119.42
     - 114.37
     - -5.05
   * - AHB-Lite inputs and ``hresetn``
     - setup, SS
     - 364.67
     - 339.72
     - -24.95
   * - AHB-Lite inputs and ``hresetn``
     - hold, FF
     - 18.48
     - 34.43
     - +15.95
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - clock to output, SS
     - 677.92
     - 661.54
     - -16.38
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - early clock to output, FF
     - 147.18
     - 150.75
     - +3.57

The outputs of the core ports arrive earlier, most of all ``fill_ready``.
The AHB-Lite inputs need 15.95 ps more hold at FF, in step with the later
``hclk`` insertion (Clocks, below). Note that the models of releases 1.2 and
1.3 read later than both on ``hrdata``, where the ECOs rewired its path. At
SS their worst arc is 699.64 ps (``views/eco1/harbory_sre_ss.lib``) and
935.34 ps on ``hrdata[0]`` (``views/eco2/harbory_sre_ss.lib``).

``make check_models DERIVATIVE=compact`` on the same layout finds the models
within 0.84 ps of flat timing in functional mode (``fill_ready`` setup at
SS) and within 0.96 ps in shift mode (chains 0 to 6, input setup at FF). In
both the model reads less slack, and the check allows -4.0 to +2.5 ps. The
effect of the ``hclk`` port wire (Model check margin) is small here, because
both root buffers stand beside their pins. The ``hclk`` port net is about
18 um long, with 0.34 kOhm and 1.8 fF at SS (``harbory_sre_ss.spef`` of
``make views DERIVATIVE=compact``), against 759 Ohm and 5.1 fF released.

Clocks
------

The root buffers of ``core_clk`` and ``hclk`` are placed beside their pins,
at the end of about 12 and 18 um of port net, where the released ``hclk``
root stood about 33 um inside the west edge. The models carry the insertion
as the first entry (no input slew) of the ``cell_rise`` tables of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
which ``make views`` prints as the insertion. The mean arrival is the one
that ``func.sdc`` and ``shift.sdc`` resolve, early and late.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Model insertion, ``harbory_sre`` (ps)
     - Model insertion, ``harbory_sre_compact`` (ps)
     - Mean arrival, ``harbory_sre`` (ps)
     - Mean arrival, ``harbory_sre_compact`` (ps)
   * - ``core_clk``, SS
     - 245.16 to 316.07
     - 235.19 to 323.77
     - 253.84, 302.13
     - 244.04, 289.68
   * - ``core_clk``, FF
     - 147.50 to 206.64
     - 142.02 to 211.83
     - 156.89, 183.95
     - 150.39, 176.73
   * - ``hclk``, SS
     - 61.32 to 70.41
     - 72.27 to 91.90
     - 77.37, 90.33
     - 86.45, 102.34
   * - ``hclk``, FF
     - 40.43 to 47.76
     - 52.29 to 69.35
     - 47.91, 55.49
     - 61.01, 71.64

The ``core_clk`` window widens by 17.7 ps at SS and 10.7 ps at FF, and
``hclk`` reaches its registers 11.0 to 21.5 ps later at SS and 11.9 to
21.6 ps later at FF. With the sign-off's 5% derates the ``core_clk`` tree
spans 267.9 to 344.7 ps at SS with 76.8 ps of skew, and 158.5 to 223.7 ps
at FF with 65.2 ps (``make clock_report DERIVATIVE=compact`` on layout
``936a93141de1``). That is inside the specification's 350 ps and 80 ps, but
wider than the released 280.9 to 336.5 ps with 55.7 ps at SS. The trace DMA
and the lane muxes of a chip with the derivative must be built to its mean
arrival, not the released one.

Power and drop
--------------

The sign-off run of the derivative (``runs/compact.rst``) puts the block at
76.0 mW in the sustained workload of the bench, as the released grade (76.0
mW), with the same macro allowances. The static drop, fed at the bump sites
above, is 0.83% on ``VDD`` and 1.50% on ``VSS`` against 1.06% and 1.15%
released, within the block's share of 3% per rail. On this die the ``VSS``
rail has 12 bump sites instead of 20, and its worst point is port 7's skew
buffer in the south-east corner, away from the nearest ``VSS`` sites. Both figures rest on the SRAMs'
typical-only views and are estimates.

Spares
------

The derivative carries the spare set of release 1.2, 528 spare cells and 88
tie cells with the same names, functions and drives in the same eleven
clusters (fill writer, crossbar, register port and the eight port slices).
The derivative's own stage (``flow/spares.tcl``) places them after placement
and before the clock tree. All 44 spare flops are sinks on leaves of their
own clock's tree, 42 on ``core_clk`` and 2 on ``hclk`` (``spare_regport_5``
and ``spare_regport_41``), and are held with dont_touch once hold repair is
done (``make spare_leaves DERIVATIVE=compact``). The insertion and skew above
include them. All 616 cells are free, since the function of ECO 2 comes from
the RTL (release 1.3 has 595 left).

For a later metal-only change, note that the spares stand elsewhere than in
the released layouts, because the floorplan differs. The cluster places of
release 1.2 (``runs/eco1_spares.rpt``) do not apply, and the spare mapping
of such an ECO must be made again on the derivative's own layout.

Trace DMA
=========

The DMA must send beats of all ports in order of need, as the specification
defines it, or a long wait on one port can hold the shared ``fill_ready``
for the others. After a core reset it must restart every port's stream from
the port's ring start. It must send no beat for a port between the write of
that port's ``RING_START`` and its response.

Power
=====

* The supplies are ``VDD`` and ``VSS`` on an M8/M9 mesh used for power
  only: straps 2.0 um wide at a 10.8 um pitch per rail on both layers, with
  M7 straps at the same pitch down to the M5 and M6 grid. The abstract
  gives them as pins on their straps.
* The IR analysis feeds the mesh at the chip's bump sites over the block:
  one ``VDD`` and one ``VSS`` bump per 50 x 50 um, staggered, ``VDD`` a
  quarter pitch into each cell and ``VSS`` three quarters in, each feeding
  the M9 straps under a 16 um pad (``signoff/bumps.toml``). Bump sites that
  differ from these change the drop.
* In the sustained workload the block draws 76.0 mW, with the
  specification's 1.5 mW per log bank and 1.0 mW per skew buffer added, and
  drops 1.06% on ``VDD`` and 1.15% on ``VSS`` (closing run). Every SRAM
  clock pin is gated by its own access. Power by class:

  .. list-table::
     :header-rows: 1

     * - Class
       - mW
     * - 16 log banks
       - 11.5
     * - 8 skew buffers
       - 10.7
     * - 17,232 flops
       - 10.2
     * - logic, repair and hold buffers
       - 6.4
     * - clock buffers and gates
       - 5.2
     * - specification's SRAM adders
       - 32.0

* The SRAMs' power is what their typical-only views state plus the
  specification's adders, so power and drop are estimates.

Placement in the chip
=====================

* The chip holds four instances, one per quadrant. R0 and MX keep the
  replay ports 0 to 7 running west to east (MX puts the replay edge on the
  north and the fill stream on the south). MY and R180 reverse the order,
  and a rotation puts the replay ports on a vertical edge.
* The block's signals use M1 to M7, and the abstract closes all of M1 to M7
  over it. The chip routes over the block only on M8 and M9, clear of the
  mesh.

Scan
====

* There are 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6
  run on ``core_clk`` with 2,444 or 2,445 flops each, and chain 7 on
  ``hclk`` with 116 flops. The two flops of the core reset synchronizer are
  not scanned.
* Chains invert, because the scan flops have only an inverted output.
* ``scan_en`` high shifts and opens every clock gate. ``test_mode`` high
  bypasses the core reset synchronizer so that the tester drives the core
  reset directly. Both are held low in functional operation.
* Shift runs at 10 ns on both clocks, with 4.0 ns budgets each way at the
  scan ports.
