module request_decode_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_awvalid,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [15:0] axi_araddr,
  input  logic        axi_rready,
  input  logic        core_down,
  input  logic        core_active,
  input  logic        core_ack,
  input  logic [1:0]  core_response,
  input  logic [31:0] core_read_data
);

  logic        axi_awready;
  logic        axi_wready;
  logic        axi_arready;
  logic [15:0] request_address;
  logic        request_control;
  logic        request_credit;
  logic        request_queue;
  logic        request_table;
  logic        request_slice;
  logic [15:0] request_engine_select;
  logic [3:0]  request_control_select;
  logic [3:0]  request_slice_select;
  logic        loaded = 1'b0;   // an access has been accepted since the start

  nx_axi_slave u_slave (
    .clk                    (clk),
    .reset                  (reset),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_bvalid             (),
    .axi_bready             (axi_bready),
    .axi_bresp              (),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_rvalid             (),
    .axi_rready             (axi_rready),
    .axi_rdata              (),
    .axi_rresp              (),
    .core_down              (core_down),
    .request                (),
    .request_write          (),
    .request_address        (request_address),
    .request_write_data     (),
    .request_control        (request_control),
    .request_credit         (request_credit),
    .request_queue          (request_queue),
    .request_table          (request_table),
    .request_slice          (request_slice),
    .request_engine_select  (request_engine_select),
    .request_control_select (request_control_select),
    .request_slice_select   (request_slice_select),
    .core_active            (core_active),
    .core_ack               (core_ack),
    .core_response          (core_response),
    .core_read_data         (core_read_data)
  );

  // ACCEPTED ACCESS
  // Seen at the ports, so the check does not lean on the slave's own accept terms.
  always_ff @(posedge clk) begin
    if ((axi_awvalid && axi_awready && axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
      loaded <= 1'b1;
  end

  // DECODE OF THE REGISTERED ADDRESS
  // The register map as the core side decoded it before the decode moved to cfg_clk.
  always_comb begin
    if (loaded) begin
      assert (request_control == (request_address[15:4] == 12'h000));
      assert (request_credit == (request_address[15:6] == 10'b0000_0001_00));
      assert (request_queue == (request_address[15:6] == 10'b0000_0010_00));
      assert (request_table == (request_address[15:12] == 4'h1));
      assert (request_slice == (request_address[15:14] == 2'b01 && !request_address[11]));
      assert (request_engine_select == 16'(1) << request_address[5:2]);
      assert (request_control_select == 4'(1) << request_address[3:2]);
      assert (request_slice_select == 4'(1) << request_address[13:12]);
    end
  end

endmodule
