R06 Scan shift through every chain
==================================

``scripts/scan_shift.py`` writes the netlist of a database, compiles it in Icarus with the kit's cell and SRAM models and ``tb/scan_shift_tb.sv``, and shifts a random pattern through all eight chains at 25 MHz with ``test_mode`` and ``scan_en`` high.
Each chain's output must repeat its input after as many cycles as the chain report gives flip-flops.
It ran on the legalized database of variant ``l3`` (record R04), before any clock tree:

.. code-block:: text

   scan shift: 747 cycles through 8 chains
   chain 0: 682 flops, 65 bits compared, 0 wrong
   chain 3: 683 flops, 64 bits compared, 0 wrong
   chain 7: 42 flops, 705 bits compared, 0 wrong
   SCAN PASS

With chain 3's length given one short (``SCAN_LENGTHS``, a deliberately wrong input), the same simulation failed:

.. code-block:: text

   chain 3: 682 flops, 65 bits compared, 41 wrong
   SCAN FAIL

The final netlist, after the tree and routing, has not been simulated yet.
Note that the kit's models in Icarus lose bits behind a clock tree unless Q has a delay, which that run will have to allow for.
