Four configurations from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran in a fresh clone of commit d57eb3d, with an empty ``build/`` folder, from 02:00 to 04:14 UTC (2 hours 14 minutes). It rebuilt the synthesized netlist, the base revision, both ECO revisions and the compact derivative on its 459-row outline (run 022), ran the bench, and then the four whole sign-off runs, two at a time, beside the project's own checks. Commit d57eb3d differs from the commits after it only in documents, run records, the tools page and a variable for the derivative's layout folder in its sign-off configuration; a comment of ``flow/compact/config.mk`` changed too, which makes ``make`` lay the derivative out again from its floorplan, and the same layout came out (the routed DEF's SHA-1 below).

The clone did not lie beside the folder that holds the locked limits, so the sign-off command's lock check had nothing to compare there and reads N/A, as in CI. In the working checkout, ``signoff run signoff/<configuration>.toml --only lock`` passed for all four configurations (3, 2, 2 and 3 items).

.. code-block:: text

   synth                pass
   final                pass
   eco                  pass
   eco1200              pass
   compact-final        pass
   bench                pass
   signoff-run          pass
   signoff-run-eco      pass
   signoff-run-1200     pass
   equivalence-routed   pass
   signoff-run-compact  pass
   equivalence-eco      pass
   equivalence-eco1200  pass
   eco-share            pass
   eco-share-1200       pass
   xcheck               pass
   equivalence-compact  pass
   scan-sim             pass
   measure              pass
   measure-eco          pass
   measure-1200         pass
   measure-compact      FAIL
   check-floorplan      pass
   scan-sim-compact     pass
   outline-figures      pass
   compact-check-floorplan pass
   release-sums         pass

   SIGNOFF PASS doq_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All four sign-off runs ended SIGNOFF PASS, and every own check passed but one: ``measure-compact`` fails on the derivative's routed utilization, 52.41% against 52% within 0.3 points, the miss that ``signoff/pending`` lists (run 022). ``make signoff`` therefore ended with a failure, as it must while that step fails:

.. code-block:: text

   utilization_pct             52.41 52+-0.3 FAIL build/compact/reports/asap7/doq/base/6_final_checks.rpt
   slvt_pct                     0.35 <=32   pass build/compact/reports/asap7/doq/base/6_final_checks.rpt
   slvt_base_pct                0.35 <29    pass build/compact/reports/asap7/doq/base/6_final_checks.rpt

Released revisions
------------------

The release sums step compared the four results with the record of run 020 and found them equal:

.. code-block:: text

   ce7d714420fb785e27f03b658276c97119ee36b4  synthesized netlist (build/synth/doq.v)
   770523b59009b276c08e0c59e801671c001677ad  base revision, routed DEF
   6ec800aaf22c0e308e9e32eb2233b3a09a37385f  ECO revision, routed DEF
   701a793b7cb6684cbe1310f590b8b6b629d69931  1.20 ns revision, routed DEF
   release sums: pass, 4 files equal the record

The three released configurations wrote ``runs/signoff.csv`` again and their rows came out unchanged; the run added the derivative's rows. Their figures, read from each run's report, equal the README's and run 020's: setup at SS +56.8, +26.1 and +25.6 ps; hold at FF +3.6, +10.1 and +10.5 ps; power 154.5, 159.6 and 165.1 mW; IR drop 1.49, 1.54 and 1.59%; port skew 32.6 ps and clock-pin slew 54.9 ps in each; 0 router violations and 0 judged DRC markers.

Compact derivative
------------------

The derivative's routed DEF has the SHA-1 3bbbc00354fe3b18326b80e544948b10fec970a9, as in the working checkout (run 022). Its sign-off run passed every check that applies, with these figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 1.30 ns
     - Base, 1.30 ns
   * - Die
     - 282.150 x 128.250 um, 36,185.7 um2
     - 285.714 x 129.870 um, 37,105.7 um2
   * - Core
     - 34,431.5 um2
     - 35,329.0 um2
   * - Utilization
     - 52.41%
     - 52.10%
   * - Placed cells, cell area
     - 90,815, 12,257.0 um2
     - 96,727, 12,613.0 um2
   * - Setup slack, func, SS / TT / FF
     - +47.0 / +235.1 / +315.8 ps
     - +56.8 / +222.3 / +307.2 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +34.9 / +19.8 / +8.7 ps
     - +21.5 / +12.7 / +3.6 ps
   * - Setup slack, shift, SS
     - +4,429 ps
     - +4,407 ps
   * - Clock latency, skew at SS
     - 340 ps, 47.0 ps
     - 340 ps, 45.2 ps
   * - Port skew, clock-pin slew at TT
     - 15.1 ps, 34.2 ps
     - 32.6 ps, 54.9 ps
   * - Power, sustained workload at 1.30 ns (limit 154.4 mW)
     - 154.06 mW (estimate: macro power)
     - 154.49 mW
   * - Static IR drop, worse rail
     - 1.79%
     - 1.49%
   * - Routed wire
     - 940,222 um
     - 947,317 um
   * - Router violations, DRC, LVS
     - 0, 0 judged markers (76 of 377 windows; 53,665 stock markers not judged), pins and ports on their nets
     - 0, 0, the same
   * - SLVT share (measurement script)
     - 0.35%
     - 1.97%

The derivative thus meets the aims of the job: setup +47.0 ps at SS against +25 ps, hold +8.7 ps at FF against +5 ps, SLVT 0.35% against 29%, and 154.06 mW against its limit of 154.4 mW. The hold at FF rose from the base's +3.6 ps with the ideal-edge hold pass and the scan order. Port skew and clock-pin slew are lower than the base's on this tree.

The project's own checks on the derivative: the routed netlist is equivalent to the RTL (the equivalence check, EQUIVALENT); the scan trace found 16 chains of 798 to 799 flops, 55 clock-group changes, 56 clock groups and no chain that ends on a port register, with ``--port-ends fail``, and the scan shift passed through all 16 chains (SCAN PASS); the floorplan check passed on the derivative's own outline; and the outline figures of the placed and routed DEF equal the compact column of ``doc/outline_figures.txt`` (68 figures each). The mutants that survive are those of the base, with the same RTL (27 of 30 and 19 of 20 caught).

Hand-off
--------

In the same clone, ``make handoff handoff-compare`` ran from 04:15 to 04:21 UTC and passed for all four configurations. The three released revisions repeat run 019: the same reference pins and arrivals, hold at FF in the views' sessions of -0.4 ps in the base and ECO revisions and +5.3 ps in the 1.20 ns revision, and hand-off files up to 37.8 ps harsher than sign-off on outputs. The derivative's views, written in one session a corner from its sign-off parasitics:

.. code-block:: text

   sdc: ss reference clock pin u_scoreboard.block_q[889]$_DFFE_PP_/CLK, early arrival 313.6 ps, late 366.1 ps
   sdc: tt reference clock pin u_scoreboard.wanted_q[64]$_SDFF_PP0_/CLK, early arrival 227.7 ps, late 265.0 ps
   sdc: ff reference clock pin u_scoreboard.wanted_q[324]$_SDFF_PP0_/CLK, early arrival 178.5 ps, late 207.3 ps
   handoff-hold-compact: SS worst hold 13.6 ps
   handoff-hold-compact: TT worst hold 5.6 ps
   handoff-hold-compact: FF worst hold 1.9 ps
   handoff compare: compact func SS: 1599 ports, sign-off / hand-off: setup worst 71.2 / 71.1 ps, difference -24.0 (dsp_ready) to -0.1 (scan_in[9]); hold worst 35.1 / 35.0 ps, difference -23.9 (iss_data[339]) to -0.1 (res_value[95]): pass
   handoff compare: compact func FF: 1599 ports, sign-off / hand-off: setup worst 314.7 / 314.6 ps, difference -18.8 (iss_data[83]) to -0.0 (res_value[67]); hold worst 9.9 / 9.9 ps, difference -18.8 (iss_data[112]) to -0.0 (res_value[68]): pass
   handoff compare: pass, 6 pairs

With ideal input edges the derivative's views read no negative hold at any corner, so ``make handoff-compact`` passes its hold check; the margin at FF is 1.9 ps, thinner than the flow's 8 ps aim for that pass, because the flow estimates the parasitics that sign-off extracts.

Not checked
-----------

- The release bars (``make release-compact``) were not run: the derivative's die window is not among its limits yet, and the utilization row stays open in ``signoff/pending``.
- The lock check ran in the working checkout only, as said above.
