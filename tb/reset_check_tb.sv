`timescale 1ns/1ps

module reset_check_tb;
  logic           gpu_clk = 1'b0;
  logic           fab_clk = 1'b0;
  logic           gpu_rst_n = 1'b0;
  logic           fab_rst_n = 1'b0;
  logic [7:0]     fetch_req_valid = '0;
  logic [7:0]     fetch_req_ready;
  logic [319:0]   fetch_req_vaddr = '0;
  logic [63:0]    fetch_req_asid = '0;
  logic [23:0]    fetch_req_id = '0;
  logic [7:0]     fetch_rsp_valid;
  logic [1023:0]  fetch_rsp_data;
  logic [7:0]     fetch_rsp_fault;
  logic [23:0]    fetch_rsp_id;
  logic           l2_req_valid;
  logic           l2_req_ready = 1'b1;
  logic [35:0]    l2_req_addr;
  logic           l2_req_line;
  logic [7:0]     l2_req_id;
  logic           l2_rsp_valid = 1'b0;
  logic           l2_rsp_ready;
  logic [127:0]   l2_rsp_data = '0;
  logic [7:0]     l2_rsp_id = '0;
  logic           l2_rsp_last = 1'b0;
  logic           l2_rsp_error = 1'b0;
  logic           ahb_hsel = 1'b0;
  logic [11:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready = 1'b1;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;
  logic           ahb_irq;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [8:0]     scan_in = '0;
  logic [8:0]     scan_out;

  int unsigned    checked = 0;
  int unsigned    unknown = 0;

  icache dut (.*);

  always #0.588 gpu_clk = ~gpu_clk;
  always #1.25 fab_clk = ~fab_clk;

  // control outputs, each of which must be known once the reset has acted
  function automatic logic [33:0] controls();
    return {fetch_req_ready, fetch_rsp_valid, fetch_rsp_fault, l2_req_valid, l2_rsp_ready,
            ahb_hreadyout, ahb_hresp, ahb_irq, scan_out[0], l2_req_line};
  endfunction

  task automatic sample(input string phase);
    checked++;
    if ($isunknown(controls())) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown control output in %s at %0t: %b", phase, $time, controls());
    end
  endtask

  initial begin
    // the reset acts within four cycles of each clock
    repeat (8) @(posedge gpu_clk);
    repeat (40) begin
      @(negedge gpu_clk);
      sample("reset");
    end
    gpu_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // initialization sweep and drain
    repeat (600) begin
      @(negedge gpu_clk);
      sample("initialization");
    end
    if (fetch_req_ready !== 8'hff)
      $error("fetch_req_ready is %b after the initialization", fetch_req_ready);
    if (l2_rsp_ready !== 1'b1)
      $error("l2_rsp_ready is %b after the initialization", l2_rsp_ready);

    // one register read over the crossing
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(posedge fab_clk);
    while (!ahb_hreadyout)
      @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (100) begin
      @(negedge fab_clk);
      sample("register read");
    end

    if (unknown != 0)
      $error("%0d of %0d samples had an unknown control output", unknown, checked);
    else
      $display("RESET CHECK PASS: %0d samples, no unknown control output", checked);
    $finish;
  end
endmodule
