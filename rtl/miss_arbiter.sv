module miss_arbiter (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [19:0]  miss_entry,
  input  logic [107:0] miss_tag,
  input  logic [19:0]  miss_set,
  input  logic [31:0]  miss_asid,

  output logic         op_valid,
  input  logic         op_take,
  output logic [1:0]   op_bank,
  output logic [4:0]   op_entry,
  output logic [33:0]  op_va,
  output logic [7:0]   op_asid
);
  logic [3:0]  head_valid;
  logic [3:0]  head_pop;
  logic [44:0] head_data [4];
  logic [1:0]  pointer;
  logic [3:0]  grant;
  logic [1:0]  grant_bank;
  logic        op_load;

  // skid buffers, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    xlat_buffer #(
      .WIDTH(45)
    ) u_buffer (
      .gpu_clk  (gpu_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (miss_valid[bank]),
      .in_ready (miss_ready[bank]),
      .in_data  ({miss_entry[5*bank +: 5], miss_tag[27*bank +: 27], miss_set[5*bank +: 5], miss_asid[8*bank +: 8]}),
      .out_valid(head_valid[bank]),
      .out_ready(head_pop[bank]),
      .out_data (head_data[bank])
    );
  end

  // round robin from the bank after the last grant
  assign op_load = !op_valid | op_take;

  always_comb begin
    grant = '0;
    grant_bank = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (head_valid[2'(pointer + 2'(step))]) begin
        grant_bank = 2'(pointer + 2'(step));
      end
    end
    if (|head_valid) begin
      grant[grant_bank] = 1'b1;
    end
  end

  assign head_pop = op_load ? grant : 4'b0000;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      pointer <= 2'd0;
    end else if (op_load) begin
      op_valid <= |head_valid;
      if (|head_valid) begin
        pointer <= grant_bank + 2'd1;
      end
    end
  end

  // a miss is {bank, entry, VA[39:6], ASID}, and VA[7:6] is the bank
  always_ff @(posedge gpu_clk) begin
    if (op_load) begin
      op_bank <= grant_bank;
      op_entry <= head_data[grant_bank][44:40];
      op_va <= {head_data[grant_bank][39:8], grant_bank};
      op_asid <= head_data[grant_bank][7:0];
    end
  end
endmodule
