Saloum-DET runs
===============

Each row is one flow run. Record R06 is a scan shift simulation of R04's database.
R07 is the landed flow on the landed RTL.
Slack figures are at the slow corner in ``func``, from the stage named, and estimates where the stage has no extracted parasitics.
Area is the flow's design area (cells and macros) at the last stage reached, or the synthesized area where the run stopped earlier.

.. list-table::
   :header-rows: 1

   * - Record
     - Variant
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - base (first)
     - draft before 3a0156a
     - global placement
     - -3.91
     - -1,642
     - not run
     - 26.2% of tiles (placer)
     - not run
     - 1,720,387 (synthesis, with buffers)
   * - R02
     - int1
     - draft before 3a0156a
     - detailed placement
     - -3.32
     - -1,791
     - not run
     - not read
     - not run
     - 1,440,713
   * - R03
     - base
     - 50152f8
     - placement repair (detailed placement stopped)
     - -1.60
     - -644
     - not run
     - not read
     - not run
     - not read
   * - R04
     - l3
     - this landing
     - detailed placement
     - -1.198 as placed, -0.179 after repair
     - -363.8, -6.1 after repair
     - not run
     - 23.4% of tiles (placer)
     - not run
     - 1,470,215
   * - R05
     - l3
     - this landing
     - clock tree, repair stopped
     - -1.42 before repair
     - not read
     - -0.94 before repair
     - not run
     - not run
     - not read
   * - R07
     - fx
     - this landing
     - clock tree, repair stopped
     - -1.162 as placed, -0.250 after placement repair, -0.363 during the tree's repair
     - -387.9, -37.4 after placement repair
     - not read
     - not read
     - not run
     - not read
