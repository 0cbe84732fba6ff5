Runs
====

Each row is a run that decided something. Slack is the worst at the slow corner for setup and at the fast corner for hold, in the tool named. Area is standard cells without fill, and the macros add 5,617.9 um2. The flow's figure counts the taps and end caps in (177 um2 in the base outline, 172 um2 in the compact derivative's), the sign-off command's leaves them out.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <001-first-synthesis.rst>`_
     - synthesis
     - +3 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 9,580
   * - `First placement <002-first-placement.rst>`_
     - global and detailed placement
     - +31.1 (placement, ideal clocks)
     - 0
     - not timed
     - not routed
     - not run
     - 11,590
   * - `First route <003-first-route.rst>`_
     - GDS
     - +84.5 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0 edges short of tracks
     - 0 router violations
     - 12,725
   * - `Frozen outline <004-frozen-outline.rst>`_
     - GDS
     - +41.8 (flow)
     - 0
     - +10.1 (flow)
     - 0 edges short of tracks
     - 0 router violations
     - 12,725
   * - `First whole sign-off <005-first-signoff.rst>`_
     - whole sign-off
     - +51.4 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 edges short of tracks
     - 0 router violations, 0 deck markers judged
     - 12,493
   * - `Sign-off pass <006-signoff-record.rst>`_
     - whole sign-off
     - +56.8 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0 edges short of tracks
     - 0 router violations, 0 deck markers judged
     - 12,613
   * - `Cell growth <007-cell-growth.rst>`_
     - routed base of run 006, cells counted by class
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 12,790 (flow)
   * - `Base at 1.25 ns <008-base-at-1250.rst>`_
     - timing of the routed base at the ECO's period
     - +10.8 (sign-off)
     - 0
     - +3.6 (sign-off)
     - not routed again
     - not run
     - 12,613
   * - `ECO round 1 <009-eco-round1.rst>`_
     - ten threshold swaps on the routed base
     - +26.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - not routed again
     - not run
     - 12,790 (flow)
   * - `ECO round 2 <010-eco-round2.rst>`_
     - six hold buffers, incremental route
     - +26.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - no overflow reported
     - 0 router violations
     - 12,790 (flow)
   * - `First whole sign-off of the ECO revision <011-eco-first-signoff.rst>`_
     - whole sign-off, failed on the power workload's period
     - +26.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613
   * - `Both revisions from a clean checkout <012-make-signoff-clean.rst>`_
     - make signoff: synthesis to GDS, ECO rounds, both whole sign-off runs, own checks
     - +56.8 base, +26.1 ECO (sign-off)
     - 0
     - +3.6 base, +10.1 ECO (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613
   * - `Release 1.0 <013-release.rst>`_
     - release bars on both revisions
     - +56.8 base, +26.1 ECO (sign-off)
     - 0
     - +3.6 base, +10.1 ECO (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613
   * - `ECO revision timed at 1.20 ns <014-eco1200-survey.rst>`_
     - timing at 1.20 ns, endpoints sorted by class, estimate of the rounds
     - -23.9 (sign-off)
     - -697
     - +10.1 (sign-off)
     - not routed again
     - not run
     - 12,613
   * - `1.20 ns round 1 <015-eco1200-round1.rst>`_
     - 597 threshold swaps, two tries
     - +20.0 first try, +25.6 second (sign-off)
     - 0
     - +10.1 (sign-off)
     - not routed again
     - not run
     - 12,613
   * - `1.20 ns round 2 <016-eco1200-round2.rst>`_
     - 14 hold buffers at input ports, incremental route
     - +25.6 (sign-off, run 018)
     - 0
     - +10.5 (sign-off, run 018)
     - no overflow reported
     - 0 router violations
     - 12,791 (flow)
   * - `First whole sign-off of the 1.20 ns revision <017-eco1200-first-signoff.rst>`_
     - whole sign-off of the first layout, killed at the mutant check for memory
     - slack check passed (+20.0 in run 015)
     - 0
     - slack check passed
     - not reported
     - 0 router violations, 0 deck markers judged
     - not recorded
   * - `Three revisions from a clean checkout <018-make-signoff-three.rst>`_
     - make signoff: synthesis to GDS, both ECO revisions, three whole sign-off runs, own checks
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns
   * - `Hand-off of the three revisions <019-handoff-budgets.rst>`_
     - hand-off views, port slack with both sets of constraints, hold in the views
     - port paths never kinder with the hand-off SDC
     - 0
     - +5.3 in the 1.20 ns views, -0.4 in the released ones
     - 
     - 
     - 
   * - `Release 1.1 <020-release-1.1.rst>`_
     - make signoff again from a clean checkout (figures equal to run 018), hand-off, release bars on the three revisions
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns
   * - `Compact derivative, measuring pass <021-compact-measuring-pass.rst>`_
     - routed in the base outline: three tries, four placement variants on three seeds, final pass
     - +60.7 (flow, final pass)
     - 0
     - +11.9 (flow, final pass)
     - 0 edges short of tracks
     - 0 router violations
     - 12,366 (flow, final pass)
   * - `Compact derivative, derived outlines <022-compact-outline.rst>`_
     - routed on 456, 460, 458 and 459 rows, 461 rows stopped at the route gate
     - +38.0 (flow, 459 rows)
     - 0
     - +11.2 (flow, 459 rows)
     - 0 edges short of tracks
     - 0 router violations
     - 12,429 (flow, 459 rows)
   * - `Four configurations from a clean checkout <023-make-signoff-four.rst>`_
     - make signoff: the three revisions and the compact derivative, four whole sign-off runs, own checks, release sums; the derivative's hand-off
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns, +47.0 compact (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns, +8.7 compact (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns; 12,257 compact
   * - `Compact derivative, setup repair after the tree <024-compact-setup-repair.rst>`_
     - paths before the repair after the tree; scan links; layouts A to C routed on the locked outline
     - +42.0 (flow, layout C)
     - 0
     - +10.2 (flow, layout C)
     - 0 edges short of tracks
     - 0 router violations
     - 12,332 (flow, layout C)
   * - `Compact derivative, hold at the input ports <025-compact-port-hold.rst>`_
     - layouts D to G routed on the locked outline; layout F kept
     - +41.6 (flow, layout F)
     - 0
     - +9.7 (flow, layout F)
     - 0 edges short of tracks
     - 0 router violations
     - 12,365 (flow, layout F)
   * - `Release 1.2 <026-release-1.2.rst>`_
     - make signoff of the four configurations from a clean checkout, hand-off of all four, release bars on all four
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns, +56.2 compact (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns, +6.8 compact (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns; 12,193 compact
   * - `Low-power derivative, RTL, layout and first sign-off runs <027-lp-layout.rst>`_
     - RTL with 32 macro clock gates, its comparison with the frozen RTL; layouts A, A' and B on the compact derivative's outline; layout B kept
     - +59.3 (sign-off, layout B)
     - 0
     - +7.9 (sign-off, layout B)
     - 0 edges short of tracks
     - 0 router violations, 0 deck markers judged
     - 12,019 (sign-off, layout B)
   * - `Release 1.3 <028-release-1.3.rst>`_
     - make signoff of the five configurations from a clean checkout beside the lock, hand-off of all five, release bars on three of the five
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns, +56.2 compact, +59.3 low-power (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns, +6.8 compact, +7.9 low-power (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns; 12,193 compact; 12,019 low-power
   * - `Low-power derivative timed at 1.10 ns <029-lp1100-survey.rst>`_
     - survey of the routed low-power derivative at the speed derivative's period, by class, gate enable and port path
     - -140.7 (sign-off)
     - -28,940 (sign-off, 1,256 endpoints)
     - +7.9 (sign-off)
     - not reported
     - not judged
     - 12,019 (sign-off, run 028)
   * - `Speed derivative, synthesis, outline, layout and ECO stage <030-lp1100-layout.rst>`_
     - synthesis at 1.10 ns with two threshold sets, the entry-gate patch, the routed content's outline (the compact derivative's), layout and two ECO rounds
     - +22.6 before the ECO stage, +32.6 after round 1 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0 edges short of tracks
     - 0 router violations
     - 12,318 (flow, before the ECO stage)
   * - `Speed derivative, sign-off, hand-off and release sums <031-lp1100-signoff.rst>`_
     - whole sign-off run (all checks pass, the record not yet written), the run with ``--record``, hand-off views, release sums of release 1.3 rebuilt
     - +34.0 (sign-off)
     - 0
     - +11.8 (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,155 (sign-off)
   * - `Release 1.4 <032-release-1.4.rst>`_
     - make signoff with the release bars of the six configurations from a clean checkout beside the lock, hand-off of all six, release sums 9 of 9, the entry-gate assertion and its bad case
     - +56.8 base, +26.1 ECO, +25.6 1.20 ns, +56.2 compact, +59.3 low-power, +34.0 speed (sign-off)
     - 0
     - +3.6 base, +10.1 ECO, +10.5 1.20 ns, +6.8 compact, +7.9 low-power, +11.8 speed (sign-off)
     - not reported
     - 0 router violations, 0 deck markers judged
     - 12,613; 12,614 at 1.20 ns; 12,193 compact; 12,019 low-power; 12,155 speed
   * - `Wanted block of a crossing transfer, six layouts again <033-wanted-block.rst>`_
     - per-op wanted block in the RTL, a second testbench, synthesis and layout of all six configurations from a clean checkout, the speed derivative's cone-rebuilding repair, the low-power derivative's leaf clusters, make signoff with the record, scan shift through every delivered netlist, hand-off of all six
     - +57.7 base, +31.8 ECO, +24.4 1.20 ns, +27.6 compact, +50.2 low-power, +12.9 speed (sign-off)
     - 0
     - +10.0 base, +11.0 ECO, +11.0 1.20 ns, +7.8 compact, +10.9 low-power, +13.3 speed (sign-off)
     - 0 edges short of tracks
     - 0 router violations, 0 deck markers judged
     - 12,767; 12,768 ECO; 12,777 1.20 ns; 12,419 compact; 12,394 low-power; 12,510 speed (sign-off)
   * - `Release-request checks in mode shift, and the locked testbench's boundary sweep <034-shift-mode-checks.rst>`_
     - release-request checks kept out of mode shift (netlists unchanged), a shift-period bench, the locked testbench copied in, sign-off of all six on the layouts of run 033
     - +57.7 base, +31.8 ECO, +24.4 1.20 ns, +27.6 compact, +50.2 low-power, +12.9 speed (sign-off, layouts of run 033)
     - 0
     - +10.0 base, +11.0 ECO, +11.0 1.20 ns, +7.8 compact, +10.9 low-power, +13.3 speed (sign-off)
     - not routed again
     - 0 router violations, 0 deck markers judged
     - as run 033
