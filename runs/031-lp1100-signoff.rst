Speed derivative: sign-off, hand-off and release sums
======================================================

The ECO stage's layout of run 030 (``build/lp1100/eco/final``) was signed off with ``make signoff-run-lp1100``, which runs ``signoff run signoff/doq_lp1100.toml -j 4`` (62 minutes). Every check passed but the record, because ``runs/signoff.csv`` had no row for the derivative yet. The same run with ``--record`` (``make signoff-run-lp1100 SIGNOFF_FLAGS=--record``) then wrote its rows on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1035 s
   PASS  power        3 of 3 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1517 s
   PASS  gatesim      24 of 24 items passed, 2114 s
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  clocks       10 of 10 items passed, 3634 s
   PASS  mutants      2 of 2 items passed, 3710 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for doq_lp1100: run once with --record, and commit it
   figures: ... synth_cells=69777 die_area_um2=36186 core_area_um2=34431 cell_area_um2=12155 wire_length_um=9.19e+05 power_mw=98.811 period_ns=1.1 setup_slack_ns=0.034027 hold_slack_ns=0.011827 ...
   SIGNOFF FAIL doq_lp1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--record`` (66 minutes) wrote the derivative's 18 rows and changed no other row of ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12155 wire_length_um=9.19e+05 power_mw=98.811 period_ns=1.1 setup_slack_ns=0.034027 hold_slack_ns=0.011827 ...
   SIGNOFF PASS doq_lp1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Speed derivative
   * - Setup at SS / TT / FF, func (ps)
     - met; +25 at SS
     - +34.0 / +175.1 / +241.1
   * - Hold at SS / TT / FF, func and shift (ps)
     - met; +5 at FF
     - +34.7 / +23.7 / +11.8
   * - Setup at SS, shift (ps)
     - met
     - +4,484
   * - Clock latency and skew at SS, port skew, clock-pin slew at TT
     - port skew 55 ps, slew 60 ps
     - 367 ps and 43.8 ps, 12.0 ps, 48.0 ps
   * - Power, sustained workload at 1.10 ns
     - at most 115 mW
     - 98.81 mW (estimate)
   * - Static IR drop, worse rail
     - 3%
     - 1.00% (estimate)
   * - Utilization, cells, cell area
     - 52% within 0.3 points
     - 52.12%, 88,987 placed, 12,155.2 um2
   * - Router violations, judged DRC markers, LVS
     - none
     - 0, 0 (the deck on 76 of 377 windows), clean
   * - Coverage, mutants caught
     - 90% lines and branches, 26 of 30 and 14 of 20
     - 100% and 98.3%, 26 of 30 and 19 of 20

The four surviving mutants of the draw over all modules are the three of the frozen RTL's kind (the lane-1 hold gate, a gate's test enable held high, ``i2_valid[0]`` inverted where an entry takes a new group) and one in the patch, ``load_when_done[2]`` stuck at 1, which opens entry 2's gate while it is empty and changes no output. The specification, section Speed derivative, gives the argument for each.

Power
-----

``make power-groups`` on the run's per-instance power and activity:

.. code-block:: text

   capture macros, write clock                    19.33         16
   capture macros, read clock                      0.78         16
   queue macros, write clock                       9.59          8
   queue macros, read clock                        9.59          8
   macros, leakage and data pins                   3.42         24
   macros, the specification's 1.0 mW each        24.00          0
   macro clock gates and leaf buffers              0.09         64
   register clock gates                            0.04         55
   clock tree buffers                              4.69        798
   other standard cells                           27.28      88070
   total                                          98.81
   estimate                                      103.00
   total less the estimate                        -4.19
   capture write gates, 8                                    0.4902  0.4938  (least and most enable duty)
   capture read gates, 16                                    0.0186  0.0217  (least and most enable duty)
   queue write gates, 4                                      0.4856  0.4856  (least and most enable duty)
   queue read gates, 4                                       0.4856  0.4856  (least and most enable duty)

The gates' duties are those of the low-power derivative (run 028), and the macros' clock power grows by 1.30 / 1.10 with them. The standard cells take 32.10 mW against 26.72 mW.

Hand-off
--------

``make handoff-lp1100`` and ``make handoff-compare-lp1100``, with the parasitics of the first sign-off run:

.. code-block:: text

   handoff-hold-lp1100: SS worst hold 24.1 ps
   handoff-hold-lp1100: TT worst hold 19.9 ps
   handoff-hold-lp1100: FF worst hold 11.9 ps
   handoff compare: lp1100 func SS: 1599 ports, sign-off / hand-off: setup worst 28.1 / 28.1 ps, difference -38.9 (scan_out[13]) to -0.0 (scan_in[13]); ... pass
   handoff compare: pass, 6 pairs

Release sums
------------

Each file that ``runs/release-1.3.sha1`` holds was built again in this checkout after the changes of runs 029 to 031 (the synthesized netlist, the base's layout and both ECO revisions' rounds, the compact and the low-power derivative's layouts, and the low-power derivative's netlist), and ``make release-sums`` found all seven equal to the record. The low-power derivative's layout ran with its settings files in the new order (design review R42). With the same commits, ``make lp1100-final`` ran every stage of the speed derivative again and wrote the same database and DEF byte for byte (DEF SHA-1 4f3c1824188e3a6b5d8eee6a2514f638ec1009e3), so the ECO stage's start and the signed-off layout are what the committed files build.

CI
--

``.ci/run`` on a fresh clone of commit 34428ab with an empty HOME passed in 18 min 31 s, with the derivative's synthesis and its group (placement, floorplan check, early check, placed-netlist equivalence, the comparison's bad case and the RTL proof's bad case) beside the other three groups, while the run with ``--record`` used four threads beside it. On commit 72cf2d5, whose later changes are documents and run records only, it passed in 16 min 4 s with nothing beside it.

Not checked
-----------

``make signoff`` of all six configurations was not run as a whole. The release bars were not run on the derivative, which has no die window yet.
