module bank_lru (
  input  logic       gpu_clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [4:0] set,
  output logic [1:0] victim_way,
  input  logic       touch,
  input  logic [1:0] touch_way
);
  logic [2:0] tree [32];
  logic [2:0] current;
  logic [2:0] touched;

  // bit 0 picks the half, bit 1 the way in ways 0-1, bit 2 the way in ways 2-3
  assign current = tree[set];
  assign victim_way = {current[0], current[0] ? current[2] : current[1]};

  always_comb begin
    touched = current;
    touched[0] = !touch_way[1];
    if (touch_way[1])
      touched[2] = !touch_way[0];
    else
      touched[1] = !touch_way[0];
  end

  for (genvar s = 0; s < 32; s++) begin : g_set
    logic       set_clock;
    logic [2:0] bits;

    assign tree[s] = bits;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (rst || (touch && set == 5'(s))),
      .test_enable(scan_en),
      .gated_clk  (set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (rst)
        bits <= '0;
      else
        bits <= touched;
    end
  end
endmodule
