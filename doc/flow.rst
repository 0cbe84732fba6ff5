Flow guide
==========

The flow takes ``doq`` from its RTL to GDS and to the hand-off views, in six configurations. Synthesis turns the frozen RTL into one netlist, and the router lays it out as the base revision at 1.30 ns. Two timing ECO rounds on the base's routed layout make the ECO revision at 1.25 ns, and two more rounds on that layout make the 1.20 ns revision. The compact derivative lays out the same netlist on a smaller outline with the settings of ``flow/compact/``. The low-power derivative is synthesized from the frozen RTL with the macro clock gates of ``rtl/lp/clock_gates.patch`` and laid out on the compact derivative's outline with the settings of ``flow/lp/`` over the compact derivative's. The speed derivative is synthesized at 1.10 ns from the low-power derivative's RTL with the further patches of ``rtl/lp1100/``, laid out on its own outline with the settings of ``flow/lp1100/`` over the low-power derivative's, and finished by two ECO rounds on its routed layout. The sign-off command ``signoff`` then judges each configuration, and the project's own scripts check what it does not measure.

You run every step with ``make`` from the top of the checkout, and ``make`` alone runs synthesis. Every result goes to ``build/``, which may be a link to a folder elsewhere, and ``make`` rebuilds every result from the committed files. Which tool runs each step, and its version, is listed in ``tools/README.rst``.

Before you start
----------------

You need the ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME``, the tools that ``tools/README.rst`` lists, Verilator, KLayout, Python 3 and the sign-off command ``signoff`` on the PATH. Before its first step, every flow target checks that the platform and the flow's commands are there, and stops with a message that names what is missing. Targets that read only committed or built files need Python alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make needs``
     - Checks that ``$FLOW_HOME``, its ASAP7 platform and every command of the flow are there, as every flow target does before it starts
   * - ``make needs-bad``
     - Runs make without ``$FLOW_HOME`` and with ``signoff`` left off the PATH, which must stop before the first step and name both

Building
--------

The base revision is built stage by stage in ``build/pnr/``, and each stage target runs the stages before it that are out of date. The *Floorplan* page, section Running the flow, says what the floorplan and placement stages check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth``
     - Synthesis of the frozen RTL into ``build/synth/doq.v``
   * - ``make floorplan``, ``make place``
     - The base layout through the floorplan, or through placement with its checks
   * - ``make cts``, ``make grt``, ``make route``
     - The clock tree with its timing repair, global routing, and detailed routing with fill
   * - ``make final``
     - The base revision to GDS, with its DEF and GDS in ``build/pnr/final``
   * - ``make gds``
     - Writes the base revision's GDS into ``build/pnr/final``
   * - ``make eco``, ``make eco1200``
     - The ECO rounds on the base's routed layout into ``build/eco/final``, and the 1.20 ns rounds on that layout into ``build/eco1200/final``
   * - ``make eco-round1``, ``make eco-round2``, ``make eco1200-round1``, ``make eco1200-round2``
     - One round with the rounds before it. A round runs again only when its start layout, scripts, period or margins have changed.
   * - ``make compact-final``, ``make compact-<stage>``
     - The compact derivative's layout into ``build/compact/final``, or one stage of it (``make compact-place`` and so on), with the flow settings of ``flow/compact/``
   * - ``make compact-measure-final``, ``make compact-outline``
     - The derivative's measuring pass in the base outline (``build/compact_measure``, outside CI), and the outline that 52% gives for its routed content. ``make compact-measure-<stage>`` runs one stage of the pass.
   * - ``make lp-rtl``, ``make lp-synth``
     - The low-power derivative's RTL (the frozen RTL with ``rtl/lp/clock_gates.patch``, in ``build/lp/rtl``), and its synthesis
   * - ``make lp-final``, ``make lp-<stage>``
     - The low-power derivative's layout into ``build/lp/final``, or one stage of it, with the flow settings of ``flow/lp/`` over the compact derivative's
   * - ``make lp1100-rtl``, ``make lp1100-synth``
     - The speed derivative's RTL (the low-power derivative's with the patches of ``rtl/lp1100/``, in ``build/lp1100/rtl``), and its synthesis at 1.10 ns. Synthesis runs again when its period or thresholds change.
   * - ``make lp1100-final``, ``make lp1100-<stage>``
     - The speed derivative's layout into ``build/lp1100/final``, or one stage of it, with the flow settings of ``flow/lp1100/`` over the low-power derivative's
   * - ``make lp1100-outline``
     - The outline that 52% gives for the speed derivative's routed content, into ``build/lp1100/outline.txt``
   * - ``make lp1100-eco``, ``make lp1100-eco-round1``, ``make lp1100-eco-round2``
     - The 1.20 ns revision's two rounds at 1.10 ns on the speed derivative's routed layout, into ``build/lp1100/eco/final``, or one round with the rounds before it. This is the layout that the derivative signs off and hands off.
   * - ``make picture-base``, ``make picture-eco``, ``make picture-1200``, ``make picture-compact``, ``make picture-lp``, ``make picture-lp1100``
     - The layout picture of a configuration from its routed DEF, ``doc/doq_base.png``, ``doc/doq_eco.png``, ``doc/doq_1200.png``, ``doc/doq_compact.png``, ``doc/doq_lp.png`` or ``doc/doq_lp1100.png``
   * - ``make place-picture``, ``make route-picture``
     - The base's placed and routed layout, drawn into ``doc/doq_placed.png`` and ``doc/doq_routed.png``

Checking
--------

These targets check one result at a time. ``make signoff`` runs most of them in turn, and you can run each alone once its inputs are built.

.. list-table:: Function
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make bench``, ``make lp-bench``, ``make lp1100-bench``
     - The twelve testbench runs on the frozen RTL, or on the low-power or speed derivative's RTL
   * - ``make straddle-bench``
     - The second testbench, ``tests/doq_straddle_tb.sv``, which the sign-off runs beside the twelve (``signoff/benches.toml``)
   * - ``make shift-bench``
     - The third testbench, ``tests/doq_shift_tb.sv``, on the RTL of the frozen netlist and of both derivatives: shift periods with free function inputs, each followed by a reset and checked traffic. CI and ``make signoff`` run it.
   * - ``make workload``
     - The sustained workload for 50,000 cycles at eight seeds, at write-buffer depths 4, 5 and 6
   * - ``make model``
     - The reference model's self-test and buffer-stall figures
   * - ``make lp-compare``, ``make lp1100-compare``
     - The twelve testbench runs on the frozen and on the low-power or speed derivative's RTL, compared cycle by cycle at the outputs that the interface defines
   * - ``make xcheck``, ``make xcheck-lp``, ``make xcheck-lp1100``
     - The four-state reset check on the RTL and the synthesized netlist, of the frozen design or of a derivative (``make xcheck-rtl`` and ``make xcheck-netlist`` run one half)

.. list-table:: Equivalence and scan
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make equivalence``
     - Proves ``NETLIST`` equal to the RTL, by default the synthesized netlist
   * - ``make equivalence-placed``, ``make equivalence-routed``
     - The same for the base's placed and routed netlist
   * - ``make equivalence-eco``, ``make equivalence-eco1200``
     - The same for the netlist of every round of an ECO revision (``make equivalence-eco-round1`` and so on for one)
   * - ``make equivalence-compact``
     - The same for the compact derivative's routed netlist
   * - ``make equivalence-lp``, ``make equivalence-lp-placed``
     - The low-power derivative's routed and placed netlist against its own RTL
   * - ``make equivalence-lp1100``, ``make equivalence-lp1100-placed``
     - The speed derivative's netlist after its ECO rounds, and its placed netlist, against its own RTL
   * - ``make equivalence-lp1100-rtl``
     - The speed derivative's RTL against the low-power derivative's synthesized netlist, which stands for that derivative's RTL
   * - ``make scan-sim``
     - Traces the chains of the base's placed netlist and shifts through every one
   * - ``make scan-sim-routed``, ``make scan-sim-eco``, ``make scan-sim-1200``
     - The same on the netlists that are delivered: the base's routed netlist and the final netlist of each ECO revision, which carry the hold buffers and ECO edits on the chain links
   * - ``make scan-sim-compact``, ``make scan-sim-lp``, ``make scan-sim-lp1100``
     - The same on a derivative's routed netlist, whose scan order changes after the clock tree, and fails on a chain that ends on a port register. The speed derivative's is the netlist after its ECO rounds.

.. list-table:: Layout figures
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make measure``, ``make measure-eco``, ``make measure-1200``, ``make measure-compact``, ``make measure-lp``, ``make measure-lp1100``
     - The targets that the sign-off command does not measure, for one configuration, from its final reports and workload log. The derivatives' utilization must lie within 0.3 points of 52%. The speed derivative is measured from the final reports of its last ECO round.
   * - ``make check-floorplan``, ``make compact-check-floorplan``, ``make lp-check-floorplan``, ``make lp1100-check-floorplan``
     - Holds a configuration's placed design and flow settings to the floorplan and scan targets
   * - ``make outline-figures``
     - The die, core, pin pitch, pin gaps, macro columns, channels and pair gaps of the placed base and of each other placed or routed layout that is built, against the documented figures in ``doc/outline_figures.txt``
   * - ``make growth``, ``make compact-growth``, ``make lp-growth``, ``make lp1100-growth``, ``make compact-measure-growth``
     - Cell growth by class from synthesis to routing, of the base, a derivative or the measuring pass
   * - ``make repair-classes``, ``make compact-repair-classes``
     - The buffers that placement repair keeps, classed by the rule that each tree fixed, for the base and the compact derivative
   * - ``make eco-share``, ``make eco-share-1200``
     - Each ECO revision's share of the base's instances that its rounds touched
   * - ``make eco1200-survey``, ``make eco1200-clocks``
     - The ECO revision's endpoints at 1.20 ns sorted by class before any round, and the sign-off clock figures of each 1.20 ns round's layout
   * - ``make lp1100-survey``
     - The low-power derivative's layout timed at 1.10 ns with sign-off parasitics: every endpoint under +25 ps at SS by class and unit, each macro clock gate's enable, and the port paths under +75 ps (inputs) or +85 ps (outputs) split into cell, wire and hold-buffer delay. ``LP1100_SURVEY_LAYOUT`` and the variables beside it in ``tools/eco.mk`` point it at another layout.
   * - ``make power-groups``
     - The power of the three derivatives by macro group and cell class, from their sign-off runs' per-instance power

Each script that judges a result has a bad case in ``tests/cases/``. Its target passes only when the script fails on that case with the expected messages.

.. list-table:: Bad cases
   :header-rows: 1
   :widths: 30 70

   * - Target
     - The check must fail on
   * - ``make check-floorplan-bad``
     - Pins off the north edge and out of order, macros facing away from each other, a flop outside the chains and signal wiring on M8
   * - ``make measure-bad``
     - An SLVT share of 40% and a workload log without the issue latency
   * - ``make growth-bad``
     - A cell that no class takes
   * - ``make repair-classes-bad``
     - A buffer whose input has no driver
   * - ``make eco-share-bad``
     - Moved instances over 3%, a DEF cut short, a base of fill alone and a missing DEF, while a new fill passes
   * - ``make scan-sim-bad``
     - A copy of the placed netlist with two scan links swapped
   * - ``make scan-end-bad``
     - A chain that ends on a port register
   * - ``make xcheck-bad``
     - The RTL and the netlist without reset (``make xcheck-rtl-bad`` and ``make xcheck-netlist-bad`` run one half)
   * - ``make lp-compare-bad``
     - A copy of the low-power derivative's RTL in which a read gate takes another copy's enable
   * - ``make lp1100-compare-bad``, ``make equivalence-lp1100-rtl-bad``
     - Copies of the speed derivative's RTL that must fail: one in which an issue queue entry no longer lands while entry 0 waits, for the comparison with the frozen RTL, and one in which the issue port's data register takes the complement of its input, for the equivalence check with the low-power derivative
   * - ``make lp1100-gate-assert-bad``
     - A copy of the speed derivative's RTL in which entry 2 of the issue queue opens its gate whenever entry 0 leaves, also while entry 2 is empty (``load_when_done[2]`` held at 1), on which the assertion at the entry gates must fire in every bench run. It runs outside CI.
   * - ``make straddle-bench-bad``
     - A copy of the RTL whose scoreboard gives every source of a transfer the block of its youngest op, on which the second testbench must fail. It runs outside CI.
   * - ``make shift-bench-bad``
     - A copy of the RTL whose release-request checks also judge mode shift, on which the third testbench must fail with both checks, and traffic after a free shift period without the reset, which its checks must find. CI runs it.
   * - ``make power-groups-bad``
     - A macro without clock activity, an activity that cannot be read, and an activity without the macro clock gates
   * - ``make handoff-sdc-bad``
     - Hand-off constraints that need more than plain SDC
   * - ``make handoff-compare-bad``
     - A hand-off port slack kinder than sign-off's, a port timed or listed in one table only, a word in place of a number and a missing table
   * - ``make release-sums-bad``
     - A changed and a missing file, in ``tests/cases/release_sums_bad``
   * - ``make outline-figures-bad``
     - The trial outline's pin pitch of 0.1672 um, in ``tests/cases/outline_figures_bad``

Sign-off
--------

``make signoff`` builds the three revisions and the three derivatives from the RTL and judges them. It first runs synthesis of the frozen RTL and of the derivatives' RTL, the base layout to GDS, the rounds of both ECO revisions, the derivatives' layouts, the speed derivative's ECO rounds and the three benches. Then, two at a time, it runs the six whole sign-off runs and the project's own checks: equivalence of every routed netlist with its RTL and of the speed derivative's RTL with the low-power derivative's, four-state reset checks, scan shift through every chain of the six delivered netlists, the derivatives' RTL comparisons, measurements of each configuration, floorplan checks, outline figures, the instance share of each ECO revision, and the sums of run 033. The power table of the three derivatives comes last.

Each sign-off run takes ``SIGNOFF_THREADS`` threads, four by default. Two runs of seven threads each fit the machine of run 033 alone, but not beside two layouts, where the kernel stopped one of them for lack of memory.

Every step runs even after one fails, so that one run lists all the open work. Each step writes its log to ``build/make_signoff/`` and a line to ``summary.txt`` there. The target passes only when every step passes and each sign-off run ends SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make signoff``
     - Every configuration from the RTL through its sign-off run and the project's own checks
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - The same, and writes each configuration's figures to ``runs/signoff.csv``
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - The same with the release bars in each sign-off run: each runs the command of ``make release-<configuration>``, into the sign-off folder of ``make signoff``. Its record bar compares the figures with ``runs/signoff.csv``, so the layouts must be those that wrote the rows.
   * - ``make signoff SIGNOFF_JOBS=<n>``
     - Runs n sign-off runs and checks side by side instead of two. Each sign-off run takes four threads.
   * - ``make signoff-run``, ``make signoff-run-eco``, ``make signoff-run-1200``, ``make signoff-run-compact``, ``make signoff-run-lp``, ``make signoff-run-lp1100``
     - One configuration's whole sign-off run, into ``build/signoff/``
   * - ``make early``, ``make compact-early``, ``make lp-early``, ``make lp1100-early``
     - The sign-off command's early check on the placed design of the base or of a derivative

Release
-------

A release run holds a configuration to the release bars of the sign-off command, which fail on any open item and compare its figures with ``runs/signoff.csv``. It therefore follows a ``make signoff SIGNOFF_FLAGS=--record`` on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make release``
     - The release bars of the sign-off command on the six configurations
   * - ``make release-base``, ``make release-eco``, ``make release-1200``, ``make release-compact``, ``make release-lp``, ``make release-lp1100``
     - The release bars on one configuration
   * - ``make release-sums``
     - Compares the three synthesized netlists and the six signed-off DEFs with the SHA-1 sums of run 033 in ``runs/run-033.sha1``, and fails on each file that differs or is missing (a step of ``make signoff``). Release 1.4's sums, of the RTL before the scoreboard's wanted block was mended, are in ``runs/release-1.4.sha1``.
   * - ``make release-sums-record``
     - Writes the sums of the files that the sums file lists from the build folder, after a whole sign-off run has judged them

Hand-off
--------

The hand-off views are written from each configuration's routed database with the parasitics of its whole sign-off run, so you run them after ``make signoff``. The *Integration notes*, section Hand-off views, list the files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make handoff``
     - GDS, LEF, Liberty, SPEF and SDC at SS, TT and FF, netlist and pin order of the three revisions and the three derivatives, into ``build/handoff/base``, ``build/handoff/eco``, ``build/handoff/1200``, ``build/handoff/compact``, ``build/handoff/lp`` and ``build/handoff/lp1100``. The speed derivative's views come from its ECO rounds' layout.
   * - ``make handoff-base``, ``make handoff-eco``, ``make handoff-1200``, ``make handoff-compact``, ``make handoff-lp``, ``make handoff-lp1100``
     - The views of one configuration. Those of the 1.20 ns revision and the derivatives fail on a negative hold in the views.
   * - ``make handoff-hold-<configuration>``
     - Reads the worst hold of each corner's views session and fails below zero (a step of the hand-off of the 1.20 ns revision and the derivatives)
   * - ``make handoff-compare``
     - Every port path of each configuration timed with the project's constraints and with the hand-off SDC, per mode and corner. It fails where the hand-off SDC is kinder.
   * - ``make handoff-compare-base`` and so on
     - The same comparison for one configuration

Continuous integration
----------------------

CI runs ``make ci`` on every landing, and the four placements run side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make ci``
     - Both halves below
   * - ``make ci-function``
     - The sign-off command's lock, design, bench, coverage and mutant checks, then the third testbench and its bad cases
   * - ``make ci-flow``
     - Synthesis of the three netlists, then four groups side by side. The base group runs placement, the floorplan check, the bad cases of the floorplan check, the hand-off SDC check, the port-slack comparison, the release sums, the needs check, the outline figures, the scan trace and the repair classes, then equivalence of the placed netlist with the RTL and the sign-off command's early check. The compact group runs the derivative's placement, its floorplan check and its early check. The low-power group runs the same for its derivative, the equivalence of its placed netlist with its own RTL, and the bad cases of its RTL comparison and power table. The speed group runs its derivative's placement, floorplan check, early check and the equivalence of its placed netlist with its own RTL, then the bad cases of its RTL comparison and of the equivalence check of its RTL.

Targets named ``ci-base``, ``ci-compact``, ``ci-lp``, ``ci-lp1100``, ``signoff-step-<step>``, ``eco-run-<round>``, ``eco1200-run-<round>``, ``lp1100-eco-run-<round>``, ``lp1100-bad-rtl-<case>`` and ``handoff-port-slack-...`` are steps of the targets above, and you do not run them alone.
