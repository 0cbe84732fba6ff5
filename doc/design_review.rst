Design review
=============

This table keeps the faults that were found in the plan by working concrete cases through it, each with its severity, the fix now in the design, and the testbench run or flow run that covers it. Runs named ``test=...`` are runs of the testbench (``make bench``). Rows R13 to R15 come from a second reading of the plan, R16 and R17 from the first draft of the microarchitecture, R18 to R20 from a review of the base revision's verification, R21 from the same review of its layout, R22 to R24 from the review of release 1.0, R25 from the first round of the 1.20 ns revision, R26 to R31 from the reviews of release 1.1 and of the compact derivative's plan, R32 to R35 from the review of the compact derivative before its release, R36 to R39 from the review of the low-power derivative's plan and of release 1.2, R40 to R43 and S1 to S4 from the work and the plan of the speed derivative, F1 to F3 from the review of the speed derivative before release 1.4, R44 from the boundary rounds that the testbench's run ``test=tags`` gained after release 1.4, and R45 from a simulation of mode shift with free function inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Op A issues alone to lane 0, then B and C issue to lanes 0 and 1. With ``iss_ready`` low for one cycle, A and C leave together and B a cycle later. A lane whose sources share a bank (tags 0x013 and 0x02B) is passed the same way.
     - High
     - One output queue of issue groups. Lane 1 is presented only with lane 0 of its group, and the next group waits until every lane of the current one has transferred. The late cluster takes lane 0 no later than lane 1.
     - ``test=order``
   * - R2
     - With two output entries per lane, decisions fall in cycles 0, 1, 4 and 5, one op a cycle. Without credits, ``iss_ready`` falling sends three ops into two entries.
     - High
     - Four groups in the output queue, counted as credits from the decision.
     - ``test=order`` (100 ops in 50 cycles), ``test=workload`` (1.95 ops a cycle)
   * - R3
     - A result waits behind a full bank, its tag is released and reallocated, and the old result is then captured under the new generation.
     - High
     - The generation is taken in the cycle after acceptance and kept with the result. A stale result is dropped with neither write nor capture. A release wins over a capture on one edge.
     - ``test=release``
   * - R4
     - Write buffers of depth 4 stall insertion in about 4% of cycles at the workload's 0.5 results a bank a cycle.
     - High
     - Depth 5, threshold 4 at reset.
     - ``test=workload`` (``FIGURE insert_stall_pct``), ``model/doq_model.py --stall``
   * - R5
     - A per-tag last-consumer array with eight write ports took the first plan to about 77,000 cells.
     - High
     - Only ``captured``, ``wanted``, ``gen``, ``pending`` and a three-bit block number are kept per tag. The first synthesis counts 70,085 cells, so the planned size is corrected.
     - ``make synth`` (cells per unit), runs table
   * - R6
     - ``rst_n`` sampled low at E0 reaches the second reset stage at E2, so ``dsp_ready`` is still high in the cycle that E2 ends.
     - High
     - Ready and valid port registers are cleared by ``rst_n`` as sampled at the pin. The interface specification counts reset cycles from the pin.
     - ``test=reset_ports``, ``test=reset_min``
   * - R7
     - A reset of the block alone clears ``captured`` for a tag that the core holds as produced, so its reader never issues and the queue fills.
     - Medium
     - A reset alone is legal only with the core's reset or a flush, under the rules of the interface specification.
     - ``test=reset_alone``
   * - R8
     - Port registers behind clock gates are clocked later than the mean arrival and miss the port skew window.
     - Medium
     - Port registers are never gated.
     - Sign-off ``clocks`` check of the routed block
   * - R9
     - A per-bank disable that stops a bank's drain leaves that bank's result ports without ready.
     - Medium
     - A disabled buffer only leaves the insertion stall. It always drains, and its full state still drops ready.
     - ``test=config``
   * - R10
     - With the queue nearly empty, the head window reads a slot in the cycle of its write and gets the old row.
     - Medium
     - The window reads a slot no earlier than the cycle after its write.
     - ``test=insert`` (every lane pattern into an empty queue)
   * - R11
     - With fixed priority, ports 0 and 1 aimed at one bank keep port 5 waiting without bound.
     - Low
     - Round-robin priority per bank.
     - ``test=bank``
   * - R12
     - A clock pin at the middle of the north edge lands inside the bit-interleaved result group.
     - Low
     - The clock pin sits between the dispatch and result groups.
     - ``make check-floorplan`` (pin order)
   * - R13
     - The workload makes up to four results a cycle, and each needs a release, but the plan had two release lanes. The free tags run out after 256 cycles and the stall figure is then measured at half the load.
     - High
     - Four release-request lanes and four release lanes (1,600 pins). The workload reuses a tag only after its release.
     - ``test=workload`` (3.94 to 3.96 results a cycle sustained)
   * - R14
     - Each release request waits about 128 cycles for the ops ahead of it, so a 32-entry release queue passes a quarter of a release a cycle, fills, and blocks every release.
     - High
     - A pending bit per tag and the 64-slot block of its latest reader. A pending tag is released once no op of that block is left unread, so no request waits in a queue and ``rel_req_ready`` never falls outside reset.
     - ``test=release``, ``test=workload``
   * - R15
     - After a legal reset of the block alone, a live register's tag is no longer captured and its reader waits forever, and a result held at a port over the reset is captured after its tag is reused.
     - High
     - The core withdraws results and requests that it presents during reset, releases again every tag not returned, and resends each live value before dispatching a reader.
     - ``test=reset_alone``
   * - R16
     - A result in the second skid entry reads the generation only when it reaches the head, after its tag has been released, and is captured under the new generation.
     - High
     - Each skid entry reads the generation in the cycle after it is written.
     - ``test=release``
   * - R17
     - A crossbar that counts only the free entries at the start of the cycle never fills the fifth entry, so depth 5 acts as 4 and threshold 4 never stalls.
     - Medium
     - The crossbar counts the buffer's own drain in the same cycle.
     - ``test=config`` (threshold 4), ``test=workload``
   * - R18
     - The sustained workload ran for 3,000 cycles, so its insertion stall figure of 0.43% rested on 13 stalled cycles of one seed.
     - Medium
     - The workload window is 50,000 cycles, as long as the sign-off's repeated runs of the testbench allow with margin. The *Deferred-operation queue* specification, section Verification, gives the run times at RTL and gate level.
     - ``test=workload`` (``FIGURE insert_stall_pct``, ``FIGURE cycles``), sign-off ``gatesim`` check
   * - R19
     - The choice of depth 5 over depth 4 rested on a model of the buffers alone, and no run of the RTL measured the stall share at another depth or over several seeds.
     - Medium
     - The workload runs at seeds 1 to 8 on the frozen RTL and on patched copies built to depths 4, 5 and 6. Depth 4 stalls insertion in 2.88 to 3.34% of cycles, over the limit at every seed, so the depth stays 5.
     - ``make workload``
   * - R20
     - Five mutants survived the sign-off's mutant check of the base revision, among them a lost reset on a write-buffer entry, which shows when a reset of the minimum length meets a full buffer.
     - Medium
     - ``test=reset_min`` resets for two cycles while each bank's buffer is full and its result ports wait, and catches the lost reset. The other four change only ``iss_data`` of an invalid lane or nothing at the ports, as the *Deferred-operation queue* specification, section Verification, shows.
     - ``test=reset_min``, sign-off ``mutants`` check
   * - R21
     - In run 007 synthesis gave 70,061 cells and the routed base 96,727, 38% more than synthesis and more than the 8 to 24% that comparable ASAP7 layouts grew by, with no account of where the cells came from. The 3% instance share of the ECO and any later area recovery could not be budgeted.
     - Low
     - The growth is counted by class from every stage's database. In run 033 repair during timing-driven placement adds 9,997 cells and hold repair 9,759 (5,130 on scan paths, 2,700 behind input ports, 616 at macro inputs), against 841 in the clock tree, from 71,608 synthesized cells to 95,458 (+33.3%). The ECO's share counts 101,544 base instances, fill and decap left out.
     - ``make growth`` (runs 007 and 033), ``make eco-share`` (run 033)
   * - R22
     - The hand-off SDC files counted port budgets from the midpoint of the port registers' early and late clock arrival, while sign-off counts them from one register near the mean at its late or early arrival, so port paths timed with them showed 4 to 26 ps more slack at SS than in sign-off. A budget handed to integration was kinder than the one signed off.
     - Medium
     - Each corner's SDC files are written in a session of their own that reads the project's constraints with their drivers and one corner, as sign-off does, and carry the late or early arrival of the same reference pin as each check takes it, rounded against the block. Output paths lose sign-off's common-path credit, which no plain delay carries.
     - ``make handoff-compare`` for each revision (run 019), ``make handoff-compare-bad``
   * - R23
     - With ideal input edges, as the sessions that write the timing views time them, hold at FF read -0.9 ps on ``scan_in[13]`` and +0.8 to +1.9 ps on ``res_value`` port registers, so the views of release 1.0 showed a negative hold.
     - Low
     - The 1.20 ns revision's hold round reads the constraints without drivers and pads the register pins that input ports reach under 10 ps (14 pins in run 016, 120 buffers in run 033). The hand-off now takes the sign-off parasitics, and its views of the 1.20 ns revision read at least +11.0 ps of hold at FF (run 033). The base and ECO revisions keep a note in the *Integration notes*, where the base's views read +1.9 ps at FF in run 033.
     - ``make eco1200-round2`` (run 016), ``make handoff-hold-1200`` (runs 019 and 033)
   * - R24
     - In run 018 the clock-pin slew at TT was 54.9 ps of the 60 ps limit and the port registers sat 33 ps from the mean arrival, so an ECO edit on a clock net or beside a port register could have broken either limit without a round seeing it.
     - Low
     - The 1.20 ns rounds swap no register, clock gate or clock-tree cell and touch no clock net, and their records give both figures before and after from the sign-off command's clock checks.
     - sign-off ``clocks`` check on round 1's layout (run 015, the command of ``make eco1200-clocks``) and in the whole run (run 018)
   * - R25
     - The rounds time the block with the slow and the fast corner loaded, and the sign-off helper of the constraints then picks another reference pin for the port budgets than sign-off, which loads one corner at a time. A port path that round 1 brought to +25.3 ps read +20.0 ps in sign-off.
     - Low
     - Round 1 of the 1.20 ns revision takes the port paths 6 ps past the margin, the largest gap measured between the picks with a picosecond to spare; every round is judged by sign-off's own timing of its layout.
     - ``make eco1200-round1`` (run 015)
   * - R26
     - A die bound set for the compact derivative before its outline is derived is met only at its edge and does not hold the 52%. With the base's routed content (12,613.0 um2 of cells, 176.8 um2 of taps and end caps, 5,617.9 um2 of macros), 460 rows and a die of 36,338 um2 hold it at 52% only after at least 426 um2 is recovered. At 425 um2 the derivation takes 461 rows and a die of 36,491 um2, which fails a bound of 36,350 um2. With 400 um2 more recovered, 455 rows (35,579 um2) give 52%, yet a die of 36,338 um2 at 50.8% would still pass the bound.
     - Medium
     - The outline is derived from routed content at 52% (``make compact-outline``), first from the measuring pass and then from the routed derived outlines, because the content moves with the outline. The derivative takes 459 rows, a die of 36,186 um2, and its limits now hold that outline as a window of 36,185.0 to 36,186.5 um2 on ``die_area_um2``.
     - The derivation's record (runs 021 and 022); the sign-off command's goals check on the window (run 026)
   * - R27
     - The scan stitch swapped the last two flops of a chain only where the last flop's D net carried a port. The 1,004 input buffers are in place before the stitch, so no register's D net carries a port and the rule never fired. Chains 0, 1 and 13 of the released revisions end on registers that sample ``dsp_uop[329]``, ``dsp_uop[469]`` and ``rel_req_tag[8]``, and the *Floorplan* page said that no chain does.
     - Medium
     - The derivative's stitch traces D back through buffers and inverters to a port, ends each chain on the last register of its last group that samples none, and stops with an error otherwise. The scan trace reports such a chain and fails on it with ``--port-ends fail``. The released chains stay, and the *Deferred-operation queue* specification, the *Floorplan* page and the *Integration notes* say what they do.
     - ``make scan-end-bad`` (CI), ``make scan-sim-compact`` on the derivative's routed netlist
   * - R28
     - The *Floorplan* page and the *Integration notes* gave a pin pitch of 0.1672 um and gaps of 22.55 um between macro pairs, figures of the trial outline. On the frozen die the pitch is 277.714 / 1,611 = 0.1724 um and the gaps are 24.202 um (pair 1 at x = 53.082 um, not 51.408 um), so pins placed at 0.1672 um from the first one would end 8.4 um west of the block's last pin.
     - Low
     - Pitch, pin positions, macro columns and gaps are read from each revision's placed or routed DEF and compared with the table behind both documents (``doc/outline_figures.txt``).
     - ``make outline-figures``, ``make outline-figures-bad`` (CI)
   * - R29
     - The placed-utilization check holds a placed design between 47% and 54%. The base placed 48.95% of its core (run 004). The measuring pass places the derivative in that core without the placement repair's buffers and most of the tie cells, so recovering more than about 620 um2 of the 808 um2 of placement repair drops it under 47%.
     - Low
     - The measuring pass has a band of its own, 40 to 54% (``make compact-measure-*``), and stays out of CI. CI places the derivative on its own outline and holds it to the base's band.
     - The measuring pass's record (run 021)
   * - R30
     - The *Timing constraints* page still said that the hand-off SDC adds the mean clock arrival of each corner to the budgets, while the files carry the late or early arrival of sign-off's reference pin, and its table of budgets had no column for 1.20 ns.
     - Low
     - The *Timing constraints* page gives the reference pin's late and early arrival as each check takes it, and the budgets at 1.20 ns.
     - Run 019, whose reference pins and arrivals the page gives
   * - R31
     - With ``FLOW_HOME`` unset, ``make signoff`` stopped at synthesis without saying why.
     - Low
     - ``make`` checks ``FLOW_HOME``, its ASAP7 platform and every command of the flow before any recipe runs, and stops with a message that names what is missing.
     - ``make needs-bad`` (CI)
   * - R32
     - In the compact derivative the setup repair after the clock tree rebuilt 1,175 cones of logic (1,432 cells, 161.4 um2, against the base's 88 cells). The scan reorder put each run's tree leaves in the order of their flops' mean position in the stitch, and where the stitch passed a leaf out and back the chain jumped across the group: 49,495 um of scan links, 296 links of 30 um or more on nets that logic also reads. All 59 register paths that failed setup before the repair launched from a flop whose ``QN`` drove 19.8 to 34.5 fF. With short links the repair still rebuilt 959 cones for 2 endpoints 1.7 ps short of the slack that it keeps in hand.
     - Medium
     - The reorder orders the leaves of a run along a short path between them, preferring leaves of one parent (30,245 um, 51 long links), and the derivative's setup repair keeps the logic's form (``SKIP_PIN_SWAP = 1``). In run 026 that gave no rebuilt cell, 12,193.1 um2 of cells, 52.23% routed and 213 scan-path hold buffers, against 152 in run 022.
     - Run 024 (paths before the repair, scan links, layouts A to C, growth table before and after); the whole sign-off run of run 026
   * - R33
     - The derivative's second hold repair of the input ports after the tree read the constraints again without ``set_driving_cell`` to time the ports with ideal edges, as the hand-off views do. A second read leaves the first read's driving cell in place, so that repair timed the ports with their drivers and changed nothing, and without it the views read -0.4 ps of hold at FF on run 024's layout C. The ports' hold buffers also move with each layout (869, 713, 91 and 92 added at global route in four layouts), because the ports all sit just above the margin after the tree and the repair pads ends that meet it narrowly.
     - Low
     - The second repair drives every input with ``BUFx24_ASAP7_75t_R`` and an ideal edge, which read each port within 1.4 to 4.1 ps of a driverless session, to 8 ps: the views read +2.3 ps at FF with the flow's parasitics, for 33.7 um2, and +4.6 ps in the hand-off with sign-off's (run 026). Repairing the ports to the views' need alone gave 4,185 port hold buffers instead of 2,893 and is not used. The count still moves with the layout. In run 026 the derivative's utilization was inside its band, and in run 033 it is 52.89%, over the band, as ``signoff/pending`` lists.
     - Run 025 (layouts D to G); ``make handoff-hold-compact`` in runs 026 and 033 (+7.8 ps at FF in run 033)
   * - R34
     - ``flow/compact/tie_merge.tcl`` and ``scripts/derive_outline.py`` opened with a paragraph where the project's files open with a title alone, and ``scripts/repair_classes.py`` repeated about ten lines of the DEF net reader of ``scripts/cell_growth.py``.
     - Low
     - Both files open with a title; the reason for the merged nets' ``dont_touch`` stands beside that step, and the outline rule is left to the *Floorplan* page. Both scripts read DEF nets with one function, ``read_net_line`` in ``scripts/cell_growth.py``.
     - The repair classes, the growth table and the derived outline came out byte for byte as before the change; ``make repair-classes-bad`` and ``make growth-bad`` (CI)
   * - R35
     - ``make release-sums`` held the synthesized netlist and the three released routed DEFs to release 1.1's sums, and nothing held the compact derivative's routed DEF, so a changed derivative would pass ``make signoff`` unnoticed.
     - Low
     - ``runs/release-1.2.sha1`` keeps release 1.1's four sums and adds the derivative's routed DEF, and ``make release-sums`` compares all five.
     - ``make release-sums`` as a step of ``make signoff`` (run 026, 5 files equal the record), ``make release-sums-bad`` (CI)
   * - R36
     - The plan compared the low-power derivative with the frozen design cycle by cycle in the sign-off's gate-level runs. Those runs start from three random register states and from all ones: ``scan_out[2]`` of the compact derivative's routed netlist follows a scoreboard register while the frozen RTL ties it low, and while the issue port is empty ``iss_data`` loads from unreset registers and macro outputs, which the random starts fill differently in two designs. The released testbench is locked, and one that reaches inside the design fails the sign-off's design check, so the plan's comparison could not be built.
     - High
     - The comparison is the project's own check at RTL only, outside the testbench (``scripts/compare_rtl.py``, ``make lp-compare``). It runs the twelve testbench runs on the frozen and on the derivative's RTL with the same seeds, and compares from the first edge after reset every ready and valid, ``iss_data`` and ``rel_tag`` lane by lane under their valids, and the other outputs, never ``scan_out``. An assertion at each gate holds that the macro port's enable implies the enable at the gate's own pin. A first version asserted the enable against a copy of itself, which could not fail, and was changed before release.
     - ``make lp-compare`` (12 runs, 98,516 cycles, all equal), ``make lp-compare-bad`` (CI: a read gate on another copy's enable fails all 12 runs, with a stale operand on lane 1 and the gate's assertion), the assertions in every RTL run of the sign-off's bench on ``doq_lp`` (run 028)
   * - R37
     - The plan took one source an op and 0.12 reads a bank for the capture read clocks. In the base's sign-off activity file ``ren_in`` of the 16 capture macros is high in 0.019 to 0.022 of cycles, because a source field is valid in about 8.5% of ops, so the 48 gated pins take 33.0 mW and not 36.4 mW, and the block about 88 mW.
     - Low
     - The estimate takes its duties from the activity file: 0.492 for capture write, 0.020 for capture read and 0.486 for the queue.
     - The power by macro group of the compact and the low-power derivative (``make power-groups``, run 028)
   * - R38
     - Run 026's clean checkout did not lie beside the lock, so the lock check of each sign-off run read N/A in the release run.
     - Low
     - Release 1.3's ``make signoff`` ran in a clean checkout beside the lock, so each configuration's lock check compared the project with the lock.
     - Run 028 (lock check passed in all five sign-off runs)
   * - R39
     - ``flow/compact/port_hold.tcl`` opened with ten lines of explanation before its first step, and one line of ``flow/compact/scan_reorder.tcl`` read the penalty between parents, its default and its conversion to database units in a single expression.
     - Low
     - The script opens with its title and keeps one sentence at the step that needs it, and the reason for the near-ideal input edges is in the *Floorplan* page, section Hold at the input ports. The penalty is read, defaulted and converted in plain steps.
     - The compact derivative's routed DEF kept release 1.2's SHA-1 sum after the change (``make release-sums``, run 028)
   * - R40
     - The README had grown to 21,000 characters, with every make target and the detail of each open item.
     - Low
     - The README keeps the design, its picture, the targets table, a short list of what is closed and open and the main commands. Every make target is in the flow guide (``doc/flow.rst``), and the detail of each open item stands in its run record or the *Integration notes*, where the README points.
     - ``doc/flow.rst``; the README's pointers
   * - R41
     - ``signoff/doq_lp.toml``, ``flow/lp/config.mk`` and ``flow/compact/config.mk`` opened with a paragraph on what the file is.
     - Low
     - Each opens with its title alone, and a sentence stands at a step only where a reader would not expect it. The reasons for the compact derivative's placement density and setup repair moved to the *Floorplan* page, section Placement density and setup repair.
     - The files; the comment lines feed no setting
   * - R42
     - The floorplan check of the low-power derivative read the base's settings after the compact derivative's, so it computed the placed utilization against the base's core of 35,329 um2 instead of 34,431 um2 (48.40% instead of 49.66%, both inside the band of 47 to 54%).
     - Low
     - The derivatives list their settings files from the base to their own (``PNR_CONFIG_BASE``), so that a later file overrides an earlier one as the check reads them.
     - ``make lp-check-floorplan`` (49.66%) and ``make lp1100-check-floorplan`` (49.83%), run 030; the low-power derivative's layout rebuilt with the new order and kept release 1.3's SHA-1 sum
   * - R43
     - The first proof of the speed derivative's RTL against the low-power derivative's passed the low-power derivative's synthesis folder to the proof, so make synthesized the RTL under test into that netlist's place, and the proof compared that RTL with its own netlist. It read EQUIVALENT, and so did bad cases that it must fail.
     - High
     - The proof points its synthesis folder away from the netlist that stands for the low-power derivative's RTL, so that netlist is never built again under it. The low-power derivative's netlist was synthesized again and kept its release sum.
     - ``make equivalence-lp1100-rtl`` (EQUIVALENT) and ``make equivalence-lp1100-rtl-bad`` (CI: an inverted ``iss_data`` register fails), run 030
   * - S1
     - A fallback enable for a macro clock gate that follows the queue way's occupancy would be open in almost every cycle of the sustained workload and take about 10 mW, most of the margin between the 103 mW scaled estimate and the 115 mW limit, and the capture write gates were expected to miss at 1.10 ns as well.
     - High
     - Every macro gate keeps the low-power derivative's enable. Synthesized at 1.10 ns, the derivative's enables met +90.7 ps or more at SS before its ECO stage in run 030, so no registered enable was needed. The only gate enables that missed the aim were the issue queue's register gates, which take ``iss_ready``, and the patch selects their enable by ``entry0_done`` last, with the same function.
     - Runs 029 (survey) and 030 (enables on the derivative's layout); the gate assertions in every RTL run of the sign-off's bench; the power by macro group with each gate's enable duty (run 031)
   * - S2
     - A restructured release pick could release a tag before a consumer accepted in the same cycle marks it wanted.
     - High, as a hazard of the restructure
     - The release pick is not restructured, so a request accepted in cycle c still marks its tag pending at the end of c+2, after the wanted marks of every op accepted up to c.
     - The testbench's directed case with the request and its last reader in one cycle, on the derivative's RTL and netlists in the sign-off runs (runs 031 and 033); ``make lp1100-compare`` (12 runs equal to the frozen RTL, run 030)
   * - S3
     - Port paths lose the block's share of the shorter period, 45 to 60 ps from 1.20 ns, and no RTL means reaches a path from a pin to its register.
     - Medium
     - The survey lists every port path under +75 ps (inputs) or +85 ps (outputs) on the low-power derivative's layout at 1.10 ns, split into cell, wire and hold-buffer delay. On the derivative the remedies are synthesis at 1.10 ns with SLVT on those paths, the entry-gate patch for the one path into clock gates, and a setup repair that may rebuild the cones from ``iss_ready`` to the entry gates (run 033). The ECO stage's threshold swaps on ``iss_ready[0]`` served in run 030, and in run 033 no swap helps, because those paths are SLVT already.
     - Run 029 (the list); the port slack of the derivative's sign-off run (run 033)
   * - S4
     - The plan's scoreboard flop count of 1,536 was wrong.
     - Low
     - The derivative's synthesis counts 4,730 registers in the scoreboard, and its outline comes from its routed content, not from a count.
     - The derivative's synthesis (``build/lp1100/synth/units.txt``, run 030)
   * - F1
     - The patch's surviving mutant, ``load_when_done[2]`` stuck at 1, opens entry 2's gate of the issue queue in every cycle in which entry 0 leaves, also while entry 2 is empty. No output differs, so the bench passed, but the gate is open exactly where the gated design exists to keep it closed.
     - Medium
     - An assertion beside each entry gate of ``rtl/lp1100/issue_gate_enables.patch``, written from the enable's definition: an entry's gate opens only in reset, while the entry holds an op, or when an op lands in it. It is no logic: the derivative's synthesized netlist and the DEF of its ECO stage keep their SHA-1 sums.
     - ``make lp1100-gate-assert-bad`` (the mutant applied by hand: the assertion fires in all 12 bench runs, at 5,000 ps of simulated time); ``make release-sums`` (netlist and DEF equal to run 031's) and the sign-off run, in which the mutant still survives because the sign-off's mutant check simulates the mutated design without assertions (run 032)
   * - F2
     - Run 031's record had the heading "Not checked" twice, the first one empty.
     - Low
     - One heading is kept.
     - ``runs/031-lp1100-signoff.rst``
   * - F3
     - The README's ``make ci`` row left out the speed derivative's group.
     - Low
     - The row names it: synthesis, placement, floorplan check, early check, equivalence of the placed netlist with its own RTL, and the bad cases of its RTL comparison and of the equivalence check of its RTL, with four placements side by side. The flow guide's section Continuous integration named the group already, and its table of bad cases gains the assertion's.
     - The README; ``doc/flow.rst``
   * - R44
     - A transfer crosses a 64-slot block boundary. One block number served the whole transfer, that of its youngest op, so a tag read in the last slot of the first block stayed wanted, and its release was held, while the next block's first op of the same transfer waited for an unsent result.
     - High
     - Each packed op carries its own block, ``src_block[k] = (tail_count + k)[8:6]``. A tag read by several ops of one transfer takes the block of the youngest of them.
     - ``test=tags`` of the locked testbench with its nine boundary rounds (three at the 512-slot wrap), and the second testbench over every tag and source position in 1,280 crossing transfers (``make straddle-bench``, and ``make straddle-bench-bad`` on the one-block scoreboard), run 033
   * - R45
     - In mode shift the core sends release requests for tag 5 on lanes 1 and 2 in two cycles, as its shifting chains give them. The scoreboard's checks of the core's request rules judged mode shift too, and the first of them stopped an RTL simulation two cycles later.
     - Low (simulation only; no logic)
     - The two checks skip every cycle with ``scan_en`` high and every request accepted in such a cycle. The synthesized netlists are unchanged.
     - The third testbench, shift periods followed by a reset and checked traffic (``make shift-bench``, and ``make shift-bench-bad`` on checks without the mode guard), run 034
