# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 that holds the micro-ops a server core defers while they wait on long-latency results, captures their operands from six result ports, and issues the two oldest ready ops a cycle, in program order, to the late-execution cluster. It comes as three revisions of one frozen netlist (1.30 ns, and 1.25 ns and 1.20 ns by timing ECO), two derivatives at 1.30 ns, one compact and one low-power, and a speed derivative that runs the low-power derivative's function at 1.10 ns.

<img src="doc/doq_base.png" alt="Routed base revision" width="600">

The base revision as routed. The *Integration notes* give the key and the pictures of the other configurations.

The three revisions and the three derivatives are signed off and released as release 1.4 (tag `release-1.4` on commit 01945cc, which gives these figures; run 032 in `runs/`). Release 1.3 (tag `release-1.3`, run 028) holds the first five configurations, release 1.2 (tag `release-1.2`, run 026) the first four, release 1.1 (tag `release-1.1`, run 020) the three revisions, and release 1.0 (tag `release-1.0`) the first two.

## Targets and results

Figures come from the run of `make signoff SIGNOFF_FLAGS=--release` on commit 01945cc (run 032), whose six sign-off runs, each with the release bars, gave every configuration the figures of its earlier runs (018, 020, 023, 026, 027 and 031) on the same layouts, built again bit for bit; run 032 compares every figure of this table with that run line by line. The hand-off rows come from run 032's `make handoff` and `make handoff-compare`, the SLVT shares and the ECO instance shares from its measurement and instance-share steps, and the cell classes from the growth tables of runs 007, 025, 027 and 030 (the speed derivative's before its ECO stage). The run records are in `runs/`.

| Target | Limit | Base, 1.30 ns | ECO, 1.25 ns | 1.20 ns | Compact, 1.30 ns | Low-power, 1.30 ns | Speed, 1.10 ns | Run |
|---|---|---|---|---|---|---|---|---|
| Setup slack, func, SS | at least 0; the ECO rounds and the derivatives aim at +25 ps | +56.8 ps | +26.1 ps | +25.6 ps | +56.2 ps | +59.3 ps | +34.0 ps | 032, sign-off |
| Hold slack, func and shift, SS / TT / FF | at least 0; the ECO rounds aim at +10 ps at FF, the derivatives at +5 ps | +21.5 / +12.7 / +3.6 ps | +22.6 / +19.0 / +10.1 ps | +22.6 / +19.0 / +10.5 ps | +35.9 / +21.6 / +6.8 ps | +27.2 / +17.3 / +7.9 ps | +34.7 / +23.7 / +11.8 ps | 032, sign-off |
| Setup slack, shift, SS (10 ns) | at least 0 | +4,407 ps | +4,406 ps | +4,427 ps | +4,407 ps | +4,411 ps | +4,484 ps | 032, sign-off |
| Port skew, clock-pin slew at TT | 5% of the period, 60 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 12 ps, 35.1 ps | 12 ps, 48.4 ps | 12 ps, 48.0 ps | 032, sign-off |
| Hold at FF in the hand-off views (ideal input edges) | none required; the 1.20 ns revision and the derivatives no negative hold | -0.4 ps | -0.4 ps | +5.3 ps | +4.6 ps | +2.6 ps | +11.9 ps | 032, hand-off sessions |
| Port slack with the hand-off SDC against sign-off's, every port, mode and corner | never more | -37.8 to 0 ps | -37.8 to 0 ps | -37.8 to 0 ps | -32.8 to 0 ps | -40.9 to 0 ps | -38.9 to 0 ps | 032, `make handoff-compare` |
| Utilization | 52%; the derivatives 52% within 0.3 points | 52.10% | 52.10% | 52.11% | 52.23% | 51.72% | 52.12% | 032, sign-off and measurement script |
| SLVT share | at most 32% (base and derivatives aim under 29%) | 1.97% | 1.97% | 2.06% | 0.54% | 4.45% | 7.48% | 032, measurement script |
| Static IR drop, worse rail | 3% per rail | 1.49% (estimate: macro power) | 1.54% (estimate) | 1.59% (estimate) | 1.79% (estimate) | 0.90% (estimate) | 1.00% (estimate) | 032, sign-off |
| Power, sustained workload at the period | compact at most 154.4 mW, low-power at most 100 mW, speed at most 115 mW | 154.5 mW (estimate) | 159.6 mW (estimate) | 165.1 mW (estimate) | 153.84 mW (estimate) | 87.31 mW (estimate) | 98.81 mW (estimate) | 032, sign-off |
| Insertion stall, sustained workload of 50,000 cycles | under 2% of cycles | 0.534% (RTL, shared) | 0.534% | 0.534% | 0.534% | 0.534% | 0.534% | 032, testbench |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 (RTL, shared) | 3 and 3 | 3 and 3 | 3 and 3 | 3 and 3 | 3 and 3 | 032, testbench |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | as required | as required | as required | as required | as required | floorplan check, frozen check |
| Router violations, DRC, LVS | none | 0, 0 judged markers, 0 opens and shorts | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 032, sign-off |
| Cells | about 50,000 planned, bound 100,000 | 70,061 synthesized, 96,727 placed | 96,733 placed | 96,747 placed | 90,208 placed | 69,916 synthesized, 87,037 placed | 69,777 synthesized, 88,987 placed | 032, sign-off |
| Cell area; taps and end caps; macros | none | 12,613.0; 176.8; 5,617.9 um2 | 12,613.5 um2 | 12,614.5 um2 | 12,193.1; 172.2; 5,617.9 um2 | 12,019.4; 172.2; 5,617.9 um2 | 12,155.2; 172.2; 5,617.9 um2 | 032, sign-off; 007, 025, 027 and 030, cell growth |
| Cells by class: placement repair, slew/cap/fanout repair, setup repair | none | 11,831 (808.0 um2), 673 (73.5), 1,520 (95.5) |  |  | 11,532 (804.9 um2), 624 (83.2), 1,376 (89.8) | 8,947 (656.1 um2), 688 (76.7), 1,035 (62.9) | 10,822 (751.4 um2), 667 (96.0), 2,022 (145.4) | 007, 025, 027 and 030, cell growth |
| Tie cells | none | 1,548 (67.7 um2) |  |  | 60 (2.6 um2) | 60 (2.6 um2) | 60 (2.6 um2) | 007, 025, 027 and 030, cell growth |
| Hold buffers: scan paths, input ports, macro inputs, other | none; the compact derivative aims at 515 or fewer on scan paths, the low-power derivative at about 200 | 5,151 (414.3 um2), 2,854 (247.0), 1,019 (79.8), 1,683 (140.3) |  |  | 213 (17.3 um2), 2,893 (244.9), 1,100 (89.1), 1,671 (133.8) | 201 (16.3 um2), 3,192 (278.8), 590 (45.5), 1,444 (117.6) | 233 (18.7 um2), 3,457 (311.8) and 132 in the ECO stage, 422 (32.7), 898 (72.1) | 007, 025, 027 and 030, cell growth |
| ECO instances touched, since the base | at most 3% of the base's |  | 16 of 102,813 (0.02%) | 624 of 102,813 (0.61%) |  |  | 138 in its own ECO stage | 032, instance-share check |
| Die | base: 285.714 x 129.870 um, fixed at RTL freeze; derivatives: 36,185.0 to 36,186.5 um2 | 37,106 um2 | 37,106 um2 | 37,106 um2 | 282.150 x 128.250 um, 36,186 um2 | 282.150 x 128.250 um, 36,186 um2 | 282.150 x 128.250 um, 36,186 um2 | 032, sign-off |
| Coverage, mutants caught | 90% lines and branches, 26 of 30 and 14 of 20 | 100%, 27 of 30 and 19 of 20 | same RTL | same RTL | same RTL, the same | 100% lines, 98.3% branches, 27 of 30 and 19 of 20 | 100% lines, 98.3% branches, 26 of 30 and 19 of 20 | 032, sign-off |

## What is closed and what is open

Closed, in run 032 unless noted:

- Every check of the sign-off command with the release bars, and every project check, on all six configurations, in one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout beside the lock; the speed derivative on its locked die window.
- The hand-off views of all six, whose SDC gives no port more slack than sign-off.
- A rebuild from the RTL that gives the three netlists and six signed-off DEFs bit for bit, 9 of 9 sums (`make release-sums`).
- The low-power and speed derivatives' outputs equal the frozen RTL's in every compared cycle (`make lp-compare`, `make lp1100-compare`).
- An assertion at the speed derivative's entry gates catches a gate held open while its entry is empty; its bad case is the sign-off's surviving mutant of run 031 (`make lp1100-gate-assert-bad`, outside CI).

Open, and written down:

- The compact derivative keeps 11,532 placement-repair buffers, the one row of `signoff/pending` (runs 021, 022 and 025).
- The compact derivative's hold buffers behind the input ports move with each layout (run 025).
- The compact derivative's scan paths take 213 hold buffers, more than run 022's 152 (runs 024 and 025).
- Some of the compact derivative's chains start far from their `scan_in` pin, because the gated groups lie at least about 55 um from the scan pins, and the long wire is on the port's side (*Floorplan* page, section Scan chains). An earlier figure of 123 to 291 um named no run and is not repeated.
- The low-power derivative's RTL comparison cannot see every output (run 027).
- The cause of the low-power derivative's 2,585 fewer placement-repair buffers was not traced (run 027).
- The speed derivative's scan paths take 233 hold buffers, over the aim of about 200, and its 10,822 placement-repair buffers were not reduced (run 030).
- Chains 0, 1 and 13 of the released revisions end on port registers (*Integration notes*, section Scan and modes).
- Figures that rest on the register files are estimates (*Integration notes*, section Estimates).
- The DRC deck ran on 76 of the die's 377 windows, as it samples them (runs 005 and 026).
- Four mutants survive the sign-off's draw (*Deferred-operation queue* specification, section Surviving mutants). On the speed derivative one of them, `load_when_done[2]` stuck at 1, is caught by the entry-gate assertion in the project's bad case, but the sign-off's mutant check simulates the mutated design without assertions, so it survives there (run 032).
- `make release` as its own target ran for the speed derivative and the 1.20 ns revision only; all six of its commands ran as the sign-off runs of `make signoff SIGNOFF_FLAGS=--release` (run 032).
- The hand-off SDC gives ports up to 37.8 ps less slack than sign-off on the three revisions and up to 40.9 ps on the derivatives, and the base and ECO views read -0.4 ps of hold at FF with ideal input edges (runs 019 and 032, *Integration notes*, section Timing at the ports).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. A configuration is signed off only when its sign-off run ends SIGNOFF PASS, and each miss stands in `signoff/pending` with its figure. The other tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, the flow through placement with its checks, the floorplan check and its bad case, the bad cases of the hand-off SDC check, the port-slack comparison, the release sums, the needs check, the outline figures, the scan trace's chain ends and the repair classes, equivalence of the placed netlist with the RTL, sign-off's early check on the placed design, the compact and the low-power derivative's placements with their checks, floorplan checks on their outline and sign-off's early checks on them, equivalence of the low-power derivative's placed netlist with its own RTL, the bad case of its RTL comparison and the bad cases of the power table, and the speed derivative's group: its synthesis, placement, floorplan check, early check, equivalence of its placed netlist with its own RTL, and the bad cases of its RTL comparison and of the equivalence check of its RTL; the four placements run side by side |
| `make bench` | The twelve testbench runs |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, base revision to GDS |
| `make signoff` | All six configurations from the RTL, with their sign-off runs and the project's checks |
| `make release`, `make handoff` | The release bars, and the hand-off views, after `make signoff` |

[doc/flow.rst](doc/flow.rst) lists every target. `build/` may be a link to a folder elsewhere. `make` rebuilds every result from the committed files.

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst), [microarchitecture](doc/microarchitecture.rst), [integration notes](doc/integration.rst), [flow guide](doc/flow.rst), [constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [design review](doc/design_review.rst) and the [run records](runs/index.rst).

The block is flat, so there is no timing across levels of hierarchy to check.
