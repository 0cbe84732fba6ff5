First whole sign-off of the ECO revision
========================================

After round 2, ``make eco`` wrote the ECO revision to ``build/eco/final``, and the whole sign-off command ran on it with the ECO configuration and ``--record`` (every check, modes func and shift, corners SS, TT and FF, 4 cores, 54 minutes) on commit 5e01a11. It ended SIGNOFF FAIL on the power and IR checks alone.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 646 s
   PASS  slack        36 of 36 items passed, 749 s
   FAIL  power        2 of 3 items passed, 1193 s
         fail period/clk: the workload test=workload,seed=1 runs clk at 1.3 ns, and the mode func signs it off at 1.25 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1193 s
   PASS  gatesim      24 of 24 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  clocks       10 of 10 items passed, 3226 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL doq_eco (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record

The power check runs the sustained workload on the routed netlist at the clock period of the testbench, which is the base revision's 1.30 ns, and the ECO's mode func is signed off at 1.25 ns. The IR check needs that power and could not run. The testbench takes its period from ``+period_ns``, so the ECO configuration now names the workload run with ``+period_ns=1.25`` under ``[power]``. The base configuration keeps the default.

A run of the two checks alone on the same layout then passed (``--only power,ir``):

.. code-block:: text

   PASS  power        3 of 3 items passed, 650 s
   PASS  ir           2 of 2 items passed, 892 s
         note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
   figures: power_mw=159.59

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1.30 ns (run 006)
     - ECO revision at 1.25 ns (this run)
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +56.8 / +222.3 / +307.2
     - +26.1 / +197.2 / +283.2
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +12.7 / +3.6
     - +22.6 / +19.0 / +10.1
   * - Clock latency, skew, port skew (ps)
     - 340, 45, 33
     - 340, 45, 33
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.9
     - 54.9
   * - Placed cells, utilization
     - 96,727, 52.10%
     - 96,733, 52.10%
   * - Power, static IR drop (estimate: macro power)
     - 153.75 mW, 1.49% / 1.23%
     - 159.6 mW, 1.54% on the worse rail (separate run of power and IR)
   * - Router violations, judged DRC markers, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - Coverage, mutants caught
     - 100% lines and branches, 27 of 30 and 18 of 20
     - 100% lines and branches, 27 of 30 and 19 of 20

The bench had grown to a 50,000-cycle workload since run 006, so the insertion stall is 0.534% in this run against 0.433% there, and the lost-reset mutant that survived in run 006 is caught. The frozen check found pins, pin order, outline, placement of every start cell, the logic and the clock tree unchanged, and V7 to M9 identical to the base. The figures that this run wrote to ``runs/signoff.csv`` came from a failing run, and the whole run from a clean checkout (``make signoff``) writes them again.
