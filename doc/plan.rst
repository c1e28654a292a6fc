Saloum-DET specification
========================

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
The airframe sends one space-time coded bit stream from its top antenna (path A) and its bottom antenna (path B).
The carrier and timing recovery block delivers each path's samples, two per bit, and its channel estimator returns each frame's gains, delays and pulse terms.
The detector filters both paths with the two principal Laurent pulses, holds the filter outputs until the frame's estimate arrives, runs a reduced joint trellis with per-survivor feedback, traces the decisions back through survivor memory and sends bytes to the deframer.
It completes one trellis step and one data bit in every cycle of the 140 MHz core clock, so it carries 140 Mb/s.

The block is built in IHP SG13G2 as one flat level, ``saloum_det``, with ten SRAM macros in an L-shaped outline.
It is taped out twice from one database: the base stepping, and a second stepping made by a metal-only change of spare cells.

This document is the specification that the RTL, the reference model (``model/``) and the testbench are written from.
Ports, registers and the estimate packet are given in the interface description (doc/interface.rst).
Every rule that decides a bit of output is stated here once.
Where a constant is named in capitals, its value is given in the table of constants at the end.

Data flow
---------

.. code-block:: text

   smp_* --> smp_in --> mf_bank A --> align_buf A (C0, C1) --+
                    \-> mf_bank B --> align_buf B (C0, C1) --+--> bm_unit --> acs_array --> surv_mem --> st_decode --> byte_*
   est_* --> est_rx --> coef_unit (two coefficient sets) ----+        ^
                    align_ctrl: pairing, overrun, step enable, drain -+
   csr_* --> csr_front (clk_csr) <== handshake ==> csr_regs (clk_core)

Every unit is in the ``clk_core`` domain except ``csr_front``.
The units ahead of the alignment memories advance on accepted sample beats.
Every unit behind the read side of the alignment memories advances on one step enable from ``align_ctrl``, never on a bare cycle.
The back end is therefore a pipeline of steps: each stage holds its step until the next enable, so a gap in the input or a wait at a frame start inserts no step.

Number formats
--------------

All values are two's complement unless they are called unsigned.
``s(x)`` maps a bit to a sign: ``s(0) = +1`` and ``s(1) = -1``.
``a >>> n`` is an arithmetic shift right, that is, the floor of ``a / 2**n``.
``sat(v, n)`` clamps ``v`` to the ``n``-bit range ``[-2**(n-1), 2**(n-1) - 1]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample I or Q
     - 10 bits
   * - Filter output I or Q (``Y0``, ``Y1``)
     - 16 bits
   * - Gain component, residual, cross-correlation and antenna cross term (packet fields)
     - 12 bits
   * - Path delay
     - 4 bits unsigned, 0 to 15 bits
   * - Derotated filter output ``u``
     - 13 bits, -2048 to 2048
   * - Coefficients ``X``, ``QA``, ``QB``
     - 12 bits, saturated
   * - Feedback table word ``F``
     - 12 bits, saturated at the truncation register
   * - Branch metric
     - 16 bits
   * - Path metric
     - 18 bits, modulo ``2**18``

Samples and matched filters
---------------------------

A sample beat is accepted in every cycle in which ``smp_tvalid`` is high and the core is out of reset.
Beats are counted from zero after each core reset, and beat ``j`` is written to word ``j mod 256`` of the alignment memories.

Each path keeps the last eight complex samples, ``x[0]`` oldest and ``x[7]`` newest.
An accepted beat shifts in its even half-bit sample and then its odd one, so that ``x[6]`` is the new even sample and ``x[7]`` the new odd sample.
The history is cleared by a core reset and is not cleared at a frame start.
After each accepted beat the filters give, separately for I and Q:

.. code-block:: text

   Y0 = sum(h0[k] * x[k], k = 0..7)    h0 = (1, 3, 5, 7, 7, 5, 3, 1)
   Y1 = sum(h1[k] * x[k], k = 0..7)    h1 = (0, 0, 1, 2, 2, 1, 0, 0)

``h0`` and ``h1`` are small-integer shapes of the SOQPSK-TG pulses C0 and C1 at two samples per bit.
The sums need no rounding or saturation: ``|Y0| <= 16384`` and ``|Y1| <= 3072``.
The word ``{Y.Q, Y.I}`` of each pulse is written to that pulse's alignment memory of the path, so one beat writes four words at one address.

Frames and estimates
--------------------

A beat with ``smp_tuser[8]`` high starts a frame, and ``smp_tuser[7:0]`` on that beat is the frame's tag.
The frame's first 128 bits are its pilot, from which the estimator measures the channel.
The detector does not need the frame length, but a frame must be at least MIN_FRAME beats long.

``align_ctrl`` records each frame start (tag and beat number) on the write side.
The newest recorded frame that has no estimate yet and has not been dropped is the expected frame.

An estimate packet is four beats on the estimate link (layout in the interface description).
A packet is the beats up to and including ``est_last``.
``est_rx`` counts beats from zero after a core reset, and discards a packet of any other length than four.
A four-beat packet is checked in the cycle of its last beat against the expected frame, as it stands after a frame start accepted in that same cycle.
If there is no expected frame or the tags differ, the packet is discarded and EST_DISCARDS counts it.
Otherwise the expected frame is paired with it, and the packet takes an entry of the two-entry buffer of ``est_rx``.
Pairing or dropping a frame ends its role as the expected frame.
``est_ready`` is low while both entries hold packets that wait for ``coef_unit`` and while the core is in reset.

A packet that was cut by a core reset is always discarded, because the beats after the reset are counted from zero and the packet's ``est_last`` then never falls on its fourth beat.
A complete packet that arrives after the reset is accepted.

Coefficient sets
----------------

``coef_unit`` owns two coefficient sets and computes a packet into a free one through one sequential multiply-accumulate datapath.
It takes the oldest buffered packet in the first cycle after the packet's last beat in which it is idle and a set is free, using set 0 when both are free.
The set is ready COEF_LATENCY - 1 cycles after the cycle in which ``coef_unit`` takes the packet, and ``coef_unit`` can take the next packet COEF_LATENCY cycles after it took the previous one.
In normal operation it takes the packet in the cycle after its last beat is accepted, so the set is ready in cycle ``t_last + COEF_LATENCY``.

From the packet fields (gains ``gA``, ``gB``, residuals ``rhoA``, ``rhoB``, cross-correlations ``kappaA``, ``kappaB``, antenna cross term ``xi``):

.. code-block:: text

   PA  = gA.I**2 + gA.Q**2
   PB  = gB.I**2 + gB.Q**2
   CAB = gA.I * gB.I + gA.Q * gB.Q
   X   = sat((xi * CAB) >>> 20, 12)
   QA  = sat((kappaA * PA) >>> 20, 12)
   QB  = sat((kappaB * PB) >>> 20, 12)
   RA  = rhoA * PA
   RB  = rhoB * PB

The feedback table has sixteen entries indexed by ``i = 8*ha + 4*hb + 2*a + b``, where ``ha``, ``hb`` are the survivor's history bits and ``a``, ``b`` the branch's bits.
Every entry passes through one truncation register, which holds the saturated value in halves:

.. code-block:: text

   V[i] = -(s(a) * s(ha) * RA + s(b) * s(hb) * RB)
   T[i] = min(max(V[i] >>> 19, -4096), 4094)
   F[i] = T[i] >>> 1                     base stepping: truncated
   F[i] = (T[i] >>> 1) + (T[i] & 1)      second stepping: rounded to nearest

The top code is 4094, that is 2047 with a zero half bit, so rounding can never wrap the word.
The truncation register ``T`` and its half bit are present in the base stepping.
The entries are written in index order, so FB_LAST reads ``T[15]`` of the last packet taken.

A set holds the frame's tag, the delays ``dA`` and ``dB``, the gains, ``X``, ``QA``, ``QB`` and ``F[0..15]``.
A set becomes active at its frame's first step.
If the frame's first step is step ``n0``, the set that was active before is free from the cycle after step ``n0 + SET_RELEASE`` is issued (filler steps count).
When a frame is dropped, any set holding its tag becomes free at once, and a packet for it that is still being computed, or still waiting for ``coef_unit``, is computed and frees its set when it is done.

Read side and overrun
---------------------

The read side works through the frames in order.
At a frame start it waits until the set computed from the frame's own packet is ready, and the frame starts in the cycle in which that set becomes ready (or at once if it is ready already).
Step ``k`` of a frame that starts at beat ``S`` reads word ``(S + dP + k) mod 256`` of path ``P``'s two memories, with ``dP`` from the frame's set.
It can be issued in cycle ``t`` if beat ``S + max(dA, dB) + k`` was accepted in cycle ``t - READ_DELAY`` or earlier, and at most one step is issued in a cycle.
A frame has as many steps as beats.
Each step carries its set index and its frame step count ``k``.

The write side counts the beats accepted from each frame's start beat on.
A frame that has not started is dropped in the cycle in which the 257th of these beats is accepted, unless its set became ready in an earlier cycle.
This is an overrun: the write side would overwrite a word that the frame still needs.
The read side then waits at the next frame start, and the detector restarts there.
A late packet for the dropped frame no longer matches the expected frame and is discarded by tag.
``align_ctrl`` gives a registered one-cycle overrun event, which the base stepping records in no register.

At the full sample rate the frame's set must be ready within 255 cycles of its start beat.
The pilot ends 127 beats after the start beat, so the estimate's last beat may be accepted at most EST_LATENCY_MAX = 256 - 128 - COEF_LATENCY = 96 cycles after the pilot's last beat.
One cycle later the frame overruns.

Branch metrics
--------------

``bm_unit`` derotates each filter output by the conjugate gain of its path and by ``j**-k``, the SOQPSK quarter turn of frame step ``k``.
Only the real part is needed, so with ``phi = k mod 4``, for pulse ``n`` of path ``P``:

.. code-block:: text

   phi = 0:  R =  (gP.I * Yn.I + gP.Q * Yn.Q)
   phi = 1:  R =  (gP.I * Yn.Q - gP.Q * Yn.I)
   phi = 2:  R = -(gP.I * Yn.I + gP.Q * Yn.Q)
   phi = 3:  R = -(gP.I * Yn.Q - gP.Q * Yn.I)
   unP = R >>> 15

The sixteen branch metrics of a step are indexed by ``j = 8*a + 4*b + 2*pa + pb``, where ``a``, ``b`` are the new bits of antennas A and B and ``pa``, ``pb`` the previous ones:

.. code-block:: text

   BM[j] = s(a) * u0A + s(b) * u0B
         + s(a) * s(pa) * u1A + s(b) * s(pb) * u1B
         + s(a) * s(b) * X + s(pa) * QA + s(pb) * QB

All terms come from the step's own set.
``|BM| <= 14336``, so 16 bits hold it.

Trellis
-------

The reduced joint trellis has STATES states (4, 8 or 16, 8 by default) and four branches per state.
A state holds the last bits of both antennas, and with eight or sixteen states more:

.. list-table::
   :header-rows: 1

   * - STATES
     - State bits (most significant first)
     - Next state from ``p`` with bits ``a``, ``b``
     - Predecessor ``d`` of ``{a, b, ...}``
   * - 4
     - ``a1 b1``
     - ``{a, b}``
     - ``{d1, d0}``
   * - 8
     - ``a1 b1 x``, with ``x = a2 xor b2``
     - ``{a, b, p.a1 xor p.b1}``
     - ``{d1, d1 xor x, d0}``
   * - 16
     - ``a1 b1 a2 b2``
     - ``{a, b, p.a1, p.b1}``
     - ``{x1, x2, d1, d0}``, where the state is ``{a, b, x1, x2}``

Here ``d1 d0`` are the bits of the decision ``d`` (0 to 3), which names one of the four predecessors.
The survivor's history for the feedback is the pair of bits two steps back, ``(ha, hb) = (a2, b2)``, which is the pair ``(a1, b1)`` of the predecessor that won.

For state ``q = {a, b, ...}`` and decision ``d`` with predecessor ``p``, the candidate is

.. code-block:: text

   c[d] = PM[p] + BM[8*a + 4*b + 2*p.a1 + p.b1] + FB[p][2*a + b]     (mod 2**18)

The largest candidate wins, compared by the sign of their 18-bit difference, and among equal candidates the lowest ``d`` wins.
A four-way tournament gives exactly this: ``w01 = c[1] > c[0] ? 1 : 0``, ``w23 = c[3] > c[2] ? 3 : 2``, and the winner is ``w23`` if ``c[w23] > c[w01]``, else ``w01``.
The new ``PM[q]`` is the winning candidate, and the decision ``d`` of every state forms the step's survivor word (bits ``2q+1:2q`` hold state ``q``'s decision).

``FB[q][k]`` is the feedback that state ``q`` adds on its outgoing branch ``k`` at the next step.
Each predecessor's history for the next step is known one step early, so it is looked up in parallel for all four candidates and registered through the same select as the path metric:

.. code-block:: text

   FB[q][k] = F_next[8*p.a1 + 4*p.b1 + k]     for k = 0..3, with p the winning predecessor

``F_next`` is the table of the set that the next step carries, so the first step of a frame never sees the previous frame's values.
The loop is one three-input add, the four-way compare and the select.
Path metrics are never normalized: the largest spread of the path metrics is below ``2 * 2 * 32768``, inside the 18-bit modulo range.

A restart step is the first step after a core reset, after a dropped frame, or after a filler run.
At a restart step every candidate uses ``PM = 0`` and ``FB = 0``, so ``c[d] = BM[j]``.
A filler step adds nothing: ``c[d] = PM[p]``, and ``FB`` is zero after it.

Drain and marks
---------------

When no real step has been issued for DRAIN_IDLE cycles (a register; zero stops drains from starting; a drain that has begun runs to its end), and a real step has been issued since the last drain ended or since reset, the drain starts.
If the last real step was issued in cycle ``t``, the first filler step is issued in cycle ``t + DRAIN_IDLE + 1``.
The drain issues one filler step in every cycle, DRAIN_STEPS in all, so that the last real steps reach the output.
A drain ends the frame that the read side was in, because its last ``max(dA, dB)`` steps need beats that a stopped transmission never sends.
A frame that has started but not yet issued its first step is not ended; the read side stays in it.
The read side then waits at the next frame start, as it does after a dropped frame.
If a real step can be issued during the drain, it is issued instead and the drain ends, and that real step is a restart step.

A mark is recorded at a real step ``m`` when the next step issued is a filler step or a restart step.
The mark holds the step's number and its best state, the state with the largest path metric after step ``m`` (the lowest state among equal metrics, compared as the candidates are).
Up to MARKS marks are kept, the oldest replaced first.

Survivor memory and traceback
-----------------------------

Steps are numbered from zero after each core reset, filler steps included, and the number of a step is ``n``.
The survivor word of step ``n`` is written to address ``n mod 256`` of bank ``(n div 256) mod 6``.
Period ``p`` is the 256 steps from ``256 p`` to ``256 p + 255``.

At the end of period ``p`` a traceback pointer starts at step ``256 p + 255`` in state 0.
In period ``p + 1`` it traces back through period ``p``, in period ``p + 2`` through period ``p - 1``, and in period ``p + 3`` through period ``p - 2``, whose steps it decodes.
Each pointer reads one word per step, and three pointers run at once.
In every period each bank is written, read by exactly one pointer, or idle.
A pointer whose decoded period would lie before step 0 decodes nothing.

One traceback move goes from state ``q`` at step ``n`` to the predecessor named by ``q``'s decision in the word of step ``n``.
If step ``n - 1`` carries a mark, the state at step ``n - 1`` is the mark's best state instead.
The decoded bits of step ``n`` are the top two bits ``(a, b)`` of the state at step ``n``.

A pointer decodes its period backwards into a 256-step register buffer.
The buffer's address mapping alternates between periods, so that one buffer both takes one period backwards and gives out the previous one forwards.
The decoded bits of step ``n`` therefore leave ``surv_mem`` once step ``n + 1536`` is issued, and the units after it advance on later steps: the byte whose eighth bit is step ``n`` has ``byte_valid`` high 13 cycles after the cycle in which step ``n + 1540`` is issued.
After a reset no byte leaves until the periods that a pointer decodes hold decisions written since the reset.

Space-time decode and bytes
---------------------------

The airframe's space-time code sends data bits ``u0``, ``u1`` over frame steps ``2m`` and ``2m + 1``:

.. list-table::
   :header-rows: 1

   * - Frame step
     - Antenna A
     - Antenna B
   * - ``2m``
     - ``u0``
     - ``u1``
   * - ``2m + 1``
     - ``not u1``
     - ``u0``

``st_decode`` takes ``u0 = a`` and ``u1 = b`` of step ``2m``, and gives out ``u0`` at step ``2m`` and ``u1`` at step ``2m + 1``.
At step ``2m + 1`` it also checks the pair, and ST_MISMATCH counts the pairs in which ``a`` is not ``not u1`` or ``b`` is not ``u0``.
The first data bit of a byte is bit 7, and a byte leaves on ``byte_valid`` with ``byte_data`` when its eighth bit is in.

``surv_mem`` does not carry the step kind, because the survivor word has no spare bit.
Instead ``align_ctrl`` queues the numbers of frame-start steps and of the first and last step of each filler run (EVENTS entries), and ``st_decode`` compares each decoded step's number with the head of the queue.
An event stays queued for 1,536 steps.
Between two frame starts there is at most one drain, which adds two events, and two frame starts are at least MIN_FRAME - 15 steps apart, 15 being the largest path delay.
So 1,536 steps hold at most four frame starts and 13 events, and the queue holds them without stalling a step.
Filler steps give no bit.
A frame-start step restarts the space-time pair and the byte, and a partial byte of the previous frame is dropped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``clk_core``
     - 7.1428 ns (140 MHz)
     - 40 ns
     - main clock
   * - ``clk_csr``
     - 20 ns (50 MHz)
     - 40 ns
     - asynchronous to ``clk_core``

Each domain has its own active-low reset.
``reset_sync`` synchronizes both the assertion and the release of ``rst_core_n`` to ``clk_core`` through two flip-flops, so ``est_ready`` and ``byte_valid`` change only at core clock edges.
``rst_csr_n`` is synchronized to ``clk_csr`` in the same way.
A reset of one domain alone leaves the other running.

While the core is in reset, sample beats are not accepted, ``est_ready`` and ``byte_valid`` are low, and a register request waits without an acknowledge until the core is out of reset.
After a core reset the detector resumes at the first frame whose start beat and whole estimate packet both arrive after the reset.
A register request that the core served just before its reset completes with the data that it read and is not served again: the core serves nothing in reset, its acknowledge falls only when the request falls, in reset too, and the core-side read data has no reset and loads only when the core serves a read.

While the register domain is in reset, ``csr_ack`` is low and requests are ignored.
An access that the core has already begun completes, because ``csr_front`` holds the address, write enable and write data in registers without reset, which it loads only when it starts a request.
After the reset, ``csr_front`` starts no new request until the core's acknowledge is low.

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1).
In test mode the reset synchronizers pass the reset port directly and every clock gate is enabled by ``scan_en``.

Floorplan
---------

The outline is an L.
The recovery block sits in a notch at the northeast corner, 40% of the width by 40% of the height.
Every macro is placed unrotated or mirrored about the x axis (R0 or MX), so that its Metal4 supply pins run vertically and the horizontal Metal5 grid crosses them.
The east arm must then hold a 702.83 um two-port macro with its halos, so the outline is wider than tall.

.. code-block:: text

    y=H  +-----------------------------------+
         |  [ align A, C1  R0, pins down ]   |
         |  ..... channel .....  mf_bank A  <| smp_*        notch
         |  [ align A, C0  MX, pins up   ]   |              (recovery block)
         |                           throat <| clk_core, rst_core_n
         |            bm  acs  coef          +---------- est_* --------------+ y=0.6H
         |                                    throat  est_rx  mf_bank B      |
   byte_*|                 st_decode         [ align B, C0  MX, pins up   ]  |
         |  [sv][sv][sv]                     ..... channel .....             |
         |   traceback, reorder              [ align B, C1  R0, pins down ]  |
         |  [sv][sv][sv]   csr_front  csr_regs                               |
    y=0  +----------------- csr_*, scan_*, clk_csr, rst_csr_n ---------------+
        x=0                                x=0.6W                          x=W

Path A's alignment pair sits in the north arm and path B's pair in the east arm.
A macro's signal pins all lie on one long edge, so each pair faces its pins across a channel of at least 40 um that opens toward the inner corner of the notch.
``bm_unit``, ``acs_array`` and ``coef_unit`` sit at the inner corner, where the read data of all four macros and the coefficient sets meet.
The filter banks sit at the inner ends of the arms beside the sample pins.
The survivor banks form two rows of three in the body's south-west corner, between the loop and the west edge, the lower row on the south edge, with their pins facing a shared channel in which the traceback pointers sit.
``st_decode`` is at the west edge beside ``byte_*``, and the register port is at the south edge.

An alignment macro's clock-to-output is about 5.3 ns at the slow corner (5.1 ns for a survivor macro), which leaves about 1 ns of a cycle.
Every macro output is therefore captured by a register at its pin with no logic before it, and a second register stage carries the data to the logic.

Clock tree and power grid
-------------------------

``clk_core`` enters at the inner corner.
The tree is built with leaf clusters of at most eight sinks, since the library's fanout limit of 8 binds the clock too.
It has fourteen macro clock sinks: ``A_CLK`` and ``B_CLK`` of each two-port macro, which share a leaf cluster, and ``A_CLK`` of each survivor macro.
The BIST clocks are tied in the wrappers.
``clk_csr`` has its own small tree at the south edge.
After routing, the routed repair gives an earlier clock to the flip-flops that launch the setup paths which fail or meet by less than its margin, where their own inputs have slack to spare (``flow/useful_skew.tcl``).
Such a clock pin moves to a net of its own tree that switches earlier, within 60 um and under the fanout limit of 8, and the move stays only where setup gets better and hold stays met; the changed nets are then routed again.
Its last step gives a later clock to the flip-flops that capture such paths, where their own paths out have slack to spare: the buffer of their leaf, or the buffer above it, takes a weaker size (``flow/capture_skew.tcl``).
A weaker size stays only where the worst setup slack gets better, or the total does with the worst within 0.01 ns of the best reached, hold stays met, no pin goes over its limits and the leaf's registers see at most 0.15 ns of clock slew at slow; the buffers on the failing paths may take weaker sizes where the worst or, with it unchanged, the total setup slack gets better.
So the compare-select loop's registers no longer share one insertion delay by design; the own clock-tree check reports their skew.

Metal1 follow-pins run horizontally.
Horizontal Metal5 stripes cross the standard-cell rows and, as a macro grid, the SRAMs' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).
Vertical TopMetal1 stripes join the Metal5 stripes and are the block's supply pins.
TopMetal2 belongs to the chip and carries nothing of the block, and signals route on Metal1 to Metal5.
The chip feeds the TopMetal1 stripes from its horizontal TopMetal2 straps at the pitch that the integration notes state, and the static drop must stay under 3% of the supply on each rail.

Scan and spare cells
--------------------

Full scan uses eight chains.
Chains 0 to 6 hold the core registers and are balanced, and chain 7 holds the register-clock registers, so no chain crosses clocks.
Chains are stitched by location after global placement, and none ends on a synchronizer's first stage.

Spare cells take 3% of the standard-cell area, in groups on a grid so that every logic cell lies within 50 um of a group.
Each group holds inverting gates, an XOR and an AOI or OAI cell.
A cluster of at least twelve XOR2 and eleven AND2 spares sits within 20 um of the truncation register in ``coef_unit``; the routed repair's last step moves every cluster cell that the legalizations of the tree stage took farther than that back to a free site beside a truncation flop, and routes its tie net again.
Groups near ``coef_unit`` and ``csr_regs`` also hold a scan flip-flop whose clock pin is on a leaf of the core tree and whose inputs are tied, so it is in no chain.
One more spare scan flip-flop sits beside the write enable register of ``csr_front``, clocked by ``clk_csr``, so that a register of the register clock can be added without moving a clock pin.

Second stepping
---------------

The second stepping changes metal only and uses spare cells.
All layers through Cont, base fill included, stay identical, and no cell is added or moved.

- The feedback table word is rounded to nearest: a 12-bit increment of ``T >>> 1`` by the half bit, from twelve XOR2 and eleven AND2 spares between the truncation register and the table. The base leaves at least 5 ns of slack on that path at the slow corner.
- STATUS bit 0 becomes a sticky overrun bit, set by ``align_ctrl``'s overrun event and cleared by writing one. It uses a spare scan flip-flop near ``csr_regs``, which joins a core chain by metal after the nearest flop of a shortest chain, so the core chains stay balanced.

The RTL of the second stepping is a patch in ``eco/`` on the frozen RTL and testbench.
``make eco-rtl`` applies it to a copy in ``build/eco/`` and writes ``build/eco/design.json``, which names the patched copy, and ``make eco-bench`` runs the testbench on it.

The clear needs bit 0 of the write data, which the base reads nowhere, so synthesis leaves out its register in ``csr_front``.
The respin builds that register from the ``clk_csr`` spare flip-flop beside ``csr_front``'s write enable register, which is on a ``clk_csr`` leaf already.
It takes the capture enable of the other write data bits and joins chain 7, and no clock pin moves.
``csr_wdata[0]`` has no input buffer in the base, and no spare is a buffer, so a spare inverter takes the port.

``flow/respin.tcl`` makes the change on the base's ``6_final.odb``.
It finds the truncation register and the other registers by name, the ``word_q`` D pins by tracing them back through buffers to the register, and the core reset, the address decode, the write strobe, the read enable and the capture enable by their logic function.
Where an existing net carries a needed signal it is used, and the rest is built from the spare gates nearest the change.
The script fails when a match count differs from the expected one, when a change uses more than 30 spare cells, or when any instance's master, origin or orientation differs from the base.
The touched nets are routed again incrementally, and the metal fill is drawn again.
A net that loses its ``word_q`` loads keeps its long wire to the register read multiplexer with less gate area, and the overrun event becomes a long net to one gate, so either can break the antenna ratio after routing.
No diode can be added, so both inputs of an unused spare XOR2 beside the violating pin go on such a net, one XOR2 for each 2.7 times the limit (its two inputs hold 1.8 times a NAND2's gate area, the most for each load under the fanout limit of 8), and with one load left under that limit one XOR2 input; the net is routed again, and these gates count among the change's spares.
Where a new load can take any of several buffered copies of a signal, it takes the copy whose pins and the new load span the least, since that copy's whole wire is routed again.

You build and check the respin with these targets, after the base's final results exist:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make respin-synth``
     - synthesizes the patched RTL with the flow's own synthesis into variant ``respin``, the netlist that equivalence compares with
   * - ``make respin``
     - runs ``flow/respin.tcl`` on variant ``base``, then the flow's final report and stream, and the base-layer fill, into variant ``respin``
   * - ``make respin-signoff``
     - ``signoff run signoff/saloum_det_respin.toml -D variant=respin``
   * - ``make respin-checks``
     - the base-layer XOR of the two GDS files, and the project's own checks on the respin, with the spare check accepting spares in use

Sizes and margins
-----------------

The size of the design is the synthesized count, not the early estimate of about 32,000 cells at eight states.
The flow's flat synthesis of the frozen RTL gives 52,470 logic cells at eight states and 48,290 at four (R14).
These counts include the flip-flops and leave out buffers, delay cells, ties and macros, as the sign-off's size check does.

.. list-table::
   :header-rows: 1

   * - Quantity (R14)
     - Four states
     - Eight states
   * - Logic cells, flat synthesis
     - 48,290
     - 52,470
   * - Flip-flops among them
     - 4,355
     - 4,820
   * - Area of the logic cells
     - 638,158 um2
     - 693,731 um2
   * - ``acs_array``, synthesized as a unit of its own
     - 10,898
     - 16,503
   * - ``surv_mem``, synthesized as a unit of its own
     - 4,122
     - 4,478
   * - ``bm_unit``, synthesized as a unit of its own
     - 23,137
     - 23,059

Only the compare-select array and the survivor unit take the state count.
``bm_unit`` computes all sixteen branch metrics at any count and is the largest unit, and its 78 cells of difference come from synthesis, not from its RTL (R14).
Units synthesized one by one add up to about 15% more than the flat count, because nothing is optimized across their ports, so their figures give shares and the flat figures the size.

The design stays at eight states.
The RTL and the outline are frozen (see RTL freeze), and the survivor memory is fixed at six single-port 256x16 macros, one for each bank that the traceback cycles through.
A survivor word carries two decision bits for every state (see Trellis), so eight states fill exactly the 16 bits of a macro.
Four states would save 4,180 logic cells (8%) and leave the upper half of every survivor macro unused, and sixteen states would need two macros for each bank, twelve in all.

The outline follows from the synthesized area.
The floorplan step counts the standard cells at their scan size with one tie cell for every tied pin, adds 4% for the spare groups (3% remains after the clock tree and repair add cells), adds the ten macros, and divides by the starting utilization of 50%.
The L's core is the bounding box less the notch, 84% of it, and the width is the larger of two figures: the width at which the east arm holds a two-port macro and its clearance unrotated (0.4 W at least 702.83 um plus 40 um), and the width that keeps the plan's aspect of 1.2.
The height then gives the core area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at the start of placement (scan size, ties)
     - 811,327 um2
   * - Spare groups (4%)
     - 32,453 um2
   * - Macros (four 2P 256x32, six 1P 256x16)
     - 553,829 um2
   * - L core at 50%
     - 2,790,108 um2
   * - Die
     - 2,000 um by 1,710 um, notch 800 um by 684 um

The read path of an SRAM leaves little of the cycle.
A two-port macro's clock-to-output is about 5.3 ns at the slow corner, so a register at its pin has about 7.14 - 0.21 - 5.3 - 0.2 = 1.4 ns for the wire and its own setup time, and no logic may come before it.

The compare-select loop has the whole cycle less the setup uncertainty and the flip-flop's own overhead: 7.14 - 0.21 - 0.45 = 6.5 ns at the slow corner, of which the 5% derate takes about 0.3 ns.
The loop holds one carry-save reduction and an 18-bit carry-propagate add, six 18-bit comparisons in parallel, the decision logic and the select with its fanout to 84 register bits for each state.
Every step flag is kept out of it: filler steps have their branch metrics zeroed in ``bm_unit``, and a restart clears the path metrics and feedback at the step before it.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - STATES
     - 8
     - trellis states (RTL parameter, 4, 8 or 16)
   * - COEF_LATENCY
     - 32 cycles
     - from taking a packet to its set being ready
   * - EST_LATENCY_MAX
     - 96 cycles
     - latest estimate after the pilot, at the full sample rate
   * - READ_DELAY
     - 5 cycles
     - from a beat's acceptance to the first step that can read it
   * - SET_RELEASE
     - 16 steps
     - from a frame start to the release of the set that was active before
   * - MIN_FRAME
     - 512 beats
     - shortest frame
   * - DRAIN_STEPS
     - 1,600 steps
     - filler steps in one drain
   * - MARKS
     - 4
     - marks kept
   * - EVENTS
     - 16
     - step events queued for ``st_decode``

RTL freeze
----------

The RTL is frozen, and its last change is commit 22801f5.
An RTL change needs a reason from a report, a review or a failing test, and its commit states that reason.
The outline is frozen with it: a die of 2,000 um by 1,710 um with a notch of 800 um by 684 um at the northeast corner, an L of 2,872,800 um2, and an L-shaped core of 2,790,108 um2 inside a 10 um margin.
