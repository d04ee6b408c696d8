`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 1.176;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  CFG_RESET_CYCLES = 4;
  localparam int  AXI_BOUND = 64;

  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic [167:0] tok_data = '0;
  logic [3:0]   tok_valid = '0;
  wire  [3:0]   tok_ready;
  wire  [3:0]   vw_valid;
  wire  [152:0] vw_data [4];
  wire          disp_valid;
  wire  [63:0]  disp_data;
  logic [15:0]  credit = '0;
  logic         axi_awvalid = 0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          pwr_req;
  logic         pwr_good = 0;
  wire  [5:0]   scan_out;

  fathom_nx dut (
    .core_clk (core_clk), .cfg_clk (cfg_clk), .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n),
    .tok0_valid (tok_valid[0]), .tok0_ready (tok_ready[0]), .tok0_data (tok_data),
    .tok1_valid (tok_valid[1]), .tok1_ready (tok_ready[1]), .tok1_data (tok_data),
    .tok2_valid (tok_valid[2]), .tok2_ready (tok_ready[2]), .tok2_data (tok_data),
    .tok3_valid (tok_valid[3]), .tok3_ready (tok_ready[3]), .tok3_data (tok_data),
    .vw0_valid (vw_valid[0]), .vw0_data (vw_data[0]), .vw1_valid (vw_valid[1]), .vw1_data (vw_data[1]),
    .vw2_valid (vw_valid[2]), .vw2_data (vw_data[2]), .vw3_valid (vw_valid[3]), .vw3_data (vw_data[3]),
    .disp_valid (disp_valid), .disp_data (disp_data), .credit (credit),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b1), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .pwr_req (pwr_req), .pwr_good (pwr_good),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (6'b0), .scan_out (scan_out)
  );

  // CLOCKS
  initial begin
    #1.0;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(PERIOD / 2.0);
      core_clk = 0;
      #(PERIOD / 2.0);
    end
  end

  event sample_point;
  int   edge_count = 0;

  always @(posedge core_clk) begin
    edge_count++;
    #(PERIOD * 7.0 / 8.0);
    -> sample_point;
  end

  // CONTROL OUTPUTS
  wire [18:0] control = {tok_ready, vw_valid, disp_valid, axi_awready, axi_wready, axi_arready, axi_bvalid,
                         axi_rvalid, pwr_req, scan_out};

  bit check = 0;
  int errors = 0;
  int samples = 0;

  always @(sample_point)
    if (check) begin
      samples++;
      if (^control === 1'bx) begin
        errors++;
        if (errors <= 20)
          $display("ERROR edge %0d: unknown control output: tok_ready %b vw_valid %b disp_valid %b awready %b wready %b arready %b bvalid %b rvalid %b pwr_req %b scan_out %b",
                   edge_count, tok_ready, vw_valid, disp_valid, axi_awready, axi_wready, axi_arready,
                   axi_bvalid, axi_rvalid, pwr_req, scan_out);
      end
    end

  // REGULATOR
  initial
    forever begin
      wait (pwr_req === 1'b1);
      repeat (10) @(posedge core_clk);
      #(PERIOD * 0.4);
      pwr_good = 1;
      wait (pwr_req === 1'b0);
      repeat (3) @(posedge core_clk);
      pwr_good = 0;
    end

  // AXI
  task automatic cfg_sample();
    do
      @(sample_point);
    while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1;
    axi_wvalid = 1;
    waited = 0;
    do
      cfg_sample();
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && ++waited < AXI_BOUND);
    @(negedge cfg_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    do
      cfg_sample();
    while (axi_bvalid !== 1'b1 && ++waited < AXI_BOUND);
    if (waited >= AXI_BOUND) begin
      errors++;
      $display("ERROR write %h not answered", address);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    waited = 0;
    do
      cfg_sample();
    while (axi_arready !== 1'b1 && ++waited < AXI_BOUND);
    @(negedge cfg_clk);
    axi_arvalid = 0;
    do
      cfg_sample();
    while (axi_rvalid !== 1'b1 && ++waited < AXI_BOUND);
    data = axi_rdata;
    if (waited >= AXI_BOUND) begin
      errors++;
      $display("ERROR read %h not answered", address);
    end
  endtask

  // SEQUENCE
  // Both resets at their minimum length from an unknown start, then a power-up with a mask write before
  // start, and each reset alone. The write comes before any token has passed the skid buffer, whose
  // entries have no reset.
  logic [31:0] status;

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    check = 1;
    repeat (16) @(negedge core_clk);

    axi_write(16'h0000, 32'h1);
    status = 0;
    for (int poll = 0; poll < 60 && status[2:0] !== 3'd4; poll++)
      axi_read(16'h0004, status);
    if (status[2:0] !== 3'd4) begin
      errors++;
      $display("ERROR sequencer did not reach ON, STATUS %h", status);
    end
    axi_write(16'h4018, 32'h7);
    axi_write(16'h401C, 32'h0);
    axi_write(16'h0000, 32'h3);
    repeat (20) @(negedge core_clk);

    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1;
    repeat (20) @(negedge core_clk);

    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    repeat (40) @(negedge core_clk);
    axi_read(16'h0004, status);

    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknown %0d", errors);
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 5000);
    $display("ERROR watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
