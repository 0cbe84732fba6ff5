Compact derivative: derived outlines
====================================

The compact derivative takes the outline that its routed content fills to 52% (run 021). ``make compact-final`` builds it into ``build/compact`` on the outline that ``DIE_AREA`` and ``CORE_AREA`` give in ``flow/compact/config.mk``, and ``scripts/measure.py`` (``make measure-compact``) holds its routed utilization to 52% within 0.3 points. Five outlines were tried. The first took the settings of variant C (repair inside placement left virtual), and the others those of variant B, which the derivative keeps (repair inside placement kept, placement density 0.70). The figures are the flow's own (``6_final_checks.rpt`` and ``6_final_clock.rpt``), not sign-off's.

Outlines
--------

.. list-table:: Routed derived outlines, flow figures
   :header-rows: 1

   * - Rows
     - Derived from
     - Die (um)
     - Cells
     - Utilization, routed
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Edges over adjusted capacity
     - Mean clock latency at SS (ps)
   * - 456
     - measuring pass of variant C
     - 280.368 x 127.440
     - 86,200
     - 52.48%
     - +19.0
     - +3.5
     - 2,786
     - 322.4
   * - 460
     - final measuring pass (variant B)
     - 282.744 x 128.520
     - 88,162
     - 51.57%
     - +34.2
     - +11.7
     - 2,525
     - 319.1
   * - 461
     - one row more than the measuring pass gave
     - 283.338 x 128.790
     - not routed
     - 
     - -74.2 after global route
     - 
     - 
     - 
   * - 458
     - routed content of the 460-row layout (52.02% by estimate)
     - 281.556 x 127.980
     - 89,955
     - 52.52%
     - +47.1
     - +10.5
     - 2,955
     - 328.7
   * - 459
     - mean routed content of the 456-, 460- and 458-row layouts
     - 282.150 x 128.250
     - 90,815
     - 52.41%
     - +38.0
     - +11.2
     - 1,986
     - 337.9

Every routed outline ended global route with 0 edges short of tracks and the router with 0 violations. The 461-row outline stopped before detailed routing, because the route gate allows at most 50 ps of negative setup slack after global route:

.. code-block:: text

   route gate: worst setup slack at the slow corner -74.2 ps

The derived outlines missed 52% in turn, because the routed content moves with the outline. It moved by up to 213 um2 from one outline to the next, most of it in hold buffers at the input ports, which follow the clock tree's mean latency: 2,193 at 460 rows, 3,456 at 458 and 3,699 at 459, at a mean latency of 319.1, 328.7 and 337.9 ps. A derivation from one layout therefore misses on the next. The derivative takes 459 rows, the count nearest 52% for the mean routed content of the three derived outlines routed before it (456, 460 and 458 rows). With the taps and end caps of 459 rows that content is 17,892 um2, which fills 51.97% of the core. The outline has a die of 282.150 x 128.250 um (36,186 um2) and a core from 2.160 to 279.990 um by 2.160 to 126.090 um (277.830 x 123.930 um).

The 459-row layout routed at 52.41%, 0.11 points over 52% within 0.3. ``signoff/pending`` lists the miss under the project's own key ``measure:doq_compact_utilization_pct``. Among the routed outlines it has the fewest edges over adjusted capacity. A second build of the same outline gave a routed DEF with the same SHA-1 (``3bbbc00354fe3b18326b80e544948b10fec970a9``).

Cell growth
-----------

``make compact-growth`` classes the cells of the 459-row layout as ``make growth`` does for the base (run 007):

.. list-table:: Cells by class in the routed layout (area in um2)
   :header-rows: 1

   * - Class
     - Base (run 007)
     - Derivative, 459 rows
   * - Synthesized cells kept
     - 67,977 (10,417.1)
     - 66,702 (10,290.4)
   * - Tie cells
     - 1,548 (67.7)
     - 60 (2.6)
   * - Port buffers
     - 1,288 (100.7)
     - 1,339 (104.6)
   * - Scan enable tree and scan output buffers
     - 353 (33.7)
     - 353 (41.2)
   * - Clock tree
     - 830 (135.4)
     - 905 (140.1)
   * - Repair in placement
     - 11,831 (808.0)
     - 11,252 (798.4)
   * - Slew, capacitance and fanout repair
     - 673 (73.5)
     - 636 (82.5)
   * - Setup repair, buffers
     - 1,432 (86.6)
     - 1,602 (96.7)
   * - Setup repair, rebuilt logic
     - 88 (8.9)
     - 1,432 (161.4)
   * - Hold buffers, macro inputs
     - 1,019 (79.8)
     - 1,085 (86.9)
   * - Hold buffers, scan paths
     - 5,151 (414.3)
     - 152 (12.2)
   * - Hold buffers, paths from input ports
     - 2,854 (247.0)
     - 3,699 (316.5)
   * - Hold buffers, other
     - 1,683 (140.3)
     - 1,598 (123.5)
   * - Counted cells
     - 96,727 (12,613.0)
     - 90,815 (12,257.0)
   * - Well taps (not counted)
     - 892 (26.0)
     - 747 (21.8)
   * - End caps (not counted)
     - 5,170 (150.8)
     - 5,158 (150.4)

The derivative holds 5,912 cells and 356.0 um2 less than the base. The scan-path hold buffers give 402.1 um2 and the tie cells 65.1 um2, and the synthesized cells kept lose 126.7 um2. Setup repair takes 162.6 um2 more than in the base, most of it rebuilt logic, and the hold buffers behind the input ports 69.5 um2 more.

``make compact-repair-classes`` classes the repair inside placement of the routed layout by rule: fanout 305.4 um2, capacitance 5.4, slew 247.7 and timing 239.9, 798.4 um2 in all, against the base's 296.4, 11.2, 249.7 and 250.8 (808.0 um2). The classes were found and their causes named (run 021), but no setting that removed them held setup and congestion on the derived outline, so this area stays open.

Floorplan, pins and scan
------------------------

``make compact-check-floorplan`` passes on the placed DEF of the 459-row layout. The check was run again with the same arguments for the channel figures:

.. code-block:: text

   PASS outline: die 282.150 x 128.250 um, 2.200:1 with north the long side
   PASS utilization: 49.95% (cells 11580 um2, macros 5618 um2, core 34431 um2), band 47% to 54%
        channel 4: 417 um2 free, 114 um2 of hold buffers, 312 inputs
   PASS channel room: 5 buffers for each macro input fit
   PASS scan chains: 16 chains of 798 to 799 flops, 0 flops outside them
   floorplan check: 0 failed

The six channels have 417 to 435 um2 free after placement. ``make outline-figures`` (``scripts/outline_figures.py``) reads the pins and macros from the placed and the routed DEF and finds them equal to the derivative's column of ``doc/outline_figures.txt``:

.. code-block:: text

   pitch    0.17012 um within the groups, 1611 pitches from the first pin to the last; neighbours 0.116 to 0.220 um apart, every pin within 0.122 um of its slot
   pin x    first 3.996 (dsp_valid[0]), last 278.160 (scan_out[15])
   pair gaps 23.500 23.500 23.500 23.500 23.500 um

The stitch found the same 56 clock-gate groups and 549 port registers as in the measuring pass, and the leaf order after the clock tree cut the links between tree leaves from 2,802 to 863:

.. code-block:: text

   scan stitch: 55 group changes and 27421 um of links in 16 chains
   scan reorder: 12781 flops in 16 chains, links between clock-tree leaves 2802 before and 863 after, 2641 scan inputs moved, 7 buffers left without load removed

``make scan-sim-compact`` traced the chains of the routed netlist and shifted through all 16:

.. code-block:: text

   scan chains: chains ending on a port register 0
   scan: chain  0 length 799, inverting, 1629 outputs checked, 0 mismatches
   scan: chain 15 length 798, non-inverting, 1628 outputs checked, 0 mismatches
   SCAN PASS

Not checked
-----------

- No sign-off run was made on any of these layouts. The whole sign-off run of the 459-row layout is part of ``make signoff`` from a clean checkout (run 023).
- The routed netlist was not checked for equivalence outside ``make signoff``, and the hand-off views were not written.
- Power, IR drop, the clock checks and the port budgets of the derivative are not measured yet.
- The choice of 459 rows rests on the flow's utilization of three layouts, not on a derivation that the script makes from one layout.
