// Scan shift period testbench: free function inputs in mode shift, then a reset and checked traffic

`timescale 1ns/1ps

module doq_shift_tb;

  localparam int RING = 8192;
  localparam int SHIFT_PERIOD_NS = 10;
  localparam int WAIT_LIMIT = 4000;
  localparam int LIVE_MAX = 96;

  `include "tests/doq_bench_core.svh"

  real half_ns;
  int  rounds;
  int  traffic_cycles;
  bit  no_reset;

  // Draw a number below a limit
  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Model the core's tags beyond the shared part
  bit          tag_request_queued[TAGS];
  int          tag_readers_left[TAGS];
  int          tag_readers_held[TAGS];
  int          live_count;
  int          freed[$];
  int          released;

  // Hold waiting transfers
  logic [3:0]   group_mask[$];
  logic [511:0] group_uop[$];
  bit           draining;

  // Clear the model of the core, as the core's own reset does
  function automatic void clear_model();
    clear_core();
    live_count = 0;
    freed.delete();
    group_mask.delete();
    group_uop.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_request_queued[tag] = 1'b0;
      tag_readers_left[tag] = 0;
      tag_readers_held[tag] = 0;
    end
  endfunction

  // Set every function input low
  function automatic void quiet_inputs();
    dsp_valid = '0;
    dsp_uop = '0;
    res_valid = '0;
    res_tag = '0;
    res_value = '0;
    iss_ready = '0;
    rel_req_valid = '0;
    rel_req_tag = '0;
    scan_in = '0;
  endfunction

  // Set every function input at random
  function automatic void random_inputs();
    dsp_valid = 4'(random64());
    for (int k = 0; k < 8; k++)
      dsp_uop[64 * k +: 64] = random64();
    res_valid = 6'(random64());
    res_tag = 54'(random64());
    for (int k = 0; k < 6; k++)
      res_value[64 * k +: 64] = random64();
    iss_ready = 2'(random64());
    rel_req_valid = 4'(random64());
    rel_req_tag = 36'(random64());
    scan_in = 16'(random64());
  endfunction

  // Allocate a tag and send its result
  // Half the allocations take the tag returned longest ago, so that a tag returned too early is
  // soon written with a new value while its reader may still wait.
  function automatic int allocate_tag();
    int tag;
    for (int tries = 0; tries < 8; tries++) begin
      tag = below(TAGS);
      if (tries == 0 && freed.size() > 0 && below(2) == 0)
        tag = freed.pop_front();
      if (tag_state[tag] == FREE) begin
        tag_state[tag] = LIVE;
        tag_value[tag] = random64();
        tag_result_accepted[tag] = 1'b0;
        tag_request_queued[tag] = 1'b0;
        tag_readers_left[tag] = below(4);
        tag_readers_held[tag] = 0;
        live_count++;
        result_queue.push_back(tag);
        return tag;
      end
    end
    return -1;
  endfunction

  // Pick a live tag with a reader left, or none
  function automatic int pick_source();
    int tag;
    for (int tries = 0; tries < 6; tries++) begin
      tag = below(TAGS);
      if (tag_state[tag] == LIVE && tag_readers_left[tag] > 0) begin
        tag_readers_left[tag]--;
        tag_readers_held[tag]++;
        return tag;
      end
    end
    return -1;
  endfunction

  // Build a dispatch group of one to four ops
  function automatic void build_group();
    logic [3:0] mask;
    logic [511:0] uops;
    mask = 4'(random64());
    if (mask == 4'd0)
      mask = 4'b0001;
    for (int lane = 0; lane < 4; lane++) begin
      logic [127:0] uop;
      int tag;
      uop = {random64(), random64()};
      uop[127] = 1'b0;
      uop[9] = 1'b0;
      uop[19] = 1'b0;
      if (mask[lane]) begin
        tag = below(2) == 0 ? pick_source() : -1;
        if (tag >= 0) begin
          uop[8:0] = 9'(tag);
          uop[9] = 1'b1;
        end
        tag = below(2) == 0 ? pick_source() : -1;
        if (tag >= 0) begin
          uop[18:10] = 9'(tag);
          uop[19] = 1'b1;
        end
      end
      uops[128 * lane +: 128] = uop;
    end
    group_mask.push_back(mask);
    group_uop.push_back(uops);
  endfunction

  // Queue the release request of each tag that the rules allow
  function automatic void queue_requests();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == LIVE && !tag_request_queued[tag] && tag_result_accepted[tag]
          && tag_readers_held[tag] == 0 && (tag_readers_left[tag] == 0 || draining)) begin
        tag_readers_left[tag] = 0;
        tag_request_queued[tag] = 1'b1;
        request_queue.push_back(tag);
      end
    end
  endfunction

  // Drive this cycle's inputs for checked traffic
  function automatic void drive_traffic();
    if (!draining) begin
      if (live_count < LIVE_MAX && below(4) != 0)
        void'(allocate_tag());
      if (group_mask.size() == 0 && below(3) != 0)
        build_group();
    end
    queue_requests();

    if (group_mask.size() > 0) begin
      dsp_valid = group_mask[0];
      dsp_uop = group_uop[0];
    end else begin
      dsp_valid = 4'd0;
    end

    drive_core_ports(1'b1);

    // The late cluster takes lane 0 no later than lane 1
    case (below(4))
      0: iss_ready = 2'b00;
      1: iss_ready = 2'b01;
      default: iss_ready = 2'b11;
    endcase
    scan_in = 16'(random64());
  endfunction

  // Record an accepted dispatch group
  function automatic void accept_group();
    for (int lane = 0; lane < 4; lane++) begin
      logic [127:0] uop;
      uop = group_uop[0][128 * lane +: 128];
      if (!group_mask[0][lane])
        continue;
      void'(record_op(uop));
      if (uop[9])
        tag_readers_held[uop[8:0]]--;
      if (uop[19])
        tag_readers_held[uop[18:10]]--;
    end
    void'(group_mask.pop_front());
    void'(group_uop.pop_front());
  endfunction

  // Check ops at the port
  // Lane 0 holds the oldest op that has not transferred. Lane 1 holds the next one, or the oldest
  // when lane 0 of its group has transferred already.
  function automatic void check_issue();
    int position;
    position = issued;
    for (int lane = 0; lane < 2; lane++) begin
      if (!iss_valid[lane])
        continue;
      if (position >= dispatched) begin
        fail($sformatf("lane %0d presents an op, but none is waiting", lane));
        return;
      end
      check_lane(lane, position);
      position++;
    end
    for (int lane = 0; lane < 2; lane++)
      if (iss_valid[lane] && iss_ready[lane])
        issued++;
  endfunction

  // Check the returned tags
  function automatic void check_release();
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] tag;
      if (!rel_valid[lane])
        continue;
      tag = rel_tag[9 * lane +: 9];
      if (^tag === 1'bx) begin
        fail($sformatf("unknown tag returned on release lane %0d", lane));
        return;
      end
      if (tag[1:0] != 2'(lane))
        fail($sformatf("tag %0d returned on release lane %0d", tag, lane));
      if (tag_state[tag] != REQUESTED) begin
        fail($sformatf("tag %0d returned without an accepted release request", tag));
        return;
      end

      // A tag returned before its readers read it is caught by their operands, since a returned
      // tag can be allocated again at once with a new value.
      tag_state[tag] = FREE;
      freed.push_back(tag);
      live_count--;
      released++;
    end
  endfunction

  // Observe this cycle's outputs
  function automatic void observe_traffic();
    if (dsp_valid != 4'd0 && dsp_ready)
      accept_group();

    observe_core_ports();
    check_issue();
    check_release();
  endfunction

  // Step one cycle at the falling edge: drive the inputs, then take what the next rising edge
  // will sample
  task automatic step_traffic();
    @(negedge clk);
    cycle++;
    drive_traffic();
    observe_traffic();
  endtask

  // Set the clock of a mode
  function automatic void set_period(real ns);
    half_ns = ns * 0.5;
  endfunction

  // Wait one edge with the inputs as they are
  task automatic edge_only();
    @(negedge clk);
    cycle++;
  endtask

  // Reset the block for a number of edges with every valid low, as the core withdraws them
  task automatic reset_block(int edges);
    quiet_inputs();
    iss_ready = 2'b11;
    rst_n = 1'b0;
    repeat (edges)
      edge_only();
    rst_n = 1'b1;
    clear_model();
    edge_only();
    for (int wait_cycles = 0; !(dsp_ready && rel_req_ready && res_ready == 6'h3f); wait_cycles++) begin
      if (wait_cycles > 8) begin
        fail("the readies did not rise after the reset");
        return;
      end
      edge_only();
    end
  endtask

  // Run checked traffic, then drain until every op has left and every tag has come back
  task automatic run_traffic(int cycles, string label);
    int deadline;
    draining = 1'b0;
    for (int k = 0; k < cycles && !failed; k++)
      step_traffic();
    draining = 1'b1;
    deadline = cycle + WAIT_LIMIT;
    while (!failed && !(issued == dispatched && group_mask.size() == 0 && live_count == 0)) begin
      if (cycle > deadline) begin
        fail($sformatf("%s: drain not done after %0d cycles: %0d of %0d ops issued, %0d tags live, %0d groups waiting",
                       label, WAIT_LIMIT, issued, dispatched, live_count, group_mask.size()));
        return;
      end
      step_traffic();
    end
    @(negedge clk);
    cycle++;
    quiet_inputs();
    $display("[%0d] %s: %0d ops checked, every tag back", cycle, label, dispatched);
  endtask

  // The shift period of the design issue: two requests for one tag on two lanes in two cycles,
  // and two requests for one tag in one cycle
  task automatic fixed_shift();
    set_period(SHIFT_PERIOD_NS);
    @(negedge clk);
    quiet_inputs();
    scan_en = 1'b1;
    for (int shift = 1; shift <= 12; shift++) begin
      quiet_inputs();
      case (shift)
        1: begin
          rel_req_valid[1] = 1'b1;
          rel_req_tag[9 +: 9] = 9'd5;
        end
        2: begin
          rel_req_valid[2] = 1'b1;
          rel_req_tag[18 +: 9] = 9'd5;
        end
        6: begin
          rel_req_valid[1:0] = 2'b11;
          rel_req_tag[0 +: 9] = 9'd9;
          rel_req_tag[9 +: 9] = 9'd9;
        end
        default: ;
      endcase
      edge_only();
    end
    scan_en = 1'b0;
    set_period(period_ns);
    $display("[%0d] fixed shift period of 12 cycles done", cycle);
  endtask

  // A shift period in which reset and every function input are free. Reset stays high in the
  // last quarter, so that the free inputs leave state behind for the reset that follows.
  task automatic random_shift(int length);
    set_period(SHIFT_PERIOD_NS);
    @(negedge clk);
    scan_en = 1'b1;
    for (int shift = 0; shift < length; shift++) begin
      random_inputs();
      rst_n = shift >= length - length / 4 || below(2) == 0;
      edge_only();
    end
    rst_n = 1'b1;
    scan_en = 1'b0;
    set_period(period_ns);
  endtask

  // Reset the block for two edges after a shift period, or with +no_reset go on at once
  task automatic after_shift();
    if (no_reset) begin
      clear_model();
      edge_only();
    end else begin
      reset_block(2);
    end
  endtask

  // Run the sequence
  task automatic run_all();
    // Reset and run checked traffic in mode func
    reset_block(4);
    run_traffic(traffic_cycles, "func before any shift");

    // The fixed shift period, then a reset of two edges and checked traffic. With +no_reset the
    // traffic follows each shift period at once, and the checks must find what the shift left.
    fixed_shift();
    after_shift();
    run_traffic(traffic_cycles, "after the fixed shift");

    // Random shift periods of 50 to 400 cycles, each followed by a reset and checked traffic
    for (int round = 0; round < rounds && !failed; round++) begin
      int length;
      length = 50 + below(351);
      random_shift(length);
      after_shift();
      run_traffic(traffic_cycles, $sformatf("after random shift %0d of %0d cycles", round, length));
    end
    if (!failed) begin
      $display("[%0d] %0d shift periods, each followed by a reset and checked traffic, %0d tags returned", cycle, rounds + 1, released);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Start the run
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.30;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    if (!$value$plusargs("traffic=%d", traffic_cycles))
      traffic_cycles = 1500;
    no_reset = $test$plusargs("no_reset");
    $display("doq_shift_tb: period %0.3f ns, seed %0d, %0d random shift periods, %0d cycles of traffic after each",
             period_ns, seed, rounds, traffic_cycles);
    random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed);
    void'(random64());
    set_period(period_ns);
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    quiet_inputs();
    cycle = 0;
    failed = 1'b0;
    released = 0;
    draining = 1'b0;
    clear_model();

    fork
      // Run the clock
      forever begin
        #(half_ns) clk = 1'b1;
        #(half_ns) clk = 1'b0;
      end

      run_all();
    join_none
  end

endmodule
