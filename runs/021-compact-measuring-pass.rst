Compact derivative: measuring pass
==================================

The compact derivative takes its outline from its own routed content, so it is first routed once in the base outline. ``make compact-measure-final`` runs the derivative's flow variant (``flow/compact/``) into ``build/compact_measure``, with a placed-utilization band of 40 to 54% of its own (design review R29), and ``make compact-measure-growth`` classes its cells by stage as run 007 did for the base. Three tries have been made so far. The figures are the flow's and the growth script's, and no sign-off run was made on any of them.

Every try keeps the repair inside timing-driven placement virtual (``GPL_KEEP_OVERFLOW = 0``) and merges the tie cells of the write masks after the repair that follows placement:

.. code-block:: text

   tie merge: 24 macros, 48 tie cells hold their write masks, 1488 tie cells removed

Try 1: the base's stitch
------------------------

The first try ran into a folder of its own with the base's stitch (``flow/scan_stitch.tcl``), which cuts the flops into 16 strips by location. The placement repair's buffers and the extra tie cells were gone as planned, but hold repair put 5,824 buffers on scan paths (464.9 um2), more than the base's 5,151. The stitch by location joins flops of different clock-gate groups along every chain, and each such link sees the skew between two branches of the tree at FF. On one placement the base's stitch makes [[FIGURE: group changes with the base's stitch, and the run or trace that counted them]] group changes along the chains.

Try 2: stitch by clock-gate group
---------------------------------

The second try is the first measuring pass with ``flow/compact/scan_stitch.tcl``, which stitches each chain by clock-gate group, out from the scan pins and back, and ends it on a register that samples no port. It found 56 groups and 549 port registers, and made 55 group changes in all:

.. code-block:: text

   scan stitch: 12781 flops in 56 clock groups, 549 of them sample an input port
   scan stitch: chain 7 ends on u_scoreboard.request2_tag\[0\]$_DFF_P_, after 4 port registers moved ahead of it
   scan stitch: chain  8 holds 799 flops, 5 group changes, first flop 235.4 um from scan_in, last 61.8 um from scan_out, links 2713 um
   scan stitch: 55 group changes and 31662 um of links in 16 chains
   scan stitch: 12781 flops in 16 chains of 798 to 799, scan_en through one root, 16 branch and 320 leaf buffers

In chains 7 to 10 the last group held port registers behind the chosen end, and three or four of them moved ahead of it, so these chains end on ``u_scoreboard.request2_tag`` registers. The first flop of a chain lies 32.3 to 235.4 um from its ``scan_in`` pin and the last 16.4 to 95.4 um from its ``scan_out`` pin. The gated groups lie at least about 55 um from the pins, and the stitch puts the long link on the ``scan_in`` side, which the port drives.

Hold repair still put 1,016 buffers on scan paths. Of these, 751 sit on links inside one group between neighbours 1.5 um apart that are clocked from different leaves of the tree. The two clock paths differ below their common point, and at FF that difference exceeds what the short link gives against the repair's hold margin of 15 ps. [[FIGURE: try 2 cells and cell area, from its growth table]]

Try 3: leaf order after the clock tree
--------------------------------------

``flow/compact/scan_reorder.tcl`` was added after the clock tree and before the timing repair. Within each run of one group in a chain it puts the flops of each tree leaf together, and it leaves the chain ends as the stitch made them. The third try ran the flow again from the clock tree on the placed database of try 2:

.. code-block:: text

   scan reorder: 12781 flops in 16 chains, links between clock-tree leaves 2731 before and 774 after, 2616 scan inputs moved, 10 buffers left without load removed

The scan-path hold buffers fell from 1,016 to 175 (14.3 um2).

.. list-table:: Cells by class in the routed layout (area in um2)
   :header-rows: 1

   * - Class
     - Base (run 007)
     - Try 1
     - Try 3
   * - Synthesized cells kept
     - 67,977 (10,417.1)
     - 68,923 (10,489.2)
     - 68,831 (10,472.1)
   * - Tie cells
     - 1,548 (67.7)
     - 60 (2.6)
     - 60 (2.6)
   * - Port buffers
     - 1,288 (100.7)
     - 1,559 (132.2)
     - 1,559 (140.3)
   * - Scan enable tree and scan output buffers
     - 353 (33.7)
     - 353 (35.5)
     - 353 (35.3)
   * - Clock tree
     - 830 (135.4)
     - 760 (145.6)
     - 735 (136.2)
   * - Repair in placement
     - 11,831 (808.0)
     - 0
     - 0
   * - Slew, capacitance and fanout repair
     - 673 (73.5)
     - 5,080 (533.7)
     - 5,297 (558.3)
   * - Setup repair, buffers and rebuilt logic
     - 1,520 (95.5)
     - 4,352 (244.0)
     - 6,176 (363.3)
   * - Hold buffers, macro inputs
     - 1,019 (79.8)
     - 678 (54.5)
     - 619 (49.4)
   * - Hold buffers, scan paths
     - 5,151 (414.3)
     - 5,824 (464.9)
     - 175 (14.3)
   * - Hold buffers, paths from input ports
     - 2,854 (247.0)
     - 3,442 (297.4)
     - 3,572 (325.0)
   * - Hold buffers, other
     - 1,683 (140.3)
     - 1,086 (85.0)
     - 1,244 (106.3)
   * - Counted cells
     - 96,727 (12,613.0)
     - 92,117 (12,484.6)
     - 88,621 (12,203.1)

The base's port buffers count only the 1,288 that kept their names, because its placement repair replaced 271 of the 1,559. The derivative keeps all of them.

.. list-table:: Flow figures of the routed layout
   :header-rows: 1

   * - Figure
     - Base (layout of run 020)
     - Try 1
     - Try 3
   * - Utilization, placed and routed
     - 48.95% and 52.10%
     - 47.77% and 51.74%
     - 47.81% and 50.94%
   * - Worst setup slack at SS, flow (ps)
     - +49.1
     - +58.6
     - +54.2
   * - Worst hold slack at FF, flow (ps)
     - +4.1
     - +11.9
     - +6.2
   * - SLVT share
     - 1.97%
     - 4.69%
     - 5.34%
   * - Global route, router
     - 0 edges short of tracks, 0 violations
     - 0 edges short of tracks, 0 violations
     - 0 edges short of tracks, 0 violations

Cells and area
--------------

Against the base, try 3 holds 8,106 cells and 409.9 um2 less. The planned removals came out as expected: 808.0 um2 of placement repair, 400.0 um2 of scan-path hold buffers and 65.1 um2 of tie cells. Much of the placement repair came back later in the flow, as 484.8 um2 more slew, capacitance and fanout repair and 267.8 um2 more setup repair, and the hold buffers behind input ports grew by 78.0 um2. Both tries placed about 47.8% of the core, inside the base's band too, because the repair after placement put about 5,000 cells back. The band of 40 to 54% stays for settings that recover more. The placement repair setting is still open, and its buffers are being classed by the rule that each one fixes, so these figures will change with the final settings.

Run on the routed DEF of try 3, ``make compact-outline`` would give [[FIGURE: rows, die and utilization of the derivation on the final measuring pass; try 3 gives 460 rows, a die of 282.744 x 128.520 um (36,338 um2) and 52.04% by estimate]]. The outline is derived once, from the measuring pass with the final settings, in a run of its own.

Not checked
-----------

- No sign-off run was made on any try. Timing is the flow's own.
- [[FIGURE: state whether the scan trace, the scan shift simulation and the equivalence check were run on try 3, and their results]]
- The flow's hold at FF on try 3 (+6.2 ps) lies under that of try 1. Its cause was not looked at.
- The ideal-edge hold pass after the clock tree found no path under its margin of 8 ps on try 3, so it added no buffer there. The hand-off views of a measuring pass were not written.
