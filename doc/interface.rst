Interface specification
=======================

The deferred-operation queue ``doq`` takes micro-ops that the core has deferred, captures their source operands from the core's result ports, and sends them in program order, with their operands, to the late cluster. Everything that you can see at the ports and in the configuration registers is specified here. A testbench that keeps the rules of this page can check every output against them.

All ports are synchronous to ``clk``. Every input is sampled at a rising edge and every output comes from a register. A cycle is the time between two rising edges, and "cycle c" ends at edge c.

This page holds for every revision and derivative of the block. The low-power derivative ``doq_lp`` clocks its register-file macros through clock gates, and the speed derivative ``doq_lp1100`` runs that function at 1.10 ns with the issue queue's gate enables selected late. Neither changes a port's behaviour: every output that this page defines is the same in every cycle as in the other configurations.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock. 1.30 ns in the base revision and the compact and low-power derivatives, 1.25 ns in the ECO revision, 1.20 ns in the 1.20 ns revision, 1.10 ns in the speed derivative. 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``dsp_valid``
     - in
     - 4
     - Lane k of ``dsp_uop`` holds a micro-op
   * - ``dsp_uop``
     - in
     - 512
     - Lane k is bits 128k+127 to 128k. Lane 0 is the oldest.
   * - ``dsp_ready``
     - out
     - 1
     - The block accepts every valid lane in this cycle
   * - ``res_valid``
     - in
     - 6
     - Port p holds a result. Ports 0 to 3 come from the main cluster, 4 and 5 from the late cluster.
   * - ``res_tag``
     - in
     - 54
     - Port p's tag is bits 9p+8 to 9p
   * - ``res_value``
     - in
     - 384
     - Port p's value is bits 64p+63 to 64p
   * - ``res_ready``
     - out
     - 6
     - Port p accepts a result in this cycle
   * - ``iss_valid``
     - out
     - 2
     - Lane k of ``iss_data`` holds an issued op
   * - ``iss_data``
     - out
     - 512
     - Lane k is bits 256k+255 to 256k: the op in bits 127 to 0, operand 0 in 191 to 128, operand 1 in 255 to 192
   * - ``iss_ready``
     - in
     - 2
     - The late cluster takes lane k in this cycle
   * - ``rel_req_valid``
     - in
     - 4
     - Release request lane k holds a tag
   * - ``rel_req_tag``
     - in
     - 36
     - Lane k's tag is bits 9k+8 to 9k. Any tag may use any lane.
   * - ``rel_req_ready``
     - out
     - 1
     - The block accepts every valid request lane in this cycle
   * - ``rel_valid``
     - out
     - 4
     - Release lane k returns a tag to rename in this cycle. There is no ready.
   * - ``rel_tag``
     - out
     - 36
     - Lane k's tag is bits 9k+8 to 9k. Lane k only carries tags whose bits 1:0 equal k.
   * - ``evt_bank_stall``
     - out
     - 1
     - High in each cycle in which a write buffer holds ``dsp_ready`` low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode. While it is high, the function inputs are free.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Low in the RTL, because the chains are stitched during layout.

There are 1,600 signal pins. A transfer on a valid/ready interface takes place in a cycle in which both valid and ready are high at the edge that ends it. Valid must not depend on the ready of its own interface in the same cycle, and a lane that is valid must hold its content until it transfers, except as the reset section allows.

Micro-op fields
---------------

The block reads five fields of a micro-op and passes all 128 bits, these fields included, to ``iss_data`` unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Source 0 tag
   * - 9
     - Source 0 valid
   * - 18:10
     - Source 1 tag
   * - 19
     - Source 1 valid
   * - 127
     - Configuration marker

A tag t selects capture bank ``t[2:0]`` and row ``t[8:3]``. A source whose valid bit is 0 is ready from the start and its operand is presented as zero.

Configuration packets
---------------------

A dispatch lane whose bit 127 is set carries a configuration packet. It takes no queue slot, is never issued and has no sources, whatever bits 9 and 19 hold. It writes both configuration registers at the edge that ends the cycle after its transfer. Where one transfer carries several packets, the one in the highest lane wins. A packet in any lane leaves the order of the other lanes unchanged.

.. list-table::
   :header-rows: 1

   * - Register
     - Packet bits
     - Reset
     - Meaning
   * - ``threshold``
     - 2:0
     - 4
     - A write buffer that holds more than ``threshold`` entries stalls insertion
   * - ``bank_disable``
     - 15:8
     - 0
     - Bit b takes write buffer b out of the insertion stall. The buffer still drains, and still drops result ready when full.

There are eight write buffers of five entries, one for each capture bank. A threshold of 5 or more never stalls insertion.

Dispatch
--------

In a transfer the valid lanes are taken in lane order and may have gaps. Each op that is not a configuration packet takes the next queue slot. The queue holds 256 ops. ``dsp_ready`` is high in cycle c+1 when both hold:

- at the end of cycle c, at least four queue slots are free, after the ops accepted in cycles c and c-1 are counted and before any issue in those cycles is;
- at the start of cycle c, no write buffer that is not disabled holds more than ``threshold`` entries, by the buffers and the configuration registers as they stand then.

``evt_bank_stall`` is high in cycle c+1 when the second rule fails, whether or not the first holds. The sustained workload's stall figure is the share of its cycles in which ``evt_bank_stall`` is high.

Results
-------

A result carries the value of one allocation of its tag. Every accepted result is written into both capture copies at row ``t[8:3]`` of bank ``t[2:0]``, whether or not a queued op reads it, because an op may be inserted after its source was produced. A result accepted in cycle c is captured at the end of cycle c+2 when its bank's buffer is empty and no other port sends to that bank. From then the tag's sources are ready for the issue decision in cycle c+3.

Each port has a two-entry skid. ``res_ready[p]`` is high in cycle c+1 when port p's skid will hold at most one result at the start of cycle c+1. Every cycle, each bank's buffer takes the oldest result of up to two ports whose oldest result is for that bank, as long as it has room, with round-robin priority among the ports. Each bank searches the ports from its pointer, which is at port 0 after reset. The first port found enters the buffer first, and the pointer then moves to the port after the last one taken. The buffer writes its oldest entry into both copies in the next cycle. A port's ready therefore falls when its results meet a full buffer.

A result is dropped, with neither the write nor the capture, when its tag has been released between the cycle after its acceptance and its capture. An accepted result leaves its skid and buffer within 16 cycles, whatever the other ports do: at most five cycles as the second entry of its skid, six as the first, and five in the buffer. The tag's two-bit generation count cannot wrap in that time, as the tag release section shows. The core may send a result of the current allocation again, with the same value, up to the cycle of the tag's release request.

Issue
-----

The issue decision looks at the two oldest ops that are in the queue and were accepted at least four cycles earlier. It issues the oldest when both of its sources are captured, and the second only when the oldest issues too. It issues nothing while four groups are on the way to or waiting at the ports, or in the cycle after a decision whose group has two sources in one bank on one lane. Issued ops form a group of one or two ops. Lane 0 always holds the oldest op of the group.

A group decided in cycle d is presented at the ports from cycle d+3. It is presented from cycle d+4 when one of its lanes has two valid sources in one bank, because that lane reads its capture copy twice. Lane 1 of a group is presented together with lane 0, and each lane transfers on its own valid and ready. A transferred lane drops its valid. The next group is presented in the cycle after the last valid lane of the current group transfers.

The late cluster must take lane 0 of a group no later than lane 1. The block does not check this rule. Where it holds, ops leave the block in program order.

Operand k of an issued op is the value of the allocation of its source k tag that was current when the op was accepted. The rules below for the neighbours make sure that this value has been captured and has not been overwritten.

Tag release
-----------

The core releases a tag through this block when the tag is architecturally dead. The core must keep two rules:

- it sends a release request for a tag only after the tag's result of the current allocation has been accepted and after every op that reads that allocation has been accepted on the dispatch port;
- it sends at most one request for each allocation, and allocates the tag again only after the block has returned it on ``rel_valid``.

``rel_req_ready`` is high in every cycle outside reset, so a request can be sent in any cycle. A request accepted in cycle c marks the tag pending at the end of cycle c+2, after every op accepted up to cycle c has marked its sources as wanted. A wanted tag stays wanted while any op that reads it has not read its operands. An op decided in cycle d has read its operands at the end of cycle d+3, or of cycle d+4 when a lane of its group has two valid sources in one bank. The block counts ops in blocks of 64 queue slots, and an op's sources stay wanted until every op of its block has read its operands, or until every accepted op has read them. An op accepted in cycle c counts for this from the end of cycle c+2. A pending tag that is not wanted is released by release lane ``t[1:0]``, one tag a lane a cycle. The lane takes the lowest such tag above the last tag that it released, and wraps to the lowest one when there is none above. After reset each lane starts from its lowest tag. Releasing a tag clears its captured and wanted state and advances its generation at the edge at which ``rel_valid`` rises.

When a release and a capture of one tag fall on one edge, the release wins and the tag is not captured. A release request and a dispatch of an op reading the same tag in one cycle count the op as accepted first.

Every tag's generation starts at 0 after reset. Each new allocation of a tag takes a release (the edge of ``rel_valid``), a result accepted at least one cycle later, and a request accepted at least one cycle after that, which is released at least three cycles later, so at least five cycles. A result's generation is taken in the cycle after its acceptance at edge a, and the first release of its allocation falls at edge a+3 at the earliest. The fourth release therefore falls at edge a+18 or later, after the result has left the block.

Reset
-----

``rst_n`` is synchronous and is sampled at every rising edge. It is registered twice. The ready and valid outputs are cleared at the first edge at which ``rst_n`` is sampled low, and stay low until the block is out of reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - E0, the first at which ``rst_n`` is low
     - ``dsp_ready``, ``res_ready``, ``iss_valid``, ``rel_req_ready``, ``rel_valid`` and ``evt_bank_stall`` are low from this edge on. A transfer in the cycle that E0 ends is still accepted, and is then discarded.
   * - E2 and every later edge up to one edge after ``rst_n`` is sampled high again
     - The queue, the scoreboard, every pipeline and the configuration registers are cleared
   * - R0, the first at which ``rst_n`` is high again
     - Outputs stay low
   * - R1
     - Every ready rises, and ``evt_bank_stall`` may rise. The first transfer can take place in the cycle that R2 ends.

The minimum reset length is two cycles: ``rst_n`` must be low at two consecutive edges. A clock must run throughout.

A reset of the block alone discards every queued op, every captured value, every pending release and the configuration. It is legal only together with the core's reset or with a flush of the core's deferred ops and rename state, in which the core:

- withdraws every result and release request that it presents while ``rst_n`` is low, which is the only time a valid may fall before its transfer;
- treats every tag that it has not seen on ``rel_valid`` as allocated and releases it again through this block once it is dead. These requests need no result after the reset;
- sends, before it dispatches an op that reads a live tag, that tag's current value on a result port again.

Without the last two rules a live register's value would never be captured again and its reader would wait forever, and a result held over the reset could be captured after its tag was reused.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Cycles
     - Limit
   * - Result accepted to captured, no bank conflict
     - 3
     - 5
   * - Issue decision to operands at the late port, no bank conflict
     - 3
     - 5

Both are measured at the ports on an idle block. An op whose one source is not yet captured is dispatched and waits as the oldest op. Its source's result is then accepted in cycle c, and the op is presented in cycle c+6: three cycles to capture and three from the decision in cycle c+3. The testbench reads the first figure as the presentation cycle minus c minus 3, and the second from ops whose sources were captured before they were accepted, as the presentation cycle minus the acceptance cycle minus 4, the cycles that an op spends before its first possible decision.
