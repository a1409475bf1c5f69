module bank_sweep (
  input  logic       gpu_clk,
  input  logic       rst,
  input  logic       inv_start,
  input  logic       sweep_read_issue,
  input  logic       sweep_write_issue,
  input  logic       init_issue,
  input  logic       result_valid,
  input  logic [4:0] result_set,
  input  logic [3:0] result_mask,
  output logic       sweep_read_ready,
  output logic [4:0] sweep_read_set,
  output logic       sweep_write_pending,
  output logic [4:0] sweep_write_set,
  output logic [3:0] sweep_write_mask,
  output logic       init_pending,
  output logic [4:0] init_set,
  output logic [2:0] items,
  output logic       slot_init,
  output logic       inv_sweep_busy
);
  logic       sweep_active;
  logic [4:0] sweep_set;
  logic [2:0] reads_in_flight;
  logic       write_valid;
  logic [4:0] write_set;
  logic [3:0] write_mask;
  logic [2:0] writes_held;
  logic       result_push;
  logic       init_active;
  logic [4:0] init_counter;

  // invalidation sweep
  assign writes_held = 3'(write_valid);
  assign result_push = result_valid && result_mask != 4'b0000;

  // A read starts only once the one before has returned its result. A held write goes ahead of the next
  // read, so every result finds the held write free, whatever the bank's other own operations.
  assign sweep_read_ready = sweep_active && reads_in_flight == 3'd0;
  assign sweep_read_set = sweep_set;
  assign sweep_write_pending = write_valid;
  assign sweep_write_set = write_set;
  assign sweep_write_mask = write_mask;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
      reads_in_flight <= '0;
    end else begin
      if (inv_start) begin
        sweep_active <= 1'b1;
        sweep_set <= '0;
      end else if (sweep_read_issue) begin
        sweep_set <= sweep_set + 5'd1;
        if (sweep_set == 5'd31)
          sweep_active <= 1'b0;
      end
      reads_in_flight <= reads_in_flight + 3'(sweep_read_issue) - 3'(result_valid);
    end
  end

  // held write
  always_ff @(posedge gpu_clk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (result_push)
      write_valid <= 1'b1;
    else if (sweep_write_issue)
      write_valid <= 1'b0;
  end

  always_ff @(posedge gpu_clk) begin
    if (result_push) begin
      write_set <= result_set;
      write_mask <= result_mask;
    end
  end

  // reset sweep
  assign init_pending = init_active;
  assign init_set = init_counter;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_counter <= '0;
    end else if (init_issue) begin
      init_counter <= init_counter + 5'd1;
      if (init_counter == 5'd31)
        init_active <= 1'b0;
    end
  end

  // two items keep the reset sweep issuing every cycle
  assign items = writes_held + 3'(sweep_read_ready) + (init_active ? 3'd2 : 3'd0);

  // status
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      slot_init <= 1'b1;
      inv_sweep_busy <= 1'b0;
    end else begin
      slot_init <= init_active;
      inv_sweep_busy <= inv_start || sweep_active || reads_in_flight != 3'd0 || write_valid;
    end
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

  a_read_result: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !result_valid || reads_in_flight != 3'd0);

  a_write_room: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !result_push || !write_valid || sweep_write_issue);
  a_write_order: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !sweep_write_issue || write_valid);
`endif
endmodule
