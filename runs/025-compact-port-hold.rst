Compact derivative: hold at the input ports
===========================================

In run 022 the hold buffers behind the input ports followed the clock tree from one outline to the next (2,193 at a mean latency of 319.1 ps at SS, 3,456 at 328.7 ps, 3,699 at 337.9 ps). This run worked out what the hand-off views' hold check needs at each input port at FF, tried repairing the ports to that need, and kept the form that held the views free of negative hold. All layouts take run 024's scan order and setup repair (its layout C) and the same placement. Slacks are the flow's own parasitics timed at FF in a session of one corner unless a line says otherwise.

What a port needs
-----------------

Hold at FF binds every input port: on run 023's layout the port paths read at least +11.2 ps at FF (median +42.6 ps) and at least +39.4 ps at SS (median +123.2 ps) with the constraints' drivers. On ``dsp_uop[318]`` the check counts from the reference pin's early arrival, 176.5 ps, to the port register's late arrival, 208.8 ps; with the hold uncertainty of 10 ps and the register's hold time of 7.7 ps the path needs 50.0 ps of its own delay. The derates take 5% off the one arrival and add 5% to the other, about 19 ps of the 32.3 ps between them; the register's clock comes about 13 ps after the reference pin's. The input buffer gives 14.9 ps, so the rest falls to hold buffers of 12 to 17 ps each.

The sessions that write the timing views read the constraints without ``set_driving_cell``, so their input edges, the clock's too, are ideal. Against the constraints' ``BUFx4_ASAP7_75t_R``, that read each port's hold 1.2 to 14.8 ps lower (median 5.7 ps): the driver adds its own delay and a slow edge on long port wires (``res_value[136]``: 12.3 fF, 5.4 ps and a 23.4 ps slew, so its input buffer took 40.6 ps instead of 35.5 ps), and delays the clock at ``clk`` by about 5 ps. With ideal edges the worst port of run 023's layout read +0.2 ps (``u_result.slot_value[328]``), +1.9 ps in the hand-off run with sign-off's parasitics.

Run 022's flow meant to cover this with a second hold repair after the tree that read the constraints again without ``set_driving_cell``. A second read leaves the first read's driving cell in place, and neither ``set_drive 0`` nor ``set_input_transition 0`` removes it, so that repair timed the ports with their drivers, found nothing under its margin and added no cell. A driving cell with an ideal input edge is the nearest a session can come: ``BUFx24_ASAP7_75t_R`` read every port 1.4 to 4.1 ps above a session with no driver (median 2.3 ps), ``BUFx12f_ASAP7_75t_R`` 0.8 to 5.2 ps. ``flow/compact/port_hold.tcl`` drives the ports so (``PORT_HOLD_DRIVER``) for its repair and reads the constraints again after it.

Why the count moves
-------------------

The port registers of one outline all sit within 12 ps of the mean arrival, so their paths need nearly the same delay, and the repair after the tree brings them all to just above its margin of 15 ps. The repair at global route then finds many just under it. In run 022's layout it found 1,158 endpoints under the margin, 3 of them under zero and 9.0 ps under zero in all, and added 2,258 buffers: the router's hold repair also pads ends that meet the margin narrowly. Ports added at global route were 869 in run 022's layout, 713 and 91 in run 024's layouts A and B, and 92 in layout C. After routing, run 023's ports read a median of +42.6 ps with the drivers and +36.8 ps with ideal edges. Ports, macro inputs and other paths timed on global routes read within a few picoseconds of the extracted layout (median +3.2, +2.7 and +0.2 ps for the ports, macro inputs and the rest), so the estimate is not what moves: the population sits on a step of one buffer, and each layout's small shift at global route moves hundreds of ports across it.

Attempts
--------

.. list-table:: Routed on the locked outline (459 rows), flow figures; views hold from a driverless session with the flow's parasitics
   :header-rows: 1

   * - Layout
     - Input ports' hold
     - Port hold buffers
     - Cells (um2)
     - Utilization
     - Setup at SS (ps)
     - Views hold at FF (ps)
   * - Run 024, layout C
     - repaired with the other paths, to 15 ps with the constraints' drivers
     - 2,865
     - 12,159.4
     - 52.13%
     - +42.0
     - -0.4
   * - D
     - left out of the repair of the other paths; repaired alone with ideal-edge drivers to 8 ps, after the tree and at global route
     - 4,185
     - 12,340.4
     - 52.66%
     - +9.3
     - +7.3
   * - E
     - as layout C, then repaired again with ideal-edge drivers to 8 ps after the tree and at global route
     - 3,137
     - 12,252.9
     - 52.40%
     - +41.9
     - +2.3
   * - F
     - as layout C, then repaired again with ideal-edge drivers to 8 ps after the tree
     - 2,893
     - 12,193.1
     - 52.23%
     - +41.6
     - +2.3

Layout D is the repair to the views' need alone. After the tree 1,395 ports lay under 8 ps, 40,868 ps short in all, and the repair added 3,195 buffers, which left the ports at a median of +21.1 ps on the placement's estimate; at global route 524 ports lay under 8 ps again, 2,860 ps short in all, and the repair added 1,465 buffers. The views read at least +7.3 ps and a median of +42.7 ps, and the layout holds 181 um2 more than layout C. Layout E added 597 buffers at global route for 4 ports 3.7 ps short in all. Layout F, the derivative's flow, found 21 ports under 8 ps after the tree, 4.2 ps short in all, and added 116 hold buffers for them; it holds the views at +2.3 ps at FF, against -0.4 ps without the second repair, for 33.7 um2.

A further layout G took layout F and turned off the padding of ends that meet the margin narrowly, with an option of the router's own repair (``tools/README.rst``): global route then added 571 hold buffers instead of 1,512, and the layout came to 51.83%, but the flow's hold at FF fell to +4.5 ps and setup at SS to +25.1 ps, and the option is not one of OpenROAD's commands, which the layout scripts keep to. It is not used.

Result
------

The derivative keeps layout F's flow: the ports are repaired with the other paths to 15 ps with the constraints' drivers, and then to 8 ps with near-ideal edges after the tree. Repairing the ports to the views' need alone (layout D) did not lower the count; it raised it, because each repair pads beyond its margin and the ports then need the step twice. The count of port hold buffers still moves with the layout. Layout F's utilization is 52.23%, inside 52% within 0.3 points, so ``signoff/pending`` needs no row for it; the design review lists the count as open (G2). Layout F's scan paths take 213 hold buffers, 61 more than run 022's 152, because its shorter leaf order joins more leaves of different parents of the clock tree (run 024).
