// Four-state reset of the netlist: both resets at their minimum length, then no unknown control output.
`timescale 1ns/1ps
module four_state_tb;

`ifndef STRIPE_BITS
  `define STRIPE_BITS 2560
`endif
`ifndef ADDRESS_BITS
  `define ADDRESS_BITS 12
`endif

  localparam int RESET_CYCLES = 4;        // minimum low time of each reset, in its own clock's cycles
  localparam int CORE_SETTLE = 4;         // clk edges after rst_n is sampled high until the core runs
  localparam int AXI_SETTLE = 2;          // axi_clk edges after axi_rst_n is sampled high
  localparam int CHECK_CYCLES = 96;

  real period_ns = 0.8333;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  wire wr_ready;
  wire rd0_ready;
  wire rd1_ready;
  wire eg0_valid;
  wire eg1_valid;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;
  wire bist_done;
  wire bist_fail;

  masirah_ere dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .wr_valid    (1'b0),
    .wr_ready    (wr_ready),
    .wr_row      (8'd0),
    .wr_data     ({`STRIPE_BITS{1'b0}}),
    .rd0_valid   (1'b0),
    .rd0_ready   (rd0_ready),
    .rd0_addr    ({`ADDRESS_BITS{1'b0}}),
    .rd0_sop     (1'b0),
    .rd0_eop     (1'b0),
    .rd0_bytes   (6'd0),
    .rd1_valid   (1'b0),
    .rd1_ready   (rd1_ready),
    .rd1_addr    ({`ADDRESS_BITS{1'b0}}),
    .rd1_sop     (1'b0),
    .rd1_eop     (1'b0),
    .rd1_bytes   (6'd0),
    .eg0_valid   (eg0_valid),
    .eg0_data    (),
    .eg0_sop     (),
    .eg0_sop_pos (),
    .eg0_eop     (),
    .eg0_eop_pos (),
    .eg1_valid   (eg1_valid),
    .eg1_data    (),
    .eg1_sop     (),
    .eg1_sop_pos (),
    .eg1_eop     (),
    .eg1_eop_pos (),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    ()
  );

  // CLOCKS
  // axi_clk rises on every other rising edge of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RESETS
  // Both are low from the start, with every flop unknown, and each is released after its minimum
  // length, between edges.
  int core_edges = 0;
  int axi_edges = 0;
  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge axi_clk) axi_edges <= axi_edges + 1;

  initial begin
    wait (core_edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (axi_edges == RESET_CYCLES);
    @(negedge clk);
    axi_rst_n = 1'b1;
  end

  // CHECKS
  // Each output is judged at every falling edge of clk once its reset has ended.
  int unknown = 0;
  int first_core = -1;
  int first_axi = -1;

  task automatic judge(input string name, input logic value, input int edge_count);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 40) $display("UNKNOWN %s is %b after clk edge %0d", name, value, edge_count);
    end
  endtask

  initial begin
    int released_core;
    int released_axi;
    wait (rst_n === 1'b1);
    released_core = core_edges + CORE_SETTLE;
    wait (axi_rst_n === 1'b1);
    released_axi = axi_edges + AXI_SETTLE;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if (core_edges >= released_core) begin
        if (first_core < 0) first_core = core_edges;
        judge("wr_ready", wr_ready, core_edges);
        judge("rd0_ready", rd0_ready, core_edges);
        judge("rd1_ready", rd1_ready, core_edges);
        judge("eg0_valid", eg0_valid, core_edges);
        judge("eg1_valid", eg1_valid, core_edges);
        judge("bist_done", bist_done, core_edges);
        judge("bist_fail", bist_fail, core_edges);
      end
      if (axi_edges >= released_axi) begin
        if (first_axi < 0) first_axi = core_edges;
        judge("axi_awready", axi_awready, core_edges);
        judge("axi_wready", axi_wready, core_edges);
        judge("axi_bvalid", axi_bvalid, core_edges);
        judge("axi_arready", axi_arready, core_edges);
        judge("axi_rvalid", axi_rvalid, core_edges);
      end
    end
    $display("FOUR STATE core outputs judged from clk edge %0d, AXI outputs from clk edge %0d, to clk edge %0d",
             first_core, first_axi, core_edges);
    $display("FOUR STATE %0d unknown values", unknown);
    $finish;
  end

endmodule
