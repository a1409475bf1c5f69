module bank_slots (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        req_valid,

  input  logic        beat_pending,
  input  logic [3:0]  beat_waiting,
  input  logic [4:0]  beat_entry,
  input  logic [1:0]  beat_block,
  input  logic        beat_last,
  input  logic [4:0]  beat_set,
  input  logic [1:0]  beat_way,

  input  logic        tag_pending,
  input  logic [4:0]  tag_entry,
  input  logic [4:0]  tag_set,
  input  logic [1:0]  tag_way,
  input  logic [26:0] tag_tag,
  input  logic [7:0]  tag_asid,
  input  logic        tag_stale,

  input  logic        victim_pending,
  input  logic [4:0]  victim_set,
  input  logic [1:0]  victim_way,

  input  logic        sweep_write_pending,
  input  logic [4:0]  sweep_write_set,
  input  logic [3:0]  sweep_write_mask,
  input  logic        sweep_read_ready,
  input  logic [4:0]  sweep_read_set,
  input  logic        init_pending,
  input  logic [4:0]  init_set,
  input  logic [2:0]  sweep_items,

  output logic        slot_busy,
  output logic        beat_issue,
  output logic        tag_issue,
  output logic        victim_issue,
  output logic        sweep_write_issue,
  output logic        sweep_read_issue,
  output logic        init_issue,

  output logic        own_valid,
  output logic        own_beat,
  output logic        own_tag_write,
  output logic        own_sweep_read,
  output logic [4:0]  own_set,
  output logic [26:0] own_tag,
  output logic [7:0]  own_asid,
  output logic        own_tag_valid,
  output logic [3:0]  own_tag_enable,
  output logic [3:0]  own_tag_write_mask,
  output logic [4:0]  own_entry,
  output logic [1:0]  own_way,
  output logic [1:0]  own_block,
  output logic        own_last
);
  logic       slot_own;
  logic [5:0] items;
  logic [1:0] reserved;

  // reservation, two cycles ahead of S0
  assign items = 6'(beat_waiting) + 6'(tag_pending) + 6'(victim_pending) + 6'(sweep_items);
  assign reserved = 2'(slot_busy) + 2'(slot_own);

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      slot_busy <= 1'b0;
      slot_own <= 1'b0;
    end else begin
      slot_busy <= items > 6'(reserved);
      slot_own <= slot_busy;
    end
  end

  // own operation in priority order
  // The invalidation sweep goes ahead of victim writes, since it ends after 32 reads, while waiting line
  // entries can ask for victim writes again and again.
  assign beat_issue = slot_own && beat_pending;
  assign tag_issue = slot_own && !beat_pending && tag_pending;
  assign sweep_write_issue = slot_own && !beat_pending && !tag_pending && sweep_write_pending;
  assign sweep_read_issue = slot_own && !beat_pending && !tag_pending && !sweep_write_pending && sweep_read_ready;
  assign victim_issue = slot_own && !beat_pending && !tag_pending && !sweep_write_pending && !sweep_read_ready
                        && victim_pending;
  assign init_issue = slot_own && !beat_pending && !tag_pending && !sweep_write_pending && !sweep_read_ready
                      && !victim_pending && init_pending;

  assign own_valid = beat_issue || tag_issue || victim_issue || sweep_write_issue || sweep_read_issue || init_issue;
  assign own_beat = beat_issue;
  assign own_tag_write = tag_issue;
  assign own_sweep_read = sweep_read_issue;
  assign own_entry = beat_issue ? beat_entry : tag_entry;
  assign own_block = beat_block;
  assign own_last = beat_last;
  assign own_way = beat_issue ? beat_way : tag_way;

  always_comb begin
    own_set = init_set;
    own_tag = '0;
    own_asid = '0;
    own_tag_valid = 1'b0;
    own_tag_enable = 4'b0000;
    own_tag_write_mask = 4'b0000;
    if (beat_issue) begin
      own_set = beat_set;
    end else if (tag_issue) begin
      // a fill that went stale after its last beat keeps its slot but writes nothing
      own_set = tag_set;
      own_tag = tag_tag;
      own_asid = tag_asid;
      own_tag_valid = 1'b1;
      own_tag_enable = tag_stale ? 4'b0000 : 4'(1 << tag_way);
      own_tag_write_mask = own_tag_enable;
    end else if (sweep_write_issue) begin
      own_set = sweep_write_set;
      own_tag_enable = sweep_write_mask;
      own_tag_write_mask = sweep_write_mask;
    end else if (sweep_read_issue) begin
      own_set = sweep_read_set;
      own_tag_enable = 4'b1111;
    end else if (victim_issue) begin
      own_set = victim_set;
      own_tag_enable = 4'(1 << victim_way);
      own_tag_write_mask = own_tag_enable;
    end else if (init_issue) begin
      own_tag_enable = 4'b1111;
      own_tag_write_mask = 4'b1111;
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

  a_one_own: assert property (@(posedge gpu_clk) disable iff (checks_off)
    int'(beat_issue) + int'(tag_issue) + int'(victim_issue) + int'(sweep_write_issue) + int'(sweep_read_issue)
    + int'(init_issue) <= 1);
  a_slot_free: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !slot_own || !req_valid);
`endif
endmodule
