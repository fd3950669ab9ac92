// Scan shift of the netlist: a known pattern into every scan input, both chain ends printed each cycle.
module scan_shift_tb;

`ifndef STRIPE_BITS
  `define STRIPE_BITS 2560
`endif
`ifndef ADDRESS_BITS
  `define ADDRESS_BITS 12
`endif

  localparam int CHAINS = 24;

  real period_ns = 10.0;
  int  shift_cycles = 1000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];

  // Every other input is held low, so only the scan path moves.
  masirah_ere dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_clk     (axi_clk),
    .axi_rst_n   (1'b1),
    .wr_valid    (1'b0),
    .wr_ready    (),
    .wr_row      (8'd0),
    .wr_data     ({`STRIPE_BITS{1'b0}}),
    .rd0_valid   (1'b0),
    .rd0_ready   (),
    .rd0_addr    ({`ADDRESS_BITS{1'b0}}),
    .rd0_sop     (1'b0),
    .rd0_eop     (1'b0),
    .rd0_bytes   (6'd0),
    .rd1_valid   (1'b0),
    .rd1_ready   (),
    .rd1_addr    ({`ADDRESS_BITS{1'b0}}),
    .rd1_sop     (1'b0),
    .rd1_eop     (1'b0),
    .rd1_bytes   (6'd0),
    .eg0_valid   (),
    .eg0_data    (),
    .eg0_sop     (),
    .eg0_sop_pos (),
    .eg0_eop     (),
    .eg0_eop_pos (),
    .eg1_valid   (),
    .eg1_data    (),
    .eg1_sop     (),
    .eg1_sop_pos (),
    .eg1_eop     (),
    .eg1_eop_pos (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks run in phase at the shift period, as the shift constraints have them.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // PATTERN
  // One xorshift sequence a chain, each from its own seed. Inputs change and outputs are printed at
  // the falling edge, so the bit driven at falling edge t is seen at scan_out at falling edge t+L.
  initial begin
    void'($value$plusargs("cycles=%d", shift_cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e37_79b9 * (chain + 1) + 32'h1234_5677;
    end
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %0d %06h %06h", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
