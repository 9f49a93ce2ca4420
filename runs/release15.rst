Release 1.5: mends and new layouts
==================================

Three faults of the RTL of release 1.4 were mended by
``eco/restart_fetch_hresetn.patch``, applied after the two ECO patches, and
every level that carries the function was laid out again from that copy:
``harbory_sre`` and ``harbory_sre_g1250`` on the frozen die, and
``harbory_sre_compact`` in its own. The spare stage now runs in all three.
This record gives the bench figures before and after, the runs of the
layouts, and what failed on the way.

Bench before and after
----------------------

The new runs were first run on the RTL of release 1.4 (the doubly patched
copy), where each fails, and then on the mended copy, at ``RETURN_DEPTH`` 8
and, by the second pass of ``tb/run_bench.sh``, at 10. The incompressible
rate is taken over the busy port's vectors 300 to 396 (twelve groups of
eight, 132 cycles at 8/11), after its skew buffer has run dry.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 RTL, depth 8 and 10
     - Release 1.5 RTL, depth 8 and 10
   * - ``incompressible``, each port beside the fill writing the other
       rings at full rate
     - 141 cycles on every port, 0.6809
     - 132 cycles on every port, 0.7273, with 132 fill beats in the window
   * - ``incompressible``, each port beside seven replaying ports
     - 0.7111 (port 0, 135 cycles) to 0.7273
     - 0.7273 on every port
   * - ``incompressible``, all rings preloaded, fill stopped (as before)
     - 0.7273
     - 0.7273
   * - ``restart_beside_hold``
     - fails: ``RING_STATUS[6]`` reads 0x0400D034 (64 entries), vector 1 is
       0x0 where 0x80 is due
     - passes: ``RING_STATUS[6]`` reads 0x0080D034 (8 entries), every vector
       as the model gives
   * - ``sre_cdc_tb``, ``late_flag_reset``
     - the held ``RING_START[2]`` write runs again in 10 of 10 phases
     - no command runs during or after the reset
   * - ``workload``
     - 1.0000, least skew level 21 entries
     - 1.0000, least skew level 21 entries

Two earlier forms of the fetch mend failed these runs and were not taken:

* Continuing reads winning over the fill's priority as well. The sustained
  workload kept 1.0000, but ``fill_ready`` was low in 384 cycles after START
  and the least skew level fell from 21 to 5 entries, which is case 3 of the
  second review again.
* Urgent reads (skew buffer below 8 entries) winning over the fill, without
  the passing beat. The busy port held 8/11, but in the case beside the fill
  ``fill_ready`` was low for 38 of the 132 cycles with the busy port at 0, 1,
  6 or 7, and for 6 with it at 2 to 5. The design review found the same
  cause (finding 30 of ``doc/design_review.rst``). The passing beat brought
  the fill back to 132 beats in the 132 cycles.

The crossing's unit bench also showed that ``fab_busy`` had to cover the
cycle of the new sampling flop: a command issued in the first cycle after a
one-cycle reset was lost and its access hung. Each of the four fault patches
in ``tests/cases`` puts one cause back and is caught, three by the top-level
bench (0.6809, 0.7111 and the restart run) and one by ``sre_cdc_tb``.

Layouts
-------

The three levels ran side by side with four threads each. Slack is the
layout tool's figure after the ECO stage, on extracted parasitics, setup at
SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - ``harbory_sre``
     - ``harbory_sre_g1250``
     - ``harbory_sre_compact``
     - Outcome
   * - A: first mends, without the passing beat
     - +38.9, +15.0
     - +48.2, +13.9
     - +25.0, +12.4
     - superseded by the RTL change
   * - B: final RTL
     - +51.6, +14.9
     - +20.5, +13.3
     - +33.2, +14.2
     - sign-off of ``harbory_sre`` failed ``electrical`` and ``faults``
   * - C: port nets held after the port buffers
     - +44.2, +14.9
     - +45.8, +14.1
     - +29.4, +15.6
     - signed off (below)

Every run routed with 0 violations and no global-route overflow.
Synthesis counted 61,620 cells at 889 ps for run A and 62,752 for runs B
and C (63,386 at 800 ps), against 61,150 in release 1.3. The 1,132 cells
between A and B include the passing beat's copy path in the fill FIFO, a
128-bit multiplexer in front of each of its four entries.

The first whole sign-off of layout B failed two checks:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: hwdata[19], hwdata[23]
   FAIL  faults       5 of 6 items passed
           fail restart_skip_counted: no item of bench went from pass to fail

Setup repair at placement had put a buffer on ``hwdata[19]`` and
``hwdata[23]``, and setup repair in the tree stage moved the AO32 loads of
the scratch register's write multiplexer from that buffer onto the port net.
The tree stage now holds every signal port net but the two clocks after
``buffer_ports``. A first try also held ``VDD`` and ``VSS``, and the finish
stage stopped on 230,208 unconnected supply pins. The routing stage did not
run again on that try, because the tree stage's DEF was the same and the
stages are keyed on the DEF, although the database differed; its stamp was
removed by hand. With layout C, ``signoff run --only slack,electrical``
passed on all three levels. The fault judged with ``fails = "bench"`` runs
only the twelve runs of ``design.json``, and ``restart_beside_hold`` is an
extra run, so that fault now runs the copy's own bench script.

Sign-off
--------

The three levels were recorded by ``make signoff SIGNOFF_ARGS=--record`` on
layout C, at commits ``4256fd6`` (1.125 GHz), ``fbe0142`` (1.25 GHz) and
``1612a5c`` (compact), which differ only in documents, pictures and the
other levels' views. Each took about 30 minutes with ``-j 8``, and the CI run
of commit ``6129acd`` ran beside the first.

::

   SIGNOFF PASS harbory_sre: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS harbory_sre_g1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS harbory_sre_compact: 30 passed; not applicable: frozen, antenna, levels, record
   faults | urgent_read_loses | caught by bench:run/test=incompressible: ... 0.6809 vectors per cycle
   faults | continuing_read_loses | caught by bench:run/test=incompressible: ... 0.7111 vectors per cycle
   faults | restart_skip_counted | the command exited with 1 and printed 'BENCH FAIL'
   faults | hresetn_split | the command exited with 1 and printed 'UNIT FAIL sre_cdc_tb'

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1.125 GHz ECO 2, 1.25 GHz ECO 2, compact)
     - ``harbory_sre``
     - ``harbory_sre_g1250``
     - ``harbory_sre_compact``
   * - Setup slack, SS
     - +61.4, +31.2, +42.2 ps
     - +51.7 ps
     - +46.6 ps
     - +38.9 ps
   * - Hold slack, FF
     - +13.9, +14.3, +14.3 ps
     - +15.1 ps
     - +13.4 ps
     - +15.2 ps
   * - Clock insertion, largest at SS; skew at SS
     - 336.7, 335.7, 344.7 ps; 55.7, 60.6, 76.8 ps
     - 337.9 ps; 63.4 ps
     - 340.2 ps; 54.8 ps
     - 310.1 ps; 57.3 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 1.06/1.15%, 0.84/1.23%, 0.83/1.50%
     - 0.81%, 1.13%
     - 0.90%, 1.22%
     - 0.97%, 1.48%
   * - Power (estimate)
     - 76.1, 80.4, 76.0 mW
     - 76.2 mW
     - 80.5 mW
     - 75.7 mW
   * - Coverage, lines and branches; mutants, all and control
     - 99.6%, 98.6%; 100%, 95%
     - 99.7%, 98.7%; 100%, 95%
     - 99.7%, 98.7%; 100%, 95%
     - 99.7%, 98.7%; 100%, 95%

The release 1.4 column gives the recorded figures of the products of release
1.4: each grade's ECO 2 layout and the compact derivative. The 1.125 GHz
grade loses 9.7 ps of setup at SS, and its worst path at SS runs within port
3's decompressor; the fast grade gains 15.4 ps. The tree of the compact derivative is 34.6 ps shorter at
its latest sink than in release 1.4, and its skew 19.5 ps smaller.

Not run or not covered
----------------------

* Several urgent streams at once are not run; the review's model gives the
  fill about 95% of full rate with two and 45% with four (estimates).
* The restart of one port of a group whose other port holds the fill
  (review finding 32) is stated as a software rule and not run.
* A single-edge ``hresetn`` pulse seen differently by the slave, the flip
  gate and the sampling flop is not simulated; the plan requires 2 cycles.
* The ring model of ``make model`` was not extended to continuing and urgent
  reads; the crossbar's assertions check them in every run.
* The release bars were run for ``harbory_sre`` only (below).

Clean clone
-----------

A clean clone of commit ``a17b5ff`` with ``build/`` empty rebuilt the three
layouts to ``62ae44b2521d``, ``af5320f97933`` and ``41fc242b7005``, the
hashes of the recorded runs, and ran ``make signoff SIGNOFF_ARGS=--release``
for the 1.125 GHz grade:

::

   SIGNOFF PASS harbory_sre: 31 passed; not applicable: frozen, antenna, levels

Every own check of that make run passed. The two other levels were not run
with the release bars.
