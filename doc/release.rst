========
Releases
========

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
