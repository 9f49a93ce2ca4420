RETURN_DEPTH trial at first synthesis
=====================================

The block was synthesized and the throughput runs of the top-level
testbench were run at ``RETURN_DEPTH`` of 8, 9 and 10, to set the depth by the rule of
the specification: the depth in that range whose cell count lies nearest the
50,000-cell estimate. Every figure here comes from commit
``1a2a43b719c61477352850cc2185cb526d491f65``. For each depth the commit was
exported to a tree of its own, and only the default of ``RETURN_DEPTH`` in
``rtl/harbory_sre.sv`` was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (with 24 macros)
     - Registers
     - Area, um2 (with macros)
     - Sustained, vectors per cycle
     - Lowest skew level, entries
     - Incompressible, vectors per cycle
   * - 8
     - 61,134
     - 17,232
     - 22,182.6
     - 1.0000
     - 21
     - 0.7273
   * - 9
     - 62,269
     - 17,760
     - 22,374.8
     - 1.0000
     - 21
     - 0.7273
   * - 10
     - 62,806
     - 18,288
     - 22,556.8
     - 1.0000
     - 22
     - 0.7273

Every depth meets both throughput targets (1.0 and 8/11), and the adversarial
fill run (seed 3) passes at each, with ``fill_ready`` never low in its
one-pair or its random phase. The entries above 8 show only as one more
entry of skew-buffer margin at depth 10 in the sustained workload.

The incompressible figure comes from the run as it stood then: all eight
rings preloaded, the fill stopped, every port in one group and every ring
at the same start. With the rotated bank mapping no read then meets another
port's read or a fill write, so no fetch slot is lost at any depth. The trial
could not tell whether an entry above 8 wins back a slot lost to the fill or
to another port. It does not, because the fetch issues at most one word a
cycle at every depth: on the RTL of release 1.4 a port of 11-byte records
replays at 0.6809 vectors a cycle beside the fill writing the other rings at
full rate and at 0.7111 beside seven replaying ports, at depth 8 and at
depth 10 alike (``runs/release15.rst``).

Choice of depth
---------------

The rule picks depth 8, which stays the default. Every count is well above
the estimate, though. Without the 24 macros the standard cells number
61,110, 62,245 and 62,782, which is 11,110 (22%), 12,245 (24%) and 12,782
(26%) above 50,000. The planned size should therefore be corrected to about
61,100 standard cells after synthesis, before the scan swap, the clock tree
and repair.

The depth cannot close the gap. Each entry adds 528 registers (in each of
the eight ports, a 64-bit word and one bit of each of the two one-hot
selects) and about 190 um2, so the whole range moves the count by only 1,672
cells, and depths below 8 miss 8 vectors per 11 cycles. The count is spread
over the registers of every unit. Of the 17,232 registers at depth 8:

* the fetch units hold 4,584, of which 4,096 are return-buffer entries
* the skew buffers hold 4,032, of which 2,048 are the 4-bit hold counts of
  the 64 entries, kept in flops beside the 64-bit SRAM, and most of the rest
  are three 64-bit vector registers per port
* the decompressors hold 2,848, of which 1,536 are the 24-byte windows
* the log banks hold 2,384 in their command and read-data registers
* the bank crossbar holds 2,208
* the fill writer and the smaller units hold the other 1,176

The return buffers are the largest single group, but they hold less than a
quarter of the registers. The standard-cell area at depth 8 is 9,340.5 um2
(9,532.7 and 9,714.7 um2 at 9 and 10), already above the 8,200 um2 that the
first floorplan allowed with scan, clock tree and repair, so the outline will
come out larger than 218 x 181 um. The floorplan script derives the outline
from the synthesized area and needs no change, but the floorplan figures of
the specification must be corrected with the cell estimate.

Commands
--------

Each depth ``N`` has its own folder ``/var/cache/harbory_sre/depth/dN``::

   git archive 1a2a43b | tar -x -C /var/cache/harbory_sre/depth/dN/tree
   cd /var/cache/harbory_sre/depth/dN/tree
   sed -i '3s/RETURN_DEPTH = 8$/RETURN_DEPTH = N/' rtl/harbory_sre.sv
   make -f flow/flow.mk synth FLOW_DIR=/var/cache/harbory_sre/depth/dN/synth FLOW_THREADS=4

Four threads are the synthesis script's default, so this is the ``make synth``
recipe with only the output folder moved. The figures are the lines that it
prints from ``synth_results.txt``, at depth 8::

   cells 61134
   registers 17232
   area 22182.586

Synthesis repeated at depth 8 gave an identical netlist.

The testbench was built in the same tree by the build command of
``tb/run_bench.sh``, with its object folder moved to ``dN/bench/obj``. The runs
were ``+test=workload``, ``+test=incompressible`` and
``+test=adversarial_fill +seed=3``, each with ``+period_ns=0.889`` and the
120 s limit, and were judged as the bench script judges them. Lines at
depth 8::

   FIGURE sustained_vectors_per_cycle 1.0000
   FIGURE sustained_min_skew_entries 21
   FIGURE incompressible_vectors_per_cycle 0.7273
   INFO one-pair fill: fill_ready low in 0 cycles
   INFO random fill: fill_ready low in 0 cycles

Estimates and what was not checked
----------------------------------

* The areas count the macros at their Liberty area, 687.971 um2 per log bank
  and 229.324 um2 per skew buffer (12,842.1 um2 in all). Their LEF outlines,
  which the floorplan uses, take 13,108.5 um2.
* The macro timing views have a single typical corner (0.7 V, 25 C).
  Synthesis times the SRAM paths with them beside the SS cell libraries, so
  the gates on those paths are sized against typical macro timing. Their
  share of the count was not measured. It is taken to be small against a gap
  of 11,000 cells, but the cell counts and standard-cell areas are estimates
  in this respect.
* The throughput figures are cycle counts from the behavioural SRAM models of
  the testbench and do not depend on a corner.
* Only three of the twelve testbench runs were made at each depth. No scan
  swap, layout, timing analysis or equivalence proof was run at depth 9 or 10.
* The worst slack that synthesis estimates before repair (-170, -361 and
  -212 ps at 8, 9 and 10) rests on ideal clocks and the typical macro views,
  and played no part in the choice.
