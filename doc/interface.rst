Saloum-DET interface
====================

This is what you see at the ports and registers of ``saloum_det``.
The algorithm behind them is in the specification (doc/plan.rst), and a testbench can be written from the two documents.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_core_n``
     - in
     - 1
     - any
     - core reset, active low
   * - ``smp_tvalid``
     - in
     - 1
     - ``clk_core``
     - sample beat valid; there is no ready
   * - ``smp_tdata``
     - in
     - 80
     - ``clk_core``
     - path A in 39:0, path B in 79:40
   * - ``smp_tuser``
     - in
     - 9
     - ``clk_core``
     - bit 8 frame start, bits 7:0 frame tag
   * - ``est_valid``
     - in
     - 1
     - ``clk_core``
     - estimate beat valid
   * - ``est_data``
     - in
     - 64
     - ``clk_core``
     - estimate beat
   * - ``est_last``
     - in
     - 1
     - ``clk_core``
     - last beat of a packet
   * - ``est_ready``
     - out
     - 1
     - ``clk_core``
     - estimate beat ready
   * - ``byte_valid``
     - out
     - 1
     - ``clk_core``
     - byte valid, one cycle per byte
   * - ``byte_data``
     - out
     - 8
     - ``clk_core``
     - decoded byte, first bit in bit 7
   * - ``clk_csr``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_csr_n``
     - in
     - 1
     - any
     - register port reset, active low
   * - ``csr_req``
     - in
     - 1
     - ``clk_csr``
     - request, four-phase
   * - ``csr_we``
     - in
     - 1
     - ``clk_csr``
     - write when high, read when low
   * - ``csr_addr``
     - in
     - 8
     - ``clk_csr``
     - register address
   * - ``csr_wdata``
     - in
     - 32
     - ``clk_csr``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``clk_csr``
     - acknowledge, four-phase
   * - ``csr_rdata``
     - out
     - 32
     - ``clk_csr``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - scan chain outputs, held low while ``scan_en`` is low

Sample stream
-------------

A beat is taken in every ``clk_core`` cycle in which ``smp_tvalid`` is high and the core is out of reset.
Each path's 40 bits hold two complex samples of 10 bits each:

.. list-table::
   :header-rows: 1

   * - Bits of the path
     - Field
   * - 9:0
     - even half-bit sample, I
   * - 19:10
     - even half-bit sample, Q
   * - 29:20
     - odd half-bit sample, I
   * - 39:30
     - odd half-bit sample, Q

``smp_tuser`` is read on every beat, and its tag only when bit 8 is high.

Estimate link
-------------

A beat is transferred in a cycle in which ``est_valid`` and ``est_ready`` are both high.
A packet is four beats, with ``est_last`` high on the fourth.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - frame tag
   * - 0
     - 11:8
     - ``dA``, path A delay in bits
   * - 0
     - 15:12
     - ``dB``, path B delay in bits
   * - 0
     - 27:16
     - ``gA.I``
   * - 0
     - 39:28
     - ``gA.Q``
   * - 0
     - 51:40
     - ``gB.I``
   * - 0
     - 63:52
     - ``gB.Q``
   * - 1
     - 11:0
     - ``rhoA``, path A residual
   * - 1
     - 23:12
     - ``rhoB``, path B residual
   * - 1
     - 35:24
     - ``kappaA``, path A pulse cross-correlation
   * - 1
     - 47:36
     - ``kappaB``, path B pulse cross-correlation
   * - 1
     - 59:48
     - ``xi``, antenna cross term
   * - 1
     - 63:60
     - reserved, ignored
   * - 2, 3
     - 63:0
     - reserved, ignored

Byte stream
-----------

``byte_valid`` is high for one cycle with each byte, and there is no back-pressure.
``byte_data`` holds the last byte until the next one, and is zero after a core reset.
Frames start on a byte boundary, and the bytes of a frame follow in order.
Filler steps of a drain give no byte.

Register port
-------------

The register port uses a four-phase handshake on ``clk_csr``.

1. You drive ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raise ``csr_req``, and hold all four until ``csr_ack`` is high.
2. ``csr_ack`` rises when the access is complete. For a read, ``csr_rdata`` is valid from then until ``csr_ack`` falls.
3. You lower ``csr_req``, and ``csr_ack`` falls afterwards. The next request may start once ``csr_ack`` is low.

An access takes a few cycles of each clock, because the request and the acknowledge each pass a two-stage synchronizer.
The core serves a read and a write at the same point of the handshake, in one core cycle.
A read returns the registers as they stand in that cycle, and a write changes them at its end.

Registers
---------

Addresses are register numbers, not byte addresses.
A read of an unused address returns zero, and a write to it or to a read-only field is ignored.
Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x5344_0100
     - block identifier and revision, in both steppings
   * - 0x01
     - DRAIN_IDLE
     - RW
     - 0x0400
     - bits 15:0, idle cycles before a drain starts; bits 5:0 read zero, so the value is a multiple of 64; zero stops drains from starting; a drain that has begun runs to its end
   * - 0x02
     - STATUS
     - RO, bit 0 write one to clear in the second stepping
     - 0
     - see below
   * - 0x03
     - FRAMES
     - RO, clear on write
     - 0
     - bits 15:0, frames whose first step the read side has issued
   * - 0x04
     - EST_DISCARDS
     - RO, clear on write
     - 0
     - bits 15:0, estimate packets discarded by length or tag
   * - 0x05
     - ST_MISMATCH
     - RO, clear on write
     - 0
     - bits 15:0, space-time pairs whose check failed
   * - 0x06
     - BYTES
     - RO, clear on write
     - 0
     - bits 15:0, bytes sent
   * - 0x07
     - FB_LAST
     - RO
     - 0
     - bits 12:0, the truncation register's last value in halves (two's complement)

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - OVERRUN
     - second stepping: set by every overrun (a dropped frame) and held until a write with bit 0 high clears it; a core reset clears it, and a register port reset leaves it. The base stepping reads 0 here.
   * - 1
     - RUNNING
     - the read side is inside a frame
   * - 2
     - WAITING
     - the read side waits at a recorded frame start for its coefficient set; 0 while no frame start is recorded
   * - 3
     - DRAINING
     - a drain is issuing filler steps

The counters wrap at 16 bits.
A write of any value clears a counter.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter write and a hardware increment of that counter in one cycle
     - the counter reads 1 afterwards: the clear comes first and the event is counted
   * - A write of one to STATUS bit 0 and an overrun in one cycle (second stepping)
     - the bit reads 1 afterwards: the clear comes first and the overrun is recorded
   * - An estimate packet's last beat and a frame start beat in one cycle
     - the new frame start counts: the packet is checked against the expected frame including it
   * - ``est_last`` on a beat other than the fourth, or a fourth beat without ``est_last``
     - the packet, up to and including its ``est_last``, is discarded and counted in EST_DISCARDS
   * - A packet whose tag is not the expected frame's
     - discarded and counted in EST_DISCARDS
   * - A frame's set becomes ready in the cycle of its 257th beat
     - the frame is dropped
   * - A packet's last beat in the cycle of its frame's 257th beat
     - the frame is dropped, and the packet is discarded by tag and counted in EST_DISCARDS
   * - A real step can be issued during a drain
     - the real step is issued, the drain ends, and the step is a restart step
   * - A register request during a core reset
     - it waits and is served after the reset
   * - A core reset after the core has served a request
     - the request completes with the data read before the reset and is not served again, so a write served before the reset does not outlast it
   * - A register domain reset during an access
     - ``csr_ack`` is low; a write that the core has begun completes with the address and data as sent
   * - Reads and writes of DRAIN_IDLE while a drain is waiting to start
     - the new value applies from the next cycle
