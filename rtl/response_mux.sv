module response_mux (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic [3:0]   bank_valid,
  input  logic [11:0]  bank_id,
  input  logic [511:0] bank_data,
  input  logic [3:0]   bank_fault,
  output logic         fetch_rsp_valid,
  output logic [127:0] fetch_rsp_data,
  output logic         fetch_rsp_fault,
  output logic [2:0]   fetch_rsp_id
);
  logic [127:0] data_select;
  logic [2:0]   id_select;
  logic         fault_select;

  always_comb begin
    data_select = '0;
    id_select = '0;
    fault_select = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (bank_valid[b]) begin
        data_select = data_select | bank_data[128*b +: 128];
        id_select = id_select | bank_id[3*b +: 3];
        fault_select = fault_select | bank_fault[b];
      end
    end
  end

  // port stage beside the core's pins: the banks' responses cross the strip in a cycle of their own
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      fetch_rsp_valid <= 1'b0;
      fetch_rsp_fault <= 1'b0;
    end else begin
      fetch_rsp_valid <= |bank_valid;
      fetch_rsp_fault <= fault_select;
    end
    fetch_rsp_data <= data_select;
    fetch_rsp_id <= id_select;
  end
endmodule
