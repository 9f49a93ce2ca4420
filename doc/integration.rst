=================
Integration notes
=================

Harbory-SRE is delivered as one hard block, ``harbory_sre``, for each of the
four interconnect quadrants. These notes list what the chip must provide and
what it gets. The ports and registers are specified in ``interface.rst``.

Views
=====

``make views`` builds the hand-off views from the signed-off run into
``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``harbory_sre.gds`` (the SRAMs are abstracts, as the kit ships them)
   * - Abstract
     - ``harbory_sre.lef``
   * - Timing models
     - ``harbory_sre_ss.lib`` and ``harbory_sre_ff.lib``, each written in a
       session with one corner loaded
   * - Netlist
     - ``harbory_sre.v``
   * - Parasitics
     - ``harbory_sre_ss.spef`` and ``harbory_sre_ff.spef``
   * - Constraints
     - ``func.sdc`` and ``shift.sdc``
   * - Pin order
     - ``pin_order.csv`` (edge, order along the edge, pin, layer, x and y of
       the pin's centre in um); north and south pins count west to east, west
       pins south to north
   * - Bank report
     - ``runs/bank_report.rst``

Clocks and resets
=================

* ``core_clk`` enters at the middle of the west edge. The block's measured
  insertion delay from the pin to its registers and SRAM clock pins is
  annotated in the timing models as clock-tree arcs, without the 5% on-chip
  variation derates (234 to 296 ps at SS and 138 to 193 ps at FF in the views
  of the second sign-off run). The trace DMA and the lane muxes must be built
  to the same insertion, since the port budgets count from the mean clock
  arrival at the registers.
* The constraint files source the sign-off command's helper
  (``/opt/signoff/sdc.tcl``) for the mean clock arrival, so a reader of them
  needs that file or its own value of the mean arrival.
* ``hclk`` is asynchronous to ``core_clk`` and serves only the register port.
* ``core_rst_n`` may be asserted at any time, but ``core_clk`` must run
  while it is low, and it must stay low for at least 4 core cycles.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires.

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

Every functional input and output is registered inside the block next to
its pin, so the budgets stand whatever the block's internal timing does.

Trace DMA
=========

The DMA must send beats of all ports in order of need, as the specification
defines it, or a long wait on one port can hold the shared ``fill_ready``
for the others. After a core reset it must restart every port's stream from
the port's ring start. It must send no beat for a port between the write of
that port's ``RING_START`` and its response.

Power and test
==============

* Supplies are ``VDD`` and ``VSS`` on an M8/M9 mesh for power only, which
  the chip's bumps feed from above, one of each rail per 50 x 50 um,
  staggered. The block keeps its static drop within 3% of the supply.
* Signals use M1 to M7. The chip may route over the block on M8 and M9
  only where it keeps clear of the mesh.
* Scan has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``): chains 0 to 6 on
  ``core_clk`` and chain 7 on ``hclk``. Chains invert, because the scan flops
  have only an inverted output. ``scan_en`` and ``test_mode`` are held low in
  functional operation.
