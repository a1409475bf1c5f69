module register_block (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic [9:0]   access_addr,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         irq,

  output logic [15:0]  ctx_valid,
  output logic [127:0] ctx_asid,
  output logic [431:0] ctx_root,
  output logic         inv_cmd_valid,
  output logic [7:0]   inv_cmd_asid,
  input  logic         inv_cmd_ready,
  input  logic         inv_busy,
  output logic         rq_cmd_valid,
  output logic [4:0]   rq_cmd_index,
  output logic         rq_cmd_abort,
  output logic         rq_read_valid,
  output logic [4:0]   rq_read_index,
  input  logic         rq_read_done,
  input  logic [45:0]  rq_read_data,
  input  logic [31:0]  rq_valid,
  input  logic         fault_parked,
  input  logic         l2_error,
  input  logic         init_busy
);
  localparam logic [31:0] ID_VALUE = 32'h1CAC_0110;

  typedef enum logic [1:0] {
    IDLE,
    INV_WAIT,
    QUEUE_WAIT
  } access_state_t;

  access_state_t state;

  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        inv_busy_seen;
  logic        inv_done;
  logic        queue_info;
  logic        queue_entry_valid;

  logic        basic_hit;
  logic        ctx_hit;
  logic        queue_hit;
  logic [3:0]  slot;
  logic        ctx_write;
  logic        inv_write;
  logic        replay_write;
  logic        enable_write;
  logic        queue_read;
  logic [5:0]  queue_count;
  logic [31:0] read_word;
  logic [31:0] queue_word;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;
  logic [15:0] slot_clk;
  logic [2:0]  irq_clear;

  // address decode, word addresses
  assign basic_hit = access_addr[9:3] == 7'h00;
  assign ctx_hit = access_addr[9:5] == 5'b00010;
  assign queue_hit = access_addr[9:6] == 4'b0100;
  assign slot = access_addr[4:1];

  assign ctx_write = access_valid && access_write && ctx_hit;
  assign inv_write = access_valid && access_write && basic_hit && access_addr[2:0] == 3'd4;
  assign replay_write = access_valid && access_write && basic_hit && access_addr[2:0] == 3'd6;
  assign enable_write = access_valid && access_write && basic_hit && access_addr[2:0] == 3'd2;
  assign queue_read = access_valid && !access_write && queue_hit;
  assign irq_clear = (access_valid && access_write && basic_hit && access_addr[2:0] == 3'd3) ? access_wdata[2:0] : 3'b000;

  // context slots
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        slot_valid;
    logic [7:0]  slot_asid;
    logic [26:0] slot_root;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (rst || (ctx_write && slot == s)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (rst) begin
        slot_valid <= 1'b0;
        slot_asid <= '0;
        slot_root <= '0;
      end else if (access_addr[0]) begin
        slot_root <= access_wdata[26:0];
      end else begin
        slot_valid <= access_wdata[31];
        slot_asid <= access_wdata[7:0];
      end
    end

    assign ctx_valid[s] = slot_valid;
    assign ctx_asid[8*s +: 8] = slot_asid;
    assign ctx_root[27*s +: 27] = slot_root;
  end

  // commands and access sequence
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      state <= IDLE;
      access_done <= 1'b0;
      inv_cmd_valid <= 1'b0;
      inv_cmd_asid <= '0;
      rq_cmd_valid <= 1'b0;
      rq_cmd_index <= '0;
      rq_cmd_abort <= 1'b0;
      rq_read_valid <= 1'b0;
      rq_read_index <= '0;
      queue_info <= 1'b0;
      queue_entry_valid <= 1'b0;
      irq_enable <= '0;
    end else begin
      access_done <= 1'b0;
      rq_cmd_valid <= 1'b0;
      rq_read_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (inv_write || ctx_write) begin
            state <= INV_WAIT;
            inv_cmd_valid <= 1'b1;
            if (ctx_write && access_addr[0])
              inv_cmd_asid <= ctx_asid[8*slot +: 8];
            else
              inv_cmd_asid <= access_wdata[7:0];
          end else if (queue_read) begin
            state <= QUEUE_WAIT;
            rq_read_valid <= 1'b1;
            rq_read_index <= access_addr[5:1];
            queue_info <= access_addr[0];
            queue_entry_valid <= rq_valid[access_addr[5:1]];
          end else if (access_valid) begin
            access_done <= 1'b1;
          end

          if (replay_write) begin
            rq_cmd_valid <= 1'b1;
            rq_cmd_index <= access_wdata[4:0];
            rq_cmd_abort <= access_wdata[8];
          end

          if (enable_write)
            irq_enable <= access_wdata[2:0];
        end

        INV_WAIT: begin
          if (inv_cmd_ready) begin
            state <= IDLE;
            inv_cmd_valid <= 1'b0;
            access_done <= 1'b1;
          end
        end

        QUEUE_WAIT: begin
          if (rq_read_done) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // an invalidation ends when busy falls
  assign inv_done = inv_busy_seen && !inv_busy;

  // interrupt status, a new event wins over its clear
  // Bit 0 stays set while the queue holds a fault, so that a fault parked after the driver's read of
  // QUEUE_VALID survives the driver's clear at the end of its round.
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      inv_busy_seen <= 1'b0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      inv_busy_seen <= inv_busy;
      irq_status <= (irq_status & ~irq_clear) | {inv_done, l2_error, fault_parked || rq_valid != '0};
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    queue_count = '0;
    for (int q = 0; q < 32; q++)
      queue_count = queue_count + 6'(rq_valid[q]);
  end

  always_comb begin
    read_word = '0;
    if (basic_hit) begin
      case (access_addr[2:0])
        3'd0: read_word = ID_VALUE;
        3'd1: read_word = {18'b0, queue_count, 4'b0, irq_status[1], |rq_valid, init_busy, inv_busy};
        3'd2: read_word = {29'b0, irq_enable};
        3'd3: read_word = {29'b0, irq_status};
        3'd5: read_word = rq_valid;
        default: read_word = '0;
      endcase
    end else if (ctx_hit) begin
      if (access_addr[0])
        read_word = {5'b0, ctx_root[27*slot +: 27]};
      else
        read_word = {ctx_valid[slot], 23'b0, ctx_asid[8*slot +: 8]};
    end
  end

  always_comb begin
    if (!queue_entry_valid)
      queue_word = '0;
    else if (queue_info)
      queue_word = {1'b1, 17'b0, rq_read_data[1:0], rq_read_data[3:2], rq_read_data[11:4], rq_read_data[45:44]};
    else
      queue_word = rq_read_data[43:12];
  end

  assign rdata_load = (state == QUEUE_WAIT && rq_read_done) || (state == IDLE && access_valid && !access_write && !queue_hit);
  assign rdata_next = (state == QUEUE_WAIT) ? queue_word : read_word;

  // read data holds from the acknowledge until the next access, as the crossing needs
  clock_gate u_rdata_gate (
    .clk        (gpu_clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= rdata_next;
  end
endmodule
