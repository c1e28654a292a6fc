Saloum-DET reference model
==========================

The reference model in ``model/saloum_model.py`` is bit-accurate to the specification (doc/plan.rst) for both steppings.
It runs in two parts.
A cycle model of ``smp_in``, ``est_rx``, ``coef_unit`` and ``align_ctrl`` takes the samples, estimate beats and ``rst_core_n`` of every cycle and gives the step stream, with each step's kind, set, frame step count and marks.
The step model then runs the filters, branch metrics, trellis, traceback and space-time decode on that stream and gives the bytes.
It needs Python 3.11 and NumPy, and all arithmetic is on integers.

You run it on a case folder like this, and it reports whether the bytes match ``expected.hex`` and the final register values match ``params.hex``:

.. code-block:: text

   python3 model/saloum_model.py tests/cases/overrun [--stepping 1] [--states 16] [--trace FILE]

Test cases
----------

``python3 model/gen_cases.py --out tests/cases`` writes every case folder, and ``--check`` regenerates them into a scratch folder and fails on any difference.
``--trace`` also writes one record per step (step, cycle, kind, set, ``k``, the sixteen branch metrics, survivor word and path metrics) to ``/var/cache/saloum/model/<case>.trace``.
The channel (``model/channel.py``) sends at 30 dB Es/N0, and the generator refuses to write a case unless every frame that the case does not corrupt on purpose decodes without a bit error.
The drain case is the exception.
It runs at 5 dB Es/N0, so that small changes of a metric, a coefficient or a mark's best state flip decisions, and its expected bytes hold the bit errors that the model computes exactly.
Its first frame is silent, starts on the first beat after reset and has a packet with zero delays, so its first steps read filter outputs that include the history a reset clears.
The generator reruns the model with each path's I or Q history starting at -1 instead of zero, and refuses the case unless the bytes change every time.
The frame's last beat leaves states 6 and 7 tied at the best metric when the drain records its mark, so the mark's tie rule decides the frame's last byte, and the generator checks that tie as well.
The second stepping's bench plays the base-stepping cases workload, gaps, est_late, core_reset_frame, core_reset_packet, mistag and drain as well, so the generator refuses any of them whose bytes or final registers differ when the model runs the second stepping.
The overrun case's kept frames have estimates that end 96, 95, 95, 96 and 94 cycles after their pilots, so its marks lie an odd and an even number of cycles apart in turn, and the generator refuses the case unless the model with a store of two marks decodes it differently.
The generator refuses drain_events and drain_frames unless the model queues at least nine step events at once in each; their frames are 518 beats long, because the channel's space-time coder drops the last bit of an odd-length frame and its quarter turn runs on across frames, and the generator turns each frame's estimate by the phase at which the frame starts.
It also refuses a case in which a mark is replaced before a pointer crosses it, the event queue holds more than EVENTS entries, ``est_ready`` is low outside a reset, or a decoded bit is due to leave within 64 cycles of a core reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Cycles
     - Bytes
   * - workload
     - ten 3,328-beat frames at the full rate, 33,280 bits counted
     - 35,384
     - 4,160
   * - gaps
     - random ``smp_tvalid`` gaps with garbage on the bus, estimate beats with random waits
     - 6,771
     - 321
   * - est_late
     - nine frames, each estimate's last beat EST_LATENCY_MAX cycles after the pilot
     - 7,703
     - 576
   * - overrun
     - third frame's estimate one cycle later, so the frame is dropped, then a stale copy, then nine frames of which every other one is dropped the same way, so that three marks are live at once
     - 10,285
     - 579
   * - core_reset_frame
     - ``rst_core_n`` low for 3 cycles in mid-frame, ``DRAIN_IDLE`` of 0x40 before it
     - 9,730
     - 448
   * - core_reset_packet
     - ``rst_core_n`` low for 3 cycles after two beats of a packet
     - 9,730
     - 448
   * - mistag
     - a stale packet, a mistagged packet, packets of three and five beats
     - 5,615
     - 320
   * - drain
     - at 5 dB, a silent frame whose last beat ties states 6 and 7 at the best metric, full drains, a drain cut short by new data with gaps, an overrun, and a frame whose set is ready before its first words are written
     - 15,784
     - 614
   * - drain_events
     - nine 518-beat frames, each held after beat 149 until a drain has started, so that nine step events are queued at once, the ninth a drain's first filler
     - 16,911
     - 153
   * - drain_frames
     - eight 518-beat frames 520 steps apart with DRAIN_IDLE at 0x0040, each held after beat 19 until a drain has issued two fillers, so that nine step events are queued at once, the ninth a frame start
     - 6,578
     - 513
   * - topcode
     - feedback tables at 4094 from above, at 4093, with ``X`` and ``QA`` saturated, and small odd entries
     - 5,621
     - 321
   * - topcode_rounded
     - the same traffic with the second stepping, whose bytes differ from topcode
     - 5,621
     - 321
   * - sticky
     - second stepping: the overrun case's dropped frame and stale packet, a drain, a 3-cycle ``rst_core_n`` in mid-frame, and a dropped frame after the reset, so STATUS bit 0 is set, cleared and set again
     - 10,759
     - 450

The Cycles column is the run length in line 6 of ``params.hex``.
Every transmission from the channel ends with 16 beats after its last frame, so that every bit of the last frame is issued before the drain.
The steps that those beats add are decoded as part of the last frame and appear in the expected bytes.

The self-test ``python3 model/test_model.py`` covers the table's saturation and rounding at the top code, the sticky overrun bit of the second stepping (its rule for an overrun in the cycle of a clearing write, and its value across the sticky case's core reset), the modular comparison, the tournament's tie rule, the predecessor tables for 4, 8 and 16 states and a traceback across a mark.
Each check also runs on a deliberately wrong input and must fail there.

Case files
----------

Every file in a case folder is plain hex text with one value per line, which ``$readmemh`` reads.
``samples.hex`` holds one line of 23 digits per core cycle, with ``rst_core_n`` in bit 90, ``smp_tvalid`` in bit 89, ``smp_tuser`` in bits 88:80 and ``smp_tdata`` in bits 79:0.
``estimates.hex`` holds one line of 25 digits per estimate beat, with ``est_last`` in bit 96, the earliest cycle at which the testbench may present the beat in bits 95:64 and ``est_data`` in bits 63:0.
``expected.hex`` holds one byte per line.
``params.hex`` holds one 32-bit value per line:

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - 0
     - lines in ``samples.hex`` (cycles)
   * - 1
     - lines in ``estimates.hex`` (beats)
   * - 2
     - lines in ``expected.hex`` (bytes)
   * - 3
     - ``DRAIN_IDLE`` that the bench writes before the traffic
   * - 4
     - stepping, 0 for the base and 1 for the second stepping
   * - 5
     - data bits that the throughput figure counts, 0 if the case is not for throughput
   * - 6
     - run length in cycles
   * - 7 to 11
     - final FRAMES, EST_DISCARDS, ST_MISMATCH, BYTES and FB_LAST (bits 12:0), as counted since the last core reset
   * - 12
     - second-stepping cases only: final STATUS bit 0, the sticky overrun bit

The final register values leave out the one-beat packets that the testbench adds on its own.
``README.txt`` says how the case was made and is not read by the testbench.

Channel and estimator
---------------------

Each antenna sends the space-time coded bits as SOQPSK-style symbols, with a quarter turn per bit, pulse ``h0`` on each symbol and pulse ``h1`` on the product of consecutive symbols, at two samples per bit.
Each path has a complex gain, a delay in bits and a leak of the other antenna at -20 dB, and white Gaussian noise is added before rounding to 10 bits.
The samples are scaled to about 120 rms per component.
Es/N0 is the energy of one bit's ``h0`` pulse at the receiver over the complex noise variance per sample.

The estimator oracle fills each packet from the true channel.
The delays include the filters' group delay of 3 bits, and the gains are scaled so that the larger component is near 1,800.
``rho``, ``kappa`` and ``xi`` cancel the pulse overlap two bits back, the ``h0`` and ``h1`` overlap and the leak's same-bit term.

Bit error rate
--------------

The bit error rate was measured with the bit-accurate model at eight states and the base stepping.
The run used 63 frames of 3,328 bits per point and counted only the data bits that came out as bytes, not the pilot.
Both paths had equal power, with delays of 2 and 6 bits, and each estimate's last beat came 60 cycles after the pilot.

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Data bits
     - Errors
     - BER
   * - 6 dB
     - 201,600
     - 3,173
     - 1.57e-2
   * - 8 dB
     - 201,600
     - 964
     - 4.78e-3
   * - 10 dB
     - 201,600
     - 297
     - 1.47e-3

The figures came from this command, with seeds 7, 8 and 9 for the three points (16 s per point):

.. code-block:: text

   python3 model/ber.py --es-n0 6 8 10 --bits 200000 --jobs 3

Note that ``h0`` and ``h1`` correlate strongly (38 against energies of 168 and 10), so one wrong bit also changes its ``h1`` symbol.
The smallest error distance is therefore below that of an isolated pulse.
A leak in quadrature to the path's gain also reaches the derotated output through the one-bit overlap of ``h0``, and ``xi`` does not cancel it.

Readings of the specification
-----------------------------

The specification states the control timing that decides a byte.
Where it leaves a detail open, the model takes the reading below, and the cases are built so that these readings do not change a byte.

#. The core is in reset in cycle ``c`` when ``rst_core_n`` was low at edge ``c - 2``. A beat or estimate beat in the first cycle after that is accepted. The core is out of reset at cycle 0, because the testbench writes its registers before then. Every case is idle in its first 16 cycles.
#. A frame's first step is issued in the cycle in which its set becomes ready, if its beat condition holds then.
#. A core reset returns ``DRAIN_IDLE`` to 0x400, because the register file is in the core domain. The value in ``params.hex`` applies only until the first core reset.
#. A mark is recorded when the step after it is issued. A pointer uses it if fewer than MARKS newer marks were recorded by the step in which the pointer reads the word above it.
