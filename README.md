# doq, the deferred-operation queue

`doq` is a hard block in ASAP7 for the late-execution cluster of a server core. It holds up to 256 micro-ops that the core defers while they wait on long-latency results, captures their operands from six result ports into two copies of a 512-entry capture store, and issues the two oldest ready ops a cycle, with their operands, in program order. It also holds each tag's return to rename until every deferred reader has read it. The block has 1,600 pins on its north edge and 24 register-file macros, and is delivered at 1.30 ns (base revision), with a 1.25 ns revision to follow by timing ECO.

![Routed base revision](doc/doq_base.png)

The base revision as routed: register-file macros in blue, standard cells in green (darker where denser), the M5 and M6 power stripes in violet over the middle third, the M8 (orange) and M9 (red) straps over the east third, and the signal pins in black along the north edge. The *Integration notes* give the full key.

The base revision at 1.30 ns is signed off: the whole run of the sign-off command ended SIGNOFF PASS (run 006 in `runs/`). The ECO revision at 1.25 ns is not built yet.

## Targets and results

Figures come from commit c71d7d8, on the frozen outline. Each names the run that gave it, and the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS at 1.30 ns | at least 0 | +56.8 ps | 006, sign-off |
| Setup slack at 1.25 ns | at least 0 (ECO revision) | +38.0 ps after placement, ideal clocks | 002, placement |
| Hold slack, func and shift, SS / TT / FF | at least 0 | +21.5 / +12.7 / +3.6 ps | 006, sign-off |
| Port skew, clock-pin slew at TT | 65 ps, 60 ps | 33 ps, 54.9 ps | 006, sign-off |
| Utilization | 52% | 52.10% routed | 006, sign-off |
| SLVT share | at most 32% (base aims under 29%) | 1.97% | 006, measurement script |
| Static IR drop, VDD / VSS | 3% per rail | 1.49% / 1.23% (estimate: macro power) | 006, sign-off |
| Insertion stall, sustained workload | under 2% of cycles | 0.43% | 006, testbench |
| Result to captured, decision to port | at most 5 cycles each | 3 and 3 | 006, testbench |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | floorplan check |
| Router violations, DRC, LVS | none | 0, 0 judged markers, 0 opens and shorts | 006, sign-off |
| Cells | about 50,000 planned, bound 100,000 | 70,061 synthesized, 96,727 placed | 006, sign-off |
| Die | 2.2 to 1 | 285.714 x 129.870 um (37,106 um2) | 004, frozen outline |

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges every result and is not part of this repository. The synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, the flow through placement with its checks, the floorplan check and its bad case, equivalence of the placed netlist with the RTL, and sign-off's early check on the placed design |
| `make bench` | The twelve testbench runs |
| `make model` | The reference model's self-test and buffer-stall figures |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, layout to GDS |
| `make signoff` | Everything from the RTL to GDS, the whole sign-off run, and the project's own checks (four-state reset check, scan shift through every chain, measurements, floorplan check) |
| `make handoff` | GDS, LEF, Liberty, SPEF and SDC at SS, TT and FF, netlist and pin order of both revisions, into `build/handoff/base` and `build/handoff/eco` (`make handoff-base` or `make handoff-eco` for one) |
| `make picture-base`, `make picture-eco` | The layout picture of a revision, `doc/doq_base.png` or `doc/doq_eco.png` |

`build/` may be a link to a folder elsewhere. `make` rebuilds every result from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with targets, sizes, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): every port, register and rule that you can see from outside
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, stages and the signals between them
- [doc/constraints.rst](doc/constraints.rst), [doc/floorplan.rst](doc/floorplan.rst), [doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst)

The block is flat, so there is no timing across levels of hierarchy to check.
