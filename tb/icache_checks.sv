// Checks start after four cycles of reset, as in the RTL, because a random start state can pulse the reset
// for up to three cycles before the pin's reset comes through.
module reset_settled (
  input  logic clk,
  input  logic rst,
  output logic checks_off
);
  logic [2:0] reset_cycles;

  initial reset_cycles = '0;

  always @(posedge clk)
    if (reset_cycles != 3'd4)
      reset_cycles <= rst === 1'b1 ? reset_cycles + 3'd1 : 3'd0;

  assign checks_off = reset_cycles != 3'd4 || rst !== 1'b0;
endmodule

// A replay carries the token's port on req_port, which is the port of the target that the bank reads back.
// The bank takes its own copy, so req_port is never read on a replay.
module bank_replay_checks (
  input  logic       gpu_clk,
  input  logic       bank_rst,
  input  logic       req_valid,
  input  logic       req_replay,
  input  logic [2:0] req_port,
  input  logic [2:0] replay_port,
  input  logic [2:0] s0_port
);
  logic checks_off;

  reset_settled u_settled (.clk(gpu_clk), .rst(bank_rst), .checks_off(checks_off));

  a_replay_port: assert property (@(posedge gpu_clk) disable iff (checks_off)
    req_valid && req_replay |-> req_port == replay_port);
  a_replay_own_port: assert property (@(posedge gpu_clk) disable iff (checks_off)
    req_valid && req_replay |=> s0_port == $past(replay_port));
endmodule

// An entry is parked only from XLAT and has its fill event only in FILL or TAG_BUSY, so a target never sees
// both in one cycle and the order of the two in its update never decides.
module bank_event_checks #(
  parameter int ENTRIES = 17
) (
  input  logic       gpu_clk,
  input  logic       bank_rst,
  input  logic       entry_event_valid,
  input  logic [4:0] event_entry,
  input  logic       xlat_valid,
  input  logic [2:0] xlat_kind,
  input  logic [4:0] xlat_entry
);
  localparam logic [2:0] XLAT_PARKED = 3'd1;

  logic checks_off;

  reset_settled u_settled (.clk(gpu_clk), .rst(bank_rst), .checks_off(checks_off));

  a_event_not_parked: assert property (@(posedge gpu_clk) disable iff (checks_off)
    entry_event_valid && xlat_valid && xlat_kind == XLAT_PARKED |-> xlat_entry != event_entry);
endmodule

// The fabric's request is low when the gpu_clk side leaves reset and in the cycle after, so the two cycles
// in which the request synchronizer still shows its reset value hide no request.
module handshake_release_checks (
  input  logic gpu_clk,
  input  logic rst,
  input  logic fab_req
);
  logic checks_off;

  reset_settled u_settled (.clk(gpu_clk), .rst(rst), .checks_off(checks_off));

  a_no_request_at_release: assert property (@(posedge gpu_clk) disable iff (checks_off)
    !rst && ($past(rst) || $past(rst, 2)) |-> !fab_req);
endmodule

bind icache_bank bank_replay_checks u_replay_checks (
  .gpu_clk    (gpu_clk),
  .bank_rst   (bank_rst),
  .req_valid  (req_valid),
  .req_replay (req_replay),
  .req_port   (req_port),
  .replay_port(replay_port),
  .s0_port    (u_pipeline.s0_port)
);

bind icache_bank bank_event_checks u_event_checks (
  .gpu_clk          (gpu_clk),
  .bank_rst         (bank_rst),
  .entry_event_valid(entry_event_valid),
  .event_entry      (s2_entry),
  .xlat_valid       (xlat_valid),
  .xlat_kind        (xlat_kind),
  .xlat_entry       (xlat_entry)
);

bind cdc_handshake handshake_release_checks u_release_checks (
  .gpu_clk(gpu_clk),
  .rst    (rst),
  .fab_req(fab_req)
);
