1.25 ns revision timed at 1.20 ns
=================================

Before any round of the 1.20 ns revision, the routed database of the 1.25 ns revision (``make eco``, bit for bit the layout of runs 011 and 012) was timed by the sign-off command at the new period, with the new revision's configuration: ``signoff run signoff/doq_1200.toml --only timing -D layout=build/eco/final``. The port budgets scale with the period, because the constraints give them as shares of it.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  electrical   19 of 19 items passed, 454 s
   FAIL  slack        35 of 36 items passed, 455 s
         fail setup/func/SS: -0.023901 ns (at least 0), u_scoreboard.wanted_q[0]$_SDFF_PP0_/QN to u_scoreboard.rel_index[4]$_DFF_P_/D; 77 of 27485 endpoints miss, by 0.6969 ns in all
   PASS  corners      11 of 11 items passed, 455 s

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 ns revision at 1.25 ns (run 012)
     - The same layout at 1.20 ns (this run)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +26.1 / +197.2 / +283.2
     - -23.9 / +172.2 / +258.2
   * - Endpoints that miss setup at SS, and their total
     - none
     - 77 of 27,485, -697 ps
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +22.6 / +19.0 / +10.1
     - +22.6 / +19.0 / +10.1
   * - Worst setup slack, shift, SS (ps)
     - +4,406
     - +4,406

Setup at SS loses 50 ps, the period's 50 ps, and hold does not move. The worst path starts at ``u_scoreboard.wanted_q[0]`` and ends at ``u_scoreboard.rel_index[4]`` through the release pick: 27 stages of two- to five-input AND, AO and OA cells, 1,004 ps of cell delay against 14.5 ps of wire, with 9 of its cells in RVT, 10 in LVT and 8 in SLVT. The clock's 362 ps to the launch register and 313 ps to the capture register, with 15 ps of common-path credit, are the tree that the revision keeps.

Endpoints by class
------------------

``make eco1200-survey`` reads the parasitics of this run and the same constraints at ``PERIOD=1200`` into the layout tool, and sorts every endpoint under the margins of the 1.25 ns revision (25 ps of setup at SS, 10 ps of hold at FF) by class. Its worst setup slack reads -24.3 ps, 0.4 ps under the sign-off figure, as in the 1.25 ns rounds. The full list, endpoint by endpoint with its cell and wire delay and threshold mix, is ``build/eco1200/survey/survey.tsv``.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, worst (ps)
     - Under 25 ps (under 0)
     - Mean cell / wire delay of those paths (ps)
     - RVT / LVT / SLVT stages
     - Hold at FF, worst (ps)
     - Under 10 ps
   * - Register to register
     - -24.3
     - 292 (81)
     - 961 / 32
     - 18 / 49 / 33%
     - +11.9
     - 0
   * - Port paths
     - +11.4
     - 35 (0)
     - 444 / 22
     - 27 / 21 / 52%
     - +14.7
     - 0
   * - Macro paths
     - +81.4
     - 0
     -
     -
     - +10.5
     - 0
   * - Scan links
     - none under 150
     - 0
     -
     -
     - +11.9
     - 0

Cell delay makes at least 93% of every thin path; the largest wire delay of any endpoint under the margin is 50.5 of 1,007 ps. On the five worst paths of the sign-off report the largest data fanout is 23, on a BUFx6f in SLVT that drives it in 30 ps, so no path calls for driver replication, and no wire is long enough to call for buffering or a move (*Vivado Timing Violations in Practice: From Analysis to Optimization Strategy*, section 3.2, splits logic from net delay and looks for high fanout before choosing the fix). The ten worst endpoints, all register to register, are the release pick into ``u_scoreboard.rel_index[4]`` and ``[5]``, the result entries' data into ``u_result.g_bank[0]`` and ``[5]`` (``data_q[70]`` and ``[71]``), the queue's ``head_count[8]``, ``u_issue.busy`` and the clock-gate enable of ``u_queue.g_entry[4]``.

Hold with ideal input edges
---------------------------

The same reading with constraints that leave out the neighbour's driver on each input, as the sessions that write the timing views do, finds ten input ports under 10 ps at FF, none of them under zero on the sign-off parasitics: ``res_value[279]`` +4.4 ps, ``scan_in[13]`` +4.5 ps, and ``res_value[277]``, ``[375]``, ``[308]``, ``[92]``, ``[102]``, ``[254]``, ``[369]`` and ``[20]`` from +7.0 to +9.9 ps. Behind the neighbour's buffer, as sign-off times them, no input port is under 10 ps. The hand-off sessions of release 1.0 read -0.9 ps on ``scan_in[13]`` because they extracted the layout themselves; the hand-off now takes the sign-off parasitics.

Estimate before the rounds
--------------------------

- Setup: 327 endpoints (292 register, 35 port) are under 25 ps at SS, every one bound by cell delay. A threshold swap one step faster takes 19% off an RVT cell and 15% off an LVT cell at SS (the kit's slow Liberty tables at mid slew and load: NAND2, AND2, AO22, BUF and INV take 19 to 24% and 15 to 19%). Taking each path's slowest swappable stages, worst path first, until that estimate covers its shortfall, the survey counts 225 swaps, with no path left for sizing or buffering. The swaps keep every footprint and wire, so no placement or routing.
- Hold: no endpoint is under 10 ps at FF in sign-off's own timing. The ten input ports above need a delay buffer each, at most three, placed at the register pin, with incremental routing.
- Budget: about 225 + 10 = 235 instances, with the 1.25 ns revision's 16 about 251, or 0.24% of the base's 102,813 and far under the 3% (3,084). The SLVT share, now 1.97%, stays far under 32% even if every swap went to SLVT.

So the rounds are: round 1, threshold swaps for setup, worst path first; round 2, delay buffers for hold where round 1 or the ideal input edges leave less than 10 ps. Sizing, buffering and moves stay in reserve for any stage that a swap cannot speed up.
