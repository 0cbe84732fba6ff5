Compact derivative: setup repair after the tree
===============================================

Run 022's growth table showed the compact derivative spending more than the base on setup repair: 1,432 cells (161.4 um2) of rebuilt logic against the base's 88 (8.9 um2), and 1,602 setup buffers (96.7 um2) against 1,432 (86.6 um2). This run found the stage and the paths that set them, fixed the cause in ``flow/compact/``, and routed the derivative on its locked outline of 459 rows. The figures are the flow's and the growth script's unless a line names the sign-off command. Every layout of this run starts from the same placement, which a clean build repeats.

Where the logic is rebuilt
--------------------------

The growth table of run 022 puts 1,364 of the 1,432 rebuilt cells at the clock tree stage, in the repair that ``flow/compact/cts_post.tcl`` runs after the scan reorder. By its log that repair found 202 failing endpoints (worst -143.7 ps, total -5,340 ps), sized and buffered them to a worst of +13.0 ps with 11 endpoints still short of the slack that it keeps in hand, and then rebuilt 1,175 cones of logic.

The base's repair at the same stage starts from 87 endpoints (WNS -81.0 ps, TNS -1,420 ps), ends its buffering with none left and rebuilds nothing. A probe stopped both flows after the tree and the reorder, before the repair, and reported every failing setup path at SS with its cell and wire delay (the split of *Vivado Timing Violations in Practice: From Analysis to Optimization Strategy*, section 3.2):

.. list-table:: Failing setup paths at SS before the repair after the tree, flow timing
   :header-rows: 1

   * - Paths
     - Base
     - Derivative, run 022's flow
     - Mean cell / wire delay in the derivative (ps)
   * - ``scan_en`` to scan-enable and clock-gate test pins
     - 85
     - 143
     - 410 to 471 / 79 to 120 to the flops, 209 to 275 / 133 to 164 to the clock gates
   * - Register to register, ``u_result``
     - 0
     - 45
     - 1,197 / 17
   * - Register to register and to clock-gate enables, ``u_scoreboard``
     - 0
     - 14
     - 1,201 / 21
   * - Input port to clock-gate enable
     - 2
     - 0
     -

The ``scan_en`` paths fail in both flows by similar amounts; they are timed only in the flow, which leaves ``scan_en`` free, and sign-off holds ``scan_en`` constant in both modes. The register paths are the derivative's own. Their wire delay is small, and each of the 59 launches from a flop whose ``QN`` drives 19.8 to 34.5 fF. On the worst, ``u_result.pointer[40]`` drives 34.5 fF, 33.4 fF of it wire to ``u_insert.src_tag[47]/SI`` 164 um away, so its SDFHx1 output takes 293 ps with a 545 ps slew; in the base the same flop drives 1.0 fF to its neighbour's ``SI``. The cause is the scan order, not the placement density or the north band: every failing register path carries a long scan link on its launching flop.

The scan links, measured from pin to pin on the placed database:

.. list-table:: Scan links (QN to the next flop's SI)
   :header-rows: 1

   * - Layout
     - Total length (um)
     - Over 60 um
     - 30 um or more on a net that logic also reads
   * - Base, after placement and after the tree
     - 20,340 and 20,373
     - 0
     - 29 (916 um)
   * - Derivative, the stitch after placement
     - 25,349
     - 0
     - 57 (2,095 um)
   * - Derivative, run 022's reorder after the tree
     - 49,495
     - 152
     - 296 (22,498 um)
   * - Derivative, leaves along a short path (this run)
     - 30,245
     - 13
     - 51 (3,180 um)

Run 022's reorder put the leaves of each run of one clock-gate group in the order of the mean position of their flops in the stitch. The stitch goes out from the scan pins and back, so a leaf passed on the way out and on the way back had its mean halfway, and the chain jumped across the group to reach it. ``flow/compact/scan_reorder.tcl`` now orders the leaves of a run along a short path between their middles, from the leaf of the run's first flop to the leaf of its last, nearest leaf first and then shortened by 2-opt, with a step between leaves of different parents costing 20 um more (``SCAN_PARENT_PENALTY``), and the flops of a leaf nearest first. The first and last flop of each chain stay, so no chain ends on a port register. Links between leaves stay at 852 (863 before); 276 of them join leaves of different parents (336 without the penalty).

The repair's own target
-----------------------

With the shorter links (layout A below), the repair after the tree starts from 152 endpoints, the same ``scan_en`` paths and a few register paths. Buffering leaves 2 endpoints short of the slack that the repair keeps in hand, by 1.7 ps in all, at a worst slack of +17.8 ps, and the repair then rebuilt 959 cones of logic (1,031 cells, 105.2 um2) for them. The derivative now sets ``SKIP_PIN_SWAP = 1`` in ``flow/compact/config.mk``, which the flow passes to ``repair_timing`` as ``-skip_pin_swap``: setup repair then swaps no pins and rebuilds no logic, after the tree and at global route. Layout B reached +37.1 ps at SS with no rebuilt cell.

Layouts
-------

.. list-table:: Routed on the locked outline (459 rows), flow figures
   :header-rows: 1

   * - Layout
     - Scan order
     - Setup repair
     - Cells (um2)
     - Utilization
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Run 022 (run 023's layout)
     - mean position in the stitch
     - rebuilds logic
     - 12,257.0
     - 52.41%
     - +38.0
     - +11.2
   * - A
     - short path, no parent penalty
     - rebuilds logic
     - 12,214.5
     - 52.29%
     - +19.5
     - +11.5
   * - B
     - short path, no parent penalty
     - keeps the logic
     - 12,175.4
     - 52.18%
     - +37.1
     - +11.1
   * - C
     - short path, parent penalty 20 um
     - keeps the logic
     - 12,159.4
     - 52.13%
     - +42.0
     - +10.2

Every layout ended global route with all edges within their tracks (1,749 to 1,861 edges over the adjusted capacity, against 1,986 in run 022) and detailed routing with 0 violations. Layout C is the derivative's flow without the second hold repair of the input ports that run 025 adds.

Growth before and after
-----------------------

.. list-table:: Cell growth, run 022's layout against layout C (``make compact-growth``)
   :header-rows: 1

   * - Class
     - Run 022, cells
     - Run 022, um2
     - Layout C, cells
     - Layout C, um2
   * - Repair in placement
     - 11,252
     - 798.4
     - 11,532
     - 792.5
   * - Slew, cap and fanout
     - 636
     - 82.5
     - 637
     - 76.9
   * - Setup repair, buffers
     - 1,602
     - 96.7
     - 1,454
     - 90.7
   * - Setup repair, logic
     - 1,432
     - 161.4
     - 0
     - 0.0
   * - Hold, macro inputs
     - 1,085
     - 86.9
     - 1,120
     - 90.7
   * - Hold, scan paths
     - 152
     - 12.2
     - 210
     - 17.2
   * - Hold, input ports
     - 3,699
     - 316.5
     - 2,865
     - 239.4
   * - Hold, other
     - 1,598
     - 123.5
     - 1,639
     - 134.7
   * - Counted cells
     - 90,815
     - 12,257.0
     - 90,256
     - 12,159.4

With the logic kept, the repair at the tree no longer takes out the 280 placement-repair buffers that the rebuilt cones had absorbed, so that class is 280 cells larger and 5.9 um2 smaller. The hold buffers behind the input ports fall from 3,699 to 2,865, most of the fall at global route (869 added there in run 022, 92 in layout C); run 025 looks at that class. The scan paths take 210 hold buffers, 58 more than run 022's 152: the leaf path joins fewer leaves of different parents than its first form (layout B, 234) but more than the order by mean position did.

What is still open
------------------

- Hold at the input ports with ideal edges, as the hand-off views time them, read -0.4 ps at FF on layout C in a session with the flow's parasitics; run 025 takes this up.
- The 210 scan-path hold buffers are above run 023's 152.
- The ``scan_en`` paths to the scan-enable and clock-gate test pins are repaired in the flow although sign-off never times them; the base does the same, and the derivative keeps it.
