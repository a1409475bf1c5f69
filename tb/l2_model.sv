`timescale 1ns/1ps

module l2_model
  import icache_ref_pkg::*;
(
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [35:0]  l2_req_addr,
  input  logic         l2_req_line,
  input  logic [7:0]   l2_req_id,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [127:0] l2_rsp_data,
  output logic [7:0]   l2_rsp_id,
  output logic         l2_rsp_last,
  output logic         l2_rsp_error
);
  class l2_read;
    bit [7:0]  id;
    bit [35:0] address;
    bit        line;
    int        beat;
    int        error_beat;
    longint    due_edge;
    bit        stale;
  endclass

  l2_read reads [$];
  l2_read current = null;
  bit     beat_taken = 1'b0;
  bit     request_taken = 1'b0;
  bit     request_waiting = 1'b0;
  bit     reset_seen = 1'b0;

  bit [127:0] beat_data = 128'd0;
  bit         beat_error = 1'b0;
  bit [7:0]   request_id = 8'd0;
  bit [35:0]  request_address = 36'd0;
  bit         request_line = 1'b0;

  function automatic int random_delay(bit line);
    if (line)
      return $urandom_range(l2_line_delay_min, l2_line_delay_max);
    return $urandom_range(l2_walk_delay_min, l2_walk_delay_max);
  endfunction

  function automatic void accept_request();
    l2_read read = new();
    read.id = request_id;
    read.address = request_address;
    read.line = request_line;
    read.beat = 0;
    read.stale = !gpu_rst_n;
    read.due_edge = gpu_edge + random_delay(request_line);
    read.error_beat = -1;
    l2_reads++;

    if (request_line) begin
      if (request_address[1:0] != 2'b00)
        fail($sformatf("L2 line read at %09h is not 64-byte aligned", request_address));
      if (model.memory.is_table(request_address))
        fail($sformatf("L2 line read at %09h lies in a page table", request_address));
      if (model.memory.line_has_error(request_address[35:2]))
        read.error_beat = $urandom_range(0, 3);
      if (line_reads.exists(request_address[35:2]))
        line_reads[request_address[35:2]]++;
      else
        line_reads[request_address[35:2]] = 1;
    end else begin
      if (!model.memory.is_table(request_address))
        fail($sformatf("L2 single read at %09h lies outside the page tables", request_address));
      if (model.memory.block_has_error(request_address))
        read.error_beat = 0;
      if (table_reads.exists(request_address))
        table_reads[request_address]++;
      else
        table_reads[request_address] = 1;
    end

    foreach (reads[i]) begin
      if (reads[i].stale && !read.stale)
        fail($sformatf("L2 read ID %02h issued while a read from before the reset still had beats to return", request_id));
      else if (!reads[i].stale && reads[i].id == request_id)
        fail($sformatf("L2 read ID %02h issued while a read with that ID is in flight", request_id));
    end
    reads.push_back(read);
    if (trace)
      $display("edge %0d: L2 read ID %02h address %09h line %0b", gpu_edge, request_id, request_address, request_line);
  endfunction

  function automatic l2_read choose_read();
    l2_read due [$];
    foreach (reads[i]) begin
      if (reads[i].due_edge > gpu_edge)
        continue;
      if (!reads[i].stale && reads[i].line && l2_hold_lines)
        continue;
      if (!reads[i].stale && !reads[i].line && l2_hold_walks)
        continue;
      if (!reads[i].stale && reads[i].line && l2_hold_target && reads[i].address[35:2] == l2_target_line)
        continue;
      if (!reads[i].stale && reads[i].line && l2_held_lines.exists(reads[i].address[35:2]))
        continue;
      due.push_back(reads[i]);
      if (l2_in_order)
        break;
    end
    if (due.size() == 0)
      return null;
    return due[$urandom_range(0, due.size() - 1)];
  endfunction

  function automatic void finish_beat();
    current.beat++;
    l2_beats++;
    if (current.stale)
      stale_beats++;
    if (current.line && current.beat == 4 && current.address[35:2] == l2_target_line)
      l2_target_last_edge = gpu_edge;
    if (current.beat == (current.line ? 4 : 1)) begin
      foreach (reads[i])
        if (reads[i] == current) begin
          reads.delete(i);
          break;
        end
    end
  endfunction

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = 128'd0;
    l2_rsp_id = 8'd0;
    l2_rsp_last = 1'b0;
    l2_rsp_error = 1'b0;

    forever begin
      @(negedge gpu_clk);

      if (beat_taken) begin
        finish_beat();
        current = null;
        beat_taken = 1'b0;
      end
      if (request_taken) begin
        accept_request();
        request_taken = 1'b0;
      end

      // Reads accepted before a reset are returned early in the drain, as the L2 must.
      if (!gpu_rst_n && !reset_seen) begin
        reset_seen = 1'b1;
        foreach (reads[i])
          reads[i].stale = 1'b1;
      end
      if (gpu_rst_n && reset_seen) begin
        reset_seen = 1'b0;
        foreach (reads[i])
          if (reads[i].stale)
            reads[i].due_edge = gpu_edge + $urandom_range(6, 60);
      end

      l2_stale_in_flight = 0;
      foreach (reads[i])
        l2_stale_in_flight += reads[i].stale;

      // hold the offered beat
      if (current == null && $urandom_range(0, 99) >= l2_gap_percent) begin
        current = choose_read();
        if (current != null) begin
          bit [35:0] block;
          block = current.line ? {current.address[35:2], current.beat[1:0]} : current.address;
          beat_error = (current.beat == current.error_beat);
          beat_data = beat_error ? {$urandom(), $urandom(), $urandom(), $urandom()} : model.memory.read_block(block);
        end
      end

      if (current != null) begin
        l2_rsp_valid = 1'b1;
        l2_rsp_id = current.id;
        l2_rsp_last = current.line ? (current.beat == 3) : 1'b1;
        l2_rsp_error = beat_error;
        l2_rsp_data = beat_data;
      end else begin
        l2_rsp_valid = 1'b0;
        l2_rsp_id = 8'($urandom());
        l2_rsp_last = 1'($urandom());
        l2_rsp_error = 1'($urandom());
        l2_rsp_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      l2_req_ready = ($urandom_range(0, 99) < l2_ready_percent);

      #0.001;

      if (checking) begin
        protocol_checks++;
        if ($isunknown({l2_req_valid, l2_rsp_ready}))
          fail("l2_req_valid or l2_rsp_ready unknown");
        else if (l2_req_valid && $isunknown({l2_req_addr, l2_req_line, l2_req_id}))
          fail("L2 request fields unknown while l2_req_valid is high");
        if (request_waiting && gpu_rst_n) begin
          if (l2_req_valid !== 1'b1)
            fail("l2_req_valid withdrawn before the request was accepted");
          else if (l2_req_addr !== request_address || l2_req_line !== request_line || l2_req_id !== request_id)
            fail("L2 request changed before it was accepted");
        end
      end

      request_waiting = 1'b0;
      if (checking && l2_req_valid === 1'b1) begin
        request_address = l2_req_addr;
        request_line = l2_req_line;
        request_id = l2_req_id;
        if (l2_req_ready)
          request_taken = 1'b1;
        else
          request_waiting = 1'b1;
      end
      beat_taken = (current != null) && (l2_rsp_ready === 1'b1);
    end
  end
endmodule
