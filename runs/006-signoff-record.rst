Sign-off pass of the base revision
==================================

After the fixes of the first whole run (allowed constant ``rel_tag`` bits, port input buffers kept through repair), the layout was built again with ``make final`` and the whole sign-off command ran with ``--record`` (every check, modes func and shift, corners SS, TT and FF, 4 cores, 52 minutes) on commit c71d7d8. It ended SIGNOFF PASS, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 59 s
   PASS  electrical   19 of 19 items passed, 562 s
   PASS  slack        36 of 36 items passed, 564 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  gatesim      24 of 24 items passed, 2272 s
   PASS  clocks       10 of 10 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2648 s
   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +51.4 / +219.4 / +305.3
     - +56.8 / +222.3 / +307.2
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +30.6 / +23.7 / +6.7
     - +21.5 / +12.7 / +3.6
   * - Worst setup slack, shift, SS (ps)
     - +4,401
     - +4,407
   * - Clock latency, skew, port skew (ps)
     - 344, 60, 44
     - 340, 45, 33
   * - Clock-pin slew at TT (ps, limit 60)
     - 52.0
     - 54.9
   * - Static IR drop, VDD / VSS (limit 3%)
     - 1.49% / 1.23%
     - 1.49% / 1.23%
   * - Placed cells, utilization
     - 94,471, 51.76%
     - 96,727, 52.10%
   * - SLVT share (measurement script)
     - 0.88%
     - 1.97%
   * - Router violations, judged DRC markers, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0

Keeping every buffer through repair added about 2,300 cells and cost 3 ps of fast-corner hold, which is the thinnest margin of the run (+3.6 ps on a scan path into a write-buffer entry). The DRC deck ran on 76 of the 377 windows of the die, as the command samples them, and found only markers of the 13 rules that stock blocks also break. IR drop and power rest on the specification's estimate of 1.0 mW for each macro, and every path through a macro on its typical-only timing view, so those figures are estimates.

The project's own checks passed on this layout: the four-state reset check on RTL and synthesized netlist, the scan shift through all 16 chains, the measurement script and the floorplan check, and each failed on its bad case.
