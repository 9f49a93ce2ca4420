Speed grade 1.25 GHz: first timing and closure
===============================================

The 1.25 GHz grade (``harbory_sre_g1250``) is the released block with a core
period of 800 ps. The released layout was first timed (``eco.def``, sha256
``5aaab2f43bf4``, commit ``92791a8``) at 800 ps with the sign-off's own timing,
``signoff run signoff/harbory_sre_g1250.toml --only slack,goals,sdc,exceptions,constrained``
with the released layout given as the layout. That run is the baseline of the
steps below.

Baseline at 800 ps
------------------

Setup at SS in ``func`` fails on 87 of 36,480 endpoints, by 0.92 ns in all,
and the worst is -27.9 ps, exactly 89 ps below the released +61.1 ps. Every
other mode and corner passes, and hold is unchanged. The failing endpoints,
sorted by start and end register (bit indices removed), with the worst miss
and the count of each class:

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Worst at 800 ps
     - Endpoints
   * - fetch ``free_ptr`` to fill writer ``gap`` (space check)
     - -27.9
     - 1
   * - decompressor ``window_count`` loop
     - -27.0
     - 9
   * - fetch ``req_bank`` to ``allocated`` (request and grant loop)
     - -23.2
     - 10
   * - fetch ``req_bank`` to ``read_ptr``
     - -22.7
     - 10
   * - decompressor ``record_mask`` to ``entry_vector``
     - -22.5
     - 38
   * - fetch ``req_bank`` to ``free_ptr``
     - -17.3
     - 10
   * - decompressor ``window_count`` to ``record_cycles``
     - -16.0
     - 1
   * - decompressor ``window_count`` to the record clock gate
     - -13.6
     - 2
   * - fill writer ``write_ptr`` to ``offer``
     - -13.2
     - 1
   * - decompressor ``window`` to fetch ``stored``
     - -10.4
     - 1
   * - fetch ``req_valid`` to fill writer ``count``
     - -10.0
     - 1
   * - skew buffer ``head_hold`` to the next-vector clock gate
     - -9.0
     - 1
   * - fetch ``req_valid`` to ``allocated``
     - -7.2
     - 1
   * - skew buffer ``head_hold`` to ``read_addr``
     - -4.2
     - 1

Another 264 endpoints lie between 0 and +30 ps, in the same classes. The
SRAM and port paths keep their room at 800 ps: into the log banks +268.9 ps,
from the log banks to their read-data registers +412.9 ps, into the
skew-buffer write gate +98.4 ps, replay outputs +56.8 ps, ``fill_ready``
+91.6 ps, fill inputs +153.2 ps, ``replay_ready`` +40.2 ps, and the
crossings under their 800 ps bound +67.2 ps.

The worst path is the space check of port 2. It leaves ``free_ptr[0]``
through an inverter and an AND2 into a ripple of eight ``FAx1`` carry stages
in RVT (about 57 ps each), and ends through an OR2 and two hold buffers
(``hold22649``, ``hold24264``, 57 ps together). The buffers were added for a
short path that joins at the OR2, so the hold repair of that branch is paid
by the long one. The next classes are the decompressor's ``window_count``
loop, the fetch unit's request and grant loop and the decompressor's
``record_mask`` to ``entry_vector`` path: all are logic in RVT between
registers of one port slice, with no long wire. None of them ends at an SRAM
or a port, so the budgets of 320 ps from an SRAM and 500 ps into one are not
what binds.

Step 1: synthesis and repair at the grade's period
--------------------------------------------------

The classes are logic depth in RVT, so the first step is the plan's first:
give synthesis and every repair step the 800 ps period and let them assign
LVT where a path needs it, with SLVT kept out. ``make eco GRADE=g1250``
builds the grade in ``build/g1250`` with the released flow settings and
``flow/grade_g1250.tcl`` (core period 800 ps, threshold flavours LVT and RVT
as released). The die, the pins and the macro places come from the same
floorplan script and are the released ones.

Synthesis at 800 ps gave 62,470 cells (released 61,150). The flow's own
timing at SS along the way, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Released grade at 889 ps
     - Step 1 at 800 ps
     - Step 1 with SLVT allowed
   * - placement
     - +45.9
     - +33.1
     - +36.1
   * - clock tree
     - +39.9
     - +22.5
     - +28.2
   * - global route
     - +50.0, overflow 0
     - +19.7, overflow 0
     - +53.7, overflow 0
   * - ECO (final)
     - +54.7
     - +26.4
     - +57.3
   * - SLVT share
     - 0%
     - 0%
     - 4.2%

The step 1 layout (``build/g1250/flow/eco.def``, sha256 ``8b3a0c292ee0``,
from commit ``92791a8``) is the same whether it is built in ``build/g1250``
or in a scratch folder. Sign-off's timing on it at 800 ps
(``--only slack,electrical,clocks``)
passes every item: setup at SS +32.3 ps, at TT +140.5 ps and at FF +186.0
ps, hold at FF +14.3 ps and at SS +37.0 ps. Every class of the baseline
closes with room:

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - Step 1
   * - fetch ``free_ptr`` to fill writer ``gap``
     - -27.9
     - +46.3
   * - decompressor ``window_count`` loop
     - -27.0
     - +55.5
   * - fetch ``req_bank`` to ``allocated``
     - -23.2
     - +46.1
   * - fetch ``req_bank`` to ``read_ptr``
     - -22.7
     - +66.8
   * - decompressor ``record_mask`` to ``entry_vector``
     - -22.5
     - +57.0
   * - fetch ``req_bank`` to ``free_ptr``
     - -17.3
     - +83.3
   * - decompressor ``window_count`` to ``record_cycles``
     - -16.0
     - +68.3
   * - fill writer ``write_ptr`` to ``offer``
     - -13.2
     - +65.6
   * - skew buffer ``head_hold`` to ``read_addr``
     - -4.2
     - +100.0

The space check still ripples through carry cells in RVT, but synthesis at
800 ps mapped it with ``MAJx2`` stages between the ``FAx1`` cells and the two
hold buffers are gone from it, so it gains 74 ps. The new worst path is the
decompressor's ``entry_hold`` into the skew buffer's ``held`` register
(+32.3 ps), a chain of three carry cells and OR gates inside port 2's slice.
LVT rose from 6.7% to 11.8% of cells, and SLVT stays at 0%, 28 points under
its cap. Insertion is 274.5 to 335.6 ps at SS and 166.9 to 219.1 ps at FF,
skew 61.1 and 52.2 ps.

With SLVT allowed in the layout steps (synthesis still without it), the flow
read +57.3 ps for 4.2% SLVT. Step 1 meets the period with 32 ps of margin
without SLVT, so SLVT stays out of the grade and save its leakage. The
later steps of the plan (sizing and buffering beyond the flow's repair,
placement of the port slices, useful skew, an RTL retime) were not needed
and were not tried.

Sign-off of the grade
---------------------

The first whole sign-off run of ``harbory_sre_g1250``, on the step 1 layout,
passed 26 checks in both modes at SS, TT and FF, bench, equivalence, DRC and
LVS among them, and failed three::

  FAIL  power        3 of 4 items passed
          fail period/core_clk: the workload test=workload runs core_clk at 0.889 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for harbory_sre_g1250: run once with --record, and commit it

The bench runs at the period of ``design.json``, 889 ps, which serves both
grades because its figures count cycles. The grade's configuration now runs
the power workload at 800 ps (``[power] workload``), and the record follows
from the release runs. The flow then took the fitted extraction
(``runs/extraction.rst``), which changed only the ECO stage's hold buffers.
On that layout (``3f5246e16ecd``) sign-off's timing reads the same worst
slacks, +32.3 ps setup at SS and +14.3 ps hold at FF, and power and IR pass
at 80.3 mW with 0.83% and 1.23% of drop (``runs/ir_drop.rst``). The bank
report of the grade gives +86.3 to +117.3 ps for the bank paths at SS, and
its views' LEF and pin order equal the released grade's.
