1.20 ns round 1: setup margin by threshold swaps
================================================

Round 1 starts from the 1.25 ns revision's routed database (``build/eco/final``) and the parasitics that the sign-off command extracts from it, and times it with ``constraints/doq_func.sdc`` at ``PERIOD=1200``. ``make eco1200-round1`` runs ``flow/eco/round.tcl`` with the edits of ``flow/eco/r1200_round1_swap.tcl``, then the flow's final report and GDS merge in a flow variant of its own (``build/eco1200/round1``). The round ran twice: the first try met the aim in its own timing and missed it by 5 ps in sign-off's, and the second added a guard on the port paths for the cause that the first one showed.

Before
------

As run 014 gives: setup at SS -23.9 ps in sign-off (-24.3 ps in the round's timing), 292 register and 35 port endpoints under 25 ps, every one bound by cell delay; hold at FF +10.1 ps, no endpoint under 10 ps.

Fix
---

``r1200_repair_setup`` (``flow/eco/r1200_procs.tcl``) works in criticality order. Each pass takes the endpoints under 25 ps at SS, worst first, and times each one again before it edits it, so that what the edits of a worse path gave is counted. It walks the path's stages from the slowest and picks each edit from the stage's own split: a cell delay above the wire delay into it gets a threshold swap one step faster (RVT to LVT, LVT to SLVT) if the cell may change and its pins keep 15 ps of hold at FF; a wire delay above the cell's, or a cell already in SLVT, is listed for sizing, buffering or a move, since a swap does not shorten it. Edits on a path stop once the estimated gain (19% of an RVT cell's delay, 15% of an LVT cell's) covers its shortfall. Registers, clock gates, clock-tree cells and macros are never swapped, and no swap touches a clock net. This follows the closure notes *Vivado Timing Violations in Practice: From Analysis to Optimization Strategy*, sections 2.2 and 3.2: the worst paths first, logic delay told from net delay before the fix is chosen.

First try
---------

34 passes swapped 586 cells (503 RVT to LVT, 80 LVT to SLVT, 3 RVT to SLVT over two passes). The first pass took 287 cells on all 327 endpoints and brought the worst from -24.3 to -10.0 ps; the last ten passes took one to three cells each on the last stubborn endpoints, the clock-gate enables of the queue entries and the result entries' data bits 70 and 71.

.. code-block:: text

   eco: pass 1 swapped 287 cells on 327 endpoints under 25 ps, worst setup now -10.0 ps
   eco: pass 2 swapped 80 cells on 74 endpoints under 25 ps, worst setup now -0.6 ps
   eco: pass 6 swapped 17 cells on 15 endpoints under 25 ps, worst setup now 13.0 ps
   eco: pass 33 swapped 1 cells on 1 endpoints under 25 ps, worst setup now 25.1 ps
   eco: pass 34 finds no setup endpoint under 25 ps
   eco: 12 stages wait for sizing, buffering or a move
   eco: 0 added, 0 removed, 586 re-mastered, 0 moved

The twelve stages left for sizing are SLVT cells (AND3, AND4, AND5, AO32, AO33, FAx1 and two INVx1) on paths that other swaps then brought over 25 ps, so no round had to size them.

The sign-off command, extracting and timing the round's layout as the start of round 2, read +20.0 ps at SS, not +25.1 ps. The worst path was a port path, ``iss_ready[0]`` into ``u_issue.iss_data[351]``, which the round had read at +25.3 ps. The constraints count a port's budget from the clock pin that the sign-off helper finds nearest the mean arrival over the corners that the session has loaded. The round loads SS and FF together and the helper picked a register-file clock pin at 362.0 ps (late, SS); sign-off loads one corner a session and picked a register clock pin at 367.6 ps. A session with SS alone picked a third pin, at 366.6 ps, and read +20.7 ps on the same path. Register-to-register paths do not depend on the pick, and their figures agreed within 0.4 ps, as before.

Second try
----------

The round adds a second repair with the same procedure on the paths that start at an input or end at an output, to 25 ps and a guard of 6 ps, the largest gap between the picks measured above with a picosecond to spare. Register paths stay at 25 ps.

.. code-block:: text

   eco: pass 34 finds no setup endpoint of scope all under 25 ps
   eco: pass 1 swapped 11 cells on 13 endpoints of scope ports under 31 ps, worst setup now 25.1 ps
   eco: pass 2 finds no setup endpoint of scope ports under 31 ps
   eco: after slow setup 25.1 ps (tns 0.0), hold 22.5 ps (tns 0.0)
   eco: after fast setup 253.6 ps (tns 0.0), hold 10.5 ps (tns 0.0)
   eco: after flavours RVT 89996, LVT 4746, SLVT 1991 (2.06% SLVT of 96733)
   eco: 0 added, 0 removed, 597 re-mastered, 0 moved

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Start at 1.20 ns (run 014)
     - First try
     - Second try
   * - Worst setup slack, func, SS / TT / FF (ps, sign-off)
     - -23.9 / +172.2 / +258.2
     - +20.0 / +178.1 / +262.6
     - +25.6 / +183.4 / +262.6
   * - Worst hold slack, func and shift, SS / TT / FF (ps, sign-off)
     - +22.6 / +19.0 / +10.1
     - +22.6 / +19.0 / +10.1
     - +22.6 / +19.0 / +10.1
   * - Cells re-mastered
     -
     - 586
     - 597 (514 RVT to LVT, 80 LVT to SLVT, 3 RVT to SLVT)
   * - SLVT share (figures report)
     - 1.97%
     - 2.06%
     - 2.06%

The sign-off figures of both tries come from ``signoff run signoff/doq_1200.toml --only parasitics,slack`` on the round's layout, which round 2 runs as its start. The estimate of run 014 was 225 swaps; the round took 597. The estimate credited each swap with the gain of a cell at mid slew and load, and counted a cell shared by several paths as taken for all of them, while the round re-times each path and finds the gain in place smaller: the first pass alone, with 287 swaps, gained 14 ps of the 49 needed on the worst path.

``make equivalence-eco1200-round1`` proved the round's netlist equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0). No cell moved and no wire changed, so the round was not routed again.

Clock figures (clock-pin slew, port skew)
-----------------------------------------

The round swaps no register, clock gate or clock-tree cell and touches no clock net, so the clock tree and the pin loads on it are unchanged. The start (run 014, ``--only timing``) reads 54.9 ps of clock-pin slew at TT, 32.6 ps of port skew, 339.6 ps of latency and 45.2 ps of skew. The sign-off command's clock checks on the second try's layout (``signoff run signoff/doq_1200.toml --only clocks -D layout=build/eco1200/round1``, the command that ``make eco1200-clocks`` runs for each layout; 33 minutes) pass with the same figures: 54.9 ps of clock-pin slew against the limit of 60 ps, 32.6 ps of port skew against 60 ps (5% of 1.20 ns), 339.6 ps of latency and 45.2 ps of skew.
