module bank_pipeline (
  input  logic                gpu_clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic                req_replay,
  input  logic [5:0]          req_target,
  input  logic [26:0]         req_tag,
  input  logic [4:0]          req_set,
  input  logic [1:0]          req_block,
  input  logic [7:0]          req_asid,
  input  logic [2:0]          req_port,
  input  logic [2:0]          req_id,

  input  logic                replay_hit,
  input  logic                replay_fault,
  input  logic                replay_retry,
  input  logic [26:0]         replay_tag,
  input  logic [4:0]          replay_set,
  input  logic [1:0]          replay_block,
  input  logic [7:0]          replay_asid,
  input  logic [2:0]          replay_port,
  input  logic [2:0]          replay_id,
  input  logic [4:0]          replay_entry,
  input  logic [1:0]          replay_way,

  input  logic                own_valid,
  input  logic                own_beat,
  input  logic                own_tag_write,
  input  logic                own_sweep_read,
  input  logic [4:0]          own_set,
  input  logic [26:0]         own_tag,
  input  logic [7:0]          own_asid,
  input  logic                own_tag_valid,
  input  logic [3:0]          own_tag_enable,
  input  logic [3:0]          own_tag_write_mask,
  input  logic [4:0]          own_entry,
  input  logic [1:0]          own_way,
  input  logic [1:0]          own_block,
  input  logic                own_last,

  output logic [3:0]          tag_enable,
  output logic [3:0]          tag_write,
  output logic [4:0]          tag_address,
  output logic [45:0]         tag_write_data,
  input  logic [3:0][45:0]    tag_read_data,

  output logic [1:0]          data_enable,
  output logic                data_write,
  output logic [7:0]          data_address,
  output logic [127:0]        data_write_data,
  input  logic [1:0][127:0]   data_read_data,

  input  logic [7:0]          inv_asid,
  output logic                sweep_result_valid,
  output logic [4:0]          sweep_result_set,
  output logic [3:0]          sweep_result_mask,

  output logic                beat_take,
  input  logic [127:0]        beat_data,

  output logic                s2_lookup_miss,
  output logic                s2_touch,
  output logic                s2_answer,
  output logic                s2_count_down,
  output logic                s2_beat_done,
  output logic                s2_tag_done,
  output logic                s2_has_target,
  output logic [5:0]          s2_target,
  output logic [26:0]         s2_tag,
  output logic [4:0]          s2_set,
  output logic [7:0]          s2_asid,
  output logic [1:0]          s2_block,
  output logic [2:0]          s2_port,
  output logic [2:0]          s2_id,
  output logic [4:0]          s2_entry,
  output logic [1:0]          s2_way,
  output logic [3:0]          s2_way_valid,

  output logic [3:0]          rsp_n_valid,
  output logic [2:0]          rsp_n_id,
  output logic [127:0]        rsp_n_data,
  output logic                rsp_n_fault,
  output logic [3:0]          rsp_s_valid,
  output logic [2:0]          rsp_s_id,
  output logic [127:0]        rsp_s_data,
  output logic                rsp_s_fault
);
  logic        request_lookup;
  logic        s0_load;

  logic        s0_valid;
  logic        s0_lookup;
  logic        s0_hit_replay;
  logic        s0_fault_replay;
  logic        s0_beat;
  logic        s0_tag_write;
  logic        s0_sweep_read;
  logic [3:0]  s0_tag_enable;
  logic [3:0]  s0_tag_write_mask;
  logic        s0_has_target;
  logic [5:0]  s0_target;
  logic [26:0] s0_tag;
  logic [4:0]  s0_set;
  logic [7:0]  s0_asid;
  logic [1:0]  s0_block;
  logic [2:0]  s0_port;
  logic [2:0]  s0_id;
  logic [4:0]  s0_entry;
  logic [1:0]  s0_way;
  logic        s0_last;
  logic        s0_tag_valid;
  logic        s0_clock;

  logic        s1_valid;
  logic        s1_lookup;
  logic        s1_hit_replay;
  logic        s1_fault_replay;
  logic        s1_beat;
  logic        s1_tag_write;
  logic        s1_sweep_read;
  logic        s1_has_target;
  logic [5:0]  s1_target;
  logic [26:0] s1_tag;
  logic [4:0]  s1_set;
  logic [7:0]  s1_asid;
  logic [1:0]  s1_block;
  logic [2:0]  s1_port;
  logic [2:0]  s1_id;
  logic [4:0]  s1_entry;
  logic [1:0]  s1_way;
  logic        s1_last;
  logic        s1_clock;
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic        hit;
  logic [1:0]  hit_way;
  logic [1:0]  data_way;
  logic        data_read;

  logic        s2_lookup;
  logic        s2_hit;
  logic        s2_hit_replay;
  logic        s2_fault_replay;
  logic        s2_beat;
  logic        s2_tag_write;
  logic        s2_last;
  logic        s2_respond;
  logic        s2_clock;
  logic        s2_beat_clock;

  logic        s3_respond;
  logic        s3_fault;
  logic        s3_select;
  logic [2:0]  s3_port;
  logic [2:0]  s3_id;
  logic        s3_clock;
  logic        north;
  logic        south;
  logic        north_clock;
  logic        south_clock;
  logic [127:0] response_data;

  // S0, bank input register
  assign request_lookup = req_valid && (!req_replay || replay_retry);
  assign s0_load = own_valid || req_valid;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_lookup <= 1'b0;
      s0_hit_replay <= 1'b0;
      s0_fault_replay <= 1'b0;
      s0_beat <= 1'b0;
      s0_tag_write <= 1'b0;
      s0_sweep_read <= 1'b0;
      s0_tag_enable <= 4'b0000;
      s0_tag_write_mask <= 4'b0000;
    end else begin
      s0_valid <= s0_load;
      s0_lookup <= !own_valid && request_lookup;
      s0_hit_replay <= !own_valid && req_valid && req_replay && replay_hit;
      s0_fault_replay <= !own_valid && req_valid && req_replay && replay_fault;
      s0_beat <= own_valid && own_beat;
      s0_tag_write <= own_valid && own_tag_write;
      s0_sweep_read <= own_valid && own_sweep_read;
      if (own_valid) begin
        s0_tag_enable <= own_tag_enable;
        s0_tag_write_mask <= own_tag_write_mask;
      end else begin
        s0_tag_enable <= request_lookup ? 4'b1111 : 4'b0000;
        s0_tag_write_mask <= 4'b0000;
      end
    end
  end

  clock_gate u_s0_gate (
    .clk        (gpu_clk),
    .enable     (s0_load),
    .test_enable(scan_en),
    .gated_clk  (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    if (own_valid) begin
      s0_has_target <= 1'b0;
      s0_tag <= own_tag;
      s0_set <= own_set;
      s0_asid <= own_asid;
      s0_block <= own_block;
      s0_entry <= own_entry;
      s0_way <= own_way;
      s0_last <= own_last;
      s0_tag_valid <= own_tag_valid;
    end else if (req_replay) begin
      s0_has_target <= 1'b1;
      s0_tag <= replay_tag;
      s0_set <= replay_set;
      s0_asid <= replay_asid;
      s0_block <= replay_block;
      s0_entry <= replay_entry;
      s0_way <= replay_way;
      s0_tag_valid <= 1'b0;
    end else begin
      s0_has_target <= 1'b0;
      s0_tag <= req_tag;
      s0_set <= req_set;
      s0_asid <= req_asid;
      s0_block <= req_block;
      s0_tag_valid <= 1'b0;
    end
    s0_target <= req_target;
    s0_port <= req_replay ? replay_port : req_port;
    s0_id <= req_replay ? replay_id : req_id;
  end

  // tag macros
  assign tag_enable = s0_tag_enable;
  assign tag_write = s0_tag_write_mask;
  assign tag_address = s0_set;
  assign tag_write_data = {10'b0, s0_tag_valid, s0_asid, s0_tag};

  // S1, tag compare on the macro outputs
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_lookup <= 1'b0;
      s1_hit_replay <= 1'b0;
      s1_fault_replay <= 1'b0;
      s1_beat <= 1'b0;
      s1_tag_write <= 1'b0;
      s1_sweep_read <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_lookup <= s0_lookup;
      s1_hit_replay <= s0_hit_replay;
      s1_fault_replay <= s0_fault_replay;
      s1_beat <= s0_beat;
      s1_tag_write <= s0_tag_write;
      s1_sweep_read <= s0_sweep_read;
    end
  end

  clock_gate u_s1_gate (
    .clk        (gpu_clk),
    .enable     (s0_valid),
    .test_enable(scan_en),
    .gated_clk  (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_has_target <= s0_has_target;
    s1_target <= s0_target;
    s1_tag <= s0_tag;
    s1_set <= s0_set;
    s1_asid <= s0_asid;
    s1_block <= s0_block;
    s1_port <= s0_port;
    s1_id <= s0_id;
    s1_entry <= s0_entry;
    s1_way <= s0_way;
    s1_last <= s0_last;
  end

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_valid[w] = tag_read_data[w][35];
    assign way_match[w] = way_valid[w] && tag_read_data[w][34:27] == s1_asid && tag_read_data[w][26:0] == s1_tag;
    assign sweep_result_mask[w] = way_valid[w] && tag_read_data[w][34:27] == inv_asid;
  end

  assign hit = s1_lookup && way_match != 4'b0000;
  assign hit_way = {way_match[3] || way_match[2], way_match[3] || way_match[1]};
  assign sweep_result_valid = s1_sweep_read;
  assign sweep_result_set = s1_set;
  assign beat_take = s1_beat;

  // data macro request, registered at the end of S1
  assign data_way = s1_lookup ? hit_way : s1_way;
  assign data_read = hit || s1_hit_replay || s1_beat;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      s2_lookup <= 1'b0;
      s2_hit <= 1'b0;
      s2_hit_replay <= 1'b0;
      s2_fault_replay <= 1'b0;
      s2_beat <= 1'b0;
      s2_tag_write <= 1'b0;
      data_enable <= 2'b00;
      data_write <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_hit <= hit;
      s2_hit_replay <= s1_hit_replay;
      s2_fault_replay <= s1_fault_replay;
      s2_beat <= s1_beat;
      s2_tag_write <= s1_tag_write;
      data_enable <= data_read ? (data_way[1] ? 2'b10 : 2'b01) : 2'b00;
      data_write <= s1_beat;
    end
  end

  clock_gate u_s2_gate (
    .clk        (gpu_clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_has_target <= s1_has_target;
    s2_target <= s1_target;
    s2_tag <= s1_tag;
    s2_set <= s1_set;
    s2_asid <= s1_asid;
    s2_block <= s1_block;
    s2_port <= s1_port;
    s2_id <= s1_id;
    s2_entry <= s1_entry;
    s2_way <= data_way;
    s2_way_valid <= way_valid;
    s2_last <= s1_last;
  end

  clock_gate u_s2_beat_gate (
    .clk        (gpu_clk),
    .enable     (s1_beat),
    .test_enable(scan_en),
    .gated_clk  (s2_beat_clock)
  );

  always_ff @(posedge s2_beat_clock) begin
    data_write_data <= beat_data;
  end

  assign data_address = {s2_way[0], s2_set, s2_block};

  // S2 results for the line entries, targets and LRU
  assign s2_lookup_miss = s2_lookup && !s2_hit;
  assign s2_touch = s2_lookup && s2_hit;
  assign s2_answer = s2_hit_replay || s2_fault_replay || (s2_touch && s2_has_target);
  assign s2_count_down = s2_hit_replay;
  assign s2_beat_done = s2_beat && s2_last;
  assign s2_tag_done = s2_tag_write;
  assign s2_respond = s2_touch || s2_hit_replay || s2_fault_replay;

  // S3
  always_ff @(posedge gpu_clk) begin
    if (rst)
      s3_respond <= 1'b0;
    else
      s3_respond <= s2_respond;
  end

  clock_gate u_s3_gate (
    .clk        (gpu_clk),
    .enable     (s2_respond),
    .test_enable(scan_en),
    .gated_clk  (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_fault <= s2_fault_replay;
    s3_select <= s2_way[1];
    s3_port <= s2_port;
    s3_id <= s2_id;
  end

  // output registers, one copy per long edge
  assign north = s3_respond && !s3_port[2];
  assign south = s3_respond && s3_port[2];
  assign response_data = s3_fault ? 128'b0 : data_read_data[s3_select];

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      rsp_n_valid <= 4'b0000;
      rsp_s_valid <= 4'b0000;
    end else begin
      rsp_n_valid <= north ? 4'(1 << s3_port[1:0]) : 4'b0000;
      rsp_s_valid <= south ? 4'(1 << s3_port[1:0]) : 4'b0000;
    end
  end

  clock_gate u_north_gate (
    .clk        (gpu_clk),
    .enable     (north || rst),
    .test_enable(scan_en),
    .gated_clk  (north_clock)
  );

  always_ff @(posedge north_clock) begin
    if (rst) begin
      rsp_n_id <= '0;
      rsp_n_fault <= 1'b0;
    end else begin
      rsp_n_id <= s3_id;
      rsp_n_fault <= s3_fault;
    end
  end

  always_ff @(posedge north_clock) begin
    rsp_n_data <= response_data;
  end

  clock_gate u_south_gate (
    .clk        (gpu_clk),
    .enable     (south || rst),
    .test_enable(scan_en),
    .gated_clk  (south_clock)
  );

  always_ff @(posedge south_clock) begin
    if (rst) begin
      rsp_s_id <= '0;
      rsp_s_fault <= 1'b0;
    end else begin
      rsp_s_id <= s3_id;
      rsp_s_fault <= s3_fault;
    end
  end

  always_ff @(posedge south_clock) begin
    rsp_s_data <= response_data;
  end

`ifndef SYNTHESIS
  // Checks start after four cycles of reset. Before the pin's reset comes through, the random start state
  // of the reset pipeline can pulse the reset for up to three cycles, which clears only part of the logic.
  logic [2:0] reset_cycles;
  wire        checks_off = reset_cycles != 3'd4 || rst !== 1'b0;

  initial reset_cycles = '0;

  always @(posedge gpu_clk) begin
    if (reset_cycles != 3'd4)
      reset_cycles <= rst === 1'b1 ? reset_cycles + 3'd1 : 3'd0;
  end

  // checks
  a_one_hit: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !s1_lookup || ((way_match & (way_match - 4'd1)) == 4'b0000));
  a_one_operation: assert property (@(posedge gpu_clk) disable iff (checks_off) !(own_valid && req_valid));
`endif
endmodule
