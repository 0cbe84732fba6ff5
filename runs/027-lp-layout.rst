Low-power derivative: RTL, layout and first sign-off runs
=========================================================

This run built the low-power derivative from the frozen RTL with the macro clock gates of ``rtl/lp/clock_gates.patch``, laid it out with the compact derivative's flow and the gate placement of ``flow/lp/``, and ran the whole sign-off command on two layouts. It also took the compact derivative's power by group from a power-only sign-off run of release 1.2's layout, whose total, 153.84 mW, equals run 026's.

RTL and comparison
------------------

The patch gives ``doq_sram_64x64`` a ``wclk`` and an ``rclk`` input and adds 8 + 16 gates in ``doq_capture`` and 4 + 4 in ``doq_queue``. The derivative's RTL passed the twelve testbench runs, and ``make lp-compare`` found every compared output equal to the frozen RTL's in all 12 runs, 98,516 cycles from the end of reset. ``make lp-compare-bad``, with the read gate of copy 1, bank 2 on copy 0's enable, failed all 12 runs: in ``test=workload`` lane 1's operand 0 read ``0`` instead of ``2f45a928d53a5e02`` at cycle 74, and the gate's assertion failed 10 times.

The first version of the assertions compared each port enable with a copy of itself that also drove the gate, so it could not fail, and no assertion fired in the bad case. The assertions now read the enable at the gate's own pin (``g_read_copy[c].g_read_gate[b].u_gate.en`` and the like), and in the bad case they fire in every run. Synthesis takes them as before: the netlist was the same file before and after, byte for byte.

Synthesis gave 69,940 cells (69,916 counted by the growth table) and 32 more clock gates than the frozen netlist's 55. Equivalence of the routed netlist with the derivative's own RTL, the four-state reset check on its RTL and netlist and the scan shift through every routed chain passed (``make equivalence-lp``, ``make xcheck-lp``, ``make scan-sim-lp``).

Layouts
-------

.. list-table:: Routed on the compact derivative's outline (459 rows), flow figures unless marked
   :header-rows: 1

   * - Layout
     - Change
     - Placement, setup at SS (functional)
     - Setup at SS, hold at FF
     - Cells (um2)
     - Utilization
   * - A
     - Gates and leaf buffers fixed in the channels, both ``dont_touch``
     - +40.7 ps
     - +41.1 ps, +14.2 ps
     - 87,593 (12,276.1)
     - 51.97%
   * - A'
     - As A, with ``dont_touch`` on the leaf buffers only
     - -271.0 ps
     - not routed
     - 81,678 placed
     - 49.95% placed
   * - B
     - As A, and a buffer again on each input port that meets logic before detailed placement
     - +41.6 ps
     - +49.3 ps, +7.3 ps; sign-off +59.3 ps, +7.9 ps
     - 87,037 (12,191.6)
     - 51.72%

Layout A's whole sign-off run failed one item of the electrical check: ``iss_ready[1]`` met logic with no buffer. Port buffering had put ``input2082`` on it, and timing-driven placement took it out. The run read layout B's files for its late layout checks, because B was routed into the same folder while it ran, so only its function, power and early layout checks stand. It gave 87.39 mW.

With ``dont_touch`` on the leaf buffers alone (A'), ``scan_en`` got a port buffer, which the gates' ``dont_touch`` SE pins had kept from it in A, and placement changed so much that a head-window path in ``u_queue`` missed setup by 271 ps through a chain of 16 repair inverters. A' was not routed. Layout B keeps A's ``dont_touch`` and adds ``flow/lp/port_buffers.tcl``, which buffered ``iss_ready[1]`` alone. Its placement held that one cell more than A's.

Layout B's whole sign-off run passed every check but the record, which had no row for ``doq_lp`` yet: setup +59.3 ps at SS, hold +7.9 ps at FF, 87.31 mW, static IR drop 0.90%, clock latency 392 ps with 36.3 ps of skew, port skew 11.7 ps, clock-pin slew 48.4 ps at TT, 12,019.4 um2 of cells, 51.72%, 0 router violations and 0 judged DRC markers. Lines were covered to 100% and branches to 98.3%, and the mutant check caught 27 of 30 and 19 of 20, the same four survivors as the base's (*Deferred-operation queue* specification, section Surviving mutants). No mutant was drawn in the new gate logic.

.. list-table:: Cell growth, routed (make lp-growth and make compact-growth)
   :header-rows: 1

   * - Class
     - Compact derivative (run 025)
     - Layout B
   * - Repair in placement
     - 11,532 (804.9 um2)
     - 8,947 (656.1 um2)
   * - Setup repair, buffers
     - 1,376 (89.8 um2)
     - 1,035 (62.9 um2)
   * - Hold, scan paths
     - 213 (17.3 um2)
     - 201 (16.3 um2)
   * - Hold, input ports
     - 2,893 (244.9 um2)
     - 3,192 (278.8 um2)
   * - Hold, macro inputs
     - 1,100 (89.1 um2)
     - 590 (45.5 um2)
   * - Macro clock leaf buffers
     - none
     - 32 (7.5 um2)
   * - Counted cells
     - 12,193.1 um2
     - 12,019.4 um2

The repair in placement kept 2,585 fewer cells than in the compact derivative. Its netlist is synthesized from other RTL and differs in every unit by up to 104 cells, and global placement starts with 64 fixed cells in the channels, so its trees of repair buffers differ; the cause of the difference was not traced further. The macro inputs need fewer hold buffers, since their clock now arrives through a gate and a leaf buffer, within -8.8 to +7.8 ps of the register mean at SS in the flow, against -7.2 to +35.1 ps in the compact derivative.

Gate enables
------------

Timed at SS with the flow's parasitics on layout B, the worst enable reads +139.2 ps at the capture write gates, +328.3 ps at the capture read gates, +451.0 ps at the queue write gates and +54.2 ps at the queue read gates, against +130.7 ps at the worst macro enable pin. No enable needed to be computed a cycle ahead.

Power
-----

.. list-table:: Sustained workload at 1.30 ns, mW (make power-groups on each run's per-instance power; estimates)
   :header-rows: 1

   * - Group
     - Compact derivative
     - Layout B
   * - Capture macros, write and read clocks
     - 33.14 and 33.14
     - 16.36 and 0.66
   * - Queue macros, write and read clocks
     - 16.63 and 16.63
     - 8.12 and 8.12
   * - Macros, leakage, data pins and the specification's 1.0 mW each
     - 27.35
     - 27.35
   * - Standard cells
     - 26.94
     - 26.72
   * - Total
     - 153.84
     - 87.31

The gated clock pins took 33.26 mW against 99.54 mW, as the plan's duties gave (33.0 mW, design review R37), and the block came to 87.31 mW against the plan's estimate of about 88 mW. The macro clock gates and leaf buffers take 0.08 mW.

Not checked here: the hand-off views and the release bars, which run 028 covers. The comparison with the frozen RTL runs at RTL only, in two-state simulation, and cannot see ``scan_out``, data under a low valid, macro contents before they are read, or scan mode.
