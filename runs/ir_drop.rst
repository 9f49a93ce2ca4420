Static IR drop
==============

The specification feeds the M9 mesh at the chip's bump sites over the block,
one VDD and one VSS bump per 50 x 50 um, staggered. ``scripts/bump_sources.py``
writes those feed points into ``signoff/bumps.toml`` from the routed DEF: VDD
bumps a quarter pitch into each cell and VSS bumps three quarters in, each
feeding the straps of its rail under a 16 um pad. Power and drop are
estimates, since the SRAMs count only the 1.5 mW and 1.0 mW of the
specification.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - Power
     - VDD drop
     - VSS drop
   * - first whole sign-off run
     - along every M9 strap (11 per rail)
     - 154 mW
     - 4.56% (31.9 mV)
     - 4.43% (31.0 mV)
   * - power and IR only, same layout
     - 60 points at the bump sites
     - 154 mW
     - 7.41% (51.9 mV)
     - 11.59% (81.1 mV)
   * - power and IR only, denser mesh
     - 96 and 72 points at the bump sites
     - 154 mW
     - 2.24% (15.7 mV)
     - 3.13% (21.9 mV)
   * - power and IR only, gated SRAM clocks
     - 96 and 72 points at the bump sites
     - 76 mW
     - 0.84% (5.9 mV)
     - 1.18% (8.3 mV)
   * - closing sign-off run (ICGx8DC gates, ECO layout)
     - 96 and 72 points at the bump sites
     - 76.0 mW
     - 1.06% (7.4 mV)
     - 1.15% (8.0 mV)

The worst point is the supply pin of ``g_port[7].u_skew_buffer.u_sram`` at
the south-east corner. The drop map of the VSS run, as the largest drop in
each 40 um square from south (bottom row) to north, in mV:

.. code-block:: text

   22.5  23.4  22.9  18.6  18.3  19.1
   22.0  25.9  23.6  18.8  19.3  17.1
   20.7  24.4  22.9  16.8  17.6  17.4
   33.1  35.5  32.6  30.9  32.7  33.4
   54.2  63.9  62.9  63.4  61.6  81.1

The average drop is 24 mV (3.5%) with bumps over the whole block, so the grid
is too resistive for this power everywhere, not only at the corner. The south
band, which holds the skew buffers, the output registers and the densest
port logic, lies below the first row of VSS bumps (37.5 um) and is fed from
one side only.

The power is twice the first plan's estimate of about 75 mA, because the
workload keeps every port replaying at one vector a cycle and the clock tree
runs at 1.125 GHz over about 17,000 flops.

Denser mesh
-----------

The M8 and M9 straps were 1.6 um wide at a 21.6 um pitch per rail, and the M7
straps 0.544 um at 21.6 um. The technology allows at most 2.0 um on M8 and
M9, so the mesh grew by pitch: 2.0 um straps at 10.8 um on M8 and M9 give 2.5
times the metal, and M7 at 10.8 um halves the way down to M6. The layout
routed with no violation, setup at SS fell from +56.8 to +45.3 ps and hold at
FF from +10.6 to +6.9 ps. The worst VSS drop moved from the corner to
``g_port[5].u_skew_buffer.u_sram`` (172.66, 16.08) and is 0.13 points over
the limit. VDD passes.

Of the 154 mW, 132 mW is the SRAMs': the kit's typical-only Liberty gives
each SRAM about 4 mW of its own, and the sign-off adds the specification's
1.5 and 1.0 mW on top. The drop therefore rests on SRAM power that is an
estimate, and likely high. The miss stays in ``signoff/pending`` with this
figure. The next layout can add M5 and M6 metal in the south band, where the
VSS current of the skew buffers and the port logic has the longest way to a
bump.

Third whole sign-off run
------------------------

The layout with the denser mesh went through the whole sign-off run and ended
in SIGNOFF OPEN, like the second: 27 checks passed in both modes at SS, TT
and FF, and only the IR drop failed, with the figures of the table above::

  OPEN  ir           1 of 2 items passed
          fail drop/VSS: 3.1307 % (at most 3), 21.9 mV at g_port[5].u_skew_buffer.u_sram (172.66, 16.08)
  SIGNOFF OPEN harbory_sre (not signed off): 27 passed; open: ir

Setup slack is +49.5 ps (func, SS, inside ``g_port[3].u_decompressor``) and
hold slack +3.0 ps (FF, ``scan_in[7]`` into a register of the AHB-Lite
slave), against +63.8 and +3.7 ps in the second run. Sign-off's clock skew at
the registers is 43.0 ps. Its figures replace the second run's in
``runs/signoff.csv``.

Gated SRAM clocks
-----------------

The power report by instance of the third run (``power/instances.tsv``)
showed where the power goes. Each SRAM draws 1.345 pJ on every edge of each
clock pin in its timing view, whether the macro is enabled or not, so the 32
free-running pins drew 3.03 mW per log bank and 6.06 mW per skew buffer, 100
of the 122 mW of instance power. The sign-off adds the specification's 1.5
and 1.0 mW per macro on top. Every SRAM clock pin is now gated by its own
access (``doc/plan.rst``, Clock tree). The layout of that RTL, with ICGx3
gates, went through power and IR alone (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Class, instance power in the sustained workload
     - Third run (mW)
     - Gated SRAM clocks (mW)
   * - 16 log banks
     - 50.68
     - 11.48
   * - 8 skew buffers
     - 49.52
     - 10.66
   * - 17,232 flops
     - 10.12
     - 10.19
   * - logic, repair and hold buffers
     - 6.05
     - 6.43
   * - clock buffers
     - 5.70
     - 4.86
   * - clock gates
     - 0.14
     - 0.26
   * - sum of instances
     - 122.2
     - 43.9
   * - sign-off total, with 32 mW of macro adders
     - 154
     - 75.9

Both rails now pass with margin, VSS at 1.18% and VDD at 0.84% against 3%.
The drop map of the VSS run, as the largest drop in each 40 um square from
south (bottom row) to north, in mV::

   3.1  2.7  3.1  3.8  3.3  2.2
   3.9  4.8  5.2  4.1  4.3  2.7
   6.0  3.7  5.2  4.0  4.2  2.7
   4.9  3.5  2.9  4.0  3.3  3.5
   8.3  7.1  7.3  8.1  8.0  7.6

The south band is still the highest, at about twice the rest. Its worst
point is a clock buffer at (32.0, 26.5), 7 um from the VSS bump site at
(37.6, 30.5), so the way down the via stack under the dense output
registers and clock leaves limits it there, not the distance to a bump. No
strap metal was added to the band: the drop is 1.8 points under the limit,
and more M5 and M6 there would take tracks from the densest routing of the
block. The ``harbory_sre:ir`` row is removed from ``signoff/pending``.

The 1.25 GHz grade
------------------

The fast grade's ECO layout (``3f5246e16ecd``) went through power and IR
alone (``--only power,ir`` on ``harbory_sre_g1250``), with the sustained
workload run at 800 ps. The first whole sign-off run of the grade had failed
power because the workload ran at the 889 ps that ``design.json`` gives, so
the grade's configuration now passes the bench the 800 ps period for the
power run. Its grid, bump sites and SRAM adders are those of the released
grade.

.. list-table::
   :header-rows: 1

   * - Class, instance power in the sustained workload
     - 1.125 GHz (mW)
     - 1.25 GHz (mW)
   * - 16 log banks
     - 11.48
     - 12.44
   * - 8 skew buffers
     - 10.66
     - 11.69
   * - 17,232 flops
     - 10.19
     - 11.25
   * - logic, repair and hold buffers
     - 6.43
     - 7.08
   * - clock buffers
     - 4.86
     - 5.53
   * - clock gates
     - 0.26
     - 0.34
   * - sum of instances
     - 43.9
     - 48.3
   * - sign-off total, with 32 mW of macro adders
     - 76.0
     - 80.3

The instances draw 10% more, about the clock ratio of 1.11, since the grade
has no SLVT cell to add leakage. The specification's 32 mW of SRAM adders
do not follow the clock, so the total grows by 5.7%. The
drop is 0.83% (5.84 mV) on ``VDD``, at ``g_port[7].u_skew_buffer.u_sram``
(231.41, 16.08), and 1.23% (8.62 mV) on ``VSS``, at
``g_port[5].u_skew_buffer.u_sram`` (172.66, 16.08), the same worst point as
the released grade. The drop map of the VSS run, as the largest drop in each
40 um square from south (bottom row) to north, in mV::

   3.1  4.1  4.7  4.6  3.6  2.6
   3.9  4.6  5.7  5.5  4.1  3.0
   4.9  3.4  5.1  4.0  3.7  3.4
   5.3  4.0  3.5  3.6  4.7  4.2
   7.6  7.6  7.6  7.9  8.6  8.1

The south band is again the highest, and both rails stay under half of the
3% limit. Like every power figure here, these rest on the SRAMs'
typical-only views and are estimates.
