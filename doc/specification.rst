Deferred-operation queue
========================

The deferred-operation queue ``doq`` is a hard block in ASAP7 that sits beside the execution clusters of a server core. Ready micro-ops issue in the core's main cluster, while ops that wait on long-latency results are deferred into this block. The block keeps up to 256 of them in program order and picks up the values of their sources as the core produces them. Each cycle it hands the two oldest ops that have all their sources on to the in-order late cluster, together with their operands. It also holds back each tag's return to rename until every deferred op that reads the tag has read it. Each of the 64 cores has one instance.

The block is delivered in three revisions from one frozen netlist. The base revision runs at 1.30 ns (769 MHz) for the current stepping, the ECO revision at 1.25 ns (800 MHz) for the next one, and the 1.20 ns revision (833 MHz) for the speed bin after it. A compact derivative of the base revision at 1.30 ns has a smaller outline of its own (section Compact derivative), and a low-power derivative of the compact derivative has its macro clocks gated (section Low-power derivative). A speed derivative runs the low-power derivative's function at 1.10 ns (909 MHz) with its own netlist and layout (section Speed derivative). Releases 1.2, 1.3 and 1.4 added the derivatives in that order. Run 033 laid all six configurations out again from the RTL with the scoreboard's per-op wanted block.

Figures on this page are either limits, planned estimates or measured results, and each is labelled as such. A planned estimate stays here until a run replaces it with a measured figure.

Operation
---------

Ops enter on four dispatch lanes, up to four a cycle, and are written into the queue in program order. The block reads the two source tags of each 128-bit op, their valid bits and a configuration marker, and passes all 128 bits through to the late cluster. A marked op is a configuration packet. It writes the buffer threshold and the per-bank disable register and takes no queue slot.

Results arrive on six ports, four from the main cluster and two from the late cluster. Each result that the block accepts goes into both copies of the capture store at the address given by its tag, needed or not by a queued op, since a reader may reach the block after its source's result has gone by. The store therefore always holds the latest value of each of the 512 tags. A crossbar steers each result into the write buffer of its bank, and a buffer filled past the threshold stalls dispatch.

In every cycle the issue decision considers the two oldest ops. The older one goes when all its operands are in the store, and the younger can only go with it, so ops leave in program order at up to two a cycle. Each issue lane reads its operands from its own copy of the capture store.

The core sends a tag back through the block once the tag is architecturally dead. The block marks the tag pending and returns it to rename on one of four release lanes as soon as no op that reads it is still waiting for its operands.

================== ==============================================================
Module             Contents
================== ==============================================================
``doq_insert``     Dispatch port, lane packing, configuration decode, ``dsp_ready``
``doq_queue``      256 slots in eight macros, pointers, six-entry head window
``doq_scoreboard`` Per-tag state of 512 tags, release request and release ports
``doq_result``     Result skids, crossbar, eight write buffers, ``res_ready``
``doq_capture``    Two copies of eight capture banks
``doq_issue``      Issue decision, capture reads, operand select, output queue
``doq_config``     ``threshold`` and ``bank_disable`` registers
================== ==============================================================

The insert path has three stages (D0 to D2), the result path three (R0 to R2) and the issue path four (I0 to I3). The *Interface specification* gives every rule that you can see at the ports, including the cycle counts, backpressure, reset and the rules that the neighbours must keep. *Microarchitecture* gives each stage and the signals between the units. Where this page and those two differ, they win.

Memories
--------

All 24 memories are instances of the kit's ``fakeregfile_64x64``, each with one read port and one write port of 64 words by 64 bits. The kit's simulation model of this macro has the wrong ports, so the project has its own model with the pins of the LEF view. The RTL reaches every macro through the wrapper ``doq_sram_64x64``.

================= ====== ==========================================================
Use               Macros Organisation
================= ====== ==========================================================
Queue             8      Four ways, each split into two macros for bits 63:0 and 127:64
Capture copy 0    8      Banks 0 to 7, read by issue lane 0
Capture copy 1    8      Banks 0 to 7, read by issue lane 1
================= ====== ==========================================================

===================== =======================================================
Macro property        Value
===================== =======================================================
Size                  8.36 x 28 um (229 um2), all pins on M4 along the west edge
Read-to-data time     218 ps
Setup and hold        50 ps
Power for IR analysis 1.0 mW at full activity (estimate)
===================== =======================================================

The kit gives the macro a typical Liberty view only. Its instances therefore carry a 10% timing derate at the slow and fast corners, and every figure that rests on macro timing is an estimate. This covers the slack of paths to and from the macros and the number of hold buffers at their inputs, planned at about five for each input pin at the fast corner. The routed base revision has 616 of them on its 1,872 data, address and enable pins (run 033).

Clocks, resets and modes
------------------------

The block has one clock pin, ``clk``, and no asynchronous clocks. All inputs and outputs have a register at the pin.

===== ========== ====================================== ===========
Mode  Clock      Period                                 ``scan_en``
===== ========== ====================================== ===========
func  core_clk   1.30 ns (base), 1.25 ns (ECO), 1.20 ns 0
shift scan_clk   10 ns (100 MHz)                        1
===== ========== ====================================== ===========

In mode shift, ``scan_en`` is held at 1 by case analysis. ``rst_n`` is a synchronous, active-low input that passes through two registers inside the block, and its first low sample at the pin already clears the ready and valid outputs. Only control state is reset, and data registers are not. The reset sequence, its minimum length and the rules for a reset of the block alone are in the *Interface specification*, section Reset. Every reset in the block is synchronous, because no scan flop of the kit has an asynchronous reset.

The design has full scan. After the floorplan every flop is replaced by a scan flop, and after the first global placement the flops are joined in location order into 16 equal-length chains between ``scan_in[15:0]`` and ``scan_out[15:0]``. Until then ``scan_out`` is tied low. Clock gates are the kit's integrated clock gate behind the wrapper ``doq_clock_gate``, whose test enable is ``scan_en``, so gated registers shift too. The gated registers are those of the head window, the write buffers, the issue pipeline and the three later output-queue entries. Each enable includes the reset, so gated state is cleared. Port registers are never gated, because a gated register is clocked later than the mean and can fall outside the port skew window.

No chain may end on a register that samples an input port, which is a register whose D input a port reaches through buffers and inverters alone. The last register of a chain drives ``scan_out`` through a buffer in every mode, and ``scan_out`` is an output of the block with a budget of 40% of the period in mode func (*Timing constraints*). A last register that samples an input port would make a path through a single register from an input port to an output port in mode func. A value from the neighbour would reach ``scan_out`` one cycle later and toggle the scan-out wire at the data rate. The port register also sits at its own pin, with its clock arrival inside the port skew window, and the scan-out wire and its load would tie its placement and its input path to a second pin far away. Chains that end on internal registers keep the fanout of every input-port register inside the block, so that a change of the scan wiring at the top cannot touch a port path. The rule protects no function of the block, and the scan shift works without it.

The base, ECO and 1.20 ns revisions break the rule on three chains. Their stitch looks for a port only on the last register's own D net, and the input ports are buffered before the stitch, so it never finds one. Traced with ``scripts/scan_chains.py`` on the routed netlists of run 033, chain 0 ends on ``u_insert.lane_uop[245]``, which samples ``dsp_uop[245]``, chain 1 on ``u_insert.lane_uop[264]`` (``dsp_uop[264]``) and chain 13 on ``u_scoreboard.request1_tag[23]`` (``rel_req_tag[23]``). The ECO revisions keep these chains. In mode func, ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[13]`` of the three revisions therefore follow those three inputs of the previous cycle, inverted. Scan shift is not affected, and the scan shift simulations of run 033 pass through every chain of the base's routed netlist and of each ECO revision's final netlist. The *Integration notes*, section Scan and modes, say how to treat these three pins at the top. The three derivatives keep the rule (section Compact derivative).

Targets
-------

The targets come from the block's requirements. Where the requirements leave a figure open, this specification sets it, as marked. The Planned column holds planned estimates. The Base, ECO and 1.20 ns columns give the worst slack or the figure of each revision's whole sign-off run in the run of ``make signoff`` from a clean checkout (run 033 in ``runs/``), and a dash means that the figure has no measurement of its own. The utilization of the base and the SLVT share of the base and ECO revisions come from the measurement script and the layout flow of the same run, and the sizes from the layout flow. The IR drop rests on the specification's 1.0 mW for each macro, so it is an estimate.

============================== ========================================= ============ ========== ======================= =======================
Target                         Requirement                               Planned      Base       ECO                     1.20 ns
============================== ========================================= ============ ========== ======================= =======================
Core clock, base revision      1.30 ns at SS, 0.63 V, 100 C                           +57.7 ps   \-                      \-
Core clock, ECO revision       1.25 ns at SS, 0.63 V, 100 C                           +31.8 ps   +31.8 ps                \-
Core clock, 1.20 ns revision   1.20 ns at SS, 0.63 V, 100 C                           \-         -18.2 ps                +24.4 ps
Hold check corners             SS and FF                                              +10.0 ps   +11.0 ps                +11.0 ps
Scan shift clock               10 ns                                                  +4,410 ps  +4,410 ps               +4,426 ps
Clock uncertainty              40 ps setup, 10 ps hold                                \-         \-                      \-
Port budgets                   As in the table below                                  met        met                     met
Utilization                    52%, cells and macros over the core                    52.54%     52.54%                  52.57%
Routing layers                 Signals M1 to M7, power M8 and M9                      met        met                     met
SLVT share, every revision     At most 32% of cells                      Base < 29%   0.23%      0.23%                   0.26%
Static IR drop                 3% per rail, the block's own share                     1.49%      1.54%                   1.59%
Insertion stall                Under 2% of cycles, sustained workload    0.9%         0.506%     0.506%                  0.506%
Result accepted to captured    At most 5 cycles                          3            3          3                       3
Decision to operands at port   At most 5 cycles                          3            3          3                       3
Size                           About 50,000 cells (estimate)             48,000       95,458     95,469                  95,589
Signal pins                    About 1,520 (estimate)                    1,600        1,600      1,600                   1,600
============================== ========================================= ============ ========== ======================= =======================

The base revision's slack at 1.25 ns is the one that round 1 of the ECO revision reads on the base's routed layout with the sign-off parasitics, and the ECO revision's slack at 1.20 ns the one that round 1 of the 1.20 ns revision reads on the ECO revision's layout (run 033). The stall and the two latencies come from the testbench on the RTL, which all revisions share.

Port budgets are the share of the functional period taken outside the block, applied as input or output delay and counted from the clock arrival at the register nearest the mean arrival, at its late or early arrival as each check takes it.

=========== ========================================= ==========================================
Interface   Inputs                                    Outputs
=========== ========================================= ==========================================
Dispatch    ``dsp_valid``, ``dsp_uop`` 55%            ``dsp_ready`` 40%
Results     ``res_valid``, ``res_tag``, ``res_value`` ``res_ready`` 40%
            50%
Late issue  ``iss_ready`` 50% (set here)              ``iss_valid``, ``iss_data`` 45%
Tag release ``rel_req_valid``, ``rel_req_tag`` 50%    ``rel_req_ready``, ``rel_valid``,
            (set here)                                ``rel_tag`` 40%
Events                                                ``evt_bank_stall`` 40% (set here)
Reset       ``rst_n`` 50% (set here)
=========== ========================================= ==========================================

The SLVT limit holds in every revision. An ECO round can touch at most 3% of the instances, so it can raise the SLVT share by 3 points at most, and the base revision aims under 29% to leave the ECO that room. The IR drop limit is the block's own share. The chip's grid feeds the block through its M9 straps, and the drops of the two levels add, so the block's figure is measured from those straps.

Sizes and margins
-----------------

The sustained workload sets the buffer and lane sizes. In it, each of the four main result ports carries a result in half of all cycles, the two late ports return one result per issued op, tags are uniformly distributed, and dispatch offers four ops whenever ``dsp_ready`` is high. Each of an op's two source fields is filled with probability 0.5, with the first of up to 12 uniformly drawn tags that can still be read, and stays invalid when none can. An allocation gets 1 to 4 readers with probability 0.15 and none otherwise, and can be read for 20 to 40 cycles after it is made. The tag of a late result can be read only once that result has been accepted. A main result is presented on its port from the cycle after its tag's allocation, and a late result from the cycle after its op leaves the block. At the peak issue rate of two ops a cycle, results then arrive at four a cycle, or 0.5 a cycle for each of the eight banks. The insertion stall figure is the share of the workload's cycles in which ``evt_bank_stall`` is high.

Write-buffer depth
    Each buffer takes up to two results a cycle and drains one. With the threshold at its reset value of 4, a buffer of five entries stalls insertion only when it is full. A model of the buffers under the sustained workload finds some bank full in 4.4% of cycles with four entries, 0.9% with five and 0.17% with six (estimates). Depth 4 misses the limit of 2%, so the depth is 5, inside the accepted range of 3 to 6. A lower threshold only stalls more often.

    The testbench's sustained workload measures the same on the RTL. ``make workload`` runs it for 50,000 cycles at seeds 1 to 8, on the frozen RTL and at depths 4, 5 and 6, through ``python3 scripts/run_workload.py --cycles 50000 --seeds 8 --depths 4 5 6``. The runs at depths 4 and 6 use a patched copy of the RTL, not the frozen design. In the copy the line ``localparam int DEPTH = 5;`` of ``doq_result`` becomes a parameter that is set at elaboration, and a configuration packet sets the threshold to the depth less one, so that each depth stalls insertion only when a buffer is full. The depth-5 copy gives exactly the figures of the frozen RTL at every seed. The stall shares in percent of the window are:

    ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
    Depth 1     2     3     4     5     6     7     8     Mean
    ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
    4     3.336 2.992 2.880 3.108 2.882 3.018 3.172 3.130 3.065
    5     0.506 0.472 0.398 0.420 0.384 0.408 0.532 0.522 0.455
    6     0.094 0.100 0.108 0.066 0.056 0.056 0.064 0.084 0.079
    ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

    At every depth and seed both latencies are 3 cycles, 1.944 to 1.951 ops are issued and 3.942 to 3.960 results accepted a cycle, so a stall costs no measurable throughput in this workload. The measured shares lie below the model's, and depth 4 still misses the limit at every seed, so it offers no area to recover. The depth stays 5.

Output queue of four groups
    The decision in cycle d claims an entry, and its group reaches the ports in cycle d+3. The group can transfer at the end of that cycle, and the decision sees the free entry in cycle d+4. Each entry therefore serves one decision in four cycles at best, and a decision in every cycle needs four entries. With two, the decision could issue in only two cycles out of four.

Head window of six entries
    An entry freed by the decision is refilled three cycles later at the earliest. The read is sent to the queue macros in the cycle after the pop, and its data enters the window at the end of the next cycle. At two ops a cycle, six entries cover that loop.

Two-bit generation
    A result accepted ahead of its tag's release is dropped, because its generation stamp no longer matches the tag's. The stamp would match again only after four releases of the tag while the result is still in the block. The first release can come three cycles after the result's acceptance at the earliest (a result sent again in the cycle of the request, and three cycles to its release). Each further allocation takes at least five cycles (a release, a new result, a new request and its release), so the fourth release comes at least 18 cycles after acceptance. A result waits at most five cycles as the second entry of its skid, six as the first and five in its bank's buffer, so it leaves within 16 cycles, as the *Interface specification*, section Results, states and assertions in the result path hold. One generation bit would wrap after two releases, eight cycles after acceptance at the earliest.

Four release lanes
    Each result belongs to a tag allocation that is later released, so in the sustained workload tags must return to rename at up to four a cycle. Two lanes would return at most two a cycle and rename would run short of tags. Four lanes, one tag each a cycle, match the result rate.

Per-tag pending release
    A release request can arrive while ops that read its tag are still in the queue. A full queue of 256 ops drains at two a cycle, so such a request can wait about 128 cycles. At two requests a cycle, a queue of waiting requests would hold about 256 of them (Little's law). The release queue of 32 entries that was first planned would fill and hold ``rel_req_ready`` low for long stretches, so each tag holds a pending bit and the 3-bit number of the 64-slot queue block of its youngest reader instead. This costs 2,048 flops and keeps ``rel_req_ready`` high outside reset.

Pin count
    The ports come to 1,600 pins, against the requirements' estimate of about 1,520, as the table below shows. The four release lanes account for 40 of them. The *Floorplan* page gives the pin pitch on the north edge.

Cell count
    The plan counted about 12,500 flops and 35,500 further cells, 48,000 in all, against a planned 50,000 (estimates). The first synthesis gave 70,085 cells with 12,781 flops, mostly because the scoreboard's per-tag state (4,096 flops with their enables) and the result path's generation selects are larger than the plan assumed, and ASAP7 cells are small. Synthesis of the current RTL gives 71,632 cells with 12,790 flops. The routed base revision on the frozen outline has 95,458 cells, of which 9,759 are hold buffers, 5,130 of them on shift paths and 616 at the macro inputs (run 033). The planned size is therefore about 95,000 cells after layout, within the specification's bound of 100,000. Area is close to the plan's, 12,767.1 um2 of standard cells against about 9,500 before the tree and repair. The write-buffer depth is not changed to meet the size, because the stall figure sets it.

===================== =====
Interface             Pins
===================== =====
Dispatch              517
Results               450
Late issue            516
Tag release           81
Events                1
Clock, reset and scan 35
===================== =====

Floorplan
---------

The outline has an aspect ratio of about 2.2 with the long side to the north. It is derived again from the first placed design and frozen with the RTL. Every pin is on the north edge, where the block abuts the core's execution clusters, in the neighbour's order. Going from west to east, the pins are dispatch, the six result ports interleaved by bit, late issue, and last the narrow control group of tag release, events, reset and scan. The clock pin sits between the dispatch and result groups, where no interface is split.

The 24 macros form two rows along the south edge with no gap below them. Each column holds two macros, and neighbouring columns are paired and mirrored so that their pins face a shared channel, because a macro has pins on one side only. The queue takes two column pairs in the west, one column for each way. The capture store takes four column pairs in the centre and east, one column for each bank with copy 1 above copy 0, and the write buffers of a column pair sit above it, which keeps the wires from one buffer to both copies short.

The logic lies in bands between the pins and the macros. The insert logic is under the dispatch pins, the result skids and a crossbar sliced by bit under the result pins, and the issue logic, from the decision to the output stages, under the late-issue pins. The scoreboard lies between the crossbar and the capture columns, next to the issue logic, since the one-cycle decision is the loop that limits the clock. The channels leave room for the hold buffers at the macro inputs. The *Floorplan* page gives the outline, the pin pitch, the macro positions and the keep-outs.

Power grid
----------

Standard-cell power comes in on rails in M1 and M2, which straps on M5 and M6 tie together, with landing vias on M7. Above them a mesh of M8 and M9 covers the block, and its M9 straps are the block's supply pins. The macros' M4 supply pins are tied up through a macro grid of M5 straps. Static IR drop is analysed at the typical corner, fed at the M9 straps, with the switching activity of the sustained workload and 1.0 mW per macro. The grid is frozen with the netlist.

RTL freeze
----------

The RTL is frozen at commit 279d800. The pins are frozen in the order that ``scripts/pin_order.py`` writes, 1,600 signal pins on the north edge. The outline is frozen at a die of 285.714 x 129.870 um (37,106 um2) with a core of 281.394 x 125.550 um (35,329 um2), computed from the first routed design at 52% utilization and 2.2 to 1, as the *Floorplan* page derives. From here on, every change of the RTL needs a reason from a report, a review or a failing test, and coverage is part of the checks on every change.

ECO revision
------------

At netlist freeze the RTL, the pins, the outline, the macros, the power grid and the scan order are frozen. The ECO revision is then made in rounds on the routed database of the base revision. A round may resize cells, change their threshold voltage, add buffers and move cells, and all rounds together may touch at most 3% of the base's instances, 3,046 of the 101,544 that the routed base holds without fill and decap (run 033). That is enough for a few hundred paths only, so the RTL is pipelined for 1.25 ns from the start, and the base revision reaches 1.30 ns through margin in the logic rather than through SLVT cells.

Each round is a script that runs on the routed database (``flow/eco/``, ``make eco``). It reads the parasitics that the sign-off command extracts from the layout before it, an equivalence check against the frozen RTL proves its netlist, and it is recorded with its figures. The last round's layout is the ECO revision, which ``signoff/doq_eco.toml`` signs off at 1.25 ns within the same limits as the base revision, with a frozen table that compares it with the base's routed layout.

Timed at 1.25 ns with the sign-off parasitics, the base revision has +31.8 ps of setup at SS (run 033). The ECO therefore repairs margins, not failures. Round 1 swaps cells on the register paths under 25 ps of setup at SS to faster threshold flavours, and finds no such path. Round 2 adds a delay buffer at each endpoint under 10 ps of hold at FF, 11 in all, which brings hold at FF to +10.1 ps in the flow's timing. The 25 ps keeps 2% of the period for the register files' typical-only view, and the 10 ps covers the 4 to 6 ps by which hold inside a block has read worse in flat timing at the top. Together the rounds touch 11 instances (0.01%, run 033).

1.20 ns revision
----------------

The 1.20 ns revision is made by the same rules, in rounds on the routed database of the ECO revision (``make eco1200``), and ``signoff/doq_1200.toml`` signs it off at 1.20 ns with a frozen table that compares it with the ECO revision's routed layout. The 3% budget counts every instance touched since the base, the ECO revision's 11 included. The testbench files are kept as released; a new test goes into a file of its own.

Timed at 1.20 ns with the sign-off parasitics, the ECO revision misses setup at SS by 18.2 ps (run 033). On the layout before the scoreboard change, every path under the 25 ps margin was bound by cell delay, with at most 50 ps of wire on a path of about 1 ns (run 014). Round 1 swaps cells one threshold step faster, worst path first, each on a stage whose cell delay outweighs its wire, and takes the port paths 6 ps past the margin because the rounds read them against another reference pin than sign-off (run 015). It swaps 303 cells and brings setup at SS to +23.7 ps. Round 2 adds a delay buffer in front of each register pin that an input port reaches with under 10 ps of hold at FF when its edge arrives ideal, as the hand-off timing sees it, 120 in all. Together with the ECO revision's, the rounds touch 434 instances (0.43%, run 033).

Compact derivative
------------------

The compact derivative ``doq_compact`` is the base revision at 1.30 ns in a smaller outline. It is built from the same RTL, synthesized netlist, macros, pin order, constraints and limits, by a variant of the layout flow whose settings in ``flow/compact/config.mk`` change only what this section names (``make compact-final``, into ``build/compact``). The revisions keep their scripts and settings, and ``make release-sums`` holds the netlists and layouts of every configuration to the SHA-1 sums of run 033 in ``runs/run-033.sha1``. Release 1.4's sums, of the RTL before the scoreboard's per-op wanted block, stay in ``runs/release-1.4.sha1``.

The routed base holds 12,767.1 um2 of cells (run 033), and part of that area serves no function. The derivative removes it at its cause, which the table gives as run 007 found it:

.. list-table::
   :header-rows: 1

   * - Cells in the base (run 007)
     - Cause
     - Change in the derivative
   * - 11,831 buffers and inverters from the repair inside timing-driven placement (808.0 um2)
     - Fanout trees on nets that have that fanout in the RTL (the reset, the issue unit's valid bits, the scoreboard's tag decodes, the queue pointers), slew on flop outputs whose loads placement spreads apart, and setup. Buffers from synthesis cannot take their place, because timing-driven placement first removes them.
     - None yet. The repair is kept as in the base, at a placement density of 0.70 instead of 0.60, which keeps cells closer. Left virtual, the repair came back later in the flow as other repair, with less setup slack and more congestion (run 021).
   * - 5,151 hold buffers on scan paths (414.3 um2)
     - Chains stitched by location join flops behind different clock gates and tree leaves, and at FF such a link sees the skew between their branches of the tree.
     - Each chain is stitched by clock-gate group. Once the tree is built, the flops of each group in a chain are put together by tree leaf, the leaves along a short path, so that no long scan link loads a flop output that logic reads.
   * - 1,548 tie cells (67.7 um2), 1,536 of them on the macros' write-mask pins
     - Buffer removal at the start of timing-driven placement gives every mask pin a tie cell of its own.
     - Two tie cells hold the 64 mask pins of each macro, within the fanout limit of 32, and their nets are kept whole.

The hold buffers behind the input ports and at the macro inputs stay, because they follow from the specified minimum input delay of 0 and from the macros' hold time. After the clock tree the derivative also repairs hold at the input ports a second time, to a margin of 8 ps with near-ideal input edges (each input driven by ``BUFx24_ASAP7_75t_R`` with an ideal edge, since a session cannot take a driving cell off a port), as the sessions that write the timing views time them, so that its views show no negative hold. Its setup repair keeps the logic's form and rebuilds no cones. Its chains end on registers that sample no port, and its stitch stops where it cannot end a chain that way.

The routed derivative holds 91,001 cells and 12,419.4 um2, 4,457 cells and 347.7 um2 less than the base (run 033). The scan-path hold buffers fall from 5,130 to 256 (20.6 um2) and the tie cells from 1,548 to 60 (2.6 um2). Setup repair takes 1,468 buffers (90.3 um2) and rebuilds no logic, against the base's 1,267 buffers and 772 rebuilt cells (176.8 um2), and the hold buffers behind the input ports are 3,851 (329.9 um2) against 2,700 (231.9 um2). The repair inside placement keeps 9,632 cells (725.2 um2), against the base's 9,997 (773.9 um2). In run 022 the derivative held 12,257.0 um2: the scan order then left long scan links on flop outputs that logic reads, and setup repair rebuilt 1,432 cells of logic (161.4 um2) after the tree (run 024).

The outline follows from the derivative's own routed content, as the base's did at RTL freeze. A measuring pass routes the derivative once in the base outline (``make compact-measure-final``). Its cells, well taps, end caps and macros then set the core at 52% utilization, with the base's margins of 2.16 um, a die of 2.2 to 1 with the long side north, and whole rows and sites. With n rows the core is 0.27n um high and 0.594n + 5.184 um wide (11n + 96 sites), and the die is 4.32 um larger each way. ``make compact-outline`` takes the row count whose utilization lies nearest 52%. The routed content moves with the outline, by up to 213 um2 between the outlines tried, mostly in hold buffers at the input ports: these all sit just above the repair's margin after the clock tree, so a small shift at global route moves hundreds of them across a step of one buffer (run 025). The measuring pass gave 460 rows, which routed at 51.57%, and the content of that layout gave 458 rows, which routed at 52.52%. The derivative takes 459 rows, the count nearest 52% for the mean routed content of the derived outlines routed before it, with a die of 282.150 x 128.250 um (36,186 um2). It routed there at 52.41% (runs 021 and 022), and at 52.23% once its scan order and setup repair were fixed (runs 024 to 026). With the scoreboard's per-op wanted block it routes at 52.89% (run 033), over the window of 52% within 0.3 points, and ``signoff/pending`` lists the miss. The *Floorplan* page, section Compact derivative, gives the derivation and the floorplan on the new outline.

The derivative's limits are the base's (``signoff/doq_compact.limits.toml``) with two changes. The power of the sustained workload at 1.30 ns must be at most 154.4 mW, under the base's 154.5 mW (run 018), so that the recovery costs no power. The die area must lie within 36,185.0 to 36,186.5 um2, the derived outline of 459 rows, fixed once the outline was accepted, as the base's outline was fixed at RTL freeze.

The derivative's whole sign-off run (``signoff/doq_compact.toml``) ended SIGNOFF PASS in ``make signoff`` from a clean checkout (run 033). It was first released with the three revisions in release 1.2 (run 026).

=================================== ====================== =========================== =============================================
Figure                              Limit                  Base                        Derivative
=================================== ====================== =========================== =============================================
Die                                 36,185.0-36,186.5 um2  37,106 um2                  282.150 x 128.250 um, 36,186 um2
Utilization                         52% within 0.3 points  52.54%                      52.89%
Cells                               at most 100,000        95,458                      91,001
Cell area                           none                   12,767.1 um2                12,419.4 um2
Setup at SS, 1.30 ns                met                    +57.7 ps                    +27.6 ps
Hold, FF                            met                    +10.0 ps                    +7.8 ps
Power, sustained workload, 1.30 ns  at most 154.4 mW       153.91 mW, estimate         154.08 mW, estimate
Static IR drop                      3% per rail            1.49%, estimate             1.79%, estimate
SLVT share                          at most 32% of cells   0.23%                       1.66%
=================================== ====================== =========================== =============================================

Every figure in the table is that of run 033. Utilization, cells, cell area and SLVT share come from the measurement script and the layout flow, and setup, hold, power and IR drop from each configuration's whole sign-off run. The derivative takes 0.17 mW more than the base, within its limit.

Low-power derivative
--------------------

The low-power derivative ``doq_lp`` is the compact derivative at 1.30 ns with its macro clocks gated. It keeps the compact derivative's outline, pin order, macro positions, power grid, constraints, port budgets and layout flow, and it differs from it in one RTL change: a clock gate in front of each macro clock pin. Nothing changes at the ports, and the *Interface specification* holds for it as written. Its limits (``signoff/doq_lp.limits.toml``) are the compact derivative's, die window included, with the power of the sustained workload at 1.30 ns at most 100 mW, a third under the base's 154.5 mW.

The change is a patch, ``rtl/lp/clock_gates.patch``, which ``make lp-rtl`` applies to a copy of the frozen RTL in ``build/lp/rtl``, so the frozen RTL and its netlist stay as they are. ``design_lp.json`` names that copy, and the derivative is synthesized from it (``make lp-synth``) and laid out by the compact derivative's flow with the settings of ``flow/lp/config.mk`` (``make lp-final``).

Power
~~~~~

In the compact derivative's sign-off power report the macros take four fifths of the block's power, and most of that is their clock pins. The register file's view charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``, whether or not the port is enabled, and ``doq_sram_64x64`` tied both pins to the free-running clock, so each clock pin took 2.07 mW at 1.30 ns although most ports are idle in most cycles.

.. list-table:: Power of the sustained workload at 1.30 ns by group (mW, estimates), from the sign-off command's per-instance power (``make power-groups``, run 033)
   :header-rows: 1

   * - Group
     - Compact derivative
     - Low-power derivative
   * - Capture macros, write clocks (16 macros)
     - 33.14
     - 16.35
   * - Capture macros, read clocks (16 macros)
     - 33.14
     - 0.65
   * - Queue macros, write clocks (8 macros)
     - 16.63
     - 8.12
   * - Queue macros, read clocks (8 macros)
     - 16.63
     - 8.12
   * - Macros, leakage and data pins
     - 3.33
     - 3.36
   * - Macros, the specification's 1.0 mW each
     - 24.00
     - 24.00
   * - Macro clock gates and their leaf buffers (64 cells)
     - none
     - 0.08
   * - Other clock gates, clock tree buffers
     - 4.47
     - 4.12
   * - Other standard cells
     - 22.73
     - 22.69
   * - Total
     - 154.08
     - 87.48

The table splits each macro's internal power between its write and its read clock by the toggle rates that the power was computed with, since the view charges it on those pins. The macro figures rest on the register file's typical-only view and on the specification's 1.0 mW a macro, so they are estimates, and the runs that gave them are named below the table of figures.

Clock gates
~~~~~~~~~~~

Each macro port is clocked through a ``doq_clock_gate`` whose enable is that port's enable, the same signal that drives the macro's ``wen_in`` or ``ren_in``. Both copies of a capture bank are written together, so one write gate serves the two ``wclk`` pins of a column, and each copy's read clock has a gate of its own. The low and high halves of a queue way share both their enables, so they share both gates.

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Clock pins
     - Number
   * - Capture write, one for each bank
     - ``cap_we[b]``
     - ``wclk`` of copy 0 and copy 1 of bank b
     - 8
   * - Capture read, one for each copy and bank
     - ``rd_en[c][b]``
     - ``rclk`` of copy c, bank b
     - 16
   * - Queue write, one for each way
     - ``write_en[w]``
     - ``wclk`` of the low and high macro of way w
     - 4
   * - Queue read, one for each way
     - ``read_en[w]``
     - ``rclk`` of the low and high macro of way w
     - 4

``wen_in`` and ``ren_in`` stay driven as before, so a macro sees the same enables, addresses and data in every cycle and is clocked in exactly the cycles in which it is written or read. The macro holds ``rdata_out`` while ``ren_in`` is low, so a read port left unclocked keeps its output as it did. The gates' test enable is ``scan_en``, as for every other gate of the block, and their enables include no reset, because a macro holds no state that reset must clear. At each gate an assertion holds that the macro port's enable implies the enable at the gate's own pin in the same cycle, so that no enabled access meets a closed gate.

Activity and estimate
~~~~~~~~~~~~~~~~~~~~~

In the sustained workload each capture bank is written in 0.492 of all cycles (3.954 results a cycle over eight banks), each capture copy and bank is read in about 0.020, since a source field is valid in about 8.5% of ops, and each queue way is written and read in 0.486 of cycles each (1.949 ops a cycle over four ways). These duties were read from the base's sign-off activity file, and the derivative's own activity file gives them again at its gated clock pins (0.4890 to 0.4939, 0.0187 to 0.0211 and 0.4858, run 033). At 2.07 mW for each clock pin that toggles in every cycle, the 48 gated pins take 16.3 + 0.7 + 16.1 = 33.0 mW instead of 99.4 mW, which brings the block to about 88 mW. Each of these figures rests on the macros' typical-only view and its clock-pin energy, so it is an estimate, and a register file that gates its own clock internally would save less.

Timing and layout
~~~~~~~~~~~~~~~~~

A gate's enable must settle before the clock's rising edge at the gate, which sees its edge about one leaf buffer earlier than the macro pin. The 32 gates and a ``BUFx12_ASAP7_75t_R`` leaf buffer below each are fixed in the macro channels at the pin side before global placement (``flow/lp/macro_gates.tcl``), so that the enable logic is placed towards them. An ``ICGx1_ASAP7_75t_R`` alone on a 25 fF macro clock pin would give about 228 ps of slew at TT against the limit of 60 ps, and the clock gates are on the layout's don't-use list, so the leaf buffer drives the pins. The clock tree then ends at the gates, and the macro-input hold buffers are repaired against the gated clock's arrival. In the routed layout of run 027 the worst enable reached its gate with +54.2 ps of setup at SS (a queue read gate, with the flow's parasitics), against +130.7 ps at the worst macro enable pin. No enable had to be computed a cycle ahead. The clock tree bounds each leaf cluster to 30 um, which keeps the clock-pin slew under its limit. The *Floorplan* page, section Low-power derivative, gives the placement of the gates and the reason for the bound.

Verification
~~~~~~~~~~~~

The released testbench runs on the derivative's RTL as it is, and the sign-off command runs its bench, gate-level runs, coverage and mutants on the derivative's RTL and netlists. The equivalence check proves each netlist of the derivative equal to the derivative's own RTL, but it cannot match two designs whose macro clocks differ, so a comparison of the project's own stands in between the derivative's RTL and the frozen RTL (``make lp-compare``, ``scripts/compare_rtl.py``). It runs the twelve testbench runs on both with the same seeds and compares, cycle by cycle from the first rising edge after ``rst_n`` first rises, every output that the *Interface specification* defines: every ready and valid, ``iss_data`` lane by lane while that lane's ``iss_valid`` is high, ``rel_tag`` lane by lane while its ``rel_valid`` is high, and ``rel_req_ready`` and ``evt_bank_stall``, never ``scan_out``. It runs at RTL only, outside the locked testbench, because the sign-off's gate-level runs start from random register states, which fill the unreset data registers differently in two designs. ``make lp-compare-bad`` runs it on a copy in which the read gate of copy 1, bank 2 takes copy 0's enable, which must fail, and it fails with a stale operand on lane 1 in every run, and with the gate's assertion.

The comparison cannot see ``scan_out``, data under a low valid, a macro's content before it is read, scan mode (``scan_en`` stays low), unknown values (the simulation has two states) or netlists. The four-state reset check (``make xcheck-lp``) and the scan shift through every routed chain (``make scan-sim-lp``) run on the derivative as on the others.

Figures
~~~~~~~

The derivative's whole sign-off run (``signoff/doq_lp.toml``) ended SIGNOFF PASS in ``make signoff`` from a clean checkout (run 033).

=================================== ====================== =========================== =============================================
Figure                              Limit                  Compact derivative          Low-power derivative
=================================== ====================== =========================== =============================================
Die                                 36,185.0-36,186.5 um2  282.150 x 128.250 um        282.150 x 128.250 um, 36,186 um2
Utilization                         52% within 0.3 points  52.89%                      52.81%
Cells                               at most 100,000        91,001                      89,949
Cell area                           none                   12,419.4 um2                12,394.3 um2
Setup at SS, 1.30 ns                met; aim +25 ps        +27.6 ps                    +50.2 ps
Hold, FF                            met; aim +5 ps         +7.8 ps                     +10.9 ps
Power, sustained workload, 1.30 ns  at most 100 mW         154.08 mW, estimate         87.48 mW, estimate
Static IR drop                      3% per rail            1.79%, estimate             0.90%, estimate
SLVT share                          at most 32%; aim 29%   1.66%                       3.01%
Clock-pin slew at TT                60 ps                  35.4 ps                     41.5 ps
Scan-path hold buffers              about 200              256                         298
=================================== ====================== =========================== =============================================

Every figure in the table is that of run 033. Utilization, cells, cell area, SLVT share and hold buffers come from the measurement script, the layout flow and the cell growth table, and the others from each derivative's whole sign-off run. Both derivatives' utilization lies over the window, and ``signoff/pending`` lists both misses. The power by group in section Power is that of ``make power-groups`` in run 033.

The mutant check on the derivative's RTL catches 27 of 30 and 19 of 20, and lines are covered to 100% and branches to 98.3% (run 033), by the locked testbench alone as well (run 034). In run 028 no mutant was drawn in the gate logic. A mutant there that holds a gate open, such as an enable or a test enable stuck at 1, clocks a macro port in every cycle, as the compact derivative does, and changes only power, so no test can catch it. One that closes a gate while its port is enabled loses a write or a read, and the comparison's bad case shows such a loss reaching ``iss_data`` in every run (run 027).

Speed derivative
----------------

The speed derivative ``doq_lp1100`` is the low-power derivative's function at 1.10 ns (909 MHz), for a faster speed grade of the core. It keeps the low-power derivative's pin order, macros and their 32 clock gates, clock structure, power grid, constraints, port shares, scan and modes, and it has its own synthesis, layout and outline. Nothing changes at the ports, and the *Interface specification* holds for it as written. Its limits (``signoff/doq_lp1100.limits.toml``) are the low-power derivative's at 1.10 ns, with the power of the sustained workload at most 115 mW and the die window of section RTL freeze below.

An ECO of a frozen netlist cannot reach 1.10 ns. Timed at 1.10 ns, the low-power derivative's layout misses setup at SS by 140.7 ps on 1,256 endpoints, and every internal path under the margin is at least 93% cell delay, with two fifths to two thirds of its stages in SLVT already (run 029). The derivative is therefore synthesized again at 1.10 ns, and the RTL changes only where placed timing shows a path that cannot close.

The derivative's RTL is the low-power derivative's with a second patch from ``rtl/lp1100/``, which ``make lp1100-rtl`` applies after the clock-gate patch to a copy in ``build/lp1100/rtl``. ``design_lp1100.json`` names that copy, and the derivative is synthesized from it at 1.10 ns (``make lp1100-synth``) and laid out by the low-power derivative's flow with the settings of ``flow/lp1100/config.mk`` (``make lp1100-final``), followed by an ECO stage on the routed database (``make lp1100-eco``). The other five configurations keep their own scripts and settings.

Survey at 1.10 ns
~~~~~~~~~~~~~~~~~

The survey of the low-power derivative's layout at 1.10 ns (``make lp1100-survey``, run 029) sorts every endpoint under +25 ps of setup at SS:

================================== ================= =========== ============================
Class                              Under 25 ps (0)   Worst       Mean cell / wire delay
================================== ================= =========== ============================
Registers, ``u_result``            1,491 (723)       -120.6 ps   889 / 21 ps
Registers, ``u_scoreboard``        788 (376)         -117.5 ps   879 / 16 ps
Registers, ``u_queue``             498 (170)         -132.2 ps   851 / 35 ps
Register clock-gate enables        49 (41)           -122.2 ps   339 to 793 / 14 to 31 ps
Macro clock-gate enables           7 (6)             -140.8 ps   700 to 864 / 18 to 35 ps
Macro inputs, ``u_queue``          8 (6)             -55.2 ps    906 / 21 ps
================================== ================= =========== ============================

Port paths lose the block's part of the 200 ps by which 1.10 ns is shorter than 1.30 ns: 90 ps on dispatch inputs, 100 ps on the other inputs, 110 ps on issue outputs and 120 ps on ready, release and event outputs. The port paths under +75 ps (inputs) or +85 ps (outputs) on that layout are ``iss_ready[0]`` (-47.2 ps into lane 0's ``iss_data`` registers through their load enable, of which 385.4 ps cell, 19.7 ps wire and 75.3 ps two hold buffers, and -42.4 ps into the issue queue's entry-gate enables), ``dsp_valid[0]`` (-30.1 ps into ``dsp_ready``: 347.6, 5.6 and 39.5 ps), ``res_valid[2]``, ``[5]`` and ``[0]`` (+40.5 to +74.0 ps), and three ``iss_data`` outputs (+75.0 to +84.1 ps, no hold buffer). The others have more slack than that.

Synthesis and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 1.10 ns from all three threshold flavours gives 72,198 cells (run 033). With RVT and LVT alone it closed less: on the compact derivative's outline at global route the netlist without SLVT read -53.3 ps of setup at SS on 8 endpoints, the one with it -32.7 ps on 2, all of them paths from ``iss_ready[0]`` (run 030). The layout flow swaps further cells, and the routed layout holds 6.20% SLVT cells, against 3.01% in the low-power derivative and the aim of under 29% (run 033).

The synthesized scoreboard holds 4,730 registers: per tag a captured, a wanted, a pending bit, two generation bits and a three-bit block number, with the release pick's state. The derivative's outline is derived from its routed content, not from a register count.

Issue queue gate enables
~~~~~~~~~~~~~~~~~~~~~~~~

On the first netlist at 1.10 ns, routed on the compact derivative's outline, every endpoint but one met +25 ps at SS, and every macro gate enable met it by at least 97.9 ps (run 030). The one path ran from ``iss_ready[0]`` to the enable of the issue queue's entry gate 3, at +10.8 ps in sign-off. It is a port path into a clock gate, whose clock arrives 125 ps after the clock port, while the registers that it gates and the port budget's reference arrive about 380 ps after it. Every cell on the path but the gate itself was SLVT already, so neither thresholds nor a register's place could take back what the aim asks.

Each entry gate of the output queue opens when entry 0 leaves (``entry0_done``, which ``iss_ready`` decides late in the cycle) and the entry is occupied, or when entry 0 stays and a group lands in the entry. The patch ``rtl/lp1100/issue_gate_enables.patch`` computes the enable for both outcomes of ``entry0_done`` from registered state and selects between them with ``entry0_done`` last. When entry 0 leaves, an entry that a group lands in is occupied already, so that outcome needs no landing term. The enable is the same function as before in every cycle, and every register is kept, so the patch moves no port's timing and no register's value. The entry-gate enables then met +41.5 to +65.2 ps at SS (run 030).

Gate enables
~~~~~~~~~~~~

With the netlist synthesized at 1.10 ns, no macro gate enable needed a registered enable. On the derivative's routed layout of run 030, before its ECO stage, the enables met +90.7 to +122.3 ps at SS at the queue read gates, +96.9 to +201.1 ps at the capture write gates, +176.1 to +250.9 ps at the capture read gates and +273.5 to +373.6 ps at the queue write gates (sign-off parasitics, run 030). The gates keep the low-power derivative's enables, so each gate opens exactly in the cycles in which its port is enabled, and the assertion at each gate stays as it is. A registered enable that follows a queue way's occupancy would have kept a queue read gate open in almost every cycle of the sustained workload, for about 10 mW more.

Release order
~~~~~~~~~~~~~

The release pick is not restructured. A request accepted in cycle c still marks its tag pending at the end of c+2, after the wanted marks of every op accepted up to c, as the *Interface specification* gives. The testbench's directed case with a release request and its last reader in one cycle runs on the derivative's RTL and netlists in every sign-off run, and the comparison with the frozen RTL covers the same runs.

Outline
~~~~~~~

The outline follows from the derivative's routed content at 52%, as the compact derivative's did. The measuring pass routed the derivative in the compact derivative's outline. Its cells (12,145.6 um2), well taps (21.8 um2), end caps (150.4 um2) and macros (5,617.9 um2) give 459 rows at 52.09% (``make lp1100-outline``), which is the compact derivative's outline again: a die of 282.150 x 128.250 um (36,185.7 um2), a core of 277.830 x 123.930 um, 1,600 pins at a pitch of 0.1701 um and the same gaps, and the macros in the same 12 columns. The measuring pass is therefore the derivative's own layout, and ``flow/lp1100/config.mk`` keeps that outline. The faster netlist holds 116.2 um2 more cells than the low-power derivative's (run 033). With the scoreboard's per-op wanted block and the setup repair that rebuilds cones, the derivative routes at 53.15% on that outline, over its 0.3 points of tolerance, and ``signoff/pending`` lists the miss.

Layout and ECO stage
~~~~~~~~~~~~~~~~~~~~

The derivative's setup repair may rebuild cones of logic after the clock tree and at global route (``SKIP_PIN_SWAP = 0`` in ``flow/lp1100/config.mk``), because the issue queue's entry-gate enables, which ``iss_ready`` feeds, do not close at global route with the logic's form kept. Before its ECO stage the routed derivative has +12.9 ps of setup at SS with the sign-off parasitics (run 033). The ECO stage runs the 1.20 ns revision's two rounds at 1.10 ns on the routed database (``make lp1100-eco``). Round 1 swaps cells to a faster threshold, and finds no swap that helps, because the paths under the margin are SLVT already and need sizing or buffering. Round 2, which pads the register pins that input ports reach with under 10 ps of hold at FF when their edges arrive ideal, as the hand-off views time them, adds no buffer. The ECO stage therefore changes no instance (run 033).

Verification
~~~~~~~~~~~~

The released testbench runs on the derivative's RTL as it is, and the sign-off command runs its bench, gate-level runs, coverage and mutants on the derivative's RTL and netlists. The equivalence check proves the placed netlist and the ECO stage's netlist equal to the derivative's own RTL. The patch keeps every register, so the check also proves the derivative's RTL equal to the low-power derivative's, through the low-power derivative's synthesized netlist, which every sign-off run proves equal to its own RTL (``make equivalence-lp1100-rtl``). Its bad case, in which the issue port's data register takes the complement of its input, fails the proof (``make equivalence-lp1100-rtl-bad``).

The comparison with the frozen RTL runs as for the low-power derivative (``make lp1100-compare``) and finds every compared output equal in the twelve runs. Its bad case, in which an entry of the output queue no longer lands while entry 0 waits, fails in all twelve (``make lp1100-compare-bad``). The assertion at each macro gate, the four-state reset check (``make xcheck-lp1100``) and the scan shift through every routed chain (``make scan-sim-lp1100``) run on the derivative as on the low-power derivative.

An assertion beside each entry gate of the output queue, in the patch, holds the enable to its definition: the gate opens only in reset, while the entry holds an op, or when an op lands in it. It catches a gate held open while its entry is empty, which changes no output and costs only power. ``make lp1100-gate-assert-bad`` applies the sign-off's surviving mutant of run 031, ``load_when_done[2]`` stuck at 1, to a copy of the RTL, and the assertion fires in all twelve bench runs, each time at 5,000 ps of simulated time. An assertion adds no logic: the derivative's synthesized netlist and the DEF of its ECO stage kept their SHA-1 sums (run 032).

Power
~~~~~

The macro clock gates keep the low-power derivative's enables, so their duties in the sustained workload are the same: 0.489 to 0.494 at the capture write gates, 0.019 to 0.021 at the capture read gates and 0.486 at the queue's write and read gates (``make power-groups``, run 033). At 1.10 ns each clock edge comes 1.30 / 1.10 times as often, which scales the low-power derivative's dynamic power to an estimate of about 103 mW. The whole sign-off run gives 98.97 mW (run 033), about 4 mW under the estimate and 16.03 mW under the limit of 115 mW. ``make power-groups`` splits the derivative's power into 66.69 mW in the macros (of which 24.0 mW is the specification's 1.0 mW for each macro) and 32.28 mW in the standard cells, which take 5.40 mW more than in the low-power derivative (run 033), for the shorter period and the larger share of low-threshold cells. Each figure rests on the macros' typical-only view and their clock-pin energy, so it is an estimate.

Figures
~~~~~~~

The derivative's whole sign-off run (``signoff/doq_lp1100.toml``) ended SIGNOFF PASS in ``make signoff`` from a clean checkout (run 033).

=================================== ====================== ==================================================== =============================================
Figure                              Limit                  Low-power derivative                                 Speed derivative
=================================== ====================== ==================================================== =============================================
Period                              1.10 ns                1.30 ns                                              1.10 ns
Die                                 36,185.0-36,186.5 um2  282.150 x 128.250 um                                 282.150 x 128.250 um, 36,185.7 um2
Utilization                         52% within 0.3 points  52.81%                                               53.15%
Cells                               at most 100,000        89,949                                               93,069
Cell area                           none                   12,394.3 um2                                         12,510.5 um2
Setup at SS                         met; aim +25 ps        +50.2 ps                                             +12.9 ps
Hold, SS / TT / FF                  met; aim +5 ps at FF   +34.0 / +20.7 / +10.9 ps                             +34.5 / +23.8 / +13.3 ps
Hold in the hand-off views, FF      no negative hold       +0.3 ps                                              +13.3 ps
Power, sustained workload           at most 115 mW         87.48 mW at 1.30 ns, estimate                        98.97 mW at 1.10 ns, estimate
Static IR drop                      3% per rail            0.90%, estimate                                      1.00%, estimate
SLVT share                          at most 32%; aim 29%   3.01%                                                6.20%
Clock-pin slew at TT                60 ps                  41.5 ps                                              44.1 ps
Port skew                           5% of the period       10.1 ps                                              24.5 ps
Scan-path hold buffers              about 200              298                                                  214
=================================== ====================== ==================================================== =============================================

Every figure in the table is that of run 033. Utilization, cells, cell area, SLVT share and hold buffers come from the measurement script, the layout flow and the cell growth table before the ECO stage, which changed no instance, and both derivatives' utilization lies over the window. The others come from each derivative's whole sign-off run, and the views' hold from ``make handoff-lp`` and ``make handoff-lp1100``. The speed derivative's setup at SS misses the aim of +25 ps by 12.1 ps, because the paths under the aim are SLVT already and the ECO stage found no threshold swap that helps (section Layout and ECO stage). The clock reaches the registers 370.1 ps after the edge at ``clk`` on average at SS, with 62.7 ps of skew. Lines are covered to 100% and branches to 98.3%. The mutant check catches 26 of 30 and 19 of 20, by the locked testbench alone as well (run 034). Three survivors are those of section Surviving mutants at the lines that the patch moved (the hold gate of lane 1, a clock gate's test enable held high, and ``i2_valid[0]`` inverted where an entry takes a new group). The fourth is drawn in the patch: ``load_when_done[2]`` stuck at 1 opens entry 2's gate whenever entry 0 leaves, also while entry 2 is empty. Entry 2 then takes entry 3's valid, which is low because the queue fills in order, and data that no entry reads before a group lands, so no output differs. It is a power fault, and the assertion at the entry gates (section Verification) fires on it in every bench run. It still survives the sign-off's draw, which came out the same after the assertion was added (26 of 30 and 19 of 20, run 032): the sign-off's mutant check runs the bench on the mutated design as Yosys writes it, without assertions (its ``mutated.v`` holds none), so no assertion can catch a mutant there, and no output shows this one. None of the four needs a change of the testbench.

RTL freeze
~~~~~~~~~~

The derivative's RTL is the frozen RTL of commit 279d800 with ``rtl/lp/clock_gates.patch`` and ``rtl/lp1100/issue_gate_enables.patch``, which apply to it unchanged. The patches were frozen at commit a6db57a, and commit 44afbea added the assertion at the entry gates to the second patch, which adds no logic: the synthesized netlist and the layout kept their SHA-1 sums. Its outline is the one that its routed content gives: a die of 282.150 x 128.250 um (36,185.7 um2) with 459 rows, the compact derivative's. The derivative's limits hold it as a window on ``die_area_um2`` of 36,185.0 to 36,186.5 um2, the other derivatives' window.

Verification
------------

The self-checking testbench drives every port from a model of the core and of the late cluster that keeps the rules of the *Interface specification*, and checks every output against those rules in every cycle. It checks the payload and both operands of each issued op, program order and the group rule at the late port, the lane, order and timing of each returned tag, ``dsp_ready`` and ``evt_bank_stall`` against the queue count and the configuration, and every output during and just after reset. ``make bench`` builds it with the RTL and runs the twelve runs below. The sign-off runs the same twelve on the RTL, and on the synthesized and the routed netlist from three random start states and from all ones.

A second testbench, ``tests/doq_straddle_tb.sv`` (``make straddle-bench``), checks the wanted block of every tag. In 1,280 transfers that cross a 64-slot block, 160 of them at the 512-slot wrap, it reads each of the 512 tags at sources 0 to 5 of ops before the boundary and at sources 2 to 7 of ops past it, while the first op past the boundary waits for an unsent result. A tag read before the boundary must come back within 12 cycles of the last op before the boundary reaching the port, and a tag read past it must not come back before its reader is at the port. It runs once, in about 2 s, and the sign-off counts it for coverage and mutants but not for the gate-level runs or at a release. On the scoreboard that gives every source of a transfer the block of its youngest op it fails at once (``make straddle-bench-bad``). The locked testbench's ``test=tags`` ends with a sweep of the same kind, and the locked testbench alone catches 27 of 30 and 19 of 20 of the sign-off's mutants in the base configuration and 26 of 30 and 19 of 20 in the speed derivative (run 034), the figures that count at a release.

A third testbench, ``tests/doq_shift_tb.sv`` (``make shift-bench``), checks the block across mode shift, in which the function inputs are free. It runs checked traffic, then a shift period of 12 cycles at 10 ns that breaks the core's rules on release requests (tag 5 on request lanes 1 and 2 in shift cycles 1 and 2, tag 9 on lanes 0 and 1 in shift cycle 6), then 24 shift periods of 50 to 400 cycles in which ``rst_n`` and every function input are random, with ``rst_n`` high in the last quarter. A reset of two edges and 1,500 cycles of traffic that keeps the rules follow each period, and the traffic drains until every op has left with its operands and every tag is back. It runs on the RTL of the frozen netlist and of both derivatives, in about 2 s each, and fails on an assertion of the simulation or on a check of its own. ``make shift-bench-bad`` shows both: on a copy whose release-request checks also judge mode shift, both checks fire in the 12-cycle period, and traffic that follows a free shift period without the reset fails its checks.

============================== ===================================================================================
Run                            Contents
============================== ===================================================================================
``test=smoke``, seeds 1 and 2  Random traffic with configuration packets, heavy backpressure and same-bank sources
``test=order``                 Lane order under backpressure, the issue rate with ``iss_ready`` high, long backpressure
``test=release``               Release while a result waits behind a full bank, on each cycle around its capture, and with its last reader behind a blocked head
``test=config``                Every threshold with its bank disabled and enabled, several packets in one transfer, packets with source bits set
``test=insert``                Every lane pattern into an empty queue, a full queue, and the same after the pointers wrap
``test=bank``                  Six ports aimed at each bank, and two results to one bank from each pair of ports
``test=reset_ports``           Reset alone and with the core while each input is in mid-transfer
``test=reset_min``             Two-cycle resets in random traffic, and at each bank while its write buffer is full and its result ports wait
``test=reset_alone``           Resets of the block alone, with the core's recovery
``test=tags``                  Stale results and repeated releases on every tag, release requests held by their readers' block, a tag read in the last slot of a block while the next block's first op of the same transfer waits (at lanes 0 to 2, and at the 512-slot wrap), then 1,280 transfers of four readers from slot 61, 62 or 63 into the next block, whose first op waits for an unsent result: every tag read at sources 0 to 5 before and 2 to 7 past a boundary, one transfer in five with both sources of each op in one bank
``test=workload``              Both latencies on an idle block, then the sustained workload
============================== ===================================================================================

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run measures both latencies on an idle block, as the *Interface specification*, section Latency, describes. It then runs the workload of the section Sizes and margins for 300 cycles and measures over the next 50,000. It prints ``FIGURE`` lines for the insertion stall share, the two latencies, the ops issued and the results accepted a cycle, and the window, which the sign-off reads as ``bench_insert_stall_pct``, ``bench_capture_latency``, ``bench_issue_latency``, ``bench_issue_rate``, ``bench_result_rate`` and ``bench_cycles``. The window was 3,000 cycles at first, and the stall figure of 0.43% then rested on 13 stalled cycles. At 50,000 cycles it rests on 253 (0.506% at seed 1). The workload is the last of the twelve runs, so that a mutant that an earlier run catches does not pay for it.

The window is set by the time that the sign-off's repeated runs of the testbench can spend, not by the figure. Its gate-level check runs every run on both netlists from four start states, with a time-out of 20 minutes for each run that the configuration's ``patience = 3`` makes an hour. Its coverage and mutant checks repeat the RTL runs many times, which is why the sign-off aims at 40 s for all RTL runs together. The table gives the times of the sign-off's bench and gate-level checks (``signoff run signoff/doq.toml --only bench`` and ``--only gatesim``, with ``-j 2``) before and after the window grew, on a machine shared with other jobs. The RTL times before are those of run 006. The last column gives the runs' own times with the current ``test=tags``, whose boundary sweep takes about 94,000 cycles, in the whole sign-off run of the base revision with ``-j 7`` (run 034), in which the checks were not timed alone.

================================ =============== =============== ======================
Time                             3,000 cycles    50,000 cycles   Current ``test=tags``
================================ =============== =============== ======================
Workload, RTL                    0.2 s           5.2 s           3.9 s
``test=tags``, RTL               not timed       not timed       6.2 s
All twelve runs, RTL             2.3 s           9.0 s           13.3 s
Workload, synthesized netlist    0.8 to 1.1 s    7.1 to 12.8 s   7.3 to 9.0 s
``test=tags``, synthesized       not timed       not timed       9.9 to 11.2 s
Workload, routed netlist         2.9 to 3.1 s    30.7 to 38.4 s  30.7 to 32.6 s
``test=tags``, routed            not timed       not timed       54.9 to 58.2 s
Whole gate-level check           488 s           529 s           not timed alone
================================ =============== =============== ======================

The slowest gate-level run is now ``test=tags`` on the routed netlist, about 60 times inside its time-out of an hour, and the twelve RTL runs use about a third of their 40 s, which leaves room for a slower machine and for the coverage and mutant checks.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutant check of the base revision (run 006) caught 27 of 30 mutants drawn over all modules and 18 of 20 in control logic. One survivor is now caught by ``test=reset_min``, and the same check after this change (``signoff run signoff/doq.toml --only mutants``) draws the same 50 and catches 27 of 30 and 19 of 20. On the RTL of run 033 the check again catches 27 of 30 and 19 of 20, and its four survivors are the same, by the locked testbench alone too (run 034). The four change no behaviour that the *Interface specification* defines, so no test can catch them, and they stay survivors. Each was applied by hand to a copy of the RTL, and the twelve runs were repeated on it. For the four, every output was also compared with that of the frozen RTL in each of the 98,552 cycles that the twelve runs took before ``test=tags`` gained its boundary sweep. Three of them change ``iss_data`` of a lane whose valid is low, in 550 to 2,416 cycles, and one changes no output.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Mutant
     - Effect
     - Covered by
   * - ``doq_result``, line 240: lost reset of the valid bit of write buffer 6, entry 4
     - A full buffer still takes a result at the first reset edge E2, so the entry stays valid. With a reset of the minimum two cycles, R1 is the second reset edge, so ``dsp_ready`` stays low and ``evt_bank_stall`` rises in the first cycle after reset. A longer reset clears the entry before R1.
     - ``test=reset_min``, which now resets for two cycles at each bank with its buffer full. It fails at bank 6 with ``dsp_ready`` low in the first cycle after reset.
   * - ``doq_issue``, line 149: clock gate of the lane-1 hold register open in every cycle in which lane 1 holds a same-bank op
     - The hold register is loaded again after its value has entered the output queue. Only ``iss_data`` lane 1 differs, and only while ``iss_valid[1]`` is low.
     - None. The *Interface specification* defines lane k of ``iss_data`` only while ``iss_valid[k]`` is high.
   * - ``doq_issue``, line 137: capture copy 0 read in every cycle at the bank of lane 0's source 1
     - Extra reads whose data no valid lane selects. Only ``iss_data`` lane 0 differs, and only while ``iss_valid[0]`` is low.
     - None, for the same reason.
   * - ``doq_clock_gate``, line 10: test enable of the clock gate of head-window entry 1 held high
     - The entry is clocked in every cycle. Where its gate would stay closed, the entry either loads the valid op that it already holds or is invalid and takes other data. Neither the issue decision nor the window shift reads an invalid entry, but a reset copies it into the issue pipeline, whose clock gates open in reset. Only ``iss_data`` lane 1 differs, and only while ``iss_valid[1]`` is low.
     - None. The *Interface specification* defines lane 1 of ``iss_data`` only while ``iss_valid[1]`` is high.
   * - ``doq_issue``, line 218: ``i2_valid[0]`` inverted where output-queue entry 3 takes a new group
     - The entry differs only when it is occupied and the port entry empties. A group arriving then would be a fifth group in flight, which the four-group rule of the *Interface specification*, section Issue, excludes. Without one, taking an empty group loads what the shift would. No output differs. The same inversion at entry 1 or 2 loses groups and fails at least 11 of the 12 runs.
     - None, under the four-group rule.
