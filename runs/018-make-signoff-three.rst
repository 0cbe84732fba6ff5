Sign-off of the three revisions from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran once in a fresh clone of commit a52b4f2, with an empty ``build/`` folder, from 13:30 to 15:27 UTC (1 hour 56 minutes). It synthesized the RTL, built the base revision to GDS, ran the two rounds of the ECO revision on the base's routed database and the two rounds of the 1.20 ns revision on the ECO revision's, ran the bench, and then ran the three whole sign-off runs and the project's own checks side by side, two at a time, the sign-off runs first. Each sign-off run used 4 cores and wrote its figures to ``runs/signoff.csv``, which is committed from this run. Until 14:31 the machine also ran the first whole sign-off of the 1.20 ns revision (run 017) and clock checks, and the kernel killed that run, not this one, for lack of memory.

.. code-block:: text

   synth                pass
   final                pass
   eco                  pass
   eco1200              pass
   bench                pass
   signoff-run          pass
   signoff-run-eco      pass
   equivalence-routed   pass
   equivalence-eco      pass
   equivalence-eco1200  pass
   eco-share            pass
   eco-share-1200       pass
   xcheck               pass
   scan-sim             pass
   measure              pass
   measure-eco          pass
   measure-1200         pass
   check-floorplan      pass
   signoff-run-1200     pass

.. code-block:: text

   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco share: pass, 16 of 102813 instances touched (0.02%)
   eco share: pass, 624 of 102813 instances touched (0.61%)
   XCHECK PASS
   SCAN PASS

The synthesized netlist and the routed DEFs of the base and ECO revisions are bit for bit those of release 1.0 (equal SHA-1 sums with the working builds of runs 006 to 012), and the 1.20 ns revision's DEF is bit for bit that of the working build of runs 015 and 016. The base and ECO figures repeat run 012.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision, 1.30 ns
     - ECO revision, 1.25 ns
     - 1.20 ns revision
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +56.8 / +222.3 / +307.2
     - +26.1 / +197.2 / +283.2
     - +25.6 / +183.4 / +262.6
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +22.6 / +19.0 / +10.1
     - +22.6 / +19.0 / +10.5
   * - Worst setup slack, shift, SS (ps)
     - +4,407
     - +4,406
     - +4,427
   * - Clock latency, skew, port skew (ps)
     - 340, 45, 33
     - 340, 45, 33
     - 340, 45, 33
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9
     - 54.9
   * - Placed cells, utilization, SLVT share
     - 96,727, 52.10%, 1.97%
     - 96,733, 52.10%, 1.97%
     - 96,747, 52.11%, 2.06%
   * - Changes against the frozen start (sign-off)
     - 
     - 6 added, 10 resized, 0 moved
     - 14 added, 597 resized, 0 moved
   * - Power, static IR drop on the worse rail (estimate: macro power)
     - 154.5 mW, 1.49%
     - 159.6 mW, 1.54%
     - 165.1 mW, 1.59%
   * - Router violations, DRC, LVS
     - 0, 0 judged markers, clean
     - 0, 0, clean
     - 0, 0, clean
   * - Bench: insertion stall, latencies
     - 0.534%, 3 and 3
     - shared RTL
     - shared RTL
   * - Mutants caught (all, control)
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%

The 1.20 ns revision keeps the margins that the ECO revision kept: +25.6 ps of setup at SS and +10.5 ps of hold at FF. Every figure in the README and the specification was compared line by line with this run; those that name run 018 come from it. Nothing missed, so ``signoff/pending`` stays empty.
