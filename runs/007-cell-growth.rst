Cell growth of the base revision
================================

The base revision has 70,061 cells after synthesis and 96,727 in the routed layout of run 006, 38.1% more. ``make growth`` writes the database of every layout stage as DEF, and ``scripts/cell_growth.py`` classes each cell by its master, by the name that the flow gave it and by the stage in which that name first appears. A hold buffer is classed by the pins that it drives, followed through the buffers that the flow added, and failing that by where it starts. No cell was left without a class, and the count of the routed layout equals its figures report. ``make growth-bad`` shows that the script fails on a cell whose name the flow never gives.

The two figures count the same kind of cell. The layout figures (``6_final_checks.rpt``) count every instance except macros, taps, end caps, fill and decap, and the synthesis figure is the synthesized netlist's 70,085 instances less the 24 macros. The routed DEF holds 211,528 components: the 96,727 cells, 24 macros, 892 well taps, 5,170 end caps and 108,715 fill and decap cells. Sign-off's cell area of 12,613 um2 is the area of the 96,727 cells, and the figures report's 12,789.8 um2 adds the taps and end caps.

.. code-block:: text

   cell growth: final counts 96727 cells, as build/pnr/reports/asap7/doq/base/6_final_checks.rpt reports
   cell growth: 70061 cells in synth, 96727 in final (+38.1%)
   Synthesized cells on another master in final: 7682, 4110 of them by Vt alone (the scan flop swap left out)

.. list-table:: Cells by class and stage (area in the routed layout)
   :header-rows: 1

   * - Class
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routed
     - Change
     - Area (um2)
   * - Synthesized cells kept
     - 70,035
     - 70,035
     - 68,078
     - 68,078
     - 67,977
     - -2,058
     - 10,417.1
   * - Tie cells
     - 26
     - 92
     - 1,548
     - 1,548
     - 1,548
     - +1,522
     - 67.7
   * - Port buffers
     - 0
     - 0
     - 1,288
     - 1,288
     - 1,288
     - +1,288
     - 100.7
   * - Scan enable tree and scan output buffers
     - 0
     - 0
     - 353
     - 353
     - 353
     - +353
     - 33.7
   * - Clock tree
     - 0
     - 0
     - 0
     - 830
     - 830
     - +830
     - 135.4
   * - Repair in placement (``rebuffer*``)
     - 0
     - 0
     - 11,858
     - 11,858
     - 11,831
     - +11,831
     - 808.0
   * - Slew and capacitance repair (``load_slew*``)
     - 0
     - 0
     - 528
     - 528
     - 673
     - +673
     - 73.5
   * - Setup repair, buffers and rebuilt logic
     - 0
     - 0
     - 0
     - 977
     - 1,520
     - +1,520
     - 95.5
   * - Hold buffers, macro inputs
     - 0
     - 0
     - 0
     - 655
     - 1,019
     - +1,019
     - 79.8
   * - Hold buffers, scan paths
     - 0
     - 0
     - 0
     - 3,981
     - 5,151
     - +5,151
     - 414.3
   * - Hold buffers, paths from input ports
     - 0
     - 0
     - 0
     - 2,539
     - 2,854
     - +2,854
     - 247.0
   * - Hold buffers, other
     - 0
     - 0
     - 0
     - 369
     - 1,683
     - +1,683
     - 140.3
   * - Counted cells
     - 70,061
     - 70,127
     - 83,653
     - 93,004
     - 96,727
     - +26,666
     - 12,613.0
   * - Macros, taps and end caps (not counted)
     - 24
     - 6,086
     - 6,086
     - 6,086
     - 6,086
     -
     - 5,794.7
   * - Fill and decap (not counted)
     - 0
     - 0
     - 0
     - 0
     - 108,715
     -
     - 13,114.3

Two steps make most of the growth. Timing-driven global placement runs design repair inside placement and keeps what it builds, 11,858 buffers and inverters (5,289 and 6,569), while 879 buffers and 1,078 inverters of the synthesized netlist go. Hold repair adds 10,707 buffers (881.4 um2) after the clock tree and at global route. Almost half of them are on scan paths, before 3,708 of the 12,781 scan inputs. A further 2,854 sit on paths from input ports, because the constraints give every input a minimum delay of 0 from the mean clock arrival. Only 1,019 are at macro inputs, on 761 of the 1,872 data, address and enable pins (one to six each), far fewer than the specification's estimate of about five for each pin. Of the 1,548 tie cells, 1,536 hold the write-mask pins (``wmask_in``) of the macros high, one cell a pin. Setup repair added 1,520 cells, and the repairs put 7,682 synthesized cells on another master, 4,110 of them by Vt alone. The global-route and routed databases hold the same cells apart from fill. The layout log lines behind these steps are in ``tools/logs/layout_cells.txt``.

ECO share
---------

``make eco-share`` compares the base DEF with the DEF after the ECO rounds (``BASE_DEF`` and ``ECO_DEF``), matches components by name and fails when more than 3% of the base's instances are added, removed, put on another master (a size or a Vt) or moved (a location or an orientation). Each touched instance counts once. Fill and decap cells are left out of the base and of the changes, because every round's fill step removes them and places them again. Every other instance counts, taps, end caps, tie cells and macros included, and so does every neighbour that legalization moves. The base then has 102,813 instances, and all rounds together may touch 3,084 of them. Counted against the 96,727 cells alone, the limit would be 2,901. Compared the same way, the flow's own repair at global route touched 14,753 of the 99,090 instances of the clock tree stage (14.89%), about five times what every ECO round together may touch.

.. code-block:: text

   touched            0   0.00% of 102813 base instances, limit 3%
   eco share: pass, 0 of 102813 instances touched (0.00%)

That is the base compared with itself. ``make eco-share-bad`` passes a layout whose fill alone changed, and fails on two of 20 instances moved (10%), on a cut-off COMPONENTS section, on a base of fill alone and on a missing file.

Not checked
-----------

- A hold buffer that drives logic is classed by where it starts (input port or other), not by the register behind that logic.
- The port buffer row counts only the cells that still have the names that port buffering gave. Repair in placement replaced 22 of the 1,004 input and 249 of the 555 output buffers, and 492 of the 579 output ports are now driven by ``rebuffer*`` cells.
- No timing was run, and no ECO layout exists yet to compare with the base.
