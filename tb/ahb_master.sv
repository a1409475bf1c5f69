`timescale 1ns/1ps

package ahb_master_pkg;
  import icache_ref_pkg::*;

  class ahb_master;
    virtual icache_bench_if vif;
    semaphore lock;
    bit       errors_allowed = 1'b0;
    localparam int TIMEOUT_CYCLES = 6000;

    function new(virtual icache_bench_if vif);
      this.vif = vif;
      lock = new(1);
      drive_idle();
      vif.ahb_hsize = 3'd2;
      vif.ahb_hwdata = 32'd0;
    endfunction

    function void drive_idle();
      vif.ahb_hsel = 1'b0;
      vif.ahb_htrans = 2'b00;
      vif.ahb_haddr = 12'($urandom());
      vif.ahb_hwrite = 1'($urandom());
    endfunction

    function void drive_address(bit write, bit [11:0] address, bit [2:0] size);
      vif.ahb_hsel = 1'b1;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = address;
      vif.ahb_hwrite = write;
      vif.ahb_hsize = size;
    endfunction

    // wait for hreadyout
    task automatic wait_ready(output bit completed, output bit error);
      int cycles = 0;
      completed = 1'b0;
      error = 1'b0;
      forever begin
        #0.001;
        if (!vif.fab_rst_n)
          return;
        if (vif.ahb_hreadyout === 1'b1) begin
          completed = 1'b1;
          error = (vif.ahb_hresp === 1'b1);
          return;
        end
        cycles++;
        if (cycles > TIMEOUT_CYCLES) begin
          fail("AHB transfer not completed in time");
          return;
        end
        @(negedge vif.fab_clk);
      end
    endtask

    task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data, input bit [2:0] size,
                            output bit [31:0] read_data, output bit error, output bit abandoned);
      bit completed;
      bit phase_error;
      lock.get(1);
      read_data = 32'd0;
      error = 1'b0;
      abandoned = 1'b1;
      @(negedge vif.fab_clk);
      if (vif.fab_rst_n) begin
        drive_address(write, address, size);
        vif.ahb_hwdata = $urandom();
        wait_ready(completed, phase_error);
        if (completed) begin
          @(negedge vif.fab_clk);
          drive_idle();
          vif.ahb_hwdata = write_data;
          if (vif.fab_rst_n) begin
            wait_ready(completed, error);
            if (completed) begin
              abandoned = 1'b0;
              read_data = vif.ahb_hrdata;
              ahb_transfers++;
              if (!write && !error && $isunknown(vif.ahb_hrdata))
                fail($sformatf("AHB read of %03h returned unknown data", address));
            end
          end
        end
      end
      @(negedge vif.fab_clk);
      drive_idle();
      lock.put(1);
    endtask

    // pipelined write and read
    task automatic write_then_read(input bit [11:0] write_address, input bit [31:0] write_data,
                                   input bit [11:0] read_address, output bit [31:0] read_data);
      bit completed;
      bit error;
      lock.get(1);
      read_data = 32'd0;
      @(negedge vif.fab_clk);
      drive_address(1'b1, write_address, 3'd2);
      wait_ready(completed, error);
      if (completed) begin
        @(negedge vif.fab_clk);
        drive_address(1'b0, read_address, 3'd2);
        vif.ahb_hwdata = write_data;
        wait_ready(completed, error);
        if (completed && error)
          fail($sformatf("AHB ERROR on a pipelined write to %03h", write_address));
        if (completed) begin
          @(negedge vif.fab_clk);
          drive_idle();
          vif.ahb_hwdata = $urandom();
          wait_ready(completed, error);
          if (completed && error)
            fail($sformatf("AHB ERROR on a pipelined read of %03h", read_address));
          read_data = vif.ahb_hrdata;
          ahb_transfers += 2;
        end
      end
      if (!completed)
        fail("pipelined AHB transfers cut off");
      @(negedge vif.fab_clk);
      drive_idle();
      lock.put(1);
    endtask

    // back-to-back reads of one address
    task automatic read_back_to_back(input bit [11:0] address, input int count, output bit error [$],
                                     output bit [31:0] data [$]);
      bit completed;
      bit response_error;
      lock.get(1);
      error.delete();
      data.delete();
      @(negedge vif.fab_clk);
      drive_address(1'b0, address, 3'd2);
      wait_ready(completed, response_error);
      for (int index = 0; index < count && completed; index++) begin
        @(negedge vif.fab_clk);
        if (index == count - 1)
          drive_idle();
        wait_ready(completed, response_error);
        if (completed) begin
          error.push_back(response_error);
          data.push_back(vif.ahb_hrdata);
          ahb_transfers++;
        end
      end
      @(negedge vif.fab_clk);
      drive_idle();
      lock.put(1);
    endtask

    task automatic read(input bit [11:0] address, output bit [31:0] data);
      bit error;
      bit abandoned;
      transfer(1'b0, address, 32'd0, 3'd2, data, error, abandoned);
      if (abandoned)
        fail($sformatf("AHB read of %03h abandoned", address));
      else if (error && !errors_allowed)
        fail($sformatf("AHB read of %03h answered ERROR", address));
    endtask

    task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2);
      bit error;
      bit abandoned;
      bit [31:0] unused;
      transfer(1'b1, address, data, size, unused, error, abandoned);
      if (abandoned)
        fail($sformatf("AHB write of %03h abandoned", address));
      else if (error && !errors_allowed)
        fail($sformatf("AHB write of %03h answered ERROR", address));
    endtask

    task automatic check(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected, input string name);
      bit [31:0] data;
      read(address, data);
      register_checks++;
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (%03h) read %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    endtask

  endclass
endpackage
