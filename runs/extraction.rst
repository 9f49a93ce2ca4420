Parasitic extraction in the flow and at sign-off
================================================

The layout stages extract parasitics with the layout tool's own extractor,
and sign-off extracts the same DEF with OpenROAD's. The two were compared on
the released ECO layout, ``5aaab2f43bf4`` (the first 12 characters of the
sha256 of ``eco.def``), against the SPEF of the sign-off run
``signoff_g1250_base`` (configuration ``harbory_sre_g1250``, run with
``--only slack,goals,sdc,exceptions,constrained`` on that DEF). The run
extracts once and times SS, TT and FF on one SPEF. It reads the kit's
``rcx_patterns.rules`` with model 0 and sets these cut resistances: V1 to V3
17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 and V9 6.3 ohm. OpenROAD's
extractor, run by the project on the same DEF with those values gave its SPEF again,
net for net.

Cause
-----

The inputs are the same in both:

- The rules file holds a single model, so there is no corner to choose.
- ``setRC.tcl`` gives V1 to V8 sign-off's resistances, because its 1.72E-02
  is read in the kilo-ohms of the libraries. Its ``set_layer_rc`` and
  ``set_wire_rc`` values reach estimates only. With the cut resistances set
  directly and without the script, the flow's SPEF came out unchanged.
- The coupling threshold moves capacitance between coupling and ground and
  leaves each net's total alone. The timer grounds couplings in both.
- The neighbour search (10 tracks) and context depth (5 layers) are
  OpenROAD's defaults in both. Larger values changed nothing in the flow.

The difference is the extractor itself. From the same rules and wires the
layout tool's extractor reads 106.8 pF over all nets against sign-off's
97.3 pF, and 15.9% more per net at the median. The excess is largest on M2
and turns into a deficit on M7. Wire resistance per micron agrees within
0.3% on every layer, but every via reads about 0.5 ohm less than at sign-off,
which leaves a typical net's resistance 2% low. The layout tool does not use
the tables linearly. Doubling one column of one table type on one layer
raised the total by far more than that table's share. The tables therefore
cannot be corrected one by one, only scaled by layer and fitted.

Measurements
------------

Per layer, from a least-squares fit of each net's capacitance and resistance
on its routed length per layer and its vias per cut layer, over all 85,953
nets of ``5aaab2f43bf4``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow before
     - Sign-off
     - Flow after
   * - M2 (fF/um)
     - 0.228
     - 0.190
     - 0.186
   * - M3 (fF/um)
     - 0.153
     - 0.141
     - 0.142
   * - M4 (fF/um)
     - 0.176
     - 0.166
     - 0.161
   * - M5 (fF/um)
     - 0.156
     - 0.144
     - 0.144
   * - M6 (fF/um)
     - 0.157
     - 0.154
     - 0.154
   * - M7 (fF/um)
     - 0.125
     - 0.133
     - 0.130
   * - V1 (ohm)
     - 17.13
     - 17.61
     - 17.63
   * - V2 (ohm)
     - 17.02
     - 17.75
     - 17.72
   * - V3 (ohm)
     - 17.04
     - 17.71
     - 17.74
   * - V4 (ohm)
     - 11.68
     - 12.24
     - 12.28
   * - V5 (ohm)
     - 11.78
     - 12.19
     - 12.28
   * - V6 (ohm)
     - 7.99
     - 8.55
     - 8.49

Per net class, the ratio of the flow's figure to sign-off's for each net,
as the median with the 10th and 90th percentiles. The log-bank inputs are
the nets into ``wd_in``, ``addr_in``, ``ce_in`` and ``we_in`` of the
``fakeram_256x64`` instances, and the skew-buffer inputs those into the
``fakeregfile_64x64`` instances.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - C before
     - C after
     - R before
     - R after
   * - signal
     - 81,723
     - 1.162 (1.077, 1.357)
     - 1.007 (0.943, 1.146)
     - 0.980 (0.974, 0.988)
     - 1.002 (0.999, 1.007)
   * - clock
     - 1,144
     - 1.141 (1.011, 1.277)
     - 1.031 (0.991, 1.085)
     - 0.978 (0.974, 0.984)
     - 1.000 (0.998, 1.003)
   * - port
     - 766
     - 1.044 (1.006, 1.116)
     - 0.952 (0.893, 1.003)
     - 0.990 (0.987, 0.997)
     - 1.006 (1.004, 1.016)
   * - log-bank inputs
     - 1,184
     - 1.102 (1.050, 1.176)
     - 0.985 (0.920, 1.043)
     - 0.985 (0.978, 0.994)
     - 0.999 (0.997, 1.000)
   * - skew-buffer inputs
     - 1,136
     - 1.085 (1.027, 1.181)
     - 0.952 (0.861, 1.001)
     - 0.979 (0.976, 0.986)
     - 0.997 (0.997, 1.000)
   * - all
     - 85,953
     - 1.159 (1.073, 1.351)
     - 1.006 (0.940, 1.141)
     - 0.980 (0.974, 0.988)
     - 1.002 (0.999, 1.007)

Most of the spread is in nets under 3 um, whose few femtofarads are mostly
pin and via metal. The 18,658 nets of 1 fF or more went from 1.094 (1.037,
1.157) to 0.995 (0.961, 1.039), with the 1st and 99th percentiles at 0.916
and 1.092 after the change.

Fix
---

``flow/extraction.tcl`` defines ``extract_layout spef``. The route, finish
and ECO stages call it in place of ``extract_parasitics`` and ``write_spef``,
and read the SPEF as before. It writes the kit's rules to
``extraction.rules`` in the build folder with both capacitance columns of
every metal layer's tables scaled, and sets the cut resistances to sign-off's
plus the shortfall per via:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Capacitance factor
     - 0.79
     - 0.92
     - 0.91
     - 0.92
     - 0.98
     - 1.03

.. list-table::
   :header-rows: 1

   * - Cut
     - V1
     - V2
     - V3
     - V4
     - V5
     - V6
   * - Resistance (ohm)
     - 17.7
     - 17.9
     - 17.9
     - 12.4
     - 12.3
     - 8.7

It then extracts with model 0, writes the SPEF and puts the stage's own cut
resistances back. It stops when no table of the rules file could be scaled,
which was seen once with a rules file cut short after its header.

The factors were fitted on ``5aaab2f43bf4``. One extraction per layer, with
that layer's tables at 1.1, split each net's capacitance into a part per
layer, and the parts added up to the total within 0.02%. A least-squares fit
of the log ratio to sign-off over the nets above 0.2 fF gave the factors. A
finer fit, with separate factors for coupling and fringe and for each table
type, narrowed the 10th to 90th percentile band of the nets over 1 fF only
from 0.961 to 1.039 to 0.969 to 1.029, and was not kept. The cut values are
the per-via terms of the resistance fit, rounded to 0.1 ohm. On two earlier
layouts that the fit never saw, the median net capacitance went from 1.156 to
1.003 (``4f6ac4e1bf7e``, sign-off run ``pre4``) and from 1.154 to 1.004
(``1f720ae8a8de``, sign-off run ``full3``), and the median resistance from
0.980 to 1.002 on both.

Timing
------

``5aaab2f43bf4`` was timed at 889 ps in a scratch copy of the ECO stage's
timing session, once with each SPEF: the flow's ``eco.spef`` (before),
``extract_layout`` (after) and the sign-off run's SPEF. As in the stage, both
corners are loaded, ``read_tree_constraints`` reads the SPEF before the
constraints, and ``scan_en`` is held low. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Sign-off SPEF
   * - SS setup, all
     - 54.69
     - 58.46
     - 60.98
   * - SS setup, log-bank ``wd_in`` and ``addr_in``
     - 353.51
     - 359.62
     - 357.85
   * - SS setup, from input ports
     - 127.60
     - 129.91
     - 128.68
   * - SS setup, to output ports
     - 103.20
     - 107.24
     - 107.77
   * - FF hold, all
     - 15.11
     - 14.33
     - 14.10
   * - FF hold, log-bank ``wd_in`` and ``addr_in``
     - 22.32
     - 20.76
     - 20.83
   * - FF hold, from input ports
     - 15.11
     - 14.33
     - 14.10
   * - FF hold, to output ports
     - 31.67
     - 31.40
     - 30.59
   * - FF hold, flop to flop
     - 15.35
     - 15.03
     - 14.84

With the sign-off SPEF the session agrees with the sign-off run's own hold
slacks within 0.6 ps at every SRAM input and at 84% of the flops, and it
reads the worst hold at FF as 14.10 ps against the run's 13.96 ps. The other
flops read up to 19.8 ps less hold slack in the session, because the layout
tool's timer takes the inputs of a gate that carry one signal as switching
together, as the tools notes describe for the timing models. With the
setting that the timing models use, every flop agreed within 0.6 ps. That is
the timer and not extraction, and it errs on the safe side. Port paths
differ, as the last section explains.

The worst endpoint hides the spread, so every endpoint was compared. The FF
hold slack of the flow minus that with the sign-off SPEF, median and largest
(a positive figure is the flow's optimism), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints (count on ``5aaab2f43bf4``)
     - ``5aaab2f43bf4`` before
     - ``5aaab2f43bf4`` after
     - ``4f6ac4e1bf7e`` before
     - ``4f6ac4e1bf7e`` after
   * - log-bank SRAM inputs (1,184)
     - +2.51, +8.36
     - +0.40, +3.06
     - +2.55, +7.67
     - +0.56, +3.57
   * - skew-buffer SRAM inputs (624)
     - +1.48, +3.37
     - -0.07, +1.11
     - +1.44, +3.40
     - -0.12, +1.19
   * - flops (34,451)
     - +0.68, +7.10
     - +0.07, +3.68
     - +0.66, +8.92
     - +0.07, +3.20
   * - port paths (778)
     - +0.53, +3.48
     - +0.07, +1.90
     - -0.40, +4.57
     - -0.82, +3.12

At SS the old extraction was pessimistic on every endpoint with under 100 ps
of setup slack at sign-off: by 6.6 ps at the median and at least 1.0 ps on
``5aaab2f43bf4`` (176 endpoints), and by 8.0 ps at the median on
``4f6ac4e1bf7e`` (52). After the change these endpoints read from 2.5 ps
pessimistic to 3.7 ps optimistic, and up to 4.5 ps optimistic on the other
layout.

Remaining difference and margins
--------------------------------

What is left comes from the spread of the layout tool's extractor from net
to net (the 4% either side above), which no factor per layer removes.

- Hold. The flow now reads at most 3.7 ps more hold slack than sign-off at
  any endpoint of either layout. An ECO hold margin of 4 ps would cover it,
  in place of 10 ps. The clock tree and routing stages' 15 ps held 9.1 ps for
  the old gap. With 3.7 ps in its place, 10 ps keeps their allowance for
  routing.
- Setup. The old extraction gave every near-critical path 1 to 10 ps of
  hidden margin, which is now gone. The ECO stage, which mends setup with no
  margin, needs 5 ps to cover the 4.5 ps that the flow can now read too
  much. Even with that margin, the median near-critical path is asked for
  about 2.5 ps less than before.
- Clock trunk. Sign-off's extractor reads the 0.16 um trunk
  (``clknet_0_core_clk`` on M6 and M7) as a wire of the minimum width, with
  13.0 fF and 1,408 ohm against 19.9 fF and 634 ohm in the flow (19.4 fF and
  642 ohm after the change). Every ``core_clk`` sink arrives about 3 ps later
  at FF in sign-off. The trunk is common to every ``core_clk`` path, so it
  cancels in the reconvergence credit, but the insertion delay measured on
  sign-off's parasitics will read about 3 ps more than the flow's.
- Port paths. The constraints take the port budgets from the register
  nearest the mean clock arrival, and small differences in the clock change
  which register that is. On ``4f6ac4e1bf7e`` the sessions with the flow's
  SPEF and with sign-off's chose different registers. The reconvergence
  credit of the ``replay_data[392]`` path went from 6.0 to 16.6 ps, and the
  flow read the hold of such paths up to 11.9 ps lower than sign-off. The
  sign-off run of ``5aaab2f43bf4``, which times one corner at a time, chose
  ``g_port[3].u_decompressor.window[120]`` and read port hold 4 to 21 ps
  higher (20.6 ps at the median) than the flow's session on the same SPEF.
  Neither comes from extraction, and the margins above do not cover it.

The 1.25 GHz grade
------------------

The released grade keeps the stock extraction, so that make rebuilds its
signed-off layout bit for bit. The 1.25 GHz grade extracts with
``extract_layout`` in its route, finish and ECO stages
(``fitted_extraction`` in ``flow/grade_g1250.tcl``). Its hold margins stay
those of the released grade (15 ps in the clock tree and routing stages,
10 ps in the ECO): the 3.7 ps of remaining optimism is covered, and the rest
is kept for the port paths, whose reference register the flow and sign-off
may choose apart. Its ECO keeps 5 ps of setup margin for the 4.5 ps that the
flow can read too much.

The ECO stage of the fast grade, rerun with the fitted extraction, read the
same layout much as sign-off's timing run on its result did (``--only
slack,electrical``, layout ``3f5246e16ecd``), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow before
     - Flow after
     - Sign-off
   * - SS setup, ``func``
     - +26.39
     - +32.56
     - +32.27
   * - FF hold, ``func``
     - +12.97
     - +13.36
     - +14.35

Not checked
-----------

- The factors were fitted on layouts of the 1.125 GHz grade. On the
  1.25 GHz layout only the worst slacks above were compared, not every net.
- Shift mode and the TT corner were not timed with the fitted extraction.
- OpenROAD's extractor, run on a stage's DEF, reproduced sign-off's SPEF
  exactly in about a minute. Running it in place of the layout tool's would
  remove the margins above, but it moves a step to another tool.
