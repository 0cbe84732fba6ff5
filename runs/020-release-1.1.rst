Release 1.1
===========

A first try held the release bars on the clone of run 018: ``make release-base`` and ``make release-eco`` ran side by side from 15:29 to 16:21 UTC and both passed (SIGNOFF PASS doq, 29 passed; SIGNOFF PASS doq_eco, 30 passed; record 20 of 20 each), and ``make release-1200`` started at 16:50. The machine was shut down at about 17:31, while that run was past its routing checks, and its build folder was lost with it. Nothing of that try is counted here beyond these lines; the release below was made again from the start.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran in a fresh clone of commit 75242af, with an empty ``build/`` folder, from 17:35 to 19:51 UTC (2 hours 16 minutes). Commit 75242af differs from a52b4f2, the commit of run 018, only in the hand-off's hold check, documents and run records. For its first half hour the machine also ran ``.ci/run`` in another fresh clone with an empty HOME, and it passed. A try before that, with the whole environment emptied, stopped at synthesis because ``FLOW_HOME`` was unset, and the Makefile does not say so in its own words: the README lists ``$FLOW_HOME`` among the needs. From 19:27 the base's release run below ran beside it.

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

   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco share: pass, 16 of 102813 instances touched (0.02%)
   eco share: pass, 624 of 102813 instances touched (0.61%)

The run wrote ``runs/signoff.csv`` again, and it came out byte for byte as run 018 left it: all 54 recorded figures of the three configurations are equal. The figures that the record leaves out were read from each run's report and compared one by one with the README's table and with run 018: setup slack at SS, TT and FF (+56.8 / +222.3 / +307.2, +26.1 / +197.2 / +283.2 and +25.6 / +183.4 / +262.6 ps), hold (+21.5 / +12.7 / +3.6, +22.6 / +19.0 / +10.1 and +22.6 / +19.0 / +10.5 ps), shift setup (+4,407, +4,406 and +4,427 ps), clock latency 340 ps, skew 45 ps, port skew 32.6 ps and clock-pin slew 54.9 ps in each, placed cells (96,727, 96,733 and 96,747), utilization (52.10, 52.10 and 52.11%), SLVT share from the measurement script (1.97, 1.97 and 2.06%), power (154.5, 159.6 and 165.1 mW), IR drop (1.49, 1.54 and 1.59%), 0 router violations, 0 judged DRC markers, clean LVS, the changes against each frozen start (6 added and 10 resized; 14 added and 597 resized; none moved), coverage (100% of 452 lines and 119 branches) and mutants (27 of 30, 19 of 20). Every one equals the README. The three equivalence steps proved the routed netlists equal to the RTL (EQUIVALENT, exit 0).

SHA-1 sums of this run's results, so that a later rebuild can be compared with it:

.. code-block:: text

   ce7d714420fb785e27f03b658276c97119ee36b4  synthesized netlist (build/synth/doq.v)
   770523b59009b276c08e0c59e801671c001677ad  base revision, routed DEF (build/pnr/final/doq.def)
   6ec800aaf22c0e308e9e32eb2233b3a09a37385f  ECO revision, routed DEF (build/eco/final/doq.def)
   701a793b7cb6684cbe1310f590b8b6b629d69931  1.20 ns revision, routed DEF (build/eco1200/final/doq.def)

Hand-off
--------

In the same clone, ``make handoff`` and ``make handoff-compare`` ran from 19:58 to 20:04 UTC and passed. They repeat run 019: the same reference clock pins and arrivals at each corner, hold at FF in the views' sessions of -0.4 ps in the base and ECO revisions and +5.3 ps in the 1.20 ns revision (``handoff-hold-1200`` passed at SS, TT and FF with +18.5, +13.8 and +5.3 ps), and on every port, mode and corner no more slack with the hand-off SDC than with the sign-off constraints, the hand-off SDC being up to 37.8 ps harsher on outputs.

Release bars
------------

Each configuration then ran once more with the release bars, on the same layouts and the record just written: ``make release-base`` from 19:27, ``make release-eco`` from 19:52 and ``make release-1200`` from 20:19, once the base's had ended, two at a time at most, since two sign-off runs fit the machine's memory and three did not (run 017). A release run fails on any open item and compares its figures with the record.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run ended at 20:18, the ECO's at 20:42 and the 1.20 ns revision's at 21:12, 51, 50 and 53 minutes on 4 cores each. ``signoff/pending`` holds no row, so nothing was open. Release 1.1 is the commit that adds this record, tagged ``release-1.1``. Its figures are those of runs 018 and 020, which agree; the commits after 75242af change only documents and run records, not the RTL, the constraints or the layout scripts.
