Second whole sign-off run
=========================

The layout of the back end as committed in ``ae7a44c`` (ports buffered at the
start of the clock-tree stage, hold margin 15 ps) went through the whole
sign-off run with the feed points at the bump sites. It ended in SIGNOFF OPEN:
27 checks passed in both modes at SS, TT and FF, and only the IR drop, which
is on the pending list, failed::

  PASS  structure    7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  OPEN  ir           drop/VDD: 7.4224 % (at most 3), drop/VSS: 11.614 % (at most 3)
  SIGNOFF OPEN harbory_sre (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, worst mode and corner
     - +45.9 ps
     - +63.8 ps (func, SS, inside ``g_port[2].u_decompressor``)
   * - Hold slack, worst mode and corner
     - +7.2 ps
     - +3.7 ps (FF, ``scan_in[0]`` into the fill input register)
   * - Ports without a buffer
     - 83
     - 0
   * - Clock skew at the registers (sign-off's figure)
     - not recorded
     - 46.8 ps
   * - Port skew, ``core_clk``, SS
     - not recorded
     - 28.6 ps (limit 44.5)
   * - Cell area
     - 11,981 um2
     - 12,348 um2
   * - Power on the workload (TT)
     - 153.9 mW
     - 154.0 mW

The hold margin at FF is thin, on a scan input into the fill writer's input
register. The flow reads port paths about 7 ps more optimistically than the
sign-off does, which is what a hold margin of 15 ps left over. The figures
are in ``runs/signoff.csv`` (``--record``). Paths through the SRAMs rest on
their typical-only views and are estimates.

Beside the sign-off run, the equivalence proof of the flow (``make equivalence``)
took the final netlist of this layout, with its clock tree, port buffers,
repair and fill, against the RTL with ``scan_en`` and ``test_mode`` held at 0,
and found it equivalent in about two minutes. The sign-off's own ``equiv``
and ``rtl`` checks passed on the same layout.
