module fill_unit (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  output logic         fill_init_busy,
  output logic         l2_error,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [35:0]  l2_req_addr,
  output logic         l2_req_line,
  output logic [7:0]   l2_req_id,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [127:0] l2_rsp_data,
  input  logic [7:0]   l2_rsp_id,
  input  logic         l2_rsp_last,
  input  logic         l2_rsp_error,

  input  logic         line_req_valid,
  output logic         line_req_ready,
  input  logic [33:0]  line_req_addr,
  input  logic [6:0]   line_req_id,
  input  logic         walk_req_valid,
  output logic         walk_req_ready,
  input  logic [35:0]  walk_req_addr,
  input  logic         walk_req_walker,
  output logic         walk_rsp_valid,
  output logic         walk_rsp_walker,
  output logic [127:0] walk_rsp_data,
  output logic         walk_rsp_error,

  output logic [3:0]   fill_valid,
  output logic [4:0]   fill_entry,
  output logic [127:0] fill_data,
  output logic         fill_last,
  output logic         fill_error
);
  logic [1:0]  walk_count;
  logic        walk_write_ptr;
  logic        walk_read_ptr;
  logic        walk_push;
  logic [1:0]  walk_clk;

  logic [1:0]  line_count;
  logic        line_write_ptr;
  logic        line_read_ptr;
  logic        line_push;
  logic [1:0]  line_clk;

  logic        issue_free;
  logic        take_walk;
  logic        take_line;
  logic [36:0] walk_head;
  logic [40:0] line_head;

  logic [7:0]   drain_count;
  logic         beat_accept;
  logic         beat_clk;
  logic [127:0] beat_data;
  logic         beat_error;

  // walk queue
  assign walk_req_ready = walk_count != 2'd2;
  assign walk_push = walk_req_valid && walk_req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_walk_entry
    logic [36:0] word;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (walk_push && walk_write_ptr == i),
      .test_enable(scan_en),
      .gated_clk  (walk_clk[i])
    );

    always_ff @(posedge walk_clk[i]) begin
      word <= {walk_req_walker, walk_req_addr};
    end
  end

  assign walk_head = walk_read_ptr ? g_walk_entry[1].word : g_walk_entry[0].word;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      walk_count <= '0;
      walk_write_ptr <= 1'b0;
      walk_read_ptr <= 1'b0;
    end else begin
      if (walk_push)
        walk_write_ptr <= !walk_write_ptr;
      if (take_walk)
        walk_read_ptr <= !walk_read_ptr;
      walk_count <= walk_count + 2'(walk_push) - 2'(take_walk);
    end
  end

  // line queue
  assign line_req_ready = line_count != 2'd2;
  assign line_push = line_req_valid && line_req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_line_entry
    logic [40:0] word;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (line_push && line_write_ptr == i),
      .test_enable(scan_en),
      .gated_clk  (line_clk[i])
    );

    always_ff @(posedge line_clk[i]) begin
      word <= {line_req_id, line_req_addr};
    end
  end

  assign line_head = line_read_ptr ? g_line_entry[1].word : g_line_entry[0].word;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      line_count <= '0;
      line_write_ptr <= 1'b0;
      line_read_ptr <= 1'b0;
    end else begin
      if (line_push)
        line_write_ptr <= !line_write_ptr;
      if (take_line)
        line_read_ptr <= !line_read_ptr;
      line_count <= line_count + 2'(line_push) - 2'(take_line);
    end
  end

  // l2 request register, table reads first
  assign issue_free = !l2_req_valid || l2_req_ready;
  assign take_walk = issue_free && !init_busy && walk_count != 2'd0;
  assign take_line = issue_free && !init_busy && walk_count == 2'd0 && line_count != 2'd0;

  always_ff @(posedge gpu_clk) begin
    if (rst)
      l2_req_valid <= 1'b0;
    else if (take_walk || take_line)
      l2_req_valid <= 1'b1;
    else if (l2_req_ready)
      l2_req_valid <= 1'b0;
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      l2_req_addr <= '0;
      l2_req_line <= 1'b0;
      l2_req_id <= '0;
    end else if (take_walk) begin
      l2_req_addr <= walk_head[35:0];
      l2_req_line <= 1'b0;
      l2_req_id <= {1'b1, 6'b0, walk_head[36]};
    end else if (take_line) begin
      l2_req_addr <= {line_head[33:0], 2'b00};
      l2_req_line <= 1'b1;
      l2_req_id <= {1'b0, line_head[40:34]};
    end
  end

  // reset drain
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      l2_rsp_ready <= 1'b0;
      fill_init_busy <= 1'b1;
      drain_count <= '0;
    end else begin
      l2_rsp_ready <= 1'b1;
      if (l2_rsp_ready && fill_init_busy) begin
        drain_count <= drain_count + 8'd1;
        if (drain_count == 8'hff)
          fill_init_busy <= 1'b0;
      end
    end
  end

  // response beat
  assign beat_accept = l2_rsp_valid && l2_rsp_ready && !fill_init_busy;

  clock_gate u_beat_gate (
    .clk        (gpu_clk),
    .enable     (beat_accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rsp_data;
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      fill_valid <= '0;
      walk_rsp_valid <= 1'b0;
      l2_error <= 1'b0;
    end else begin
      fill_valid <= '0;
      walk_rsp_valid <= beat_accept && l2_rsp_id[7];
      l2_error <= beat_accept && l2_rsp_error;
      if (beat_accept && !l2_rsp_id[7])
        fill_valid[l2_rsp_id[6:5]] <= 1'b1;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      fill_entry <= '0;
      fill_last <= 1'b0;
      beat_error <= 1'b0;
      walk_rsp_walker <= 1'b0;
    end else if (beat_accept) begin
      fill_entry <= l2_rsp_id[4:0];
      fill_last <= l2_rsp_last;
      beat_error <= l2_rsp_error;
      walk_rsp_walker <= l2_rsp_id[0];
    end
  end

  assign fill_data = beat_data;
  assign walk_rsp_data = beat_data;
  assign fill_error = beat_error;
  assign walk_rsp_error = beat_error;
endmodule
