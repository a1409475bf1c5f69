`timescale 1ns/1ps

interface icache_bench_if;
  logic        gpu_clk;
  logic        gpu_rst_n;
  logic        fab_clk;
  logic        fab_rst_n;
  logic [7:0]  fetch_req_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
endinterface
