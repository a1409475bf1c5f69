module walk_cache (
  input  logic        gpu_clk,
  input  logic        rst,

  input  logic [1:0]  walker_request,
  input  logic [1:0]  walker_write,
  input  logic [13:0] walker_address,
  input  logic [99:0] walker_write_data,
  output logic [1:0]  walker_grant,
  output logic [63:0] read_data,

  input  logic        inv_start,
  input  logic [7:0]  inv_asid,
  output logic        init_busy,
  output logic        sweep_busy
);
  typedef enum logic [1:0] {
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_CHECK,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [6:0]   init_index;
  logic [6:0]   sweep_index;
  logic         sweep_match;
  logic         sweep_request;
  logic         sweep_write;
  logic         sweep_grant;
  logic         sweep_next;
  logic         port_enable;
  logic         port_write;
  logic [6:0]   port_address;
  logic [49:0]  port_data;

  // sweep: read every word and write it invalid if it holds the ASID.
  // it starts the cycle after inv_start, so a walker write granted before its walk turned
  // stale reaches the macro before the sweep reads any word.
  assign sweep_match = read_data[49] & (read_data[48:41] == inv_asid);
  assign sweep_request = sweep_busy & (sweep_state == SWEEP_READ | sweep_state == SWEEP_WRITE | (sweep_state == SWEEP_CHECK & sweep_match));
  assign sweep_write = sweep_state != SWEEP_READ;
  assign sweep_grant = sweep_request & !init_busy;
  assign sweep_next = (sweep_state == SWEEP_CHECK & !sweep_match) | (sweep_write & sweep_grant);

  // the reset clear first, then the sweep, then the walkers
  assign walker_grant[0] = walker_request[0] & !init_busy & !sweep_request;
  assign walker_grant[1] = walker_request[1] & !walker_request[0] & !init_busy & !sweep_request;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_index <= 7'd0;
      sweep_busy <= 1'b0;
      sweep_state <= SWEEP_READ;
      sweep_index <= 7'd0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 7'd1;
        if (init_index == 7'd127) init_busy <= 1'b0;
      end

      if (!sweep_busy) begin
        if (inv_start) begin
          sweep_busy <= 1'b1;
          sweep_state <= SWEEP_READ;
          sweep_index <= 7'd0;
        end
      end else if (sweep_next) begin
        sweep_state <= SWEEP_READ;
        sweep_index <= sweep_index + 7'd1;
        if (sweep_index == 7'd127) sweep_busy <= 1'b0;
      end else begin
        case (sweep_state)
          SWEEP_READ: if (sweep_grant) sweep_state <= SWEEP_WAIT;
          SWEEP_WAIT: sweep_state <= SWEEP_CHECK;
          default: sweep_state <= SWEEP_WRITE;
        endcase
      end
    end
  end

  // port registers in front of the macro
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= init_busy | sweep_grant | (|walker_grant);
      port_write <= init_busy | (sweep_grant & sweep_write) | (walker_grant[0] & walker_write[0]) | (walker_grant[1] & walker_write[1]);
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (init_busy) begin
      port_address <= init_index;
      port_data <= '0;
    end else if (sweep_request) begin
      port_address <= sweep_index;
      port_data <= '0;
    end else if (walker_request[0]) begin
      port_address <= walker_address[6:0];
      port_data <= walker_write_data[49:0];
    end else begin
      port_address <= walker_address[13:7];
      port_data <= walker_write_data[99:50];
    end
  end

  sram_walk u_sram (
    .clk       (gpu_clk),
    .enable    (port_enable),
    .write     (port_write),
    .address   (port_address),
    .write_data({14'd0, port_data}),
    .read_data (read_data)
  );
endmodule
