Release 1.4
===========

Release 1.4 adds the speed derivative ``doq_lp1100`` of runs 029 to 031, now that its die window stands in its locked limits, to the three revisions and the two derivatives of release 1.3, which stay as released. It holds the review findings F1 to F3 (*Design review*).

Before the release run
----------------------

The lock was copied in first (``rsync -rl --exclude pending``): ``signoff/doq_lp1100.limits.toml`` gains the goal on ``die_area_um2`` from 36,185.0 to 36,186.5 um2, and no other locked file changed (commit 3a34843).

F1 (commit 44afbea): an assertion beside each entry gate of the issue queue, in ``rtl/lp1100/issue_gate_enables.patch``, holds that the gate opens only in reset, while the entry holds an op, or when an op lands in it. ``make lp1100-gate-assert-bad`` applies run 031's surviving mutant, ``load_when_done[2]`` stuck at 1 (``tests/cases/lp1100_bad/gate_open.patch``), to a copy of the derivative's RTL and runs the twelve bench runs on it. It was run once by hand, in a second working tree that held this commit's files before they were committed, with a build folder of its own:

.. code-block:: text

   bench: test=smoke,seed=1            FAIL   0.0 s
   ...
   bench: test=workload,seed=1         FAIL   0.0 s
   0 passed, 12 failed, 0.1 s of runs
   lp1100-gate-assert-bad: the entry-gate assertion fired in all 12 runs, as expected

   [5000] %Error: doq_issue.sv:266: Assertion failed in doq_tb.dut.u_issue.g_entry[2]: entry 2 gate opens while the entry is empty and no op lands in it

In the same working tree, ``make lp1100-bench`` passed 12 of 12 on the RTL with the assertion, ``make xcheck-lp1100`` ended XCHECK PASS, ``make lp1100-synth`` wrote the netlist with SHA-1 8b2f9daa..., and ``make lp1100-eco`` wrote the routed DEF 4f3c1824... and the ECO stage's DEF d0596fb5..., each equal to the file that run 031 signed off. The assertion adds no logic.

F2: run 031's record keeps one heading "Not checked". F3: the README's ``make ci`` row names the speed derivative's group; the flow guide named it already. ``runs/release-1.4.sha1`` holds release 1.3's seven sums unchanged and the speed derivative's netlist and ECO-stage DEF (commit 17bfb9d). The README, the flow guide, the design review and run 031 changed in commit 01945cc, which the release run built.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 01945cc that lay beside the folder of the locked limits, with an empty ``build/`` folder. With ``--release`` each of the six sign-off runs is the command of ``make release-<configuration>`` (``signoff run signoff/<name>.toml -j 4 --release``), written into the sign-off folder of ``make signoff``; so one run of each configuration judged every check and the release bars, and the power table, hand-off and measurements read it. No record was written: no figure was expected to move, and every record bar passed.

The first start, at 01:42:44 UTC, built the synthesized netlist, the base and both ECO revisions, the compact and the low-power derivatives and the speed derivative's layout. To have the speed derivative's ECO stage ready sooner, ``make lp1100-eco`` was started by hand in the same clone at 02:10:00; ``make signoff`` reached its own ``lp1100-eco`` step while that ran, and the sign-off command refused the second run into the same folder (``SIGNOFF ERROR: another run is using .../lp1100/eco/round2/start; give another --out``), so the step failed. The hand-started make ended with exit 0 at 02:24:50, after ``make signoff`` had begun its first two sign-off runs at 02:21:35 on a layout that was still being written. ``make signoff`` was therefore stopped at 02:27 and started again at 02:27:15 in the same clone and build folder. Its second start found every build current (synthesis, the base and each ECO round, each derivative's stages: 02:27:16 to 02:29:40), ran the three benches again, and from 02:30:02 ran the six sign-off runs two at a time and the project's own checks, and last the power table. Every built file that the release holds was then compared with its recorded SHA-1 sum (section Release sums), so the results are those that the committed files build.

From 01:42:52 the machine also ran ``.ci/run`` in another fresh clone of commit 01945cc with an empty HOME: it passed in 20 minutes 7 seconds beside ``make signoff``'s builds, over the aim of 20 minutes; alone it took 15 minutes 52 seconds (section CI).

Each sign-off run's lock check compared the project with the locked files and passed.

``make signoff`` ended with exit 0 at 05:22:19 (2 hours 55 minutes after its second start). Its summary, 48 steps:

.. code-block:: text

   synth                pass
   final                pass
   eco                  pass
   eco1200              pass
   compact-final        pass
   lp-final             pass
   lp1100-final         pass
   lp1100-eco           pass
   bench                pass
   lp-bench             pass
   lp1100-bench         pass
   signoff-run-lp       pass
   signoff-run-lp1100   pass
   signoff-run-compact  pass
   signoff-run          pass
   signoff-run-eco      pass
   equivalence-routed   pass
   equivalence-eco      pass
   equivalence-eco1200  pass
   equivalence-compact  pass
   equivalence-lp       pass
   equivalence-lp1100   pass
   equivalence-lp1100-rtl pass
   eco-share            pass
   eco-share-1200       pass
   xcheck               pass
   xcheck-lp            pass
   xcheck-lp1100        pass
   scan-sim             pass
   scan-sim-compact     pass
   scan-sim-lp          pass
   scan-sim-lp1100      pass
   lp-compare           pass
   lp1100-compare       pass
   measure              pass
   measure-eco          pass
   measure-1200         pass
   measure-compact      pass
   measure-lp           pass
   measure-lp1100       pass
   check-floorplan      pass
   compact-check-floorplan pass
   lp-check-floorplan   pass
   lp1100-check-floorplan pass
   outline-figures      pass
   release-sums         pass
   signoff-run-1200     pass
   power-groups         pass

Every sign-off run ended SIGNOFF PASS with the release bars applied, and every own check passed. ``signoff/pending`` holds one row, the project's own ``growth:`` row, which no sign-off check judges.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS doq_lp1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run compared its figures with ``runs/signoff.csv`` (``record``, 20 of 20 items in each) and found nothing open. The speed derivative's ``goals`` check judged its new die window: ``die_area_um2`` 36,185.7375 um2 against at least 36,185.0 and at most 36,186.5. The ECO and 1.20 ns revisions passed the release bars for the first time since release 1.2 (run 026). ``signoff/pending`` still holds its one row, the project's own ``growth:`` row on the compact derivative's placement-repair buffers, which no sign-off check judges.

Run times: ``doq_lp`` 02:30 to 03:20, ``doq_lp1100`` 02:30 to 03:28, ``doq_compact`` 03:20 to 04:15, ``doq`` 03:28 to 04:25, ``doq_eco`` 04:15 to 05:11 and ``doq_1200`` 04:25 to 05:22 (UTC), 50 to 58 minutes each. The own checks ran in the slot that ``doq_eco`` left, from 05:11 to 05:21, and the power table last, 05:22.

Figures against the README
--------------------------

Every figure of the README's table was compared with this run, row by row, from the six runs' ``report.json``, the measurement step's figure files, the instance-share steps and the hand-off logs. Each row below gives this run's values in the README's order (base, ECO, 1.20 ns, compact, low-power, speed); every one equals the README's to the digits that it shows.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - README row
     - Run 032
     - Equal
   * - Setup slack, func, SS (ps)
     - +56.8, +26.1, +25.6, +56.2, +59.3, +34.0
     - yes
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +21.5/+12.7/+3.6, +22.6/+19.0/+10.1, +22.6/+19.0/+10.5, +35.9/+21.6/+6.8, +27.2/+17.3/+7.9, +34.7/+23.7/+11.8 (func; shift the same, ECO's shift FF +10.08)
     - yes
   * - Setup slack, shift, SS (ps)
     - +4,407, +4,406, +4,427, +4,407, +4,411, +4,484
     - yes
   * - Port skew, clock-pin slew at TT
     - 32.6 and 54.9 ps (three revisions), 12.2 and 35.1, 11.7 and 48.4, 12.0 and 48.0 ps
     - yes
   * - Hold at FF in the hand-off views
     - -0.4, -0.4, +5.3, +4.6, +2.6, +11.9 ps
     - yes
   * - Hand-off port slack less sign-off's, worst
     - -37.8, -37.8, -37.8, -32.8, -40.9, -38.9 ps, none above 0
     - yes
   * - Utilization
     - 52.10, 52.10, 52.11, 52.23, 51.72, 52.12%
     - yes
   * - SLVT share (measurement script)
     - 1.97, 1.97, 2.06, 0.54, 4.45, 7.48%
     - yes
   * - Static IR drop
     - 1.49, 1.54, 1.59, 1.79, 0.90, 1.00%
     - yes
   * - Power
     - 154.5, 159.6, 165.1, 153.84, 87.31, 98.81 mW
     - yes
   * - Insertion stall; the two latencies
     - 0.534% and 3 and 3 cycles in all six
     - yes
   * - Routing layers
     - floorplan checks and the frozen checks passed
     - yes
   * - Router violations, judged DRC markers, LVS
     - 0, 0 and the LVS check passed in all six
     - yes
   * - Cells, synthesized and placed
     - 70,061 and 96,727; 96,733; 96,747; 90,208; 69,916 and 87,037; 69,777 and 88,987
     - yes
   * - Cell area
     - 12,613.0, 12,613.5, 12,614.5, 12,193.1, 12,019.4, 12,155.2 um2
     - yes
   * - ECO instances touched
     - 16 of 102,813 (0.02%), 624 of 102,813 (0.61%)
     - yes
   * - Die
     - 37,105.7 um2 (285.714 x 129.870 um) for the three revisions, 36,185.7 um2 (282.150 x 128.250 um) for the derivatives
     - yes
   * - Coverage, mutants caught
     - lines 100% in all; branches 100% on the frozen RTL and 98.3% on both gated derivatives; 27 of 30 and 19 of 20, the speed derivative 26 of 30 and 19 of 20
     - yes

Not compared, because this run does not make them: the taps, end caps and macro areas and the cell classes, tie cells and hold buffers of the README, which come from the cell growth tables of runs 007, 025, 027 and 030. The builds that give them came out bit for bit (section Release sums).

Speed derivative and F1
-----------------------

The speed derivative's run judged the RTL with the assertion. Its mutant check drew the same 50 mutants as in run 031 and caught 26 of 30 and 19 of 20 again. ``load_when_done[2]`` stuck at 1 survives again:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3501 s
         note: survivor 2 (all): .../lp1100/rtl/doq_issue.sv:227: u_issue.load_when_done[2] stuck at 1

The sign-off's mutant check runs the bench on the mutated design as Yosys writes it (``build/signoff/doq_lp1100/mutants/mutated.v``), and that file holds no assertion, as the sign-off command's help states for its mutants ("without delays or assertions"). So the assertion cannot catch a mutant in that check, and this mutant changes no output. It is caught by the assertion in the project's own bad case above. The other three survivors are those of run 031 (section Surviving mutants of the specification). No testbench change follows.

Release sums
------------

.. code-block:: text

   release sums: build/synth/doq.v equals the record
   release sums: build/pnr/final/doq.def equals the record
   release sums: build/eco/final/doq.def equals the record
   release sums: build/eco1200/final/doq.def equals the record
   release sums: build/compact/final/doq.def equals the record
   release sums: build/lp/synth/doq.v equals the record
   release sums: build/lp/final/doq.def equals the record
   release sums: build/lp1100/synth/doq.v equals the record
   release sums: build/lp1100/eco/final/doq.def equals the record
   release sums: pass, 9 files equal the record

The first seven are release 1.3's sums, unchanged; the last two are the speed derivative's netlist and ECO-stage DEF that run 031 signed off, so the assertion of F1 changed neither.

Hand-off
--------

``make handoff-<configuration>`` and ``make handoff-compare-<configuration>`` ran for all six in the same clone, each after its configuration's sign-off run (03:28 to 05:29); every one ended with exit 0, the views' SDC check passing and each port-slack comparison passing on its six pairs of mode and corner. Each corner's views are written in a session of their own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Views' worst hold at SS / TT / FF
     - Hand-off less sign-off port slack, worst
   * - Base
     - +19.1 / +8.8 / -0.4 ps (not held to zero by ``make handoff``)
     - -37.8 ps (``iss_data[389]``, hold, func, TT)
   * - ECO
     - +18.5 / +8.3 / -0.4 ps (not held to zero)
     - -37.8 ps (the same port)
   * - 1.20 ns
     - +18.5 / +13.8 / +5.3 ps
     - -37.8 ps (the same port)
   * - Compact derivative
     - +17.6 / +9.7 / +4.6 ps
     - -32.8 ps (``iss_data[110]``, hold, func, SS)
   * - Low-power derivative
     - +13.2 / +10.1 / +2.6 ps
     - -40.9 ps (``iss_data[145]``, setup, func, TT)
   * - Speed derivative
     - +24.1 / +19.9 / +11.9 ps
     - -38.9 ps (``scan_out[13]``, setup, func, SS)

These repeat runs 019, 026, 028 and 031. The base and ECO views read -0.4 ps of hold at FF with ideal input edges, as released (run 019, *Integration notes*, section Timing at the ports).

Release targets
---------------

After ``make signoff`` and CI, ``make release-lp1100`` and ``make release-1200`` ran side by side in the same clone, from 05:47 to 06:45 and to 06:41, into their own folders (``build/signoff/release_doq_lp1100`` and ``release_doq_1200``):

.. code-block:: text

   SIGNOFF PASS doq_lp1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS doq_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release-base``, ``release-eco``, ``release-compact`` and ``release-lp`` were not run as targets; their commands ran inside ``make signoff`` above.

Not run or not checked
----------------------

- ``make release`` as its own target ran for two configurations only, after ``make signoff`` (section Release targets). All six of its commands ran as the sign-off runs of ``make signoff SIGNOFF_FLAGS=--release``, one run of each configuration, into the sign-off folders of ``make signoff``; a second set of six whole runs would not have ended in this session beside the first (two whole runs at a time fit the machine's memory: three at once, started as a trial before the release run beside a layout flow, reached 47 of 48 GB within five minutes and were stopped).
- No run wrote ``runs/signoff.csv``: every record bar passed against the rows of runs 018 to 031, and F1 moved no figure.
- ``make lp1100-gate-assert-bad`` ran once, in the second working tree before commit 44afbea, not in the release clone, and is outside CI.
- The cell growth tables were not made again (their rows of the README come from runs 007, 025, 027 and 030).
- The DRC deck ran on the windows that it samples, as in every run (76 of 377 on the base's die).
- Power and IR rest on the register file's typical-only view and are estimates; the RTL comparisons are RTL-only and two-state.
- The open items of release 1.3 and of run 031 stand (README, section What is closed and what is open).

CI
--

``.ci/run`` on a fresh clone of commit 01945cc with an empty HOME passed in 20 minutes 7 seconds while ``make signoff``'s builds ran beside it, and in 15 minutes 52 seconds in a second fresh clone of the same commit, from 05:29 with nothing else running. The commits after 01945cc change documents and run records only.
