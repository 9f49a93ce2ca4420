============
Release 1.0
============

Release 1.0 of ``harbory_sre`` is commit ``6f1515e``. Its RTL, flow and views
were signed off by the closing sign-off run, ``make signoff`` from a clean
clone of commit ``0163409`` (``runs/closing_signoff.rst``), whose figures
stand in ``runs/signoff.csv``. The release commit adds only those figures
and the documents, and the sign-off command with its release bars passed on
it with nothing open.

Figures
=======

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
=====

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
===========

* The GDS holds the SRAMs as the empty abstracts that the kit ships.
* The SRAMs have typical-only timing and power views. Slack on paths
  through them, power and IR drop are estimates.
* The timing models cover functional mode only. Scan shift is not modelled.
* The kit has no LVS deck and no antenna rules. The sign-off traced the
  GDS's metal and vias to the cells' pins, and its DRC ran on a sample of
  the die's windows.
