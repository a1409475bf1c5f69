module inv_control (
  input  logic        gpu_clk,
  input  logic        rst,

  input  logic        inv_cmd_valid,
  input  logic [7:0]  inv_cmd_asid,
  output logic        inv_cmd_ready,
  output logic        inv_busy,

  input  logic [3:0]  inv_sweep_busy,
  input  logic [3:0]  inv_stale_busy,
  input  logic        wc_sweep_busy,
  input  logic        walk_stale_busy,

  output logic        inv_start,
  output logic [7:0]  inv_asid,
  output logic        inv_window,

  output logic [3:0]  bank_inv_start,
  output logic [31:0] bank_inv_asid,
  output logic [3:0]  bank_inv_window
);
  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    DRAIN
  } state_t;

  // the banks see the window one cycle late and their busy flags come back through
  // an input register, so both phases run longer than the four cycles the banks need.
  localparam logic [2:0] WINDOW_LAST = 3'd5;
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  state_t     state;
  logic [2:0] count;
  logic [3:0] sweep_busy;
  logic [3:0] stale_busy;
  logic       window_end;
  logic       drain_end;

  // bank flags cross the strip, so they are registered first
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      sweep_busy <= '0;
      stale_busy <= '0;
    end else begin
      sweep_busy <= inv_sweep_busy;
      stale_busy <= inv_stale_busy;
    end
  end

  assign window_end = count >= WINDOW_LAST && !(|sweep_busy) && !wc_sweep_busy;
  assign drain_end = count >= DRAIN_LAST && !(|stale_busy) && !walk_stale_busy;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 3'd0;
      inv_start <= 1'b0;
      inv_window <= 1'b0;
      inv_busy <= 1'b0;
      inv_cmd_ready <= 1'b0;
    end else begin
      inv_start <= 1'b0;
      if (count != 3'd7) count <= count + 3'd1;
      case (state)
        IDLE: begin
          inv_cmd_ready <= 1'b1;
          if (inv_cmd_valid && inv_cmd_ready) begin
            state <= WINDOW;
            count <= 3'd0;
            inv_start <= 1'b1;
            inv_window <= 1'b1;
            inv_busy <= 1'b1;
            inv_cmd_ready <= 1'b0;
          end
        end
        WINDOW: begin
          if (window_end) begin
            state <= DRAIN;
            count <= 3'd0;
            inv_window <= 1'b0;
          end
        end
        default: begin
          if (drain_end) begin
            state <= IDLE;
            inv_busy <= 1'b0;
            inv_cmd_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (inv_cmd_valid && inv_cmd_ready) inv_asid <= inv_cmd_asid;
  end

  // one copy per bank
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      bank_inv_start <= '0;
      bank_inv_window <= '0;
    end else begin
      bank_inv_start <= {4{inv_start}};
      bank_inv_window <= {4{inv_window}};
    end
  end

  always_ff @(posedge gpu_clk) begin
    bank_inv_asid <= {4{inv_asid}};
  end
endmodule
