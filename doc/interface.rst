=============================
Harbory-SRE interface
=============================

This is what is seen at the ports and registers of ``harbory_sre``. It is
written to verify from: every outcome that a test can observe is given here,
and where two requests meet on one address or resource the outcome, or the
fact that the order is free, is stated.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 4 core cycles
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, asserted at any time for at least 2 cycles,
       released synchronously
   * - ``fill_valid``
     - in
     - 1
     - core_clk
     - a beat is offered
   * - ``fill_port``
     - in
     - 3
     - core_clk
     - the port whose ring takes the beat
   * - ``fill_data``
     - in
     - 128
     - core_clk
     - two ring words, the even word in bits 63:0
   * - ``fill_ready``
     - out
     - 1
     - core_clk
     - the engine takes a beat at an edge where valid and ready are high
   * - ``replay_valid``
     - out
     - 8
     - core_clk
     - port p offers a vector; the lane must take it
   * - ``replay_data``
     - out
     - 512
     - core_clk
     - port p is ``replay_data[64p+63:64p]``
   * - ``replay_ready``
     - in
     - 8
     - core_clk
     - lane p can take a vector 3 cycles later
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 52
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     -
     - low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 16
     -
     - scan chains 0 to 6 on ``core_clk``, 7 on ``hclk``

Fill stream
===========

A transfer happens at a rising edge of ``core_clk`` where ``fill_valid`` and
``fill_ready`` are both high. ``fill_ready`` does not depend on ``fill_valid``
in the same cycle. Beats of one port are written to its ring in the order they
were transferred, at consecutive even word addresses from the port's ring
start. The trace DMA's ordering rule is given in the specification (beats in
non-decreasing need time across ports).

``fill_ready`` is low while the core is in reset, from the cycle before the
reset takes effect. It can drop for any port's full ring, and ``FILL_HOLD``
shows which port's ring holds it. It can also drop, with ``FILL_HOLD`` 0,
while an urgent read holds the pair of the oldest beat (specification, Bank
arbitration).

Replay ports
============

``replay_valid[p]`` is high in cycle t only if ``replay_ready[p]`` was high in
cycle t-3 (ready latency 3). The lane must take every vector for which
``replay_valid[p]`` is high. The ports of one alignment group have equal
``replay_valid`` in every cycle, and the k-th vector of every port of a group
is that port's replay cycle k. While ``replay_valid[p]`` is low,
``replay_data[p]`` holds the last vector sent, or zero after a restart or a
core reset. ``replay_data`` is zero from the edge at which a core reset takes
effect. In the cycle before that edge it can hold a vector that is not sent.

A group in which any port's skew buffer is empty, or any port's lane is not
ready, does not advance. No port of it sends a vector in that cycle.

Register map
============

All registers are 32 bits wide. Bits outside the listed fields read as 0 and
are ignored on write. Only word accesses (``hsize`` = 2) to word-aligned
addresses are supported. Any other access, and any access to an address not
listed, completes with an ERROR response and has no effect. Fabric-side
registers answer with zero wait states. Core-side registers answer after the
crossing handshake, with wait states.

The ERROR comes at once for an access of another size or alignment, for an
access to an unlisted address outside 0x100 to 0x1FF, for a write to ``ID``
or ``LINK``, and for any access in 0x100 to 0x1FF while ``LINK.core_ready``
is 0. A word access in 0x100 to 0x1FF that the core refuses (an unlisted
address, a write to a read-only register, a refused ``GROUP`` or
``RING_START``) gets its ERROR after the handshake.

.. list-table:: Fabric-side registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_0105
     - block identifier and revision (0x0105 is release 1.5)
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x008
     - ``LINK``
     - RO
     - see text
     - bit 0 ``core_ready``: core out of reset and the handshake aligned

.. list-table:: Core-side registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``RUN``
     - RO
     - 0
     - [7:0] run bit of each group
   * - 0x104
     - ``START``
     - WO
     -
     - [7:0] a 1 sets the group's run bit; reads as 0
   * - 0x108
     - ``STOP``
     - WO
     -
     - [7:0] a 1 clears the group's run bit; reads as 0
   * - 0x10C
     - ``GROUP``
     - RW
     - 0
     - [3p+2:3p] group of port p
   * - 0x110
     - ``FILL_HOLD``
     - RO
     - 0
     - [7:0] the oldest fill beat waits for space in port p's ring
   * - 0x114
     - ``FORMAT_ERROR``
     - W1C
     - 0
     - [7:0] port p has parsed a record with delta 0; a 1 clears the bit
   * - 0x180 + 4p
     - ``RING_START[p]``
     - RW
     - 0
     - [8:0] ring start word, bit 0 reads as 0 and is ignored on write; a
       write restarts port p
   * - 0x1C0 + 4p
     - ``RING_STATUS[p]``
     - RO
     - 0
     - [9:0] write pointer, [19:10] read pointer, [26:20] skew-buffer entries,
       [27] port p's format error flag

A read of a status register (``FILL_HOLD``, ``FORMAT_ERROR``, ``RING_STATUS``)
returns the value that it holds in one core cycle after the start of the
access, all fields from that cycle. The cycle ends at least 3 and less than 5
``hclk`` periods before the rising ``hclk`` edge that completes the read,
because the value is held from that cycle while the acknowledge passes a
two-flop synchronizer and the slave takes the value one cycle later. A
core-side write is applied in one core cycle of the same window. A write
to a read-only register completes with ERROR and has no effect. A read of a
write-only register returns 0 with OKAY. The pointers in ``RING_STATUS`` are
10 bits, the word index and a wrap bit.

Core-side writes and their conditions
-------------------------------------

* ``START`` and ``STOP`` are always applied. A bit written as 0 leaves its
  group alone.
* ``GROUP`` is applied only if every port whose field changes has both its
  old and its new group stopped. Otherwise no field changes and the write
  completes with ERROR.
* ``RING_START[p]`` is applied only if the group of port p is stopped and no
  restart of port p is in progress (8 core cycles, always over before the
  next command crosses). Otherwise it completes with ERROR. The restart is
  described in the specification. Port p must be restarted together with
  every port of its group that ``FILL_HOLD`` shows, because that port's held
  beat holds p's new beats.
* ``FORMAT_ERROR`` is always applied and completes with OKAY, also while the
  port's group runs, and replay is undisturbed. Bit p written as 1 clears port
  p's flag in the core cycle in which the command is applied, and a 0 leaves
  it alone.

Format error flag
-----------------

Port p's flag in ``FORMAT_ERROR`` is set at the core clock edge at which the
port parses a record with a delta of 0. The record itself is replayed as a
delta of 1. The flag is cleared by a write of 1 to bit p, by a restart of port
p (a write to ``RING_START[p]``) and by a core reset. The events meet as
follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Delta-0 record parsed in the core cycle in which the clear is applied
     - The flag stays set. The set wins, so no error is lost.
   * - Delta-0 record whose first fill beat is transferred after the OKAY of
       the clear
     - Sets the flag again.
   * - Delta-0 record replayed at ``replay_valid`` before the write of the
       clear starts
     - Cleared by the write; it does not set the flag again.
   * - Delta-0 record in the ring or in the skew buffer while the clear is
       written
     - The flag may or may not be set afterwards. A record is parsed up to a
       full skew buffer (64 entries) ahead of its replay, so the order of the
       parse and the clear is free at the ports.
   * - Restart of port p, or a core reset
     - Clears the flag, as does a clear. A restart wins over a set in the same
       cycle.

Bit 27 of ``RING_STATUS[p]`` is port p's flag as ``FORMAT_ERROR`` holds it,
taken in the same core cycle as the pointers and the skew-buffer entries of
that read. A clear therefore shows in every later read of ``RING_STATUS[p]``,
unless a delta-0 record of port p is parsed in or after the clear's cycle. The
cases of the table above apply to bit 27 as they do to ``FORMAT_ERROR``: a
record already in the ring or the skew buffer when the clear is written may or
may not set it again.

In releases 1.3 and 1.4, ``ID`` read 0x5352_0103.

In release 1.2, ``ID`` read 0x5352_0102 and bits 31:27 of ``RING_STATUS[p]``
read as 0, so software learned a port's flag only from a second access to
``FORMAT_ERROR``, taken in another core cycle.

Up to release 1.1, ``ID`` read 0x5352_0100 and ``FORMAT_ERROR`` was read-only:
a write completed with ERROR and had no effect, and the flag was cleared only
by a restart of the port or a core reset.

Transfers
---------

The slave follows AHB-Lite: a transfer starts when ``hsel``, ``htrans[1]``
and ``hready`` are high. ``htrans`` IDLE and BUSY get a zero-wait OKAY.
An ERROR response takes two cycles (``hreadyout`` low then high, with
``hresp`` high in both). While ``hresetn`` is low, ``hreadyout`` is high,
``hresp`` is low and no transfer is taken.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fill write and reads of one bank in one cycle
     - Reads win, unless the fill FIFO holds two or more beats, when the
       oldest beat wins its pair and the reads wait one cycle. A read that
       continues its port's stream while that port's skew buffer holds fewer
       than 8 entries always wins. Neither is lost and the replayed data is
       the same either way; only the timing differs.
   * - Two ports read one bank in one cycle
     - A read that continues its port's stream (its port was granted in the
       cycle before) wins; at most one such read meets a bank. Otherwise
       round robin: one is granted and the other waits in its request
       register. The order between ports is free; each port's data is
       unaffected.
   * - A read of a word that the fill is writing
     - Cannot happen: a word is read only after its beat has been written,
       and a beat is written only into words whose reads have been granted.
       A full ring holds the fill stream instead (``FILL_HOLD``).
   * - An AHB write to a core-side register while its handshake is pending
     - AHB-Lite serializes: the pending access holds ``hreadyout`` low, so
       the next access waits in its address phase and is applied after the
       first, in order.
   * - START or STOP in the same cycle as a ready drop
     - The release decision of each cycle uses the run bit as held at the
       start of that cycle and the ``ready_q`` of the cycle before. A ready
       drop in cycle t stops the group's vectors from cycle t+3 whatever the
       run bit does; a stop applied in cycle t stops vectors from cycle t+2
       at the latest. No port of a group ever moves without the others.
   * - GROUP or RING_START written while the port's group runs
     - Not applied, ERROR response, replay continues undisturbed.
   * - AHB access to a core-side register while the core is in reset
     - ERROR response without a hang. Fabric-side registers answer normally.
       ``LINK.core_ready`` reads 0 within three ``hclk`` periods of the core
       reset taking effect.
   * - First AHB access after ``hresetn`` rises
     - Taken in the first cycle. A fabric-side access answers with zero wait
       states; a core-side access answers after at least 3 wait cycles and
       the handshake.
   * - First AHB access after ``core_rst_n`` rises
     - The fabric sees ``core_ready`` through a two-flop synchronizer, so a
       core-side access in the first ``hclk`` cycles after the reset can have
       either outcome: ERROR and not applied, or OKAY and applied once, to
       the reset values. Which one depends on the phase of the two clocks.
       Once ``LINK.core_ready`` reads 1, core-side accesses complete
       normally. ``core_ready`` rises 4 core cycles after the core reset
       ends.
   * - A core-side access cut off by ``hresetn``, falling at any phase
       against ``hclk``
     - The access gets no response. Its command is executed once, before the
       core sees the fabric reset, or not at all, and never later, so
       software reads the registers back. A command not yet issued when
       ``hresetn`` is first seen low is not issued.
   * - A command pending when the core resets
     - Completes with ERROR and is not executed, then or later. A command
       that was executed just before the reset, while its acknowledge was
       still crossing, completes with OKAY and the reset then clears its
       effect. A command is executed exactly when its response is OKAY.
   * - Fill beat transferred in the cycle before ``fill_ready`` drops for a
       core reset
     - Taken by the engine and then discarded by the reset, with every ring.
