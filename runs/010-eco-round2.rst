ECO round 2: hold margin by delay buffers
=========================================

Round 2 starts from the routed database of round 1 and the parasitics that the sign-off command extracts from it (``make eco-round2``, edits in ``flow/eco/round2_hold.tcl``). It is the last round, so its layout is the ECO revision (``make eco`` copies it to ``build/eco/final``).

Before
------

After round 1 every hold check passes, but six endpoints lie under the 10 ps that the round repairs to at the fast corner, and the worst of them is the base's +3.6 ps. That is less than the 4 to 6 ps by which hold inside a block has been seen to read worse in flat timing at the top than in the block alone (the sign-off command's notes on closing, section asap7 at 20,000 cells and more), so the integrator could lose it.

.. code-block:: text

   eco: before hold at fast, port paths: worst 14.7 ps, 0 endpoints under 10 ps
   eco: before hold at fast, macro paths: worst 9.5 ps, 2 endpoints under 10 ps
   eco: before hold at fast, scan paths: worst 3.6 ps, 4 endpoints under 10 ps
   eco: before hold at fast, register paths: worst 11.8 ps, 0 endpoints under 10 ps

Four of the six are scan links, in which a flop's QN drives the next flop's SI over a short wire with no cell between. In the worst of them the launch and capture flops sit behind different clock gates, and the capture clock arrives 27 ps after the launch clock, against 39 ps of clock-to-output and wire, so the clock skew rather than a cell or wire delay sets the margin. The other two are write-data pins of the register file ``u_capture.u_copy1_bank3``, whose typical-only view asks 50 ps of hold, derated by 10%.

Fix
---

``eco_pad_hold`` puts one BUFx2 in front of each endpoint under the margin, at the endpoint's pin, and repeats while one stays under it. All other cells are held in place while the new buffers are legalized, the wires of the nets that changed are routed again by an incremental global and detailed route, and the rows are filled again. Each of the six paths has more than 100 ps of setup slack at SS, so a buffer there costs no setup margin that matters.

.. code-block:: text

   eco: hold buffer eco_hold31940 before u_result.g_bank[3].g_entry[1].data_q[2]$_DFF_P_/SI, slack was 3.6 ps
   eco: hold buffer eco_hold31941 before u_issue.g_entry[1].data[78]$_DFF_P_/SI, slack was 4.4 ps
   eco: hold buffer eco_hold31942 before u_issue.iss_data[144]$_DFFE_PP_/SI, slack was 8.1 ps
   eco: hold buffer eco_hold31943 before u_capture.u_copy1_bank3.u_regfile/wdata_in[38], slack was 9.5 ps
   eco: hold buffer eco_hold31944 before u_capture.u_copy1_bank3.u_regfile/wdata_in[61], slack was 9.6 ps
   eco: hold buffer eco_hold31945 before u_issue.g_entry[3].data[127]$_DFF_P_/SI, slack was 9.7 ps
   eco: 6 hold buffers added
   [WARNING DPL-9537] On the routed layout 2 cell(s) moved over 12 rows, eco_hold31943 by 18.8 um, since no place was free nearer.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 6 added, 0 removed, 0 re-mastered, 0 moved, listed in build/eco/round2/changes.txt

The two buffers of the register-file pins found no free site near the macro's west edge, which the base's own hold buffers fill, and were legalized 18.8 um and about 12 um away. The longer wire adds hold delay and costs setup only on paths with over 100 ps to spare. The detailed route took four iterations to clear 17 violations around the new wires, and ended with none.

A first attempt of this round used the layout tool's own hold repair with a 10 ps margin. It found the same six endpoints but padded every narrow one as well, and added 1,028 buffers and resized 1,340 cells, a third of the instance budget of 3% for a margin that six buffers reach. It was discarded in favour of padding only the endpoints under the margin.

After
-----

The whole sign-off run of the ECO configuration judged the round's layout (run 011). It failed only on the power workload's period, which the configuration then fixed, and every timing, layout and frozen check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - After round 1
     - After round 2 (run 011)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +26.1 / +197.3 / +282.8
     - +26.1 / +197.2 / +283.2
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +22.6 / +19.0 / +10.1
   * - TNS, setup and hold (ps)
     - 0, 0
     - 0, 0
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9
   * - Clock latency, skew, port skew (ps)
     - 340, 45, 33
     - 340, 45, 33
   * - Instances touched, share of the base's 102,813 (``make eco-share``)
     - 10, 0.01%
     - 16, 0.02% (6 added, 10 re-mastered)
   * - SLVT share (measurement script)
     - 1.97%
     - 1.97%
   * - Router violations, judged DRC markers
     - not routed again
     - 0, 0 (76 of 377 windows)
   * - Nets routed again (sign-off figure)
     - 0
     - 27

Hold at FF rose from +3.6 to +10.1 ps. The thinnest endpoint is now the input path from ``scan_in[13]`` to the first flop of its chain (``u_result.slot_value[505]``), which the round's own timing read at +14.7 ps and therefore did not pad. The sign-off command counts input delays from a register near the mean arrival at its worse edge, while the round reads them as the constraints give them in the layout tool, and the two differ by a few ps on port paths. The next are the two register-file pins that the round padded, at +10.5 ps. Setup lost nothing. The clock tree and its slew are the base's, as the frozen check confirms.

``make equivalence-eco-round2`` proved the round's netlist equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0).
