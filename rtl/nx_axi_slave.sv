// AXI4-Lite slave on cfg_clk with one access outstanding.
module nx_axi_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        core_down,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_control,          // decoded from request_address
  output logic        request_credit,
  output logic        request_queue,
  output logic        request_table,
  output logic        request_slice,
  output logic [15:0] request_engine_select,    // one-hot
  output logic [3:0]  request_control_select,   // one-hot
  output logic [3:0]  request_slice_select,     // one-hot
  input  logic        core_active,
  input  logic        core_ack,
  input  logic [1:0]  core_response,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] SLVERR = 2'd2;

  logic        take_write;
  logic        take_read;
  logic        accept_write;
  logic        accept_read;
  logic        free;
  logic [1:0]  response;
  logic [15:2] access_address;

  // ACCEPT
  // The readies rise one cycle after the valids are seen, so they can come
  // from registers. A write that arrives with a read is taken first.
  assign free = !take_write && !take_read && !request && !axi_bvalid && !axi_rvalid && !core_down && !core_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_write <= 1'b0;
      take_read  <= 1'b0;
    end else begin
      take_write <= free && axi_awvalid && axi_wvalid;
      take_read  <= free && !(axi_awvalid && axi_wvalid) && axi_arvalid;
    end
  end

  assign axi_awready = take_write;
  assign axi_wready  = take_write;
  assign axi_arready = take_read;

  // A transfer takes place only with its valids still high while the readies are. A master drops its valids
  // early only in its own reset, which reaches this slave two edges later through the reset synchronizer.
  assign accept_write = take_write && axi_awvalid && axi_wvalid;
  assign accept_read  = take_read && axi_arvalid;

  always_ff @(posedge clk) begin
    if (accept_write) begin
      request_write      <= 1'b1;
      request_address    <= axi_awaddr;
      request_write_data <= axi_wdata;
    end else if (accept_read) begin
      request_write   <= 1'b0;
      request_address <= axi_araddr;
    end
  end

  // ADDRESS DECODE
  // The access is decoded on cfg_clk and loaded with request_address, so every path into the core_clk registers
  // starts at a register and passes only the read mux or the access sequence.
  assign access_address = accept_write ? axi_awaddr[15:2] : axi_araddr[15:2];

  always_ff @(posedge clk) begin
    if (accept_write || accept_read) begin
      request_control        <= access_address[15:4] == 12'h000;
      request_credit         <= access_address[15:6] == 10'b0000_0001_00;
      request_queue          <= access_address[15:6] == 10'b0000_0010_00;
      request_table          <= access_address[15:12] == 4'h1;
      request_slice          <= access_address[15:14] == 2'b01 && !access_address[11];
      request_engine_select  <= 16'(1) << access_address[5:2];
      request_control_select <= 4'(1) << access_address[3:2];
      request_slice_select   <= 4'(1) << access_address[13:12];
    end
  end

  // HANDSHAKE WITH THE CORE DOMAIN
  // A core-domain reset answers the access with SLVERR at once.
  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else if (accept_write || accept_read)
      request <= !core_down;
    else if (core_down || core_ack)
      request <= 1'b0;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if ((accept_write && core_down) || (request && request_write && (core_down || core_ack)))
        axi_bvalid <= 1'b1;
      else if (axi_bready)
        axi_bvalid <= 1'b0;
      if ((accept_read && core_down) || (request && !request_write && (core_down || core_ack)))
        axi_rvalid <= 1'b1;
      else if (axi_rready)
        axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((accept_write || accept_read || request) && core_down) begin
      response  <= SLVERR;
      axi_rdata <= '0;
    end else if (request && core_ack) begin
      response  <= core_response;
      axi_rdata <= core_read_data;
    end
  end

  assign axi_bresp = response;
  assign axi_rresp = response;

endmodule
