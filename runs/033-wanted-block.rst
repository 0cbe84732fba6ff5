Wanted block of a crossing transfer, six layouts again
======================================================

A tag that an op in the last slot of a 64-slot block reads stayed wanted while the next block's first op of the same transfer waited, so it went back to rename late. The insert stage registered one block number for a whole transfer, that of its youngest op, and the scoreboard loaded it into the block of every source tag of the transfer. The mend changes the frozen RTL that every revision and derivative shares, so all six configurations were synthesized, laid out and signed off again, and ``make signoff`` now also shifts through the netlists that are delivered.

Fault and mend
--------------

The locked testbench's run ``test=tags`` gained nine rounds with the reader in slot 64k+63 at lanes 0 to 2 and the next block's first op beside it, three of them at the 512-slot wrap (commit 5d34262). On the RTL before the mend that run failed and the other eleven passed; each of the nine rounds reported ``tag ... not returned 12 cycles after the op left; only op ... of the next block waits``.

The insert stage now registers the block of each packed op, ``src_block[k] = (tail_count + k)[8:6]``, and the scoreboard gives a tag ``src_block[3]`` when an op outside the first op's block reads it and ``src_block[0]`` otherwise, since a transfer spans at most two blocks (commit 279d800). All twelve runs pass. The workload's insertion stall at seed 1 fell from 0.534% to 0.506% (253 stalled cycles of 50,000), and ``make workload`` gives 0.384 to 0.532% at depth 5 over eight seeds.

.. list-table:: Synthesis at 1.30 ns
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area with macros (um2)
     - Scoreboard cells
   * - Before the mend
     - 70,085
     - 12,781
     - 15,084.3
     - 29,370
   * - Per-op block, select by a per-tag OR over the sources past the boundary (kept)
     - 71,632
     - 12,790
     - 15,310.5
     - 31,014
   * - Per-op block, select by partial ORs from the youngest op down (tried)
     - 71,494
     - 12,790
     - 15,369.2
     - 30,730

The second form shares the OR tree of the wanted set but came out 58.7 um2 larger, so the first stands. The low-power and speed derivatives' patches apply to the mended RTL unchanged.

Mutants and the second testbench
--------------------------------

``signoff run signoff/doq.toml --only lock,design,bench,coverage,mutants`` on the mended RTL caught 25 of 30 and 19 of 20 (``build/signoff_fn``, 1,546 s). Beside the four survivors of earlier runs, two mutants in the new per-tag select survived:

.. code-block:: text

   survivor 16 (all): rtl/doq_scoreboard.sv:219: bit 0 of a constant inverted in 'source_hit & source_next', in the logic of u_scoreboard.next_set
   survivor 17 (all): rtl/doq_scoreboard.sv:219: bit 5 of 'source_hit & source_next' stuck at 0, in the logic of u_scoreboard.next_set

The same change written by hand into every tag's select (``source_next[0]`` forced to 1) failed seven of the twelve runs, but the sign-off's mutant sits in the copy of one tag (``mutated.v`` drives bit 0 of one $and from the mutant select), and the boundary rounds of ``test=tags`` read nine tags. The second testbench, ``tests/doq_straddle_tb.sv``, reads every tag at sources 0 to 5 before a boundary and 2 to 7 past one, in 1,280 crossing transfers (78,087 cycles, about 2 s). It passes on the mended RTL and on both derivatives' RTL, and fails on the RTL before the mend (``make straddle-bench-bad``)::

   BENCH FAIL [57] tag 0, source 0 of slot 61, not returned 12 cycles after that op issued, while slot 64 waits for tag 390

It also failed on 18 mutants of both kinds planted by hand in single tags (0, 258 and 511, sources 0 and 1 forced next, bits 2, 5 and 7 forced first). Each sign-off configuration includes ``signoff/benches.toml``, which names it as ``[[extra_bench]]``. With it the same check caught 27 of 30 and 19 of 20 (``build/signoff_fn2``, 950 s); the sign-off notes that the locked testbench alone catches 25 of 30 (83.3%), which is what binds at a release.

Layouts
-------

Every configuration ran its committed flow on the new netlists in the working build, and a fresh clone of commit 3d46e23 built the same files again (section Sums). Flow figures at the end of each layout:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps, flow)
     - Hold FF (ps, flow)
     - Cells
     - Area (um2, flow)
     - Utilization
   * - Base, 1.30 ns
     - +57.5
     - +10.2
     - 95,458
     - 12,943.9
     - 52.54%
   * - ECO, 1.25 ns
     - +27.8
     - +10.1
     - 95,469
     - 12,944.7
     - 52.54%
   * - 1.20 ns
     - +20.4
     - +10.0
     - 95,589
     - 12,953.4
     - 52.57%
   * - Compact, 1.30 ns
     - +28.4
     - +10.3
     - 91,001
     - 12,591.6
     - 52.89%
   * - Low-power, 1.30 ns
     - +35.9
     - +11.4
     - 90,289
     - 12,542.2
     - 52.74%
   * - Speed, 1.10 ns
     - +24.9 after the ECO stage
     - +13.3
     - 93,069
     - 12,682.7
     - 53.15%

The ECO revision's first round started from +31.8 ps of setup at 1.25 ns (sign-off parasitics of the routed base) and swapped nothing, and its second round added 11 hold buffers: 11 of 101,544 base instances touched. The 1.20 ns revision's first round started from -18.2 ps at 1.20 ns and swapped 303 cells to faster thresholds, which read +23.7 ps at the start of round 2, and round 2 added 120 hold buffers: 434 instances touched (0.43%, limit 3%).

Speed derivative at global route
--------------------------------

The first layout of the speed derivative stopped at the flow's route gate::

   route gate: worst setup slack at the slow corner -62.6 ps
   Error: detail_route.tcl, 4 route gate: setup misses by 62.6 ps at the slow corner, beyond the floor of -50 ps

Every failing endpoint was an entry-gate enable of the issue queue, from ``iss_ready``. The same flow on the netlist before the mend, run again for the comparison, read +12.8 ps there. Of the 74 ps lost, about 47 ps were clock: the gate of entry 1 saw its clock at 154.6 ps against 196.9 ps, with the launch reference at 438.8 ps against 433.8 ps. The 514 registers behind each entry gate spread over y = 20 to 79 um instead of 26 to 65 um, and the tree below the gate took one more level (four buffer levels against three). The rest was logic: after placement repair the enable passed ten cells, five of them repair buffers and inverters, where the earlier netlist had six.

Two tree options were tried on the placed database first and changed nothing: copying clock gates (the result was the same tree and -61.6 ps) and useful skew of 75 ps, which the skew limit of 25 ps leaves no room for. The derivative's flow inherits ``SKIP_PIN_SWAP = 1`` from the compact derivative, which keeps the logic's form in setup repair to save area. With that set to 0 for the speed derivative alone (commit 8dcc359) the clock-tree stage read -1.1 ps (was -38.6 ps), global route -10.7 ps and the routed layout +20.5 ps at SS by the flow, for 12,682.7 um2 of cells where global route held 12,590.1 um2 before.

The ECO stage started from +12.9 ps (sign-off parasitics). Its first round found the six endpoints under 25 ps already all SLVT, so no threshold swap could help, and its second round needed no hold buffer, so the stage changed no instance.

Utilization on the locked outlines
----------------------------------

The mended scoreboard adds 226 um2 at synthesis, and each derivative's die is a locked window that was derived from the content before the change. The measurement script holds the derivatives to 52% within 0.3 points, and all three miss (``signoff/pending``):

.. code-block:: text

   utilization_pct             52.89 52+-0.3 FAIL build/compact/reports/asap7/doq/base/6_final_checks.rpt
   utilization_pct             52.74 52+-0.3 FAIL build/lp/reports/asap7/doq/base/6_final_checks.rpt
   utilization_pct             53.15 52+-0.3 FAIL build/lp1100/eco/reports/asap7/doq/round2/6_final_checks.rpt

Before the change they read 52.23%, 51.72% and 52.12%. The base reads 52.54% against 52% within 2 points.

Scan shift through the delivered netlists
-----------------------------------------

``make signoff`` shifted the base's placed netlist before, which has none of the routed base's hold buffers on scan paths and none of the ECO rounds' edits. It now runs ``make scan-sim-routed``, ``make scan-sim-eco`` and ``make scan-sim-1200`` on the routed base and on the final database of each ECO revision, beside the three derivatives' runs. In the working build all six passed every chain (six chains of 800 flops and ten of 799 in each)::

   scan: chain  0 length 800, non-inverting, 1631 outputs checked, 0 mismatches
   ...
   scan: chain 15 length 799, inverting, 1630 outputs checked, 0 mismatches
   SCAN PASS

In the three revisions chains 0, 1 and 13 end on the port registers ``u_insert.lane_uop[245]``, ``u_insert.lane_uop[264]`` and ``u_scoreboard.request1_tag[23]``; no derivative chain ends on a port register.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 3d46e23 beside the folder of the locked limits built synthesis and every layout first, each configuration with ``make`` alone (``make final``, then ``eco`` and ``eco1200``; ``make compact-final``, then ``lp-final``; ``make lp1100-final``, then ``lp1100-eco``), and ``make release-sums`` then found all nine files equal to the sums that the working build had given. A first try with ``make -j 4`` over those targets failed at once in all four layouts, because the jobserver reached the flow's own make; the folders were removed and the builds run as above. The clone was brought to commit aa5c2cd, which changes no input of a layout, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7`` started at 13:55:36 UTC. It found every build current and ran the three benches, the six sign-off runs two at a time and the project's own checks.

The machine ran out of memory at about 16:08, while two sign-off runs with seven threads each, two layouts of the low-power derivative and a partial sign-off run of one of them ran side by side, and the kernel stopped the 1.20 ns revision's sign-off run after its first checks (``make[2]: *** [Makefile:487: signoff-run-1200] Killed``, and ``Out of memory: Killed process ... (python3)`` in the kernel log). That run was started again by ``make signoff-run-1200`` in the same clone once the ECO revision's run had ended (section Results).

Low-power derivative's clock slew
---------------------------------

The low-power derivative's first run failed one item::

   FAIL  clocks       8 of 10 items passed, 2973 s
           fail slew/func/TT: 63.153 ps (at most 60), u_queue.g_entry[0].uop_q[92]$_DFF_P_/CLK; 6 of 12790 pins over

Every other check passed. The six pins hang on one leaf buffer, ``clkbuf_leaf_1_u_queue__01349_`` (``BUFx12f_ASAP7_75t_R``), which drove 19 queue-entry registers spread over 45 x 20 um; the tree builder estimates clock wires on M5, and the leaf nets run on the lower layers. The speed derivative, laid out by the same flow, read 44.1 ps and the compact derivative 35.4 ps. The derivative's flow now bounds a leaf cluster to 30 um (``PNR_CTS_CLUSTER_UM = 30``, commits aaffe11 and 0c616ef). A partial sign-off run on that layout (``--only parasitics,clocks``) read a worst clock-pin slew of 41.5 ps in its TT session. The flow's figures: setup +33.6 ps at SS, hold +10.7 ps at FF, 89,949 cells, 12,566.5 um2, utilization 52.81%. The working build and the clone wrote the same DEF (SHA-1 36533d2e...), which replaces the derivative's sum in ``runs/run-033.sha1``, and ``make signoff-run-lp`` judged it in the clone.

A second trial with clusters of at most 20 um gave 57.4 ps as the tree builder's own worst estimate against 57.9 ps at 30 um, and was not judged further.

Results
-------

``make signoff`` ended at 16:37:22 with exit 2. Of its 50 steps, 44 passed:

.. code-block:: text

   synth pass; final pass; eco pass; eco1200 pass; compact-final pass; lp-final pass; lp1100-final pass;
   lp1100-eco pass; bench pass; lp-bench pass; lp1100-bench pass; signoff-run-lp FAIL; signoff-run-lp1100 pass;
   signoff-run-compact pass; signoff-run pass; signoff-run-1200 FAIL; equivalence-routed pass; equivalence-eco pass;
   equivalence-eco1200 pass; equivalence-compact pass; equivalence-lp pass; equivalence-lp1100 pass;
   equivalence-lp1100-rtl pass; eco-share pass; eco-share-1200 pass; xcheck pass; xcheck-lp pass; xcheck-lp1100 pass;
   scan-sim-routed pass; scan-sim-eco pass; scan-sim-1200 pass; scan-sim-compact pass; scan-sim-lp pass;
   scan-sim-lp1100 pass; lp-compare pass; lp1100-compare pass; measure pass; measure-eco pass; measure-1200 pass;
   measure-compact FAIL; measure-lp FAIL; measure-lp1100 FAIL; check-floorplan pass; compact-check-floorplan pass;
   lp-check-floorplan pass; lp1100-check-floorplan pass; outline-figures pass; release-sums pass; signoff-run-eco pass;
   power-groups FAIL

The three ``measure-*`` failures are the derivatives' utilization, listed in ``signoff/pending`` (section Utilization on the locked outlines). ``signoff-run-lp`` failed on the clock slew of the first layout and ``signoff-run-1200`` was stopped by the kernel (sections above). The low-power derivative was laid out again in the clone before its checks ran, so ``equivalence-lp``, ``scan-sim-lp``, ``xcheck-lp``, ``lp-compare``, ``measure-lp``, ``lp-check-floorplan``, ``outline-figures`` and ``release-sums`` judged the new layout, and ``release-sums`` read the sums file with its new DEF. ``power-groups`` failed because the new run of the low-power derivative had emptied its sign-off folder (``build/signoff/doq_lp/power/instances.tsv: no such file``), and ran again after it.

After ``make signoff`` ended, the same clone ran ``make signoff-run-lp SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` on the new low-power layout (16:17 to 17:22, exit 0) and ``make signoff-run-1200 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` (16:37 to 17:41, exit 0), then ``make power-groups`` and ``make release-sums`` again (both exit 0). Every sign-off run ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS doq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS doq_lp1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its figures to ``runs/signoff.csv`` (``--record``), so its ``record`` check compared nothing. The README's table holds this run's figures for all six configurations; the ones that move against release 1.4 most:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 1.20 ns
     - Compact
     - Low-power
     - Speed
   * - Setup at SS (ps), run 032 and 033
     - +56.8, +57.7
     - +26.1, +31.8
     - +25.6, +24.4
     - +56.2, +27.6
     - +59.3, +50.2
     - +34.0, +12.9
   * - Hold at FF (ps), run 032 and 033
     - +3.6, +10.0
     - +10.1, +11.0
     - +10.5, +11.0
     - +6.8, +7.8
     - +7.9, +10.9
     - +11.8, +13.3
   * - Power (mW, estimates), run 032 and 033
     - 154.5, 153.91
     - 159.6, 158.99
     - 165.1, 164.51
     - 153.84, 154.08
     - 87.31, 87.48
     - 98.81, 98.97
   * - Utilization, run 032 and 033
     - 52.10%, 52.54%
     - 52.10%, 52.54%
     - 52.11%, 52.57%
     - 52.23%, 52.89%
     - 51.72%, 52.81%
     - 52.12%, 53.15%

The compact derivative's power, 154.08 mW, stays under its limit of 154.4 mW with 0.32 mW to spare, and now lies 0.17 mW above the base's 153.91 mW. The 1.20 ns revision's setup, +24.4 ps, and the speed derivative's, +12.9 ps, are under their aim of +25 ps; neither is a limit.

Hand-off
--------

``make handoff-<configuration>`` and ``make handoff-compare-<configuration>`` ran in the clone after each configuration's sign-off run, the low-power derivative's after its second run; each ended with exit 0. Views' worst hold at FF with ideal input edges: base +1.9 ps, ECO +5.7 ps, 1.20 ns +11.0 ps, compact +7.8 ps, low-power +0.3 ps, speed +13.3 ps, so the base and ECO views no longer read negative hold. Hand-off less sign-off port slack, worst over every port, mode and corner: -30.0 ps on the three revisions (``iss_valid[0]``), -40.7 ps (compact), -51.3 ps (low-power) and -42.4 ps (speed); no port gains slack.

Sums and CI
-----------

``runs/run-033.sha1`` holds the sums of the three netlists and the six DEFs. The clone rebuilt all nine bit for bit, and ``make release-sums`` passed in ``make signoff`` and again after the low-power derivative's second run.

``.ci/run`` passed on fresh clones with an empty HOME: on commit aa5c2cd in 20 minutes 32 seconds beside the clone's builds and a mutant check, and on commit 6860826 in 20 minutes 32 seconds beside two sign-off runs, both over the aim of 20 minutes because of the load. The commits after 6860826 change documents and run records only.

Not checked
-----------

- The release bars: ``make release`` was not run. By the locked testbench alone the mutant check catches 25 of 30 on the frozen RTL.
- The low-power derivative's ``make power-groups`` and hand-off ran after ``make signoff`` in the same clone, not as steps of it.
- ``make signoff`` as one whole passing run: it ended with exit 2, on the three utilization misses, and on the two sign-off runs that were judged again afterwards.
