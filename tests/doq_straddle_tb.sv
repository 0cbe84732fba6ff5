// Block boundary release testbench

`timescale 1ns/1ps

module doq_straddle_tb;

  localparam int BLOCK = 64;
  localparam int RING = 1024;
  localparam int PATTERN = 5;
  localparam int ROUNDS = 1280;
  // A tag comes back a few cycles after the last op of its block is at the port, and a release
  // lane returns one tag a cycle. A round puts two tags on each lane, so twelve cycles leave room.
  localparam int RELEASE_BOUND = 12;
  localparam int WAIT_LIMIT = 600;
  localparam int CYCLE_LIMIT = ROUNDS * 160 + 2000;

  `include "tests/doq_bench_core.svh"

  // Track ops by sequence number beyond the shared record
  int           op_presented[RING];
  int           op_slot[RING];
  int           slot_count;

  // Model the core's tags beyond the shared part
  int          tag_last_reader[TAGS];

  // Record checked source indices
  bit checked_first[TAGS][8];
  bit checked_next[TAGS][8];

  // Hold waiting transfers
  logic [3:0]   group_mask[$];
  logic [511:0] group_uop[$];

  // Drive this cycle's inputs
  function automatic void drive_inputs();
    if (group_mask.size() > 0) begin
      dsp_valid = group_mask[0];
      dsp_uop = group_uop[0];
    end else begin
      dsp_valid = 4'd0;
    end

    drive_core_ports(1'b0);
  endfunction

  // Record an accepted dispatch group
  function automatic void accept_group();
    for (int lane = 0; lane < 4; lane++) begin
      logic [127:0] uop;
      int index;
      uop = group_uop[0][128 * lane +: 128];
      if (!group_mask[0][lane] || uop[127])
        continue;
      if (uop[9])
        tag_last_reader[uop[8:0]] = dispatched;
      if (uop[19])
        tag_last_reader[uop[18:10]] = dispatched;
      index = record_op(uop);
      op_presented[index] = -1;
      op_slot[index] = slot_count;
      slot_count++;
    end
    void'(group_mask.pop_front());
    void'(group_uop.pop_front());
  endfunction

  // Check ops at the port
  function automatic void check_issue();
    if (iss_valid[1] && !iss_valid[0])
      fail("lane 1 presented without lane 0");
    for (int lane = 0; lane < 2; lane++) begin
      int index;
      if (!iss_valid[lane])
        continue;
      if (issued >= dispatched) begin
        fail($sformatf("lane %0d presents an op, but none is waiting", lane));
        return;
      end
      index = issued % RING;
      check_lane(lane, issued);
      op_presented[index] = cycle;
      issued++;
    end
  endfunction

  // Check the returned tags
  function automatic void check_release();
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] tag;
      int reader;
      if (!rel_valid[lane])
        continue;
      tag = rel_tag[9 * lane +: 9];
      if (tag[1:0] != 2'(lane))
        fail($sformatf("tag %0d returned on release lane %0d", tag, lane));
      if (tag_state[tag] != REQUESTED) begin
        fail($sformatf("tag %0d returned without an accepted release request", tag));
        return;
      end

      // A reader reads its operands at the end of its first cycle at the port, so a tag
      // returned in that cycle or earlier was released too soon.
      reader = tag_last_reader[tag];
      if (reader >= 0 && (reader >= issued || op_presented[reader % RING] >= cycle))
        fail($sformatf("tag %0d returned before its reader in slot %0d was at the port", tag, op_slot[reader % RING]));
      tag_state[tag] = FREE;
      tag_last_reader[tag] = -1;
    end
  endfunction

  // Observe this cycle's outputs
  function automatic void observe_outputs();
    if (dsp_valid != 4'd0 && dsp_ready)
      accept_group();

    observe_core_ports();

    check_issue();
    check_release();
  endfunction

  // Step at the falling edge
  task automatic tick();
    @(negedge clk);
    cycle++;
    drive_inputs();
    observe_outputs();
  endtask

  // Bound each wait
  function automatic void check_deadline(int deadline, string what);
    if (cycle > deadline)
      fail($sformatf("waited %0d cycles for %s", WAIT_LIMIT, what));
  endfunction

  // Build a reader op
  function automatic logic [127:0] reader_op(int tag0, int tag1);
    logic [127:0] uop;
    uop = {random64(), random64()};
    uop[127] = 1'b0;
    uop[8:0] = 9'(tag0);
    uop[9] = 1'b1;
    uop[18:10] = 9'(tag1);
    uop[19] = 1'b1;
    return uop;
  endfunction

  // Build a filler op
  function automatic logic [127:0] filler_op();
    logic [127:0] uop;
    uop = {random64(), random64()};
    uop[127] = 1'b0;
    uop[9] = 1'b0;
    uop[19] = 1'b0;
    return uop;
  endfunction

  // Queue filler groups
  function automatic void push_fillers(int count);
    while (count > 0) begin
      logic [3:0] mask;
      logic [511:0] uops;
      int lanes;
      lanes = count >= 4 ? 4 - int'(random64() % 3 == 0) : count;
      mask = 4'hf;
      while ($countones(mask) > lanes)
        mask[random64() % 4] = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        uops[128 * lane +: 128] = mask[lane] ? filler_op() : {random64(), random64()};
      group_mask.push_back(mask);
      group_uop.push_back(uops);
      count -= lanes;
    end
  endfunction

  // Pick a round's tags
  // The eight tags of a round fall in eight banks, except that a start at slot 62 puts both
  // sources of each op in one bank, so that the lane reads its capture copy twice.
  function automatic int round_tag(int start, int index, int source);
    case (start)
      61: return (index + 65 * source) % TAGS;
      62: return (3 * index + 64 * source + source / 2) % TAGS;
      default: return (index + 73 * source) % TAGS;
    endcase
  endfunction

  // Run one boundary round
  task automatic run_round(int start, int index);
    int tags[8];
    int first_next;
    int blocker_source;
    int blocker;
    int base;
    int last_before;
    int last_issue;
    int deadline;
    int boundary_slot;
    logic [511:0] uops;

    // Place the blocker past the boundary
    first_next = BLOCK - start;
    blocker_source = 2 * first_next + index % 2;

    // Allocate the round's tags
    for (int source = 0; source < 8; source++) begin
      tags[source] = round_tag(start, index, source);
      if (tag_state[tags[source]] != FREE)
        fail($sformatf("tag %0d is still allocated at the start of a round", tags[source]));
      tag_state[tags[source]] = LIVE;
      tag_value[tags[source]] = random64();
      tag_result_accepted[tags[source]] = 1'b0;
      if (source != blocker_source)
        result_queue.push_back(tags[source]);
    end
    blocker = tags[blocker_source];

    // Fill up to the start slot
    push_fillers((start - slot_count % BLOCK + BLOCK) % BLOCK);

    // Wait for fillers and results
    deadline = cycle + WAIT_LIMIT;
    while (1) begin
      bit done;
      done = group_mask.size() == 0;
      for (int source = 0; source < 8; source++)
        if (source != blocker_source && !tag_result_accepted[tags[source]])
          done = 1'b0;
      if (done)
        break;
      tick();
      check_deadline(deadline, "fillers and results");
    end
    if (slot_count % BLOCK != start)
      fail($sformatf("transfer starts at slot %0d, not at %0d in its block", slot_count, start));
    boundary_slot = slot_count + first_next;

    // Dispatch the straddling transfer
    for (int op = 0; op < 4; op++)
      uops[128 * op +: 128] = reader_op(tags[2 * op], tags[2 * op + 1]);
    group_mask.push_back(4'hf);
    group_uop.push_back(uops);
    base = dispatched;
    deadline = cycle + WAIT_LIMIT;
    while (group_mask.size() > 0) begin
      tick();
      check_deadline(deadline, "the transfer across the boundary");
    end

    // Request the tested releases
    for (int source = 0; source < 8; source++)
      if (source != blocker_source)
        request_queue.push_back(tags[source]);

    // Wait for the block's last op
    last_before = base + first_next - 1;
    deadline = cycle + WAIT_LIMIT;
    while (issued <= last_before) begin
      tick();
      check_deadline(deadline, $sformatf("op %0d in slot %0d to issue", last_before, boundary_slot - 1));
    end
    last_issue = op_presented[last_before % RING];

    // Check the first block's tags
    while (cycle < last_issue + RELEASE_BOUND)
      tick();
    for (int source = 0; source < 2 * first_next; source++) begin
      if (tag_state[tags[source]] != FREE)
        fail($sformatf("tag %0d, source %0d of slot %0d, not returned %0d cycles after that op issued, while slot %0d waits for tag %0d",
                       tags[source], source, boundary_slot - first_next + source / 2, RELEASE_BOUND, boundary_slot, blocker));
      checked_first[tags[source]][source] = 1'b1;
    end
    if (issued != base + first_next)
      fail($sformatf("op in slot %0d issued before the result of tag %0d", boundary_slot, blocker));

    // Send the blocker's result and request its release in the next cycle, the earliest that the
    // rules allow. A blocker given the first block then comes back before its reader is at the port.
    result_queue.push_back(blocker);
    deadline = cycle + WAIT_LIMIT;
    while (!tag_result_accepted[blocker]) begin
      tick();
      check_deadline(deadline, $sformatf("the result of tag %0d", blocker));
    end
    request_queue.push_back(blocker);

    // Wait for the next block
    deadline = cycle + WAIT_LIMIT;
    while (issued < base + 4) begin
      tick();
      check_deadline(deadline, $sformatf("the ops from slot %0d to issue", boundary_slot));
    end
    last_issue = op_presented[(base + 3) % RING];

    // Check the next block's tags
    while (1) begin
      bit done;
      done = 1'b1;
      for (int source = 0; source < 8; source++)
        if (tag_state[tags[source]] != FREE)
          done = 1'b0;
      if (done)
        break;
      if (cycle >= last_issue + RELEASE_BOUND) begin
        for (int source = 2 * first_next; source < 8; source++)
          if (tag_state[tags[source]] != FREE)
            fail($sformatf("tag %0d, source %0d of slot %0d, not returned %0d cycles after the transfer issued",
                           tags[source], source, boundary_slot - first_next + source / 2, RELEASE_BOUND));
        return;
      end
      tick();
    end
    for (int source = 2 * first_next; source < 8; source++)
      checked_next[tags[source]][source] = 1'b1;
  endtask

  // Run every round
  task automatic run_rounds();
    int count[3];
    int start;

    // Hold reset for four edges
    rst_n = 1'b0;
    repeat (4)
      tick();
    rst_n = 1'b1;
    while (!dsp_ready) begin
      tick();
      check_deadline(WAIT_LIMIT, "dispatch ready after reset");
    end
    $display("[%0d] out of reset", cycle);

    // Rotate the start slot as 61, 63, 61, 63, 62
    // Only a start at 61 puts sources 4 and 5 before the boundary, and only one at 63 puts
    // sources 2 and 3 past it, so each of these two starts takes 512 rounds.
    count = '{0, 0, 0};
    for (int round = 0; round < ROUNDS && !failed; round++) begin
      case (round % PATTERN)
        4: start = 62;
        1, 3: start = 63;
        default: start = 61;
      endcase
      if (round % 64 == 0)
        $display("[%0d] round %0d of %0d: slot %0d, %0d passes over the 512-slot range", cycle, round, ROUNDS, slot_count, slot_count / 512);
      run_round(start, count[start - 61]);
      count[start - 61]++;
    end

    // Confirm every source index
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int source = 0; source < 6; source++)
        if (!checked_first[tag][source])
          fail($sformatf("tag %0d never checked at source %0d before a boundary", tag, source));
      for (int source = 2; source < 8; source++)
        if (!checked_next[tag][source])
          fail($sformatf("tag %0d never checked at source %0d past a boundary", tag, source));
    end
    $display("[%0d] %0d rounds (%0d, %0d and %0d at slots 61, 62 and 63), %0d ops issued, every tag at sources 0 to 5 before and 2 to 7 past a boundary",
             cycle, ROUNDS, count[0], count[1], count[2], issued);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Start the run
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.30;
    $display("doq_straddle_tb: period %0.3f ns", period_ns);
    random_state = 64'h2545_f491_4f6c_dd1d;
    clk = 1'b0;
    rst_n = 1'b0;
    dsp_valid = '0;
    dsp_uop = '0;
    res_valid = '0;
    res_tag = '0;
    res_value = '0;
    iss_ready = 2'b11;
    rel_req_valid = '0;
    rel_req_tag = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    failed = 1'b0;
    slot_count = 0;
    clear_core();
    for (int tag = 0; tag < TAGS; tag++)
      tag_last_reader[tag] = -1;

    fork
      // Run the clock
      forever begin
        #(period_ns * 0.5) clk = 1'b1;
        #(period_ns * 0.5) clk = 1'b0;
      end

      // Stop a hung run
      begin
        #(period_ns * CYCLE_LIMIT);
        fail($sformatf("watchdog: %0d cycles passed", CYCLE_LIMIT));
      end

      run_rounds();
    join_none
  end

endmodule
