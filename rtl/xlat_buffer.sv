module xlat_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             gpu_clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_from_tail;
  logic             tail_load;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_clk;
  logic             tail_clk;

  // slot 0 is the head and drives the outputs
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_from_tail = pop & tail_valid;
  assign head_load = head_from_tail | (push & (!out_valid | pop));
  assign tail_load = push & out_valid & (tail_valid | !pop);

  assign head_valid_next = head_from_tail | push | (out_valid & !pop);
  assign tail_valid_next = (tail_valid & !pop) | (push & out_valid & !pop) | (push & tail_valid);

  // in_ready is its own register so that it never follows in_valid
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready <= !tail_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk        (gpu_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clock_gate u_tail_gate (
    .clk        (gpu_clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_from_tail ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end
endmodule
