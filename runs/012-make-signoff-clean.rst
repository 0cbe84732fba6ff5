Sign-off of both revisions from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit 0dc06ff, with an empty ``build/`` folder, from 05:47 to 07:58 UTC (2 hours 11 minutes). It synthesized the RTL, built the base revision to GDS, ran the two ECO rounds on the base's routed database, and ran both whole sign-off runs and the project's own checks. The whole runs used 4 cores each and ran one after the other, and each wrote its figures to ``runs/signoff.csv``, which is committed from this run. A CI check and the base's release run shared the machine for part of the time, so the run alone would be somewhat shorter.

A first start, with ``SIGNOFF_FLAGS="--record --release"``, stopped at the base's sign-off step within seconds (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). It was stopped, and the run above started again from a new clone, with the release runs left to ``make release`` (run 013).

.. code-block:: text

   synth            pass
   final            pass
   signoff-run      pass
   equivalence-routed pass
   eco              pass
   equivalence-eco  pass
   eco-share        pass
   signoff-run-eco  pass
   xcheck           pass
   scan-sim         pass
   bench            pass
   measure          pass
   measure-eco      pass
   check-floorplan  pass

.. code-block:: text

   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco share: pass, 16 of 102813 instances touched (0.02%)
   XCHECK PASS
   SCAN PASS

The synthesized netlist, the base's routed DEF and the ECO revision's routed DEF are bit for bit those of the working builds of runs 006 to 011 (equal SHA-1 sums), so the layout figures of those runs stand. The figures of the bench changed with the 50,000-cycle workload, and the power with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision, 1.30 ns
     - ECO revision, 1.25 ns
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +56.8 / +222.3 / +307.2
     - +26.1 / +197.2 / +283.2
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +22.6 / +19.0 / +10.1
   * - Worst setup slack, shift, SS (ps)
     - +4,407
     - +4,406
   * - Clock latency, skew, port skew (ps)
     - 340, 45, 33
     - 340, 45, 33
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9
   * - Placed cells, utilization, SLVT share
     - 96,727, 52.10%, 1.97%
     - 96,733, 52.10%, 1.97%
   * - Power, static IR drop on the worse rail (estimate: macro power)
     - 154.5 mW, 1.49%
     - 159.6 mW, 1.54%
   * - Router violations, judged DRC markers, LVS
     - 0, 0 (76 of 377 windows), clean
     - 0, 0 (76 of 377 windows), clean
   * - Coverage, mutants caught
     - 100% lines and branches, 27 of 30 and 19 of 20
     - the same RTL and bench
   * - Insertion stall, latencies (50,000 cycles, RTL)
     - 0.534%, 3 and 3 cycles
     - the same
   * - Instances touched by the ECO
     - \-
     - 16 of 102,813 (0.02%)

Every figure of the README and of the specification's targets table was compared with this run. The README had given the stall of the 3,000-cycle bench (0.43%), the ECO revision as not built and the base's power from run 006, and now gives this run's figures. No figure missed its target, so ``signoff/pending`` stays empty. The DRC deck ran on 76 of the 377 windows of each die, as the command samples them.
