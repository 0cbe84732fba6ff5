Microarchitecture
=================

This page gives the units of ``doq``, the signals between them and every pipeline stage. The port-level rules are in the interface specification, which wins where the two differ.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - ``doq``
     - The top: reset registers, unit instances, scan ports
   * - ``doq_insert``
     - Dispatch port registers (D0), lane compaction and configuration decode (D1), source registers (D2), ``dsp_ready`` and ``evt_bank_stall``
   * - ``doq_queue``
     - Eight queue macros, tail, head and prefetch pointers, the six-entry head window
   * - ``doq_scoreboard``
     - ``captured``, ``wanted``, ``gen``, ``pending`` and the wanted block of each of the 512 tags, the read count, release request and release ports
   * - ``doq_result``
     - Result skids (R0), crossbar and round-robin pointers (R1), eight write buffers and their drain (R2), ``res_ready``
   * - ``doq_capture``
     - Two copies of eight capture banks
   * - ``doq_issue``
     - The issue decision (I0), capture reads (I1), operand select (I2) and the four-group output queue whose first entry drives the late-issue ports
   * - ``doq_config``
     - ``threshold`` and ``bank_disable``
   * - ``doq_sram_64x64``
     - Wrapper of one ``fakeregfile_64x64`` macro
   * - ``doq_clock_gate``
     - Wrapper of one ``ICGx1_ASAP7_75t_R`` integrated clock gate
   * - ``fakeregfile_64x64``
     - Simulation model of the macro, with the pins of its LEF view

Clock, reset and scan
---------------------

``doq`` registers ``rst_n`` twice: ``rst_s1`` and then ``rst_s2``. ``rst = !rst_s2`` is the internal synchronous reset of every control register. ``port_clr = !(rst_n & rst_s1)`` clears the ready and valid port registers: ``dsp_ready``, ``res_ready``, ``iss_valid``, ``rel_req_ready``, ``rel_valid`` and ``evt_bank_stall``. Data registers have no reset.

Clock gates gate the head window, the write-buffer entries, the issue pipeline and the output-queue entries 1 to 3. Every gate's enable includes ``rst``, so that gated state is cleared, and its test enable is ``scan_en``. Port registers are never gated.

In the low-power derivative ``doq_lp`` the macro clock pins are gated too. ``doq_sram_64x64`` there has a ``wclk`` and an ``rclk`` input in place of ``clk``, and 32 more gates drive them: in ``doq_capture`` one write gate for each bank, enabled by ``cap_we[b]``, clocks the ``wclk`` of both copies, and one read gate for each copy and bank, enabled by ``rd_en[c][b]``, clocks its ``rclk``; in ``doq_queue`` one write gate and one read gate for each way, enabled by ``write_en[w]`` and ``read_en[w]``, clock the low and the high macro of the way. The macros' ``wen_in`` and ``ren_in`` stay driven by the same enables. These gates have no ``rst`` in their enable, because the macros hold no state that reset clears, and their test enable is ``scan_en``. An assertion at each gate holds that the macro port's enable implies the enable at the gate's pin in the same cycle.

The speed derivative ``doq_lp1100`` has the low-power derivative's gates and enables.

``scan_out`` is tied low and ``scan_in`` is unread in the RTL. The chains are stitched during layout.

Insert (D0 to D2)
-----------------

D0 is the cycle after a transfer. The port registers hold ``dsp_valid & dsp_ready`` and ``dsp_uop``. In D1 the lanes that are valid and not configuration packets are packed in lane order into ``ins_count`` (0 to 4) and ``ins_uop[0..3]``. The queue writes them in the same cycle. A configuration packet drives ``cfg_we`` with its fields, from the highest such lane. D1 also registers, for D2, the eight sources of the packed ops (``src_valid[7:0]``, ``src_tag[8][9]``, source 2k and 2k+1 belonging to packed op k) and the block of each packed op, ``src_block[k] = (tail_count + k)[8:6]``. In D2 the scoreboard marks them wanted.

``dsp_ready`` is registered. Its next value is ``!port_clr & !bank_stall & (free_slots - n_d0 - n_pins >= 4)``, where ``free_slots`` is the queue's registered free count, ``n_d0`` counts the packed ops of D0, and ``n_pins`` counts the valid non-configuration lanes at the pins when ``dsp_ready`` is high. ``evt_bank_stall`` registers ``!port_clr & bank_stall``.

Queue
-----

Slot s lies in way ``s[1:0]`` at row ``s[7:2]``, and each way is a low macro (bits 63:0) and a high macro (bits 127:64). Packed op k goes to slot ``tail + k``, so four ops fall in four ways. The queue keeps 9-bit counts ``tail_count``, ``head_count`` and ``fetch_count``, with the slot in bits 7:0. ``free_slots = 256 - (tail_count - head_count)``, registered.

The head window holds the ops of slots ``head_count`` to ``head_count + win_count - 1``, oldest first, in six 128-bit entries that shift down by ``pop`` (0, 1 or 2) each cycle. Entries 0 and 1 drive ``win_valid[1:0]``, ``win_uop0`` and ``win_uop1`` straight from their flops. Each cycle the queue reads up to four slots from ``fetch_count``, one a way, as many as are written (below ``tail_count``) and as fit, counting the entries in the window and the reads still on the way. Read data arrives in the next cycle and enters the window at its end. A slot written at an edge is read no earlier than the cycle after that edge, because a macro read in the cycle of a write to the same row returns the old data.

Scoreboard
----------

Each tag t holds ``captured[t]``, ``wanted[t]``, ``pending[t]``, ``block[t]`` (3 bits) and ``gen[t]`` (2 bits). Every update is a flop with a per-tag enable. Each cycle, in this order of priority:

- release by its lane: ``captured``, ``wanted`` and ``pending`` clear and ``gen`` advances;
- capture from bank ``t[2:0]``'s drain: ``captured`` sets;
- wanted from any of the eight D2 sources: ``wanted`` sets and ``block`` takes the block of the youngest op that reads t, which is ``src_block[3]`` when an op outside the first op's block reads t and ``src_block[0]`` otherwise, since a transfer spans at most two blocks;
- otherwise ``wanted`` clears when ``block[t]`` is no longer in flight;
- a release request from the delayed request stage sets ``pending``.

The scoreboard counts ``read_count`` (9 bits), the ops that have left I2. A block e is in flight while ``read_count != tail_count`` and e lies in the cyclic range from ``read_count[8:6]`` to ``(tail_count - 1)[8:6]``. At most 260 ops are between the two counts, so at most five of the eight blocks are in flight and a stale ``block`` value is cleared within a cycle of its block's leaving flight.

Release requests are registered at the pins and again in a second stage, and set ``pending`` at the end of the third cycle. Release lane k picks, from the tags with ``t[1:0] = k`` that are pending and not wanted (both registered), the first at or after its round-robin pointer. The pick drives ``rel_valid[k]`` and ``rel_tag[k]`` registers and the release of that tag at the same edge. Assertions at the second stage check the core's two rules on requests: none for a pending tag, and no two for one tag in one cycle. They judge mode func only, so they skip every cycle with ``scan_en`` high and every request accepted in such a cycle.

``captured_q[511:0]`` and ``gen_q[511:0][1:0]`` are outputs for the decision and the result path.

Result path (R0 to R2)
----------------------

Each port's two-entry skid is written from the pins. In the cycle after an entry is written it reads ``gen_q`` of its tag and keeps that generation, so that a later release of the tag is seen at the drain. A release of the same allocation cannot come earlier, because its request comes no earlier than the acceptance and takes three cycles to reach the release pick. The crossbar gives each bank up to two of the ports whose oldest entry is for that bank, starting from the bank's round-robin pointer, and at most as many as the buffer will have free after its own drain in this cycle, so a full buffer of five takes one entry while it drains and none otherwise. The pointer then moves past the last port served. A granted entry enters the buffer with its row, value and generation.

Each buffer is a five-entry FIFO that takes up to two entries and gives one each cycle. Its oldest entry drives ``cap_we[b]``, ``cap_row[b]`` and ``cap_value[b]`` when its generation equals ``gen_q`` of its tag, and is dropped otherwise. ``bank_stall`` is the OR over the banks that are not disabled of ``count > threshold``, on the registered counts.

``res_ready[p]`` is registered. Its next value is ``!port_clr & (skid_next <= 1)``, where ``skid_next`` counts the entries after this cycle's arrival and grant.

Issue (I0 to I3)
----------------

I0 reads only flops: the window's first two entries, ``captured_q``, the group count and the busy flag. Op k is ready when each valid source is captured. ``issue0 = win_valid[0] & ready0 & (groups < 4) & !busy`` and ``issue1 = issue0 & win_valid[1] & ready1``. ``pop = issue0 + issue1`` goes to the queue. ``busy`` registers whether the decided group has a lane with two valid sources in one bank.

In I1 each lane sends its reads to its own copy, lane k to copy k. A lane with both sources in one bank reads source 0 in the first I1 cycle and source 1 in the second. The group then stays two cycles in I1. In I2 the read data is selected by bank and registered into the output queue together with the ops. A first read that arrives while the group is still in I1 is held in a 64-bit register of its lane. I2 adds the group's ops to ``read_done`` (0 to 2), which the scoreboard adds to ``read_count``.

The output queue has four entries of two lanes. Entry 0 holds the ``iss_valid`` and ``iss_data`` registers. A lane clears its valid when it transfers, and the queue shifts when no valid lane is left in entry 0. ``groups`` counts the groups from decision to shift: it rises with ``issue0`` and falls with the shift.

Entries 1 to 3 sit behind one clock gate each. An entry's gate opens in reset, when entry 0 leaves (``entry0_done``) and the entry is occupied, and when entry 0 stays and a group lands in the entry. ``entry0_done`` depends on ``iss_ready`` in the same cycle. In the speed derivative ``doq_lp1100`` each enable is computed for both values of ``entry0_done`` from registered state (``load_when_done`` and ``load_when_held``) and chosen by ``entry0_done`` last, which is the same function with one select after the port. There an assertion beside each entry gate holds that the gate opens only in reset, while the entry holds an op, or when an op lands in it.

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
   * - ``ins_count``, ``ins_uop``
     - insert (D1)
     - queue
     - 3, 4 x 128
   * - ``tail_count``
     - queue
     - insert, scoreboard
     - 9
   * - ``free_slots``
     - queue
     - insert
     - 9
   * - ``cfg_we``, ``cfg_threshold``, ``cfg_disable``
     - insert (D1)
     - config
     - 1, 3, 8
   * - ``threshold``, ``bank_disable``
     - config
     - result
     - 3, 8
   * - ``bank_stall``
     - result
     - insert
     - 1
   * - ``src_valid``, ``src_tag``, ``src_block``
     - insert (D2 registers)
     - scoreboard
     - 8, 8 x 9, 4 x 3
   * - ``win_valid``, ``win_uop0``, ``win_uop1``
     - queue
     - issue
     - 2, 128, 128
   * - ``pop``
     - issue (I0)
     - queue
     - 2
   * - ``captured_q``
     - scoreboard
     - issue
     - 512
   * - ``gen_q``
     - scoreboard
     - result
     - 1024
   * - ``read_done``
     - issue (I2)
     - scoreboard
     - 2
   * - ``cap_we``, ``cap_row``, ``cap_value``
     - result (R2)
     - capture, scoreboard
     - 8, 8 x 6, 8 x 64
   * - ``rd_en``, ``rd_row``
     - issue (I1)
     - capture
     - 2 x 8, 2 x 8 x 6
   * - ``rd_data``
     - capture
     - issue (I2)
     - 2 x 8 x 64
