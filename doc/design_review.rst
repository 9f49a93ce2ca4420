=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each fault below was shown with
a worked case, and the specification (``plan.rst``) carries the fix. The
runs named in the last column are runs of the top-level testbench
(``+test=NAME``), the protocol models (``make model``) or flow runs recorded
under ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - Fill writes won every bank and a word's bank did not depend on its
       port. With all rings at word 0 and a round-robin DMA at full rate, the
       eight beats of a round hit one bank pair for 8 cycles. A port in a run
       of delta-1 records with five changed bytes catches the fill front and
       then gets 2 words per 8 cycles, so the sustained rate falls to 0.65 to
       0.94.
     - high
     - Reads win a bank unless the fill FIFO backs up. The fill writer has a
       4-beat FIFO and writes up to two beats a cycle to different pairs.
       Word w of port p is in bank (w + 2p) mod 16.
     - ``workload`` (round-robin DMA at full rate from equal pointers, heavy
       delta-1 stretches) and ``adversarial_fill``; each prints its figure and
       the lowest skew-buffer level
   * - 2
     - ``ne_q`` could not see advances in flight. A port holding one vector
       with every lane ready gets ``advance_q`` in three successive cycles on
       flags that still show one vector, and sends empty or repeated vectors
       while its group moves on.
     - high
     - Each skew buffer sends ``ne_q`` and ``ne2_q``, net of its own
       ``advance_q``, and the release uses ``ne2_q`` for a port that its
       previous decision advanced.
     - ``starved_port``; the alignment check in every run; the release model
       and its variant without ``ne2_q``, which must fail
   * - 3
     - One ``fill_ready`` serves eight rings. A port on delta-65535 waits
       fills its ring after about 2,050 cycles of round-robin beats, and its
       next beat holds the stream for every other port for about 350,000
       cycles; if it shares a group with the starved ports, the block
       deadlocks.
     - high
     - The specification states the trace DMA's side (beats in order of need
       across ports), and ``FILL_HOLD`` shows, per port, a full ring holding
       the fill.
     - ``fill_hold``: the delta-65535 port alone in its group and in the
       others' group, a preloading group beside a running one; the ring model
       with the fill held by a full ring
   * - 4
     - The toggle handshake replayed or lost a command after a reset of one
       domain alone: a core reset after an odd number of core-side writes
       replays the last START, after an even number it leaves the group
       stopped, and a fabric reset flips the request toggle and applies stale
       data.
     - high
     - Each domain's reset state crosses through ``sre_sync``, and a toggle
       is realigned to its partner while the other side is in reset, with the
       realignment answered as ERROR.
     - ``core_reset`` after an odd and an even number of core-side writes,
       ``fabric_reset`` with both toggles at 1, and a core-side AHB write in
       the first cycle after each reset
   * - 5
     - Transfers at the reset edges. ``core_rst_n`` falling mid-cycle with
       ``fill_valid`` and ``fill_ready`` high gives the DMA a transfer that
       the reset drops. A two-flop release of ``hresetn`` loses an AHB access
       in the first cycle after reset.
     - medium
     - Core reset assertion is synchronized and ``fill_ready`` and
       ``replay_valid`` drop one cycle ahead of it (see case 6 of the second
       review). ``hresetn``, released synchronously by AHB-Lite, is a
       synchronous reset timed as an input.
     - ``core_reset`` asserted mid-cycle during full-rate fill and replay;
       ``fabric_reset`` with an access in the first ``hclk`` cycle
   * - 6
     - ``RETURN_DEPTH`` was picked by closeness to the cell estimate alone,
       and depths 6 and 7 cannot reach 8 vectors per 11 cycles.
     - medium
     - The depth lies within 8 to 10 and the depth nearest the estimate is
       set. An entry above 8 wins back no lost cycle, since the fetch issues
       at most one word a cycle at every depth. Every depth serves because a
       port that needs a word every cycle loses no slot (finding 27).
     - First-synthesis run record with cell count, area and both throughput
       figures at depths 8, 9 and 10, idle block only; the incompressible
       run at depths 8 and 10 beside the fill and beside replaying ports
   * - 7
     - The fill writer's space check is safe only if a word counts as free
       once its read is granted. Counted at R0, a read waiting behind another
       port can see its word overwritten.
     - medium
     - Stated in the specification: the free pointer advances on the grant.
     - Ring model (ownership invariant); ``ring_format`` with rings held
       full while reads collide
   * - 8
     - The AHB input count was 51; it is 52.
     - low
     - Corrected.
     - None needed

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The skew buffer never refilled during replay. A log of 64 delta-1
       records with eight changed bytes and one wait of delta 290 averages
       15.98 bits per vector, yet the burst costs 21 vectors that a
       one-vector-a-cycle decompressor never wins back, and the rate settles
       near 0.94.
     - high
     - Skew-buffer entries carry a 4-bit hold count, so one entry covers up
       to 16 replay cycles and a wait refills the buffer up to 16 times faster
       than the release drains it.
     - ``workload`` contains this log
   * - 2
     - Beats sent in replay-time order deadlock a group on a long delta: the
       record with delta 10,000 of port 0 is sent after 20,000 bytes of its
       dense partner, whose ring fills and holds the stream ahead of it.
     - high
     - The need time of a beat is the replay cycle in which the wait of its
       first record begins, so a long delta is sent ahead of the traffic that
       replays during its wait.
     - ``fill_hold`` with a long delta beside a dense port in one group
   * - 3
     - Reads that always win cost fill cycles that cannot be recovered: eight
       ports in delta-1 bursts hold one bank for about seven cycles, the
       oldest beat waits, ``fill_ready`` drops, and replay later falls below
       one vector a cycle.
     - high
     - The oldest beat takes its pair ahead of reads once the FIFO holds two
       beats, except an urgent read (finding 27). A read that is not urgent
       then waits, and its port's skew buffer, with 8 or more entries, absorbs
       the cycle.
     - ``workload`` contains the pattern; ``adversarial_fill``
   * - 4
     - Start, stop and pointer writes left prefetched data undefined: a second
       run after new pointers replays old vectors and parses after leftover
       bytes, or a first start clears the running vector.
     - medium
     - A restart, written through ``RING_START[p]`` while the group is
       stopped, discards the port's queued beats, reads in flight, buffered
       words and entries, and clears the running vector. Start and stop
       change only the run bits.
     - ``ahb_config`` (restart with a 0x55 log and a delta-200 record)
   * - 5
     - A core reset of 3 ns between two ``hclk`` edges is missed by the
       fabric, whose request toggle stays at 1, and the core executes the held
       command again.
     - high
     - The core side realigns its acknowledge to the synchronized request for
       4 cycles after its own reset, answering ERROR, before it raises
       ``core_ready``, whether or not the fabric saw the reset.
     - ``core_reset`` with a 3 ns pulse
   * - 6
     - The raw asynchronous reset changed ``fill_ready`` and ``replay_valid``
       inside the receivers' setup windows, so part of a group could take
       the last vector.
     - high
     - Reset assertion is synchronized as well as its release. The output
       flops drop at a clock edge one cycle before the logic enters reset.
     - ``core_reset`` asserted mid-cycle during full-rate fill and replay

Changes after RTL freeze
========================

The RTL change below came from the power report of the third whole sign-off
run, after the RTL freeze. It was worked through the cases in the last column
before it was taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The static IR drop missed its limit on VSS (3.13%). The SRAM timing
       views charge 1.345 pJ on every edge of every SRAM clock pin, enabled
       or not, so the 32 ungated pins drew about 97 of the block's 154 mW,
       though a log bank is accessed on only a fraction of the cycles.
     - high
     - Every SRAM clock pin is gated by its own access through
       ``sre_clock_gate``, with ``scan_en`` as the test enable like the other
       gates. Each gate stands beside its pin as a leaf of the register tree.
     - ``latency``: each bank's first access after an idle stretch of at
       least 30 cycles, 7 cycles on every bank. ``workload`` and
       ``starved_port``: skew-buffer reads stop and restart, and every vector
       is checked against the reference model while a read clock is stopped.
       ``make scan_shift``: all eight chains with ``scan_en`` high, which opens
       every gate. ``make clock_report`` at the SRAM pins, the equivalence
       proof, and the IR run in ``runs/ir_drop.rst``.

Review of the 1.25 GHz grade
============================

The plan for the 1.25 GHz grade (``plan.rst``, section "Speed grade
1.25 GHz") was reviewed in the same way against the budgets and at the
limits, with the release 1.0 run records. The rows continue the numbering of
the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 9
     - A retime that brought the read latency to 8 cycles makes the credit
       loop 9 cycles with 8 return-buffer entries, so peak fetch falls to 8/9
       of a word a cycle and the incompressible records to about 0.65
       vectors a cycle against 0.727. The fill-to-replay latency also moves
       by a cycle.
     - high
     - The read latency stays exactly 7 cycles in the fast grade. A retime
       may move registers within the read path and add none. No retime was
       needed, so the fast grade runs the released RTL.
     - ``latency`` and ``incompressible`` in the fast grade's sign-off run,
       and its ``equiv`` and ``rtl`` checks of the netlist against the RTL
   * - 10
     - A change for the fast grade to the shared RTL or to a shared flow
       setting (Vt, useful skew, hold margin) would change the released
       grade's layout, so make would no longer rebuild the layout that was
       signed off as release 1.0.
     - medium
     - The released grade's RTL, constraints and settings read as before.
       Every setting of the fast grade is in ``flow/grade_g1250.tcl`` and
       its build in ``build/g1250``. An RTL change for it would be a patch
       applied to a copy.
     - ``make signoff`` of ``harbory_sre`` from a clean clone rebuilds the
       ECO layout with sha256 ``5aaab2f43bf4``, and its ``record`` check
       holds it within 2% of the release 1.0 figures
   * - 11
     - The half-period bound on the fabric reset flag and request toggle
       (444 ps at 889 ps) would stay at 800 ps, where half a cycle is 400 ps,
       so a flag and toggle 430 ps apart pass while breaking the condition
       that the bound exists for.
     - medium
     - Every bound that counts in core cycles is derived from one period
       variable: 800 ps for the crossings and ``scan_en``, 400 ps for the
       fabric flags.
     - ``exceptions`` and ``crossings`` in the fast grade's sign-off run, and
       ``make check_sdc GRADE=g1250`` on its delivered constraints
   * - 12
     - A budget of 480 ps for stages at an SRAM counted the SRAM's clock to
       output and its setup in one stage, and left out OCV, skew and the
       flop's setup. A stage from an SRAM has about 320 ps.
     - medium
     - Two budgets: about 320 ps from an SRAM and about 500 ps into one.
     - First timing run at 800 ps, sorted by class
       (``runs/speed_grade.rst``), and the fast grade's bank report
   * - 13
     - The plan listed the decompressor at +49.5 ps, a figure of an earlier
       layout, and the bank paths among the paths that fail at 800 ps. In
       the closing layout no path is below +61.1 ps, and the bank paths keep
       +22 to +53 ps.
     - low
     - Corrected: the first timing run counts what fails.
     - First timing run at 800 ps (``runs/speed_grade.rst``)

One finding was not taken: that the fast grade needs limits of its own with
an 800 ps clock. The limits' ``period_ns`` of 0.889 is the longest period
that the constraints may give, and sign-off times the constraints' own clock,
so the fast grade is timed at 800 ps, and its configuration binds it with a
goal of ``period_ns`` at most 0.800.

Review of functional ECO 1
==========================

The plan for release 1.2 (``FORMAT_ERROR`` write-one-to-clear as an ECO on
both grades' signed-off layouts) was reviewed by a reviewer who had no part
in it and read the requirements, the plan, the released RTL, constraints and
run records, and the sign-off command's rules for an ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 14
     - Spare flops with their clock pin tied low are unclocked registers to
       the timer and sinks without a clock to the clock report, and the
       frozen clock tree counts the added flops. Both ECO sign-offs fail.
     - high
     - A spare flop is a plain flop on a leaf clock net of its cluster, with
       D tied low, listed under ``except`` for the frozen clock tree.
       Insertion and skew are measured with the spare flops.
     - ``make eco1_checks`` (clock report with 42 spare flops on
       ``core_clk`` and 2 on ``hclk``), and the ECO sign-offs' ``constrained``,
       ``clocks`` and ``frozen`` checks
   * - 15
     - Cell and reroute bounds set from the patch alone (about 40 cells)
       miss the spare set and its tie nets: ``cells_added`` reads about 660
       and fails.
     - medium
     - ``cells_added`` is bounded by the planned patch and the spare set
       counted before the run (40 + 616), ``nets_rerouted`` by the first ECO
       run's measure.
     - The ECO sign-offs' ``frozen`` figures and ``goals`` (``runs/eco1.rst``)
   * - 16
     - The clear's outcome for a delta-0 record in flight was not stated. A
       record is parsed up to a full skew buffer ahead of its replay, so a
       top-level test of a clear while the group runs fails at random, and
       RTL in which the clear wins over the set passes it.
     - medium
     - The order is free for a record in the ring or skew buffer, and the
       model allows either value. The top level checks what the ports bound.
       Set-wins is tested in the decompressor's unit bench, which drives the
       clear in the parse cycle.
     - New directed runs of the patched bench, the unit bench's set-wins
       test, and the ECO configuration's fault in which the clear wins
   * - 17
     - The fast grade's ECO configuration, written from the plan's target
       list, would leave out the grade's ``period_ns`` goal and
       ``CORE_PERIOD``, and be timed at 889 ps.
     - low
     - ``harbory_sre_g1250_eco1`` carries the goal of ``period_ns`` at most
       0.800 and ``CORE_PERIOD`` 800 in ``func``.
     - The fast grade's ECO sign-off, its ``goals`` check and the period in
       its record

The reviewer also corrected two figures of the plan: the clear's longest
wire is about 300 um, and its logic and wire get about 560 ps at 800 ps.

Review of metal-only ECO 2
==========================

The plan for ECO 2 (``plan.rst``, section "Metal-only ECO 2") was reviewed by
a reviewer who had no part in it and read the requirements, the plan, the
RTL, the constraints, the synthesis settings, the ECO 1 records and the spare
list. All five findings were taken. Findings 19 to 21 hold only where a spare
flop stands in for a register, which the fix to finding 18 leaves as the
exception; in both grades no spare flop was needed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The plan took ``u_cdc.core_resp_rdata[27]`` and
       ``u_regs.core_rdata[27]`` to be missing and put spare flops in their
       place. Synthesis keeps every register, so both are in the netlist as
       scan flops loading 0. The real register would stay beside a spare
       that loads the flag, and the first ``RING_STATUS`` read with a flag
       set fails the equivalence proof.
     - high
     - The spare gates drive the D input of the existing
       ``core_resp_rdata[27]``, and the fabric side is left alone where
       ``core_rdata[27]`` and its path to ``hrdata[27]`` are there. The
       first step states, for each register, whether it is there, its D
       driver and its load enable.
     - The first step's findings of both grades (``runs/eco2.rst``), the
       equivalence proof and sign-off's ``equiv`` and ``rtl`` on each ECO 2
       netlist
   * - 19
     - A spare ``DFFHQNx1`` storing the bit inverted holds the complement of
       the register that it stands for, and equivalence holds registers to
       the same polarity.
     - medium
     - A spare flop stores the true value, and QN serves the complement.
     - Not exercised: no spare flop is used. The equivalence proof and
       sign-off's ``equiv`` would judge one.
   * - 20
     - A spare ``hclk`` flop under the response crossing's bound loses its
       hold check to ``hrdata``, and sign-off requires that a clocked port
       keeps its hold check.
     - medium
     - Only a ``core_clk`` launch joins the response bound.
     - Sign-off's ``constrained`` and ``crossings`` checks and
       ``make check_sdc`` on both ECO 2 configurations, with the
       constraints as released, since no flop was added
   * - 21
     - A plain spare flop has no scan multiplexer, so in ``shift`` its
       crossings stay live while the qualifying synchronizer shifts.
     - medium
     - A spare flop used for a register gets its own crossing entries for
       ``shift``. The existing register avoids it.
     - Sign-off's ``crossings`` check in both modes on each ECO 2 layout,
       with the crossing list as released
   * - 22
     - The function table said that a clear shows in bit 27 of every later
       read. A delta-0 record parsed in the clear's cycle, or already in the
       skew buffer, sets the flag again, so a directed test written from
       that row fails at random.
     - low
     - The row states the set-wins and in-flight cases as for
       ``FORMAT_ERROR``.
     - ``+test=ring_status_in_flight``: a clear and a read of each port
       while its delta-0 record sits in the skew buffer or the ring, checked
       with the model's must and may bits

Review of the compact derivative
================================

The plan for the compact derivative (``plan.rst``, section "Compact
derivative") was reviewed by a reviewer who had no part in it and read the
requirements, the plan, the flow's settings and floorplan, placement, tree,
grid and spare scripts, the sign-off configurations and limits, the run
records, and the sign-off command's rules for locks and goals. All four
findings were taken. One proposal was not: to lock the derivative's die
exactly once it is fixed. The requirement is a ceiling, and the configuration
holds the derivative's abstract to its rebuilt one (``[[rebuilt]]``), so a
later move of the outline fails there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The plan took the lost width from the spine and most of the lost
       height from the port band. The bank rows are 181.28 um wide, so the
       spine and side columns share 33.4 um of a 214.7 um core. Kept as
       released, the spine's stages fill about 76% of a 20.5 um spine and
       the south region about 68%, above the placement density of 0.62,
       before the tree and hold repair add about 800 um2.
     - high
     - The floorplan is derived region by region from the released
       layout's cell area before the first placement: side columns cut to
       2.16 um (spine 29.1 um), fill band cut to 7.56 um, the spine's
       stages kept in the spine, and the derivative's own placement
       density.
     - The region budget in ``plan.rst`` and each floorplan attempt's
       placement and global route in ``runs/compact.rst`` (``make
       region_report DERIVATIVE=compact``)
   * - 24
     - The release 1.2 spare procedure hangs each spare flop on an existing
       leaf and holds every spare. Before the tree no leaf exists, and the
       tree builder cannot move the clock pin of a held flop.
     - medium
     - The derivative's own spare stage (``flow/spares.tcl``) places the
       spares and ties by cluster before the tree, holds the gates and
       ties, hangs the flops on the clock port nets, and the tree stage
       holds the flops after hold repair. ``flow/eco1_spares.tcl`` is
       unchanged.
     - ``make spare_leaves DERIVATIVE=compact`` on the signed-off layout
       (every spare flop on a leaf of its own clock's tree, and held), seen
       to fail on the layout before the tree; the ECO 1 layouts rebuilt
       bit for bit
   * - 25
     - The requirements fix a starting utilization of 54% at RTL freeze,
       and the derivative starts near 63%. The floorplan check accepts
       48.6% to 59.4% and the utilization check at most 54.0% at the start,
       so both fail, and moving their target would relax a check silently.
     - medium
     - ``plan.rst`` states the derivative's own outline requirement with its
       reason. Its settings give the die bound and its starting utilization
       (65%), which both checks read when built with
       ``DERIVATIVE=compact``. The released bounds stay.
     - ``make check_floorplan`` and ``make utilization`` on the derivative's
       placed and routed layouts, each seen to fail with the derivative's
       bounds on the released layout (die 47,731 um2, start 52.2%), and
       unchanged on the released layouts
   * - 26
     - The outline would be frozen on placement and global route alone, while
       the released flow grew by about 800 um2 after placement. A miss found
       at routing would leave the area goal unmet with no step back.
     - medium
     - The outline is fixed only after a trial through the tree, hold repair
       and global route passes the flow's route gate. After three different
       floorplans that fail, the smallest die at 1.2:1 that meets every other
       target becomes the derivative, with the area goal open.
     - The trial's record (cell growth, overflow, worst setup and hold at
       the gate) in ``runs/compact.rst``, before the freeze

Faults found after release 1.4
==============================

Three faults of the RTL were found after release 1.4 and mended in release
1.5. The changed plan (Bank arbitration, Fill writer, Register port and
crossing, Restart) was then reviewed by a reviewer who had no part in it and
read only the requirements and the plan. The reviewer checked the changes
with cycle-by-cycle cases and a short model of the writer and arbiter rules.
Findings 30 to 34 are the reviewer's; their figures come from that model and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - A port of buffered 11-byte records needs a word every cycle, and the
       fetch issues at most one, so every slot lost to the fill or to
       another port's read is lost for good. Beside the fill writing the
       other rings at full rate the port replays 90 vectors in 131 to 133
       cycles, and beside seven replaying ports in 126 to 128, against 125.
       A deeper return buffer does not help.
     - high
     - A request loaded in the cycle of its port's grant continues the
       stream and wins its bank over every other read. While its port's
       skew buffer holds fewer than 8 entries it is urgent, and the fill
       never takes its pair.
     - ``incompressible`` (each port in turn beside the fill and beside
       replaying ports, at ``RETURN_DEPTH`` 8 and 10); faults
       ``urgent_read_loses`` and ``continuing_read_loses``
   * - 28
     - A restart of port 6 while its beats wait behind port 3's held beat:
       the writer counted the discarded beats, which leave the FIFO without
       a write, as written, so port 6's first new beat went to the start
       plus 2. Port 6 replays its old stream or loses its record alignment.
     - high
     - Only live beats count ahead of an offered beat.
     - ``restart_beside_hold`` at depths 8 and 10; fault
       ``restart_skip_counted``
   * - 29
     - ``hresetn`` falling asynchronously near an ``hclk`` edge can reach the
       request toggle's flop an edge before the reset flag's flop. The core
       then sees the toggle return to 0 before the flag and executes the
       held command again, for example a ``RING_START[2]`` write.
     - high
     - One flop samples ``hresetn``, and the flag and the toggle take the
       reset from it at one edge.
     - ``sre_cdc_tb`` (``late_flag_reset``, seen to fail on the RTL of
       release 1.4); fault ``hresetn_split``
   * - 30
     - With one urgent stream and a round-robin fill at full rate, the
       oldest beat meets the stream at its next pair again and again, and
       the fill falls to about 80% of full rate (70% in the case of finding
       27). Eight urgent streams at equal pointers hold every pair.
     - high
     - While an urgent read holds the oldest beat's pair, the second beat of
       another port is written alone. One stream then leaves the other
       ports' beats at full rate. Several urgent streams (the model gives
       95% with two and 45% with four), or one followed by its own port's
       beats, can hold the fill below full rate for as long as their reads
       are urgent, in the sustained class too, and ``fill_ready`` then
       drops with ``FILL_HOLD`` 0 (plan, Bank arbitration).
     - ``incompressible`` case beside the fill, which fails when
       ``fill_ready`` drops while the busy port is measured; several urgent
       streams are not run
   * - 31
     - The plan let a continuing read that lost its pair to the fill stay
       continuing, so two continuing reads could meet on one bank. A read
       can also wait more than one cycle when two beats in a row go to its
       pair.
     - medium
     - A request continues the stream only in its first cycle in R0; a held
       request is an ordinary one. The plan states the wait per cycle that
       the fill takes.
     - Assertions in the crossbar (two continuing reads on a bank, an urgent
       read that loses its bank) in every run; not in the ring model
   * - 32
     - Ports 2 and 3 share a group. Port 3's beat holds the fill for space
       with port 2's beats behind it, and port 2 alone is restarted. Port
       2's new beats cannot pass the held beat, port 2 has no vector, so
       the group never moves and the fill stream stays held.
     - high
     - No change to the RTL. The plan and the interface state that a port
       is restarted together with every port of its group that
       ``FILL_HOLD`` shows. The property is that of every release.
     - Not run
   * - 33
     - With ``hresetn`` sampled once, a pulse that is low at a single
       ``hclk`` edge inside its setup window can still be seen differently
       by the slave's flops, the toggle's flip gate and the sampling flop,
       and an access can complete without running or run without its
       response.
     - medium
     - ``hresetn`` must stay low for at least 2 ``hclk`` cycles (plan,
       interface and integration notes), so a second edge always sees it.
     - ``sre_cdc_tb`` resets of one and more cycles; the split samples of a
       single-edge pulse are not run
   * - 34
     - A restart with the port's request waiting in R0 behind continuing
       reads: the read would be granted after the 8-cycle fetch stop and
       land as the new log's first word.
     - low
     - No change to the RTL: a restart already clears the request register.
       The plan now states it.
     - The fetch unit's landing assertion and ``ahb_config`` (restart)
