Low-power derivative timed at 1.10 ns
=====================================

Before the speed derivative was synthesized, the low-power derivative's routed layout (``build/lp/final``, bit for bit the layout of run 028) was timed by the sign-off command at 1.10 ns with the speed derivative's configuration: ``signoff run signoff/doq_lp1100.toml --only timing -D layout=build/lp/final -D netlist=build/lp/synth/doq.v``. The port budgets follow the period, because the constraints give them as shares of it.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 540 s
         fail setup/func/SS: -0.1407 ns (at least 0), u_queue.tail_count[0]$_DFF_P_/QN to u_queue.g_way_gate[2].u_read_gate.u_icg/ENA; 1256 of 27517 endpoints miss, by 28.94 ns in all
   PASS  clocks       10 of 10 items passed, 2238 s
   figures: period_ns=1.1 setup_slack_ns=-0.1407 hold_slack_ns=0.007937 timed_endpoints=56176 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power derivative at 1.30 ns (run 028)
     - The same layout at 1.10 ns (this run)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +59.3 / +218.7 / +307.2
     - -140.7 / +118.7 / +207.2
   * - Endpoints that miss setup at SS, and their total
     - none
     - 1,256 of 27,517, -28.94 ns
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +27.2 / +17.3 / +7.9
     - +27.2 / +17.3 / +7.9
   * - Worst setup slack, shift, SS (ps)
     - +4,411
     - +4,411

Endpoints by class
------------------

``make lp1100-survey`` reads the parasitics of this run into the layout tool with the same constraints at ``PERIOD=1100``, ``scan_en`` held low as in sign-off's functional mode, and lists every endpoint under +25 ps of setup at SS by class and unit (``flow/lp1100/survey.tcl``). Its worst slack reads -140.8 ps, 0.1 ps under the sign-off figure. The full list, endpoint by endpoint with its cell, wire and hold-buffer delay, stage count and threshold mix, is ``build/lp1100/survey/survey.tsv``.

.. list-table:: Internal endpoints under +25 ps of setup at SS
   :header-rows: 1

   * - Class and unit
     - Endpoints (under 0)
     - Worst (ps)
     - Mean cell / wire delay (ps)
     - Mean stages
     - RVT / LVT / SLVT stages
   * - Registers, ``u_result``
     - 1,491 (723)
     - -120.6
     - 889 / 21
     - 20.8
     - 36 / 24 / 40%
   * - Registers, ``u_scoreboard``
     - 788 (376)
     - -117.5
     - 879 / 16
     - 22.7
     - 38 / 22 / 41%
   * - Registers, ``u_queue``
     - 498 (170)
     - -132.2
     - 851 / 35
     - 24.1
     - 13 / 21 / 66%
   * - Registers, ``u_issue``
     - 1 (0)
     - +5.0
     - 820 / 47
     - 23.0
     - 9 / 32 / 59%
   * - Register clock-gate enables, ``u_result``, ``u_queue``, ``u_issue``
     - 39, 6 and 4 (31, 6 and 4)
     - -101.8, -122.2, -42.4
     - 793 / 15, 792 / 31, 339 / 14
     - 19.6, 24.2, 12.5
     - 
   * - Macro clock-gate enables, queue read and capture write
     - 4 and 3 (4 and 2)
     - -140.8, -66.7
     - 864 / 18, 700 / 35
     - 24.0, 15.0
     -
   * - Macro inputs, ``u_queue``
     - 8 (6)
     - -55.2
     - 906 / 21
     - 24.5
     - 7 / 62 / 31%

Cell delay makes at least 93% of every internal path under the margin, and the largest wire delay of any is 63.2 ps, as at 1.20 ns (run 014). Two thirds of the stages on the queue's paths and two fifths elsewhere are SLVT already, so threshold swaps on this netlist cannot take back 140 ps. The derivative needs a netlist synthesized at 1.10 ns.

Gate enables
------------

The enables of the 32 macro clock gates, each gate's worst path at SS:

.. list-table::
   :header-rows: 1

   * - Gates
     - At 1.30 ns (run 027, flow parasitics)
     - At 1.10 ns (this run, sign-off parasitics)
   * - Queue read, 4
     - +54.2 ps
     - -102.2 to -140.8 ps, from ``u_queue.tail_count[0]`` in 23 to 25 stages
   * - Capture write, 8
     - +139.2 ps
     - -66.7 (bank 0), -8.9 (bank 6), +22.4 to +173.8 ps
   * - Capture read, 16
     - +328.3 ps
     - +122.2 to +228.2 ps
   * - Queue write, 4
     - +451.0 ps
     - +225.0 to +347.7 ps

The queue read gates miss by about 140 ps and the worst capture write gates by about 70 ps, as the plan expects. Whether they need registered enables is decided on the derivative's own placed timing (run 030).

Port paths
----------

Every port path under +75 ps (inputs) or +85 ps (outputs) at SS, the worst path of each port, split into cell, wire and hold-buffer delay. Hold buffers are the cells that hold repair inserted on the path.

.. list-table::
   :header-rows: 1

   * - Port
     - Paths under the margin
     - Worst (ps)
     - Cell / wire / hold buffers (ps)
     - To
   * - ``iss_ready[0]``
     - 393
     - -47.2
     - 385.4 / 19.7 / 75.3 (2 buffers)
     - ``u_issue.iss_data[277]`` and the other data registers of lane 0 and 1, the entry-gate enables of ``u_issue`` (-42.4 ps, no hold buffer)
   * - ``dsp_valid[0]``
     - 1
     - -30.1
     - 347.6 / 5.6 / 39.5 (1)
     - ``u_insert.dsp_ready``
   * - ``res_valid[2]``
     - 14
     - +40.5
     - 302.5 / 22.3 / 31.4 (1)
     - ``u_result.slot_value[383]``
   * - ``res_valid[5]``
     - 1
     - +57.7
     - 269.0 / 25.6 / 71.5 (2)
     - ``u_result.slot_value[767]``
   * - ``res_valid[0]``
     - 1
     - +74.0
     - 284.5 / 26.4 / 28.8 (1)
     - ``u_result.slot_value[58]``
   * - ``iss_data[381]``, ``[120]``, ``[346]`` (outputs)
     - 1 each
     - +75.0, +78.1, +84.1
     - 340.6 / 34.4 / 0, 298.1 / 36.9 / 0, 297.2 / 47.0 / 0
     - from their own registers

The input paths that miss are the issue port's ``iss_ready[0]``, which reaches the 512 data registers of ``iss_data`` through their load enable and the three entry-gate enables of the issue queue, and ``dsp_valid[0]`` into ``dsp_ready``. On the worst ``iss_ready[0]`` path two hold buffers take 75 ps, which is more than the path misses by. Each remedy is a physical one: the register's place and drive, its threshold, and hold buffers on input paths only as many as the fast corner asks for. Outputs stand 75 ps or more inside their budget.

Not checked
-----------

The survey's figures are those of the low-power derivative's netlist, synthesized at 1.30 ns, and they stand for what each class would lose, not for the derivative. Macro paths rest on the register file's typical-only view.
