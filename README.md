# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 for the late-execution cluster of a server core. It holds up to 256 micro-ops that the core defers while they wait on long-latency results, captures their operands from six result ports into two copies of a 512-entry capture store, and issues the two oldest ready ops a cycle, with their operands, in program order. It also holds each tag's return to rename until every deferred reader has read it. The block has 1,600 pins on its north edge and 24 register-file macros. It is delivered in three revisions from one frozen netlist: the base revision at 1.30 ns; the ECO revision at 1.25 ns, made from the base's routed layout by two scripted timing ECO rounds; and the 1.20 ns revision, made from the ECO revision's routed layout by two more.

<img src="doc/doq_base.png" alt="Routed base revision" width="600">

The base revision as routed: register-file macros in blue, standard cells in green (darker where denser), the M5 and M6 power stripes in violet over the middle third, the M8 (orange) and M9 (red) straps over the east third, and the signal pins in black along the north edge. The ECO revision (`doc/doq_eco.png`) and the 1.20 ns revision (`doc/doq_1200.png`), drawn the same way, differ from it in 16 and 624 cells, too few to see at this size. The *Integration notes* give the full key.

All three revisions are signed off. In one run of `make signoff` from a clean checkout of commit a52b4f2 (run 018 in `runs/`), the whole sign-off command ended SIGNOFF PASS on the base revision at 1.30 ns, the ECO revision at 1.25 ns and the 1.20 ns revision at 1.20 ns, and the project's own checks passed. Run 020 repeated that run from a clean checkout of commit 75242af, with every figure equal and `runs/signoff.csv` byte for byte the same, and all three configurations then passed the release bars of the sign-off command (`make release`, run 020). Release 1.1 is the commit that adds run 020, tagged `release-1.1`; release 1.0 (tag `release-1.0`) held the first two revisions.

## Targets and results

Figures come from the run of `make signoff` on commit a52b4f2 (run 018), whose base and ECO layouts are bit for bit those of release 1.0; run 020 on commit 75242af gave the same figures, compared line by line with this table. Each names the run that gave it, and the run records are in `runs/`.

| Target | Limit | Base, 1.30 ns | ECO, 1.25 ns | 1.20 ns | Run |
|---|---|---|---|---|---|
| Setup slack, func, SS | at least 0; the ECO rounds aim at +25 ps | +56.8 ps | +26.1 ps | +25.6 ps | 018, sign-off |
| Hold slack, func and shift, SS / TT / FF | at least 0; the ECO rounds aim at +10 ps at FF | +21.5 / +12.7 / +3.6 ps | +22.6 / +19.0 / +10.1 ps | +22.6 / +19.0 / +10.5 ps | 018, sign-off |
| Setup slack, shift, SS (10 ns) | at least 0 | +4,407 ps | +4,406 ps | +4,427 ps | 018, sign-off |
| Port skew, clock-pin slew at TT | 5% of the period, 60 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 018, sign-off |
| Hold at FF in the hand-off views (ideal input edges) | none required; the 1.20 ns revision no negative hold | -0.4 ps | -0.4 ps | +5.3 ps | 019, hand-off sessions |
| Port slack with the hand-off SDC against sign-off's, every port, mode and corner | never more | -37.8 to 0 ps | -37.8 to 0 ps | -37.8 to 0 ps | 019, `make handoff-compare` |
| Utilization | 52% | 52.10% | 52.10% | 52.11% | 018, sign-off |
| SLVT share | at most 32% (base aims under 29%) | 1.97% | 1.97% | 2.06% | 018, measurement script |
| Static IR drop, worse rail | 3% per rail | 1.49% (estimate: macro power) | 1.54% (estimate) | 1.59% (estimate) | 018, sign-off |
| Power, sustained workload at the revision's period | none set | 154.5 mW (estimate) | 159.6 mW (estimate) | 165.1 mW (estimate) | 018, sign-off |
| Insertion stall, sustained workload of 50,000 cycles | under 2% of cycles | 0.534% (RTL, shared) | 0.534% | 0.534% | 018, testbench |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 (RTL, shared) | 3 and 3 | 3 and 3 | 018, testbench |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | as required | as required | floorplan check, frozen check |
| Router violations, DRC, LVS | none | 0, 0 judged markers, 0 opens and shorts | 0, 0, 0 and 0 | 0, 0, 0 and 0 | 018, sign-off |
| Cells | about 50,000 planned, bound 100,000 | 70,061 synthesized, 96,727 placed | 96,733 placed | 96,747 placed | 018, sign-off |
| ECO instances touched, since the base | at most 3% of the base's | | 16 of 102,813 (0.02%) | 624 of 102,813 (0.61%) | 018, instance-share check |
| Die | 285.714 x 129.870 um, fixed at RTL freeze | 37,106 um2 | 37,106 um2 | 37,106 um2 | 018, sign-off |
| Coverage, mutants caught | 90% lines and branches, 26 of 30 and 14 of 20 | 100%, 27 of 30 and 19 of 20 | same RTL | same RTL | 018, sign-off |

## What is closed and what is open

Closed: the three revisions at their periods, with every check of the sign-off command, the project's own checks, the hand-off views of all three, and hand-off constraints that give no port path more slack than sign-off does at any corner. The 1.20 ns revision kept the margins that the ECO revision kept, 25 ps of setup at SS and 10 ps of hold at FF, and its rounds touched 624 of the base's 102,813 instances with the ECO revision's. Open, and written down:

- The register files have a typical-only timing view, so every path into or out of them is an estimate, and power and IR drop rest on the specification's 1.0 mW a macro.
- The DRC deck of the sign-off command ran on 76 of the die's 377 windows, as it samples them.
- Four mutants survive the sign-off's draw. Each changes only `iss_data` of an invalid lane or nothing at the ports, as the specification's section Verification shows.
- The hand-off SDC files leave out sign-off's common-path credit on output paths, so output ports read up to 37.8 ps less slack with them than in sign-off (run 019).
- In the sessions that write the timing views, which leave the input drivers out, hold at FF reads -0.4 ps on `res_value[279]` and -0.3 ps on `scan_in[13]` in the base and ECO revisions, as released. Timed behind the neighbour's driver, as sign-off times them, they hold at least +14.7 ps. The *Integration notes* say how to time those ports at the top. The 1.20 ns revision pads them and reads +5.3 ps.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. The synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, the flow through placement with its checks, the floorplan check and its bad case, the bad cases of the hand-off SDC check, the port-slack comparison, the release sums, the needs check, the outline figures, the scan trace's chain ends and the repair classes, equivalence of the placed netlist with the RTL, sign-off's early check on the placed design, and the compact derivative's placement with its checks, its floorplan check on its own outline and sign-off's early check on it |
| `make bench` | The twelve testbench runs |
| `make workload` | The sustained workload for 50,000 cycles at eight seeds, at write-buffer depths 4, 5 and 6 |
| `make model` | The reference model's self-test and buffer-stall figures |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, base revision to GDS |
| `make eco`, `make eco1200` | The ECO rounds on the base's routed layout into `build/eco/final`, and the 1.20 ns rounds on that layout into `build/eco1200/final` |
| `make eco1200-survey`, `make eco1200-clocks` | The ECO revision's endpoints at 1.20 ns sorted by class before any round, and the sign-off clock figures of each 1.20 ns round's layout |
| `make signoff` | The three revisions and the compact derivative from the RTL: synthesis, the base layout to GDS, the rounds of both ECO revisions, the derivative's layout, the bench, then, two at a time, the four whole sign-off runs and the project's own checks (equivalence of every routed netlist, four-state reset check, scan shift through every chain, measurements of each configuration, floorplan checks, outline figures, instance share of each ECO revision, and the release 1.1 sums of the netlist and the three released DEFs) |
| `make release` | The release bars of the sign-off command on the three configurations, after a `make signoff SIGNOFF_FLAGS=--record` |
| `make handoff` | GDS, LEF, Liberty, SPEF and SDC at SS, TT and FF, netlist and pin order of the three revisions and the compact derivative, into `build/handoff/base`, `build/handoff/eco`, `build/handoff/1200` and `build/handoff/compact` (`make handoff-base` and so on for one), after `make signoff`, whose parasitics it hands off; the 1.20 ns revision's and the derivative's fail on a negative hold in the views |
| `make handoff-compare` | Every port path of each revision timed with the project's constraints and with the hand-off SDC, per mode and corner; fails where the hand-off SDC is kinder |
| `make growth`, `make eco-share`, `make eco-share-1200` | Cell growth from synthesis to routing by class, and each ECO revision's share of touched instances |
| `make picture-base`, `make picture-eco`, `make picture-1200`, `make picture-compact` | The layout picture of a configuration, `doc/doq_base.png`, `doc/doq_eco.png`, `doc/doq_1200.png` or `doc/doq_compact.png` |
| `make compact-final`, `make compact-<stage>` | The compact derivative's layout into `build/compact/final`, or one stage of it, with the flow settings of `flow/compact/` |
| `make compact-measure-final`, `make compact-measure-growth`, `make compact-outline` | The derivative's measuring pass in the base outline (`build/compact_measure`, outside CI), its cell growth by class, and the outline that 52% gives for its routed content |
| `make compact-growth`, `make compact-repair-classes`, `make repair-classes` | Cell growth of the derivative by class, and the buffers that placement repair keeps, classed by the rule that each tree fixed, for the derivative and the base |
| `make scan-sim-compact`, `make equivalence-compact`, `make measure-compact`, `make compact-check-floorplan` | The derivative's own checks, as `make signoff` runs them |
| `make scan-end-bad`, `make repair-classes-bad` | The scan trace on a chain that ends on a port register, and the repair classes on a buffer whose input has no driver, which must fail |
| `make release-sums` | Compares the synthesized netlist and the three routed DEFs with the SHA-1 sums of release 1.1 in `runs/release-1.1.sha1`, and fails on each file that differs or is missing (a step of `make signoff`) |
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
- [doc/integration.rst](doc/integration.rst): the hand-off of the three revisions and the compact derivative, port budgets in ps and how the hand-off SDC counts them, clock figures, reset, scan chains, ECO rounds
- [doc/constraints.rst](doc/constraints.rst), [doc/floorplan.rst](doc/floorplan.rst), [doc/design_review.rst](doc/design_review.rst)
- [runs/index.rst](runs/index.rst): every run that decided something, with its record

The block is flat, so there is no timing across levels of hierarchy to check.
