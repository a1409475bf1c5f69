module replay_token_queue (
  input  logic       gpu_clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push,
  input  logic [2:0] push_port,
  input  logic [5:0] push_target,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_port,
  output logic [5:0] head_target
);
  // entry 0 is the head, and filled is a thermometer of the occupied entries
  logic [3:0] filled;
  logic [3:0] filled_upper;
  logic [3:0] filled_lower;
  logic [8:0] token [4];
  logic [8:0] token_upper [4];
  logic [3:0] take_push;
  logic [3:0] load;

  assign filled_upper = {1'b0, filled[3:1]};
  assign filled_lower = {filled[2:0], 1'b1};

  // a push lands behind the last token, one place lower when the head leaves
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (pop)
        take_push[i] = push && filled[i] && !filled_upper[i];
      else
        take_push[i] = push && !filled[i] && filled_lower[i];
      load[i] = take_push[i] || (pop && filled[i]);
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rst)
      filled <= '0;
    else if (pop && !push)
      filled <= {1'b0, filled[3:1]};
    else if (push && !pop)
      filled <= {filled[2:0], 1'b1};
  end

  // token entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic       entry_clk;
    logic [8:0] stored;

    if (i < 3) begin : g_upper
      assign token_upper[i] = token[i+1];
    end else begin : g_top
      assign token_upper[i] = '0;
    end

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_push[i])
        stored <= {push_port, push_target};
      else
        stored <= token_upper[i];
    end

    assign token[i] = stored;
  end

  assign head_valid = filled[0];
  assign head_port = token[0][8:6];
  assign head_target = token[0][5:0];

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

  // the bank pushes only with a credit, so a full queue never sees a push
  always_ff @(posedge gpu_clk) begin
    if (!checks_off) begin
      assert (!(push && filled[3]));
      assert (!(pop && !filled[0]));
    end
  end
`endif
endmodule
