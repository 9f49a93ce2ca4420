Port paths in the flow and at sign-off
======================================

The third whole sign-off run found hold at FF of +3.0 ps on ``scan_in[7]``
into ``u_regs.scratch[27]``, while the flow's own report on the same layout
read port paths about 7 ps more optimistically. The sign-off's
timing session was rebuilt in OpenROAD on the sign-off's own database and
SPEF of that run. It gave the sign-off's figures on all 37,005 endpoints (+3.00 ps hold
at FF, +49.48 ps setup at SS) with the same reference registers, and then
one setting was changed at a time toward the flow's session.

Cause
-----

The constraints take every port budget from the mean clock arrival, which
the sign-off's helper finds as the register nearest the mean when the SDC is
read. That register stays the reference for the whole session. The flow read
its constraints after the tree before any parasitics existed, so the helper
chose on bare pins. Once the wires were timed, that register lay 4.8 ps after
the mean at FF (5.7 ps at SS) for ``core_clk`` and 3.3 ps for ``hclk``, and
every port path moved by that much.

The worst hold path of the second run's layout (sign-off +3.70 ps), one step
at a time:

.. list-table::
   :header-rows: 1

   * - Step
     - Hold slack at FF (ps)
     - Accounts for
   * - flow's view as run
     - 10.66
     -
   * - sign-off's SPEF in place of the flow's
     - 8.67
     - extraction, 2.0 ps
   * - reference register chosen after the SPEF is read
     - 3.56
     - reference, 5.1 ps
   * - one corner per session, as sign-off
     - 3.70
     - two corners loaded, -0.14 ps

Derates, the hold uncertainty, drivers and loads and the propagated clock
come from the same SDC in both and change nothing. The flow's extraction
gives a median 13% more capacitance and 2% less resistance per net than the
sign-off's. It leaves the flow up to 2.3 ps optimistic on port paths, 4.8 ps
between flops and 9.1 ps at the log-bank SRAM inputs (``wd_in``,
``addr_in``). No setting changes that.

Fix
---

``read_tree_constraints`` (``flow/corners.tcl``) now times the clock wires
before it reads the SDC: from the SPEF that the previous stage extracted in
finish and ECO, from placement estimates with the clocks propagated in the
clock tree and routing stages. On the third run's layout, the flow's view
then agrees with the sign-off within 0.2 ps on every port path:

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off (ps)
     - Flow before (ps)
     - Flow after (ps)
   * - FF hold ``scan_in[7]`` to ``u_regs.scratch[27]``
     - 3.00
     - 6.44
     - 3.00
   * - FF hold ``fill_data[126]`` to ``u_fill.input_data[126]``
     - 16.01
     - 21.25
     - 15.83
   * - FF hold ``replay_ready[4]`` to ``u_release.ready_q[4]``
     - 14.78
     - 20.02
     - 14.60
   * - FF hold ``hresetn`` to ``u_cdc.fab_settle[1]``
     - 14.16
     - 17.60
     - 14.16
   * - SS setup ``fill_ready``
     - 215.98
     - 219.78
     - 216.01
   * - SS setup ``replay_valid[5]``
     - 143.92
     - 147.72
     - 143.96

Hold margins
------------

What remains is the extraction difference. The clock tree and routing
stages repair hold to 15 ps, which covers the 9.1 ps at the SRAM inputs and
the 2 ps or so that routing takes from the repaired figure. The ECO stage,
whose layout is signed off, now repairs hold to 10 ps in place of 0, which
covers every class of that difference (``flow/config.tcl``). Setup keeps its
margins.
