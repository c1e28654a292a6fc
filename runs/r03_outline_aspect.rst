R03 Outline aspect
==================

Flow variant ``base`` ran the RTL of commit 50152f8 (fast adders kept, ``SYNTH_ARGS = -noabc``) through global placement and repair.
Scan flip-flops were now counted at their own size in the outline, with one tie cell for every tied pin.

.. code-block:: text

   Outline: standard cells 811327 um2, spares 32453 um2, macros 553829 um2
   Outline: die 1860.0 x 1840.0 um, notch 744.00 x 736.00 um
   Outline: L core 2796758 um2, utilization with spares 50.0%

The outline script fixed the width at the smallest that lets the east arm hold a two-port macro unrotated, and raised the height until the utilization came to 50%.
With the measured area the die became almost square, against the plan's outline, which is wider than tall so that the vertical TopMetal1 supply pins cross the chip's horizontal TopMetal2 straps in many places.
The width now also follows the plan's aspect of 1.2 (``OUTLINE_ASPECT``), and the next run gave a die of 2,000 by 1,710 um at 50.1%.
Detailed placement then stopped in the spare script:

.. code-block:: text

   [ERROR FLW-0938] spares: the logic cell at (512.1, 620.5) lies 101.5 um from the nearest free group point

The cell sat in the 20 um gap between two survivor macros, where the rows are cut, and global placement leaves such cells for legalization to move.
The spare script now measures reach only from cells on a row, and the check after detailed placement measures every cell at its legal place.
The placement of this run was timed (record R04) and not used further.
