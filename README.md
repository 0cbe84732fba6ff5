# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 for the late-execution cluster of a server core. It holds up to 256 micro-ops that the core defers while they wait on long-latency results, captures their operands from six result ports into two copies of a 512-entry capture store, and issues the two oldest ready ops a cycle, with their operands, in program order. It also holds each tag's return to rename until every deferred reader has read it. The block has 1,600 pins on its north edge and 24 register-file macros. It is delivered in two revisions from one frozen netlist: the base revision at 1.30 ns, and the ECO revision at 1.25 ns, made from the base's routed layout by two scripted timing ECO rounds.

<img src="doc/doq_base.png" alt="Routed base revision" width="600">

The base revision as routed: register-file macros in blue, standard cells in green (darker where denser), the M5 and M6 power stripes in violet over the middle third, the M8 (orange) and M9 (red) straps over the east third, and the signal pins in black along the north edge. The ECO revision (`doc/doq_eco.png`, drawn the same way) differs from it in 16 cells, too few to see at this size. The *Integration notes* give the full key.

Both revisions are signed off. In one run of `make signoff` from a clean checkout (run 012 in `runs/`), the whole sign-off command ended SIGNOFF PASS on the base revision at 1.30 ns and on the ECO revision at 1.25 ns, and the project's own checks passed. Both configurations then passed the release bars of the sign-off command (`make release`, run 013). Release 1.0 is the commit that adds run 013, tagged `release-1.0`, and its figures come from run 012 on commit 0dc06ff, whose RTL, constraints and layout scripts it keeps.

## Targets and results

Figures come from the run of `make signoff` on commit 0dc06ff (run 012), whose layouts are bit for bit those of runs 006 to 011. Each names the run that gave it, and the run records are in `runs/`.

| Target | Limit | Base, 1.30 ns | ECO, 1.25 ns | Run |
|---|---|---|---|---|
| Setup slack, func, SS | at least 0 | +56.8 ps | +26.1 ps | 012, sign-off |
| Hold slack, func and shift, SS / TT / FF | at least 0 | +21.5 / +12.7 / +3.6 ps | +22.6 / +19.0 / +10.1 ps | 012, sign-off |
| Setup slack, shift, SS (10 ns) | at least 0 | +4,407 ps | +4,406 ps | 012, sign-off |
| Port skew, clock-pin slew at TT | 5% of the period, 60 ps | 33 ps, 54.9 ps | 33 ps, 54.9 ps | 012, sign-off |
| Utilization | 52% | 52.10% | 52.10% | 012, sign-off |
| SLVT share | at most 32% (base aims under 29%) | 1.97% | 1.97% | 012, measurement script |
| Static IR drop, worse rail | 3% per rail | 1.49% (estimate: macro power) | 1.54% (estimate: macro power) | 012, sign-off |
| Insertion stall, sustained workload of 50,000 cycles | under 2% of cycles | 0.534% (RTL, shared) | 0.534% | 012, testbench |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 (RTL, shared) | 3 and 3 | 012, testbench |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | as required | floorplan check, frozen check |
| Router violations, DRC, LVS | none | 0, 0 judged markers, 0 opens and shorts | 0, 0, 0 and 0 | 012, sign-off |
| Cells | about 50,000 planned, bound 100,000 | 70,061 synthesized, 96,727 placed | 96,733 placed | 012, sign-off |
| ECO instances touched | at most 3% of the base's | | 16 of 102,813 (0.02%) | 012, instance-share check |
| Die | 285.714 x 129.870 um, fixed at RTL freeze | 37,106 um2 | 37,106 um2 | 012, sign-off |
| Coverage, mutants caught | 90% lines and branches, 26 of 30 and 14 of 20 | 100%, 27 of 30 and 19 of 20 | same RTL | 012, sign-off |

## What is closed and what is open

Closed: both revisions at their periods, with every check of the sign-off command, the project's own checks, the hand-off views of both revisions and the release bars. The ECO touched 16 of the base's 102,813 instances. Open, and written down:

- The register files have a typical-only timing view, so every path into or out of them is an estimate, and power and IR drop rest on the specification's 1.0 mW a macro.
- The DRC deck of the sign-off command ran on 76 of the die's 377 windows, as it samples them.
- Four mutants survive the sign-off's draw. Each changes only `iss_data` of an invalid lane or nothing at the ports, as the specification's section Verification shows.
- In the hand-off sessions, which leave the input drivers out, hold at FF reads -0.9 ps on `scan_in[13]` and +0.8 ps on `res_value` port registers. Sign-off, with the neighbour's driver, reads +10.1 ps on that path in the ECO revision. The *Integration notes* say how to time those ports at the top.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. The synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, the flow through placement with its checks, the floorplan check and its bad case, equivalence of the placed netlist with the RTL, and sign-off's early check on the placed design |
| `make bench` | The twelve testbench runs |
| `make workload` | The sustained workload for 50,000 cycles at eight seeds, at write-buffer depths 4, 5 and 6 |
| `make model` | The reference model's self-test and buffer-stall figures |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, base revision to GDS |
| `make eco` | The ECO rounds on the base's routed layout, and the ECO revision in `build/eco/final` |
| `make signoff` | Both revisions from the RTL: synthesis, the base layout to GDS, the ECO rounds, both whole sign-off runs, equivalence of every routed netlist, and the project's own checks (four-state reset check, scan shift through every chain, measurements of both revisions, floorplan check, ECO instance share) |
| `make handoff` | GDS, LEF, Liberty, SPEF and SDC at SS, TT and FF, netlist and pin order of both revisions, into `build/handoff/base` and `build/handoff/eco` (`make handoff-base` or `make handoff-eco` for one) |
| `make growth`, `make eco-share` | Cell growth from synthesis to routing by class, and the ECO's share of touched instances |
| `make picture-base`, `make picture-eco` | The layout picture of a revision, `doc/doq_base.png` or `doc/doq_eco.png` |

`build/` may be a link to a folder elsewhere. `make` rebuilds every result from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with targets, sizes, clocking, verification and RTL freeze
- [doc/interface.rst](doc/interface.rst): every port, register and rule that you can see from outside
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, stages and the signals between them
- [doc/integration.rst](doc/integration.rst): the hand-off of both revisions, port budgets in ps, clock figures, reset, ECO rounds
- [doc/constraints.rst](doc/constraints.rst), [doc/floorplan.rst](doc/floorplan.rst), [doc/design_review.rst](doc/design_review.rst)
- [runs/index.rst](runs/index.rst): every run that decided something, with its record

The block is flat, so there is no timing across levels of hierarchy to check.
