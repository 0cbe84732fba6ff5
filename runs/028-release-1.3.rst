Release 1.3
===========

Release 1.3 adds the low-power derivative, layout B of run 027, to the three revisions and the compact derivative of release 1.2, which stay as released.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 7eb69c9 that lay beside the folder of the locked limits, with an empty ``build/`` folder, from 16:07 to 19:34 UTC (3 hours 26 minutes). It rebuilt the synthesized netlist, the base revision, both ECO revisions, the derivative's RTL and netlist and both derivatives, ran both benches, and then the five whole sign-off runs, two at a time, beside the project's own checks, and last the power table. From 16:08 to 16:24 the machine also ran ``.ci/run`` in another fresh clone of the same commit with an empty HOME, which passed in 16 minutes 14 seconds. From 17:55 the hand-off of the derivatives and of the base and ECO revisions, and from 18:36 the low-power derivative's release bars, ran beside it in the same clone. The commits after 7eb69c9 change documents, run records and the growth table's class of the derivative's leaf buffers. Of these only the *Interface specification* is read by a step of ``make signoff``, by the sign-off command's design check and the RTL comparison, for its port table, which did not change; both passed again on the final commit in the working checkout (``signoff run signoff/doq_lp.toml --only design``, ``make lp-compare``: 12 runs, 98,516 cycles, all equal).

Each sign-off run's lock check compared the project with the locked files and passed (design review R38).

.. code-block:: text

   synth                pass
   final                pass
   eco                  pass
   eco1200              pass
   compact-final        pass
   lp-final             pass
   bench                pass
   lp-bench             pass
   signoff-run-lp       pass
   signoff-run-compact  pass
   signoff-run          pass
   signoff-run-eco      pass
   equivalence-routed   pass
   equivalence-eco      pass
   equivalence-eco1200  pass
   equivalence-compact  pass
   equivalence-lp       pass
   eco-share            pass
   eco-share-1200       pass
   xcheck               pass
   xcheck-lp            pass
   scan-sim             pass
   scan-sim-compact     pass
   scan-sim-lp          pass
   lp-compare           pass
   measure              pass
   measure-eco          pass
   measure-1200         pass
   measure-compact      pass
   measure-lp           pass
   check-floorplan      pass
   compact-check-floorplan pass
   lp-check-floorplan   pass
   outline-figures      pass
   release-sums         pass
   signoff-run-1200     pass
   power-groups         pass

   SIGNOFF PASS doq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every sign-off run ended SIGNOFF PASS, every own check passed, and ``make signoff`` ended with exit 0. ``signoff/pending`` holds one row, the project's own ``growth:`` row on the compact derivative's buffers that placement repair keeps, which no sign-off check judges. The record wrote 18 rows for ``doq_lp`` into ``runs/signoff.csv``; the rows of the other four configurations came out unchanged.

Release sums
------------

.. code-block:: text

   release sums: build/synth/doq.v equals the record
   release sums: build/pnr/final/doq.def equals the record
   release sums: build/eco/final/doq.def equals the record
   release sums: build/eco1200/final/doq.def equals the record
   release sums: build/compact/final/doq.def equals the record
   release sums: build/lp/synth/doq.v equals the record
   release sums: build/lp/final/doq.def equals the record
   release sums: pass, 7 files equal the record

The released configurations came out bit for bit, and so did the derivative's netlist and layout B of run 027, so the derivative's figures are those of run 027's sign-off run of layout B.

Low-power derivative
--------------------

.. code-block:: text

   SIGNOFF PASS doq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=12019 power_mw=87.315 period_ns=1.3 setup_slack_ns=0.059303 hold_slack_ns=0.007937 ...
   measure: 0 of 11 targets failed (utilization 51.72%, SLVT 4.45%)
   compare: 12 runs, 12 same, 0 with a mismatch, 0 failed, 98516 cycles compared, 74.9 s
   equivalence: EQUIVALENT, routed netlist against the derivative's RTL
   xcheck RTL and netlist: XCHECK PASS; scan shift: SCAN PASS, no chain ends on a port register

Setup +59.3 ps at SS, hold +27.2, +17.3 and +7.9 ps at SS, TT and FF, shift setup +4,411 ps, port skew 11.7 ps, clock-pin slew 48.4 ps at TT, latency 392 ps with 36.3 ps of skew, 87.31 mW, static IR drop 0.90%, 87,037 cells and 12,019.4 um2, 0 router violations, 0 judged DRC markers, LVS clean, lines 100% and branches 98.3% covered, mutants 27 of 30 and 19 of 20.

``make power-groups``, the last step, split the two derivatives' per-instance power as run 027 did, with the same figures: the gated clock pins take 33.26 mW in the low-power derivative against 99.54 mW in the compact derivative, and the block 87.31 mW against 153.84 mW. The macro clock gates and their leaf buffers take 0.08 mW. These rest on the register file's typical-only view and are estimates.

Hand-off
--------

``make handoff-<revision>`` and ``make handoff-compare-<revision>`` ran for all five configurations in the same clone after their sign-off runs, from 17:55 to 20:00, each with its views, its SDC check and its port-slack comparison passing (exit 0).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Views hold at FF (TT, SS)
     - Hand-off less sign-off port slack, worst
   * - Base, ECO
     - as released (-0.4 ps, run 019; not checked by ``make handoff``)
     - -37.8 ps
   * - 1.20 ns
     - +5.3 ps (+13.8, +18.5)
     - -37.8 ps
   * - Compact derivative
     - +4.6 ps (+9.7, +17.6)
     - -32.8 ps
   * - Low-power derivative
     - +2.6 ps (+10.1, +13.2)
     - -40.9 ps (``iss_data[145]`` at TT)

The released configurations' reference pins, arrivals and port-slack ranges repeat runs 019 and 026. The low-power derivative's reference pins are ``u_result.g_bank[0].g_entry[4].data_q[28]`` at SS (361.8 and 422.8 ps), ``u_issue.iss_data[145]`` at TT (261.8 and 302.6 ps) and ``u_result.g_bank[2].g_entry[3].data_q[68]`` at FF (203.1 and 235.5 ps). Its views read no negative hold, but +2.6 ps at FF is thinner than the compact derivative's +4.6 ps.

Release bars
------------

``make release-lp`` (18:36 to 19:30), then ``make release-compact`` and ``make release-base`` side by side (19:30 to 20:35) ran in the same clone after the record:

.. code-block:: text

   SIGNOFF PASS doq_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (record 20 of 20). The release bars of the ECO and 1.20 ns revisions were not run again: the machine fits two whole runs at once beside a third in its late steps (36 GB at most in this run), and the two would not have ended before the session's end. Their layouts and ``runs/signoff.csv`` rows equal release 1.2's, on which both passed the release bars (run 026). This is listed as open in the README.
