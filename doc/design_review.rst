Saloum-DET design review
========================

The plan was reviewed before any design work by readers who had only the requirements and the plan.
A second reading of the plan and the requirements followed, and its cases are entered below as S1 to S5.
Each row gives the failing case, its severity, the fix, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The read side starts frame N+1 before its coefficients are computed, so its first steps use frame N's values. Waiting with a single set instead adds the computation time to the lag at every frame until the buffer overruns.
     - serious
     - Two coefficient sets. A frame starts when its set is ready, each step carries its set index, and the feedback lookahead uses the next step's set. The estimate latency limit counts the computation (EST_LATENCY_MAX = 96 cycles).
     - ``est_late`` (every estimate at the limit, eight frames, no overrun); ``overrun`` (one cycle past it)
   * - R2
     - A missing sample beat stalls the read side for a cycle, and a survivor word written in that cycle becomes a false step. After a reset, pointers decode banks never written.
     - serious
     - One step enable from ``align_ctrl`` moves every unit behind the read side. Latency is counted in steps, and no byte leaves before a decoded period holds decisions written since the reset.
     - ``gaps``; ``core_reset_frame`` and ``core_reset_packet``
   * - R3
     - After a core-only reset the detector counts frames from zero while the estimator's tags go on, so every later estimate is discarded. A reset inside a packet leaves ``est_rx`` out of step.
     - serious
     - The frame tag travels in ``smp_tuser[7:0]``. ``est_rx`` counts beats from zero after a reset and discards a packet whose ``est_last`` is not on its fourth beat (see S3).
     - ``core_reset_frame``; ``core_reset_packet``
   * - R4
     - Rounding the feedback word from scattered spares exceeds 30 gates and the path's slack, and a truncated top code wraps to the most negative value when rounded.
     - serious
     - The table word is 12 bits and is saturated at the top code with a zero half bit. An XOR2 and AND2 spare cluster sits beside the truncation register, and that path keeps at least 5 ns of slack.
     - ``topcode``, and ``topcode_rounded`` in the second stepping's testbench; the model's self-test of the top code; the second stepping's gate count and timing
   * - R5
     - A grid against the kit's layer directions crosses none of the SRAMs' vertical Metal4 supply pins and offers the chip no feed crossing.
     - serious
     - Metal1 follow-pins, horizontal Metal5 stripes and macro grid, vertical TopMetal1 block pins, nothing on TopMetal2, every macro R0 or MX, and an outline wider than tall.
     - sign-off grid and ir checks fed at the TopMetal1 and TopMetal2 crossings; floorplan check in CI
   * - R6
     - After a dropped frame the first pointer to cross the restart enters the previous frame's last step in a state picked from tied metrics.
     - moderate
     - A restart and a drain mark their step with its best state, and a pointer crossing the mark loads that state.
     - ``overrun`` (the previous frame's last bytes are compared with the model); ``drain``
   * - R7
     - Each two-port macro has two clock pins, so the tree has fourteen macro sinks, and the BIST clocks need ties.
     - moderate
     - Fourteen macro sinks, each two-port macro's pair in one leaf cluster, BIST clocks tied in the wrappers.
     - clock tree report of the first routed run; sign-off clocks check
   * - R8
     - The core raises its acknowledge and is then reset, and the register port returns the cleared read data.
     - moderate
     - The core-side read data register has no reset and loads only when the core serves a read. The core serves nothing in reset, and its acknowledge falls only when the request falls, in reset too, so a served request is not served again.
     - ``core_reset_read``: reads, writes and counter reads across a core reset; an acknowledge that a serve after the reset cannot have given must carry the data from before it, and after such a write DRAIN_IDLE must read its reset value
   * - R9
     - Rotating path B's macros turns their pins away from the inner corner.
     - moderate
     - No macro is rotated. Path B's pair faces its pins across a channel that opens toward the inner corner.
     - floorplan check of orientation and pin edge in CI
   * - S1
     - In the base the half bit of the truncation register drives nothing, so synthesis removes it with its saturation logic, and the second stepping cannot round without rebuilding it from spares.
     - serious
     - The truncation register, half bit included, is readable as FB_LAST and carries a keep attribute. The routed netlist is checked for it beside the spare cluster before the base is frozen.
     - ``topcode`` (reads FB_LAST); floorplan check of the spare cluster
   * - S2
     - The filler steps of a drain leave as false bytes, and a new frame after a drain starts in the middle of a byte.
     - serious
     - ``align_ctrl`` queues the numbers of frame-start steps and of filler runs, EVENTS = 16 of them, above the 13 that the frame and drain rules allow within the 1,536 steps that an event stays queued. ``st_decode`` gives no bit for a filler step and restarts the byte and the space-time pair at each frame start.
     - ``drain``, which also plays the cases drain_events and drain_frames, each with nine events queued at once
   * - S3
     - Discarding every beat up to the first ``est_last`` after a core reset throws away the first complete packet after power-up, and that frame overruns.
     - serious
     - The rule is removed. Beats are counted from zero after a reset, and the fourth-beat check rejects a packet that the reset cut.
     - ``core_reset_packet``; every run (the first packet after power-up is used)
   * - S4
     - An asynchronous core reset drops ``est_ready`` and ``byte_valid`` at an arbitrary time, inside the neighbours' setup windows.
     - moderate
     - ``reset_sync`` synchronizes the assertion as well as the release, so both outputs change only at core clock edges.
     - ``core_reset_frame`` (outputs low in reset); sign-off timing of the outputs
   * - S5
     - A register domain reset clears the address and data of a write that the running core is still completing.
     - moderate
     - ``csr_front`` holds the address, write enable and write data in registers without reset, loaded only when a request starts.
     - ``csr_reset``
