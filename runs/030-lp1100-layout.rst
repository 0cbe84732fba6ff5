Speed derivative: synthesis, outline, layout and ECO stage
===========================================================

The speed derivative was synthesized from the low-power derivative's RTL at 1.10 ns and laid out by the low-power derivative's flow, first in the compact derivative's outline as a measuring pass. Placed timing showed one path that could not reach the aim, from ``iss_ready[0]`` into the issue queue's entry-gate enables, and the RTL patch ``rtl/lp1100/issue_gate_enables.patch`` selects those enables late. The routed content then gave the compact derivative's outline again, so the measuring pass is the derivative's layout. An ECO stage on the routed database took setup to the aim and padded the input ports' hold for the hand-off views.

Synthesis
---------

``make lp1100-synth`` at ``PERIOD=1100``, each netlist placed and routed globally on the compact derivative's outline by the same flow:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells, registers, area (synthesis)
     - Setup at SS, global route (flow)
     - SLVT share, global route
   * - Low-power RTL, RVT and LVT
     - 69,978, 12,781, 15,093.8 um2
     - -53.3 ps, 8 endpoints, -159.1 ps in all
     - 4.80%
   * - Low-power RTL, RVT, LVT and SLVT
     - 70,319, 12,781, 15,118.2 um2
     - -32.7 ps, 2 endpoints, -39.0 ps in all
     - 6.51%
   * - Derivative's RTL, RVT, LVT and SLVT (kept)
     - 69,801, 12,781, 15,078.6 um2
     - +12.8 ps
     - 7.50%

Every endpoint that missed at global route was a path from ``iss_ready[0]``: the three entry-gate enables of the issue queue and, without SLVT, five ``iss_data`` registers of lane 0. ``LP1100_SYNTH_VT`` keeps all three flavours. A synthesis constraint on the gates' setup (``set_clock_gating_check``) was tried and gave the same netlist byte for byte, so it is not used. The scoreboard holds 4,730 registers (``build/lp1100/synth/units.txt``).

The first netlist, routed to GDS on the compact derivative's outline and timed by ``signoff run signoff/doq_lp1100.toml --only timing``, read +10.8 ps of setup at SS, from ``iss_ready[0]`` to ``u_issue.g_entry[3].u_entry_gate.u_icg/ENA``. The survey of that layout (``make lp1100-survey`` with its parasitics) found no other endpoint under +25 ps, and every macro gate enable at +97.9 ps or more. On the path the gate's clock arrives at 124.8 ps, the launch reference at 382.9 ps, and the six cells from the port to the gate are SLVT:

.. code-block:: text

   0.5500    0.9329 v input external delay
   0.0236    0.9722 v input2082/Y (BUFx6f_ASAP7_75t_SL)
   0.0275    0.9997 v u_issue._12829_/Y (OR2x6_ASAP7_75t_SL)
   0.0237    1.0234 v u_issue._16210_/Y (AND2x4_ASAP7_75t_SL)
   0.0088    1.0322 ^ rebuffer14636/Y (INVx2_ASAP7_75t_SL)
   0.0280    1.0602 ^ u_issue._17176_/Y (AO32x2_ASAP7_75t_SL)
   0.0431    1.1033 ^ u_issue._17188_/Y (AO221x2_ASAP7_75t_SL)
             1.2248 ^ u_issue.g_entry[3].u_entry_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
            -0.0687    library setup time
   0.0108    slack (MET)

With the patch, which selects each entry gate's enable by ``entry0_done`` last, the path has one select after the port's buffer and the ``entry0_done`` term. The same flow read +12.8 ps at global route and +18.4 ps at the end (flow parasitics).

Outline
-------

``make lp1100-outline`` on the routed DEF:

.. code-block:: text

   outline: measured in build/lp1100/final/doq.def: 459 rows, core 277.830 x 123.930 um
   outline:   cells       88855    12145.6 um2
   outline:   taps          747       21.8 um2
   outline:   end caps     5158      150.4 um2
   outline:   macros         24     5617.9 um2
   outline:   total 17935.7 um2, utilization 52.09%
   outline: derived 459 rows, die 282.150 x 128.250 um (36186 um2), core 277.830 x 123.930 um, utilization 52.09% by estimate

The derived outline is the compact derivative's. ``flow/lp1100/config.mk`` keeps it, and ``make lp1100-final`` in ``build/lp1100`` wrote the same DEF byte for byte as the measuring pass. The floorplan check passed (placed utilization 49.83% against the core of 34,431 um2), and the outline figures of the placed DEF and of the ECO stage's DEF equal the table's new lp1100 column (68 figures each).

Gate enables and ports on the routed layout
-------------------------------------------

``make lp1100-survey`` on the routed layout with the sign-off parasitics of the ECO stage's first run found no internal endpoint under +25 ps at SS. The macro gate enables:

.. list-table::
   :header-rows: 1

   * - Gates
     - Low-power layout at 1.10 ns (run 029)
     - Derivative (this run)
   * - Queue read, 4
     - -102.2 to -140.8 ps
     - +90.7 to +122.3 ps
   * - Capture write, 8
     - -66.7 to +173.8 ps
     - +96.9 to +201.1 ps
   * - Capture read, 16
     - +122.2 to +228.2 ps
     - +176.1 to +250.9 ps
   * - Queue write, 4
     - +225.0 to +347.7 ps
     - +273.5 to +373.6 ps

The entry-gate enables read +41.5, +47.5 and +65.2 ps. The port paths under the survey's margins were ``iss_ready[0]`` (27 paths, worst +21.1 ps into ``iss_data[83]``: 308.1 ps cell, 31.7 ps wire, 84.0 ps in two hold buffers), ``rst_n`` (+49.1 ps into ``dsp_ready``, with 112.2 ps in four hold buffers) and ``res_valid[1]`` (+74.6 ps), and no output.

ECO stage
---------

``make lp1100-eco`` runs the 1.20 ns revision's two rounds at 1.10 ns. Each starts from a sign-off run of ``parasitics,slack`` on the layout before it, and both of those passed every slack item.

.. code-block:: text

   round1 start: figures: period_ns=1.1 setup_slack_ns=0.022563 hold_slack_ns=0.011827
   eco: pass 1 swapped 2 cells on 2 endpoints of scope all under 25 ps, worst setup now 25.0 ps
   eco: pass 1 swapped 4 cells on 4 endpoints of scope ports under 31 ps, worst setup now 32.3 ps
   eco: 0 added, 0 removed, 6 re-mastered, 0 moved
   round2 start: figures: period_ns=1.1 setup_slack_ns=0.03263 hold_slack_ns=0.011827
   eco: 132 hold buffers added
   eco: after hold at fast into input ports with ideal edges: 0 ports under 10 ps

Round 1 swapped six ``AO332x1`` cells on ``iss_ready[0]`` paths from RVT to LVT. Round 2 padded the register pins that input ports reach with under 10 ps of hold at FF when their edges arrive ideal, 132 ``BUFx2`` cells. The rounds touch 138 instances. The rounds run with the base's settings file, whose final-report and GDS settings are those of the derivative.

Own checks
----------

.. code-block:: text

   measure: 0 of 11 targets failed (utilization 52.12%, SLVT 7.48%)
   equivalence: PASS, the ECO stage's netlist against the derivative's RTL
   equivalence: PASS, the derivative's RTL against the low-power derivative's netlist (make equivalence-lp1100-rtl)
   compare: 12 runs, 12 same, 0 with a mismatch, 0 failed, 98516 cycles compared
   XCHECK PASS (RTL and synthesized netlist); SCAN PASS, 16 chains of 798 and 799 flops, no chain ends on a port register
   cell growth: 69777 cells in synth, 88855 in final (+27.3%)

``make lp1100-compare-bad`` (an entry that no longer lands while entry 0 waits) fails in all 12 runs, and ``make equivalence-lp1100-rtl-bad`` (the issue port's data register inverted) fails the proof. The cell growth table (before the ECO stage's 132 buffers) counts 10,822 placement-repair cells (751.4 um2), 2,022 setup-repair buffers (145.4 um2) and no rebuilt logic, 3,457 hold buffers behind the input ports (311.8 um2), 422 at the macro inputs and 233 on scan paths (18.7 um2), against 201 in the low-power derivative and about 200 aimed at.

Not checked
-----------

The netlist without SLVT was not routed in detail, so the choice of thresholds was judged at global route. The scan-path hold buffers, 233, lie over the aim of about 200, and their cause was not traced. The placement-repair buffers were not reduced.
