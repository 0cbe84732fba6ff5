Frozen outline
==============

Utilization after routing was 55.16% on the trial outline, because the tree and hold repair add about three points to the placed 51.9%. The outline was therefore computed again from the routed area (see the floorplan guide, Outline) and fixed at 285.714 x 129.870 um, and the flow was run again unchanged otherwise (``make final``, commit of the freeze).

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Frozen outline
   * - Die (um)
     - 277.398 x 126.090
     - 285.714 x 129.870
   * - Utilization, placed
     - 51.9%
     - 48.95%
   * - Utilization, routed
     - 55.16%
     - 51.76%
   * - Cells
     - 94,774
     - 94,471
   * - SLVT share
     - 0.79%
     - 0.88%
   * - Slow setup, flow's final report (ps)
     - +70.6
     - +41.8
   * - Fast hold, flow's final report (ps)
     - +6.3
     - +10.1
   * - Router violations
     - 0
     - 0

The flow's worst setup slack fell by 29 ps on the larger outline, because the longer wires between the north-edge pins and the macro rows add delay. It is still met at 1.30 ns.
