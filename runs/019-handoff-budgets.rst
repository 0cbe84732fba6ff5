Hand-off of the three revisions, and port budgets no kinder than sign-off
=========================================================================

In the clean clone of run 018, after its sign-off runs, ``make handoff-base handoff-eco`` (14:42 to 14:43 UTC) and ``make handoff-1200`` (15:29 to 15:30) wrote the views of each revision from its routed database and the parasitics of its whole sign-off run, and ``make handoff-compare-base``, ``-eco`` and ``-1200`` timed every port of each revision with both sets of constraints, about a minute a revision with four sessions at a time. Every target passed.

Budgets from the reference pin
------------------------------

The release 1.0 review found that the hand-off SDC counted port budgets from the midpoint of the port registers' early and late arrival, and gave port paths 4 to 26 ps more slack at SS than sign-off. The files are now written in a session of their own for each corner that reads the project's constraints with their drivers, so that the sign-off helper picks the same reference clock pin as sign-off, and they carry that pin's late arrival on maximum input and minimum output delays and its early arrival on minimum input and maximum output delays, rounded against the block (``flow/handoff_constraints.tcl``, ``flow/handoff_sdc.tcl``).

.. code-block:: text

   sdc: ss reference clock pin u_result.g_bank[4].g_entry[2].data_q[31]$_DFF_P_/CLK, early arrival 312.1 ps, late 367.1 ps   (base)
   sdc: ss reference clock pin u_result.g_bank[5].g_entry[4].data_q[11]$_DFF_P_/CLK, early arrival 311.6 ps, late 367.6 ps   (ECO, 1.20 ns)
   sdc: tt reference clock pin u_result.pointer[37]$_SDFF_PP0_/CLK, early arrival 226.5 ps, late 265.1 ps                   (all three)
   sdc: ff reference clock pin u_result.g_bank[4].g_entry[3].data_q[36]$_DFF_P_/CLK, early arrival 177.4 ps, late 207.3 ps  (all three)

A first version wrote the files in the session that writes the timing model, which reads the constraints without their ``set_driving_cell`` line. There ``clk`` has no driver either, so every clock arrival at SS comes 4.0 (early) to 5.6 ps (late) sooner, and the helper may pick another pin. Timed on the ECO revision, the comparison failed on 6,114 port checks, inputs gaining up to +13.2 ps of setup at SS, +8.4 at TT and +5.8 at FF. That was the cause; the fix is the session of their own.

Comparison
----------

For each mode and corner, one session loads the corner's Liberty files, the routed netlist and the handed-off SPEF and times every port path with ``constraints/doq_<mode>.sdc``, and another does the same with the hand-off file. ``scripts/compare_handoff_sdc.py`` fails where any of the 1,599 ports has more setup or hold slack with the hand-off file than with the project's constraints (by more than 0.01 ps), where a port is timed in one session only, or where a table cannot be read. ``make handoff-compare-bad`` shows it failing on each of these.

.. code-block:: text

   handoff compare: base func SS: 1599 ports, sign-off / hand-off: setup worst 56.3 / 56.3 ps, difference -33.0 (iss_data[394]) to -0.0 (res_value[86]); hold worst 28.5 / 28.5 ps, difference -33.0 (iss_data[413]) to -0.0 (res_value[319]): pass
   handoff compare: base func TT: ... difference -37.7 (iss_data[389]) to -0.1 (scan_in[2]); hold ... -37.8 (iss_data[389]) to -0.0 (res_value[96]): pass
   handoff compare: base func FF: ... difference -18.4 (iss_data[384]) to -0.0 (scan_in[11]); hold ... -18.3 (iss_data[392]) to -0.0 (scan_in[9]): pass
   handoff compare: eco func SS: 1599 ports, sign-off / hand-off: setup worst 30.8 / 30.7 ps, difference -24.4 (iss_data[128]) to -0.1 (res_value[98]); ...: pass
   handoff compare: 1200 func SS: 1599 ports, sign-off / hand-off: setup worst 25.6 / 25.5 ps, difference -24.4 (iss_data[128]) to -0.1 (res_value[73]); ...: pass
   handoff compare: 1200 func FF: 1599 ports, sign-off / hand-off: setup worst 256.5 / 256.5 ps, ...; hold worst 11.5 / 11.5 ps, ...: pass
   handoff compare: pass, 6 pairs          (each revision: func and shift at SS, TT and FF)

No port of any revision has more slack with the hand-off files, in either mode or at any corner. Inputs match sign-off within the 0.1 ps rounding. Outputs read up to 37.8 ps less, the credit that sign-off takes on the clock path common to the launching register and the reference pin, which a plain output delay cannot carry. The worst port slack of each corner is the same with both sets but for the rounding, because the worst port paths are inputs.

The sessions read sign-off's parasitics and the project's constraints, but the kit's flop Liberty files as they are, where sign-off loads copies of its own; the comparison rests on its own pair of sessions for each mode and corner, and the sign-off figures are those of run 018.

Hold in the timing views
------------------------

The views sessions time the block without input drivers and with FF alone loaded. Their worst hold at FF:

.. code-block:: text

   base  FF  u_result.slot_value[599]$_DFFE_PP_/D   -0.4 (VIOLATED)   res_value[279]
   base  FF  u_result.slot_value[505]$_DFFE_PP_/SI  -0.3 (VIOLATED)   scan_in[13]
   eco   FF  the same two paths, -0.4 and -0.3
   1200  FF  u_result.slot_value[156]$_DFFE_PP_/D   +5.3 (MET)

``make handoff-hold-1200`` (part of ``make handoff-1200``) reads the worst hold of each corner's views session and fails below zero: the 1.20 ns revision reads +18.5, +13.8 and +5.3 ps at SS, TT and FF and passes. Run on the ECO revision's sessions, ``make handoff-hold-eco`` failed at FF with -0.4 ps, as it must. The released revisions keep the note in the *Integration notes*: behind a driver as slow as the neighbour's buffer, these ports hold at least +14.7 ps.

Views written
-------------

Each revision's folder holds ``doq.gds``, ``doq.lef``, ``doq.v``, ``doq_pin_order.txt``, and for SS, TT and FF the Liberty model, the SPEF and the SDC files of modes func and shift, twelve SDC files checked by ``scripts/check_handoff_sdc.py`` to hold standard SDC commands and plain numbers only.
