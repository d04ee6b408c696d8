`timescale 1ns/1ps

module powercycle_tb;

  localparam real PERIOD = 1.176;
  localparam int  REGULATOR_RISE_CYCLES = 12;
  localparam int  AXI_BOUND = 64;            // cfg_clk cycles
  localparam int  POWER_LIMIT = 2000;        // core cycles for a power-up or power-down
  localparam int  PARTITIONS = 8;            // two in each slice
  localparam int  QUEUE_SLOTS = 64;

  localparam logic [15:0] CTRL    = 16'h0000;
  localparam logic [15:0] STATUS  = 16'h0004;
  localparam logic [15:0] ERROR   = 16'h0008;
  localparam logic [15:0] FLUSHED = 16'h000C;

  // PORTS
  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic [3:0]   tok_valid = '0;
  wire  [3:0]   tok_ready;
  logic [167:0] tok_data [4];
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
  logic         axi_bready = 1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          pwr_req;
  logic         pwr_good = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [5:0]   scan_in = '0;
  wire  [5:0]   scan_out;

  fathom_nx dut (
    .core_clk (core_clk), .cfg_clk (cfg_clk), .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n),
    .tok0_valid (tok_valid[0]), .tok0_ready (tok_ready[0]), .tok0_data (tok_data[0]),
    .tok1_valid (tok_valid[1]), .tok1_ready (tok_ready[1]), .tok1_data (tok_data[1]),
    .tok2_valid (tok_valid[2]), .tok2_ready (tok_ready[2]), .tok2_data (tok_data[2]),
    .tok3_valid (tok_valid[3]), .tok3_ready (tok_ready[3]), .tok3_data (tok_data[3]),
    .vw0_valid (vw_valid[0]), .vw0_data (vw_data[0]), .vw1_valid (vw_valid[1]), .vw1_data (vw_data[1]),
    .vw2_valid (vw_valid[2]), .vw2_data (vw_data[2]), .vw3_valid (vw_valid[3]), .vw3_data (vw_data[3]),
    .disp_valid (disp_valid), .disp_data (disp_data), .credit (credit),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .pwr_req (pwr_req), .pwr_good (pwr_good),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  `include "probes.vh"
  `include "chains.vh"

  // CLOCKS
  // cfg_clk rises with every other core_clk rising edge.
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

  // Inputs change at the falling edge and everything is sampled an eighth of a period before the rising edge.
  int   edge_count = 0;
  event sample_point;

  always @(posedge core_clk) begin
    edge_count++;
    #(PERIOD * 7.0 / 8.0);
    -> sample_point;
  end

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  always @(posedge core_clk)
    if (edge_count % 1000 == 0) begin
      $display("edge %0d", edge_count);
      $fflush;
    end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // REGULATOR AND VDD_X
  // The slices hold their outputs unknown and lose their state from switch-off until pwr_good rises again.
  bit  x_check = 0;                           // set once the resets have acted
  int  switch_off_cycles = 8;                 // regulator holds VDD_X this long after pwr_good falls
  bit  vddx_on = 0;
  bit  lose_toggle = 0;
  bit  loss_request = 0;
  real loss_phase = 0.0;
  int  switch_offs = 0;

  task automatic switch_off();
    vddx_on = 0;
    switch_offs++;
    lose_toggle = ~lose_toggle;
    for (int k = 0; k < 4; k++)
      force_slice_outputs(k);
    lose_slice_state_0(lose_toggle);
    lose_slice_state_1(lose_toggle);
    lose_slice_state_2(lose_toggle);
    lose_slice_state_3(lose_toggle);
  endtask

  task automatic switch_on();
    for (int k = 0; k < 4; k++)
      release_slice_outputs(k);
    vddx_on = 1;
  endtask


  initial begin
    #0.5;
    switch_off();
    forever begin
      wait (pwr_req === 1'b1 && x_check);
      repeat (REGULATOR_RISE_CYCLES) @(posedge core_clk);
      #(PERIOD * 0.4);
      switch_on();
      pwr_good = 1;
      wait (pwr_req !== 1'b1 || loss_request);
      @(posedge core_clk);
      if (loss_request)
        #(PERIOD * loss_phase);
      else
        repeat (3) @(posedge core_clk);
      pwr_good = 0;
      loss_request = 0;
      #(PERIOD * switch_off_cycles);
      switch_off();
      wait (pwr_req === 1'b0);
    end
  end

  // UNKNOWN CHECK
  // Every top flop and every output must be known at every sample once reset has acted.
  int x_samples = 0;
  int x_samples_off = 0;
  int x_reports = 0;
  int samples_checked = 0;
  int samples_off = 0;

  wire [1287:0] outputs_all = {tok_ready, vw_valid, vw_data[0], vw_data[1], vw_data[2], vw_data[3], disp_valid,
                               disp_data, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                               axi_rvalid, axi_rdata, axi_rresp, pwr_req, scan_out};

  // Each run of unknown samples is reported once for the flops and once for the outputs.
  bit flops_last = 0;
  bit outputs_last = 0;

  always @(sample_point)
    if (x_check) begin
      bit flops_unknown;
      bit outputs_unknown;
      int listed;
      samples_checked++;
      if (!vddx_on)
        samples_off++;
      flops_unknown = ^top_state === 1'bx;
      outputs_unknown = ^outputs_all === 1'bx;
      if (flops_unknown || outputs_unknown) begin
        x_samples++;
        if (!vddx_on)
          x_samples_off++;
      end
      if (flops_unknown && !flops_last && x_reports < 20) begin
        x_reports++;
        listed = 0;
        for (int i = 0; i < TOP_FLOPS && listed < 6; i++)
          if (top_state[i] !== 1'b0 && top_state[i] !== 1'b1) begin
            listed++;
            error($sformatf("unknown in top flop %s (VDD_X %s, pwr_good %b)", top_flop_name(i),
                            vddx_on ? "on" : "off", pwr_good));
          end
      end
      if (outputs_unknown && !outputs_last && x_reports < 20) begin
        x_reports++;
        error($sformatf("unknown on an output: tok_ready %b vw_valid %b disp_valid %b pwr_req %b scan_out %b",
                        tok_ready, vw_valid, disp_valid, pwr_req, scan_out));
      end
      flops_last = flops_unknown;
      outputs_last = outputs_unknown;
    end

  // AXI MASTER
  task automatic cfg_sample();
    do
      @(sample_point);
    while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    int waited;
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1;
    axi_wvalid = 1;
    waited = 0;
    forever begin
      cfg_sample();
      if (axi_awready === 1'b1 && axi_wready === 1'b1)
        break;
      if (++waited > AXI_BOUND) begin
        error($sformatf("write %h not taken", address));
        break;
      end
    end
    @(negedge cfg_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    forever begin
      cfg_sample();
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== expected)
          error($sformatf("write %h answered %0d, expected %0d", address, axi_bresp, expected));
        break;
      end
      if (++waited > AXI_BOUND) begin
        error($sformatf("write %h not answered within %0d cfg_clk cycles", address, AXI_BOUND));
        break;
      end
    end
    @(negedge cfg_clk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    waited = 0;
    forever begin
      cfg_sample();
      if (axi_arready === 1'b1)
        break;
      if (++waited > AXI_BOUND) begin
        error($sformatf("read %h not taken", address));
        break;
      end
    end
    @(negedge cfg_clk);
    axi_arvalid = 0;
    waited = 0;
    data = 'x;
    forever begin
      cfg_sample();
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        if (axi_rresp !== 2'd0)
          error($sformatf("read %h answered %0d", address, axi_rresp));
        break;
      end
      if (++waited > AXI_BOUND) begin
        error($sformatf("read %h not answered within %0d cfg_clk cycles", address, AXI_BOUND));
        break;
      end
    end
    @(negedge cfg_clk);
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    int start;
    start = edge_count;
    forever begin
      axi_read(STATUS, status);
      if (status[2:0] === state)
        return;
      if (edge_count - start > POWER_LIMIT) begin
        error($sformatf("sequencer state %0d, expected %0d after %0d cycles", status[2:0], state, POWER_LIMIT));
        return;
      end
      cycles(16);
    end
  endtask

  // PARTITION PLAN
  int partition_of [PARTITIONS];
  logic [63:0] mask_of [PARTITIONS];
  logic [63:0] entry_of [PARTITIONS];

  function automatic logic [167:0] make_token(input int index, input bit epoch, input int slot, input int serial);
    logic [167:0] token;
    logic [31:0]  word;
    word = 32'h9e3779b9 * (serial + 1);
    token = '0;
    token[127:0] = {word, ~word, word ^ 32'h5a5a5a5a, 16'(serial), 16'(index)};
    token[143:128] = 16'(serial * 7 + index);
    token[144] = epoch;
    token[150:145] = 6'(slot);
    token[159:151] = 9'(partition_of[index]);
    for (int i = 0; i < 8; i++)
      for (int j = i; j < 160; j += 8)
        token[160 + i] = token[160 + i] ^ token[j];
    return token;
  endfunction

  function automatic logic [152:0] value_write_of(input logic [167:0] token);
    logic [152:0] write;
    write = '0;
    write[144:0] = token[144:0];
    for (int i = 0; i < 8; i++)
      for (int j = i; j < 145; j += 8)
        write[145 + i] = write[145 + i] ^ token[j];
    return write;
  endfunction

  // TOKEN SOURCES AND VALUE-WRITE SCOREBOARD
  logic [167:0] port_token [4][QUEUE_SLOTS];
  int           port_head [4];
  int           port_tail [4];
  logic [152:0] vw_expected [4][QUEUE_SLOTS];
  int           vw_due [4][QUEUE_SLOTS];
  int           vw_head [4];
  int           vw_tail [4];
  int           expected_fires [PARTITIONS][2];
  bit           loose = 0;                     // outcomes of tokens caught by a loss are not checked
  int           serial = 0;
  int           tokens_accepted = 0;
  int           value_writes = 0;
  int           dispatches = 0;
  int           credit_owed [16];

  task automatic send_round(input bit epoch);
    for (int index = 0; index < PARTITIONS; index++) begin
      int port;
      port = partition_of[index] / 128;
      for (int slot = 0; slot < 64; slot++)
        if (mask_of[index][slot]) begin
          port_token[port][port_tail[port] % QUEUE_SLOTS] = make_token(index, epoch, slot, serial++);
          port_tail[port]++;
        end
      if (!loose)
        expected_fires[index][epoch]++;
    end
  endtask

  function automatic bit sources_empty();
    for (int port = 0; port < 4; port++)
      if (port_head[port] != port_tail[port])
        return 0;
    return 1;
  endfunction

  // Sets for one partition alone, so that its engine's queue can be filled.
  task automatic send_sets(input int index, input int count);
    int port;
    port = partition_of[index] / 128;
    for (int set = 0; set < count; set++)
      for (int slot = 0; slot < 64; slot++)
        if (mask_of[index][slot]) begin
          port_token[port][port_tail[port] % QUEUE_SLOTS] = make_token(index, set[0], slot, serial++);
          port_tail[port]++;
        end
  endtask

  task automatic drop_sources();
    for (int port = 0; port < 4; port++)
      port_head[port] = port_tail[port];
  endtask

  always @(negedge core_clk)
    for (int port = 0; port < 4; port++) begin
      tok_valid[port] = port_head[port] != port_tail[port];
      tok_data[port] = tok_valid[port] ? port_token[port][port_head[port] % QUEUE_SLOTS] : '0;
    end

  // Credits go back one at a time, one cycle after each dispatch.
  always @(negedge core_clk)
    for (int engine = 0; engine < 16; engine++) begin
      credit[engine] = credit_owed[engine] > 0;
      if (credit_owed[engine] > 0)
        credit_owed[engine]--;
    end

  // Outputs carry shifted data until the resets have acted on the random start state.
  always @(sample_point)
    if (x_check)
      score_sample();

  task automatic score_sample();
    for (int port = 0; port < 4; port++) begin
      if (tok_valid[port] && tok_ready[port] === 1'b1) begin
        tokens_accepted++;
        if (!loose && vw_tail[port] - vw_head[port] < QUEUE_SLOTS) begin
          vw_expected[port][vw_tail[port] % QUEUE_SLOTS] = value_write_of(tok_data[port]);
          vw_due[port][vw_tail[port] % QUEUE_SLOTS] = edge_count + 1 + 8;
          vw_tail[port]++;
        end
        port_head[port]++;
      end

      if (vw_valid[port] === 1'b1) begin
        value_writes++;
        if (vw_head[port] == vw_tail[port]) begin
          if (!loose)
            error($sformatf("unexpected value write on port %0d", port));
        end else begin
          if (vw_due[port][vw_head[port] % QUEUE_SLOTS] != edge_count)
            error($sformatf("value write on port %0d at edge %0d, due at %0d", port, edge_count,
                            vw_due[port][vw_head[port] % QUEUE_SLOTS]));
          if (vw_data[port] !== vw_expected[port][vw_head[port] % QUEUE_SLOTS])
            error($sformatf("value write on port %0d carries %h, expected %h", port, vw_data[port],
                            vw_expected[port][vw_head[port] % QUEUE_SLOTS]));
          vw_head[port]++;
        end
      end else if (vw_head[port] != vw_tail[port] && vw_due[port][vw_head[port] % QUEUE_SLOTS] <= edge_count) begin
        if (!loose)
          error($sformatf("value write on port %0d missing at edge %0d", port, edge_count));
        vw_head[port]++;
      end
    end

    if (disp_valid === 1'b1) begin
      int index;
      dispatches++;
      index = -1;
      for (int i = 0; i < PARTITIONS; i++)
        if (partition_of[i] == disp_data[58:50])
          index = i;
      if (index < 0 || disp_data[49:0] !== entry_of[index][49:0] || disp_data[63:60] !== entry_of[index][63:60]) begin
        error($sformatf("dispatch %h does not match a planned partition", disp_data));
      end else begin
        credit_owed[disp_data[63:60]]++;
        if (expected_fires[index][disp_data[59]] > 0)
          expected_fires[index][disp_data[59]]--;
        else if (!loose)
          error($sformatf("unexpected dispatch of partition %0d epoch %0d", partition_of[index], disp_data[59]));
      end
    end else if (disp_valid !== 1'b0 && x_check) begin
      error("disp_valid unknown");
    end
  endtask

  function automatic int fires_outstanding();
    int total;
    total = 0;
    for (int i = 0; i < PARTITIONS; i++)
      total += expected_fires[i][0] + expected_fires[i][1];
    return total;
  endfunction

  task automatic wait_traffic_done(input string phase);
    int waited;
    waited = 0;
    while ((!sources_empty() || fires_outstanding() > 0 || vw_head[0] != vw_tail[0] || vw_head[1] != vw_tail[1] ||
            vw_head[2] != vw_tail[2] || vw_head[3] != vw_tail[3]) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 1000)
      error($sformatf("%s: traffic not done, %0d fires outstanding", phase, fires_outstanding()));
  endtask

  task automatic clear_scoreboards();
    for (int port = 0; port < 4; port++)
      vw_head[port] = vw_tail[port];
    for (int i = 0; i < PARTITIONS; i++) begin
      expected_fires[i][0] = 0;
      expected_fires[i][1] = 0;
    end
  endtask

  // SEQUENCES
  task automatic power_up_and_start();
    axi_write(CTRL, 32'h1, 2'd0);
    wait_state(3'd4);
    for (int index = 0; index < PARTITIONS; index++) begin
      logic [15:0] address;
      address = 16'h4000 + 16'((partition_of[index] / 128) * 16'h1000) + 16'((partition_of[index] % 128) * 8);
      axi_write(address, mask_of[index][31:0], 2'd0);
      axi_write(address + 16'h4, mask_of[index][63:32], 2'd0);
    end
    axi_write(CTRL, 32'h3, 2'd0);
    cycles(8);
  endtask

  task automatic checked_traffic(input string phase, input int rounds);
    int first_dispatch;
    first_dispatch = dispatches;
    for (int round = 0; round < rounds; round++)
      send_round(round[0]);
    wait_traffic_done(phase);
    $display("%s: %0d dispatches, %0d tokens accepted so far", phase, dispatches - first_dispatch, tokens_accepted);
  endtask

  task automatic loss_in_traffic(input real phase);
    logic [31:0] data;
    int rounds;
    loose = 1;
    for (rounds = 0; rounds < 3; rounds++)
      send_round(rounds[0]);
    cycles(6);
    loss_phase = phase;
    loss_request = 1;
    wait (pwr_good === 1'b0);
    wait_state(3'd0);
    drop_sources();
    axi_read(ERROR, data);
    if (data[0] !== 1'b1)
      error($sformatf("ERROR.pwr_lost not set after pwr_good loss at phase %0.2f", phase));
    axi_read(FLUSHED, data);
    $display("loss at phase %0.2f: back in OFF, FLUSHED %0d", phase, data[15:0]);
    axi_write(FLUSHED, 32'h0, 2'd0);
    axi_write(ERROR, 32'h1, 2'd0);

    // Queued dispatches drain before the checked traffic starts.
    cycles(100);
    clear_scoreboards();
    loose = 0;
  endtask

  // After a loss the sequencer is back in OFF with CTRL cleared, ERROR.pwr_lost set and the fires of
  // the top FIFOs counted in FLUSHED.
  task automatic check_loss(input string where, output logic [31:0] flushed);
    logic [31:0] data;
    wait_state(3'd0);
    drop_sources();
    axi_read(CTRL, data);
    if (data[1:0] !== 2'b00)
      error($sformatf("CTRL %h after a loss %s", data, where));
    axi_read(ERROR, data);
    if (data[0] !== 1'b1)
      error($sformatf("ERROR.pwr_lost not set after a loss %s", where));
    axi_read(FLUSHED, flushed);
    axi_write(FLUSHED, 32'h0, 2'd0);
    axi_write(ERROR, 32'h1, 2'd0);
  endtask

  task automatic orderly_power_down();
    axi_write(CTRL, 32'h0, 2'd0);
    wait_state(3'd0);
    wait (!vddx_on);
    cycles(20);
  endtask

  // pwr_good falls the given number of cycles after it rose: in RESET, where the slices are held in
  // reset, or in CLEAR, where they clear their SRAMs.
  task automatic loss_in_power_up(input int delay, input logic [2:0] state, input string where);
    logic [31:0] data;
    logic [31:0] flushed;
    loose = 1;
    axi_write(CTRL, 32'h1, 2'd0);
    wait (pwr_good === 1'b1);
    cycles(delay);
    if (state == 3'd3) begin
      axi_read(STATUS, data);
      if (data[2:0] !== state)
        error($sformatf("sequencer in state %0d before the loss %s", data[2:0], where));
    end
    loss_phase = 0.45;
    loss_request = 1;
    wait (pwr_good === 1'b0);
    check_loss(where, flushed);
    if (flushed !== 0)
      error($sformatf("FLUSHED %0d after a loss %s", flushed, where));
    $display("loss %s: back in OFF, FLUSHED %0d", where, flushed[15:0]);
    cycles(40);
    clear_scoreboards();
    loose = 0;
  endtask

  // Engine 1 at zero credits fills its queue from partition index 0, so the fires behind it hold
  // the orderly power-down in DRAIN.
  task automatic loss_in_drain();
    logic [31:0] data;
    logic [31:0] flushed;
    loose = 1;
    axi_write(16'h0100 + 16'(4 * entry_of[0][63:60]), 32'd0, 2'd0);
    send_sets(0, 28);
    cycles(150);
    axi_write(CTRL, 32'h0, 2'd0);
    axi_read(STATUS, data);
    if (data[2:0] !== 3'd5)
      error($sformatf("sequencer in state %0d with fires held after CTRL.power was cleared", data[2:0]));
    loss_phase = 0.65;
    loss_request = 1;
    wait (pwr_good === 1'b0);
    check_loss("in DRAIN", flushed);
    if (flushed == 0)
      error("no fire flushed after a loss in DRAIN with fires in the FIFOs");
    $display("loss in DRAIN: back in OFF, FLUSHED %0d", flushed[15:0]);

    // Credits back, and the queued fires go out
    credit_owed[entry_of[0][63:60]] += 15;
    cycles(100);
    clear_scoreboards();
    loose = 0;
  endtask

  // MAIN
  real loss_phases [4] = '{0.05, 0.3, 0.55, 0.8};
  int  losses = 4;

  initial begin
    if ($value$plusargs("switch_off_cycles=%d", switch_off_cycles))
      $display("switch-off %0d cycles after pwr_good falls", switch_off_cycles);
    if ($value$plusargs("losses=%d", losses))
      $display("%0d losses", losses);
    for (int port = 0; port < 4; port++)
      tok_data[port] = '0;
    for (int index = 0; index < PARTITIONS; index++) begin
      partition_of[index] = 128 * (index / 2) + (index % 2 ? 70 : 5);
      mask_of[index] = (64'd1 << (partition_of[index] % 7 + 1)) | (64'd1 << (partition_of[index] % 11 + 20));
      entry_of[index] = {4'(index * 5 + 1), 10'd0, 50'h3_0000_0000_0000 + 50'(partition_of[index] * 977)};
    end
    clear_top_memories();

    // Random start state
    // Top flops without a reset are loaded through the two top chains, so that an unknown seen later can only
    // have come from the slices. scan_mode stays high until the resets have acted, because a random clamp
    // register would otherwise let the unpowered slices in. The regulator ignores the pwr_req that it raises.
    scan_mode = 1;
    scan_en = 1;
    repeat (LONGEST_TOP_CHAIN + 2) begin
      @(negedge core_clk);
      scan_in[1:0] = $urandom;
    end
    @(negedge core_clk);
    scan_en = 0;
    scan_in = '0;

    // Resets at their minimum length
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    cycles(8);
    scan_mode = 0;
    cycles(4);
    x_check = 1;

    for (int index = 0; index < PARTITIONS; index++) begin
      axi_write(16'h1000 + 16'(partition_of[index] * 8), entry_of[index][31:0], 2'd0);
      axi_write(16'h1004 + 16'(partition_of[index] * 8), entry_of[index][63:32], 2'd0);
    end
    for (int engine = 0; engine < 16; engine++)
      axi_write(16'h0100 + 16'(engine * 4), 32'd15, 2'd0);

    // Orderly power cycle
    power_up_and_start();
    checked_traffic("first power-up", 3);
    axi_write(CTRL, 32'h0, 2'd0);
    wait_state(3'd0);
    wait (!vddx_on);
    cycles(40);
    power_up_and_start();
    checked_traffic("after orderly power cycle", 3);

    // pwr_good lost in mid-traffic at several phases
    for (int i = 0; i < losses && i < 4; i++) begin
      loss_in_traffic(loss_phases[i]);
      power_up_and_start();
      checked_traffic($sformatf("after loss at phase %0.2f", loss_phases[i]), 3);
    end

    // pwr_good lost in power-up and in an orderly power-down
    orderly_power_down();
    loss_in_power_up(6, 3'd2, "in RESET");
    power_up_and_start();
    checked_traffic("after loss in RESET", 3);
    orderly_power_down();
    loss_in_power_up(60, 3'd3, "in CLEAR");
    power_up_and_start();
    checked_traffic("after loss in CLEAR", 3);
    loss_in_drain();
    power_up_and_start();
    checked_traffic("after loss in DRAIN", 3);

    $display("FIGURE switch_offs %0d", switch_offs);
    $display("FIGURE samples_checked %0d", samples_checked);
    $display("FIGURE samples_vddx_off %0d", samples_off);
    $display("FIGURE unknown_samples %0d", x_samples);
    $display("FIGURE unknown_samples_vddx_off %0d", x_samples_off);
    $display("FIGURE tokens %0d", tokens_accepted);
    $display("FIGURE value_writes %0d", value_writes);
    $display("FIGURE dispatches %0d", dispatches);
    if (x_samples != 0)
      error($sformatf("%0d samples with an unknown top flop or output", x_samples));
    if (errors == 0 && switch_offs >= 7 + losses)
      $display("POWERCYCLE PASS");
    else
      $display("POWERCYCLE FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 40000);
    error("watchdog expired");
    $display("POWERCYCLE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
