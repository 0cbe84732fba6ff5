Timing constraints
==================

``doq`` has one clock port, ``clk``, and is timed in two modes. Each mode has its own SDC file in ``constraints/``, written in ps and fF like the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clock
     - Period
     - ``scan_en``
   * - Functional
     - ``doq_func.sdc``
     - ``core_clk``
     - 1300 ps (1250 ps in the ECO revision, 1200 ps in the 1.20 ns revision, 1100 ps in the speed derivative)
     - held at 0 in sign-off, free in the layout flow
   * - Scan shift
     - ``doq_shift.sdc``
     - ``scan_clk``
     - 10000 ps
     - held at 1

Both modes carry a clock uncertainty of 40 ps for setup and 10 ps for hold, and a derate of 5% early and late on every cell and net. The ``fakeregfile_64x64`` macros have a typical view only, so their cell delays are derated by 10% instead, through their library cell.

Changing the period
-------------------

Set the environment variable ``PERIOD`` to the functional period in ps before the file is read, for example ``PERIOD=1250`` for the ECO revision, ``PERIOD=1200`` for the 1.20 ns revision and ``PERIOD=1100`` for the speed derivative and their reports. Every port budget of the functional mode is a share of this period and follows it. Without the variable the period is 1300 ps.

Port budgets
------------

A budget is the share of the period that the neighbour spends outside the block. It is set as the ``-max`` input or output delay and counts from the clock arrival at a reference pin, the register or register-file clock pin nearest the mean clock arrival at the corner timed, which ``at_mean_arrival`` of the sign-off command's ``sdc.tcl`` picks. Before the clock tree is built this is the ideal clock edge. The layout flow must read the file again after clock tree synthesis, with ``clock_tree_built`` set, so that the budgets move to the built tree.

Every ``-min`` delay is 0. Hold at a port is then the block's own task, and no credit is taken for the neighbour's clock-to-output or wire delay.

The hand-off views carry the same budgets in files of plain SDC, one for each mode and corner. Each port delay there holds the reference pin's own arrival at that corner as a number, because a plain SDC reader has no helper to find the pin. An input delay gains the arrival and an output delay loses it. Maximum input and minimum output delays take the late arrival, and minimum input and maximum output delays the early one, as sign-off launches and captures them. Each value is rounded to 0.1 ps on the side that leaves the block less slack. The files are written in a session of their own for each corner that reads these constraints with their drivers, so that the helper picks the pin that sign-off picks (``flow/handoff_constraints.tcl``, ``flow/handoff_sdc.tcl``). At SS the base revision's reference pin arrives 298.9 ps early and 349.3 ps late (run 033). The *Integration notes*, section Timing at the ports, give the pin and its arrivals for every revision and corner.

The budgets follow ``PERIOD``, so each revision has its own column below. Sign-off times every port of each revision against them at its own period, and the hand-off SDC files carry them.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Share
     - At 1300 ps
     - At 1250 ps
     - At 1200 ps
     - At 1100 ps
   * - ``dsp_valid``, ``dsp_uop``
     - in
     - 55%
     - 715
     - 687.5
     - 660
     - 605
   * - ``dsp_ready``
     - out
     - 40%
     - 520
     - 500
     - 480
     - 440
   * - ``res_valid``, ``res_tag``, ``res_value``
     - in
     - 50%
     - 650
     - 625
     - 600
     - 550
   * - ``res_ready``
     - out
     - 40%
     - 520
     - 500
     - 480
     - 440
   * - ``iss_valid``, ``iss_data``
     - out
     - 45%
     - 585
     - 562.5
     - 540
     - 495
   * - ``iss_ready``
     - in
     - 50%
     - 650
     - 625
     - 600
     - 550
   * - ``rel_req_valid``, ``rel_req_tag``
     - in
     - 50%
     - 650
     - 625
     - 600
     - 550
   * - ``rel_req_ready``, ``rel_valid``, ``rel_tag``
     - out
     - 40%
     - 520
     - 500
     - 480
     - 440
   * - ``evt_bank_stall``
     - out
     - 40%
     - 520
     - 500
     - 480
     - 440
   * - ``rst_n``
     - in
     - 50%
     - 650
     - 625
     - 600
     - 550
   * - ``scan_en``, ``scan_in``
     - in
     - 50%
     - 650
     - 625
     - 600
     - 550
   * - ``scan_out``
     - out
     - 40%
     - 520
     - 500
     - 480
     - 440

The dispatch, result, late-issue and release output shares are the specification's limits. The other shares were chosen as follows.

- ``iss_ready`` enters the output queue, where it decides which entry advances and opens the clock gates of the output entries. At the first synthesis this was the latest path from any input, so it gets the 50% of the result ports and not the 55% of dispatch.
- ``rel_req_valid`` and ``rel_req_tag`` go straight into pin registers, so any share would do. They take the 50% of the result ports, which come from the same cluster.
- ``rst_n`` feeds the first reset register and also clears the ready and valid port registers in the same cycle. With 50% outside, the remaining 610 ps cover a buffer tree along the north edge to those registers.
- ``evt_bank_stall`` comes from a register, like the ready outputs, and takes their 40%.
- The scan ports are timed in this mode only while the layout flow leaves ``scan_en`` free. They take the shares of the other control ports. In sign-off ``scan_in`` is unread in this mode, and ``scan_out`` carries no value that the block's function needs, but it follows the last register of its chain in every mode. In the base, ECO and 1.20 ns revisions chains 0, 1 and 13 end on registers that sample ``dsp_uop[245]``, ``dsp_uop[264]`` and ``rel_req_tag[23]``, so those three outputs follow the inputs a cycle later in this mode (the *Integration notes*, section Scan and modes). No derivative ends a chain on such a register.

In the shift mode every input and every output, scan ports included, takes 50% of the 10 ns period. Shift paths are short against that period, so the even split costs nothing on either side of the port, and hold, not setup, decides these ports.

``scan_out`` is tied low and ``scan_in`` is unread until the chains are stitched during layout. Their delays still match existing ports in every mode, so no constraint names nothing before stitching.

Drivers, loads and design rules
-------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Driving cell of every input, ``clk`` included
     - ``BUFx4_ASAP7_75t_R``
     - A port buffer of the neighbour, within the sign-off limit of drive strength 8
   * - Load of every output
     - 4 fF
     - One cell input of about 0.5 fF and about 20 um of wire at 0.17 fF/um across the abutted north edge
   * - Maximum transition
     - 200 ps
     - Below the macros' input limit of 227 ps and the cells' 320 ps at the slow corner
   * - Maximum fanout
     - 32
     - Splits the scoreboard's decode and select nets, and bounds the leaf clusters of the clock tree

Timing views of the block must be written from a copy of the SDC without the ``set_driving_cell`` line, because that cell's delay would otherwise be counted into every arc of the view.

Scan enable in the layout flow
------------------------------

Sign-off holds ``scan_en`` at 0 in the functional mode, so the shift paths from one register's output to the next register's scan input are not timed there. The layout flow must still repair their hold. Set the environment variable ``SCAN_EN_FREE`` to 1 in the flow, and ``doq_func.sdc`` then leaves out its case analysis. The shift paths are timed at the functional period and get hold buffers, and the scan ports are timed with the budgets above. Leave the variable unset for sign-off and for synthesis, where it changes nothing.

Macro clock gates
-----------------

The low-power derivative takes the same two files. Its 32 macro clock gates need no constraint of their own: each gate's enable is timed against the clock at the gate by the setup and hold arcs of the integrated clock gate's Liberty view, like the enables of the block's other gates, and the clock tree is propagated through the gates to the macro pins. Because a gate sees its clock edge a leaf buffer earlier than its macro pin, the enable has less setup slack at the gate than at the macro's ``wen_in`` or ``ren_in``. In the derivative's routed layout of run 027 (layout B), timed at SS with the flow's parasitics, the worst enables had +139.2 ps at the capture write gates, +328.3 ps at the capture read gates, +451.0 ps at the queue write gates and +54.2 ps at the queue read gates, and the worst macro enable pin +130.7 ps.

Exceptions
----------

The case analysis on ``scan_en`` is the only exception in either mode. Both files have no false path, multicycle path or clock group, and ``rst_n`` is timed like any synchronous input.
