`timescale 1ns/1ps

module core_driver
  import icache_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_vaddr,
  output logic [7:0]   req_asid,
  output logic [2:0]   req_id,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  input  logic         rsp_fault,
  input  logic [2:0]   rsp_id
);
  fetch_command_t current;
  bit       presenting = 1'b0;
  bit       transferred = 1'b0;
  bit [2:0] current_id = 3'd0;
  bit [3:0] current_offset = 4'd0;
  logic     ready_after_edge = 1'b0;

  function automatic int free_ids(output bit [2:0] choice);
    int count = 0;
    for (int id = 0; id < IDS; id++)
      if (outstanding[PORT][id] == null) begin
        count++;
        if ($urandom_range(1, count) == 1)
          choice = id[2:0];
      end
    return count;
  endfunction

  function automatic void check_response(longint sample_edge);
    fetch_record record;
    response_t response;
    string text;

    if ($isunknown({rsp_id, rsp_fault, rsp_data})) begin
      fail($sformatf("port %0d: response with unknown ID, fault or data", PORT));
      return;
    end
    record = outstanding[PORT][rsp_id];
    if (record == null) begin
      fail($sformatf("port %0d: response for ID %0d, which is not outstanding", PORT, rsp_id));
      return;
    end
    if (sample_edge <= record.transfer_edge)
      fail($sformatf("port %0d: ID %0d answered in the cycle of its own transfer", PORT, rsp_id));
    response.fault = rsp_fault;
    response.data = rsp_data;
    if (!record.allows(response)) begin
      text = $sformatf("port %0d ID %0d: asid %02h va %010h transferred at edge %0d answered fault %0b data %032h, expected",
                       PORT, rsp_id, record.asid, record.va, record.transfer_edge, rsp_fault, rsp_data);
      foreach (record.accept[i])
        text = {text, $sformatf(" (fault %0b data %032h)", record.accept[i].fault, record.accept[i].data)};
      fail(text);
    end
    if (trace)
      $display("edge %0d: port %0d ID %0d answered, fault %0b data %032h", sample_edge, PORT, rsp_id, rsp_fault, rsp_data);
    record.response_edge = sample_edge;
    record.fault = rsp_fault;
    outstanding[PORT][rsp_id] = null;
    responses_checked++;
    if (rsp_fault)
      faults_checked++;
    latency_sum += sample_edge - record.transfer_edge;
    latency_count++;
    if (keep_finished)
      finished_fetches.push_back(record);
  endfunction

  // Ready is sampled after each rising edge and again after valid is driven, to show that valid does not move it.
  always @(posedge gpu_clk) begin
    #0.001;
    ready_after_edge = req_ready;
  end

  initial begin
    req_valid = 1'b0;
    req_vaddr = 40'd0;
    req_asid = 8'd0;
    req_id = 3'd0;

    forever begin
      @(negedge gpu_clk);

      if (transferred) begin
        presenting = 1'b0;
        transferred = 1'b0;
        in_hand[PORT] = 1'b0;
      end

      // drop fetches in reset
      if (!gpu_rst_n && reset_edges >= 4) begin
        for (int id = 0; id < IDS; id++)
          if (outstanding[PORT][id] != null) begin
            outstanding[PORT][id] = null;
            fetches_dropped++;
          end
      end

      if (!presenting && commands[PORT].size() > 0 && $urandom_range(0, 99) >= gap_percent[PORT]) begin
        bit [2:0] id;
        int used;
        used = IDS - free_ids(id);
        if (used < depth[PORT]) begin
          current = commands[PORT].pop_front();
          current_id = id;
          current_offset = 4'($urandom());
          presenting = 1'b1;
          in_hand[PORT] = 1'b1;
        end
      end

      if (presenting) begin
        req_valid = 1'b1;
        req_vaddr = {current.va[39:4], current_offset};
        req_asid = current.asid;
        req_id = current_id;
      end else begin
        req_valid = 1'b0;
        req_vaddr = 40'({$urandom(), $urandom()});
        req_asid = 8'($urandom());
        req_id = 3'($urandom());
      end

      #0.001;

      if (checking) begin
        protocol_checks++;
        if ($isunknown({req_ready, rsp_valid}))
          fail($sformatf("port %0d: fetch_req_ready or fetch_rsp_valid unknown", PORT));
        else if (gpu_rst_n && req_ready !== ready_after_edge)
          fail($sformatf("port %0d: fetch_req_ready changed within the cycle after valid was driven", PORT));
      end

      if (presenting && req_ready === 1'b1) begin
        fetch_record record;
        record = new();
        record.port = PORT;
        record.id = current_id;
        record.asid = current.asid;
        record.va = current.va;
        record.tag = current.tag;
        record.transfer_edge = gpu_edge + 1;
        expect_responses(record);
        outstanding[PORT][current_id] = record;
        if (trace)
          $display("edge %0d: port %0d ID %0d asid %02h va %010h transferred", record.transfer_edge, PORT, current_id,
                   current.asid, current.va);
        transferred = 1'b1;
      end

      if (checking && rsp_valid === 1'b1) begin
        if (!gpu_rst_n && reset_edges >= 4)
          fail($sformatf("port %0d: fetch_rsp_valid high in reset", PORT));
        else
          check_response(gpu_edge + 1);
      end
    end
  end
endmodule
