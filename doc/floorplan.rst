Floorplan
=========

``doq`` is a rectangle of 285.714 x 129.870 um, 2.2 to 1, with its long side to the north, where the core's execution clusters abut it. Every signal pin is on the north edge. The 24 register-file macros stand in two rows along the south edge of the core, and the logic fills the band above them and the gaps between their columns. The flow is ORFS on the asap7 platform, with the hooks in ``flow/`` and the settings in ``flow/config.mk``. The make include in ``tools/`` names the tools that run it.

.. image:: doq_placed.png
   :alt: Placed layout, macros in green along the south edge

Running the flow
----------------

You run the layout from the synthesized netlist ``build/synth/doq.v`` and the functional constraints ``constraints/doq_func.sdc``. Every database, report and log goes to ``build/pnr/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make floorplan``
     - Outline, pins, scan flops, macros, taps and power grid
   * - ``make place``
     - Global placement with the scan stitch, repair and detailed placement, then the placed checks. It fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or a supply that is not connected. It writes ``3_place.def`` and ``3_place_checks.rpt``.
   * - ``make place-picture``
     - Draws the placed DEF into ``doc/doq_placed.png``
   * - ``make check-floorplan``
     - Holds the placed DEF and the settings to the rules below
   * - ``make check-floorplan-bad``
     - Runs the same check on ``tests/cases/floorplan_bad`` and passes only if it fails there

The flow runs on 8 threads. Two runs from the same netlist give the same databases.

Outline
-------

The outline was fixed at RTL freeze from the first routed design, so that cells, taps and macros fill 52% of the core after the clock tree and hold repair. That design held 12,553.7 um2 of cells, 171.0 um2 of taps and 5,617.9 um2 of macros, 18,342.6 um2 in all, so the core needs 35,274 um2. With a 2.16 um margin on every side and a die of 2.2 to 1, the core holds 465 rows of 0.27 um (125.550 um) and 5,211 sites of 0.054 um (281.394 um), which is 35,329 um2.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 285.714, 129.870
   * - Core
     - 2.160, 2.160
     - 283.554, 127.710

A placed design fills about 49% of this core, and the tree and the hold buffers bring the routed design to about 52.5% (52.54% in run 033). The check therefore holds a placed design between 47% and 54%.

Macro columns
-------------

Each column holds two macros, one on the south core edge and one directly above it. The upper macro starts at y = 30.240 um, on an M4 track and 72 nm above the lower one, because the two rows' wide M4 shapes need that spacing. The macros' pins are all on their west edge on M4. Columns face each other in pairs across a 10 um channel: the west column of a pair is mirrored (MY) so that its pins face east, and the east column is not turned (R0). The six pairs, 26.72 um wide each, span the core with equal gaps, 24.215 um in ``flow/macro_place.tcl``. Each pair then starts on the 0.054 um site grid, so the gaps in the layout are 24.202 um, and 24.256 um between pairs 2 and 3.

.. list-table::
   :header-rows: 1

   * - Pair
     - West column (MY)
     - East column (R0)
     - West column x (um)
     - East column x (um)
   * - 0
     - Queue way 0
     - Queue way 1
     - 2.160
     - 20.520
   * - 1
     - Queue way 2
     - Queue way 3
     - 53.082
     - 71.442
   * - 2
     - Capture bank 0
     - Capture bank 1
     - 104.004
     - 122.364
   * - 3
     - Capture bank 2
     - Capture bank 3
     - 154.980
     - 173.340
   * - 4
     - Capture bank 4
     - Capture bank 5
     - 205.902
     - 224.262
   * - 5
     - Capture bank 6
     - Capture bank 7
     - 256.824
     - 275.184

A queue column holds the high half of its way above the low half. A capture column holds copy 1 of its bank above copy 0. The queue lies under the dispatch pins, and the capture store under the result and issue pins.

Rows stop 1 um short of every macro. Each channel carries a partial placement blockage that lets placement fill at most 30% of it, 1.5 um clear of the macros so that the end caps stay outside it. The channels are kept for the hold buffers that the macro inputs need at the fast corner, about five for each input. Each channel faces four macros with 310 to 312 inputs that a cell drives (the write masks are tied), which takes about 114 um2 of BUFx2. After placement each channel had 411 to 422 um2 free.

Pin order
---------

``scripts/pin_order.py`` writes the order from the port list of ``rtl/doq.sv`` into ``build/pnr/pin_order.txt``, and stops if a bit is missing or repeated. ``flow/pins.tcl`` places the 1,600 pins from west to east, alternately on M5 and M7, which both run north to south. Groups are set apart by four pitches. The pins span the north edge less 4 um at each end, 277.714 um, which holds 1,599 pitches within the groups and 12 more in the four gaps, so the pitch is 277.714 / 1,611 = 0.1724 um. Each pin is then moved onto a track of its layer, every 0.048 um on M5 and every 0.064 um on M7, so neighbours stand 0.124 to 0.220 um apart, and every pin lies within 0.036 um of its slot on the even pitch. The first pin, ``dsp_valid[0]``, is at x = 3.996 um and the last, ``scan_out[15]``, at 281.744 um. The gaps between groups measure 0.684 to 0.708 um from pin to pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Order within the group
     - First and last pin x (um)
   * - Dispatch
     - 517
     - Lanes 0 to 3, each ``dsp_valid[k]`` then ``dsp_uop`` bits 128k to 128k+127, then ``dsp_ready``
     - 3.996 to 92.940
   * - Clock
     - 1
     - ``clk``, alone in the gap between dispatch and results
     - 93.648
   * - Results
     - 450
     - ``res_valid[p]`` and ``res_ready[p]`` of ports 0 to 5, then for each bit i the bit i of ports 0 to 5 side by side, tags before values
     - 94.332 to 171.728
   * - Late issue
     - 516
     - Lanes 0 and 1, each ``iss_valid[k]``, ``iss_ready[k]`` then ``iss_data`` bits 256k to 256k+255
     - 172.428 to 261.200
   * - Control
     - 116
     - ``rel_req_valid``, ``rel_req_tag``, ``rel_req_ready``, ``rel_valid``, ``rel_tag``, ``evt_bank_stall``, ``rst_n``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs
     - 261.900 to 281.744

Figures from the layout
-----------------------

The outline, the pin positions and pitch, the macro columns, the channels and the gaps on this page are read from the layout, at the centre of each pin and the lower left corner of each macro. ``make outline-figures`` runs ``scripts/outline_figures.py`` on the placed DEF of the base revision (``build/pnr/results/asap7/doq/base/3_place.def``) and on the routed DEF of each revision that has been built (``build/pnr/final/doq.def``, ``build/eco/final/doq.def``, ``build/eco1200/final/doq.def``). It compares each of them with that revision's column of ``doc/outline_figures.txt``, lengths within 0.0005 um and counts and orientations exactly, and checks that the pins stand in the order of the pin order file. ``make outline-figures-bad`` shows it failing on a table that gives the trial outline's pitch of 0.1672 um.

The figures here were compared on the placed and the routed DEF of the base revision, rebuilt from release 1.1 with the routed DEF's SHA-1 sum equal to that of run 020, and all 68 agreed on both. The ECO revisions were not built for that comparison. Their rounds move no pin and no macro, and the sign-off command's frozen check holds the pins and macros of each to those of the layout that it was made from (runs 018 and 020), so the table gives them the base's figures.

Power grid
----------

The grid carries VDD and VSS from the block's M9 straps, which are its supply pins, down to the rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
   * - M5
     - Straps, and macro straps over each macro
     - 0.12
     - 5.4, over macros 2.7
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Via landings only
     -
     -
   * - M8
     - Straps
     - 1.6
     - 10.8
   * - M9
     - Straps and supply pins
     - 1.6
     - 10.8

M6 and M8 run in the same direction, so the M8 straps are joined to the M5 straps by via stacks with landings on M6 and M7. The M8 straps lie in the free band between M6 strap pairs, so a landing never touches a strap of the other net. V6 and V7 cuts are set 0.078 um apart and V8 cuts 0.114 um, because the default pitch breaks the kit's cut spacing. The landings on M6 and M7 are split into pieces of one cut each, because a taller M6 landing breaks the M6 width rule of the DRC deck. The macro grid joins the macros' M4 supply pins to its M5 straps, and those to the M6 and M8 straps above. The platform gives M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 for them.

Taps are placed every 40 um along each row, which leaves every cell within 20 um of a tap in its own row, against the kit's 30 um. Every row piece ends in an end cap.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` turns every DFFHQN flop into the SDFH flop of the same drive and Vt, under the same name and with the same connections. The netlist must not hold DFFHQx4, which has no scan twin. After the first global placement, ``flow/scan_stitch.tcl`` stitches the flops by location into 16 chains of equal length. It sorts the flops into 16 strips of equal count from west to east, and each chain runs south along the west half of its strip and back north along the east half, so that both ends lie near the scan pins. The stitch connects ``scan_in[i]`` to the first flop's SI and the last flop's QN to ``scan_out[i]``, and removes the tie that drove the output in the RTL. SDFH has only QN, so every stage of a chain inverts.

The stitch was meant to keep a chain from ending on a flop that samples a port, by swapping the last two flops where the last one's D net carries a port. The input ports are buffered before the stitch, so no flop's D net carries a port and the swap never took place. In the base, ECO and 1.20 ns revisions chains 0, 1 and 13 end on port registers, ``u_insert.lane_uop[245]`` (from ``dsp_uop[245]``), ``u_insert.lane_uop[264]`` (from ``dsp_uop[264]``) and ``u_scoreboard.request1_tag[23]`` (from ``rel_req_tag[23]``) in run 033, although earlier versions of this page said that no chain does. The *Deferred-operation queue* specification, section Clocks, resets and modes, says what the rule protects, and the *Integration notes*, section Scan and modes, say how to treat those three ``scan_out`` pins. ``make scan-sim`` traces the chains with ``scripts/scan_chains.py`` and reports every chain that ends on a port register. The derivatives keep the rule (section Compact derivative).

``scan_en`` reaches every SE through a tree of its own: a BUFx16f root by the pin, a BUFx12f branch for each chain and a BUFx4 leaf for every 40 flops along it. The clock gates' SE pins are tied to ``scan_en`` in the RTL.

Results
-------

On the frozen outline the base revision routes at 52.54%, with 95,458 cells, 0.23% of them SLVT, and its whole sign-off run finds no router or DRC violation (run 033). The run records in ``runs/`` give every figure with the run that made it.

Compact derivative
------------------

The compact derivative, which the *Deferred-operation queue* specification describes in its section Compact derivative, runs the floorplan, grid and tap scripts of this page on an outline of its own. Its settings are those of ``flow/compact/config.mk`` over ``flow/config.mk``, and its databases go to ``build/compact`` (``make compact-floorplan``, ``make compact-place`` and so on). ``make compact-check-floorplan`` holds its placed DEF to the rules of this page.

Measuring pass
~~~~~~~~~~~~~~

The outline follows from what the derivative holds once it is routed, so the derivative is first routed in the base outline (``make compact-measure-final``, into ``build/compact_measure``). Without most of the tie cells, and in the tries that also left out the placement repair's buffers, a placed design in that outline can fall under the 47% at which the base's band starts. The measuring pass is therefore held to a band of its own, 40 to 54%, and it stays out of CI. CI places the derivative on its own outline and holds it to the band of 47 to 54%. Run 021 records the measuring passes.

Outline
~~~~~~~

``make compact-outline`` runs ``scripts/derive_outline.py`` on the routed DEF of the measuring pass and writes the derived outline into ``build/compact_measure/outline.txt``. The content is what the DEF holds besides fill and decap: cells, well taps, end caps and macros, each at the area of its abstract. The cells and macros are taken as measured. Taps stand every 40 um along each row, so their area is scaled with the core area. End caps stand at both ends of each row piece, and the macros are flush with the south edge, so each row fewer removes a row above the macro band and its two end caps. For each row count n near the measured one, the script computes the core of 0.594n + 5.184 by 0.27n um and its utilization, and it takes the n whose utilization lies nearest 52%. On the base's routed DEF of release 1.4 it gave the frozen outline again, 465 rows at 52.10%.

The routed content moves with the outline, mostly in hold buffers at the input ports, which all sit just above the repair's margin after the clock tree, so that a small shift at global route moves hundreds of them across a step of one buffer (run 025). The measuring pass gave 460 rows (52.01% by the script's estimate, run 021), which routed at 51.57%, and the 460-row layout's content gave 458 rows, which routed at 52.52%. The derivative therefore takes the row count nearest 52% for the mean routed content of the derived outlines routed before it, 456, 460 and 458 rows (run 022). ``flow/compact/config.mk`` sets that outline:

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 282.150, 128.250
   * - Core
     - 2.160, 2.160
     - 279.990, 126.090

The core holds 459 rows, 277.830 x 123.930 um, and the die measures 36,186 um2, which the derivative's limits now hold in a window of 36,185.0 to 36,186.5 um2. The mean content of the three routed layouts fills 51.97% of that core, and the 459-row layout itself routed at 52.41%, 0.11 points over 52% within 0.3 (run 022). Most of the excess was setup repair after the clock tree, which the scan order had caused (section Scan chains); with that fixed the layout routed at 52.23% (runs 024 and 025). The scoreboard's per-op wanted block adds 226 um2 of cells at synthesis, and on the layout of run 033 the derivative routes at 52.89%, 0.59 points over the window, which ``signoff/pending`` lists.

Macros, pins and grid
~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts find the core, the macros and the pins by query and take every length from the outline, so the derivative runs them unchanged. The six column pairs keep their order from west to east and their 10 um channels with the partial blockage, the macros stay flush with the south core edge, and the gaps between the pairs, equal as before, are narrower on the smaller core. Each channel must still leave about 114 um2 for the macro-input hold buffers. The pins keep their order and the gaps of four pitches between groups. Their pitch follows the shorter north edge, 1,611 pitches over the die width less 8 um. The grid keeps its layers, widths and pitches, and the taps stand every 40 um. The north band, where the result buses and the scoreboard decodes set the congestion, shrinks with the core, so global route must still leave no overflow before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - Pin pitch (um)
     - 0.1724
     - 0.1701
   * - First and last pin x (um)
     - 3.996 and 281.744
     - 3.996 and 278.160
   * - Gaps between macro pairs (um)
     - 24.202, 24.256 between pairs 2 and 3
     - 23.500
   * - West column x of pairs 0 to 5 (um)
     - 2.160, 53.082, 104.004, 154.980, 205.902, 256.824
     - 2.160, 52.380, 102.600, 152.820, 203.040, 253.260
   * - Free area in each channel after placement (um2)
     - 411 to 422
     - 417 to 435

The derivative's figures were read from its placed DEF by ``make outline-figures`` and stand in its own column of ``doc/outline_figures.txt``, and its floorplan check reads the free channel area (run 022). The pins span 274.164 um from the first to the last, 1,611 pitches, and neighbours stand 0.116 to 0.220 um apart. The macros keep their rows at y = 2.160 and 30.240 um, and the east column of each pair stands 18.360 um east of its west column, so the channels stay 10.000 um wide.

Placement density and setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base spreads its cells to a target density of 0.60 in a core that is 48% used at placement, which lengthens nets, and repair then buffers slow flop outputs and long nets (run 021). The derivative places at a target density of 0.70 (``PLACE_DENSITY``), which keeps cells closer.

Setup repair keeps the logic's form after the clock tree and at global route (``SKIP_PIN_SWAP = 1``). Where a few endpoints stayed short of the slack that the repair keeps in hand after buffering, it rebuilt 959 to 1,175 cones of logic for them (run 024).

Scan chains
~~~~~~~~~~~

After the first global placement, ``flow/compact/scan_stitch.tcl`` stitches the 12,790 flops by clock-gate group. It traces each flop's clock pin back to its clock gate or to ``clk``, which gives 56 groups: the ungated tree and 55 clock gates. In run 021 the ungated tree held 6,905 of the 12,781 flops of that RTL, and 549 flops sampled an input port. Each flop's angle and distance are taken around the centre of the scan pins. The stitch sweeps the groups by angle, each gated group as one unit at its median angle and the ungated flops one by one, and cuts the sweep into 16 chains of 799 and 800 flops. A gated group that does not fit the rest of a chain waits for the next one, while ungated flops fill the chain. Within a chain the groups go out from ``scan_in`` by rising mean distance and come back by falling distance, and each group is walked by the shortest serpentine that the script finds. The links to the two pins weigh four times as much as the others, so that both ends of a chain stay near the pins. The gated groups lie at least about 55 um from the pins, so a chain that starts in one has a long first link, and the stitch puts it on the ``scan_in`` side, which the port drives.

Each chain ends in the group that holds the flop nearest the pins among those that sample no port. The stitch traces each flop's D input back through buffers and inverters, and a flop that a port reaches that way is a port register. The chain ends on the last flop of its last group that samples no port, and the port registers behind it move ahead of it within the group. If every flop of that group samples a port, or a chain would still end on a port register, the stitch stops with an error. ``scan_out`` is driven from the last flop's QN through a BUFx4 that is kept from removal, and ``scan_en`` reaches the flops through a tree like the base's.

Once the clock tree is built, and before the timing repair, ``flow/compact/scan_reorder.tcl`` puts the flops of each tree leaf together within each run of one group in a chain. The reorder is needed because two neighbours on different leaves differ in clock arrival by the part of the tree that they do not share, and at FF even a short link between them then misses the hold margin of 15 ps. The leaves of a run follow a short path between their middles, from the leaf of the run's first flop to the leaf of its last, each next leaf the cheapest left and the path then shortened by 2-opt; a step between leaves that hang from different cells of the tree costs 20 um more than its length (``SCAN_PARENT_PENALTY``), since their clock paths part earlier. Within a leaf each next flop is the nearest one left. The first and last flop of every chain stay, so the chain ends keep their rule, and no flop changes chain.

The order matters for setup too. A scan link hangs on the launching flop's ``QN``, which also drives logic, and an SDFHx1 output over a long link is slow: in run 022 the leaves followed the mean position of their flops in the stitch, and where the stitch passed a leaf out and back the chain jumped across the group to reach it. That doubled the scan wiring and left 296 links of 30 um or more on nets that logic reads, and 59 register paths in ``u_result`` and ``u_scoreboard`` failed setup before the repair after the tree, which then rebuilt 1,175 cones of logic. The short path left 51 such links (run 024).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitch by location
     - Stitch by group
   * - Group changes along the chains
     - 3,677 on a trial placement made outside the flow (run 021)
     - 55 on the same placement (run 021), 55 on the derived outline (run 022)
   * - Links between clock-tree leaves, before and after the reorder
     - no reorder
     - 2,731 and 774 (run 021); 2,802 and 852 on the derived outline, 276 of them between leaves of different parents (run 024)
   * - Scan links from pin to pin, and those of 30 um or more on nets that logic reads
     - 20,340 um and 29 in the base
     - 25,349 um and 57 after the stitch; 49,495 um and 296 after the reorder by mean position (run 022); 30,245 um and 51 after the reorder along a short path (run 024)
   * - Hold buffers on scan paths
     - 5,151 in the base (run 007), 5,130 in run 033
     - 1,016 without the reorder, 175 with it (run 021), 152 on the derived outline (run 022), 213 with the leaves along a short path (runs 024 and 025), 256 in run 033

The derivative's scan trace (``make scan-sim-compact``) reads the routed netlist, because the leaf order is made after placement, and fails on a chain that ends on a port register (``--port-ends fail``). ``make scan-end-bad`` shows the trace failing on such a chain in CI.

Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~

The sessions that write the hand-off timing views read the constraints without their ``set_driving_cell`` line, so each input edge, the clock's included, arrives there with no slew and no driver delay, and the input ports' hold is worst there. After the repair of all paths against the constraints as they are, ``flow/compact/port_hold.tcl`` therefore repairs the input ports again, to ``IDEAL_EDGE_HOLD_MARGIN`` (8 ps), with such edges. A session cannot take a driving cell off a port, and a second read of the constraints without it leaves the first one in place, so the script drives every input by ``PORT_HOLD_DRIVER`` (``BUFx24_ASAP7_75t_R``) with an ideal input edge. On run 023's layout at FF that read each port's hold 1.4 to 4.1 ps above a session with no driver, where the constraints' ``BUFx4_ASAP7_75t_R`` read it 1.2 to 14.8 ps above (run 025).

Tie cells
~~~~~~~~~

The write-mask pins of every macro are held high. Buffer removal at the start of timing-driven placement gives each of the 1,536 pins a tie cell of its own. After the repair that follows placement, ``flow/compact/tie_merge.tcl`` takes each macro's mask pins in order along its edge in groups of at most 32, the fanout limit (``TIE_MAX_FANOUT``), keeps the tie cell of each group nearest the middle of its pins and removes the others. The kept nets are marked ``dont_touch``, so that later repair leaves them whole. In the measuring pass and on the derived outline, 48 tie cells hold the masks of the 24 macros, 1,488 were removed, and 60 tie cells remain in all (runs 021 and 022).

Low-power derivative
--------------------

The low-power derivative runs the compact derivative's flow on the same outline, pins, macro columns and grid, with the settings of ``flow/lp/config.mk`` on top (``make lp-final``, into ``build/lp``). Its netlist has 32 more clock gates, one in front of each macro clock port (*Deferred-operation queue* specification, section Low-power derivative), and its flow has two placement steps of its own and a bound on the clock tree's leaf clusters.

Macro clock gates
~~~~~~~~~~~~~~~~~

Before global placement, ``flow/lp/macro_gates.tcl`` finds every macro clock pin and the gate that drives it, and fixes each gate and a new leaf buffer (``MACRO_GATE_LEAF``, ``BUFx12_ASAP7_75t_R``) side by side in the channel at the pins' side, the buffer at the pin edge, at the mean height of the pins that the gate drives. The leaf buffer takes over the gate's macro pins, and both are kept from repair. So a capture write gate stands between the clock pins of its two copies, about 14 um from each, a capture read gate beside its macro's pin, and a queue way's two gates between the pins of its low and high macro.

.. list-table::
   :header-rows: 1

   * - Gates in each channel
     - Rows (y of the row, um)
   * - Queue channels (pairs 0 and 1): the write and the read gate of each of the two ways
     - 41.580 and 41.850
   * - Capture channels (pairs 2 to 5): the write gate of each of the two banks, and the read gates of copy 0 and copy 1
     - 41.580, 27.810 and 55.890

Detailed placement fails on fixed cells under a partial blockage, so the script cuts each channel blockage at the rows that hold a gate, and the channels keep their 30% limit elsewhere. The floorplan check still finds room for five hold buffers at each macro input in every channel.

Input port buffers
~~~~~~~~~~~~~~~~~~

Timing-driven placement removed the buffer that port buffering had put on ``iss_ready[1]`` in the derivative's placement, and sign-off wants a buffer between every port that switches and its logic. Before detailed placement, ``flow/lp/port_buffers.tcl`` puts a buffer (``PORT_BUFFER_CELL``, ``BUFx2_ASAP7_75t_R``) on each input port that meets logic directly, under its pin, and detailed placement legalizes it. The clock port is left to the tree, and the scan inputs to the hold repair after the tree. In run 033 it buffers ``iss_ready[1]`` and ``rel_req_tag[19]``.

Clock tree
~~~~~~~~~~

The derivative bounds each leaf cluster of its clock tree to a span of 30 um (``PNR_CTS_CLUSTER_UM=30`` in the Makefile's settings for the derivative). With the clusters of the other configurations, one leaf buffer of run 033's first layout drove 19 queue-entry registers spread over 45 x 20 um, and six of their clock pins read up to 63.2 ps of slew at TT against the limit of 60 ps, the one check on which that layout failed sign-off.

Speed derivative
----------------

The speed derivative runs the low-power derivative's floorplan, grid, tap, gate-placement and port-buffer scripts with the settings of ``flow/lp1100/config.mk`` over those of the base, the compact and the low-power derivative, at ``PERIOD=1100``, into ``build/lp1100`` (``make lp1100-final``). ``make lp1100-check-floorplan`` holds its placed DEF to the rules of this page.

Its outline follows from its routed content at 52%, as the compact derivative's did. Routed in the compact derivative's outline, it holds 12,145.6 um2 of cells, 21.8 um2 of well taps, 150.4 um2 of end caps and 5,617.9 um2 of macros, and ``make lp1100-outline`` gives 459 rows at 52.09%, the compact derivative's outline again (run 030). The derivative therefore keeps that outline, its pins and its macro columns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 282.150 x 128.250 um (36,185.7 um2), 2.2 to 1 with north the long side
   * - Core
     - 277.830 x 123.930 um from (2.160, 2.160), 459 rows
   * - Pins
     - 1,600 on the north edge, 3.996 to 278.160 um, at a pitch of 0.1701 um in five groups
   * - Gaps between the pin groups
     - 0.708, 0.684, 0.716 and 0.716 um
   * - Macro columns
     - 12 columns of two, 8.360 um wide, from x = 2.160 um, channels of 10.000 um within a pair and 23.500 um between pairs
   * - Routed utilization
     - 53.15% after the ECO stage (``make measure-lp1100``, run 033), over 52% within 0.3 points

``doc/outline_figures.txt`` holds the same figures in its lp1100 column, and ``make outline-figures`` compares them with the placed DEF and with the ECO stage's DEF.

The ECO stage (``make lp1100-eco``) changes no pin, macro or outline. It may swap cells to another threshold and place hold buffers at register pins behind input ports, legalized among the fixed cells. In run 033 it changed no instance.
