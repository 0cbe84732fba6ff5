First placement
===============

The first run of the floorplan and placement scripts (``make place``, 8 threads) on the first netlist sized the outline and showed how much of the 1.25 ns target the RTL already meets.

The first placed area was 11,720.7 um2 of cells and taps, and the macros take 5,617.9 um2. At 52% utilization and 2.2 to 1 this gives a die of 277.398 x 126.090 um with a 2.16 um margin to the core. The run with that outline placed 82,014 cells and 5,865 taps at 51.75% utilization, with 2.34% SLVT cells, in 37 s.

.. list-table::
   :header-rows: 1

   * - Period
     - Worst setup slack, func
     - TNS
     - Worst setup slack, scan_en free
   * - 1.30 ns
     - +63.0 ps
     - 0
     - +31.1 ps
   * - 1.25 ns
     - +38.0 ps
     - 0
     - +6.1 ps

Slack is at the slow corner with ideal clocks, 40 ps of uncertainty and 5% derates. The worst path with ``scan_en`` free in the flow runs from the ``scan_en`` pin, whose budget is half the period, through its buffer tree to the scan enables of the output queue. Sign-off holds ``scan_en`` at 0 in the functional mode, so that path is timed only in the shift mode at 10 ns.

The functional margin at 1.25 ns after placement is 38 ps, so no RTL change was made for timing before the clock tree. The paths that the 1.25 ns revision needs most are those from ``iss_ready`` to the output-queue registers and clock-gate enables, and the release pick of the scoreboard.
