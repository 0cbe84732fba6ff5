First route
===========

The first run through clock tree, repair, routing, fill and GDS (``make final``, 8 threads, commit 0252c77, outline 277.398 x 126.090 um) showed that the block closes at 1.30 ns with margin, and found three faults of the layout scripts before the first whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Slow hold (ps)
     - Fast setup (ps)
     - Fast hold (ps)
   * - After the clock tree and repair
     - +22.3
     - +32.8
     - +291.8
     - +15.0
   * - Global route
     - +46.5
     - +31.8
     - +299.7
     - +15.0
   * - Final, extracted
     - +70.6
     - +25.9
     - +306.2
     - +6.3

The sign-off timing checks on this layout (``signoff run --only slack,electrical,clocks``) passed with setup +84.5 ps at SS and hold +7.1 ps at FF, port skew 15.2 ps against 65 ps, clock-pin slew 54.9 ps at TT against 60 ps and clock skew 44 ps. The routed design has 94,774 cells, of which about 10,900 are hold buffers, 55.16% utilization and 0.79% SLVT cells. The router finished with 0 violations and 0 antenna violations. Global routing had no edge short of real tracks.

Faults and fixes
----------------

- The first detailed route left 12 M4 spacing violations where the two macro rows meet: the rows were 32 nm apart and wide M4 needs 72 nm. The upper row now starts at y = 30.240 um, and the router ends clean.
- The first sign-off timing run failed ``electrical`` with ``1 ports meet logic with no buffer or pad between: scan_out[15]``, because the chain's last flop drove the port and logic. The stitch now puts a buffer on every scan output.
- The KLayout deck, run on clips of the GDS, found M6.W.2 at every M5-to-M8 via stack, a rule that stock blocks don't break. The stacks are now split on M6 and M7. The flow's worst static drop estimate rose from 16.6 to 18.1 mV.

Disconnecting the macro clock pins before the tree was tried and dropped: clock skew rose from 37 to 82 ps and the port registers moved 46 ps from the mean. With the pins connected, each macro pin joins the register tree one to three levels above it.

Not run: the whole-die DRC deck (stopped after 15 minutes in its flat checks), IR drop in sign-off, LVS.
