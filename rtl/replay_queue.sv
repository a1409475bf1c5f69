module replay_queue (
  input  logic        gpu_clk,
  input  logic        rst,

  input  logic        park_valid,
  input  logic [45:0] park_word,
  output logic [4:0]  park_index,
  output logic        queue_full,
  output logic        fault_parked,

  input  logic        rq_cmd_valid,
  input  logic [4:0]  rq_cmd_index,
  input  logic        rq_cmd_abort,
  input  logic        rq_read_valid,
  input  logic [4:0]  rq_read_index,
  output logic        rq_read_done,
  output logic [45:0] rq_read_data,
  output logic [31:0] rq_valid,

  output logic        qcmd_valid,
  input  logic        qcmd_ready,
  output logic [4:0]  qcmd_index,
  output logic        qcmd_abort
);
  logic [31:0] park_set;
  logic [31:0] command_set;
  logic [31:0] command_load;
  logic [31:0] command_clear;
  logic [31:0] valid_next;
  logic [31:0] pending;
  logic [31:0] pending_abort;
  logic        load_found;
  logic [4:0]  load_index;
  logic        free_found;
  logic [4:0]  free_index;
  logic        read_wait;
  logic [4:0]  read_index;
  logic        read_issue;
  logic        read_in_port;
  logic        read_at_macro;
  logic [4:0]  read_entry;
  logic        port_enable;
  logic        port_write;
  logic [4:0]  port_address;
  logic [45:0] port_data;
  logic [45:0] read_data;

  assign park_set = park_valid ? 32'd1 << park_index : 32'd0;
  assign command_set = (rq_cmd_valid && rq_valid[rq_cmd_index]) ? 32'd1 << rq_cmd_index : 32'd0;
  assign command_clear = (qcmd_valid && qcmd_ready) ? 32'd1 << qcmd_index : 32'd0;
  assign command_load = (!qcmd_valid && load_found) ? 32'd1 << load_index : 32'd0;
  assign valid_next = (rq_valid | park_set) & ~command_clear;

  // lowest pending command and lowest free entry
  always_comb begin
    load_found = 1'b0;
    load_index = 5'd0;
    free_found = 1'b0;
    free_index = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (pending[index]) begin
        load_found = 1'b1;
        load_index = 5'(index);
      end
      if (!valid_next[index]) begin
        free_found = 1'b1;
        free_index = 5'(index);
      end
    end
  end

  // the valid bit of an entry clears in the cycle its command goes to the banks
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      rq_valid <= '0;
      pending <= '0;
      park_index <= 5'd0;
      queue_full <= 1'b0;
      fault_parked <= 1'b0;
      qcmd_valid <= 1'b0;
    end else begin
      rq_valid <= valid_next;
      pending <= (pending & ~command_load & ~command_clear) | (command_set & ~command_clear);
      park_index <= free_index;
      queue_full <= !free_found;
      fault_parked <= park_valid;
      if (!qcmd_valid) qcmd_valid <= load_found;
      else if (qcmd_ready) qcmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (!qcmd_valid) begin
      qcmd_index <= load_index;
      qcmd_abort <= pending_abort[load_index];
    end
    if (rq_cmd_valid) pending_abort[rq_cmd_index] <= rq_cmd_abort;
  end

  // register reads wait for a cycle without a park
  assign read_issue = read_wait & !park_valid;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_in_port <= 1'b0;
      read_at_macro <= 1'b0;
      rq_read_done <= 1'b0;
    end else begin
      if (rq_read_valid) read_wait <= 1'b1;
      else if (read_issue) read_wait <= 1'b0;
      read_in_port <= read_issue;
      read_at_macro <= read_in_port;
      rq_read_done <= read_at_macro;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rq_read_valid) read_index <= rq_read_index;
    if (read_issue) read_entry <= read_index;
    if (read_at_macro) rq_read_data <= rq_valid[read_entry] ? read_data : 46'd0;
  end

  // port registers in front of the macro
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= park_valid | read_issue;
      port_write <= park_valid;
    end
  end

  always_ff @(posedge gpu_clk) begin
    port_address <= park_valid ? park_index : read_index;
    if (park_valid) port_data <= park_word;
  end

  sram_replay u_sram (
    .clk       (gpu_clk),
    .enable    (port_enable),
    .write     (port_write),
    .address   (port_address),
    .write_data(port_data),
    .read_data (read_data)
  );
endmodule
