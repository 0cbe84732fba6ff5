# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 that holds the micro-ops a server core defers while they wait on long-latency results, captures their operands from six result ports, and issues the two oldest ready ops a cycle, in program order, to the late-execution cluster. It comes as three revisions of one frozen netlist (1.30 ns, and 1.25 ns and 1.20 ns by timing ECO), two derivatives at 1.30 ns, one compact and one low-power, and a speed derivative that runs the low-power derivative's function at 1.10 ns.

<img src="doc/doq_base.png" alt="Routed base revision" width="600">

The base revision as routed. The *Integration notes* give the key and the pictures of the other configurations.

The six configurations are built from the RTL with the mended scoreboard, whose wanted block of a tag is that of its youngest reader's own 64-slot block (commit 279d800), and were laid out in run 033 in `runs/`, where `make signoff SIGNOFF_FLAGS=--record` ran in a clean checkout. Since then the scoreboard's release-request checks judge mode func only (commit 9e31f19), which left the three netlists and every layout bit for bit as run 033 built them, and the locked testbench's `test=tags` reads every tag across a block boundary. Run 034 signed off all six again on those layouts with that testbench. The layout figures come from commit 6860826 and the commits before it (run 033), the verdicts, coverage and mutants from commit 2bd509d (run 034); later commits change documents, run records and the tools README only. The configurations are not released: the release bars were not run. By the locked testbench alone the mutant check now catches 27 of 30 on the frozen RTL and 26 of 30 on the speed derivative, which the release bar of 26 allows. Release 1.4 (tag `release-1.4` on commit 01945cc, run 032) holds the six configurations of the RTL before the mend, release 1.3 (tag `release-1.3`, run 028) the first five, release 1.2 (tag `release-1.2`, run 026) the first four, release 1.1 (tag `release-1.1`, run 020) the three revisions, and release 1.0 (tag `release-1.0`) the first two.

## Targets and results

Figures come from run 033: the six whole sign-off runs, the measurement and instance-share steps, the hand-off views and their port-slack comparison, and the cell growth tables (the speed derivative's before its ECO stage, which changed no instance). The sign-off runs of run 034 on the same layouts gave every recorded figure again, and the coverage and mutant row is theirs, the same by the locked testbench alone. Power and IR drop rest on the register files' typical-only view and are estimates. The run records are in `runs/`.

| Target | Limit | Base, 1.30 ns | ECO, 1.25 ns | 1.20 ns | Compact, 1.30 ns | Low-power, 1.30 ns | Speed, 1.10 ns |
|---|---|---|---|---|---|---|---|
| Setup slack, func, SS | at least 0; the ECO rounds and the derivatives aim at +25 ps | +57.7 ps | +31.8 ps | +24.4 ps | +27.6 ps | +50.2 ps | +12.9 ps |
| Hold slack, func and shift, SS / TT / FF | at least 0; the ECO rounds aim at +10 ps at FF, the derivatives at +5 ps | +24.9 / +16.9 / +10.0 ps | +31.8 / +21.7 / +11.0 ps | +31.8 / +21.7 / +11.0 ps | +34.2 / +27.6 / +7.8 ps | +34.0 / +20.7 / +10.9 ps | +34.5 / +23.8 / +13.3 ps |
| Setup slack, shift, SS (10 ns) | at least 0 | +4,410 ps | +4,410 ps | +4,426 ps | +4,395 ps | +4,419 ps | +4,463 ps |
| Port skew, clock-pin slew at TT | 5% of the period, 60 ps | 18.0 ps, 38.3 ps | 18.0 ps, 38.3 ps | 18.0 ps, 38.3 ps | 19.6 ps, 35.4 ps | 10.1 ps, 41.5 ps | 24.5 ps, 44.1 ps |
| Hold at FF in the hand-off views (ideal input edges) | no negative hold | +1.9 ps | +5.7 ps | +11.0 ps | +7.8 ps | +0.3 ps | +13.3 ps |
| Port slack with the hand-off SDC against sign-off's, every port, mode and corner | never more | -30.0 to 0 ps | -30.0 to 0 ps | -30.0 to 0 ps | -40.7 to 0 ps | -51.3 to 0 ps | -42.4 to 0 ps |
| Utilization | 52%; the base within 2 points, the derivatives within 0.3 points | 52.54% | 52.54% | 52.57% | 52.89% (over) | 52.81% (over) | 53.15% (over) |
| SLVT share | at most 32% (base and derivatives aim under 29%) | 0.23% | 0.23% | 0.26% | 1.66% | 3.01% | 6.20% |
| Static IR drop, worse rail | 3% per rail | 1.49% (estimate) | 1.54% (estimate) | 1.59% (estimate) | 1.79% (estimate) | 0.90% (estimate) | 1.00% (estimate) |
| Power, sustained workload at the period | compact at most 154.4 mW, low-power at most 100 mW, speed at most 115 mW | 153.91 mW (estimate) | 158.99 mW (estimate) | 164.51 mW (estimate) | 154.08 mW (estimate) | 87.48 mW (estimate) | 98.97 mW (estimate) |
| Insertion stall, sustained workload of 50,000 cycles | under 2% of cycles | 0.506% (RTL, shared) | 0.506% | 0.506% | 0.506% | 0.506% | 0.506% |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 (RTL, shared) | 3 and 3 | 3 and 3 | 3 and 3 | 3 and 3 | 3 and 3 |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | as required | as required | as required | as required | as required |
| Router violations, DRC, LVS | none | 0, 0 judged markers, passed | 0, 0 judged markers, passed | 0, 0 judged markers, passed | 0, 0 judged markers, passed | 0, 0 judged markers, passed | 0, 0 judged markers, passed |
| Cells | about 50,000 planned, bound 100,000 | 71,608 synthesized, 95,458 placed | 71,608 synthesized, 95,469 placed | 71,608 synthesized, 95,589 placed | 71,608 synthesized, 91,001 placed | 71,923 synthesized, 89,949 placed | 72,174 synthesized, 93,069 placed |
| Cell area; taps and end caps; macros | none | 12,767.1 um2; 176.8; 5,617.9 um2 | 12,767.9 um2 | 12,776.7 um2 | 12,419.4 um2; 172.2; 5,617.9 um2 | 12,394.3 um2; 172.2; 5,617.9 um2 | 12,510.5 um2; 172.2; 5,617.9 um2 |
| Cells by class: placement repair, slew/cap/fanout repair, setup repair (buffers, rebuilt logic) | none | 9,997 (773.9), 665 (83.9), 1,267 (87.0) and 772 (89.8) |  |  | 9,632 (725.2), 660 (78.8), 1,468 (90.3) and 0 (0.0) | 9,483 (711.9), 686 (86.6), 1,222 (80.6) and 0 (0.0) | 8,707 (621.4), 758 (87.8), 3,449 (222.3) and 516 (54.9) |
| Tie cells | none | 1,548 (67.7) |  |  | 60 (2.6) | 60 (2.6) | 60 (2.6) |
| Hold buffers: scan paths, input ports, macro inputs, other | none; the compact derivative aims at 515 or fewer on scan paths, the low-power and speed derivatives at about 200 | 5,130 (403.1), 2,700 (231.9), 616 (47.4), 1,313 (101.9) | +11 in round 2 | +120 in round 2 | 256 (20.6), 3,851 (329.9), 701 (53.7), 1,806 (142.9) | 298 (22.8), 3,101 (284.8), 706 (55.5), 1,302 (104.9) | 214 (17.3), 4,035 (351.0), 507 (39.1), 1,924 (158.5) |
| ECO instances touched, since the base | at most 3% of the base's |  | 11 of 101,544 (0.01%) | 434 of 101,544 (0.43%) |  |  | none in its own ECO stage |
| Die | base: 285.714 x 129.870 um, fixed at RTL freeze; derivatives: 36,185.0 to 36,186.5 um2 | 37,105.7 um2 | 37,105.7 um2 | 37,105.7 um2 | 36,185.7 um2 | 36,185.7 um2 | 36,185.7 um2 |
| Coverage, mutants caught | 90% lines and branches, 26 of 30 and 14 of 20 | 100% lines, 100.0% branches, 27 of 30 and 19 of 20 | 100% lines, 100.0% branches, 27 of 30 and 19 of 20 | 100% lines, 100.0% branches, 27 of 30 and 19 of 20 | 100% lines, 100.0% branches, 27 of 30 and 19 of 20 | 100% lines, 98.3% branches, 27 of 30 and 19 of 20 | 100% lines, 98.3% branches, 26 of 30 and 19 of 20 |

## What is closed and what is open

Closed, in runs 033 and 034:

- Every check of the sign-off command on all six configurations, SIGNOFF PASS for each with the locked testbench of this lock (run 034).
- A tag read in the last slot of a 64-slot block is released once its block has been read, also while the next block's first op of the same transfer waits: the locked testbench's boundary rounds, which end with 1,280 transfers that read every tag at sources 0 to 5 before and 2 to 7 past a boundary, and a second testbench of the same kind (`make straddle-bench`; it fails on the RTL before the mend, `make straddle-bench-bad`).
- Mode shift leaves the function inputs free: no assertion judges them while `scan_en` is high, and after a shift period, a reset and checked traffic the block works on the RTL of all three netlists (`make shift-bench`; `make shift-bench-bad`, run 034).
- Scan shift through every chain of every delivered netlist: the routed base, the final netlist of each ECO revision and the three derivatives' (`make scan-sim-routed`, `scan-sim-eco`, `scan-sim-1200`, `scan-sim-compact`, `scan-sim-lp`, `scan-sim-lp1100`).
- A fresh clone rebuilt the three netlists and six DEFs bit for bit, 9 of 9 sums (`make release-sums`, `runs/run-033.sha1`).
- The hand-off views of all six, whose SDC gives no port more slack than sign-off, and none of whose views reads negative hold at FF.

Open, and written down:

- The three derivatives' utilization on their locked die windows is over 52% within 0.3 points: 52.89% (compact), 52.81% (low-power) and 53.15% (speed), because the mended scoreboard adds 226 um2 at synthesis. `signoff/pending` lists them, and `make signoff` fails on their three measurement steps.
- The release bars were not run on these layouts (`make release`).
- `make signoff` has not passed as one whole run on this RTL: run 033's ended on the three utilization misses and on two sign-off runs judged again after it, and run 034 ran the six sign-off runs as their own targets.
- The shift-period testbench runs on the RTL only, in the simulator, outside the sign-off command's checks.
- The speed derivative's setup slack is +12.9 ps at SS, and the 1.20 ns revision's +24.4 ps, under the aim of +25 ps. The speed derivative's six thinnest port paths are all SLVT already and need sizing or buffering, which its ECO stage does not do.
- The low-power derivative's hand-off views read +0.3 ps of hold at FF with ideal input edges, and its hand-off SDC gives a port up to 51.3 ps less slack than sign-off.
- The compact derivative keeps 9,632 placement-repair buffers (725.2 um2), the `growth:` row of `signoff/pending` (runs 021, 022, 025 and 033).
- The low-power and speed derivatives' scan paths take 298 and 214 hold buffers, over the aim of about 200.
- Some of the compact derivative's chains start far from their `scan_in` pin, because the gated groups lie at least about 55 um from the scan pins, and the long wire is on the port's side (*Floorplan* page, section Scan chains).
- The low-power derivative's RTL comparison cannot see every output (run 027).
- Chains 0, 1 and 13 of the three revisions end on port registers (*Integration notes*, section Scan and modes).
- Figures that rest on the register files are estimates (*Integration notes*, section Estimates).
- The DRC deck ran on sampled windows of the die, as it samples them (runs 005 and 026).
- Three mutants survive the sign-off's draw on the frozen RTL and four on the speed derivative (*Deferred-operation queue* specification, section Surviving mutants). On the speed derivative `load_when_done[2]` stuck at 1 is caught by the entry-gate assertion in the project's bad case, but the sign-off's mutant check simulates the mutated design without assertions (run 032).
- The hand-off SDC gives ports up to 30.0 ps less slack than sign-off on the three revisions and up to 51.3 ps on the derivatives (*Integration notes*, section Timing at the ports).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. A configuration is signed off only when its sign-off run ends SIGNOFF PASS, and each miss stands in `signoff/pending` with its figure. The other tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), the shift-period testbench and its bad cases, synthesis, the flow through placement with its checks, the floorplan check and its bad case, the bad cases of the hand-off SDC check, the port-slack comparison, the release sums, the needs check, the outline figures, the scan trace's chain ends and the repair classes, equivalence of the placed netlist with the RTL, sign-off's early check on the placed design, the compact and the low-power derivative's placements with their checks, floorplan checks on their outline and sign-off's early checks on them, equivalence of the low-power derivative's placed netlist with its own RTL, the bad case of its RTL comparison and the bad cases of the power table, and the speed derivative's group: its synthesis, placement, floorplan check, early check, equivalence of its placed netlist with its own RTL, and the bad cases of its RTL comparison and of the equivalence check of its RTL; the four placements run side by side |
| `make bench`, `make straddle-bench`, `make shift-bench` | The twelve testbench runs, the second testbench over every tag in transfers that cross a 64-slot block, and the third over shift periods with free inputs, each followed by a reset and checked traffic |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, base revision to GDS |
| `make signoff` | All six configurations from the RTL, with their sign-off runs and the project's checks (`SIGNOFF_THREADS` sets each run's threads) |
| `make release`, `make handoff` | The release bars, and the hand-off views, after `make signoff` |

[doc/flow.rst](doc/flow.rst) lists every target. `build/` may be a link to a folder elsewhere. `make` rebuilds every result from the committed files.

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst), [microarchitecture](doc/microarchitecture.rst), [integration notes](doc/integration.rst), [flow guide](doc/flow.rst), [constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [design review](doc/design_review.rst) and the [run records](runs/index.rst).

The block is flat, so there is no timing across levels of hierarchy to check.
