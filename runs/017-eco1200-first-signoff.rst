First whole sign-off of the 1.20 ns revision
============================================

``make signoff-run-1200 SIGNOFF_FLAGS=--record`` ran on the first layout of the revision, the one of round 1's first try (run 015) and round 2, while the rounds were run again with the port guard. It is kept as the first test of ``signoff/doq_1200.toml``, not as a result of the revision: the layout it judged was superseded by eleven swaps, and the run did not end.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  slack        36 of 36 items passed, 578 s
   PASS  power        3 of 3 items passed, 1351 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  routing      6 of 6 items passed, 1744 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  clocks       10 of 10 items passed, 2301 s
   make: *** [Makefile:232: signoff-run-1200] Killed

Every check that ended passed, 27 in all, among them the new ``[frozen]`` table against the ECO revision's routed DEF (ports, logic, clock tree, placement, pins, pin order, outline, and layers V7 to M9), the power workload at 1.20 ns and the IR drop. The mutant check, the last one running, was killed by the kernel for lack of memory: at that moment the machine also ran the two sign-off runs of the base and ECO revisions from a clean checkout (run 018), the clock checks on round 1's layout and the rounds. The killed process held 9.4 GB, and together the runs passed the 47 GB of the machine. No record was written.

Cause and fix: too many sign-off runs at once. ``make signoff`` runs at most two sign-off runs side by side (``SIGNOFF_JOBS=2``), and no other sign-off run shares the machine with it after this. The revision's whole run is the one of run 018.
