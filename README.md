# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 for the late-execution cluster of a server core. It holds up to 256 micro-ops that the core defers while they wait on long-latency results, captures their operands from six result ports into two copies of a 512-entry capture store, and issues the two oldest ready ops a cycle, with their operands, in program order. It also holds each tag's return to rename until every deferred reader has read it. The block has 1,600 pins on its north edge and 24 register-file macros. It is delivered in three revisions from one frozen netlist: the base revision at 1.30 ns; the ECO revision at 1.25 ns, made from the base's routed layout by two scripted timing ECO rounds; and the 1.20 ns revision, made from the ECO revision's routed layout by two more. A compact derivative of the base at 1.30 ns, from the same RTL, netlist, macros, pin order and constraints, removes area that serves no function and takes the smaller outline that 52% utilization gives for the rest, for a later stepping. A low-power derivative of the compact derivative, on the same outline and pins, clocks each register-file port through a clock gate that opens only when the port is used, which takes the sustained workload from 154 mW to 87 mW.

<img src="doc/doq_base.png" alt="Routed base revision" width="600">

The base revision as routed: register-file macros in blue, standard cells in green (darker where denser), the M5 and M6 power stripes in violet over the middle third, the M8 (orange) and M9 (red) straps over the east third, and the signal pins in black along the north edge. The ECO revision (`doc/doq_eco.png`) and the 1.20 ns revision (`doc/doq_1200.png`), drawn the same way, differ from it in 16 and 624 cells, too few to see at this size. The compact derivative (`doc/doq_compact.png`) is drawn the same way on its own outline; its cells gather towards the middle and the north, as its placement density of 0.70 has them. The low-power derivative (`doc/doq_lp.png`) looks the same at this size; its 32 macro clock gates stand in the channels between the macro columns. The *Integration notes* give the full key.

The three revisions and the two derivatives are signed off and released as release 1.3 (tag `release-1.3` on commit 773226a, which gives these figures; run 028 in `runs/`). In one run of `make signoff` from a clean checkout of commit 7eb69c9 that lay beside the locked limits, the whole sign-off command ended SIGNOFF PASS on the base revision at 1.30 ns, the ECO revision at 1.25 ns, the 1.20 ns revision at 1.20 ns, the compact derivative and the low-power derivative at 1.30 ns, each with its lock check passed, and every project check passed. The netlists and the five routed DEFs came out with the SHA-1 sums of `runs/release-1.3.sha1`: release 1.1's for the netlist and the three revisions, release 1.2's for the compact derivative, and run 027's for the low-power derivative. The release bars then passed on the low-power derivative, the compact derivative and the base revision; those of the ECO and 1.20 ns revisions were not run again for this release, whose layouts and records equal release 1.2's, on which they passed (run 026). The hand-off of all five passed its checks. Release 1.2 (tag `release-1.2`, run 026) holds the first four configurations, release 1.1 (tag `release-1.1`, run 020) the three revisions, and release 1.0 (tag `release-1.0`) the first two.

## Targets and results

Figures come from the run of `make signoff` on commit 7eb69c9 (run 028), which gave the four released configurations the figures of runs 018, 020, 023 and 026, compared line by line with this table, and the low-power derivative those of run 027's layout B, which it built again bit for bit; the hand-off rows come from runs 019 and 028, and the cell classes from runs 007, 025 and 027. Each names the run that gave it, and the run records are in `runs/`.

| Target | Limit | Base, 1.30 ns | ECO, 1.25 ns | 1.20 ns | Compact, 1.30 ns | Low-power, 1.30 ns | Run |
|---|---|---|---|---|---|---|---|
| Setup slack, func, SS | at least 0; the ECO rounds and the derivatives aim at +25 ps | +56.8 ps | +26.1 ps | +25.6 ps | +56.2 ps | +59.3 ps | 028, sign-off |
| Hold slack, func and shift, SS / TT / FF | at least 0; the ECO rounds aim at +10 ps at FF, the derivatives at +5 ps | +21.5 / +12.7 / +3.6 ps | +22.6 / +19.0 / +10.1 ps | +22.6 / +19.0 / +10.5 ps | +35.9 / +21.6 / +6.8 ps | +27.2 / +17.3 / +7.9 ps | 028, sign-off |
| Setup slack, shift, SS (10 ns) | at least 0 | +4,407 ps | +4,406 ps | +4,427 ps | +4,407 ps | +4,411 ps | 028, sign-off |
| Port skew, clock-pin slew at TT | 5% of the period, 60 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 12 ps, 35.1 ps | 12 ps, 48.4 ps | 028, sign-off |
| Hold at FF in the hand-off views (ideal input edges) | none required; the 1.20 ns revision and the derivatives no negative hold | -0.4 ps | -0.4 ps | +5.3 ps | +4.6 ps | +2.6 ps | 019; 028, hand-off sessions |
| Port slack with the hand-off SDC against sign-off's, every port, mode and corner | never more | -37.8 to 0 ps | -37.8 to 0 ps | -37.8 to 0 ps | -32.8 to 0 ps | -40.9 to 0 ps | 019; 028, `make handoff-compare` |
| Utilization | 52%; the derivatives 52% within 0.3 points | 52.10% | 52.10% | 52.11% | 52.23% | 51.72% | 028, sign-off and measurement script |
| SLVT share | at most 32% (base and derivatives aim under 29%) | 1.97% | 1.97% | 2.06% | 0.54% | 4.45% | 028, measurement script |
| Static IR drop, worse rail | 3% per rail | 1.49% (estimate: macro power) | 1.54% (estimate) | 1.59% (estimate) | 1.79% (estimate) | 0.90% (estimate) | 028, sign-off |
| Power, sustained workload at the period | compact at most 154.4 mW, low-power at most 100 mW | 154.5 mW (estimate) | 159.6 mW (estimate) | 165.1 mW (estimate) | 153.84 mW (estimate) | 87.31 mW (estimate) | 028, sign-off |
| Insertion stall, sustained workload of 50,000 cycles | under 2% of cycles | 0.534% (RTL, shared) | 0.534% | 0.534% | 0.534% | 0.534% | 028, testbench |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 (RTL, shared) | 3 and 3 | 3 and 3 | 3 and 3 | 3 and 3 | 028, testbench |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | as required | as required | as required | as required | floorplan check, frozen check |
| Router violations, DRC, LVS | none | 0, 0 judged markers, 0 opens and shorts | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 028, sign-off |
| Cells | about 50,000 planned, bound 100,000 | 70,061 synthesized, 96,727 placed | 96,733 placed | 96,747 placed | 90,208 placed | 69,916 synthesized, 87,037 placed | 028, sign-off |
| Cell area; taps and end caps; macros | none | 12,613.0; 176.8; 5,617.9 um2 | 12,613.5 um2 | 12,614.5 um2 | 12,193.1; 172.2; 5,617.9 um2 | 12,019.4; 172.2; 5,617.9 um2 | 028, sign-off; 007, 025 and 027, cell growth |
| Cells by class: placement repair, slew/cap/fanout repair, setup repair | none | 11,831 (808.0 um2), 673 (73.5), 1,520 (95.5) | | | 11,532 (804.9 um2), 624 (83.2), 1,376 (89.8) | 8,947 (656.1 um2), 688 (76.7), 1,035 (62.9) | 007, 025 and 027, cell growth |
| Tie cells | none | 1,548 (67.7 um2) | | | 60 (2.6 um2) | 60 (2.6 um2) | 007, 025 and 027, cell growth |
| Hold buffers: scan paths, input ports, macro inputs, other | none; the compact derivative aims at 515 or fewer on scan paths, the low-power derivative at about 200 | 5,151 (414.3 um2), 2,854 (247.0), 1,019 (79.8), 1,683 (140.3) | | | 213 (17.3 um2), 2,893 (244.9), 1,100 (89.1), 1,671 (133.8) | 201 (16.3 um2), 3,192 (278.8), 590 (45.5), 1,444 (117.6) | 007, 025 and 027, cell growth |
| ECO instances touched, since the base | at most 3% of the base's | | 16 of 102,813 (0.02%) | 624 of 102,813 (0.61%) |  | | 028, instance-share check |
| Die | base: 285.714 x 129.870 um, fixed at RTL freeze; derivatives: 36,185.0 to 36,186.5 um2 | 37,106 um2 | 37,106 um2 | 37,106 um2 | 282.150 x 128.250 um, 36,186 um2 | 282.150 x 128.250 um, 36,186 um2 | 028, sign-off |
| Coverage, mutants caught | 90% lines and branches, 26 of 30 and 14 of 20 | 100%, 27 of 30 and 19 of 20 | same RTL | same RTL | same RTL, the same | 100% lines, 98.3% branches, 27 of 30 and 19 of 20 | 028, sign-off |

## What is closed and what is open

Closed: the three revisions at their periods and both derivatives at 1.30 ns, with every check of the sign-off command, the project's own checks, the hand-off views of all five, and hand-off constraints that give no port path more slack than sign-off does at any corner; a rebuild from the RTL gives the netlists and the five routed DEFs bit for bit (`make release-sums`, a step of `make signoff`, against `runs/release-1.3.sha1`). The low-power derivative gates each register-file port's clock with that port's enable and takes 87.31 mW in the sustained workload instead of the compact derivative's 153.84 mW, within its limit of 100 mW, on the same outline and pins at 51.72%; the twelve testbench runs give the same outputs on its RTL as on the frozen RTL in every compared cycle, and an assertion at each gate holds that no enabled port meets a closed gate (runs 027 and 028). The derivative sits on a die 920 um2 smaller with 419.9 um2 fewer cells, routed at 52.23% on its locked outline: its scan chains run by clock-gate group and tree leaf and need 213 hold buffers instead of 5,151, its write masks take 48 tie cells instead of 1,536, no chain ends on a register that samples a port, its setup repair rebuilds no logic (1,432 cells in run 022, whose long scan links caused them, run 024), and its views read no negative hold (run 025). Open, and written down:

- The buffers that repair inside timing-driven placement keeps were classed by rule (fanout 296, slew 250, timing 247, capacitance 11 um2 in the base) and their causes found, but no setting that removed them held setup and congestion on the derived outline: the derivative keeps 11,532 of them, 804.9 um2 (runs 021, 022 and 025, `signoff/pending`).
- The derivative's hold buffers behind the input ports still move with each layout: the ports all sit just above the repair's margin after the clock tree, and the repair at global route pads ends that meet it narrowly, so a small shift adds a buffer to hundreds of ports (869, 713, 91 and 92 in four layouts). Repairing the ports to the views' need alone raised their count from 2,893 to 4,185 (run 025).
- The derivative's scan paths take 213 hold buffers, 61 more than run 022's 152: its shorter leaf order joins more leaves of different parents of the clock tree (run 024).
- Four of the derivative's chains start 123 to 291 um from their `scan_in` pin, since gated groups lie at least about 55 um from the scan pins; the long wire is on the port's side.
- The low-power derivative's power, like every macro figure, rests on the register file's typical-only view and its clock-pin energy; a macro that gates its own clock would save less. Its RTL comparison with the frozen RTL runs at RTL only, in two-state simulation, and cannot see `scan_out`, data under a low valid, macro contents before they are read or scan mode.
- The low-power derivative keeps 8,947 buffers from the repair inside placement (656.1 um2), 2,585 fewer than the compact derivative, and the cause of the difference was not traced (run 027).
- `make release` ran on three of the five configurations in run 028 (low-power, compact, base, all SIGNOFF PASS with their records 20 of 20). The release bars of the ECO and 1.20 ns revisions did not fit the session after the release run and were not repeated; their routed DEFs and records are release 1.2's, where they passed (run 026).
- Chains 0, 1 and 13 of the released revisions end on registers that sample `dsp_uop[329]`, `dsp_uop[469]` and `rel_req_tag[8]`; the *Integration notes* say what that means for `scan_out` in functional mode.
- The register files have a typical-only timing view, so every path into or out of them is an estimate, and power and IR drop rest on the specification's 1.0 mW a macro.
- The DRC deck of the sign-off command ran on 76 of the die's 377 windows, as it samples them.
- Four mutants survive the sign-off's draw. Each changes only `iss_data` of an invalid lane or nothing at the ports, as the specification's section Verification shows.
- The hand-off SDC files leave out sign-off's common-path credit on output paths, so output ports read up to 37.8 ps less slack with them than in sign-off (run 019).
- In the sessions that write the timing views, which leave the input drivers out, hold at FF reads -0.4 ps on `res_value[279]` and -0.3 ps on `scan_in[13]` in the base and ECO revisions, as released. Timed behind the neighbour's driver, as sign-off times them, they hold at least +14.7 ps. The *Integration notes* say how to time those ports at the top. The 1.20 ns revision pads them and reads +5.3 ps, and the derivatives repair them in their flow against near-ideal input edges (runs 025 and 028).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. The synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, the flow through placement with its checks, the floorplan check and its bad case, the bad cases of the hand-off SDC check, the port-slack comparison, the release sums, the needs check, the outline figures, the scan trace's chain ends and the repair classes, equivalence of the placed netlist with the RTL, sign-off's early check on the placed design, the compact and the low-power derivative's placements with their checks, floorplan checks on their outline and sign-off's early checks on them, equivalence of the low-power derivative's placed netlist with its own RTL, the bad case of its RTL comparison and the bad cases of the power table; the three placements run side by side |
| `make bench` | The twelve testbench runs |
| `make workload` | The sustained workload for 50,000 cycles at eight seeds, at write-buffer depths 4, 5 and 6 |
| `make model` | The reference model's self-test and buffer-stall figures |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, base revision to GDS |
| `make eco`, `make eco1200` | The ECO rounds on the base's routed layout into `build/eco/final`, and the 1.20 ns rounds on that layout into `build/eco1200/final` |
| `make eco1200-survey`, `make eco1200-clocks` | The ECO revision's endpoints at 1.20 ns sorted by class before any round, and the sign-off clock figures of each 1.20 ns round's layout |
| `make signoff` | The three revisions and the two derivatives from the RTL: synthesis of the frozen and of the low-power derivative's RTL, the base layout to GDS, the rounds of both ECO revisions, both derivatives' layouts, both benches, then, two at a time, the five whole sign-off runs and the project's own checks (equivalence of every routed netlist with its RTL, four-state reset checks, scan shift through every chain, the low-power derivative's RTL comparison, measurements of each configuration, floorplan checks, outline figures, instance share of each ECO revision, and the release 1.3 sums), and last the power table of the two derivatives |
| `make release` | The release bars of the sign-off command on the five configurations, after a `make signoff SIGNOFF_FLAGS=--record` |
| `make handoff` | GDS, LEF, Liberty, SPEF and SDC at SS, TT and FF, netlist and pin order of the three revisions and the two derivatives, into `build/handoff/base`, `build/handoff/eco`, `build/handoff/1200`, `build/handoff/compact` and `build/handoff/lp` (`make handoff-base` and so on for one), after `make signoff`, whose parasitics it hands off; the 1.20 ns revision's and the derivatives' fail on a negative hold in the views |
| `make handoff-compare` | Every port path of each revision timed with the project's constraints and with the hand-off SDC, per mode and corner; fails where the hand-off SDC is kinder |
| `make growth`, `make eco-share`, `make eco-share-1200` | Cell growth from synthesis to routing by class, and each ECO revision's share of touched instances |
| `make picture-base`, `make picture-eco`, `make picture-1200`, `make picture-compact`, `make picture-lp` | The layout picture of a configuration, `doc/doq_base.png`, `doc/doq_eco.png`, `doc/doq_1200.png`, `doc/doq_compact.png` or `doc/doq_lp.png` |
| `make compact-final`, `make compact-<stage>` | The compact derivative's layout into `build/compact/final`, or one stage of it, with the flow settings of `flow/compact/` |
| `make compact-measure-final`, `make compact-measure-growth`, `make compact-outline` | The derivative's measuring pass in the base outline (`build/compact_measure`, outside CI), its cell growth by class, and the outline that 52% gives for its routed content |
| `make compact-growth`, `make compact-repair-classes`, `make repair-classes` | Cell growth of the derivative by class, and the buffers that placement repair keeps, classed by the rule that each tree fixed, for the derivative and the base |
| `make scan-sim-compact`, `make equivalence-compact`, `make measure-compact`, `make compact-check-floorplan` | The derivative's own checks, as `make signoff` runs them |
| `make lp-rtl`, `make lp-synth`, `make lp-final`, `make lp-<stage>` | The low-power derivative's RTL (the frozen RTL with `rtl/lp/clock_gates.patch`, in `build/lp/rtl`), its synthesis, and its layout into `build/lp/final`, or one stage of it, with the flow settings of `flow/lp/` over the compact derivative's |
| `make lp-compare`, `make lp-compare-bad` | The twelve testbench runs on the frozen and on the derivative's RTL, compared cycle by cycle at the outputs that the interface defines, and the same on a copy in which a read gate takes another copy's enable, which must fail |
| `make equivalence-lp`, `make equivalence-lp-placed`, `make xcheck-lp`, `make scan-sim-lp`, `make measure-lp`, `make lp-check-floorplan`, `make lp-bench`, `make lp-growth` | The low-power derivative's own checks, as `make signoff` and CI run them, its bench and its cell growth |
| `make power-groups`, `make power-groups-bad` | The power of the two derivatives by macro group and cell class from their sign-off runs' per-instance power, and the table on a macro without clock activity and on an unparsed activity, which must fail |
| `make scan-end-bad`, `make repair-classes-bad` | The scan trace on a chain that ends on a port register, and the repair classes on a buffer whose input has no driver, which must fail |
| `make release-sums` | Compares the synthesized netlists and the five routed DEFs with the SHA-1 sums of release 1.3 in `runs/release-1.3.sha1` (release 1.1's four, release 1.2's compact derivative's DEF, and the low-power derivative's netlist and DEF), and fails on each file that differs or is missing (a step of `make signoff`) |
| `make release-sums-bad` | The same comparison on `tests/cases/release_sums_bad`, which must fail on a changed and on a missing file |
| `make outline-figures` | The die, core, pin pitch, pin gaps, macro columns, channels and pair gaps of the placed base and of each routed revision that is built, against the documented figures in `doc/outline_figures.txt` |
| `make outline-figures-bad` | The same comparison on `tests/cases/outline_figures_bad`, which must fail on the trial outline's pin pitch of 0.1672 um |
| `make needs` | Checks that `$FLOW_HOME`, its ASAP7 platform and every command of the flow are there, as every flow target does before it starts |
| `make needs-bad` | Runs make without `$FLOW_HOME` and with `signoff` left off the PATH, which must stop before the first step and name both |

`build/` may be a link to a folder elsewhere. `make` rebuilds every result from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with targets, sizes, clocking, verification and RTL freeze
- [doc/interface.rst](doc/interface.rst): every port, register and rule that you can see from outside
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, stages and the signals between them
- [doc/integration.rst](doc/integration.rst): the hand-off of the three revisions and the two derivatives, port budgets in ps and how the hand-off SDC counts them, clock figures, reset, scan chains, ECO rounds
- [doc/constraints.rst](doc/constraints.rst), [doc/floorplan.rst](doc/floorplan.rst), [doc/design_review.rst](doc/design_review.rst)
- [runs/index.rst](runs/index.rst): every run that decided something, with its record

The block is flat, so there is no timing across levels of hierarchy to check.
