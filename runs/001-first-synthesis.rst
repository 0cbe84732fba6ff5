First synthesis
===============

The first synthesis of the full RTL (commit aaa6878, at 1.30 ns, slow-corner RVT and LVT libraries, registers kept by name) decided the planned size. ``make synth`` gave 70,085 cells, of which 12,781 are registers, and 15,084 um2, of which 9,580 um2 are standard cells and 5,504 um2 the 24 macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan (cells, flops and others)
   * - Scoreboard
     - 29,370
     - 4,730
     - 3,723
     - 14,100
   * - Result path
     - 21,910
     - 3,904
     - 3,148
     - 6,900 (buffers only)
   * - Issue
     - 10,660
     - 2,706
     - 1,569
     - part of 16,500
   * - Queue
     - 6,331
     - 827
     - 835
     - part of 16,500
   * - Insert
     - 1,667
     - 601
     - 290
     - part of 16,500
   * - Configuration, capture, top
     - 123
     - 13
     - 16
     -

Cause
-----

Area is where the plan put it, but the cells are small (0.137 um2 on average), so the count is 2.5 times the plan's for logic other than flops. The scoreboard holds 4,096 state flops for the per-tag pending release that replaced the plan's release queue (R14 of the design review), and every per-tag update is a flop with its own enable. The result path's six 512-to-1 generation selects and its forty buffer entries of 73 bits come to about 22,000 cells.

Decision
--------

The planned size is corrected to about 80,000 cells: the synthesized count plus the plan's 10,500 for hold buffers, scan, and the clock tree. That is within the specification's bound of 100,000. The write-buffer depth stays at 5, because the workload's stall figure (0.43% of cycles) is the one that sets it.

Not checked here: timing beyond the synthesis estimate (met by 3 ps at 1.30 ns and by 1 ps at 1.25 ns in a separate synthesis), which the placement run measures.
