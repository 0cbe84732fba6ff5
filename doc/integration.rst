Integration notes
=================

``doq`` is a flat hard block, one in each core, that abuts the core's execution clusters along its north edge. It has one clock pin, one synchronous reset and full scan. It is delivered in three revisions, the base revision at 1.30 ns, the ECO revision at 1.25 ns and the 1.20 ns revision, which share the outline, the pins, the macros, the power grid, the clock tree and the scan order, so you can place any one of them in the same spot of the core's floorplan. What you see at each port is specified in the *Interface specification*, and the block's design and targets are in the *Deferred-operation queue* specification. Three derivatives come with them: a compact derivative of the base revision at 1.30 ns with a smaller outline of its own (section Compact derivative), a low-power derivative of it with the same outline and pins and gated register-file clocks (section Low-power derivative), and a speed derivative that runs the low-power derivative's function at 1.10 ns on the same outline and pins (section Speed derivative). Releases 1.2, 1.3 and 1.4 added them in that order. Run 033 laid all six configurations out again from the RTL with the scoreboard's per-op wanted block.

.. image:: doq_base.png
   :width: 32%
   :alt: Routed base revision with macros, cell density, power grid and pins

.. image:: doq_eco.png
   :width: 32%
   :alt: Routed ECO revision at 1.25 ns, drawn the same way

.. image:: doq_1200.png
   :width: 32%
   :alt: Routed 1.20 ns revision, drawn the same way

The pictures show the base revision (``make picture-base``), the ECO revision at 1.25 ns (``make picture-eco``) and the 1.20 ns revision (``make picture-1200``) as routed in run 033. The ECO revision changed 11 cells of the base, and the 1.20 ns revision 434 in all, which cannot be told apart at this size. The register-file macros are blue, and the standard cells are green, darker where they cover more of the area around them (five shades, from under 20% to over 80% of a 6.75 um square). Fill, decap and tap cells are left out. The power grid is peeled back in thirds: the west third shows none of it, the middle third the M5 and M6 stripes in violet, and the east third also the M8 straps in orange and the M9 straps in red. The 1,600 signal pins form the black band along the north edge.

The compact derivative (``make picture-compact``, ``doc/doq_compact.png``, run 033) is drawn the same way on its own outline. Its cells gather towards the middle and the north, as its placement density of 0.70 has them (run 021). The low-power derivative (``make picture-lp``, ``doc/doq_lp.png``, run 033) looks the same at this size, and its 32 macro clock gates stand in the channels between the macro columns. So does the speed derivative (``make picture-lp1100``, ``doc/doq_lp1100.png``, run 033), on the same outline.

Revisions
---------

Each revision is built from its own routed layout, and ``make handoff`` writes the views of all three, and those of the compact derivative (section Compact derivative), into a folder named after each. ``make handoff-base``, ``make handoff-eco`` and ``make handoff-1200`` build one revision each, and each stops with a message while its database or its sign-off parasitics are missing.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
     - 1.20 ns revision
   * - Functional period
     - 1.30 ns
     - 1.25 ns (``PERIOD=1250``)
     - 1.20 ns (``PERIOD=1200``)
   * - Routed database
     - ``build/pnr/results/asap7/doq/base/6_final.odb``, from ``make final``
     - ``build/eco/final/doq.odb``, from the last round on the base (``make eco``)
     - ``build/eco1200/final/doq.odb``, from the last round on the ECO revision (``make eco1200``)
   * - GDS
     - ``build/pnr/final/doq.gds``
     - ``build/eco/final/doq.gds``
     - ``build/eco1200/final/doq.gds``
   * - Hand-off views
     - ``build/handoff/base/``
     - ``build/handoff/eco/``
     - ``build/handoff/1200/``
   * - Sign-off configuration
     - ``signoff/doq.toml``
     - ``signoff/doq_eco.toml``
     - ``signoff/doq_1200.toml``
   * - Layout picture
     - ``doc/doq_base.png``
     - ``doc/doq_eco.png``
     - ``doc/doq_1200.png``

All revisions use the same pin order file, because the ECO rounds keep the pins.

The worst hold slack inside the block at FF is +10.0 ps in the base revision, from ``scan_in[8]`` into the first flop of its chain, and +11.0 ps and +11.0 ps in the ECO and 1.20 ns revisions (run 033). Hold inside a block can read a few picoseconds worse in flat timing at the top than in the block's own sign-off, through the top's parasitics and clock latency at the block's edge. The base revision's slack and the ECO rounds' hold margin of 10 ps at FF leave room for that.

Abutment and pins
-----------------

Only the north edge abuts the core, and every signal pin lies on that edge, on M5 and M7. The other three edges carry no pins. Inside the block M1 to M7 carry signals, and M8 and M9 carry power only.

``scripts/pin_order.py`` writes the pin order file from the port list, and the floorplan places the pins from that file, from west to east at a pitch of 0.1724 um, with four pitches between groups. The file that you receive with the hand-off views (``doq_pin_order.txt``) is therefore the one that the layout was built from. It has one line for each pin bit, west to east, with the group and the bit name, and you can order the neighbour's pins at the abutment from it.

Each pin sits on a track of its layer, so neighbours stand 0.124 to 0.220 um apart, and every pin lies within 0.036 um of the even pitch. The table gives the x of the first and last pin centre of each group, measured from the block's west edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Order within the group, west to east
     - First and last pin x (um)
   * - ``dispatch``
     - 517
     - Lanes 0 to 3, each ``dsp_valid[k]`` then ``dsp_uop`` bits 128k to 128k+127, then ``dsp_ready``
     - 3.996 to 92.940
   * - ``clock``
     - 1
     - ``clk``, alone in the gap between dispatch and results
     - 93.648
   * - ``results``
     - 450
     - ``res_valid[p]`` and ``res_ready[p]`` of ports 0 to 5, then for each bit i the bit i of ports 0 to 5 side by side, tags before values
     - 94.332 to 171.728
   * - ``issue``
     - 516
     - Lanes 0 and 1, each ``iss_valid[k]``, ``iss_ready[k]``, then ``iss_data`` bits 256k to 256k+255
     - 172.428 to 261.200
   * - ``control``
     - 116
     - ``rel_req_valid``, ``rel_req_tag``, ``rel_req_ready``, ``rel_valid``, ``rel_tag``, ``evt_bank_stall``, ``rst_n``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs
     - 261.900 to 281.744

The positions were read from the placed and the routed DEF of the base revision, rebuilt from release 1.1 with the routed DEF's SHA-1 sum equal to that of run 020, where ``make outline-figures`` compared them with ``doc/outline_figures.txt`` (the *Floorplan* page, section Figures from the layout, says how). The ECO revisions keep every pin of the base. The integration notes of releases 1.0 and 1.1 gave a pitch of 0.1672 um, the pitch of a trial outline before RTL freeze. Pins placed at that pitch from the first one would end 8.4 um west of the block's last pin, so take the positions from this table or from the pins of ``doq.lef``.

The clock pin sits in the gap between the dispatch and result groups, at x = 93.648 um of the 285.714 um edge, so that it splits no interface. Bring the core's clock to that point. The block's own clock tree starts at the pin.

Clock
-----

The clock tree of the base revision reaches the registers 324.1 ps after the edge at ``clk`` on average at SS, 234.4 ps at TT and 183.5 ps at FF, with 33.8 ps of skew between registers, and every port register lies within 18.0 ps of the mean. The clock-pin slew at TT is 38.3 ps, against its limit of 60 ps. These figures come from the base's whole sign-off run of run 033.

The ECO revisions keep the base's clock tree: no round swapped, moved or added a clock-tree cell, clock gate or register, or touched a clock net. Their whole sign-off runs of run 033 give 324.1 ps and 324.1 ps of latency at SS, 33.8 ps and 33.8 ps of skew, 18.0 ps and 18.0 ps of port skew, and 38.3 ps and 38.3 ps of clock-pin slew at TT, for the ECO and the 1.20 ns revision.

Timing at the ports
-------------------

Each port has its register right at the pin. The budget of a port is the time that your side of the interface may take, as a share of the functional period, counted from the clock arrival at the block's registers. The shares are the specification's, from its section Targets, and the scan ports take those of the other control ports.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Ports
     - Direction
     - Share
     - Base, 1.30 ns (ps)
     - ECO, 1.25 ns (ps)
     - 1.20 ns (ps)
   * - ``dsp_valid``, ``dsp_uop``
     - in
     - 55%
     - 715
     - 687.5
     - 660
   * - ``dsp_ready``
     - out
     - 40%
     - 520
     - 500
     - 480
   * - ``res_valid``, ``res_tag``, ``res_value``
     - in
     - 50%
     - 650
     - 625
     - 600
   * - ``res_ready``
     - out
     - 40%
     - 520
     - 500
     - 480
   * - ``iss_valid``, ``iss_data``
     - out
     - 45%
     - 585
     - 562.5
     - 540
   * - ``iss_ready``
     - in
     - 50%
     - 650
     - 625
     - 600
   * - ``rel_req_valid``, ``rel_req_tag``
     - in
     - 50%
     - 650
     - 625
     - 600
   * - ``rel_req_ready``, ``rel_valid``, ``rel_tag``
     - out
     - 40%
     - 520
     - 500
     - 480
   * - ``evt_bank_stall``
     - out
     - 40%
     - 520
     - 500
     - 480
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 50%
     - 650
     - 625
     - 600
   * - ``scan_out``
     - out
     - 40%
     - 520
     - 500
     - 480

In mode shift every port takes 50% of the 10 ns period, 5,000 ps, in every revision. Every minimum delay is 0 from the clock arrival, so hold at the ports is the block's own task and takes no credit for the delay on your side.

The hand-off SDC files give these budgets as plain delays from the clock edge at ``clk``, so you need nothing but an SDC reader. The project's own constraints in ``constraints/``, which sign-off reads, count each budget from the clock pin of the register or register file that lies nearest the mean clock arrival at the corner timed, a pin that a helper of the sign-off command picks at run time. Sign-off launches an input at that pin's late arrival for setup and at its early arrival for hold, and captures an output at its early arrival for setup and at its late arrival for hold, all with the 5% derates. The hand-off files carry exactly these arrivals: the ``-max`` delay of an input is its budget plus the pin's late arrival, its ``-min`` delay the pin's early arrival; the ``-max`` delay of an output is its budget less the early arrival, its ``-min`` delay minus the late arrival. Each value is rounded to 0.1 ps on the side that leaves the block less slack. For ``dsp_uop`` of the base revision at SS, for example, the ``-max`` input delay is 715 ps plus the late arrival in the table below. Because the arrival differs from corner to corner, there is one file for each mode and corner: use the files of the corner that you time, with the Liberty view and the SPEF of the same corner.

.. list-table:: Reference clock pin and its arrival in the hand-off SDC (ps, early and late, run 033)
   :header-rows: 1

   * - Corner
     - Base
     - ECO revision
     - 1.20 ns revision
   * - SS
     - ``u_scoreboard.wanted_q[94]``, 298.9 and 349.3
     - ``u_scoreboard.wanted_q[94]``, 298.9 and 349.3
     - ``u_scoreboard.block_q[355]``, 298.9 and 349.3
   * - TT
     - ``u_result.g_bank[0].g_entry[3].data_q[36]``, 216.1 and 252.8
     - ``u_result.g_bank[0].g_entry[3].data_q[36]``, 216.1 and 252.8
     - ``u_result.g_bank[0].g_entry[3].data_q[36]``, 216.1 and 252.8
   * - FF
     - ``u_scoreboard.block_q[1210]``, 170.3 and 196.8
     - ``u_scoreboard.block_q[1210]``, 170.3 and 196.8
     - ``u_scoreboard.block_q[1210]``, 170.3 and 196.8

The rounds of the ECO revisions changed no clock-tree cell or clock net, so their extracted clock arrivals differ from the base's by fractions of a picosecond. Where several pins lie about as near the mean, another pin than the base's can still be picked, as it was at SS in run 019.

Each corner's SDC files are written in a session of their own, which loads that corner's libraries and the revision's hand-off parasitics and reads the project's constraints with their drivers, as sign-off does, so that the helper picks the same pin (``flow/handoff_constraints.tcl``, ``flow/handoff_sdc.tcl``). The clock tree is the same in both modes, so the shift files use the same arrivals, and each file names its pin and arrivals in its header.

One credit of sign-off cannot be written as a plain delay. On an output path, the launching register and the reference pin share the first stages of the clock tree, and sign-off gives back the derate on that common path. The hand-off files leave it out, so an output path reads up to that much less slack with them than in sign-off, never more. ``make handoff-compare`` shows it: for each revision, mode and corner, one session times every port with the project's constraints and another with the hand-off file, on the same netlist, Liberty files and parasitics, and the comparison fails if any port has more setup or hold slack with the hand-off file (``scripts/compare_handoff_sdc.py``; ``make handoff-compare-bad`` shows it failing on its bad cases). The table gives each revision's range of differences, hand-off less sign-off, over the 1,599 ports.

.. list-table:: Port slack with the hand-off SDC less that with the project's constraints, worst and least per corner (ps, modes func and shift, ``make handoff-compare``, run 033)
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
   * - Base
     - -30.0 to -0.1
     - -16.2 to 0.0
     - -16.8 to -0.1
   * - ECO
     - -30.0 to -0.1
     - -16.2 to 0.0
     - -16.8 to -0.1
   * - 1.20 ns
     - -30.0 to -0.1
     - -16.2 to 0.0
     - -16.8 to -0.1

The least differences are on input ports (0.0 to -0.1 ps, the rounding), and the worst on outputs whose registers share the fewest tree stages with the reference pin, in the base ``iss_valid[0]`` and ``iss_data`` at SS and TT and ``rel_tag`` at FF. The release 1.0 files, counted from the port registers' midpoint, gave the worst input and output paths 4 to 26 ps more slack than sign-off at SS. A first version of the new files, written in the session that writes the timing model and so without the driver on ``clk``, took arrivals 4 to 6 ps early and failed the comparison with up to +13.2 ps on inputs at SS (run 019).

The hand-off SDC also holds the neighbour's driver (``BUFx4_ASAP7_75t_R``) and a 4 fF load on every output, which model the abutment for timing the block alone. Replace them with your own drivers and loads when you time the block in the core.

Hold at the input ports depends on your drivers. Sign-off times the ports behind ``BUFx4_ASAP7_75t_R``. The sessions that write the timing views leave the drivers out, as the Liberty views must, so each input edge arrives there with no slew and no delay. With the sign-off parasitics, the base revision's views read at least +6.0 ps of hold at SS, +3.8 ps at TT and +1.9 ps at FF, the worst on ``scan_in[7]`` into the first flop of its chain and +5.3 ps on the ``res_value`` port registers, against at least +10.1 ps at FF behind the neighbour's buffer (run 033). The ECO revision's views read at least +17.6 ps at SS, +9.7 ps at TT and +5.7 ps at FF. Neither revision pads its input ports for ideal edges. The views of release 1.4 read -0.4 ps at FF on ``res_value[279]`` (run 032). A driver at least as slow as ``BUFx4_ASAP7_75t_R`` with its wire restores the margin, so time the input ports of these two revisions with your own drivers and the FF view before you rely on them. The 1.20 ns revision's hold round pads the register pins that input ports reach with under 10 ps of hold when their edges arrive ideal (120 delay buffers in run 033), and its views read at least +29.6 ps of hold at SS, +21.5 ps at TT and +11.0 ps at FF. ``make handoff-1200`` fails on a negative hold in any corner's views session (``make handoff-hold-1200``), and ``make handoff-hold-base`` and ``make handoff-hold-eco`` run the same check on the other two revisions.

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

The 16 chains are stitched by location during layout, so the chain order is in the routed netlist and not in the RTL. The ECO revisions keep the chains of the base revision. The block is timed in two modes. In mode func ``clk`` is ``core_clk`` and ``scan_en`` is held at 0. In mode shift ``clk`` is ``scan_clk`` at 10 ns and ``scan_en`` is held at 1. The block has no asynchronous clocks and no clock crossings.

In the base, ECO and 1.20 ns revisions, chains 0, 1 and 13 end on registers that sample input ports. In mode func, ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[13]`` therefore toggle with ``dsp_uop[245]``, ``dsp_uop[264]`` and ``rel_req_tag[23]`` of the previous cycle, inverted. Leave these three pins unloaded in functional operation, or time them at the top as registered outputs of mode func, with the budget of ``scan_out``. Nothing changes in mode shift, and the scan shift simulations of run 033 pass through every chain of the three revisions' delivered netlists. The *Deferred-operation queue* specification, section Clocks, resets and modes, gives the rule that these chains break and what it protects.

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

Each corner's timing model, parasitics and SDC files are written in sessions that have only that corner loaded, because a session with several corners loaded can mix the clock latency of one corner with the data delays of another. The models are timed with the functional constraints less their ``set_driving_cell`` line, so your own drivers set the input slews at the top. The SDC files are written in a second session of the corner that reads the constraints with their drivers (section Timing at the ports), and ``make handoff`` stops if any of them holds anything but standard SDC commands and plain numbers (``scripts/check_handoff_sdc.py``, which ``make handoff-sdc-bad`` shows failing on a bad case).

The parasitics are those of the revision's whole sign-off run (``build/signoff/doq*/parasitics``), so the views are timed on the wires that sign-off timed, so ``make handoff`` follows ``make signoff``. The ASAP7 platform has a single set of extraction rules, so the three SPEF files hold the same parasitics. Give ``HANDOFF_PARASITICS_base=`` (or ``_eco``, ``_1200``) empty to have each session extract the routed wires itself, with the layout tool's rules and no via resistance. Each session stops if the parasitics leave more than ten drivers without wires, which catches a SPEF of an earlier layout.

Estimates
---------

The memory macros have a typical Liberty view only, and their instances carry a 10% timing derate at the slow and fast corners instead of 5%. Every figure that rests on macro timing is therefore an estimate. This covers the block's internal slack on paths into and out of the macros, at every period, and the hold buffers at the macro inputs, which were sized against the typical view's 50 ps hold time at the fast corner. Every port is registered, so no arc of the block's Liberty views passes through a macro, and the port budgets do not rest on the macro view.

Each macro is counted as 1.0 mW at full activity, an estimate of the requirements. The block's power under the sustained workload, 153.91 mW for the base revision at 1.30 ns, 158.99 mW for the ECO revision at 1.25 ns and 164.51 mW for the 1.20 ns revision at 1.20 ns, and the static IR drop on the worse rail, 1.49%, 1.54% and 1.59%, rest on it (run 033). If the macros draw more, the drop grows, and your grid's share of the chip's limit shrinks with it.

ECO rounds
----------

The ECO revision is made by scripted rounds on the routed database of the base revision (``make eco``), and the 1.20 ns revision by rounds on that of the ECO revision (``make eco1200``). A round may resize cells, change their threshold voltage, add buffers and move cells, and all rounds of a revision together, those of the revisions before it included, may touch at most 3% of the base's 101,544 instances (fill and decap left out, ``make eco-share``, ``make eco-share-1200``). Each round's netlist is proved equal to the frozen RTL with ``scan_en`` held at 0, each round is timed by the sign-off command at its revision's period, and the layout of the last round is the revision, which the whole sign-off run judges. The records are in ``runs/``.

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
     - none, no path under the margin
     - 0%
     - +31.8 setup, as at the start
     - run 033
   * - 2
     - Hold margin by delay buffers
     - 11 added
     - 0.01%
     - +31.8 and +11.0
     - run 033

.. list-table:: Rounds of the 1.20 ns revision
   :header-rows: 1

   * - Round
     - Change
     - Instances touched
     - Share of instances
     - Setup at SS and hold at FF after the round, 1.20 ns (ps)
     - Record
   * - Start
     - The ECO revision timed at 1.20 ns
     - 11 (the ECO revision's)
     - 0.01%
     - -18.2 setup
     - run 033
   * - 1
     - Setup margin by threshold swaps, worst path first, port paths with a guard of 6 ps
     - 303 re-mastered
     - 0.31% with the ECO revision's 11
     - +23.7 setup
     - run 033
   * - 2
     - Hold margin at the input ports with ideal input edges, by delay buffers
     - 120 added
     - 0.43% in all, 434 instances (``make eco-share-1200``)
     - +24.4 and +11.0
     - run 033

No start cell moved in either revision, and no macro, pin, power-grid wire, clock-tree cell or scan connection changed. The sign-off command's frozen check compares the ECO revision with the base's routed layout and the 1.20 ns revision with the ECO revision's on all of these. Setup on the port paths is read by the rounds with both corners loaded, where the helper of the constraints picks another reference pin than sign-off, one corner at a time; round 1 of the 1.20 ns revision therefore takes those paths 6 ps past the margin (run 015).

Compact derivative
------------------

The compact derivative ``doq_compact`` is the base revision at 1.30 ns in a smaller outline. It has the same netlist, macros, pin order, constraints and port budgets as the base revision, and its own layout, clock tree and scan chains. It was first released in release 1.2 (run 026), and its whole sign-off run of run 033 ended SIGNOFF PASS. On its locked outline of 36,186 um2 it routes at 52.89% (run 033), over its limit of 52% within 0.3 points. Its outline and pin positions are those of its placed and routed layout (runs 022 and 025, the same in both), and its clock, hand-off, power and IR figures below come from its whole sign-off run and hand-off of run 033. The *Deferred-operation queue* specification, section Compact derivative, says what it removes and how its outline is derived.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - Functional period
     - 1.30 ns
   * - Routed database
     - ``build/compact/results/asap7/doq/base/6_final.odb``, from ``make compact-final``
   * - GDS
     - ``build/compact/final/doq.gds``
   * - Hand-off views
     - ``build/handoff/compact/``, from ``make handoff-compact``
   * - Sign-off configuration
     - ``signoff/doq_compact.toml``
   * - Layout picture
     - ``build/pictures/doq_compact.png``, from ``make picture-compact``

Outline and pins
~~~~~~~~~~~~~~~~

The die is 282.150 x 128.250 um (36,186 um2), 2.2 to 1 with the long side north, so the derivative does not fit the spot of the released revisions. Every signal pin is on the north edge, on M5 and M7, in the order of the same pin order file, with four pitches between groups. The pins span the north edge less 4 um at each end, so the pitch follows the shorter edge and is 0.1701 um. Each pin sits on a track of its layer, as in the released revisions.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - First and last pin x (um)
   * - ``dispatch``
     - 517
     - 3.996 to 91.788
   * - ``clock``
     - 1
     - 92.496
   * - ``results``
     - 450
     - 93.180 to 169.552
   * - ``issue``
     - 516
     - 170.268 to 257.872
   * - ``control``
     - 116
     - 258.588 to 278.160

The positions were read from the derivative's placed and routed DEF by ``make outline-figures``, which compares them with the derivative's column in ``doc/outline_figures.txt``. Take them from this table or from the pins of the derivative's ``doq.lef``, not from the tables of the released revisions.

Clock and scan
~~~~~~~~~~~~~~

The derivative's clock tree reaches the registers 346.9 ps after the edge at ``clk`` on average at SS, with 35.2 ps of skew between registers, every port register lies within 19.6 ps of the mean, and the clock-pin slew at TT is 35.4 ps (run 033).

The 16 chains are stitched by clock-gate group and, once the clock tree is built, ordered by tree leaf within each group, the leaves along a short path. Their order differs from that of the released revisions and from run 023's layout, and is in the derivative's routed netlist. Every chain has 799 or 800 flops, and no chain ends on a register that samples an input port, so in mode func each ``scan_out`` follows an internal register. The derivative's scan trace (``make scan-sim-compact``) fails on a chain that ends on a port register.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-compact`` writes the files of section Hand-off views into ``build/handoff/compact/``, from the derivative's routed database at 1.30 ns and the parasitics of its whole sign-off run (``build/signoff/doq_compact/parasitics``), so it follows ``make signoff``. The SDC files carry the budgets of the base revision at 1.30 ns, counted from the derivative's own reference pin:

.. list-table:: Reference clock pin and its arrival in the derivative's hand-off SDC (ps, early and late)
   :header-rows: 1

   * - Corner
     - Compact derivative
   * - SS
     - ``u_scoreboard.block_q[372]``, 321.7 and 372.3 (run 033)
   * - TT
     - ``u_issue.g_entry[1].data[152]``, 229.5 and 266.6
   * - FF
     - ``u_queue.g_entry[2].uop_q[99]``, 177.8 and 206.3

``make handoff-compare-compact`` times every port with the project's constraints and with the hand-off files, as for the released revisions, and fails if a port has more slack with the hand-off files. Hand-off less sign-off, the port slack differs by -40.7 to 0 ps at SS, -24.9 to 0 ps at TT and -12.2 to 0 ps at FF, in both modes, the largest on ``rel_tag`` outputs at SS, ``scan_out[13]`` at TT and ``iss_data`` outputs at FF, so no port has more slack with the hand-off files (run 033).

The derivative's flow repairs hold at the input ports a second time after the clock tree, with near-ideal input edges, as the sessions that write the timing views time them, so that its views show no negative hold. In run 023's layout that second repair had left the constraints' drivers in place and changed nothing (design review R33). ``make handoff-compact`` fails on a negative hold in any corner's views session (``make handoff-hold-compact``), and its views read at least +7.8 ps at FF, +13.6 ps at TT and +16.3 ps at SS (run 033). The note on the input ports of the base and ECO revisions in section Timing at the ports does not apply to it.

The derivative's power under the sustained workload at 1.30 ns is 154.08 mW, within its limit of 154.4 mW, and its static IR drop on the worse rail is 1.79% (run 033, estimates as in section Estimates).

Low-power derivative
--------------------

The low-power derivative ``doq_lp`` is the compact derivative at 1.30 ns with its register-file clocks gated. It has the compact derivative's outline, pins, pin positions, macro positions, power grid, constraints and port budgets, so it takes the compact derivative's spot and wiring unchanged, and no port behaves differently. It has its own netlist, with 32 more clock gates, and its own layout, clock tree and scan chains. It was released in release 1.3 (run 028). The *Deferred-operation queue* specification, section Low-power derivative, gives its gates and its power.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power derivative
   * - Functional period
     - 1.30 ns
   * - RTL
     - the frozen RTL with ``rtl/lp/clock_gates.patch``, written into ``build/lp/rtl`` by ``make lp-rtl``
   * - Routed database
     - ``build/lp/results/asap7/doq/base/6_final.odb``, from ``make lp-final``
   * - GDS
     - ``build/lp/final/doq.gds``
   * - Hand-off views
     - ``build/handoff/lp/``, from ``make handoff-lp``
   * - Sign-off configuration
     - ``signoff/doq_lp.toml``
   * - Layout picture
     - ``doc/doq_lp.png``, from ``make picture-lp``

What differs from the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro clock pin is driven through a clock gate and a leaf buffer in the macro channel, and the gate opens only in the cycles in which that macro port is written or read. The clock tree ends at the 32 gates, the block's 55 other gates and the registers. Its leaf clusters span at most 30 um, which keeps the clock-pin slew under its limit (the *Floorplan* page, section Low-power derivative). It reaches the registers 421.3 ps after the edge at ``clk`` on average at SS, with 86.0 ps of skew between registers, every port register lies within 10.1 ps of the mean, and the clock-pin slew at TT is 41.5 ps (run 033). A latency other than the compact derivative's 346.9 ps stays inside the block: the port budgets count from a reference clock pin of the block's own tree, as for every configuration.

In shift mode ``scan_en`` opens every gate, so the chains shift as in the other configurations. The 16 chains are stitched and ordered by the compact derivative's rules, but on the derivative's own placement, so their order is in its routed netlist only. Every chain has 799 or 800 flops, and no chain ends on a register that samples an input port.

The derivative's power under the sustained workload at 1.30 ns is 87.48 mW against the compact derivative's 154.08 mW, and its static IR drop on the worse rail is 0.90% against 1.79% (run 033, estimates as in section Estimates). The saving rests on the register file's typical-only view and its clock-pin energy, and a register file that gates its own clock inside would save less. A workload that reads more sources or writes more results takes more: each capture bank written in every cycle adds about 2.1 mW, each capture copy and bank read in every cycle about 2.0 mW.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-lp`` writes the files of section Hand-off views into ``build/handoff/lp/``, from the derivative's routed database at 1.30 ns and the parasitics of its whole sign-off run (``build/signoff/doq_lp/parasitics``), so it follows ``make signoff``. Take the derivative's own views: its netlist, timing models and parasitics differ from the compact derivative's, although its LEF pins are the same. The SDC files carry the same budgets, counted from the derivative's own reference pin:

.. list-table:: Reference clock pin and its arrival in the derivative's hand-off SDC (ps, early and late)
   :header-rows: 1

   * - Corner
     - Low-power derivative
   * - SS
     - ``u_scoreboard.request2_tag[26]``, 391.3 and 451.6 (run 033)
   * - TT
     - ``u_result.slot_value[9]``, 277.3 and 319.7
   * - FF
     - ``u_result.g_bank[3].g_entry[3].data_q[33]``, 212.2 and 246.3

``make handoff-compare-lp`` compares the hand-off files with the project's constraints as for the compact derivative. Hand-off less sign-off, the port slack differs by -51.3 to 0.0 ps at SS, -31.4 to 0.0 ps at TT and -20.0 to 0.0 ps at FF, in both modes (run 033). The derivative's flow repairs the input ports' hold against near-ideal input edges as the compact derivative's does, and its views read at least +0.3 ps at FF, +5.9 ps at TT and +11.3 ps at SS (``make handoff-hold-lp``, run 033). The macro clock gates are inside the timing models, so the top sees the same ports and arcs as for the compact derivative.

Speed derivative
----------------

The speed derivative ``doq_lp1100`` is the low-power derivative's function at 1.10 ns (909 MHz), for a faster speed grade of the core. It has the compact derivative's outline, pins, pin positions, macro positions and power grid, the low-power derivative's clock gates, and the same constraints and port shares at 1.10 ns, so it takes the same spot and wiring, and no port behaves differently. Its port budgets are shorter in absolute terms, because they are shares of the shorter period (the *Constraints* page gives them at 1100 ps). It has its own netlist, synthesized at 1.10 ns, its own layout, clock tree and scan chains, and an ECO stage on its routed database. It was released in release 1.4 with the other five configurations (run 032), and its limits hold its outline as a die window.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed derivative
   * - Functional period
     - 1.10 ns (``PERIOD=1100``)
   * - RTL
     - the frozen RTL with ``rtl/lp/clock_gates.patch`` and ``rtl/lp1100/issue_gate_enables.patch``, written into ``build/lp1100/rtl`` by ``make lp1100-rtl``
   * - Routed database
     - ``build/lp1100/eco/final/doq.odb``, from the ECO stage on ``make lp1100-final`` (``make lp1100-eco``)
   * - GDS
     - ``build/lp1100/eco/final/doq.gds``
   * - Hand-off views
     - ``build/handoff/lp1100/``, from ``make handoff-lp1100``
   * - Sign-off configuration
     - ``signoff/doq_lp1100.toml``
   * - Layout picture
     - ``doc/doq_lp1100.png``, from ``make picture-lp1100``

What differs from the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the low-power derivative's place at 1.10 ns. Its clock tree reaches the registers 370.1 ps after the edge at ``clk`` on average at SS, with 62.7 ps of skew between registers, every port register lies within 24.5 ps of the mean, and the clock-pin slew at TT is 44.1 ps (run 033). Setup at SS is +12.9 ps inside the block, under the aim of +25 ps, and hold +13.3 ps at FF.

The 16 scan chains are stitched and ordered by the compact derivative's rules on the derivative's own placement, so their order is in its routed netlist only. Every chain has 799 or 800 flops, and no chain ends on a register that samples an input port. Shift mode runs at 10 ns as before.

The derivative's power under the sustained workload at 1.10 ns is 98.97 mW against the low-power derivative's 87.48 mW at 1.30 ns, and its static IR drop on the worse rail is 1.00% (run 033, estimates as in section Estimates).

Hand-off views
~~~~~~~~~~~~~~

``make handoff-lp1100`` writes the files of section Hand-off views into ``build/handoff/lp1100/``, from the ECO stage's database at 1.10 ns and the parasitics of the derivative's sign-off run (``build/signoff/doq_lp1100/parasitics``), so it follows that run. Take the derivative's own views: its netlist, timing models and parasitics differ from the other derivatives', although its LEF pins are the same. The SDC files carry the budgets at 1.10 ns, counted from the derivative's own reference pin:

.. list-table:: Reference clock pin and its arrival in the derivative's hand-off SDC (ps, early and late)
   :header-rows: 1

   * - Corner
     - Speed derivative
   * - SS
     - ``u_scoreboard.gen_q[509]``, 344.1 and 396.0 (run 033)
   * - TT
     - ``u_result.g_bank[4].g_entry[3].data_q[45]``, 241.6 and 281.3
   * - FF
     - ``u_result.slot_value[263]``, 186.4 and 214.8

``make handoff-compare-lp1100`` finds no port with more slack with the hand-off files than with the project's constraints: hand-off less sign-off, the port slack differs by -42.4 to 0 ps at SS, -26.8 to 0 ps at TT and -23.3 to 0 ps at FF, in both modes, the largest on ``rel_tag`` outputs at SS, ``evt_bank_stall`` and ``scan_out`` at TT and ``res_ready`` at FF (run 033). The ECO stage pads the input ports' hold against ideal input edges where they need it, which in run 033 took no buffer, and the views read at least +13.3 ps of hold at FF, +23.8 ps at TT and +34.5 ps at SS.
