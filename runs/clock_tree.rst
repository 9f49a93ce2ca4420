Clock tree: SRAM clock pins on the register tree
================================================

The plan hangs the SRAM clock pins on the register tree rather than on a
separate macro tree. There are 32 such pins, not 24: each log bank has one
``clk``, and each skew buffer has ``rclk`` and ``wclk``. Each pin loads about
25 fF, as much as 50 flops.

First run
---------

The SRAM clock pins were taken off ``core_clk`` before the tree was built
and each was hung on the leaf net whose buffer stood nearest. Four bank SRAMs (8 to
11) landed on one leaf, 78 to 89 um from its buffer. At FF the clock of
``g_bank[11]`` arrived 192 ps late on that leaf's wire, hold into its write
data missed by 178 ps, and hold repair added 11,763 buffers (+4.1% of area).

A second attempt gave each SRAM pin the leaf of its nearest register. The
bank pins were still 30 to 76 um from the nearest ungated register, because
the channel registers beside the pins sit behind the read-data and
write-data clock gates, and ``g_bank[11]`` was estimated at 481 ps at SS.

Fix
---

Every SRAM clock pin now gets a leaf buffer of its own beside the pin, fed
from the branch that feeds the nearest ungated leaf, so the SRAM sits at leaf
level of the register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nearest leaf
     - Own leaf buffer
   * - Latest SRAM clock pin, SS
     - 481 ps (placement estimate)
     - 325 ps (routed, extracted)
   * - ``core_clk`` skew, SS
     - 217 ps (placement estimate)
     - 53 ps
   * - Hold buffers at the tree stage
     - 11,763
     - 5,614

The trunk rule could not be drawn at double width: M6 and M7 allow no width
between 0.032 and 0.16 um, so the rule is 0.16 um wide with 0.144 um spacing,
the narrowest wide wire the technology has (tool messages in
``tools/log_excerpts.rst``). On the second sign-off layout the project's
clock report reads 269 to 324 ps of insertion at SS over all 17,114 flops and
32 SRAM clock pins, with 55 ps of skew, and 159 to 213 ps with 53 ps at FF.
The latest sink is the clock pin of ``g_bank[0]``. The upper bank row is
clocked 40 to 50 ps after the skew buffers, inside the skew limit. These
figures rest on the typical-only SRAM views for the SRAM pins' load and are
estimates.
