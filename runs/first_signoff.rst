First whole sign-off run
========================

The first routed layout (clock tree, routing and fill as in ``clock_tree.rst``,
all stages from commit ``2016e2b``) went through the whole sign-off run in
both modes at SS and FF. It ended in SIGNOFF FAIL with 24 checks passed and
five failed::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  FAIL  electrical   fail port_buffers: 83 ports meet logic with no buffer or pad between: haddr[0], haddr[10], ...
  FAIL  exceptions   fail reasons: 2 of 18 exceptions have no reason ...: set_max_delay at constraints/func.sdc:92, ...
  FAIL  ir           fail drop/VDD: 4.5616 % (at most 3), 31.9 mV at g_port[7].u_skew_buffer.u_sram (231.412, 16.08)
  ERROR record       runs/signoff.csv has no row for harbory_sre

Timing passed in every mode and corner (setup +45.9 ps, hold +7.2 ps), as did
routing (no router marker, no open or short), DRC, LVS, the bench, gate
simulation, coverage, mutants, equivalence and the RTL match.

Causes and fixes
----------------

* ``htrans[0]`` is unread because the slave serves NONSEQ and SEQ alike, and
  IDLE and BUSY alike. It is listed under ``[[allow]]`` with that reason.
* No stage put a buffer on the ports. Repair had buffered some port nets, and
  the AHB-Lite inputs, ``replay_ready`` and ``fill_ready`` met logic directly.
  The clock-tree stage now buffers every input and output first (196 input and
  563 output buffers). Setup at SS rose from +40.4 to +61.0 ps on the routed
  layout and hold at FF fell from +9.2 to +8.1 ps.
* The half-cycle bound on the request toggle and the fabric reset flag had
  its reason two lines above the ``set`` that named the registers. Each bound
  now has its reason right above it.
* The IR analysis fed each rail along every M9 strap, not at the bump sites
  of the specification. ``ir_drop.rst`` covers it.
* The figures of the next whole run are recorded in ``runs/signoff.csv``.
