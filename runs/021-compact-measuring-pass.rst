Compact derivative: measuring pass
==================================

The compact derivative takes its outline from its own routed content, so it is first routed once in the base outline. ``make compact-measure-final`` runs the derivative's flow variant (``flow/compact/``) into ``build/compact_measure``, with a placed-utilization band of 40 to 54% of its own (design review R29), and ``make compact-measure-growth`` classes its cells by stage as run 007 did for the base. Three tries set the scan stitch and the tie merge. A survey of the placement repair then set the placement settings, and a final pass with those settings gave the content from which the outline was first derived. The figures are the flow's and the growth script's; the sign-off command priced only the final pass's power.

Tries 1 to 3 leave the repair inside timing-driven placement virtual (``GPL_KEEP_OVERFLOW = 0``) at the base's placement density of 0.60. Every pass merges the tie cells of the write masks after the repair that follows placement:

.. code-block:: text

   tie merge: 24 macros, 48 tie cells hold their write masks, 1488 tie cells removed

In the first pass with the merge, the repair at the clock tree stage split the merged nets again and gave each mask pin a tie cell of its own. The kept nets are now marked ``dont_touch``, and every pass below ends with 60 tie cells.

Try 1: the base's stitch
------------------------

The first try ran into a folder of its own with the base's stitch (``flow/scan_stitch.tcl``), which cuts the flops into 16 strips by location. The placement repair's buffers and the extra tie cells were gone as planned, but hold repair put 5,824 buffers on scan paths (464.9 um2), more than the base's 5,151. The stitch by location joins flops of different clock-gate groups along every chain, and each such link sees the skew between two branches of the tree at FF. On a trial placement made outside the flow, the base's stitch makes 3,677 group changes along the chains, and the stitch by group (try 2) makes 55 on the same placement.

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

Hold repair still put 1,016 buffers on scan paths (79.0 um2). Of the links with hold buffers, 751 lie inside one group, between neighbours a median 1.5 um apart that are clocked from different leaves of the tree. At FF the launching flop's clock-to-QN of 37 ps must cover the capturing flop's hold time of 9.9 ps, the hold uncertainty of 10 ps and the repair's margin of 15 ps. That leaves about 2 ps for the skew between the two leaves after common-path credit, and such pairs differ by a few ps. The routed layout of try 2 held 87,882 cells and 12,108.7 um2 of counted cells. Its growth table was overwritten by a later pass, so these two figures come from the log of the run.

Try 3: leaf order after the clock tree
--------------------------------------

``flow/compact/scan_reorder.tcl`` was added after the clock tree and before the timing repair. Within each run of one group in a chain it puts the flops of each tree leaf together, and it leaves the chain ends as the stitch made them. The third try ran the flow again from the clock tree on the placed database of try 2:

.. code-block:: text

   scan reorder: 12781 flops in 16 chains, links between clock-tree leaves 2731 before and 774 after, 2616 scan inputs moved, 10 buffers left without load removed

The scan-path hold buffers fell from 1,016 to 175 (14.3 um2). Try 3 is also variant A, seed 1, of the survey below.

Repair inside placement
-----------------------

With the repair inside placement left virtual, most of its area came back later in the flow as slew, capacitance, fanout and setup repair (table below). ``scripts/repair_classes.py`` (``make repair-classes``) therefore classes the buffers and inverters that this repair keeps, by the design rule that each tree fixed and by the unit and driver of its net. In the base's global placement it finds 11,858 cells and 803.4 um2, and 808.0 um2 in the routed layout:

.. list-table:: Repair inside placement in the base, by rule (global placement)
   :header-rows: 1

   * - Rule
     - Area (um2)
   * - Fanout
     - 296.0
   * - Slew
     - 249.8
   * - Timing
     - 246.8
   * - Capacitance
     - 10.8

The fanout trees sit on nets that have that fanout in the RTL: the reset net ``_0002_`` with 2,474 leaves, the valid bits of ``u_issue`` with about 1,030 each, the scoreboard's tag decodes with 512 and the queue pointers with about 1,000. Buffering these nets in synthesis cannot reach the layout, because timing-driven placement first removes buffers (879 in the base) and then builds its own trees. Of the 3,801 slew cells, 2,586 follow ``SDFHx1`` flops that drive nets of two leaves about 77 um long, whose loads placement spread apart. A pass in which the scan flops could be resized kept 793.0 um2 of placement repair, so that changed nothing. The timing class is setup work that the placed design needs.

Four variants then went through the measuring pass, each with three placement seeds (1 to 3). The area is the flow's, counted cells with taps and end caps, as a mean over the seeds:

.. list-table:: Placement variants in the measuring pass
   :header-rows: 1

   * - Variant
     - Repair inside placement
     - Placement density
     - Cell area, mean (um2)
     - Setup at SS, seeds 1 / 2 / 3 (ps)
     - Hold at FF, seeds 1 / 2 / 3 (ps)
   * - Base flow
     - kept
     - 0.60
     - 12,804.7 (12,789.8 on seed 1)
     - not recorded
     - not recorded
   * - A
     - virtual
     - 0.60
     - 12,361.7
     - +54.2 / +16.9 / +37.2
     - +6.2 / +0.8 / +0.5
   * - B
     - kept
     - 0.70
     - 12,314.0
     - +60.7 / +51.7 / +38.6
     - +11.9 / +7.8 / +8.2
   * - C
     - virtual
     - 0.70
     - 12,166.4
     - +37.1 / +21.8 / +24.4
     - +8.8 / +8.3 / +9.0
   * - D
     - kept
     - 0.60
     - 12,346.5
     - not recorded
     - not recorded

At a density of 0.60 the virtual repair saves nothing (A against D). At 0.70 it saves 147.6 um2 (C against B), but setup falls by 14 to 30 ps on each seed, and global route on seeds 2 and 3 reported about 40% more congestion. Variant B holds the most setup on every seed, and the derivative takes it: the repair inside placement is kept as in the base, and the placement density is 0.70. An outline derived from variant C later routed with less setup and more congestion than those from variant B (run 022). The classes and their causes are known, but no setting that removed them held setup and congestion on the derived outline, so this stays open.

Final pass
----------

The final pass is variant B, seed 1, with the settings that ``flow/compact/config.mk`` holds: the repair inside placement kept, a placement density of 0.70, the stitch by group, the leaf order, the tie merge and the ideal-edge hold pass. It placed 48.66% of the base core, and global route and the router ended with 0 edges short of tracks and 0 violations:

.. code-block:: text

   scan stitch: 55 group changes and 26692 um of links in 16 chains
   scan reorder: 12781 flops in 16 chains, links between clock-tree leaves 2757 before and 818 after, 2614 scan inputs moved, 6 buffers left without load removed
   ideal-edge hold: worst hold before 15.0 ps
   cells 89091 (buffers 13836)
   cell_area_um2 12366.4
   utilization_pct 50.91
   slow  setup_wns_ps 60.7 setup_tns_ps 0.0 hold_wns_ps 42.4 hold_tns_ps 0.0
   fast  setup_wns_ps 306.5 setup_tns_ps 0.0 hold_wns_ps 11.9 hold_tns_ps 0.0

.. list-table:: Cells by class in the routed layout (area in um2)
   :header-rows: 1

   * - Class
     - Base (run 007)
     - Try 1
     - Try 3
     - Final pass
   * - Synthesized cells kept
     - 67,977 (10,417.1)
     - 68,923 (10,489.2)
     - 68,831 (10,472.1)
     - 66,999 (10,350.6)
   * - Tie cells
     - 1,548 (67.7)
     - 60 (2.6)
     - 60 (2.6)
     - 60 (2.6)
   * - Port buffers
     - 1,288 (100.7)
     - 1,559 (132.2)
     - 1,559 (140.3)
     - 1,327 (104.9)
   * - Scan enable tree and scan output buffers
     - 353 (33.7)
     - 353 (35.5)
     - 353 (35.3)
     - 353 (44.3)
   * - Clock tree
     - 830 (135.4)
     - 760 (145.6)
     - 735 (136.2)
     - 886 (138.1)
   * - Repair in placement
     - 11,831 (808.0)
     - 0
     - 0
     - 10,903 (794.9)
   * - Slew, capacitance and fanout repair
     - 673 (73.5)
     - 5,080 (533.7)
     - 5,297 (558.3)
     - 618 (95.9)
   * - Setup repair, buffers and rebuilt logic
     - 1,520 (95.5)
     - 4,352 (244.0)
     - 6,176 (363.3)
     - 2,829 (228.9)
   * - Hold buffers, macro inputs
     - 1,019 (79.8)
     - 678 (54.5)
     - 619 (49.4)
     - 868 (68.4)
   * - Hold buffers, scan paths
     - 5,151 (414.3)
     - 5,824 (464.9)
     - 175 (14.3)
     - 138 (11.3)
   * - Hold buffers, paths from input ports
     - 2,854 (247.0)
     - 3,442 (297.4)
     - 3,572 (325.0)
     - 3,095 (273.4)
   * - Hold buffers, other
     - 1,683 (140.3)
     - 1,086 (85.0)
     - 1,244 (106.3)
     - 1,015 (76.3)
   * - Counted cells
     - 96,727 (12,613.0)
     - 92,117 (12,484.6)
     - 88,621 (12,203.1)
     - 89,091 (12,189.7)

The base's port buffers count only the 1,288 that kept their names, because its placement repair replaced 271 of the 1,559. Tries 1 and 3 keep all of them, and the final pass, whose placement repair is kept, 1,327.

.. list-table:: Flow figures of the routed layout
   :header-rows: 1

   * - Figure
     - Base (layout of run 020)
     - Try 1
     - Try 3
     - Final pass
   * - Utilization, placed and routed
     - 48.95% and 52.10%
     - 47.77% and 51.74%
     - 47.81% and 50.94%
     - 48.66% and 50.91%
   * - Worst setup slack at SS, flow (ps)
     - +49.1
     - +58.6
     - +54.2
     - +60.7
   * - Worst hold slack at FF, flow (ps)
     - +4.1
     - +11.9
     - +6.2
     - +11.9
   * - SLVT share
     - 1.97%
     - 4.69%
     - 5.34%
     - 0.15%
   * - Global route, router
     - 0 edges short of tracks, 0 violations
     - 0 edges short of tracks, 0 violations
     - 0 edges short of tracks, 0 violations
     - 0 edges short of tracks, 0 violations

Cells and area
--------------

Against the base, try 3 holds 8,106 cells and 409.9 um2 less. The planned removals came out as expected: 808.0 um2 of placement repair, 400.0 um2 of scan-path hold buffers and 65.1 um2 of tie cells. Much of the placement repair came back later in the flow, as 484.8 um2 more slew, capacitance and fanout repair and 267.8 um2 more setup repair, and the hold buffers behind input ports grew by 78.0 um2. Tries 1 and 3 placed about 47.8% of the core, inside the base's band too, because the repair after placement put about 5,000 cells back. The band of 40 to 54% stays for settings that recover more.

The final pass holds 7,636 cells and 423.3 um2 less than the base. The scan-path hold buffers (403.0 um2 less) and the tie cells (65.1 um2 less) make up more than all of it. The placement repair keeps 794.9 um2, while setup repair grows by 133.4 um2 and the hold buffers behind input ports by 26.4 um2. The synthesized cells kept lose 66.5 um2 and the other hold buffers 64.0 um2.

``make compact-outline`` on the routed DEF of the final pass gives 460 rows:

.. code-block:: text

   outline: measured in build/compact_measure/final/doq.def: 465 rows, core 281.394 x 125.550 um
   outline:   cells       89091    12189.7 um2
   outline:   total 17984.4 um2, utilization 50.91%
   outline: derived 460 rows, die 282.744 x 128.520 um (36338 um2), core 278.424 x 124.200 um, utilization 52.01% by estimate

The sign-off command then priced the final pass with the derivative's own limits: ``signoff run signoff/doq_compact.toml -D layout=build/compact_measure/final --only power`` gave 153.77 mW for the sustained workload at 1.30 ns (estimate: macro power), against the base's 154.5 mW and the derivative's limit of 154.4 mW.

An earlier derivation, from the measuring pass of variant C on seed 1 (82,320 cells, 11,909.9 um2 of counted cells), gave 456 rows. Both outlines were routed, and run 022 records them and the outline that the derivative takes.

Not checked
-----------

- No whole sign-off run was made on any pass, only the power check on the final pass. Timing is the flow's own.
- The scan trace, the scan shift simulation and the equivalence check were not run on the measuring passes. The scan trace and the scan shift simulation ran on the derived outline (run 022).
- On variant A the flow's hold at FF read +6.2, +0.8 and +0.5 ps on the three seeds, under the other variants. Its cause was not looked at.
- The ideal-edge hold pass after the clock tree found no path under its margin of 8 ps on try 3 and on the final pass, where the worst read 15.0 ps, so it added no buffer there. The hand-off views of a measuring pass were not written.
- The group changes of the base's stitch (3,677) were counted on a placement made outside the flow, not on a layout of this run.
