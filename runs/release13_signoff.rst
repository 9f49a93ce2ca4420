Sign-off runs of release 1.3
============================

The ECO 2 layouts were first built in the working build, whose released and
ECO 1 layouts are those of release 1.2, and then in a clean clone of commit
``742a6b4`` with ``build/`` empty: ``make eco2`` and ``make eco2
GRADE=g1250``, side by side at four threads each. The flow repeated
exactly in both. The clean clone's layouts came out as ``eco.def``
``5aaab2f43bf4`` and ``3f5246e16ecd``, ``eco1.def`` ``16a43b735414`` and
``95ef708c84dd``, and ``eco2.def`` ``a60ba6f176c2`` (1.125 GHz) and
``12a869620df7`` (1.25 GHz), the layouts whose views are under
``views/eco2/`` and ``views/g1250/eco2/``.

The ECO 2 configurations were recorded in the working build, one after the
other, by ``make signoff SIGNOFF_LEVELS=eco2 SIGNOFF_ARGS=--record`` and the
same with ``GRADE=g1250``: the ECO 2 stage (found up to date), its own
checks, the benches, the equivalence proof, the masks and the picture, the
views and their checks, the abstract comparison, then the sign-off command.
A check whose inputs were those of an earlier pass in the same build showed
that pass instead of running again. Each heading names the commit at which
its run started; the figures landed in the next commit.

1.125 GHz ECO 2 (``harbory_sre_eco2``), recorded at ``9c79423``
----------------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 8 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    6 of 6 items passed, 345 s
  PASS  frozen       6 of 6 items passed, 426 s
  PASS  bench        16 of 16 items passed, 426 s
  PASS  equiv        6 of 6 items passed, 432 s
  PASS  coverage     3 of 3 items passed, 436 s
  PASS  rtl          6 of 6 items passed, 517 s
  PASS  slack        36 of 36 items passed, 550 s
  PASS  lvs          7 of 7 items passed, 584 s
  PASS  power        4 of 4 items passed, 1568 s
  PASS  ir           2 of 2 items passed, 1851 s
  PASS  gatesim      24 of 24 items passed, 1878 s
  PASS  drc          3 of 3 items passed, 2329 s
  PASS  mutants      2 of 2 items passed, 2378 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       2 of 2 items passed, 178 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre_eco2: 31 passed; not applicable: antenna, levels, record

Frozen figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 53; ports, pins, pin order, outline,
clock tree and base layers with 0 changes. Worst setup +61.441 ps (SS),
hold +13.925 ps (FF), power 76.07 mW, drop 1.06% (``VDD``) and 1.15%
(``VSS``). The neighbour-flag fault was caught by the released run
``ring_format`` (``RING_STATUS[0] 0002f8be, format error flag 0, expected
1``), the clear-wins fault by the decompressor's unit bench.

The first attempt of this run failed ``lock``: ``tb/verif.mk``, which is
one of the locked files, had been changed to key the scan shift and the
four-state check on their inputs. The locked file was restored, the two
checks are keyed from ``flow/checks.mk`` (commit ``9c79423``), and the run
was started again.

1.25 GHz ECO 2 (``harbory_sre_g1250_eco2``), recorded at ``8e4d708``
--------------------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  N/A   antenna      the kit has no antenna rules
  PASS  frozen       6 of 6 items passed, 447 s
  PASS  rtl          6 of 6 items passed, 495 s
  PASS  equiv        6 of 6 items passed, 497 s
  PASS  slack        36 of 36 items passed, 543 s
  PASS  bench        16 of 16 items passed, 583 s
  PASS  lvs          7 of 7 items passed, 639 s
  PASS  coverage     3 of 3 items passed, 685 s
  PASS  power        4 of 4 items passed, 1300 s
  PASS  clocks       16 of 16 items passed, 1405 s
  PASS  gatesim      24 of 24 items passed, 1594 s
  PASS  ir           2 of 2 items passed, 1707 s
  PASS  drc          3 of 3 items passed, 1967 s
  PASS  mutants      2 of 2 items passed, 2022 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       2 of 2 items passed, 145 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harbory_sre_g1250_eco2: 31 passed; not applicable: antenna, levels, record

Frozen figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 56; ports, pins, pin order, outline,
clock tree and base layers with 0 changes. Period 0.8 ns, worst setup
+31.210 ps (SS), hold +14.349 ps (FF), power 80.44 mW, drop 0.84% (``VDD``)
and 1.23% (``VSS``). Both faults were caught as at 1.125 GHz.

Release bars on ``52a8cf5``
---------------------------

The clean clone of ``742a6b4`` was brought to the release commit and ran
``make signoff SIGNOFF_LEVELS=eco2 SIGNOFF_ARGS=--release``, then the same
with ``GRADE=g1250``. The layouts were found up to date. The project's own
layout checks and the views, whose inputs were those of their passes in the
same clone before the pull, showed those passes; the scan shift, the
four-state check, the benches and unit benches ran again because their
make files had changed, and the equivalence proof and the abstract
comparison ran for the first time in that clone. Every one passed, and each
sign-off run held its figures to the records above.

1.125 GHz ECO 2::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  PASS  frozen       6 of 6 items passed, 420 s
  PASS  slack        36 of 36 items passed, 450 s
  PASS  ir           2 of 2 items passed, 2040 s
  PASS  drc          3 of 3 items passed, 2112 s
  PASS  mutants      2 of 2 items passed, 2154 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       2 of 2 items passed, 166 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_eco2: 32 passed; not applicable: antenna, levels

1.25 GHz ECO 2::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      7 of 7 items passed, 8 s
  PASS  frozen       6 of 6 items passed, 441 s
  PASS  slack        36 of 36 items passed, 543 s
  PASS  ir           2 of 2 items passed, 2045 s
  PASS  drc          3 of 3 items passed, 2229 s
  PASS  mutants      2 of 2 items passed, 2263 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       2 of 2 items passed, 186 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS harbory_sre_g1250_eco2: 32 passed; not applicable: antenna, levels
