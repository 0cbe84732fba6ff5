Base revision timed at 1.25 ns
==============================

Before the first ECO round, the routed database of the base revision (``make final``, unchanged since run 006) was timed by the sign-off command at the ECO revision's period, with the ECO's configuration: ``signoff run signoff/doq_eco.toml --only timing -D layout=build/pnr/final``. The run took 41 minutes on 4 cores, most of it in the audit of exceptions and clocks. The port budgets scale with the period, because the constraints give them as shares of it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 425 s
   PASS  slack        36 of 36 items passed, 428 s
         note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 2482 s
   PASS  constrained  19 of 19 items passed, 2483 s
   PASS  clocks       10 of 10 items passed, 2483 s
   PASS  sdc          20 of 20 items passed, 2485 s
   figures: period_ns=1.25 setup_slack_ns=0.010778 hold_slack_ns=0.003625 timed_endpoints=56112

Nothing fails at 1.25 ns. Setup at SS loses 46 ps against 1.30 ns, close to the 50 ps that the period gives up, and every other figure stays as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.30 ns (run 006)
     - 1.25 ns (this run)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +56.8 / +222.3 / +307.2
     - +10.8 / +197.3 / +282.8
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +21.5 / +12.7 / +3.6
   * - Worst setup slack, shift, SS (ps)
     - +4,407
     - +4,407
   * - Clock latency, skew, port skew (ps)
     - 340, 45, 33
     - 340, 45, 33
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9
   * - Slew, capacitance and fanout
     - met
     - met

The worst setup path at SS runs from ``u_scoreboard.wanted_q[0]`` through the scoreboard's release pick to ``u_scoreboard.rel_index[0]``. It has 27 stages of two-input to five-input AND and AO cells, most of them in LVT and SLVT already, each 25 to 45 ps, and one AO32x2 in RVT that drives 6.7 fF for 78 ps. Cell delay dominates, and the wires add 12 ps.

.. code-block:: text

   Startpoint: u_scoreboard.wanted_q[0]$_SDFF_PP0_
   Endpoint: u_scoreboard.rel_index[0]$_DFF_P_
     1    6.7081    0.0520    0.0782    1.4429 v u_scoreboard._50043_/Y (AO32x2_ASAP7_75t_R)
                                        1.4902   data arrival time
                                        1.5010   data required time
                                        0.0108   slack (MET)

The worst hold path at FF is the scan link from ``u_result.g_bank[3].g_entry[0].data_q[70]`` to the scan input of ``u_result.g_bank[3].g_entry[1].data_q[2]``: a direct wire from QN to SI, 39 ps long, behind a capture clock that arrives 27 ps after the launch clock, because the two entries sit behind separate clock gates.

Sorted by class, with the endpoints under the margins that the rounds repair to (25 ps of setup at SS, 10 ps of hold at FF), the round 1 log of the same layout gives the counts below. It reads the sign-off command's parasitics and the same constraints, and its worst setup and hold match the sign-off figures within 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, worst (ps)
     - Under 25 ps
     - Hold at FF, worst (ps)
     - Under 10 ps
   * - Register to register
     - +10.4
     - 5
     - +11.8
     - 0
   * - Port paths
     - +36.4
     - 0
     - +14.7
     - 0
   * - Macro paths
     - +131.4
     - 0
     - +9.5
     - 2
   * - Scan links
     - over +150
     - 0
     - +3.6
     - 4

Slew, capacitance and fanout have no violation, and the clock checks pass with the port registers 33 ps from the mean, within the 5% of the period (62.5 ps) that the limits allow. The ECO therefore has no failing class to repair. The two thinnest margins are what it takes up: setup at SS, which at +10.8 ps leaves little for the macros' typical-only view, and hold at FF, which at +3.6 ps is under the 4 to 6 ps by which flat timing of a block inside its top has been seen to read worse than the block alone.
