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
       sustained rate and gives the activity for power
   * - ``incompressible``
     - 11-byte records on all ports with the fill idle, twice, the second
       time after a full drain without a restart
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
* ``make scan_shift``: a pattern shifted through all eight chains of the
  stitched netlist; it fails on a netlist with one chain cut.
* ``make equivalence``: the placed netlist proved equal to the RTL with scan held
  off. The final netlist of the second sign-off layout was proved the same way.

Known weaknesses
================

* Two drawn mutants survive the bench. One sticks the condition of one
  iteration of the decompressor's room test at 1, in port 2 only. A directed
  case with short records from a full skew buffer was added for it and
  catches the same change on every port, but not the drawn one, which we take
  to hit an iteration below 17 bytes, where the room test does not matter.
  This was reasoned, not proved. The other makes the core side capture its
  read response in idle cycles rather than in the execute cycle. A status
  read then returns a value from a later cycle of the same access, which the
  interface specification allows, so no test at the pins can tell.
* The top-level bench drives no core reset shorter than the specification's
  least width of 4 core cycles. Shorter pulses are covered in the unit bench
  of the register port only.
* The sign-off's gate simulation starts from random states, which the bench
  tolerates. The fetch unit's latency assertion fires on a start of all ones
  in our own runs, before the first reset, because the reset synchronizer
  has not yet acted.
