1.20 ns round 2: hold at the input ports with ideal edges
=========================================================

Round 2 starts from round 1's routed database (second try, run 015) and the parasitics that the sign-off command extracts from it. ``make eco1200-round2`` runs ``flow/eco/round.tcl`` with ``flow/eco/r1200_round2_hold.tcl``, which reports the hold into each input port, runs the 1.25 ns revision's hold round (``flow/eco/round2_hold.tcl``, unchanged) and reports again. Unlike any other round, it reads the functional constraints without their ``set_driving_cell`` line (written by the make target into ``build/eco1200/round2/doq_func_ideal_inputs.sdc``), so that every input edge arrives with no slew and no delay, as the sessions that write the timing views time them. Hold paths from inputs are then harder than in sign-off, which puts the neighbour's buffer in front of each input, and every other path is timed as in sign-off.

Before
------

Round 1 left hold as it found it: the sign-off command reads +10.1 ps at FF on the round 1 layout, as on the 1.25 ns revision, because no cell with less than 15 ps of hold at FF was swapped. No setup edit made a hold path thin, so the only hold work is the input ports that the release 1.0 review found under zero in hand-off timing. With ideal input edges, ten ports are under 10 ps at FF on the sign-off parasitics, feeding 14 register pins:

.. code-block:: text

   eco: before fast setup 261.2 ps (tns 0.0), hold 4.4 ps (tns 0.0)
   eco: before hold at fast into input ports with ideal edges: 10 ports under 10 ps, worst res_value[279] 4.4 ps
   eco: before   scan_in[13] 4.5 ps
   eco: before   res_value[277] 7.0 ps
   eco: before hold at fast, port paths: worst 4.4 ps, 14 endpoints under 10 ps
   eco: before hold at fast, register paths: worst 11.9 ps, 0 endpoints under 10 ps

The other eight ports are ``res_value[375]``, ``[308]``, ``[92]``, ``[102]``, ``[254]``, ``[369]`` and ``[20]`` (8.2 to 9.9 ps). Each is a direct path from the port's input buffer to the register of a capture slot (``u_result.slot_value``), or for ``scan_in[13]`` to the scan input of the first flop of chain 13.

Fix
---

The round removes fill, loads the global routing, and puts one ``BUFx2`` in front of each of the 14 register pins under 10 ps, placed at the pin. BUFx2 adds about 10 ps at FF, and these paths have over 49 ps of setup slack at SS with ideal edges (over 25 ps with the neighbour's buffer, whose delay adds to setup). One pass sufficed. The other cells are locked while the new buffers are legalized, so no start cell moves. The changed nets are routed incrementally, and the router ended with no violations at the first iteration. Fill is placed again.

.. code-block:: text

   eco: hold buffer eco_hold31946 before u_result.slot_value[599]$_DFFE_PP_/D, slack was 4.4 ps
   eco: hold buffer eco_hold31947 before u_result.slot_value[505]$_DFFE_PP_/SI, slack was 4.5 ps
   eco: 14 hold buffers added
   eco: after hold at fast into input ports with ideal edges: 0 ports under 10 ps
   eco: after slow setup 25.1 ps (tns 0.0), hold 20.5 ps (tns 0.0)
   eco: after fast setup 261.2 ps (tns 0.0), hold 10.1 ps (tns 0.0)
   eco: 14 added, 0 removed, 0 re-mastered, 0 moved

The figures after the edits are the round's estimate, with the new nets unextracted. ``make equivalence-eco1200-round2`` proved the round's netlist equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0).

After
-----

The layout of round 2 is the 1.20 ns revision (``make eco1200`` copies it to ``build/eco1200/final``). Its whole sign-off run in ``make signoff`` from a clean checkout (run 018) passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - After round 1 (run 015)
     - After round 2 (run 018)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +25.6 / +183.4 / +262.6
     - +25.6 / +183.4 / +262.6
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +22.6 / +19.0 / +10.1
     - +22.6 / +19.0 / +10.5
   * - Hold at FF in the hand-off views, ideal input edges (ps)
     - 
     - +5.3 (``u_result.slot_value[156]``), run 019
   * - Clock-pin slew at TT, port skew (ps)
     - 54.9, 32.6
     - 54.9, 32.6
   * - Router violations, DRC, LVS
     - not routed again
     - 0, 0 judged markers, clean
   * - Instances touched since the base
     - 610 (0.59%)
     - 624 (0.61%)

The hold buffers sit on data pins of port registers and touch no clock net, so the clock-pin slew and the port skew stay as they were, as the clock check of the whole run shows. Hold at FF in the views sessions, which pick the reference pin with FF alone loaded and have no driver on ``clk``, reads 5 ps under the round's own figure; it stays positive at every corner. The margins of the 1.25 ns revision, +25 ps of setup at SS and +10 ps of hold at FF, hold in sign-off.
