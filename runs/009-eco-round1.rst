ECO round 1: setup margin by threshold swaps
============================================

Round 1 starts from the base revision's routed database (``make final``) and the parasitics that the sign-off command extracts from it, and times it with ``constraints/doq_func.sdc`` at ``PERIOD=1250``. ``make eco-round1`` runs ``flow/eco/round.tcl`` with the edits of ``flow/eco/round1_setup.tcl``, and then the flow's final report and GDS merge in a flow variant of its own (``build/eco/round1``).

Before
------

At 1.25 ns the base revision meets every timing check (run 008). Its thinnest setup class is register to register at the slow corner, where five endpoints lie under the 25 ps that the round repairs to, and no port or macro path does. The round's own timing, on the sign-off parasitics, reads the worst of them at +10.4 ps, against the sign-off command's +10.8 ps.

.. code-block:: text

   eco: before slow setup 10.4 ps (tns 0.0), hold 21.4 ps (tns 0.0)
   eco: before setup at slow, port paths: worst 36.4 ps, 0 endpoints under 25 ps
   eco: before setup at slow, macro paths: worst 131.4 ps, 0 endpoints under 25 ps
   eco: before setup at slow, register paths: worst 10.4 ps, 5 endpoints under 25 ps

The five endpoints are ``u_scoreboard.rel_index[0]``, ``[1]`` and ``[20]`` (+10.8, +22.5 and +20.1 ps in sign-off), ``u_queue.head_count[8]`` (+20.8 ps) and ``u_result.g_bank[0].g_entry[2].data_q[71]`` (+24.7 ps). Cell delay dominates every one of them. The worst, from ``u_scoreboard.wanted_q[0]`` through the release pick to ``rel_index[0]``, is 27 stages of AND, OR and AO cells at 25 to 78 ps each, with 12 ps of wire. Several of their cells were still RVT, because synthesis and repair had closed 1.30 ns without them.

Fix
---

Each pass of ``eco_swap_setup`` takes every endpoint under 25 ps at the slow corner, ranks the cells of its worst path by their delay, and moves the two slowest one threshold flavour faster (RVT to LVT, LVT to SLVT). A flavour swap keeps the footprint, the pins and every wire, so the round needs no placement or routing, and the sign-off parasitics of the start stay valid but for the pin capacitance. Registers, clock gates, clock tree cells and macros are never swapped, and neither is a cell that has under 15 ps of hold slack at the fast corner. The round reorders nothing by hand. It ranks the endpoints by slack and the cells by delay, as the closure notes *Vivado Timing Violations in Practice: From Analysis to Optimization Strategy* advise in sections 2.2 and 3.2: read the worst paths first, and split logic delay from wire delay before choosing the fix.

One pass swapped ten cells, and the second found no endpoint under the target.

.. code-block:: text

   eco: pass 1 swapped 10 cells on 5 endpoints under the target, worst setup now 25.7 ps
   eco: pass 2 finds no setup endpoint under 25 ps
   eco: 0 added, 0 removed, 10 re-mastered, 0 moved, listed in build/eco/round1/changes.txt

========================== ================== ==================
Cell                       Before             After
========================== ================== ==================
``u_issue._17320_``        AO332x1 RVT        LVT
``u_result._28280_``       AO332x1 RVT        LVT
``u_result._31132_``       OR4x1 RVT          LVT
``u_scoreboard._39767_``   OR2x2 RVT          LVT
``u_scoreboard._39769_``   AND3x1 RVT         LVT
``u_scoreboard._50043_``   AO32x2 RVT         LVT
``u_scoreboard._50135_``   OR2x2 RVT          LVT
``u_scoreboard._52427_``   AO32x1 LVT         SLVT
``remap28670``             AND2x2 LVT         SLVT
``remap28717``             OR2x2 RVT          LVT
========================== ================== ==================

After
-----

The sign-off command extracted and timed the round's layout as the start of round 2 (``--only parasitics,slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1.25 ns (run 008)
     - After round 1
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +10.8 / +197.3 / +282.8
     - +26.1 / +197.3 / +282.8
   * - TNS at SS (ps)
     - 0
     - 0
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +21.5 / +12.7 / +3.6
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9, no clock cell or wire changed
   * - Instances touched, share of the base's 102,813
     - none
     - 10, 0.01%
   * - SLVT share (figures report)
     - 1.97%
     - 1.97%
   * - Router violations
     - 0
     - not routed again

``make equivalence-eco-round1`` proved the round's netlist equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0). The round touched no wire, so it was not checked for DRC on its own. The whole sign-off run of the revision covers the layout after round 2.

The flow's own final report of the round reads +10.9 ps at SS, on a path into ``u_result.g_bank[0].g_entry[2].data_q[71]`` whose capture clock comes 60 ps early through its entry's clock gate. That report extracts the layout with the platform's rules alone, while the sign-off command also gives the vias their resistance, and only the sign-off figure is taken here.
