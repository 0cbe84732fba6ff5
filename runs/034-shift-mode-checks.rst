Release-request checks in mode shift, and the locked testbench's boundary sweep
===============================================================================

Two changes, neither of which changes a netlist: the scoreboard's checks of the core's release-request rules no longer judge mode shift, and the locked testbench, whose ``test=tags`` now ends its boundary rounds with a sweep over every tag, is copied in. The synthesized netlists kept their sums of run 033, so no configuration was laid out again, and each configuration's sign-off ran once more on its layout of run 033.

Checks in mode shift
--------------------

In mode shift the neighbouring core shifts its own chains, so the block's function inputs carry whatever those chains hold. The scoreboard's two checks at the second request stage, a request for a pending tag and two requests for one tag in one cycle, judge rules that the core keeps in mode func, and they were disabled only by reset and the port clear. A shift period with two requests for tag 5 on request lanes 1 and 2 in shift cycles 1 and 2 stopped an RTL simulation two cycles after the second request.

They now skip every cycle with ``scan_en`` high and every request accepted in such a cycle, since a request reaches the second stage two cycles after its acceptance (commit 9e31f19; the scoreboard takes ``scan_en`` for the checks alone). The block's other assertions were read for a premise on a neighbour's rule and have none: the result path's residency checks, the issue queue's lane order and queue room, the low-power derivative's macro gate checks and the speed derivative's entry gate check judge the block's own state.

Synthesis of the changed RTL (``make synth``, ``make lp-synth``, ``make lp1100-synth``) wrote the three netlists with the sums of run 033, so ``runs/run-033.sha1`` still holds every result, and ``make release-sums`` found all nine files equal to it::

   a42d0284cbf23e1aaf99c8b7a6b613fd03d5f210  synth/doq.v
   4c05dbf7a12ac69a2175932bcc6721014419b03c  lp/synth/doq.v
   e6ad647518782b943503d88798127563e22d0954  lp1100/synth/doq.v
   release sums: pass, 9 files equal the record

No layout, ECO round or hand-off view was made again. Every ECO script and patch that run 033 used is still used, so none was retired.

Shift-period bench
------------------

``tests/doq_shift_tb.sv`` (``make shift-bench``) runs 1,500 cycles of checked traffic, the 12-cycle shift period of the fault (tag 5 on lanes 1 and 2 in shift cycles 1 and 2, tag 9 on lanes 0 and 1 in shift cycle 6, every other input low), then 24 shift periods of 50 to 400 cycles at 10 ns with ``rst_n`` and every function input random and ``rst_n`` high in the last quarter. A reset of two edges follows each period, then 1,500 cycles of traffic that keeps the rules and drains until every op has left with its operands and every tag is back. It ran on the RTL of the frozen netlist and of both derivatives, about 2 s each::

   [1772] func before any shift: 1751 ops checked, every tag back
   [1784] fixed shift period of 12 cycles done
   [3551] after the fixed shift: 1706 ops checked, every tag back
   ...
   [51697] 25 shift periods, each followed by a reset and checked traffic, 13140 tags returned
   BENCH PASS

On the RTL before the change the simulator reported 27 errors of the two checks over the same run, beginning in the 12-cycle period::

   ERROR: .../doq_scoreboard.sv:258: release request for tag 0, which is already pending
   ERROR: .../doq_scoreboard.sv:262: two release requests for tag 0 in one cycle

The checks print the tag of the stage as it stands after the edge, so the messages name tag 0 where the requests were for tags 5 and 9. ``make shift-bench-bad`` shows the bench failing twice: on a copy of the RTL whose two checks lack the mode guard, with the fixed period alone (exit 1, both checks), and on the frozen RTL when the traffic follows a free shift period without the reset (``BENCH FAIL [3763] tag 460 returned without an accepted release request``). CI runs both, and ``make signoff`` runs the bench.

Two more bad inputs were tried by hand while the bench was written. The scoreboard that gives a whole transfer its youngest op's block (the second testbench's bad case) passes this bench, whose traffic is random and does not aim at block boundaries; the second testbench and ``test=tags`` cover that fault. A scoreboard whose reset leaves ``pending`` as it is fails at once, with an unknown tag on a release lane. This weakness stays: the bench's random traffic would not find a fault of the block-boundary logic. A first check that a tag comes back only after its reader is at the port was dropped, because an op reads its operands before it reaches the port while ``iss_ready`` holds the output queue; a tag returned too early is caught by its reader's operands, since half the allocations take the tag returned longest ago.

The locked testbench
--------------------

``tb/doq_tb.sv`` is the locked copy (commit 81e0cba). ``test=tags`` ends its boundary rounds with 1,280 transfers of four readers from slot 61, 62 or 63 of a block, which cross into the next block, whose first op waits for an unsent result; every tag is read at sources 0 to 5 before and 2 to 7 past a boundary. ``make bench`` passed all twelve runs in 9.5 s, ``test=tags`` in 3.0 s (it took 1.0 s in run 033).

Sign-off
--------

``signoff run`` of each configuration on its layout of run 033, with ``--record``, through ``make signoff-run-<configuration> SIGNOFF_FLAGS=--record`` in the working build. The base and speed derivative's runs started side by side with seven threads each at 19:26 UTC; the kernel stopped the speed derivative's run at 19:32 for lack of memory (``Out of memory: Killed process ... (python3)``, 10.2 GB resident), after its lock, placement, size, design, structure, grid and crossings checks. The other runs then ran one at a time with ten threads.

.. list-table:: Sign-off runs of run 034 (``--record``, layouts of run 033)
   :header-rows: 1

   * - Configuration
     - Threads, time (UTC)
     - Verdict
     - Setup SS, hold FF (ps)
     - Power (mW, estimate)
   * - Base (``doq``)
     - 7, 19:26 to 20:07
     - SIGNOFF PASS, 28 passed
     - +57.7, +10.0
     - 153.91
   * - Speed (``doq_lp1100``)
     - 10, 20:07 to 20:52
     - SIGNOFF PASS, 28 passed
     - +12.9, +13.3
     - 98.97
   * - Low-power (``doq_lp``)
     - 10, 20:52 to 21:29
     - SIGNOFF PASS, 28 passed
     - +50.2, +10.9
     - 87.48
   * - Compact (``doq_compact``)
     - 10, 21:29 to 22:02
     - SIGNOFF PASS, 28 passed
     - +27.6, +7.8
     - 154.08
   * - ECO, 1.25 ns (``doq_eco``)
     - 10, 22:02 to 22:35
     - SIGNOFF PASS, 29 passed
     - +31.8, +11.0
     - 158.99
   * - 1.20 ns (``doq_1200``)
     - 10, 22:35 to 23:05
     - SIGNOFF PASS, 29 passed
     - +24.4, +11.0
     - 164.51

Every check of each run passed; the ECO revisions add the frozen check. The mutant, coverage, bench and gate-level checks ran with the copied testbench, and the lock check found every locked file equal.

``runs/signoff.csv`` came out unchanged: every recorded figure equals that of run 033.

Mutants and coverage by the locked testbench alone
--------------------------------------------------

The sign-off's notes give each mutant and coverage figure by the design's own testbench alone, which is what binds at a release; with the second testbench counted the figures are the same.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all and control
     - Lines, branches
   * - Base, ECO, 1.20 ns, compact (frozen RTL)
     - 27 of 30 (90.0%), 19 of 20 (95.0%)
     - 100%, 100%
   * - Low-power
     - 27 of 30 (90.0%), 19 of 20 (95.0%)
     - 100%, 98.3%
   * - Speed
     - 26 of 30 (86.7%), 19 of 20 (95.0%)
     - 100%, 98.3%

On the frozen RTL the survivors are the four of the specification's section Surviving mutants::

   survivor 2 (all): rtl/doq_issue.sv:149: 'second && i1_valid[k]' stuck at 1 in 'second && i1_valid[k] && i1_conflict[k]', in the logic of u_issue.g_hold[1].u_hold_gate.en
   survivor 6 (all): rtl/doq_clock_gate.sv:10: u_result.g_bank[0].g_entry[0].u_gate.test_en stuck at 1 at pin SE of u_queue.g_entry[1].u_gate.u_icg
   survivor 21 (all): rtl/doq_issue.sv:218: u_issue.i2_valid[0] inverted in 'i2_valid[0] && occupied[n]', in the logic of u_issue.entry_land
   survivor 93 (control): rtl/doq_issue.sv:137: u_issue.read1[0] stuck at 1 in 'read1[k] && i1_bank1[k][b]', in the logic of u_capture.rd_en

The speed derivative keeps the same four at the lines that its patch moved, and ``load_when_done[2]`` stuck at 1, which the entry-gate assertion catches in the project's bad case but which the sign-off's mutant check simulates without assertions.

The runs' own times with the new ``test=tags`` in the base revision's run: 6.2 s at RTL (the twelve 13.3 s), 9.9 to 11.2 s on the synthesized netlist and 54.9 to 58.2 s on the routed one, from the four start states.

``make lp-compare`` and ``make lp1100-compare`` ran again with the copied testbench: 12 runs, 179,542 cycles compared (``test=tags`` 94,008 of them), every compared output equal, 41.4 s and 39.6 s.

CI
--

``.ci/run`` passed on a fresh clone of commit 2bd509d with an empty HOME in 993 s (16 minutes 33 seconds), beside the base revision's sign-off run; it ran the shift-period bench on the three RTLs and both bad cases. The later commits change documents, run records and the tools README only.

Not checked
-----------

- The release bars: ``make release`` was not run.
- ``make signoff`` as one whole run: the six sign-off runs ran as their own targets on the layouts of run 033, and the project's checks other than the benches, the two RTL comparisons, synthesis and the release sums were not run again, since no netlist, layout or view changed.
- The shift-period bench runs on the RTL, not on a netlist, and does not run in the sign-off command; the sign-off's mutant check does not use it.
- The shift-period bench's random traffic does not aim at block boundaries: it passes on the scoreboard that gives a whole transfer its youngest op's block, which ``test=tags`` and the second testbench catch.
- The speed derivative's first sign-off run of this run, stopped by the kernel, is not counted; its second run, alone, is the one above.
