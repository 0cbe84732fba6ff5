First whole sign-off run
========================

The first whole run of ``signoff run signoff/doq.toml`` (every check, modes func and shift, corners SS, TT and FF, 4 cores, 48 minutes) ran on the layout of the frozen outline (commit 72e293a for the layout, a8ca4c0 for the RTL). It ended SIGNOFF FAIL with 26 checks passed and three failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 60 s
           fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": rel_tag[0], rel_tag[10], rel_tag[18], rel_tag[19], rel_tag[1] and 3 more
   FAIL  electrical   18 of 19 items passed, 674 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: iss_ready[0]
   PASS  slack        36 of 36 items passed, 676 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  routing      6 of 6 items passed, 1487 s
   PASS  gatesim      24 of 24 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  clocks       10 of 10 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 2869 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for doq: run once with --record, and commit it
   SIGNOFF FAIL doq (not signed off): 26 passed; failed: structure, electrical, record

Causes and fixes
----------------

- ``rel_tag`` bits 1:0 of each lane are constant by design, because lane k returns only tags whose bits 1:0 equal k. They are now listed as allowed constant outputs, with that reason.
- Timing repair on the frozen outline took out the input buffer of ``iss_ready[0]``, which then drove logic straight from the pin. Repair now keeps buffers (``SKIP_BUFFER_REMOVAL``), and the routed netlist has the buffer again.
- ``runs/signoff.csv`` did not exist yet. The next whole run writes it with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func, SS / TT / FF
     - +51.4 / +219.4 / +305.3 ps
   * - Worst hold slack, func, SS / TT / FF
     - +30.6 / +23.7 / +6.7 ps
   * - Worst hold slack, shift, FF
     - +6.7 ps
   * - Clock latency, skew, port skew, clock-pin slew at TT
     - 344 ps, 60 ps, 44 ps (limit 65), 52.0 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 1.49% / 1.23% (limit 3%), estimates because macro power is the specification's 1.0 mW estimate
   * - Power on the workload at TT
     - 153.6 mW, of which 126.8 mW macros (estimate)
   * - DRC
     - 0 markers in judged rules, 49,587 in 13 rules that stock blocks break, on 76 of 377 windows
   * - LVS
     - 0 opens, 0 shorts, 0 unlabelled ports (metal traced to cell pins, no device extraction on ASAP7)
   * - Placed cells, utilization, die
     - 94,471, 51.76%, 37,106 um2
   * - Mutants
     - five survivors, within the bars
