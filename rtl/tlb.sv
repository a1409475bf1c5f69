module tlb (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [7:0]  lookup_asid,
  input  logic [27:0] lookup_page,
  output logic        hit,
  output logic [27:0] hit_frame,

  input  logic        write,
  input  logic [7:0]  write_asid,
  input  logic [27:0] write_page,
  input  logic [27:0] write_frame,

  input  logic        clear,
  input  logic [7:0]  clear_asid
);
  logic [15:0] valid;
  logic [15:0] match;
  logic [15:0] clear_match;
  logic [27:0] match_frame [16];
  logic [3:0]  victim;

  always_comb begin
    hit_frame = '0;
    for (int index = 0; index < 16; index++) begin
      hit_frame = hit_frame | match_frame[index];
    end
  end

  assign hit = |match;

  // valid bits and the round-robin victim
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      valid <= '0;
      victim <= 4'd0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (write && victim == 4'(index)) begin
          valid[index] <= 1'b1;
        end else if (clear && clear_match[index]) begin
          valid[index] <= 1'b0;
        end
      end
      if (write) begin
        victim <= victim + 4'd1;
      end
    end
  end

  // entries
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  entry_asid;
    logic [27:0] entry_page;
    logic [27:0] entry_frame;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (write && victim == 4'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_asid <= write_asid;
      entry_page <= write_page;
      entry_frame <= write_frame;
    end

    assign match[index] = valid[index] & (entry_asid == lookup_asid) & (entry_page == lookup_page);
    assign clear_match[index] = entry_asid == clear_asid;
    assign match_frame[index] = match[index] ? entry_frame : 28'd0;
  end
endmodule
