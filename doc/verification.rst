============
Verification
============

The top-level testbench (``tb/harbory_sre_tb.sv``) was written from the
specification and the interface specification, with a reference model of
record decoding, ring addressing and group release (``tb/sre_ref_model.sv``)
as its scoreboard. Every run checks each replayed vector against the model,
the alignment of every group, the ready latency of 3, that no fill beat is
lost or repeated, and every AHB response. The throughput and latency runs
fail on their own when a figure misses its target.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - the sustained class on all ports, round-robin DMA at full rate from
       equal ring starts, heavy delta-1 bursts followed by waits; prints the
       sustained rate and gives the activity for power, and checks that every
       ``RING_STATUS`` poll counts no fill beat sent in the last 3 ``hclk``
       periods of its read
   * - ``incompressible``
     - 11-byte records on all ports with the fill idle, twice, the second
       time after a full drain without a restart; in the patched copy also
       each port beside the fill and beside replaying ports (Release 1.5)
   * - ``latency``
     - the idle fill-to-replay latency of every bank, measured at the pins
   * - ``adversarial_fill``
     - beats that collide with the reads on one bank pair, and a random order
   * - ``starved_port``
     - one port held at a single vector in a full, ready group
   * - ``fill_hold``
     - a delta-65535 port holding the fill in its own group and in the
       others', and a long delta beside a dense port in need order
   * - ``ring_format``
     - ring full, empty and wrap, delta 0 and 65535, masks 0x00 and 0xFF,
       records across three words and the wrap, hold-count corners, and
       short records from a full skew buffer
   * - ``ahb_config``
     - AHB-Lite corners, the configuration rules and a restart
   * - ``core_reset`` (odd and even)
     - a core reset of 4 core cycles between two ``hclk`` edges in
       mid-traffic, after an odd and an even number of core-side writes, with
       an access in the first ``hclk`` cycle after it
   * - ``fabric_reset``
     - fabric resets with both toggles at 1, one after a restart whose ring
       then filled, each with an access in the first cycle after it
   * - ``groups``
     - three groups started and stopped at random while they replay

Each unit also has a bench of its own under ``tb/unit``, which reaches cases
that the top level cannot drive, such as core reset pulses of 3 ns (below the
specification's least width) and every phase of a core reset against an AHB
access.

Other checks
============

* ``make model``: the ring and release models, and four variants that must
  each fail their check (``plan.rst``, Protocol models).
* ``make xcheck``: a four-state simulation in which no control output is
  unknown after either reset; it fails when the core reset is skipped.
  ``make src_xcheck`` runs it on the patched copy.
* ``make scan_shift``: a pattern shifted through all eight chains of the
  stitched netlist; it fails on a netlist with one chain cut.
* ``make equivalence``: the placed netlist proved equal to the level's
  patched RTL with scan held off, and ``make layout_equivalence`` the
  signed-off netlist.

Speed grades
============

Both grades run the same RTL and the same bench, so the bench, its coverage
and the mutants judge one design. The 1.25 GHz grade has its own netlist,
synthesized at 800 ps. Its sign-off run repeats the twelve bench runs on the
RTL and in gate simulation on its own synthesized and final netlists, and
proves its final netlist equal to its synthesized one and to the RTL.
``make equivalence GRADE=g1250`` proves its placed netlist equal to the RTL,
in CI too. The bench runs at the 889 ps period that ``design.json`` gives,
in both grades. Its checks count cycles, so the period does not change what
it judges, and the power workload of the fast grade runs at 800 ps.

Functional ECO 1
================

The ECO's bench, coverage and mutants run on the patched copy that make
writes into ``build/eco1/src`` (``build/g1250/eco1/src``) from
``eco/format_error_w1c.patch``. Every run of the released bench is kept, and
only the expectations that the change moves were changed:

.. list-table::
   :header-rows: 1

   * - File and place
     - Change
     - Reason
   * - ``sre_ref_model.sv``, ``ID_VALUE``
     - 0x5352_0100 to 0x5352_0102
     - the ID of release 1.2
   * - ``sre_ref_model.sv``, ``read_only()`` and ``access()``
     - ``FORMAT_ERROR`` left out of the read-only registers, a write always
       applied
     - a write is applied with OKAY, also while the group runs
   * - ``sre_ref_model.sv``, port model
     - the flag's one exact value becomes two bounds, must be set and may be
       set, with the count of clears completed before each record's first
       byte
     - the order of a clear and a record in the ring or skew buffer is free
   * - ``harbory_sre_tb.sv``, write hooks
     - a write of ``FORMAT_ERROR`` opens and closes a clear in the model for
       each bit written as 1
     - the model must know which records the clear can reach
   * - ``harbory_sre_tb.sv``, ``expect_format_error``
     - checks the must bound taken before the read and the may bound taken
       after it
     - the same result as before where no clear is written (``ring_format``)
   * - ``ahb_config`` run
     - the line that writes 0xFF to ``FORMAT_ERROR`` is unchanged; its
       expected response moves from ERROR to OKAY through the model
     - the register is write-one-to-clear
   * - ``unit/sre_regs_tb.sv``
     - ``BLOCK_ID`` 0x5352_0102, a ``FORMAT_ERROR`` write answers OKAY, and
       the new output ``format_error_clear`` is checked every cycle (equal to
       ``cmd_wdata[7:0]`` in the execute cycle of the write, else zero)
     - the unit's new output and response
   * - ``unit/sre_decompressor_tb.sv``
     - the new input is driven, and the flag's check at each entry stops
       once a clear was driven, until the next restart or reset
     - the flag can now fall without a restart

New runs cover the rows of the function table in doc/interface.rst at the
ports:

* ``+test=format_clear +seed=31``: the ID; flags set by delta-0 records; a
  write of bits 31:8 alone changes nothing; clears of 0x81 and 0x14 with
  random upper bits clear exactly those ports with OKAY; a clear and a read
  back to back; a clear of a clear flag; a restart clears only its own port;
  delta-0 records sent after the clear's OKAY set their flags again; a core
  reset clears every flag, and a clear written during it gets ERROR.
* ``+test=format_clear_running +seed=37``: two groups run with lanes ready
  90% of the time; a clear while they run clears the records replayed
  before the write, and the vectors replayed meanwhile are checked; beats
  sent after the OKAY set their flags again; ten random clears with delta-0
  records in flight, whose open bits the model accepts either way.
* The decompressor's unit bench (``make eco1_unit``) drives the clear in the
  parse cycle of a delta-0 record (the flag stays set), held up to it, in a
  later cycle (the flag falls), with no flag set, and in the cycle of a
  restart, and checks that a restart in the parse cycle wins over the set.
  On RTL in which the clear wins over the set it fails (``clear in the parse
  cycle: format_error 0 at offset 3, expected 1``); the ECO configurations
  plant that change as their fault ``clear_wins``.

The sign-off command takes at most twelve bench runs, which the released
bench fills. The two new runs are therefore given to it as an extra bench,
which counts for coverage and mutants but not at a release, and
``make eco1_bench`` runs all fourteen, which ``make signoff`` and CI require.
On the released RTL every run of the patched bench fails, because each
checks the ID at power-up. With only the ID changed, ``ahb_config`` and the
two new runs fail.

Metal-only ECO 2
================

The bench, coverage and mutants of release 1.3 run on a copy with both
patches, ``eco/format_error_w1c.patch`` and then ``eco/ring_status_flag.patch``.
Every run of the release 1.2 bench is kept, and only the expectations that the
change moves were changed:

.. list-table::
   :header-rows: 1

   * - File and place
     - Change
     - Reason
   * - ``sre_ref_model.sv``, ``ID_VALUE``
     - 0x5352_0102 to 0x5352_0103
     - the ID of release 1.3
   * - ``harbory_sre_tb.sv``, ``ahb_checked``
     - bit 27 of every ``RING_STATUS[p]`` read with OKAY is held to port p's
       must bit, taken before the batch and dropped by a clear of that port
       earlier in it, and to its may bit, taken after the read; bits 31:28
       must read 0
     - the bit is port p's ``FORMAT_ERROR`` flag, which the model bounds in
       the same way for a ``FORMAT_ERROR`` read
   * - ``harbory_sre_tb.sv``, ``check_drained``
     - the drained status holds bits 31:28 at 0 instead of 31:27
     - a drained port keeps its flag, as in ``ring_format`` and
       ``format_clear``
   * - ``format_clear`` run
     - its ID check reads 0x5352_0103
     - the ID of release 1.3
   * - ``unit/sre_regs_tb.sv``
     - ``BLOCK_ID`` 0x5352_0103, and every ``RING_STATUS`` read expects bit 27
       from the port's ``format_error`` input
     - the unit's new read data

Reads that compare a whole ``RING_STATUS`` word while the port's flag is clear
by function (after a reset, or with no delta-0 record sent) are unchanged.

New runs:

* ``+test=ring_status_flag +seed=41``: each port in its own group. For each
  port in turn, records without delta 0, then a delta-0 record, then a clear
  of its bit with random upper bits. After each step the eight
  ``RING_STATUS`` words are read and compared whole, so only that port's bit
  27 may be set.
* ``+test=ring_status_ports +seed=43``: all ports in one group. A random
  pattern of flags, neither all clear nor all set, a clear of a random set of
  ports, more flags from records sent after the clear's OKAY, then 0x55 and
  0xAA. Each pattern is read port by port, in rising and falling order, and
  ``FORMAT_ERROR`` is held to the same pattern.
* ``+test=ring_status_in_flight +seed=47``: the group is stopped while the
  rings fill, so an even port's delta-0 record sits in its skew buffer and an
  odd port's waits in the ring behind a full skew buffer; the run checks both
  from ``RING_STATUS``. A clear and a read of the port's ``RING_STATUS`` then
  run back to back for each port, and the group replays. These reads are
  judged by the must and may bits, and the run prints each port's flag before
  the clear, after it and after the replay. On the patched RTL the even ports
  read 1, 0, 0 and the odd ports 0, 0, 1, so both orders of parse and clear
  occur. A clear behind every record and records sent after its OKAY end the
  run with exact values.

``tests/cases/ring_status_neighbour.patch`` is the fault for these runs. It
makes bit 27 of ``RING_STATUS[p]`` show port p+1's flag, and port 7 show
port 0's. The patched bench passes all seventeen runs without it and fails
five with it:

.. list-table::
   :header-rows: 1

   * - Run
     - Both patches
     - With the fault
   * - ``ring_format``
     - pass
     - fail, 2 errors
   * - ``format_clear``
     - pass
     - fail, 6 errors
   * - ``ring_status_flag``
     - pass
     - fail, stopped after 20 errors
   * - ``ring_status_ports``
     - pass
     - fail, stopped after 20 errors
   * - ``ring_status_in_flight``
     - pass
     - fail, 12 errors
   * - the other twelve
     - pass
     - pass

The first error of ``ring_status_flag`` is the drain after port 0's delta-0
record (``RING_STATUS[0] 00018060, format error flag 0, expected 1``). The
register port's unit bench also fails on the fault, at its first
``RING_STATUS`` read whose neighbour holds a different flag.

On the release 1.2 RTL every run of this bench fails, because each checks the
ID at power-up.

No run at the ports can show that bit 27 comes from the same core cycle as
the pointers, because the bench knows the parse of a delta-0 record only to
within the skew buffer's lead. A flag taken one cycle late would pass.

Compact derivative
==================

The compact derivative is built from the same patched copy as the grades,
so its configuration (``signoff/harbory_sre_compact.toml``) runs the same
bench, extra runs, coverage, mutants and faults on its own copy. Its netlist
is its own, so it is proved equal to the patched RTL twice: the placed
netlist in CI (``make equivalence DERIVATIVE=compact``) and the signed-off
one in ``make signoff`` (``make layout_equivalence DERIVATIVE=compact``), as
for both grades. The scan shift runs through its eight chains on the
signed-off netlist and the four-state check on its RTL, each in
``build/compact/verif``.

Release 1.5
===========

Every level is now built from one copy with the three patches of ``eco/``
(``make src``), and each level's configuration runs the bench, coverage,
mutants and faults on that copy. The third patch adds these runs:

* ``incompressible`` keeps its two rounds with every ring preloaded and the
  fill stopped, and adds two cases with each port in turn as the busy port
  of 11-byte records: beside the fill writing the other seven rings at full
  rate, and beside seven ports replaying sparse logs. The rate is taken over
  the busy port's vectors 300 to 396, after its skew buffer has run dry, and
  the figure is the least over all rounds and cases. The case beside the
  fill also fails when ``fill_ready`` drops while the busy port is measured,
  so a mend cannot pass by holding the fill.
* ``restart_beside_hold``: port 6 restarted while its beats wait behind
  port 3's held beat, then two new beats; every vector of both ports and
  ``RING_STATUS[6]`` before port 6's group starts.
* A second pass of ``tb/run_bench.sh`` builds the copy with
  ``RETURN_DEPTH`` 10 and runs ``incompressible`` and
  ``restart_beside_hold`` on it, since the sign-off bench cannot override a
  parameter. ``make src_bench`` runs both passes, in CI too.
* ``sre_cdc_tb``, a unit bench of the crossing: a write executed once, a
  fabric reset in which the request toggle's flop takes the reset one edge
  before the flag's (the flag is forced to its old value over the first low
  edge), the same reset at one edge and a reset of one cycle, each at eight
  phases against ``core_clk``, and a command in the first cycles after the
  reset.

Each new run fails on the RTL of release 1.4, and each of the four fault
patches (``restart_skip_counted``, ``urgent_read_loses``,
``continuing_read_loses``, ``hresetn_split``) is caught by the sign-off's
``faults`` check (``runs/release15.rst``). The crossbar asserts in every run
that no two continuing reads meet on a bank and that an urgent read never
loses its bank.

The sign-off bench takes twelve runs, so ``restart_beside_hold`` and the
directed runs of the earlier patches run as extra bench runs, which count
for coverage and mutants, and in ``make src_bench``.

Mutants
=======

Two control mutants of the sign-off draw survived the bench. The first made
the core side of the register port capture its read data in every idle cycle
instead of the execute cycle, so a status read returned the value of the
cycle before the slave took it. The interface specification now bounds the
age of a status value, and the ``workload`` run checks every ``RING_STATUS``
poll against that bound. On commit 3cb389b the run fails on the mutant from
its first polls (20 errors, the first at core cycle 1167) and passes on the
RTL.

The second (mutant 101) holds the decompressor's room test at 1 after the
loop iteration for a count of 7, in port 2 only. The test then changes only
at window counts of 0 to 2, where the room test is not used, and of 25 to
31, which the window never reaches after a reset, so no run at the pins can
catch it.

The equivalence checker could not decide it. ``make mutant_equivalence``
synthesizes the mutated decompressor, which synthesis proves against the
mutated text, and compares it with the RTL at the unit's ports, with all
inputs free and the count bound of 24 given as a hint. On commit 3cb389b it
ended without an answer after 11 minutes (exit 2). The step of the proof
holds under the bound, but the checker does not show that every power-up
enters the bound through the reset, because a mutant that powers up with a
count above 24 can load other bytes into the window during the reset. The
same job with the test held from iteration 20 on (``MUTANT_ITERATION=20``),
where the change is real, finds the difference in 13 seconds (exit 1).

An open tool therefore stands in. ``make mutant_proof`` copies the
decompressor from ``rtl/``, makes the mutated copy from it and proves the
two equal with SymbiYosys 0.68 (engine ``abc pdr``, one thread), using the
miter and the clock-gate model in ``tests/cases/mutant_101``. The proof rests
on these assumptions:

* Both copies power up in the same state, which is otherwise free. Their
  clock-gate latches power up closed.
* The reset is held over the first two rising clock edges.
* The clock-gate cell is modelled as a latch that is transparent while the
  clock is low.
* The decompressor is taken alone, and after the reset every input is free
  (clock, scan enable, reset and restart included).

Every output of the two copies is then equal from the second reset edge on.
On commit 327166a the proof passed in 1323 s (22 minutes). With the test held
from iteration 20 on (``make mutant_proof MUTANT_ITERATION=20``) it failed
after 168 s, with a trace in which ``rb_pop`` differs. The proof runs outside
CI because of its length.

Known weaknesses
================

* One control mutant of the sign-off draw survives the bench. The
  equivalence checker cannot decide it (exit 2), so it is proved inert with
  an open tool instead, for the decompressor alone, from equal power-up
  states of both copies and with a latch model of the clock gate (see
  Mutants). That proof is not part of CI.
* The top-level bench drives no core reset shorter than the specification's
  least width of 4 core cycles. Shorter pulses are covered in the unit bench
  of the register port only.
* Several urgent streams at once are not run, nor the restart of one port
  of a group whose other port holds the fill (a software rule of the
  specification), nor a single-edge ``hresetn`` pulse sampled differently by
  the flops that take it.
* The zero-delay unit bench of the crossing models a late flop by a force;
  metastability itself is not simulated.
* The sign-off's gate simulation starts from random states, which the bench
  tolerates. The fetch unit's latency assertion fires on a start of all ones
  in the project's own runs, before the first reset, because the reset synchronizer
  has not yet acted.
