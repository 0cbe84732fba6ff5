Integration notes
=================

``doq`` is a flat hard block, one in each core, that abuts the core's execution clusters along its north edge. It has one clock pin, one synchronous reset and full scan. It is delivered in two revisions, the base revision at 1.30 ns and the ECO revision at 1.25 ns, which share the outline, the pins, the macros, the power grid and the scan order, so you can place either one in the same spot of the core's floorplan. What you see at each port is specified in the *Interface specification*, and the block's design and targets are in the *Deferred-operation queue* specification.

Abutment and pins
-----------------

Only the north edge abuts the core, and every signal pin lies on that edge, on M5 and M7. The other three edges carry no pins. Inside the block M1 to M7 carry signals, and M8 and M9 carry power only.

The pins follow the neighbour's order from west to east:

1. dispatch lanes (``dsp_*``)
2. the six result ports, interleaved bit by bit, so that bit i of every port lies next to bit i of the others (``res_*``)
3. late-issue lanes (``iss_*``)
4. tag release (``rel_req_*``, ``rel_*``), events (``evt_bank_stall``), reset (``rst_n``) and scan (``scan_*``)

``scripts/pin_order.py`` writes the pin order file from the port list, and the floorplan places the pins from that file. The file that you receive with the hand-off views is therefore the one that the layout was built from, and you can order the neighbour's pins at the abutment from it.

The clock pin ``clk`` stands in the gap between the dispatch group and the result group, near the centre of the edge, so that it splits no interface. Bring the core's clock to that point. The block's own clock tree starts at the pin.

Timing at the ports
-------------------

Each port has its register right at the pin. The budgets that your side of each interface must meet are the port budgets of the specification, section Targets. They are shares of the functional period, counted from the average clock arrival at the block's port registers. Use the Liberty view of the corner that you are timing, which holds the timing arcs between ``clk`` and the other pins.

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

``rst_n`` is an active-low input sampled at the rising edge of ``clk``. Keep the clock running while ``rst_n`` is low. The *Interface specification*, section Reset, gives the minimum reset length and the cycle in which each port becomes ready again.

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

The 16 chains are stitched by location during layout, so the chain order is in the routed netlist and not in the RTL. The block is timed in two modes. In mode func ``clk`` is ``core_clk`` and ``scan_en`` is held at 0. In mode shift ``clk`` is ``scan_clk`` at 10 ns and ``scan_en`` is held at 1. The block has no asynchronous clocks and no clock crossings.

Power
-----

The block takes its supplies only through its M9 straps, and your grid connects to them from above. The block meets a static IR drop of 3% per rail measured from those straps, which is its own share. The drop in the chip's grid down to the straps adds to it, so your share of the chip's limit must cover that part. The block's figure takes each macro as 1.0 mW when fully active (estimate).

Hand-off views
--------------

``make handoff`` builds the views of the base revision at 1.30 ns from the routed database of ``make final``, and writes them to ``build/handoff/base/``. The views of the ECO revision at 1.25 ns will come with that revision, together with a record of each ECO round.

================================================= =====================================================================
File                                              Contents
================================================= =====================================================================
``doq.gds``                                       Full layout, in which the 24 register-file macros are empty cells, because the platform has no layout for them
``doq.lef``                                       Abstract with the outline, the signal pins, the supply pins on M9 and a blockage over each layer in use
``doq_ss.lib``, ``doq_tt.lib``, ``doq_ff.lib``    Timing model of mode func at the SS, TT and FF corners
``doq.v``                                         Routed netlist, with the scan chains stitched, without supply pins and without fill, decap and tap cells
``doq_ss.spef``, ``doq_tt.spef``, ``doq_ff.spef`` Parasitics extracted from the routed layout for each corner
``doq_func.sdc``, ``doq_shift.sdc``               Constraints for modes func and shift
``doq_pin_order.txt``                             The file that the pins were placed from
================================================= =====================================================================

Each corner's Liberty view is written in a timing session that has only that corner loaded, because a session with several corners loaded can mix the clock latency of one corner with the data delays of another. The views are timed with the functional constraints less their ``set_driving_cell`` line, so your own drivers set the input slews at the top. The ASAP7 platform has a single set of extraction rules, so the three SPEF files hold the same parasitics. The two SDC files compute the port delays from the mean clock arrival at the port registers with a helper of the sign-off command, which must be installed where you read them. The hand-off SPEF comes from the layout tool's own extraction, and sign-off extracts its own, with via resistances set, so the two differ slightly.

Estimates
---------

The memory macros have a typical Liberty view only. Their instances carry a 10% timing derate at the slow and fast corners, so every figure that rests on macro timing is an estimate. Every port is registered, so no arc of the block's Liberty views passes through a macro, but the block's internal slack on paths to and from the macros, at both clock periods, is an estimate. The IR drop figure rests on the estimated macro power as well.
