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

A placed design fills about 49% of this core, and the tree and the hold buffers bring the routed design to 52%. The check therefore holds a placed design between 47% and 54%.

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

After the floorplan, ``flow/scan_swap.tcl`` turns every DFFHQN flop into the SDFH flop of the same drive and Vt, under the same name and with the same connections. The netlist must not hold DFFHQx4, which has no scan twin. After the first global placement, ``flow/scan_stitch.tcl`` stitches the flops by location into 16 chains of equal length. It sorts the flops into 16 strips of equal count from west to east, and each chain runs south along the west half of its strip and back north along the east half, so that both ends lie near the scan pins. The stitch connects ``scan_in[i]`` to the first flop's SI and the last flop's QN to ``scan_out[i]``, and removes the tie that drove the output in the RTL. SDFH has only QN, so every stage of a chain inverts. No chain ends on a flop that samples a port.

``scan_en`` reaches every SE through a tree of its own: a BUFx16f root by the pin, a BUFx12f branch for each chain and a BUFx4 leaf for every 40 flops along it. The clock gates' SE pins are tied to ``scan_en`` in the RTL.

Results
-------

On the frozen outline the flow placed 48.95% of the core and routed 51.76%, with 94,471 cells, 0.88% of them SLVT, and no router violation. The run records in ``runs/`` give every figure with the run that made it.
