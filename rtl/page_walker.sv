module page_walker (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  start_bank,
  input  logic [4:0]  start_entry,
  input  logic [33:0] start_va,
  input  logic [7:0]  start_asid,
  input  logic        start_stale,
  input  logic        retire,

  input  logic        inv_start,
  input  logic [7:0]  inv_asid,

  output logic        context_lookup,
  input  logic        context_found,
  input  logic [26:0] context_root,

  output logic        cache_request,
  output logic        cache_write,
  output logic [6:0]  cache_address,
  output logic [49:0] cache_write_data,
  input  logic        cache_grant,
  input  logic [63:0] cache_read_data,

  output logic        table_request,
  output logic [35:0] table_address,
  output logic        table_half,
  input  logic        table_grant,
  input  logic        table_rsp_valid,
  input  logic        table_rsp_error,
  input  logic        table_entry_valid,
  input  logic        table_entry_executable,
  input  logic [27:0] table_entry_next,

  output logic        busy,
  output logic        done,
  output logic        stale,
  output logic        stale_now,
  output logic [1:0]  bank,
  output logic [4:0]  entry,
  output logic [33:0] va,
  output logic [7:0]  asid,
  output logic        success,
  output logic [27:0] frame,
  output logic [1:0]  cause,
  output logic [1:0]  level
);
  typedef enum logic [3:0] {
    IDLE,
    CONTEXT,
    CACHE_L2_READ,
    CACHE_L2_WAIT,
    CACHE_L2_CHECK,
    CACHE_L1_READ,
    CACHE_L1_WAIT,
    CACHE_L1_CHECK,
    TABLE_READ,
    TABLE_WAIT,
    CACHE_FILL,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        miss_clk;
  logic [6:0]  l1_index;
  logic [6:0]  l2_index;
  logic [12:0] l1_tag;
  logic [12:0] l2_tag;
  logic        l1_hit;
  logic        l2_hit;
  logic [8:0]  table_index;

  // walk-cache word: 49 valid, 48:41 ASID, 40:28 VA tag, 27:0 next table PA[39:12]
  assign l1_index = {1'b0, va[29:24] ^ asid[5:0]};
  assign l2_index = {1'b1, va[20:15] ^ asid[5:0]};
  assign l1_tag = {9'd0, va[33:30]};
  assign l2_tag = va[33:21];

  assign l1_hit = cache_read_data[49] & (cache_read_data[48:41] == asid) & (cache_read_data[40:28] == l1_tag);
  assign l2_hit = cache_read_data[49] & (cache_read_data[48:41] == asid) & (cache_read_data[40:28] == l2_tag);

  always_comb begin
    case (level)
      2'd1: table_index = va[32:24];
      2'd2: table_index = va[23:15];
      default: table_index = va[14:6];
    endcase
  end

  assign table_address = {frame, table_index[8:1]};
  assign table_half = table_index[0];

  assign busy = state != IDLE;
  assign done = state == DONE;
  assign stale_now = stale | (inv_start & (asid == inv_asid));
  assign context_lookup = state == CONTEXT;

  // walk-cache port
  always_comb begin
    cache_request = 1'b0;
    cache_write = 1'b0;
    cache_address = l2_index;
    case (state)
      CACHE_L2_READ: begin
        cache_request = 1'b1;
      end
      CACHE_L1_READ: begin
        cache_request = 1'b1;
        cache_address = l1_index;
      end
      CACHE_FILL: begin
        cache_request = !stale_now;
        cache_write = 1'b1;
        cache_address = level == 2'd1 ? l1_index : l2_index;
      end
      default: begin
      end
    endcase
  end

  assign cache_write_data = {1'b1, asid, level == 2'd1 ? l1_tag : l2_tag, frame};
  // a stale walk ends before its next table read, since nothing it finds is kept
  assign table_request = state == TABLE_READ && !stale_now;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) state_next = CONTEXT;
      end
      CONTEXT: begin
        state_next = context_found ? CACHE_L2_READ : DONE;
      end
      CACHE_L2_READ: begin
        if (cache_grant) state_next = CACHE_L2_WAIT;
      end
      CACHE_L2_WAIT: begin
        state_next = CACHE_L2_CHECK;
      end
      CACHE_L2_CHECK: begin
        state_next = l2_hit ? TABLE_READ : CACHE_L1_READ;
      end
      CACHE_L1_READ: begin
        if (cache_grant) state_next = CACHE_L1_WAIT;
      end
      CACHE_L1_WAIT: begin
        state_next = CACHE_L1_CHECK;
      end
      CACHE_L1_CHECK: begin
        state_next = TABLE_READ;
      end
      TABLE_READ: begin
        if (stale_now) state_next = DONE;
        else if (table_grant) state_next = TABLE_WAIT;
      end
      TABLE_WAIT: begin
        if (table_rsp_valid) begin
          if (table_rsp_error || !table_entry_valid || level == 2'd3) state_next = DONE;
          else state_next = CACHE_FILL;
        end
      end
      CACHE_FILL: begin
        if (stale_now || cache_grant) state_next = TABLE_READ;
      end
      DONE: begin
        if (retire) state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      state <= IDLE;
      stale <= 1'b0;
    end else begin
      state <= state_next;
      if (start) stale <= start_stale;
      else if (inv_start && busy && asid == inv_asid) stale <= 1'b1;
    end
  end

  // the miss, written once per walk
  clock_gate u_miss_gate (
    .clk        (gpu_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    bank <= start_bank;
    entry <= start_entry;
    va <= start_va;
    asid <= start_asid;
  end

  // level and result
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      level <= 2'd0;
      cause <= 2'd0;
      success <= 1'b0;
    end else begin
      case (state)
        CONTEXT: begin
          level <= 2'd0;
          cause <= 2'd3;
          success <= 1'b0;
        end
        CACHE_L2_CHECK: begin
          if (l2_hit) level <= 2'd3;
        end
        CACHE_L1_CHECK: begin
          level <= l1_hit ? 2'd2 : 2'd1;
        end
        TABLE_WAIT: begin
          if (table_rsp_valid) begin
            if (table_rsp_error) begin
              cause <= 2'd2;
            end else if (!table_entry_valid) begin
              cause <= 2'd0;
            end else if (level == 2'd3 && !table_entry_executable) begin
              cause <= 2'd1;
            end else begin
              success <= level == 2'd3;
            end
          end
        end
        CACHE_FILL: begin
          if (stale_now || cache_grant) level <= level + 2'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // the frame holds the table being read, and the page at the end
  always_ff @(posedge gpu_clk) begin
    case (state)
      CONTEXT: begin
        frame <= {context_root, va[33]};
      end
      CACHE_L2_CHECK: begin
        if (l2_hit) frame <= cache_read_data[27:0];
      end
      CACHE_L1_CHECK: begin
        if (l1_hit) frame <= cache_read_data[27:0];
      end
      TABLE_WAIT: begin
        if (table_rsp_valid) frame <= table_entry_next;
      end
      default: begin
      end
    endcase
  end
endmodule
