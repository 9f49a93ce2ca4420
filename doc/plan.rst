=====================
Harbory-SRE plan
=====================

Harbory-SRE replays captured per-port signal-change logs into the emulator
interconnect. Eight 64-bit replay ports run at the 1.125 GHz core clock
(889 ps), and the ports of an alignment group move together, cycle for cycle.
The block is one flat ASAP7 partition with 16 log-bank SRAMs
(``fakeram_256x64``), 8 skew-buffer SRAMs (``fakeregfile_64x64``) and about
50,000 standard cells. The chip carries four instances, one per interconnect
quadrant. This document is the specification. What is seen at the ports and
registers is given in the interface specification (``interface.rst``).

Overview
========

Data moves from north to south. The trace DMA sends 128-bit log beats on the
fill stream at the north edge. The fill writer stores each beat in its port's
ring, which is striped over the 16 log banks. Each port's fetch unit reads its
ring through the bank crossbar into its return buffer. The port's decompressor
expands the records into replay vectors, and the vectors wait in the port's
skew buffer. The release unit sends them out on the south edge, advancing all
ports of a group together.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
   * - Fill writer
     - ``sre_fill_writer``
     - 1
   * - Log bank (wraps ``fakeram_256x64``)
     - ``sre_log_bank``
     - 16
   * - Bank crossbar
     - ``sre_bank_crossbar``
     - 1
   * - Fetch unit and return buffer
     - ``sre_fetch``
     - 8
   * - Decompressor
     - ``sre_decompressor``
     - 8
   * - Skew buffer (wraps ``fakeregfile_64x64``)
     - ``sre_skew_buffer``
     - 8
   * - Release unit
     - ``sre_release``
     - 1
   * - AHB-Lite slave
     - ``sre_regs``
     - 1
   * - Clock-domain crossing
     - ``sre_cdc``
     - 1
   * - Core-side registers
     - ``sre_core_config``
     - 1
   * - Wrappers
     - ``sre_sync``, ``sre_reset_sync``, ``sre_clock_gate``
     -

Clocks and resets
=================

``core_clk`` (889 ps) clocks everything but the register port. ``hclk``
(4.0 ns) clocks the AHB-Lite slave and the fabric half of the crossing. The
two are asynchronous. In the ``shift`` mode both run at 10 ns with
``scan_en`` and ``test_mode`` high.

``core_rst_n`` is asynchronous to both clocks. It is sampled by a two-flop
synchronizer (``sre_reset_sync``), and assertion as well as release is
synchronous to ``core_clk``. The synchronizer gives two signals:

* ``quiesce`` asserts one cycle before the core reset and releases with it.
  It clears the ``fill_ready`` and ``replay_valid`` output flops.
* ``rst`` is the core reset. Control flops reset synchronously from it, and
  data flops have no reset.

Because ``fill_ready`` and ``replay_valid`` are registered and drop one cycle
ahead of the reset, no transfer is taken while the logic behind a port is in
reset, and the pins never change between clock edges. A beat or vector
transferred in the cycle before ``fill_ready`` or ``replay_valid`` drops is
part of the traffic that the reset then discards. ``core_clk`` must run while
``core_rst_n`` is low, and ``core_rst_n`` must stay low for at least 4 core
cycles. With n the first ``core_clk`` edge that samples ``core_rst_n`` low,
``fill_ready`` and ``replay_valid`` are low from edge n+2 and the core is
reset at edge n+3. With m the first edge that samples it high, ``fill_ready``
rises at edge m+3. In ``test_mode`` the synchronizer is bypassed, so
``core_rst_n`` drives both signals directly and the tester controls reset.

``hresetn`` may be asserted at any time, as AHB-Lite allows, for at least 2
``hclk`` cycles, and is released synchronously to ``hclk`` by the AHB-Lite
fabric. The fabric domain uses it
as a synchronous reset and times it as an input. In the crossing one flop
takes it, so the fabric's reset flag and request toggle change at one edge
however it falls (Register port and crossing). The slave takes an access in
the first cycle after ``hresetn`` rises.

Ring and bank mapping
=====================

Each port owns a ring of 512 64-bit words (4 KB), so the 8 rings fill the
32 KB of the 16 banks. Word ``w`` of port ``p`` lives in bank
``(w + 2p) mod 16`` at row ``{p, w[8:4]}``. Pointers are 10 bits wide, the
ring index and a wrap bit.

A fill beat writes two consecutive words at the port's write pointer, which is
always even. ``fill_data[63:0]`` is word ``w`` in bank ``2k`` and
``fill_data[127:64]`` is word ``w + 1`` in bank ``2k + 1``, so a beat writes
exactly one bank pair ``k``. The rotation by ``2p`` spreads round-robin beats
with equal pointers over all eight pairs.

Three pointers describe a ring:

* the write pointer, advanced by 2 when a beat is written into the banks;
* the read pointer, the next word that the fetch unit requests;
* the free pointer, the next word whose read has not yet been granted.

A word counts as free once its read has been granted, not when its request
enters the request register. This is safe because the bank serves commands in
grant order: a fill write granted after the read of the same word reaches the
SRAM after it. A beat is written into its ring only while the ring has at
least two free words (write pointer minus free pointer at most 510).

Record format
=============

A record is a 16-bit cycle delta (little endian), an 8-bit changed-byte mask,
and then one byte for each set mask bit, lowest lane first. Records are packed
into the ring's bytes with no padding, byte 0 of a word being bits 7:0, and a
record may span up to three words and the ring wrap. A record is 3 to 11 bytes
long.

The vector of a port is zero after a restart. A record with delta ``d``
repeats the current vector for ``d - 1`` replay cycles and then applies the
changed bytes in the ``d``-th cycle: byte lane ``i`` takes the next data byte
where mask bit ``i`` is set. A mask of zero gives a pure wait. Delta runs from
1 to 65535. A delta of 0 is a format error: the record is replayed as delta 1,
and the port's bit in ``FORMAT_ERROR`` is set until the port is restarted.

Read path
=========

A read moves through a fixed pipeline of seven registers after the request
register. Every bank has the same stages, so the farthest bank sets the
latency for all of them.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Stage
     - Register (edge)
     - Unit and place
   * - R0
     - port request register (0); arbitration and grant in cycle 0
     - fetch unit (port band), arbiter in the crossbar (spine)
   * - R1
     - bank command register (1)
     - log bank (bank channel)
   * - R2
     - SRAM input register (2)
     - SRAM
   * - R3
     - bank read-data register (3)
     - log bank (bank channel)
   * - R4
     - half-field selection, 8 banks to one per port (4)
     - crossbar (spine)
   * - R5
     - west/east selection per port (5)
     - crossbar (spine, south end)
   * - R6
     - transport register (6)
     - crossbar (port band)
   * - R7
     - return-buffer entry written (7)
     - fetch unit

The read latency from the request register to the return buffer is exactly 7
cycles from the grant. A request that loses arbitration stays in R0 and its
latency grows by the wait. The fetch unit checks by assertion that every
granted read lands exactly 7 cycles later.

The fetch unit issues at most one read a cycle, in ring order, while it holds
a return-buffer credit. A return-buffer entry is allocated when a request
enters R0 and freed when the decompressor takes the word, at the earliest in
the cycle in which it lands. A word granted in cycle g is written at edge g+7
and is visible at the head of the return buffer in cycle g+7. The credit returns to the fetch unit in that same
cycle, so an entry can be reused every 8 cycles, and ``RETURN_DEPTH`` entries
give a peak fetch of ``RETURN_DEPTH``/8 words a cycle, capped at one.

Bank arbitration
================

Each bank has one arbiter. Its requesters are the eight ports' R0 requests
that map to the bank and the fill writer's writes to the bank's pair.

A request that the fetch unit loads in the cycle of its port's previous grant
continues the port's stream (``req_continue``) in its first cycle in R0. It
asks for the bank after the one just granted, so two continuing requests
never meet on a bank. A continuing request is urgent (``req_urgent``) when
its port's skew buffer held fewer than 8 entries in the cycle of that grant.
A continuing request that is not granted waits in R0 as an ordinary request.

* A continuing read takes its bank ahead of every other read.
* Other reads of one bank are served round robin over the ports. The pointer
  moves past the port just served, and after reset port 0 is served first.
* A fill beat needs both banks of its pair in the same cycle.
* Fill writes normally take a pair only in a cycle with no read of either
  bank.
* When the fill FIFO holds two or more beats, the oldest beat takes its pair
  ahead of every read but an urgent one. The reads of that pair wait in R0
  in that cycle. A pair with an urgent read is never written.
* While an urgent read holds the oldest beat's pair, the second beat is
  written alone when it belongs to another port and its pair is free
  (Fill writer).

The fill's priority keeps the fill stream at full rate. Without it, the eight
ports in a run of delta-1 records can hold one bank for about seven successive
cycles, the fill FIFO backs up behind the oldest beat, and ``fill_ready``
drops. The fill input takes at most one beat a cycle, so those cycles are never
won back.

A port whose records need a word every cycle has no cycle to lose either. The
fetch unit issues at most one word a cycle at every depth, so a slot lost to
the fill or to another port is never won back, and such a port would fall
below 8 vectors per 11 cycles. It issues in every cycle, so after its first
grant each request continues the stream and wins its bank over every other
read. Once its skew buffer is down to fewer than 8 entries its reads are
urgent and the fill yields to them too. A port that still holds 8 or more
entries can lose a cycle to the fill, which its skew buffer absorbs.

An urgent stream holds a pair for at most two cycles as it passes. With one
urgent stream the second beat passes the held one when it belongs to another
port, and the other ports' beats keep full rate (the incompressible run of the
testbench). Several urgent streams at once, or one followed by its own port's
beats, can hold the fill below full rate for as long as their reads are
urgent, in a burst of the sustained class as well.

Fill writer
===========

``fill_valid``, ``fill_port`` and ``fill_data`` are registered at the north
pins. The input register feeds a 4-beat FIFO. ``fill_ready`` comes from a flop
that is high while the FIFO and the input register leave at least two entries
free. The input register counts as full whenever ``fill_ready`` was high, so
the next value is high when the FIFO's next count plus the current
``fill_ready`` is at most 3. The stream keeps full rate while the FIFO holds
two beats or fewer. A transfer happens at a clock edge where ``fill_valid``
and ``fill_ready`` are both high.

Each cycle the writer offers the oldest beat and, when it goes to another pair,
the second-oldest beat. The second beat is written with the first, or alone
while an urgent read holds the first beat's pair and the two beats belong to
different ports (``wr_pass``). A beat that passes leaves the FIFO, and the
oldest beat moves into its entry, so the FIFO stays in order behind its head
and the beats of one port are written in order. A beat is written only while its ring has two free words
(four when both offered beats go to one port). The port's write pointer
advances by 2 for each beat written and is seen by the fetch unit in the next
cycle. The writer sees the free pointer two cycles late, through a registered
difference of the write and free pointers. A late view only underestimates
the space, and a ring still fills to all 512 words. A beat whose ring has no
space holds the FIFO, and so the whole fill stream. ``FILL_HOLD`` shows, for
each port, that the oldest beat is waiting for space in that port's ring. It
is registered from the offer, so it follows the FIFO by two cycles.

Trace DMA
---------

``fill_ready`` is one line for eight rings, so a beat for a full ring holds
every port. The trace DMA must therefore send the beats of all ports in order
of need. The need time of a beat is the replay cycle in which the wait of the
first record that starts in the beat, or continues into it, begins. Beats are
sent in non-decreasing need time across ports. A long delta therefore travels
ahead of the dense traffic of other ports that replays during its wait. A beat
of a port in a group that has not started has need time zero, so a group is
preloaded before the traffic of groups that run. Need times of different
groups compare in core cycles, each counted from its group's ``START``.

Under this order a ring is full only while its port is ahead of the replay by
4 KB. The held stream then waits for that port to replay, which it does,
because every beat that its group needs earlier was sent earlier.

Decompressor
============

The decompressor takes words from the head of the return buffer into a byte
window of 24 bytes, at most one word a cycle, and parses one record a cycle
when the whole record is in the window. Parsing takes two stages: the first
cuts the record out of the window and advances the window's head by the
record length ``3 + popcount(mask)``; the second expands the changed bytes
into the running vector. A word moves into the window when at most 16 bytes
remain after this cycle's parse, so behind a held entry the decompressor
absorbs one entry, one parsed record and 24 window bytes. A word is taken only
while the skew buffer is ready, which keeps ``rb_pop`` off the window's own
loop. The format-error flag is set at the edge where the delta-0 record is
parsed, one cycle before its entry. The running vector is zero after a
restart and after a core reset.

Its output is a skew-buffer entry ``{hold, vector}``. The entry means: show the
current vector for ``hold`` more replay cycles, then show ``vector`` for one
cycle. ``hold`` is 4 bits, so an entry carries 1 to 16 replay cycles. A record
with delta ``d`` of at most 16 gives one entry with ``hold = d - 1``. A longer
delta is split: entries ``{15, current vector}`` carry 16 cycles each, and the
last entry carries the rest with the new vector. One entry is written a cycle,
so a wait refills the skew buffer up to 16 times faster than the release drains
it.

The hold count is what lets the skew buffer recover during replay. Without it,
the decompressor and the release both move one vector a cycle, so a deficit
built up in a burst of heavy records is never won back while the group runs.

Skew buffer
===========

Each port's skew buffer is a FIFO of 64 entries in its ``fakeregfile_64x64``
(the vectors) and a flop array (the 4-bit hold counts), with the head entry
prefetched into registers so that the release never waits for an SRAM read.
The SRAM is never read at an address written in the same cycle. When the FIFO
is empty or holds only the prefetched entries, a new entry is written straight
into the prefetch registers (bypass), and the SRAM is used only once the
prefetch stage is full. An entry moves from the decompressor at an edge where
``entry_valid`` and ``entry_ready`` are both high. ``entry_ready`` is a
register, low while the buffer holds 64 entries, counting the two prefetch
registers and an SRAM read in flight, so the SRAM itself holds at most 62.

The skew buffer gives the release two registered flags, both net of the
port's own ``advance_q`` in the cycle they are computed:

* ``ne_q``, at least one replay cycle held;
* ``ne2_q``, at least two replay cycles held (two entries, or a head entry
  with a nonzero hold).

An advance consumes one replay cycle. If the head entry's hold is nonzero, the
output register keeps its vector and the hold counts down. Otherwise the head
vector moves into the output register and the next entry becomes the head.

Release
=======

Each port belongs to one alignment group, given by its 3-bit field in
``GROUP``. A group releases only while its run bit is set.

* In cycle t, ``replay_ready[p]`` is registered at the south edge
  (``ready_q``), beside ``ne_q`` and ``ne2_q`` of every skew buffer.
* In cycle t+1, for every port p, the release unit computes the AND over the
  ports of p's group of ``ready_q`` and the right flag, with the group's run
  bit, and registers it as ``advance_q[p]``. The right flag is ``ne2_q`` for a
  port that the previous decision advanced, since that move is not yet visible
  at the skew buffer, and ``ne_q`` otherwise.
* In cycle t+2 each advanced port moves its head into its output register.
* In cycle t+3 ``replay_valid[p]`` is high.

The replay port is a valid/ready interface with a ready latency of 3 cycles.
The engine asserts ``replay_valid[p]`` in cycle t only if ``replay_ready[p]``
was high in cycle t-3, and the lane takes every valid vector. All ports of a
group assert valid in the same cycles, so a stall on one port holds the whole
group. ``replay_data[p]`` keeps the current vector while valid is low.

Fill-to-replay latency
======================

With the block idle, the group running and its skew buffer empty, a beat
transferred at edge n is followed by these registers:

.. list-table:: Idle fill-to-replay pipeline
   :header-rows: 1

   * - Edge
     - Register
   * - n
     - fill input register
   * - n+1
     - fill FIFO entry
   * - n+2
     - bank write command (R1) and write pointer
   * - n+3
     - request register (R0) of the first word
   * - n+4 to n+10
     - read stages R1 to R7 (return buffer)
   * - n+11
     - decompressor window
   * - n+12
     - parsed record
   * - n+13
     - skew-buffer entry from the decompressor
   * - n+14
     - skew-buffer prefetch register, ``ne_q``
   * - n+15
     - ``advance_q``
   * - n+16
     - output register: ``replay_valid`` high

So ``replay_valid`` is first sampled high at edge n+17 for a first record that
lies in the beat's even word, and at edge n+18 for one that ends in the odd
word, whose request follows one cycle later. Of the 17 cycles, 7 are the read
and 10 are fixed stages outside it. These numbers hold for every bank and
every port.

Register port and crossing
==========================

The AHB-Lite slave (``sre_regs``) lives in the ``hclk`` domain and serves
fabric-side registers with zero wait states. Core-side registers live in
``sre_core_config`` in the core domain. An access to one of them crosses by a
toggle handshake (``sre_cdc``):

* The fabric side holds the command (write, address, data) stable and flips
  its request toggle.
* The core side synchronizes the toggle, executes the command in one cycle,
  holds the response (OKAY or ERROR, read data) stable and flips its
  acknowledge toggle.
* The fabric side synchronizes the acknowledge, completes the AHB transfer
  with the held response and releases ``hreadyout``.

Each domain's reset state crosses to the other through ``sre_sync``, and a
toggle is realigned to its partner while the other side is in reset, so that
no command is replayed, lost or invented.

* The acknowledge toggle follows the synchronized request toggle in every
  cycle and has no reset. A command is executed only while the core is out
  of reset, past its 4 realignment cycles (``core_ready``) and sees the
  fabric out of reset. Every other request is acknowledged with ERROR. A held
  command is therefore never executed again after a core reset, however
  short, and never left unanswered.
* While ``core_ready`` is low on the fabric side, a core-side access completes
  at once with an ERROR response and issues nothing. A new command is issued
  only when ``core_ready`` is high and the acknowledge equals the request.
  The fabric sees ``core_ready`` late, so an access issued just after a short
  core reset may be executed after the realignment, with OKAY. A command is
  executed exactly when its response is OKAY.
* A fabric reset sets the request toggle to 0. The core side copies the
  request toggle into its acknowledge toggle without executing while it sees
  the fabric in reset. One flop (``fab_reset_taken``) samples ``hresetn``,
  and the fabric's in-reset flag and the request toggle take the reset from
  it at the same ``hclk`` edge. The flag reaches the core through two flops
  and the toggle through three, so the core sees the reset no later than the
  toggle's return to 0, wherever ``hresetn`` falls against ``hclk``. While
  ``hresetn`` is low the toggle does not flip for a new command, which can
  only keep a command from being issued. After ``hresetn`` rises, the fabric
  side waits 3 ``hclk`` cycles before it issues a core-side command, so the
  core has seen the reset end first. A fabric-side access in that first cycle
  has no wait.
* While the fabric is in reset, replay continues with the configuration the
  core holds.

Core-side configuration that changes replay (group numbers, ring start) is
accepted only for ports whose group is stopped. A write that would change a
running port is not applied and completes with ERROR. Start and stop change
only the run bits.

Restart
=======

Writing ``RING_START[p]`` restarts port p. It is accepted only while the
group of p is stopped and no restart of p is in progress. A restart:

* sets the write, read and free pointers of p to the written start (even);
* discards the fill beats of p that are in the input register or the FIFO;
* withdraws the request of p in R0, stops the fetch of p for 8 cycles,
  discards the reads of p in flight and empties its return buffer;
* empties the decompressor's window, clears its format-error flag and sets
  the running vector to zero;
* empties the skew buffer and sets the output vector to zero.

Start and stop only set and clear run bits. A group that is stopped and
started again resumes where it stopped. The trace DMA must send no beat for p
between the write of ``RING_START[p]`` and its response, and may send p's new
beats at once after it. A discarded beat leaves the FIFO without moving the
write pointer, so the beat of p behind it is written at the new start, also
when the discarded beats wait behind another port's held beat.

A beat held for space (``FILL_HOLD``) waits for its port to replay. If that
port is in the group of p, p's new beats wait behind it while p has no vector,
so the group cannot move and the fill stream stays held. Software must
therefore restart p together with every port of its group that
``FILL_HOLD`` shows.

Scan and clock gating
=====================

The design has full scan. After the floorplan every flop but the two
reset-synchronizer flops is swapped to a scan flop (``SDFH``, which has only
an inverted output, so chains invert), and chains are stitched by location
after the first global placement. Chains 0 to 6 are on ``core_clk`` and chain
7 on ``hclk``, so no chain mixes the clocks, and no chain ends on the first
stage of a synchronizer. The scan ports stand in the RTL with ``scan_out``
tied low until stitching.

Clock gates are the kit's ICG cell inside ``sre_clock_gate``, with its test
enable on ``scan_en``. Wide registers that load under an enable are gated:
return-buffer entries, fill FIFO entries, the decompressor's window and the
skew buffer's prefetch and output registers. Every SRAM clock pin is gated
by its own access (Clock tree).

Throughput
==========

A port delivers one vector a cycle while its log averages 16 bits or less per
vector, which is the fill stream of 128 bits a cycle shared by eight ports.
The average is taken over a burst and the waits after it, and a burst may run
at most 64 records, the skew buffer's entries, ahead of what the fetch
delivers in its replay cycles. Over a whole log the average bounds nothing,
because a long burst of heavy records outruns the skew buffer whatever wait
follows. With every port in such a burst at once, the block holds one vector
a cycle with bursts of up to 100 delta-1 records of 11 bytes and their waits;
at 120 and more it can miss.

Buffered incompressible records (11 bytes each) replay at 8 vectors per 11
cycles, which needs one word a cycle, so ``RETURN_DEPTH`` is at least 8. This
holds for every port whatever the other ports and the fill stream do, because
such a port's reads continue from its first grant on and are urgent once its
skew buffer is spent (Bank arbitration). The testbench measures it with one
port of 11-byte records beside the fill writing the other rings at full rate,
and beside the other ports replaying, at ``RETURN_DEPTH`` 8 and 10.

The sustained workload of the testbench belongs to this class: all eight ports
replay logs of 16 bits or less per vector, a round-robin trace DMA sends beats
at full rate in order of need, and the rings start at equal pointers. It
contains stretches of delta-1 records with up to eight changed bytes, which
the skew buffer absorbs and recovers in the waits that follow.

Floorplan
=========

The outline follows the synthesized cell count. The macros take
13,109 um2: 16 log banks of 16.72 x 42.00 um (11,236 um2) and 8 skew buffers
of 8.36 x 28.00 um (1,873 um2). The first plan put the standard cells, with
scan, clock tree and repair, at about 8,200 um2 (about 50,000 cells), so
21,300 um2 at 54% starting utilization gave a core of about 39,500 um2, near
218 x 181 um at 1.2:1. The outline is computed by the floorplan script from
the synthesized area and is fixed at RTL freeze.

The first synthesis counted 61,110 standard cells (9,340 um2) at
``RETURN_DEPTH`` 8, 22% above the estimate, so the planned size is corrected
to about 61,000 cells. The estimate had left out three register groups that
the review fixes added or that the pipeline needs: the 4-bit hold counts of
the skew-buffer entries (2,048 flops), the skew buffer's prefetch and output
vectors, and the crossbar's three transport stages at full width. No depth
in the permitted range closes the gap, since each entry adds only 528
registers (the ``RETURN_DEPTH`` run record). The standard cells with scan,
tree and repair then take about 11,000 um2, and the core grows to about
234 x 195 um.

The specification's size bar is separate from the planned size. Its base is
100,000 cells, twice the first estimate, because synthesis settings alone
move the count by half, and the synthesized count may reach 1.5 times that
base. The bar catches a runaway synthesis, while the planned size of 61,110
cells sizes the outline. The synthesized count lies well within the bar.

* North band: the fill input registers under the ``fill_`` pins and the fill
  writer at the centre.
* Bank field: two blocks of eight banks, two rows of four, west and east of
  a central spine. Banks stand in mirrored pairs (MY beside R0), so that each
  pair's pins face one shared vertical channel, which holds the two banks'
  command and read-data registers. No macro is rotated, since the pins are on
  horizontal M4.
* Spine: the bank arbiters and the read-data crossbar between the two bank
  blocks, so that no bank output travels more than half the width.
* Port band: fetch units, return buffers and decompressors, port 0 in the
  west to port 7 in the east, each above its own replay pins.
* South band: the 8 skew buffers, one per port slice, the release unit at the
  centre, and the output and ``ready_q`` registers at the south pins.
* West: the AHB-Lite pins, the register port and the crossing, ``core_clk``
  at the middle of the edge, ``hclk``, the resets and scan.

Signals are routed on M1 to M7. M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen at commit ``1a2a43b``, with 61,110 standard cells and the
24 macros at synthesis. The floorplan script sizes the core so that the
scan-swapped cells, with 10% more for the clock tree and repair, and the
macros fill 54% of it at 1.2:1. That gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 238.896
     - 199.800
     - 47,731
   * - Core
     - 234.576
     - 195.480
     - 45,855

The placed cells and macros fill 52.2% of the core after the floorplan and
56.0% after routing and repair. From here on an RTL change needs a reason
from a report, a review or a failing test.

Clock tree
==========

``core_clk`` enters at the middle of the west edge. A trunk on M6 and M7
with a double-width, double-spacing rule runs to the spine, and a balanced
tree covers the four quadrants of the bank field and the two bands. The 32
SRAM clock pins (one per log bank, a read and a write clock per skew buffer)
hang on the register tree, not on a separate macro tree, so that the banks
see the same insertion as the registers around them. Each SRAM clock pin has
a clock gate of its own, placed beside the pin as a leaf of the register
tree, so the gate stands in for the leaf buffer and adds no stage.

The SRAM timing views charge 1.345 pJ on every edge of an SRAM clock pin,
whether or not the macro is enabled. Ungated, the 32 pins drew about 97 mW of
the block's 154 mW in the sustained workload (third sign-off run), while a
log bank is accessed on only a fraction of the cycles. The gates follow the
access: a log bank's clock runs in the cycle after its command register
loads a command (enable ``command_valid``, also the macro's ``ce_in``), and
a skew buffer's read and write clocks run in the cycles that read or write
it (enables ``sram_read`` and ``sram_write``, also ``ren_in`` and
``wen_in``). Read data is used only in the cycle after its read edge, so a
stopped clock holding the macro's output changes nothing. The read latency
stays 7 cycles. In scan shift, ``scan_en`` opens every gate.
Insertion delay is at most 350 ps from the block pin to every flop and SRAM
clock pin, and skew at most 80 ps. At about 300 um from the pin to the far
corner, a tree of large buffers with clock wires on M5 was estimated at about
310 ps. ``hclk`` has a small tree of its own on the west side.

Power grid and IR drop
======================

The grid has M1 rails, M5 and M6 straps, and an M8/M9 mesh for power only.
Each SRAM's M4 supply stripes are joined by M5 straps over the macro. The
static IR analysis feeds the M9 mesh at the chip's bump sites over the block:
one VDD and one VSS bump per 50 x 50 um, staggered, so that each rail has a
bump every 50 um in both directions. Each log bank counts 1.5 mW and each
skew buffer 1.0 mW, on top of the standard cells' power from the sustained
workload. The block's share of the drop is 3% per rail. The chip's bumps and
package are outside this budget, since the drops of the levels add.

Timing budgets
==============

At SS, 0.63 V and 100 C, with 5% OCV on data and clock paths, 25 ps setup
uncertainty, skew between quadrants and a scan flop, about 650 ps of logic
and wire remain in each 889 ps cycle. SRAM paths lose 240 ps to the derated
clock-to-output (218 ps plus 10%) and 55 ps to setup.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget and risk
   * - Read-data crossbar, R3 to R7
     - farthest bank to farthest port, about 300 um, in three stages
   * - Request and grant, R0
     - fetch unit to bank arbiter and back to the bank channel, about 360 um,
       the tightest control loop
   * - Decompressor parse
     - one record a cycle: mask popcount, shift and refill of the window
   * - Release loop
     - ``ready_q`` and the skew flags fan in across the south edge and
       ``advance_q`` is broadcast back, about 300 um of wire
   * - Fill inputs and ``fill_ready``
     - 889 - 355 - 25 = about 509 ps inside the block, registered at the
       north pins
   * - Replay outputs
     - 889 - 490 - 25 = about 374 ps from the output register to the south pin
   * - ``replay_ready``
     - 889 - 445 - 25 = about 419 ps to ``ready_q``

External budgets count from the mean clock arrival at the registers, because
the trace DMA and the lane muxes are built to the same insertion delay.
Minimum delays are 0.

Port drivers and loads
======================

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
     - Reason
   * - Every data input
     - driven by a ``BUFx4`` (LVT)
     - a registered output of the neighbouring block through a modest
       repeater, as the trace DMA, the lane muxes and the fabric are built
   * - Every output
     - 10 fF
     - a receiving flop or repeater and up to about 50 um of wire at the
       boundary
   * - ``core_clk``, ``hclk``
     - driven by a ``BUFx4`` (LVT)
     - the chip's clock spine ends in a buffer at the block pin

Shift mode
==========

In the ``shift`` mode both clocks run at 10 ns, and ``scan_en`` and
``test_mode`` are held high. ``scan_in`` and the functional inputs have an
input budget of 4.0 ns and ``scan_out`` and the functional outputs an output
budget of 4.0 ns, which is the tester's share, 40% of the 10 ns period, for
its own pin timing and wiring. The shift paths are short flop-to-flop hops,
so hold, not setup, is the concern in this mode.

Speed grade 1.25 GHz
====================

The block has a second speed grade for the chip's faster version: the same
RTL, die, pins, macro places and modes with ``core_clk`` at 1.25 GHz
(800 ps). Its sign-off configuration is ``harbory_sre_g1250``, with the same
limits as ``harbory_sre`` and a goal of ``period_ns`` at most 0.800. The
1.125 GHz grade stays as released, and make still rebuilds its signed-off
layout bit for bit.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz (``harbory_sre``)
     - 1.25 GHz (``harbory_sre_g1250``)
   * - ``core_clk`` in ``func``
     - 889 ps
     - 800 ps
   * - ``hclk``, ``shift`` mode
     - 4.0 ns, both 10 ns in ``shift``
     - the same
   * - Crossing and ``scan_en`` bounds (one core period)
     - 889 ps
     - 800 ps
   * - Fabric reset flag and request toggle (half a core period)
     - 444 ps
     - 400 ps
   * - Port budgets, uncertainty, derates, drivers and loads
     - as in the sections above
     - the same, in ns
   * - Read latency, request register to return buffer
     - 7 cycles
     - 7 cycles
   * - Threshold flavours
     - LVT and RVT
     - LVT and RVT, SLVT kept out
   * - Flow settings, build folder
     - ``flow/config.tcl``, ``build/``
     - ``flow/grade_g1250.tcl`` on top, ``build/g1250/``

The constraints take the core period from one variable, ``CORE_PERIOD`` in
ps, which make and the sign-off configuration set for the fast grade, and
derive every bound that counts in core cycles from it. Everything else of
the grade is keyed on ``GRADE=g1250`` in make.

Budgets at 800 ps
-----------------

Slack falls by exactly 89 ps from the 1.125 GHz grade, so about 560 ps of
logic and wire remain in a cycle between registers. The trace DMA and the
lane muxes keep their delays, so the block's share of each port path shrinks
by the full 89 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Inside the block at 800 ps
   * - Fill inputs and ``fill_ready``
     - 800 - 355 - 25 = about 420 ps
   * - Replay outputs
     - 800 - 490 - 25 = about 285 ps
   * - ``replay_ready`` to ``ready_q``
     - 800 - 445 - 25 = about 330 ps
   * - A stage that starts at an SRAM
     - about 320 ps, after the derated clock to output (240 ps), the SRAM
       clock pin's later arrival behind its gate, OCV and the flop's setup
   * - A stage that ends at an SRAM
     - about 500 ps, after the SRAM's derated setup (55 ps), OCV and skew

Hold does not depend on the period, and the insertion (at most 350 ps) and
skew (at most 80 ps) limits leave little room for useful skew. A retime may
move registers within the read path but add none, because an eighth stage
would make the credit loop 9 cycles and cut the incompressible rate to about
0.65 vectors a cycle.

The order of work at 800 ps was: Vt assignment (LVT, then SLVT where a path
needs it, under the 28% cap with margin), sizing and buffering, placement of
the port slices and of the fill writer's space check, useful skew, and last
an RTL retime of a class that the layout cannot close. Synthesis and the
flow's repair at 800 ps, with LVT where the paths need it, closed every class
that failed (``runs/speed_grade.rst``), so no SLVT and no RTL change were
needed.

Functional ECO 1 (release 1.2)
==============================

Release 1.2 changes one register of the port: ``FORMAT_ERROR`` becomes
write-one-to-clear, and ``ID`` reads 0x5352_0102. doc/interface.rst gives the
register and the order of a clear against a parse. The change is made as an
ECO on each grade's signed-off layout, which make still rebuilds bit for bit,
so that a layout changes only where the function needs it.

The clear is the command itself. The decode of a write to word 0x45 with
``cmd_valid`` and bit p of ``cmd_wdata`` goes combinationally to port p's
``format_error`` flop, whose priority is reset or restart, then a delta-0
parse (set), then the clear. No register is added, so the clock tree and the
scan chains stay as they are. The write completes with OKAY.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off configuration
     - ``harbory_sre_eco1``
     - ``harbory_sre_g1250_eco1``
   * - Start layout
     - ``build/flow/eco.def``
     - ``build/g1250/flow/eco.def``
   * - Build folder
     - ``build/eco1``
     - ``build/g1250/eco1``
   * - RTL and testbench change
     - ``eco/format_error_w1c.patch``, applied to a copy in the build folder
     - the same

The ECO stage
-------------

* The patched copy is synthesized as the released RTL is. Its netlist is the
  reference of the ECO's equivalence checks.
* ``flow/eco1_patch.py`` simulates the layout's netlist and the new one from
  the same register values and inputs, with extra groups of patterns in which
  rare decodes (a write to one address) are true. Ten endpoints change: the
  eight ``format_error`` flops, the response flop of the crossing
  (``core_resp_ok``) and ``hrdata[1]``.
* For each endpoint it first looks for one gate that joins a net of the old
  cone with one or two nets of the new netlist, placed on a net that depends
  on a few registers only, such as the flag's own output. The flags then get
  ``flag and not clear`` on their feedback, and the parse path keeps its
  routed cells. Where no join matches, the endpoint's cone is copied from the
  new netlist down to the first nets that the layout already has. Every net
  taken from the layout must match in its values and in the registers it
  depends on, and the patched netlist is simulated again against the new one
  before the patch is written.
* ``flow/eco1.tcl`` applies the patch with every start cell locked and held
  (dont_touch), gives each start net that feeds a distant patch cell a buffer
  beside its driver, so that no start path gains a long wire, places the new
  cells in free sites near their loads, and repairs slew, setup and hold on
  the new nets only. It then places the spare set, routes incrementally and
  extracts with the fitted extraction in both grades.
* The gate that the patch leaves without a load is removed. Nothing else of
  the start layout moves, is resized or is removed.

Budget of the clear
-------------------

The clear starts at core-side flops (``cmd_valid``) and at the held fabric
command fields, which the crossing bound limits to one core period without
clock latency. It ends at the eight flags, the farthest in port 7's slice
about 300 um from the register port. Its logic and wire get what every
register-to-register stage gets:

.. list-table::
   :header-rows: 1

   * - Share of the cycle
     - 889 ps
     - 800 ps
   * - Clock to output of the start flop, derated
     - about 100 ps
     - about 100 ps
   * - Setup of the flag's flop and uncertainty
     - about 25 + 20 ps
     - about 25 + 20 ps
   * - Decode, joining gate, buffers and wire
     - about 650 ps
     - about 560 ps

Spare cells
-----------

The ECO also places a spare set, so that the next change can be
metal-only: 528 spares and 88 tie cells (616 cells, 1.0% of the synthesized
cells), eleven clusters of 48 spares, one in each port slice, the bank
crossbar spine, the fill writer and the register port. A cluster has eight
NAND2, eight NOR2, six AOI21, six OAI21, four XOR2, eight INV, four BUF and
four DFF cells, all RVT, in groups of six that share one tie cell. Inputs are
tied low, outputs are open, and every spare is dont_touch. A spare flop is a
plain flop, never a scan flop, with D tied low and its clock on a leaf net of
its cluster's ungated tree, so that the timer and the clock report see a
clocked register. The spare flops are the only sinks that the tree gains.

Metal-only ECO 2 (release 1.3)
==============================

Release 1.3 puts port p's format error flag into bit 27 of ``RING_STATUS[p]``,
from the same core cycle as the pointers, and ``ID`` reads 0x5352_0103.
doc/interface.rst gives the registers. The change is made on each grade's ECO 1
layout in the metal layers alone: every cell stays as it is and where it is,
fill and tie cells included, and only wires and vias change. make still
rebuilds the four layouts of release 1.2 bit for bit.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off configuration
     - ``harbory_sre_eco2``
     - ``harbory_sre_g1250_eco2``
   * - Start layout
     - ``build/eco1/eco1.def``
     - ``build/g1250/eco1/eco1.def``
   * - Build folder
     - ``build/eco2``
     - ``build/g1250/eco2``
   * - RTL and testbench change
     - ``eco/ring_status_flag.patch``, applied after
       ``eco/format_error_w1c.patch`` to a copy in the build folder
     - the same

The registers that the change needs
-----------------------------------

Synthesis keeps every register under its RTL name and value, so both
response registers of bit 27 are in each ECO 1 netlist as scan flops:
``u_cdc.core_resp_rdata[27]`` on ``core_clk``, which loads 0, and
``u_regs.core_rdata[27]`` on ``hclk``, which loads the former. Neither has a
clock gate. The core register's D input is an AND of its own output and the
hold term (``core_req_seen`` equal to ``core_ack_toggle``), which is the load
enable's complement, and ``hrdata[27]`` already reads ``core_rdata[27]`` in
the DONE phase. The fabric side of bit 27 therefore needs nothing, and no
spare flop is used. ``flow/eco2_map.py`` checks these facts on each grade's
netlist before it maps anything, and fails if one of them does not hold.

Mapping onto the spares
-----------------------

The change has two endpoints: the D input of ``core_resp_rdata[27]`` and the
output ``hrdata[0]``. The mapping taps nets that the layout already has,
found by simulating the layout's netlist and the synthesis of the doubly
patched RTL from the same register values. A tapped net must have the
function that the mapping needs and depend on no register beyond those of
that function, so that no unrelated logic joins the new path. The RING_STATUS
decode of each port already exists as a negated select (an OR2 of the
address decode), and each port's flag reaches the register port for the
``FORMAT_ERROR`` read.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Inputs
   * - Term of port p (eight)
     - NOR2
     - not (RING_STATUS decode and port p), not ``format_error[p]``
   * - OR of the eight terms
     - five AOI21 with A1 and A2 joined, each a NOR2 (four pairs and the
       last stage), two NAND2
     - the terms
   * - New D of ``core_resp_rdata[27]``
     - INV and OAI21
     - the hold term, the OR's complement, the old D input
   * - ``hrdata[0]`` with the ID
     - XOR2, INV, two NAND2
     - ``access_word`` bits, not DONE, the complement of the old value

The ID shows in the fabric phases when ``access_word[1:0]`` is 0 or 3, which
are the two default cases of the read multiplexer, so the ID term is not DONE
and the two word bits equal. The old ``hrdata[0]`` value reached the output
buffer through an inverter, whose input is the complement that the last
NAND2 needs. The NAND2 takes over the buffer's net, and the inverter stays in
place with no load. The new D is ``old D or (enable and M)``, which keeps the
register's own hold path. 21 spares are used in each grade, all from the
register-port cluster, whose eight NOR2 and six AOI21 cover the 13 NOR
functions with one AOI21 to spare. The mapping is proved on the two patched cones against the new
synthesis before the patch is written, and the equivalence proof of the
whole ECO 2 netlist follows the stage.

The ECO 2 stage
---------------

``flow/eco2.tcl`` reads the ECO 1 layout with every cell locked, frees each
used spare and tie net from dont_touch for its edit and holds it again, moves
only pins between nets, checks that no cell, master or place changed,
destroys the wires of every net whose pins changed, and routes those nets
incrementally. Fill is not removed. The stage extracts with the fitted
extraction in both grades and reports each port's flag path, ``hrdata[0]``
and ``hrdata[27]`` at SS and FF.

Budget of the flag path
-----------------------

The flag path starts at a port slice's ``format_error`` flop, as far as port 7
in the south-east, and ends at ``core_resp_rdata[27]`` on the west edge. The
address of the select comes from the held fabric command fields, which the
crossing bound already limits to one core period. Both get the budget of
every register-to-register stage:

.. list-table::
   :header-rows: 1

   * - Share of the cycle
     - 889 ps
     - 800 ps
   * - Clock to output of the start flop, derated
     - about 100 ps
     - about 100 ps
   * - Setup of the response flop and uncertainty
     - about 35 + 25 ps
     - about 35 + 25 ps
   * - Existing decode or flag wire, five spare gate levels and their wire
     - about 650 ps
     - about 560 ps

The spare gates are x1 and x2 RVT cells, which cannot be resized here. A
miss would be mended by a spare buffer or inverter pair, a spare of another
drive, or the route.

Compact derivative (release 1.4)
================================

The chip carries four instances of the block. A version of the chip needs
area back, so release 1.4 adds a derivative, ``harbory_sre_compact``, with
the function of release 1.3, the 1.125 GHz targets of release 1.0 and the same
ports on the same edges in the same order, in a die of at most 40,000 um2 at
1.2:1. That is 16.2% below the frozen die of 47,731 um2. It is a new set of
base layers built from RTL, like a respin: the RTL carries both ECO patches
(``ID`` reads 0x5352_0103) and the spare cells are placed with the rest.
Releases 1.0 to 1.3 stay as released. Every setting of the derivative lives
in ``flow/derivative_compact.tcl`` and is read only when make is given
``DERIVATIVE=compact``, which builds in ``build/compact/``.

Outline requirement
-------------------

For the derivative alone, the outline requirement is a die of at most
40,000 um2 at 1.2:1, in place of the 54% starting utilization fixed at RTL
freeze. The chip's floorplan sets the area, so the starting utilization
follows from the die and is reported. With the released core margin of
2.16 um, the largest core on the placement grid is 3,976 sites by 660 rows:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 219.024
     - 182.520
     - 39,976
   * - Core
     - 214.704
     - 178.200
     - 38,260

The scan-swapped cells with 10% for the tree and repair, and the macros, fill
64.7% of this core. The derivative's floorplan and utilization checks take
their bounds from its settings: the die at most 40,000 um2, the core within
1% of 1.2:1, a starting utilization of at most 65%, and a placed or routed
utilization within 10% of 65% (58.5% to 71.5%). The released bounds stay.

Region budget
-------------

The bank rows keep their released width of 181.28 um, so a 214.7 um core
leaves 33.4 um for the spine and both side columns. Kept as released, the
spine would shrink from 40.3 um to 20.5 um. The budget below takes each
region's cell area from the released 1.125 GHz layout once routed (scan,
tree, repair and hold buffers), measured by ``make region_report``, and
divides it by the room that the region has in the derivative, outside the
macros and their keep-outs.

.. list-table::
   :header-rows: 1

   * - Region
     - Released cells (um2)
     - Released room (um2)
     - Derivative room (um2)
     - Budget density
   * - Fill band
     - 649
     - 4,842
     - 1,649
     - 39%
   * - Side columns
     - 90
     - 954
     - 180
     - 50%
   * - Bank channels
     - 1,598
     - 3,104
     - 3,104
     - 51%
   * - Bank row gap
     - 84
     - 161
     - 161
     - 53%
   * - Spine
     - 1,658
     - 3,429
     - 2,423
     - 68%
   * - South (port band and skew buffers)
     - 8,861
     - 17,567
     - 14,944
     - 59%

These follow from three decisions:

* The side columns are cut from 6.48 um to 2.16 um. They hold only the
  escape of the west pins and 90 um2 of cells, and the 8.6 um that they give
  widens the spine to 29.1 um.
* The fill band is cut to 7.56 um, the nearest step of 2.16 um from the core's
  north edge below 8 um. The fill writer and the fill input registers take
  about 650 um2 under the 132 north pins.
* The R4 and R5 stages and the arbiters stay in the widened spine. At 68% it
  is the fullest region, and the crossbar may spread into the south region
  just below the bank field, beside R6, where the port band has 59%.

The port band is then 53.2 um high, and the bank channels keep their 10.8 um
and their registers. The placement density is the derivative's own, 0.70,
above the spine's budget of 68%. The clock tree, hold repair and port
buffers added 1,622 um2 after placement in the released flow, most of it in
the south region (926 um2) and the bank channels (458 um2), and the budget
above already counts them.

Floorplan of the derivative
---------------------------

The data flow, the macro arrangement and the order of the pins are those of
the released floorplan. The fill pins spread over the middle two thirds of
the north edge, each replay port's 66 pins over the part of its slice west
of its skew buffer, and the AHB-Lite, clock, reset and scan pins over the
west edge as released, so ``pin_order.csv`` lists the released order. The
root buffers of ``core_clk`` and ``hclk`` are moved to their pins once the
tree stands, so that each port net is short (about 12 um for ``core_clk``
and 18 um for ``hclk`` once routed, against 33 um for the released ``hclk``).

Spares before the tree
----------------------

The derivative carries the spare set of release 1.2 (528 spares and 88 tie
cells, the same functions in the same eleven clusters and groups). Its own
stage, ``flow/spares.tcl``, places them after placement and before the tree,
among each unit's registers, with every other cell locked while they are
legalized. It holds the spare gates, the tie cells and their nets, and hangs
each spare flop on its clock's port net (``core_clk``, or ``hclk`` for the
two register-port flops of release 1.2), so that the tree takes the 44 flops
as sinks like any register. The tree builder cannot move the clock pin of a
held cell, so the clock tree stage holds the spare flops only after hold
repair. ``flow/eco1_spares.tcl`` is unchanged, because the ECO 1 layouts are
rebuilt from it.

Outline freeze
--------------

The outline was to be fixed only after a trial of the derivative through the
clock tree, hold repair and global route had passed the flow's route gate.
The trial of the floorplan above (commit ``ee86440``) passed it with no
overflow and 28.8 ps of setup slack at SS (``runs/compact.rst``), so the
outline of 219.024 x 182.520 um is frozen for the derivative from that
commit on.

Protocol models
===============

The ring protocol and the release pipeline were checked with two Murphi
models before their RTL, each at the smallest size at which requests collide.
``make model`` runs them with rumur (Debian package ``rumur``). It generates
the C verifier, compiles it with ``-O2 -mcx16``, runs it on 4 threads with a
limit of 5 minutes and fails on any error, deadlock, uncovered scenario or
time-out. It also runs four variants of the models, each with one rule
changed, and fails unless each of them breaks the check named in the table
below. Idle fields (empty FIFO slots, empty stages, free
ring words, empty skew-buffer entries) are undefined in both models so that
they do not multiply the states.

Ring model
----------

The ring model (``models/ring.m``) covers the fill writer, two fetch units and
the bank arbiters, cycle by cycle. Each rule firing is one ``core_clk`` edge,
at which the trace DMA may offer a beat for either port, each decompressor may
take a word, and software may restart either port at an even ring word.

.. list-table:: Ring model size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Ports
     - 2
     - 8
   * - Ring words per port
     - 4 (two beats)
     - 512
   * - Banks
     - 4 (two pairs), word ``w`` of port ``p`` in bank ``(w + 2p) mod 4``
     - 16
   * - Fill FIFO
     - 3 beats and the input register
     - 4 beats and the input register
   * - Registers from grant to return buffer
     - 2
     - 7
   * - ``RETURN_DEPTH``
     - 2 (two thirds of a word a cycle)
     - 8 to 10
   * - Fetch stop after a restart
     - 3 cycles
     - 8 cycles

It checks these properties in every reachable state:

* The fill never writes a word whose read has not been granted.
* A read is granted only for a word that has been written.
* Each port receives its words in the order written, each exactly once. The
  check is made as words land, since the return buffer is a FIFO.
* The fill input register and the return buffer never overflow.
* A request waits at most 2 cycles in R0, and the oldest beat waits at most 2
  cycles once its ring has space. With a bound of 1 either check fails.
* While the oldest beat is held by a full ring, its port takes at most 3 words
  before the beat can be written, so the full ring empties as its port reads.
  With a bound of 2 the check fails.
* No state is a deadlock (rumur's stuttering check).

Cover points show that the model reaches the collisions it is meant to test:
two reads of one bank, two beats written in one cycle, the oldest beat taking
a pair from a waiting read, and the fill held by a full ring while the other
port is granted reads. At this size the ring protocol as specified has no
counterexample, restart included.

The model is cut down to stay well inside 5 minutes on a loaded machine.
With the design's four-beat FIFO it reached 4.7 million states and 192 s, and
with ``RETURN_DEPTH`` of 3 (one word a cycle) 3.9 million states and 209 s.
It leaves out:

* more than one competitor per bank, so the waits above hold for two ports only
* the trace DMA's order of need, since the model's DMA sends beats of either
  port in any order, which includes every order the rule allows
* a lone beat in the FIFO at full size, which has no priority and waits while
  reads of its pair continue, a wait that the model bounds only at its size
* the SRAM pipeline, data widths, the record format, the register port and
  reset

Release model
-------------

The release model (``models/release.m``) covers three ports in two alignment
groups, starting with ports 0 and 1 in group 0 and port 2 in group 1. It holds
every register of the release path: ``ready_q``, ``ne_q``, ``ne2_q``,
``advance_q``, the skew-buffer entries with their hold counts, the output
register's valid bit, the run bits and the group fields. Each edge draws
``replay_ready`` and a decompressor write (none, or an entry with hold 0 or 1)
for every port. START and STOP with any group mask, GROUP writes with any new
assignment while both groups are stopped, and RING_START of a port in a stopped
group take effect between edges, at least two edges apart. Each skew buffer
holds 2 entries.

It checks:

* alignment, as equal ``replay_valid`` and ``advance_q`` across the ports of
  each group in every cycle
* no advance from an empty skew buffer
* no decompressor write into a full skew buffer
* that every advance reaching the output register was decided on the port's
  own ``ready_q``
* progress, as a bounded wait of zero, so a decision taken while the group
  runs, every lane's ``ready_q`` is high and every port holds a replay cycle
  not claimed by the advance in flight must advance the group

The release as specified passes all of them. The ready latency of 3 follows
from the chain ``ready_q``, ``advance_q``, output register in the model. The
model draws each ``ready_q`` at the edge that reads it, which gives the same
runs as drawing it one edge earlier and keeps the lane inputs out of the
state. A check against an independent history of ``replay_ready`` would
multiply the states by up to 64, so it is left out.

The model also leaves out the SRAM and prefetch read path behind the head
entry (the head is always available), the vector data, the full depth of 64
entries and 4-bit holds, more than two groups, the crossing itself and reset.

Results
-------

Figures are from ``make model`` on a 15-core machine under load from
other jobs. Run times varied between runs with that load.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - Ring model
     - passes
     - 2,751,948
     - 26,799,988
     - 91 to 142 s
   * - Release model
     - passes
     - 152,990
     - 8,747,698
     - 32 to 53 s
   * - Ring, word free when its request enters R0
     - fails, the fill overwrites a word whose read is not granted
     - 261
     - 340
     - below 1 s
   * - Release, ``ne_q`` for every port
     - fails, advance from an empty skew buffer
     - 17,284
     - 256,498
     - 1 s
   * - Release, ``ne2_q`` for every port
     - fails, a running ready group with vectors does not advance
     - 614
     - 3,643
     - below 1 s
   * - Release, core-side commands on successive edges
     - fails, ports of a group do not advance together
     - 23,313
     - 484,923
     - 2 s

Each of the other checks was also seen to fail once, on a copy of its model
changed for the purpose:

* reads issued without waiting for the write pointer
* no fetch stop after a restart
* ``fill_ready`` with one free entry of margin
* one credit more than ``RETURN_DEPTH``
* a decision that ignores the port's own ``ready_q``
* decompressor writes without ``entry_ready``

Decisions taken for the models
------------------------------

The specification did not settle these points, and the models fix them as
follows:

* The fill writer's space check reads the write and free pointer registers,
  so a read granted in cycle t frees its word for the check in cycle t+1.
* The ``fill_ready`` flop samples "at least two entries free" from the
  occupancy of the input register and the FIFO before the transfer at the
  same edge. The second free entry takes the beat that arrives while the flop
  still shows ready.
* "Two or more beats" for the fill priority counts the FIFO only, not the
  input register.
* Only the oldest beat has priority. The second beat is written beside it only
  when no read requests either bank of its own pair.
* A read request in R0 for either bank of a pair keeps a normal fill write off
  that pair, even when the read loses its bank to another port in that cycle.
* A word in the return buffer can be taken from the cycle after it lands. The
  credit returns at the edge at which it is taken, and R0 may load at that
  same edge.
* At a restart of port p, its beats leave the input register and the FIFO,
  a beat of p offered in that cycle is not written, and reads of p that land
  during the fetch stop are discarded. The stop must cover every read in
  flight. Removed beats close up in the model, and the RTL may skip them at
  the head instead, which changes only the timing.
* A bank access is modelled at its grant, because reads and writes reach the
  SRAM through the same registers in grant order.
* ``ne_q`` and ``ne2_q`` registered at an edge include the entry written at
  that edge (the bypass into the prefetch registers) and leave out the replay
  cycle that ``advance_q`` consumes at that edge. Both flags are therefore
  exact in the cycle in which the release reads them.
* ``entry_ready`` follows the entry count of the current cycle, so a write is
  refused while the buffer is full even in a cycle whose advance frees an
  entry.
* RING_START empties the skew buffer and leaves ``advance_q`` and
  ``replay_valid`` alone.
* Alignment is judged against the group fields in force in each cycle.
* Two core-side commands take effect at least two core cycles apart. The
  crossing guarantees this, since each command waits for the acknowledge to
  cross back through ``sre_sync`` in the ``hclk`` domain (4.0 ns, about 4.5
  core cycles a period). The specification should state it, and
  ``sre_core_config`` should assert it, because the model fails without it.

Counterexamples and their tests
-------------------------------

Each counterexample below is kept as a variant that ``make model`` must see
fail, and each becomes a testbench case.

* **Word counted free at R0.** With one port, two beats fill its four-word
  ring. The fetch unit's read of word 0 is granted and the read of word 1
  waits in R0. Two more beats of the same port sit in the FIFO, the oldest for
  words 0 and 1. Counting word 1 as free at R0 gives the oldest beat two free
  words, the priority rule gives it the pair, and it overwrites word 1 before
  its read. The rule of this specification (free at grant) holds the beat
  until word 1 is granted. The test fills port p's ring, lets its
  decompressor take one word at a time so that the free pointer stops on an
  odd word with the next read in R0, keeps at least two beats of p queued,
  and checks every replayed vector and ``FILL_HOLD[p]``.
* **``ne_q`` for every port.** Ports 0 and 1 of a running group each hold one
  vector and both lanes are ready. The release advances them, and in the next
  cycle ``ne_q`` still shows the vector whose advance is in flight, so it
  advances them again. The second advance finds the skew buffers empty. The
  third decision already sees ``ne_q`` low, because the flags are net of
  ``advance_q``. Flags that were not net of ``advance_q`` would still show the
  vector at the third decision, which is the three-advance case that led to
  ``ne2_q``. The test starves one port of a full, ready group to a single
  vector and checks that it sends exactly one vector and that the group then
  holds, with the alignment checker running.
* **``ne2_q`` for every port.** Port 2 holds one vector, its group is started
  and its lane is ready, yet the group never advances. In the test, a port
  whose ring holds a single delta-1 record, started with its lane ready, must
  show ``replay_valid`` once at the latency of the idle fill-to-replay
  pipeline.
* **Commands on successive edges.** Port 2 in group 1 is advanced, group 1 is
  stopped at the next edge, and at the edge after it a GROUP write moves all
  ports into group 0. In that cycle port 2 shows the vector of its last
  advance while ports 0 and 1, now in its group, do not. A RING_START in the
  same place would meet the same vector in flight. The register port cannot
  issue commands this close, so the case is a unit test of
  ``sre_core_config`` and the release with commands driven directly, plus an
  assertion that a port's group field changes only while its ``advance_q``
  and ``replay_valid`` are low. At the top level, STOP followed by GROUP as
  fast as the register port allows, with the group running and ready, must
  keep every group aligned.
