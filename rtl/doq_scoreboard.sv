// Tag scoreboard

module doq_scoreboard (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_clr,
  input  logic              scan_en,
  input  logic [7:0]        src_valid,
  input  logic [7:0][8:0]   src_tag,
  input  logic [3:0][2:0]   src_block,
  input  logic [8:0]        tail_count,
  input  logic [1:0]        read_done,
  input  logic [7:0]        cap_we,
  input  logic [7:0][5:0]   cap_row,
  input  logic [3:0]        rel_req_valid,
  input  logic [35:0]       rel_req_tag,
  output logic              rel_req_ready,
  output logic [3:0]        rel_valid,
  output logic [35:0]       rel_tag,
  output logic [511:0]      captured_q,
  output logic [511:0][1:0] gen_q
);

  function automatic logic [7:0] decode3(input logic [2:0] value);
    return 8'b1 << value;
  endfunction

  // Form the inclusive prefix OR in groups of eight, then across the groups
  function automatic logic [127:0] prefix_or(input logic [127:0] value);
    logic [15:0][7:0] group_prefix;
    logic [15:0]      group_any;
    logic [15:0]      group_before;
    logic [127:0]     result;
    for (int g = 0; g < 16; g++) begin
      group_prefix[g] = value[8 * g +: 8];
      for (int step = 1; step < 8; step = step * 2) begin
        group_prefix[g] = group_prefix[g] | (group_prefix[g] << step);
      end
      group_any[g] = group_prefix[g][7];
    end
    group_before = group_any << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      group_before = group_before | (group_before << step);
    end
    for (int g = 0; g < 16; g++) begin
      result[8 * g +: 8] = group_prefix[g] | {8{group_before[g]}};
    end
    return result;
  endfunction

  logic [511:0]      wanted_q;
  logic [511:0]      pending_q;
  logic [511:0][2:0] block_q;
  logic [8:0]        read_count;

  // Release request stages
  logic [3:0]      request1_valid;
  logic [3:0][8:0] request1_tag;
  logic [3:0]      request2_valid;
  logic [3:0][8:0] request2_tag;

  always_ff @(posedge clk) begin
    rel_req_ready <= !port_clr;
    request1_valid <= port_clr ? 4'b0000 : rel_req_valid & {4{rel_req_ready}};
    request1_tag <= rel_req_tag;
    request2_valid <= rst ? 4'b0000 : request1_valid;
    request2_tag <= request1_tag;
  end

  // Predecode sources, captures and requests
  logic [7:0][7:0] source_low;
  logic [7:0][7:0] source_mid;
  logic [7:0][7:0] source_high;
  logic [7:0][7:0] capture_low;
  logic [7:0][7:0] capture_high;
  logic [3:0][7:0] request_low;
  logic [3:0][7:0] request_mid;
  logic [3:0][7:0] request_high;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source_low[i] = src_valid[i] ? decode3(src_tag[i][2:0]) : 8'h00;
      source_mid[i] = decode3(src_tag[i][5:3]);
      source_high[i] = decode3(src_tag[i][8:6]);
    end
    for (int b = 0; b < 8; b++) begin
      capture_low[b] = cap_we[b] ? decode3(cap_row[b][2:0]) : 8'h00;
      capture_high[b] = decode3(cap_row[b][5:3]);
    end
    for (int k = 0; k < 4; k++) begin
      request_low[k] = request2_valid[k] ? decode3(request2_tag[k][2:0]) : 8'h00;
      request_mid[k] = decode3(request2_tag[k][5:3]);
      request_high[k] = decode3(request2_tag[k][8:6]);
    end
  end

  // Blocks in flight
  logic [2:0] read_block;
  logic [2:0] last_block;
  logic       queue_busy;
  logic       range_wraps;
  logic [7:0] block_live;

  always_comb begin
    read_block = read_count[8:6];
    last_block = tail_count[8:6] - {2'b00, tail_count[5:0] == 6'd0};
    queue_busy = read_count != tail_count;
    range_wraps = read_block > last_block;
    for (int e = 0; e < 8; e++) begin
      if (range_wraps) begin
        block_live[e] = queue_busy && (3'(e) >= read_block || 3'(e) <= last_block);
      end else begin
        block_live[e] = queue_busy && 3'(e) >= read_block && 3'(e) <= last_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 9'd0;
    end else begin
      read_count <= read_count + {7'd0, read_done};
    end
  end

  // Release picks, one lane per tag[1:0]
  logic [3:0][127:0] eligible;
  logic [3:0][127:0] after_last;
  logic [3:0][127:0] ahead;
  logic [3:0][127:0] ahead_prefix;
  logic [3:0][127:0] all_prefix;
  logic [3:0][127:0] ahead_first;
  logic [3:0][127:0] all_first;
  logic [3:0]        take_ahead;
  logic [3:0]        grant_any;
  logic [3:0][127:0] grant;
  logic [3:0][6:0]   ahead_index;
  logic [3:0][6:0]   all_index;
  logic [3:0][6:0]   grant_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 128; i++) begin
        eligible[k][i] = pending_q[4 * i + k] && !wanted_q[4 * i + k];
      end
      ahead[k] = eligible[k] & after_last[k];
      ahead_prefix[k] = prefix_or(ahead[k]);
      all_prefix[k] = prefix_or(eligible[k]);
      ahead_first[k] = ahead[k] & ~(ahead_prefix[k] << 1);
      all_first[k] = eligible[k] & ~(all_prefix[k] << 1);
      take_ahead[k] = ahead_prefix[k][127];
      grant_any[k] = all_prefix[k][127];
      grant[k] = take_ahead[k] ? ahead_first[k] : all_first[k];
      ahead_index[k] = 7'd0;
      all_index[k] = 7'd0;
      for (int i = 0; i < 128; i++) begin
        ahead_index[k] = ahead_index[k] | ({7{ahead_first[k][i]}} & 7'(i));
        all_index[k] = all_index[k] | ({7{all_first[k][i]}} & 7'(i));
      end
      grant_index[k] = take_ahead[k] ? ahead_index[k] : all_index[k];
    end
  end

  // Keep each lane's pointer as the mask of the tags after its last grant
  logic [3:0][6:0] rel_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      rel_valid[k] <= !port_clr && grant_any[k];
      rel_index[k] <= grant_index[k];
      if (rst) begin
        after_last[k] <= '0;
      end else if (grant_any[k]) begin
        after_last[k] <= take_ahead[k] ? ahead_prefix[k] << 1 : all_prefix[k] << 1;
      end
    end
  end

  // Tie the lane number into the low tag bits
  for (genvar k = 0; k < 4; k++) begin : g_rel_tag
    assign rel_tag[9 * k + 8 -: 7] = rel_index[k];
    assign rel_tag[9 * k + 1 -: 2] = 2'(k);
  end

  // Mark the ops of the transfer that lie in the next block
  // A transfer spans at most two blocks, so a tag takes the last op's block when any op past
  // the first block reads it, and the first op's block otherwise.
  logic [7:0] source_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source_next[i] = src_block[i / 2] != src_block[0];
    end
  end

  // Per-tag enables
  logic [511:0] release_tag;
  logic [511:0] capture_tag;
  logic [511:0] wanted_set;
  logic [511:0] pending_set;
  logic [511:0] block_stays;
  logic [511:0] next_set;

  for (genvar t = 0; t < 512; t++) begin : g_tag
    localparam logic [8:0] TAG = 9'(t);
    logic [7:0] source_hit;
    logic [3:0] request_hit;

    for (genvar i = 0; i < 8; i++) begin : g_source
      assign source_hit[i] = source_low[i][TAG[2:0]] && source_mid[i][TAG[5:3]] && source_high[i][TAG[8:6]];
    end

    for (genvar k = 0; k < 4; k++) begin : g_request
      assign request_hit[k] = request_low[k][TAG[2:0]] && request_mid[k][TAG[5:3]] && request_high[k][TAG[8:6]];
    end

    assign release_tag[t] = grant[TAG[1:0]][TAG[8:2]];
    assign capture_tag[t] = capture_low[TAG[2:0]][TAG[5:3]] && capture_high[TAG[2:0]][TAG[8:6]];
    assign wanted_set[t] = |source_hit;
    assign next_set[t] = |(source_hit & source_next);
    assign pending_set[t] = |request_hit;
    assign block_stays[t] = block_live[block_q[t]];
  end

  // Per-tag state
  always_ff @(posedge clk) begin
    if (rst) begin
      captured_q <= '0;
      wanted_q <= '0;
      pending_q <= '0;
    end else begin
      captured_q <= ~release_tag & (captured_q | capture_tag);
      wanted_q <= ~release_tag & (wanted_set | (wanted_q & block_stays));
      pending_q <= ~release_tag & (pending_q | pending_set);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 512; t++) begin
      if (rst) begin
        gen_q[t] <= 2'd0;
      end else if (release_tag[t]) begin
        gen_q[t] <= gen_q[t] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 512; t++) begin
      if (wanted_set[t]) begin
        block_q[t] <= next_set[t] ? src_block[3] : src_block[0];
      end
    end
  end

  // Check the core's rules on release requests in mode func. In mode shift the function inputs
  // are free, so neither a cycle with scan_en high nor a request accepted in one is judged. A
  // request reaches stage 2 two cycles after its acceptance.
  for (genvar k = 0; k < 4; k++) begin : g_request_check
    assert property (@(posedge clk) disable iff (rst || port_clr || scan_en)
      request2_valid[k] && !$past(scan_en, 2) |-> !pending_q[request2_tag[k]])
      else $error("release request for tag %0d, which is already pending", request2_tag[k]);

    for (genvar j = k + 1; j < 4; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst || port_clr || scan_en)
        !(request2_valid[k] && request2_valid[j] && request2_tag[k] == request2_tag[j] && !$past(scan_en, 2)))
        else $error("two release requests for tag %0d in one cycle", request2_tag[k]);
    end
  end

endmodule
