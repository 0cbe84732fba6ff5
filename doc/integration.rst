Integration notes
=================

``doq`` is a flat hard block, one in each core, that abuts the core's execution clusters along its north edge. It has one clock pin, one synchronous reset and full scan. It is delivered in two revisions, the base revision at 1.30 ns and the ECO revision at 1.25 ns, which share the outline, the pins, the macros, the power grid and the scan order, so you can place either one in the same spot of the core's floorplan. What you see at each port is specified in the *Interface specification*, and the block's design and targets are in the *Deferred-operation queue* specification.

.. image:: doq_base.png
   :width: 49%
   :alt: Routed base revision with macros, cell density, power grid and pins

.. image:: doq_eco.png
   :width: 49%
   :alt: Routed ECO revision, drawn the same way

The pictures show the base revision (``make picture-base``) and the ECO revision (``make picture-eco``) as routed. The ECO changed 16 cells, which cannot be told apart at this size. The register-file macros are blue, and the standard cells are green, darker where they cover more of the area around them (five shades, from under 20% to over 80% of a 6.75 um square). Fill, decap and tap cells are left out. The power grid is peeled back in thirds: the west third shows none of it, the middle third the M5 and M6 stripes in violet, and the east third also the M8 straps in orange and the M9 straps in red. The 1,600 signal pins form the black band along the north edge.

Revisions
---------

Each revision is built from its own routed layout, and ``make handoff`` writes the views of both into a folder named after the revision. ``make handoff-base`` and ``make handoff-eco`` build one revision each. The ECO target stops with a message while the ECO's database is missing.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Functional period
     - 1.30 ns
     - 1.25 ns (``PERIOD=1250``)
   * - Routed database
     - ``build/pnr/results/asap7/doq/base/6_final.odb``, from ``make final``
     - ``build/eco/final/doq.odb``, from the last ECO round
   * - GDS
     - ``build/pnr/final/doq.gds``
     - ``build/eco/final/doq.gds``
   * - Hand-off views
     - ``build/handoff/base/``
     - ``build/handoff/eco/``
   * - Sign-off configuration
     - ``signoff/doq.toml``
     - ``signoff/doq_eco.toml``
   * - Layout picture
     - ``doc/doq_base.png``
     - ``doc/doq_eco.png``

Both revisions use the same pin order file, because the ECO keeps the pins.

Abutment and pins
-----------------

Only the north edge abuts the core, and every signal pin lies on that edge, on M5 and M7. The other three edges carry no pins. Inside the block M1 to M7 carry signals, and M8 and M9 carry power only.

``scripts/pin_order.py`` writes the pin order file from the port list, and the floorplan places the pins from that file, from west to east at a pitch of 0.1672 um, with four pitches between groups. The file that you receive with the hand-off views (``doq_pin_order.txt``) is therefore the one that the layout was built from. It has one line for each pin bit, west to east, with the group and the bit name, and you can order the neighbour's pins at the abutment from it.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Order within the group, west to east
   * - ``dispatch``
     - 517
     - Lanes 0 to 3, each ``dsp_valid[k]`` then ``dsp_uop`` bits 128k to 128k+127, then ``dsp_ready``
   * - ``clock``
     - 1
     - ``clk``, alone in the gap between dispatch and results
   * - ``results``
     - 450
     - ``res_valid[p]`` and ``res_ready[p]`` of ports 0 to 5, then for each bit i the bit i of ports 0 to 5 side by side, tags before values
   * - ``issue``
     - 516
     - Lanes 0 and 1, each ``iss_valid[k]``, ``iss_ready[k]``, then ``iss_data`` bits 256k to 256k+255
   * - ``control``
     - 116
     - ``rel_req_valid``, ``rel_req_tag``, ``rel_req_ready``, ``rel_valid``, ``rel_tag``, ``evt_bank_stall``, ``rst_n``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs

The clock pin sits near the centre of the edge, so that it splits no interface. Bring the core's clock to that point. The block's own clock tree starts at the pin.

Clock
-----

The clock tree of the base revision reaches the registers 340 ps after the edge at ``clk`` on average at SS, with 45 ps of skew between registers, and every port register lies within 33 ps of the mean. The clock-pin slew at TT is 54.9 ps. These figures come from sign-off run 006 and again from run 012, which also give the mean arrival at each corner in the table of the next section.

The ECO revision keeps the base's clock tree, and its sign-off run (run 011) gives the same figures: 340 ps of latency, 45 ps of skew, 33 ps of port skew and 54.9 ps of clock-pin slew.

Timing at the ports
-------------------

Each port has its register right at the pin. The budget of a port is the time that your side of the interface may take, as a share of the functional period, counted from the mean clock arrival at the block's port registers. The shares are the specification's, from its section Targets, and the scan ports take those of the other control ports.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Ports
     - Direction
     - Share
     - Base, 1.30 ns (ps)
     - ECO, 1.25 ns (ps)
   * - ``dsp_valid``, ``dsp_uop``
     - in
     - 55%
     - 715
     - 687.5
   * - ``dsp_ready``
     - out
     - 40%
     - 520
     - 500
   * - ``res_valid``, ``res_tag``, ``res_value``
     - in
     - 50%
     - 650
     - 625
   * - ``res_ready``
     - out
     - 40%
     - 520
     - 500
   * - ``iss_valid``, ``iss_data``
     - out
     - 45%
     - 585
     - 562.5
   * - ``iss_ready``
     - in
     - 50%
     - 650
     - 625
   * - ``rel_req_valid``, ``rel_req_tag``
     - in
     - 50%
     - 650
     - 625
   * - ``rel_req_ready``, ``rel_valid``, ``rel_tag``
     - out
     - 40%
     - 520
     - 500
   * - ``evt_bank_stall``
     - out
     - 40%
     - 520
     - 500
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 50%
     - 650
     - 625
   * - ``scan_out``
     - out
     - 40%
     - 520
     - 500

In mode shift every port takes 50% of the 10 ns period, 5,000 ps, in both revisions. Every minimum delay is 0 from the mean arrival, so hold at the ports is the block's own task and takes no credit for the delay on your side.

The hand-off SDC files give these budgets as plain delays from the clock edge at ``clk``, so you need nothing but an SDC reader. Because the budgets count from the mean clock arrival, and that arrival is later at SS than at FF, there is one file for each mode and corner. The ``-max`` delay of an input is its budget plus the mean arrival, and that of an output is its budget less the mean arrival. The ``-min`` delay is the mean arrival for every input and minus the mean arrival for every output. For ``dsp_uop`` of the base revision at SS, for example, the ``-max`` input delay is 715 + 327.5 = 1042.5 ps. Use the files of the corner that you time, with the Liberty view and the SPEF of the same corner.

.. list-table:: Mean clock arrival (ps)
   :header-rows: 1

   * - Corner
     - Base, in the hand-off SDC
     - Base, all registers, sign-off run 006
     - ECO, in the hand-off SDC
   * - SS
     - 327.5 (318.8 to 360.7)
     - 339.6
     - 327.5, as in the base
   * - TT
     - 240.0 (234.0 to 265.4)
     - 245.7
     - 240.0, as in the base
   * - FF
     - 189.9 (178.7 to 211.4)
     - 192.3
     - 189.9, as in the base

Each corner's session of ``make handoff`` measures the arrival in the routed database, with the parasitics that it hands off, at the 2,022 registers that take an input or drive an output (the scan ports aside). For each register it takes the midpoint of the early and the late arrival, with the 5% derates, and averages these. The ranges in brackets are the earliest and the latest register. The clock tree is the same in both modes, so the shift files use the same figure. Each SDC file also states its figure in its header, and ``make handoff-eco`` prints the ECO's. The sign-off figures are the mean over all registers in sign-off's own timer and extraction. They lie 2 to 12 ps after the hand-off figures, so each delay of the hand-off files sits that much off sign-off's view of the same budget.

Sign-off reads the project's own constraints in ``constraints/``, which take the arrival from a helper of the sign-off command at run time and count each budget from one register near the mean, at its early or late arrival, whichever is worse. Timed with the hand-off files, which count from the midpoint, port paths therefore show more slack than in sign-off. When the base revision's views were timed with both sets of constraints, the worst input and output paths gained 4 to 26 ps at SS and 4 to 18 ps at FF. At TT the worst output setup path lost 1 ps, because there the port registers' mean lies 2.4 ps after the mean over all registers.

The hand-off SDC also holds the neighbour's driver (``BUFx4_ASAP7_75t_R``) and a 4 fF load on every output, which model the abutment for timing the block alone. Replace them with your own drivers and loads when you time the block in the core.

Hold at the input ports depends on your drivers. Sign-off times the ports behind ``BUFx4_ASAP7_75t_R`` and finds at least +14.7 ps of hold at FF in both revisions. The sessions that write the views leave the drivers out, as the Liberty views must, and with ideal input edges the worst hold at FF reads -0.9 ps on ``scan_in[13]`` into the first flop of its chain and +0.8 to +1.9 ps on ``res_value`` bits into their port registers (``make handoff-eco``, log of corner FF, layout extraction). A driver at least as slow as ``BUFx4_ASAP7_75t_R`` with its wire restores the sign-off margin, so time these ports with your own drivers and the FF view before you rely on them.

Neighbour rules
---------------

The core and the late cluster must keep the rules that the *Interface specification* sets for them. You find them in these sections:

* Ports, for the valid and ready transfer rule that every interface follows
* Issue, for the order in which the late cluster takes the two issue lanes, which the block does not check
* Tag release, for when the core may send a release request and when it may allocate a tag again
* Reset, for what the core must do across a reset of the block alone

Note that ``rel_valid`` has no ready, so rename must take up to four returned tags in every cycle.

Reset
-----

``rst_n`` is an active-low input sampled at the rising edge of ``clk``, and the clock must keep running while it is low. Hold it low for at least two consecutive edges. At the first edge at which the block samples it low, every ready, ``iss_valid``, ``rel_valid`` and ``evt_bank_stall`` go low. A transfer in the cycle that this edge ends is still accepted, and is then discarded. Two edges later the registered reset starts to clear the queue, the scoreboard, every pipeline and the configuration registers, and it keeps them clear up to one edge after ``rst_n`` is sampled high again. The outputs stay low at the first edge at which ``rst_n`` is high again, the readies rise at the next edge, and the first transfer can take place in the cycle that ends at the edge after that. The *Interface specification*, section Reset, gives these cycles edge by edge.

In normal use the block is reset together with the core. A reset of the block alone loses the queued ops, the captured values and the pending releases. The block may be reset on its own only when the core is reset with it, or when the core flushes its deferred ops and its rename state, and the core then takes on the duties listed in that section. If the core skips them, an op that reads a live tag can wait for a value that never arrives.

Scan and modes
--------------

================= ====== ======================================================
Port              Width  Use
================= ====== ======================================================
``scan_en``       1      Shift enable, and the test enable of every clock gate
``scan_in``       16     Chain inputs
``scan_out``      16     Chain outputs
================= ====== ======================================================

The 16 chains are stitched by location during layout, so the chain order is in the routed netlist and not in the RTL. The ECO keeps the chains of the base revision. The block is timed in two modes. In mode func ``clk`` is ``core_clk`` and ``scan_en`` is held at 0. In mode shift ``clk`` is ``scan_clk`` at 10 ns and ``scan_en`` is held at 1. The block has no asynchronous clocks and no clock crossings.

Power
-----

The block takes its supplies only through its M9 straps, and your grid connects to them from above. The block meets a static IR drop of 3% per rail measured from those straps, which is its own share. The drop in the chip's grid down to the straps adds to it, so your share of the chip's limit must cover that part.

Hand-off views
--------------

``make handoff`` writes these files for each revision into its folder, from the revision's routed database and at its period.

================================================= =====================================================================
File                                              Contents
================================================= =====================================================================
``doq.gds``                                       Full layout, in which the 24 register-file macros are empty cells, because the platform has no layout for them
``doq.lef``                                       Abstract with the outline, the signal pins, the supply pins on M9 and a blockage over each layer in use
``doq_ss.lib``, ``doq_tt.lib``, ``doq_ff.lib``    Timing model of mode func at the SS, TT and FF corners
``doq.v``                                         Routed netlist, with the scan chains stitched, without supply pins and without fill, decap and tap cells
``doq_ss.spef``, ``doq_tt.spef``, ``doq_ff.spef`` Parasitics of the routed layout for each corner
``doq_func_ss.sdc`` and so on                     Constraints of modes func and shift, one file for each mode and corner, in standard SDC with plain numbers
``doq_pin_order.txt``                             The file that the pins were placed from
================================================= =====================================================================

Each corner's timing model, parasitics and SDC files are written in a session that has only that corner loaded, because a session with several corners loaded can mix the clock latency of one corner with the data delays of another. The models are timed with the functional constraints less their ``set_driving_cell`` line, so your own drivers set the input slews at the top. ``flow/handoff_sdc.tcl`` writes the SDC files in the same session, and ``make handoff`` stops if any of them holds anything but standard SDC commands and plain numbers (``scripts/check_handoff_sdc.py``, which ``make handoff-sdc-bad`` shows failing on a bad case).

The parasitics come from the layout tool's own extraction. The ASAP7 platform has a single set of extraction rules, so the three SPEF files hold the same parasitics. Sign-off extracts its own, with via resistances set, so the two differ slightly. To hand off the sign-off run's parasitics instead, name its ``parasitics`` folder in ``HANDOFF_PARASITICS_base`` or ``HANDOFF_PARASITICS_eco``. Each session stops if the parasitics leave more than ten drivers without wires, which catches a SPEF of an earlier layout.

Estimates
---------

The memory macros have a typical Liberty view only, and their instances carry a 10% timing derate at the slow and fast corners instead of 5%. Every figure that rests on macro timing is therefore an estimate. This covers the block's internal slack on paths into and out of the macros, at both periods, and the hold buffers at the macro inputs, which were sized against the typical view's 50 ps hold time at the fast corner. Every port is registered, so no arc of the block's Liberty views passes through a macro, and the port budgets do not rest on the macro view.

Each macro is counted as 1.0 mW at full activity, an estimate of the requirements. The block's power under the sustained workload, 154.5 mW for the base revision at 1.30 ns and 159.6 mW for the ECO revision at 1.25 ns, and the static IR drop of 1.49% and 1.54% on the worse rail, rest on it (run 012). If the macros draw more, the drop grows, and your grid's share of the chip's limit shrinks with it.

ECO rounds
----------

The ECO revision is made by scripted rounds on the routed database of the base revision (``make eco``). A round may resize cells, change their threshold voltage, add buffers and move cells, and all rounds together may touch at most 3% of the base's 102,813 instances (fill and decap left out, ``make eco-share``). Each round's netlist is proved equal to the frozen RTL with ``scan_en`` held at 0, each round is timed by the sign-off command at 1.25 ns, and the layout of the last round is the ECO revision, which the whole sign-off run judges. The records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Instances touched
     - Share of instances
     - Setup at SS and hold at FF after the round, 1.25 ns (ps)
     - Record
   * - 1
     - Setup margin by threshold swaps
     - 10 re-mastered
     - 0.01%
     - +26.1 and +3.6
     - run 009
   * - 2
     - Hold margin by delay buffers
     - 6 added
     - 0.01% (0.02% with round 1)
     - +26.1 and +10.1 (run 011)
     - run 010

No cell moved, no macro, pin, power-grid wire or scan connection changed, and the clock tree is the base's. The sign-off command's frozen check compares the revision with the base's routed layout on all of these.
