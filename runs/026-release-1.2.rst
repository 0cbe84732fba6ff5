Release 1.2
===========

Release 1.2 adds the compact derivative, on its locked outline of 459 rows and with the scan order, setup repair and input-port hold of runs 024 and 025, to the three revisions of release 1.1, which stay as released.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran in a fresh clone of commit ddb6b06, with an empty ``build/`` folder, from 05:41 to 08:01 UTC (2 hours 20 minutes). It rebuilt the synthesized netlist, the base revision, both ECO revisions and the compact derivative, ran the bench, and then the four whole sign-off runs, two at a time, beside the project's own checks. From 05:58 to 06:15 the machine also ran ``.ci/run`` in another fresh clone with an empty HOME (commit 4928fd2), which passed in 17 minutes 32 seconds, and until 06:15 a sign-off run of the derivative's timing, power and IR checks on the working checkout's copy of the same layout. Commit ddb6b06 differs from the commits after it only in the ``release`` target, documents and run records.

The clone did not lie beside the folder that holds the locked limits, so the sign-off command's lock check had nothing to compare there and reads N/A, as in CI. In the working checkout ``signoff lock`` passed (LOCK PASS, no locked file missing or changed).

.. code-block:: text

   synth                pass
   final                pass
   eco                  pass
   eco1200              pass
   compact-final        pass
   bench                pass
   signoff-run-eco      pass
   signoff-run          pass
   signoff-run-compact  pass
   equivalence-routed   pass
   equivalence-eco      pass
   equivalence-eco1200  pass
   equivalence-compact  pass
   eco-share            pass
   eco-share-1200       pass
   xcheck               pass
   scan-sim             pass
   signoff-run-1200     pass
   measure              pass
   scan-sim-compact     pass
   measure-eco          pass
   measure-1200         pass
   measure-compact      pass
   check-floorplan      pass
   compact-check-floorplan pass
   outline-figures      pass
   release-sums         pass

   SIGNOFF PASS doq_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All four sign-off runs ended SIGNOFF PASS, every own check passed, and ``make signoff`` ended with exit 0. ``signoff/pending`` holds one row, the project's own ``growth:`` row on the buffers that placement repair keeps, which no sign-off check judges.

Release sums
------------

.. code-block:: text

   release sums: build/synth/doq.v equals the record
   release sums: build/pnr/final/doq.def equals the record
   release sums: build/eco/final/doq.def equals the record
   release sums: build/eco1200/final/doq.def equals the record
   release sums: build/compact/final/doq.def equals the record
   release sums: pass, 5 files equal the record

The first four are release 1.1's sums (run 020). The fifth, f2f8890437bf885fe5ccf7ea5940aa166ec284d8, was taken from the working checkout's layout of run 025 (layout F) before this run, so the clean rebuild gave the derivative bit for bit.

Released revisions
------------------

The run wrote ``runs/signoff.csv`` again. The rows of the three released configurations came out unchanged, and their figures, read from each run's report, equal the README's and runs 020 and 023: setup at SS, TT and FF +56.8 / +222.3 / +307.2, +26.1 / +197.2 / +283.2 and +25.6 / +183.4 / +262.6 ps; hold +21.5 / +12.7 / +3.6, +22.6 / +19.0 / +10.1 and +22.6 / +19.0 / +10.5 ps; shift setup +4,407, +4,406 and +4,427 ps; clock latency 340 ps, skew 45.2 ps, port skew 32.6 ps and clock-pin slew 54.9 ps in each; 96,727, 96,733 and 96,747 cells; utilization 52.10, 52.10 and 52.11%; power 154.5, 159.6 and 165.1 mW; IR drop 1.49, 1.54 and 1.59%.

Compact derivative
------------------

The derivative's rows of ``runs/signoff.csv`` changed from run 023's to this layout's: cell area 12,193.1 um2 (12,257), hold 6.8 ps (8.7), power 153.84 mW (154.065), setup 56.2 ps (47.0) and routed wire 914,082 um (940,222). Its sign-off run passed every check that applies, the goals check with the die window among them (6 of 6 items), with these figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 1.30 ns
     - Run 023's layout
   * - Die, core
     - 282.150 x 128.250 um, 36,185.7 um2; 34,431.5 um2
     - the same
   * - Utilization
     - 52.23%
     - 52.41%
   * - Placed cells, cell area
     - 90,208, 12,193.1 um2
     - 90,815, 12,257.0 um2
   * - Setup slack, func, SS / TT / FF
     - +56.2 / +229.3 / +315.5 ps
     - +47.0 / +235.1 / +315.8 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +35.9 / +21.6 / +6.8 ps
     - +34.9 / +19.8 / +8.7 ps
   * - Setup slack, shift, SS
     - +4,407 ps
     - +4,429 ps
   * - Clock latency, skew at SS
     - 337 ps, 42.4 ps
     - 340 ps, 47.0 ps
   * - Port skew, clock-pin slew at TT
     - 12.2 ps, 35.1 ps
     - 15.1 ps, 34.2 ps
   * - Power, sustained workload at 1.30 ns (limit 154.4 mW)
     - 153.84 mW (estimate: macro power)
     - 154.06 mW
   * - Static IR drop, worse rail
     - 1.79%
     - 1.79%
   * - Routed wire
     - 914,082 um
     - 940,222 um
   * - Router violations, DRC, LVS
     - 0, 0 judged markers (76 of 377 windows; 50,691 stock markers not judged), pins and ports on their nets
     - 0, 0, the same
   * - SLVT share (measurement script)
     - 0.54%
     - 0.35%

The derivative meets the aims of the job: setup +56.2 ps at SS against +25 ps, hold +6.8 ps at FF against +5 ps, SLVT 0.54% against 29%, 153.84 mW against 154.4 mW, and 52.23% against 52% within 0.3 points (``make measure-compact``: 0 of 11 targets failed). The project's own checks on it: the routed netlist is equivalent to the RTL (the equivalence check, EQUIVALENT); the scan trace found 16 chains of 798 and 799 flops, 55 group changes, 56 clock groups and no chain that ends on a port register, with ``--port-ends fail``, and the shift passed through all 16 chains (SCAN PASS); the floorplan check passed on its own outline; and the outline figures of its placed and routed DEF equal its column of ``doc/outline_figures.txt`` (68 figures each).

Hand-off
--------

In the same clone, ``make handoff handoff-compare`` ran from 08:16 to 08:20 UTC and passed for all four configurations. The three released revisions repeat run 019: hold at FF in the views' sessions of -0.4 ps in the base and ECO revisions and +5.3 ps in the 1.20 ns revision, and hand-off files up to 37.8 ps harsher than sign-off. The derivative's:

.. code-block:: text

   sdc: ss reference clock pin u_scoreboard.block_q[558]$_DFFE_PP_/CLK, early arrival 311.2 ps, late 363.2 ps
   sdc: tt reference clock pin u_queue.g_entry[3].uop_q[111]$_DFF_P_/CLK, early arrival 224.9 ps, late 263.3 ps
   sdc: ff reference clock pin u_scoreboard.wanted_q[350]$_SDFF_PP0_/CLK, early arrival 176.7 ps, late 205.2 ps
   handoff-hold-compact: SS worst hold 17.6 ps
   handoff-hold-compact: TT worst hold 9.7 ps
   handoff-hold-compact: FF worst hold 4.6 ps
   handoff compare: compact func SS: 1599 ports, ... difference -32.7 (iss_data[110]) to -0.1 (scan_in[8]); hold ... difference -32.8 (iss_data[110]) to -0.0 (res_value[107]): pass
   handoff compare: compact func FF: 1599 ports, ... difference -18.7 (iss_data[83]) to -0.0 (scan_in[6]); hold ... difference -18.6 (iss_data[110]) to -0.1 (res_value[78]): pass
   handoff compare: pass, 6 pairs

The views read at least +4.6 ps of hold at FF, against +1.9 ps in run 023, now that the second repair of the input ports times them with near-ideal edges.

Release bars
------------

Each configuration then ran once more with the release bars, on the same layouts and the record just written, two at a time, since two sign-off runs fit the machine's memory: ``make release-compact`` and ``make release-base`` from 08:17, while the hand-off ran beside them for four minutes, and ``make release-eco`` and ``make release-1200`` from 09:20. A release run fails on any open item and compares its figures with the record. The project's own row of ``signoff/pending``, on the placement repair, is no key of the sign-off command's checks and left the verdicts as they were.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The derivative's and the base's runs ended at 09:03 and 09:05, the ECO and 1.20 ns revisions' at 10:14. Release 1.2 is the commit that adds this record, tagged ``release-1.2``. Its figures are those of run 026; the commits after ddb6b06 change only the ``release`` target, documents and run records, not the RTL, the constraints or the layout scripts.

Not checked
-----------

- The lock check ran in the working checkout only, as said above.
