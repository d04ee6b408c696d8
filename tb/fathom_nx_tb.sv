module fathom_nx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nx_model_pkg::*;

  parameter int AXI_BOUND = 64;          // cfg_clk cycles from request to response
  parameter int CORE_RESET_CYCLES = 8;   // minimum core_rst_n assertion, core_clk cycles
  parameter int CFG_RESET_CYCLES = 4;    // minimum cfg_rst_n assertion, cfg_clk cycles
  parameter int VALUE_WRITE_EDGE = 8;
  parameter int DISPATCH_FIRST_EDGE = 9;
  parameter int DISPATCH_LAST_EDGE = 14;
  parameter int POWER_UP_CYCLES = 4000;  // timeout for a power-up or power-down
  parameter int RESET_ENTRY_EDGES = 4;   // edges from core_rst_n falling until the top logic is reset

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ERROR = 16'h0008;
  localparam logic [15:0] FLUSHED = 16'h000C;

  localparam byte VW_PENDING = 0;
  localparam byte VW_SEEN = 1;
  localparam byte VW_SUPPRESSED = 2;

  // DUT PORTS

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [3:0]   tok_valid;
  logic [3:0]   tok_ready;
  logic [167:0] tok_data [4];
  logic [3:0]   vw_valid;
  logic [152:0] vw_data [4];
  logic         disp_valid;
  logic [63:0]  disp_data;
  logic [15:0]  credit;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         pwr_req;
  logic         pwr_good;
  logic         scan_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  fathom_nx dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .tok0_valid  (tok_valid[0]),
    .tok0_ready  (tok_ready[0]),
    .tok0_data   (tok_data[0]),
    .tok1_valid  (tok_valid[1]),
    .tok1_ready  (tok_ready[1]),
    .tok1_data   (tok_data[1]),
    .tok2_valid  (tok_valid[2]),
    .tok2_ready  (tok_ready[2]),
    .tok2_data   (tok_data[2]),
    .tok3_valid  (tok_valid[3]),
    .tok3_ready  (tok_ready[3]),
    .tok3_data   (tok_data[3]),
    .vw0_valid   (vw_valid[0]),
    .vw0_data    (vw_data[0]),
    .vw1_valid   (vw_valid[1]),
    .vw1_data    (vw_data[1]),
    .vw2_valid   (vw_valid[2]),
    .vw2_data    (vw_data[2]),
    .vw3_valid   (vw_valid[3]),
    .vw3_data    (vw_data[3]),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .credit      (credit),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .pwr_req     (pwr_req),
    .pwr_good    (pwr_good),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE

  nx_model model;
  string   test_name;
  int      seed;
  realtime period_ns;
  longint  sample;                // sample n is taken at the falling edge before rising edge n
  longint  watchdog_limit;
  int      error_count;
  bit      checks_on;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
  end

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR sample %0d (%0t): %s", sample, $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors not printed");
  endfunction

  // CLOCKS

  initial begin
    core_clk = 0;
    cfg_clk = 0;
    #(1.0);
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // REGULATOR

  int  regulator_rise_cycles = 20;
  int  regulator_fall_cycles = 6;
  bit  loss_pending;
  real loss_phase;
  longint loss_edge = -1;

  initial begin
    pwr_good = 0;
    forever begin
      wait (pwr_req === 1'b1);
      repeat (regulator_rise_cycles) @(posedge core_clk);
      if (pwr_req !== 1'b1)
        continue;
      #(period_ns * 0.3);
      pwr_good = 1;

      wait (pwr_req !== 1'b1 || loss_pending);
      if (loss_pending) begin
        @(posedge core_clk);
        loss_edge = sample + 1;
        #(period_ns * loss_phase);
        pwr_good = 0;
        loss_pending = 0;
        wait (pwr_req !== 1'b1);
      end else begin
        repeat (regulator_fall_cycles) @(posedge core_clk);
        #(period_ns * 0.7);
        pwr_good = 0;
      end
      @(posedge core_clk);
    end
  end

  // pwr_req may rise only after pwr_good was seen low since it last fell.
  longint good_low_since_fall = 0;
  logic   pwr_req_last = 0;

  // TOKEN SOURCES

  logic [167:0] port_queue [4][$];
  bit   [3:0]   port_enable = 4'hF;
  bit   [3:0]   accepted_last;
  longint       port_accepts [4];
  bit           run_allowed;

  // VALUE-WRITE SCOREBOARD

  typedef struct {
    longint       accept_sample;
    longint       due_sample;
    logic [152:0] data;
    int           token_id;
  } value_write_t;

  value_write_t value_writes [4][$];
  byte          vw_state [int];
  longint       vw_optional_from = FOREVER;
  longint       vw_forbidden_from = FOREVER;
  bit   [3:0]   vw_gap;
  int           next_token_id;
  longint       value_write_count;
  value_write_t vw_missed [4][$];

  // Latencies seen at the pins, in edges after acceptance
  longint  vw_latency_min = FOREVER;
  longint  vw_latency_max = -1;
  longint  vw_latency_samples;
  longint  dispatch_latency_min = FOREVER;
  longint  dispatch_latency_max = -1;
  longint  dispatch_latency_samples;
  longint  uncontended_by_port [4];
  bit [15:0] uncontended_engines;
  bit [1:0]  uncontended_epochs;
  bit [1:0]  uncontended_tables;

  // DISPATCH SCOREBOARD

  typedef struct {
    int     partition;
    bit     epoch;
    longint accept_sample;
    int     token_id;
    bit     contended;
    bit     optional;
    longint dead_from;
    bit     race;
    bit     from_mask;     // fired by the re-evaluation after a mask write
  } fire_t;

  fire_t   fires [$];
  bit [15:0] logged_engines;
  int      dispatch_log [16][$];  // 2 * partition + epoch, in dispatch order
  int      expected_order [2][$];
  bit      fires_optional;
  longint  dispatch_count;
  longint  engine_dispatches [16];
  longint  last_dispatch_sample [16];
  longint  previous_dispatch_sample [16];
  longint  dispatches_after_event;
  longint  last_token_latency;
  longint  last_accept_sample [4];
  longint  previous_accept_sample [4];

  // Fires of the re-evaluation after a mask write, taken by the model when the pins take the high
  // half, and their dispatches as seen
  typedef struct {
    int     partition;
    bit     epoch;
    longint sample;
  } mask_dispatch_t;

  int          mask_write_partition = -1;
  logic [15:0] mask_write_address;
  logic [63:0] mask_write_value;
  mask_dispatch_t mask_dispatches [$];

  // ENGINES AND CREDITS

  int      usable [16];
  longint  credit_due [16][$];
  bit [15:0] engine_hold;
  int      grant_pending [16];
  int      credit_delay_min = 2;
  int      credit_delay_max = 6;
  bit [15:0] credit_history [4];

  // ERROR.QUEUE_FULL

  bit [15:0] queue_held_full;        // read at 16 entries with no credit since
  bit        queue_clear_open;
  longint    queue_may_fill_sample = -1;
  int        queue_full_judged;
  int        queue_full_free;

  // AXI STATE

  bit      axi_busy;
  bit      axi_abort;
  bit      axi_random_ready;
  longint  axi_last_end;
  longint  axi_start_sample;
  longint  axi_end_sample;
  longint  axi_accesses;
  event    axi_started;
  bit      axi_start_now;          // the next access starts at the coming cfg_clk edge if it can

  // RESET OBSERVATION

  longint  core_reset_edge = -1;
  longint  core_release_sample = -1;
  longint  cfg_reset_edge = -1;
  longint  cfg_release_sample = -1;

  // Race resolution for a mask write against a token to the same partition.
  int      race_partition = -1;
  longint  race_accept_sample;
  int      race_token_id;
  logic [167:0] race_token;
  bit      race_seen;
  longint  race_dispatch_sample;

  // Steady-state window of the throughput runs.
  longint  window_start = FOREVER;
  longint  window_end = FOREVER;
  longint  window_tokens;
  longint  window_dispatches;

  // PER-SAMPLE MONITOR AND DRIVERS

  always @(negedge core_clk) begin
    sample++;
    if (sample > watchdog_limit && watchdog_limit != 0) begin
      report_error($sformatf("watchdog expired in test %s", test_name));
      finish_run();
    end

    if (checks_on) begin
      check_resets();
      check_value_writes();
      credit_history[sample % 4] = '0;
      return_credits_to_counters();
      check_dispatch();
      track_queue_full();
      check_power();
    end

    drive_credits();
    drive_tokens();
    accept_tokens();
  end

  function automatic void check_resets();
    if (core_rst_n === 1'b0 && core_reset_edge >= 0 && sample > core_reset_edge + RESET_ENTRY_EDGES) begin
      assert (tok_ready == 4'h0)
        else report_error("tok_ready high while the core domain is in reset");
      assert (pwr_req === 1'b0)
        else report_error("pwr_req high while the core domain is in reset");
    end
    if (core_release_sample >= 0 && sample < core_release_sample + 2) begin
      assert (tok_ready == 4'h0)
        else report_error("tok_ready high straight after the core reset");
    end
  endfunction

  function automatic void check_power();
    if (pwr_req === 1'b0 && pwr_req_last === 1'b1)
      good_low_since_fall = FOREVER;
    if (pwr_req === 1'b0 && pwr_good === 1'b0 && good_low_since_fall == FOREVER)
      good_low_since_fall = sample;
    if (pwr_req === 1'b1 && pwr_req_last === 1'b0) begin
      assert (good_low_since_fall != FOREVER && sample >= good_low_since_fall + 2)
        else report_error("pwr_req rose before pwr_good was seen low after the last power-down");
    end
    pwr_req_last = pwr_req;

    // Clamps closed from the third edge after pwr_good falls.
    if (loss_edge >= 0 && sample >= loss_edge + 3 && pwr_good === 1'b0) begin
      assert (tok_ready == 4'h0)
        else report_error($sformatf("tok_ready %b with pwr_good low since edge %0d", tok_ready, loss_edge));
    end
    if (pwr_good === 1'b0 && loss_edge < 0 && pwr_req === 1'b0) begin
      assert (tok_ready == 4'h0)
        else report_error("tok_ready high with the slices off");
    end
  endfunction

  function automatic void record_vw_latency(input longint latency);
    vw_latency_samples++;
    if (latency < vw_latency_min)
      vw_latency_min = latency;
    if (latency > vw_latency_max)
      vw_latency_max = latency;
  endfunction

  function automatic void check_value_writes();
    for (int port = 0; port < 4; port++) begin
      bit due;
      value_write_t expected;
      value_write_t missed;
      due = 0;
      while (value_writes[port].size() > 0 && value_writes[port][0].due_sample < sample)
        void'(value_writes[port].pop_front());
      if (value_writes[port].size() > 0 && value_writes[port][0].due_sample == sample) begin
        expected = value_writes[port].pop_front();
        due = 1;
      end

      if (due) begin
        if (vw_valid[port] === 1'b1) begin
          value_write_count++;
          vw_state[expected.token_id] = VW_SEEN;
          record_vw_latency((sample - 1) - expected.accept_sample);
          assert (vw_data[port] === expected.data)
            else report_error($sformatf("vw%0d data %h, expected %h", port, vw_data[port], expected.data));
          assert (sample < vw_forbidden_from)
            else report_error($sformatf("vw%0d passed a closed clamp", port));
          assert (!vw_gap[port])
            else report_error($sformatf("vw%0d resumed after a suppressed value write", port));
        end else begin
          vw_state[expected.token_id] = VW_SUPPRESSED;
          if (sample >= vw_optional_from)
            vw_gap[port] = 1;
          else begin
            report_error($sformatf("vw%0d missing for token %0d at edge %0d", port, expected.token_id, sample - 1));
            vw_missed[port].push_back(expected);
          end
        end
      end else if (vw_valid[port] === 1'b1) begin
        report_error($sformatf("vw%0d valid with no token accepted 8 edges before", port));

        // Late writes are taken as the oldest missed one, early writes as the next one due.
        if (vw_missed[port].size() > 0) begin
          missed = vw_missed[port].pop_front();
          record_vw_latency((sample - 1) - missed.accept_sample);
        end else if (value_writes[port].size() > 0) begin
          record_vw_latency((sample - 1) - value_writes[port][0].accept_sample);
        end
      end
    end
  endfunction

  function automatic void return_credits_to_counters();
    bit [15:0] returned;
    returned = credit_history[(sample - 2) % 4];
    for (int engine = 0; engine < 16; engine++)
      if (returned[engine] && usable[engine] < 15)
        usable[engine]++;
  endfunction

  function automatic void check_dispatch();
    int engine;
    int partition;
    bit epoch;
    int match;
    fire_t fire;
    longint latency;

    if (disp_valid !== 1'b1)
      return;
    dispatch_count++;
    if (sample >= window_start && sample < window_end)
      window_dispatches++;
    engine = int'(disp_data[63:60]);
    partition = int'(disp_data[58:50]);
    epoch = disp_data[59];
    engine_dispatches[engine]++;
    if (logged_engines[engine])
      dispatch_log[engine].push_back(2 * partition + int'(epoch));
    previous_dispatch_sample[engine] = last_dispatch_sample[engine];
    last_dispatch_sample[engine] = sample;
    dispatches_after_event++;

    assert (usable[engine] > 0)
      else report_error($sformatf("dispatch to engine %0d without a credit", engine));
    if (usable[engine] > 0)
      usable[engine]--;
    credit_due[engine].push_back(sample + credit_delay_min + $urandom_range(credit_delay_max - credit_delay_min));

    match = -1;
    foreach (fires[i]) begin
      if (fires[i].partition == partition && fires[i].epoch == epoch) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      report_error($sformatf("dispatch of partition %0d epoch %0d engine %0d that has no fire waiting",
                             partition, epoch, engine));
      return;
    end

    fire = fires[match];
    fires.delete(match);
    latency = (sample - 1) - fire.accept_sample;
    if (fire.race) begin
      race_dispatch_sample = sample;
    end else if (fire.from_mask) begin
      mask_dispatches.push_back('{partition, epoch, sample});
    end else begin
      last_token_latency = latency;
      assert (latency >= DISPATCH_FIRST_EDGE)
        else report_error($sformatf("partition %0d dispatched at edge %0d after its token", partition, latency));
      assert (fire.contended || latency <= DISPATCH_LAST_EDGE)
        else report_error($sformatf("partition %0d dispatched at edge %0d without contention", partition, latency));
    end
    if (!fire.contended) begin
      dispatch_latency_samples++;
      uncontended_by_port[partition / 128]++;
      uncontended_engines[engine] = 1;
      uncontended_epochs[epoch] = 1;
      uncontended_tables[partition / 256] = 1;
      if (latency < dispatch_latency_min)
        dispatch_latency_min = latency;
      if (latency > dispatch_latency_max)
        dispatch_latency_max = latency;
    end
    assert (sample < fire.dead_from)
      else report_error($sformatf("partition %0d dispatched after its fire was reset", partition));
    if (!fire.race && !fire.from_mask) begin
      assert (vw_state.exists(fire.token_id) && vw_state[fire.token_id] == VW_SEEN)
        else report_error($sformatf("partition %0d dispatched although its last value write was not seen", partition));
    end
    assert (model.table_matches(partition, disp_data, fire.accept_sample, sample))
      else report_error($sformatf("partition %0d dispatched with %h, table holds %h", partition, disp_data,
                                  model.current_table(partition)));
  endfunction

  function automatic bit queue_may_be_full();
    if (fires.size() < 16)
      return 0;
    model.bound_start();
    foreach (fires[i])
      if (fires[i].dead_from > sample)
        model.bound_add(fires[i].partition, fires[i].accept_sample);
    return model.bound_full();
  endfunction

  // The bound is only needed while the flag may still be clear or a clearing write is open, and it
  // costs a pass over every fire.
  function automatic void track_queue_full();
    if (|queue_held_full)
      model.queue_full_seen();
    if ((!model.queue_full_possible || queue_clear_open) && queue_may_be_full()) begin
      model.queue_full_may();
      queue_may_fill_sample = sample;
    end
  endfunction

  function automatic void drive_credits();
    bit [15:0] pulses;
    pulses = '0;
    for (int engine = 0; engine < 16; engine++) begin
      if (grant_pending[engine] > 0) begin
        grant_pending[engine]--;
        pulses[engine] = 1;
      end else if (!engine_hold[engine] && credit_due[engine].size() > 0 && credit_due[engine][0] <= sample) begin
        void'(credit_due[engine].pop_front());
        pulses[engine] = 1;
      end
    end
    credit = pulses;
    credit_history[sample % 4] = pulses;
    queue_held_full &= ~pulses;
  endfunction

  function automatic void drive_tokens();
    for (int port = 0; port < 4; port++) begin
      if (accepted_last[port]) begin
        void'(port_queue[port].pop_front());
        tok_valid[port] = 0;
      end
      if (tok_valid[port] !== 1'b1) begin
        if (port_enable[port] && port_queue[port].size() > 0) begin
          tok_valid[port] = 1;
          tok_data[port] = port_queue[port][0];
        end else begin
          tok_valid[port] = 0;
          tok_data[port] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  endfunction

  function automatic void accept_tokens();
    for (int port = 0; port < 4; port++) begin
      accepted_last[port] = (tok_valid[port] === 1'b1 && tok_ready[port] === 1'b1);
      if (accepted_last[port])
        accept_token(port, tok_data[port]);
    end
  endfunction

  function automatic void accept_token(input int port, input logic [167:0] token);
    token_kind_t kind;
    bit fired;
    int token_id;
    int partition;
    fire_t fire;

    token_id = next_token_id++;
    port_accepts[port]++;
    previous_accept_sample[port] = last_accept_sample[port];
    last_accept_sample[port] = sample;
    if (sample >= window_start && sample < window_end)
      window_tokens++;
    assert (run_allowed)
      else report_error($sformatf("token accepted on port %0d before CTRL.start or with the slices off", port));

    partition = int'(token[159:151]);
    if (race_partition == partition && model.classify(port, token) == TOKEN_GOOD) begin
      race_seen = 1;
      race_accept_sample = sample;
      race_token_id = token_id;
      race_token = token;
      kind = TOKEN_GOOD;
      fired = 0;
    end else begin
      kind = model.accept(port, token, fired);
    end

    if (kind == TOKEN_GOOD) begin
      value_writes[port].push_back('{sample, sample + VALUE_WRITE_EDGE + 1, nx_format::value_write(token), token_id});
      vw_state[token_id] = VW_PENDING;
    end

    if (fired) begin
      int engine;
      fire.partition = partition;
      fire.epoch = token[144];
      fire.accept_sample = sample;
      fire.token_id = token_id;
      fire.optional = fires_optional;
      fire.dead_from = FOREVER;
      fire.race = 0;
      fire.from_mask = 0;
      engine = model.table_known(partition) ? int'(model.current_table(partition)[63:60]) : 0;
      fire.contended = fires.size() > 0 || axi_busy || sample < axi_last_end + 4 ||
                       !model.table_known(partition) || usable[engine] == 0 || engine_hold[engine];
      foreach (fires[i])
        if (fires[i].accept_sample >= sample - DISPATCH_LAST_EDGE)
          fires[i].contended = 1;
      fires.push_back(fire);
    end
  endfunction

  // AXI PROTOCOL

  // Returns just before a cfg_clk rising edge, after inputs have settled.
  task automatic cfg_tick();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
    #(period_ns / 8.0);
  endtask

  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [1:0] response, output logic [31:0] read_data, output bit completed);
    int cycles;
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit responded;
    int ready_delay;

    wait (!axi_busy);
    axi_busy = 1;
    axi_accesses++;
    completed = 0;
    responded = 0;
    response = 'x;
    read_data = 'x;
    address_done = 0;
    data_done = 0;
    ready_delay = axi_random_ready ? $urandom_range(2) : 0;

    if (!(axi_start_now && core_clk === 1'b0 && cfg_clk === 1'b0))
      cfg_tick();
    axi_start_now = 0;
    axi_start_sample = sample;
    foreach (fires[i])
      fires[i].contended = 1;
    if (write) begin
      axi_awaddr = address;
      axi_awvalid = 1;
      axi_wdata = write_data;
      axi_wvalid = 1;
      axi_bready = (ready_delay == 0);
    end else begin
      axi_araddr = address;
      axi_arvalid = 1;
      axi_rready = (ready_delay == 0);
    end
    -> axi_started;

    cycles = 0;
    forever begin
      #(period_ns / 16.0);
      if (axi_abort)
        break;

      cycles++;
      address_now = 0;
      data_now = 0;
      if (write) begin
        if (axi_bvalid === 1'b1) begin
          assert (address_done && data_done)
            else report_error($sformatf("BVALID for %h before its AW and W were taken", address));
          if (axi_bready) begin
            response = axi_bresp;
            responded = 1;
          end
        end
        address_now = axi_awvalid && axi_awready === 1'b1;
        data_now = axi_wvalid && axi_wready === 1'b1;
      end else begin
        if (axi_rvalid === 1'b1) begin
          assert (address_done)
            else report_error($sformatf("RVALID for %h before its AR was taken", address));
          if (axi_rready) begin
            response = axi_rresp;
            read_data = axi_rdata;
            responded = 1;
          end
        end
        address_now = axi_arvalid && axi_arready === 1'b1;
      end
      if (responded) begin
        completed = 1;
        break;
      end
      if (cycles > AXI_BOUND) begin
        report_error($sformatf("AXI %s of %h not answered within %0d cfg_clk cycles",
                               write ? "write" : "read", address, AXI_BOUND));
        break;
      end

      cfg_tick();
      if (address_now) begin
        address_done = 1;
        axi_awvalid = 0;
        axi_arvalid = 0;
      end
      if (data_now) begin
        data_done = 1;
        axi_wvalid = 0;
      end
      if (cycles >= ready_delay) begin
        axi_bready = write;
        axi_rready = !write;
      end
    end

    cfg_tick();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_end_sample = sample;
    axi_last_end = sample;
    axi_busy = 0;
  endtask

  // AXI REQUEST SERVER

  // Every access goes through one process, so the transfer code exists once.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_issued;
  int           axi_completed;
  logic [1:0]   axi_result_response [int];
  logic [31:0]  axi_result_data [int];
  bit           axi_result_done [int];

  // ERROR.QUEUE_FULL AROUND EACH ACCESS

  function automatic bit engine_stopped(input int engine);
    return usable[engine] == 0 && grant_pending[engine] == 0 && (engine_hold[engine] || credit_due[engine].size() == 0) &&
           !credit_history[sample % 4][engine] && !credit_history[(sample - 1) % 4][engine];
  endfunction

  function automatic void queue_access_start(input axi_request_t request);
    int engine;
    if (request.write && request.address == ERROR && request.data[1])
      queue_clear_open = 1;
    if (request.write && request.address >= 16'h0100 && request.address < 16'h0140 && request.data[3:0] != 0) begin
      engine = int'(request.address[5:2]);
      queue_held_full[engine] = 0;
    end
  endfunction

  // A read of ERROR is judged where the flag was known to be set when the read started, or known
  // to be clear when it ended.
  function automatic void queue_access_end(input axi_request_t request, input logic [1:0] response,
                                           input logic [31:0] data, input bit done, input int set_before);
    int engine;
    int expected;
    bit may_have_filled;
    if (request.write && request.address == ERROR && request.data[1]) begin
      queue_clear_open = 0;
      may_have_filled = queue_may_fill_sample >= axi_start_sample - 1;
      if (!done)
        may_have_filled |= model.queue_full_possible;
      model.clear_queue_full(|queue_held_full, may_have_filled);
    end
    if (!request.write && done && response === OKAY && request.address == ERROR) begin
      expected = (set_before == 1) ? 1 : model.queue_full_expected();
      if (expected < 0)
        queue_full_free++;
      else begin
        queue_full_judged++;
        assert (data[1] === expected[0])
          else report_error($sformatf("ERROR.queue_full reads %b, the model expects %0d", data[1], expected));
      end
    end
    if (!request.write && done && response === OKAY && request.address >= 16'h0200 && request.address < 16'h0240 &&
        data == 16) begin
      engine = int'(request.address[5:2]);
      model.queue_full_seen();
      if (engine_stopped(engine))
        queue_held_full[engine] = 1;
    end
  endfunction

  initial begin
    axi_request_t request;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    int set_before;
    forever begin
      wait (axi_requests.size() > 0);
      request = axi_requests.pop_front();
      set_before = model.queue_full_expected();
      queue_access_start(request);
      axi_transfer(request.write, request.address, request.data, response, data, done);
      queue_access_end(request, response, data, done, set_before);
      axi_result_response[axi_completed + 1] = response;
      axi_result_data[axi_completed + 1] = data;
      axi_result_done[axi_completed + 1] = done;
      axi_completed++;
    end
  end

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [1:0] response, output logic [31:0] read_data, output bit completed);
    int ticket;
    ticket = ++axi_issued;
    axi_requests.push_back('{write, address, write_data});
    wait (axi_completed >= ticket);
    response = axi_result_response[ticket];
    read_data = axi_result_data[ticket];
    completed = axi_result_done[ticket];
    axi_result_response.delete(ticket);
    axi_result_data.delete(ticket);
    axi_result_done.delete(ticket);
  endtask

  // Response channels stay quiet and stable outside an access.
  logic       bvalid_last;
  logic       rvalid_last;
  logic [1:0] bresp_last;
  logic [1:0] rresp_last;
  logic [31:0] rdata_last;
  bit         bready_last;
  bit         rready_last;

  always @(negedge core_clk) begin
    if (checks_on && cfg_clk === 1'b0) begin
      #(period_ns / 16.0);
      if (cfg_rst_n !== 1'b1 || sample < cfg_release_sample + 6 || sample < core_release_sample + 6) begin
        bvalid_last = 0;
        rvalid_last = 0;
      end
      if (bvalid_last === 1'b1 && !bready_last) begin
        assert (axi_bvalid === 1'b1 && axi_bresp === bresp_last)
          else report_error("BVALID or BRESP changed before BREADY");
      end
      if (rvalid_last === 1'b1 && !rready_last) begin
        assert (axi_rvalid === 1'b1 && axi_rresp === rresp_last && axi_rdata === rdata_last)
          else report_error("RVALID, RRESP or RDATA changed before RREADY");
      end
      if (!axi_busy && cfg_rst_n === 1'b1 && (cfg_release_sample < 0 || sample > cfg_release_sample + 8)) begin
        assert (axi_bvalid !== 1'b1 && axi_rvalid !== 1'b1)
          else report_error("AXI response with no access outstanding");
      end
      if ((cfg_rst_n === 1'b0 && cfg_reset_edge >= 0 && sample >= cfg_reset_edge + 6) ||
          (core_rst_n === 1'b0 && core_reset_edge >= 0 && sample >= core_reset_edge + 6)) begin
        assert (axi_awready !== 1'b1 && axi_wready !== 1'b1 && axi_arready !== 1'b1)
          else report_error("AXI ready high while a reset is active");
      end
      bvalid_last = axi_bvalid;
      rvalid_last = axi_rvalid;
      bresp_last = axi_bresp;
      rresp_last = axi_rresp;
      rdata_last = axi_rdata;
      bready_last = axi_bready;
      rready_last = axi_rready;
    end
  end

  // Handshakes as the pins show them, sampled just before each cfg_clk edge
  longint     axi_taken_sample = -1;
  longint     axi_answer_sample = -1;
  longint     axi_valid_sample = -1;
  logic [1:0] axi_answer_response;
  logic [31:0] axi_answer_data;

  always @(negedge core_clk) begin
    if (cfg_clk === 1'b0) begin
      #(period_ns * 3.0 / 16.0);
      if ((axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1) ||
          (axi_arvalid && axi_arready === 1'b1))
        axi_taken_sample = sample;
      if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1 && mask_write_partition >= 0 &&
          axi_awaddr == mask_write_address)
        mask_write_taken();
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
        axi_valid_sample = sample;
      if ((axi_bvalid === 1'b1 && axi_bready) || (axi_rvalid === 1'b1 && axi_rready)) begin
        axi_answer_sample = sample;
        axi_answer_response = axi_bvalid === 1'b1 ? axi_bresp : axi_rresp;
        axi_answer_data = axi_rdata;
      end
    end
  end

  // AXI TASKS

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    bit completed;
    axi_access(1, address, data, response, unused, completed);
    if (completed) begin
      assert (response === expected)
        else report_error($sformatf("write %h response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    axi_access(0, address, 0, response, data, completed);
    if (completed) begin
      assert (response === expected)
        else report_error($sformatf("read %h response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic axi_read_check(input logic [15:0] address, input logic [31:0] expected_data,
                                input logic [1:0] expected);
    logic [31:0] data;
    axi_read(address, data, expected);
    if (expected == OKAY) begin
      assert (data === expected_data)
        else report_error($sformatf("read %h returned %h, expected %h", address, data, expected_data));
    end
  endtask

  // Bit 1 is judged against the model by the request server
  task automatic check_error(input bit pwr_lost);
    logic [31:0] data;
    axi_read(ERROR, data, OKAY);
    assert (data[0] === pwr_lost && data[31:2] === '0)
      else report_error($sformatf("ERROR reads %h, pwr_lost expected %0d", data, pwr_lost));
  endtask

  // For a case that needs the flag known, not merely allowed
  task automatic expect_queue_full(input int expected, input bit pwr_lost);
    assert (model.queue_full_expected() == expected)
      else report_error($sformatf("model holds ERROR.queue_full at %0d where the case expects %0d",
                                  model.queue_full_expected(), expected));
    check_error(pwr_lost);
  endtask

  function automatic logic [15:0] slice_address(input int slice, input int word);
    return 16'h4000 + 16'(slice * 16'h1000) + 16'(word * 8);
  endfunction

  task automatic write_table(input int partition, input logic [63:0] value);
    longint start_sample;
    axi_write(16'h1000 + 16'(partition * 8), value[31:0], OKAY);
    axi_write(16'h1004 + 16'(partition * 8), value[63:32], OKAY);
    start_sample = axi_start_sample;
    model.write_table(partition, value, start_sample, axi_end_sample);
  endtask

  task automatic check_table(input int partition);
    logic [63:0] value;
    value = model.current_table(partition);
    axi_read_check(16'h1000 + 16'(partition * 8), value[31:0], OKAY);
    axi_read_check(16'h1004 + 16'(partition * 8), value[63:32], OKAY);
  endtask

  task automatic write_slice(input int slice, input int word, input logic [63:0] value, input logic [1:0] expected);
    axi_write(slice_address(slice, word), value[31:0], expected);
    axi_write(slice_address(slice, word) + 16'h4, value[63:32], expected);
  endtask

  // The model re-evaluates the partition when the pins take the high half. The bench times these
  // fires in the mask cases, so the latency checks for tokens leave them alone.
  function automatic void mask_write_taken();
    bit [1:0] fired;
    int partition;
    fire_t fire;
    partition = mask_write_partition;
    mask_write_partition = -1;
    model.write_mask(partition, mask_write_value, fired);
    for (int epoch = 0; epoch < 2; epoch++) begin
      if (!fired[epoch])
        continue;
      fire.partition = partition;
      fire.epoch = epoch[0];
      fire.accept_sample = sample;
      fire.token_id = -1;
      fire.contended = 1;
      fire.optional = fires_optional;
      fire.dead_from = FOREVER;
      fire.race = 0;
      fire.from_mask = 1;
      fires.push_back(fire);
    end
  endfunction

  task automatic write_mask(input int partition, input logic [63:0] value);
    axi_write(slice_address(partition / 128, partition % 128), value[31:0], OKAY);
    mask_write_address = slice_address(partition / 128, partition % 128) + 16'h4;
    mask_write_value = value;
    mask_write_partition = partition;
    axi_write(mask_write_address, value[63:32], OKAY);
    if (mask_write_partition >= 0) begin
      mask_write_partition = -1;
      model.mask[partition] = value;
    end
  endtask

  task automatic read_slice(input int slice, input int word, output logic [63:0] value, input logic [1:0] expected);
    axi_read(slice_address(slice, word), value[31:0], expected);
    axi_read(slice_address(slice, word) + 16'h4, value[63:32], expected);
  endtask

  task automatic check_counters(input int slice);
    logic [31:0] data;
    for (int address = 8'h80; address <= 8'h84; address++) begin
      axi_read(slice_address(slice, address), data, OKAY);
      assert (data === model.counter_word(slice, address)[31:0])
        else report_error($sformatf("slice %0d counter %h reads %0d, expected %0d", slice, address, data,
                                    model.counter_word(slice, address)));
    end
  endtask

  task automatic set_credits(input int engine, input int value);
    wait (!axi_busy);
    usable[engine] = value;
    credit_due[engine].delete();
    grant_pending[engine] = 0;
    axi_write(16'h0100 + 16'(engine * 4), 32'(value), OKAY);
  endtask

  function automatic void grant(input int engine, input int count);
    grant_pending[engine] += count;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // STIMULUS PLAN

  logic [63:0] plan_mask [512];
  logic [63:0] plan_entry [512];
  int          planned [$];

  function automatic logic [63:0] random_entry(input int engine);
    logic [63:0] entry;
    entry = '0;
    entry[49:0] = {$urandom, $urandom};
    entry[63:60] = engine[3:0];
    return entry;
  endfunction

  function automatic void plan_partitions(input int per_slice, input int mask_bits);
    planned.delete();
    for (int slice = 0; slice < 4; slice++) begin
      for (int local_index = 0; local_index < per_slice; local_index++) begin
        int partition;
        partition = 128 * slice + local_index;
        plan_mask[partition] = nx_format::random_mask(mask_bits);
        plan_entry[partition] = random_entry((local_index + 4 * slice) % 16);
        planned.push_back(partition);
      end
    end
  endfunction

  task automatic load_tables();
    foreach (planned[i])
      write_table(planned[i], plan_entry[planned[i]]);
  endtask

  task automatic load_masks();
    foreach (planned[i])
      write_mask(planned[i], plan_mask[planned[i]]);
  endtask

  function automatic logic [167:0] token_for(input int partition, input bit epoch, input int slot);
    return nx_format::make_token({$urandom, $urandom, $urandom, $urandom}, 16'($urandom), epoch, 6'(slot), 9'(partition));
  endfunction

  // Tokens for every slot of the partition's mask, in random order.
  function automatic void send_set(input int partition, input bit epoch);
    int slots [$];
    for (int index = 0; index < $countones(plan_mask[partition]); index++)
      slots.push_back(nx_format::mask_slot(plan_mask[partition], index));
    slots.shuffle();
    foreach (slots[i])
      port_queue[partition / 128].push_back(token_for(partition, epoch, slots[i]));
  endfunction

  function automatic void send_rounds(input int port, input int rounds, input int per_slice);
    for (int round = 0; round < rounds; round++)
      for (int local_index = 0; local_index < per_slice; local_index++)
        send_set(128 * port + local_index, round[0]);
  endfunction

  task automatic wait_ports_empty(input int limit);
    int cycles;
    cycles = 0;
    while ((port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size()) > 0) begin
      wait_cycles(1);
      cycles++;
      if (cycles > limit) begin
        report_error($sformatf("token sources not drained after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic int outstanding_fires(input bit mandatory_only);
    int count;
    count = 0;
    foreach (fires[i])
      if (!mandatory_only || !fires[i].optional)
        count++;
    return count;
  endfunction

  task automatic wait_fires_done(input int limit);
    int cycles;
    cycles = 0;
    while (outstanding_fires(1) > 0 && cycles < limit) begin
      wait_cycles(1);
      cycles++;
    end
    if (outstanding_fires(1) > 0)
      report_error($sformatf("%0d fires never dispatched (first partition %0d)", outstanding_fires(1),
                             fires[0].partition));
  endtask

  // Drop fires that a reset, loss or forced power-down may have taken away.
  function automatic void drop_optional_fires();
    fire_t kept [$];
    foreach (fires[i])
      if (!fires[i].optional)
        kept.push_back(fires[i]);
    fires = kept;
  endfunction

  task automatic drain(input int limit);
    wait_ports_empty(limit);
    wait_cycles(40);
    engine_hold = '0;
    wait_fires_done(limit);
    wait_cycles(20);
  endtask

  task automatic check_queues_empty();
    for (int engine = 0; engine < 16; engine++)
      axi_read_check(16'h0200 + 16'(engine * 4), 0, OKAY);
  endtask

  // POWER SEQUENCE

  task automatic wait_status(input int bit_index, input bit value, input int limit);
    logic [31:0] status;
    int start;
    start = sample;
    forever begin
      axi_read(STATUS, status, OKAY);
      if (status[bit_index] === value)
        return;
      if (sample - start > limit) begin
        report_error($sformatf("STATUS bit %0d not %0d after %0d cycles", bit_index, value, limit));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic power_up();
    for (int slice = 0; slice < 4; slice++)
      model.clear_slice(slice);
    vw_optional_from = FOREVER;
    vw_forbidden_from = FOREVER;
    vw_gap = '0;
    loss_edge = -1;
    fires_optional = 0;
    axi_write(CTRL, 32'h1, OKAY);
    wait_status(4, 1, POWER_UP_CYCLES);
  endtask

  task automatic start_run();
    run_allowed = 1;
    axi_write(CTRL, 32'h3, OKAY);
  endtask

  task automatic power_down();
    int cycles;
    axi_write(CTRL, 32'h0, OKAY);
    cycles = 0;
    while (pwr_req !== 1'b0 && cycles < POWER_UP_CYCLES) begin
      wait_cycles(1);
      cycles++;
    end
    assert (pwr_req === 1'b0)
      else report_error("pwr_req still high after an orderly power-down");
    run_allowed = 0;
  endtask

  task automatic apply_core_reset(input int cycles);
    @(negedge core_clk);
    #(period_ns / 8.0);
    hold_core_reset(cycles);
  endtask

  task automatic hold_core_reset(input int cycles);
    core_rst_n = 0;
    core_reset_edge = sample;
    core_reset_event();

    // Transfers and credits stay in use until the synchronized reset reaches the logic.
    fork
      begin
        repeat (RESET_ENTRY_EDGES + 1) @(posedge core_clk);
        run_allowed = 0;
        for (int engine = 0; engine < 16; engine++)
          usable[engine] = 0;
        queue_held_full = '0;
        model.reset_queue_full();
      end
    join_none
    #(period_ns * cycles);
    core_rst_n = 1;
    core_release_sample = sample + 1;
  endtask

  task automatic apply_cfg_reset(input int cycles);
    @(negedge core_clk);
    #(period_ns / 8.0);
    hold_cfg_reset(cycles);
  endtask

  task automatic hold_cfg_reset(input int cycles);
    cfg_rst_n = 0;
    cfg_reset_edge = sample;
    axi_abort = axi_busy;
    #(2.0 * period_ns * cycles);
    cfg_rst_n = 1;
    cfg_release_sample = sample + 1;
    wait (!axi_busy);
    axi_abort = 0;
  endtask

  // A core reset takes every fire and value write still in flight.
  function automatic void core_reset_event();
    vw_optional_from = core_reset_edge + 1;
    vw_forbidden_from = core_reset_edge + 5;
    foreach (fires[i]) begin
      fires[i].optional = 1;
      fires[i].dead_from = core_reset_edge + RESET_ENTRY_EDGES + 1;
    end
    fires_optional = 1;
    for (int engine = 0; engine < 16; engine++) begin
      credit_due[engine].delete();
      grant_pending[engine] = 0;
    end
  endfunction

  task automatic bring_up(input int reset_cycles, input int per_slice, input int mask_bits, input int credits);
    core_rst_n = 0;
    cfg_rst_n = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 0;
    axi_araddr = 0;
    axi_wdata = 0;
    tok_valid = '0;
    credit = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    @(negedge core_clk);
    core_reset_edge = sample;
    cfg_reset_edge = sample;
    #(2.0 * period_ns * reset_cycles);
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_release_sample = sample + 1;
    cfg_release_sample = sample + 1;
    checks_on = 1;
    wait_cycles(4);

    plan_partitions(per_slice, mask_bits);
    load_tables();
    for (int engine = 0; engine < 16; engine++)
      set_credits(engine, credits);
    power_up();
    load_masks();
    start_run();
  endtask

  // FINISH

  task automatic finish_run();
    $display("tokens accepted %0d %0d %0d %0d, value writes %0d, dispatches %0d, AXI accesses %0d",
             port_accepts[0], port_accepts[1], port_accepts[2], port_accepts[3], value_write_count,
             dispatch_count, axi_accesses);
    $display("queue_full bit of ERROR reads: %0d judged, %0d where either value is allowed", queue_full_judged,
             queue_full_free);
    $display("FIGURE cycles %0d", sample);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic end_checks();
    drain(6000);
    drop_optional_fires();
    foreach (fires[i])
      report_error($sformatf("partition %0d fire left after the drain", fires[i].partition));
    for (int port = 0; port < 4; port++) begin
      assert (value_writes[port].size() == 0)
        else report_error($sformatf("vw%0d expectations left after the drain", port));
    end
  endtask

  // TESTS

  task automatic measure_window(input int length);
    window_tokens = 0;
    window_dispatches = 0;
    window_start = sample + 1;
    window_end = window_start + length;
    wait_cycles(length + 2);
  endtask

  // Full token rate with one dispatch per cycle. The ready queues are first filled to about
  // half depth at zero credits, so that the dispatch rate is measured with work waiting.
  task automatic test_workload(input bit single_port);
    int per_slice;
    int ports;
    int rounds;
    int window;
    real token_rate;
    real dispatch_rate;

    per_slice = 32;
    ports = single_port ? 1 : 4;
    rounds = single_port ? 70 : 18;
    window = 1500;
    credit_delay_min = 4;
    credit_delay_max = 8;
    bring_up(10, per_slice, single_port ? 1 : 4, 0);

    for (int port = 0; port < ports; port++)
      send_rounds(port, rounds, per_slice);
    wait_cycles(150);
    for (int engine = 0; engine < 16; engine++)
      grant(engine, 4);
    wait_cycles(300);

    measure_window(window);
    token_rate = real'(window_tokens) / real'(ports * window);
    dispatch_rate = real'(window_dispatches) / real'(window);
    if (single_port) begin
      $display("FIGURE single_port_token_rate %0.3f", token_rate);
      $display("FIGURE single_port_dispatch_rate %0.3f", dispatch_rate);
    end else begin
      $display("FIGURE token_rate %0.3f", token_rate);
      $display("FIGURE dispatch_rate %0.3f", dispatch_rate);
    end
    assert (window_tokens >= ports * window)
      else report_error($sformatf("token rate %0.3f below 1.00", token_rate));
    assert (window_dispatches >= window)
      else report_error($sformatf("dispatch rate %0.3f below 1.00", dispatch_rate));

    end_checks();

    // Isolated sets for the dispatch latency without contention
    for (int port = 0; port < ports; port++) begin
      for (int index = 0; index < 3; index++) begin
        send_set(128 * port + 7 * index + 2, 0);
        drain(2000);
      end
    end

    for (int port = 0; port < ports; port++)
      check_counters(port);
    check_queues_empty();

    if (!single_port) begin
      $display("FIGURE value_write_latency_min %0d", vw_latency_min);
      $display("FIGURE value_write_latency_max %0d", vw_latency_max);
      $display("FIGURE value_write_latency_samples %0d", vw_latency_samples);
      $display("FIGURE dispatch_latency_min %0d", dispatch_latency_min);
      $display("FIGURE dispatch_latency_max %0d", dispatch_latency_max);
      $display("FIGURE dispatch_latency_samples %0d", dispatch_latency_samples);
      assert (vw_latency_samples > 0 && vw_latency_min == VALUE_WRITE_EDGE && vw_latency_max == VALUE_WRITE_EDGE)
        else report_error("value-write latency not exactly 8 edges");
      assert (dispatch_latency_samples > 0 && dispatch_latency_min >= DISPATCH_FIRST_EDGE &&
              dispatch_latency_max <= DISPATCH_LAST_EDGE)
        else report_error("no dispatch without contention measured, or one outside edges 9 to 14");
    end
  endtask

  function automatic logic [167:0] flip_bit(input logic [167:0] token, input int index);
    token[index] = ~token[index];
    return token;
  endfunction

  function automatic void send_random_tokens(input int port, input int count, input int error_percent, input int per_slice);
    for (int i = 0; i < count; i++) begin
      int partition;
      logic [167:0] token;
      int choice;
      partition = 128 * port + $urandom_range(per_slice - 1);
      token = token_for(partition, $urandom_range(1), nx_format::mask_slot(plan_mask[partition], $urandom_range($countones(plan_mask[partition]) - 1)));
      choice = $urandom_range(99);
      if (choice < error_percent / 3)
        token = flip_bit(token, $urandom_range(167));
      else if (choice < 2 * error_percent / 3)
        token = token_for((partition + 128 * (1 + $urandom_range(2))) % 512, token[144], token[150:145]);
      else if (choice < error_percent)
        token = token_for(partition, token[144], nx_format::slot_outside(plan_mask[partition]));
      port_queue[port].push_back(token);
    end
  endfunction

  // Completions one at a time, each dispatched before the next completing token is accepted, over
  // every port, engine and epoch and both dispatch-table SRAMs. Masks have one to four inputs.
  task automatic test_latency();
    int items [$];
    int partition;
    int port;
    int waited;
    int completions;
    bring_up(10, 0, 1, 4);

    for (int slice = 0; slice < 4; slice++)
      for (int engine = 0; engine < 16; engine++)
        for (int copy = 0; copy < 2; copy++) begin
          partition = 128 * slice + 8 * engine + (2 * slice + copy) % 8;
          plan_mask[partition] = nx_format::random_mask(1 + $urandom_range(3));
          plan_entry[partition] = random_entry(engine);
          planned.push_back(partition);
        end
    load_tables();
    load_masks();
    wait_cycles(10);

    completions = 0;
    for (int pass = 0; pass < 2; pass++) begin
      items.delete();
      foreach (planned[i]) begin
        items.push_back(2 * planned[i]);
        items.push_back(2 * planned[i] + 1);
      end
      items.shuffle();
      foreach (items[i]) begin
        partition = items[i] / 2;
        port = partition / 128;
        send_set(partition, items[i] % 2);
        completions++;
        waited = 0;
        while ((port_queue[port].size() > 0 || fires.size() > 0) && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        assert (waited < 200)
          else report_error($sformatf("partition %0d epoch %0d not dispatched within 200 cycles", partition,
                                      items[i] % 2));
        wait_cycles($urandom_range(3));
      end
    end
    end_checks();
    for (int slice = 0; slice < 4; slice++)
      check_counters(slice);

    $display("uncontended completions by port %0d %0d %0d %0d of %0d", uncontended_by_port[0],
             uncontended_by_port[1], uncontended_by_port[2], uncontended_by_port[3], completions);
    $display("uncontended completions cover %0d of 16 engines, %0d of 2 epochs, %0d of 2 table SRAMs",
             $countones(uncontended_engines), $countones(uncontended_epochs), $countones(uncontended_tables));
    $display("FIGURE value_write_latency_min %0d", vw_latency_min);
    $display("FIGURE value_write_latency_max %0d", vw_latency_max);
    $display("FIGURE value_write_latency_samples %0d", vw_latency_samples);
    $display("FIGURE dispatch_latency_min %0d", dispatch_latency_min);
    $display("FIGURE dispatch_latency_max %0d", dispatch_latency_max);
    $display("FIGURE dispatch_latency_samples %0d", dispatch_latency_samples);
    assert (vw_latency_samples > 0 && vw_latency_min == VALUE_WRITE_EDGE && vw_latency_max == VALUE_WRITE_EDGE)
      else report_error("value-write latency not exactly 8 edges");
    assert (dispatch_latency_samples >= 300 && dispatch_latency_samples == completions)
      else report_error($sformatf("%0d of %0d completions dispatched without contention, at least 300 needed",
                                  dispatch_latency_samples, completions));
    assert (dispatch_latency_min >= DISPATCH_FIRST_EDGE && dispatch_latency_max <= DISPATCH_LAST_EDGE)
      else report_error($sformatf("dispatch latency %0d to %0d edges, bound %0d to %0d", dispatch_latency_min,
                                  dispatch_latency_max, DISPATCH_FIRST_EDGE, DISPATCH_LAST_EDGE));
    assert (uncontended_by_port[0] > 0 && uncontended_by_port[1] > 0 && uncontended_by_port[2] > 0 &&
            uncontended_by_port[3] > 0 && &uncontended_engines && &uncontended_epochs && &uncontended_tables)
      else report_error("uncontended dispatches miss a port, engine, epoch or table SRAM");
  endtask

  task automatic test_merge();
    int partition;
    int slot;
    bring_up(10, 16, 8, 4);

    // Isolated sets for the latency bound
    for (int port = 0; port < 4; port++) begin
      send_set(128 * port + 3, 0);
      drain(2000);
      send_set(128 * port + 3, 1);
      drain(2000);
    end

    // Alternating epochs on one partition
    partition = 5;
    for (int index = 0; index < 8; index++) begin
      slot = nx_format::mask_slot(plan_mask[partition], index);
      port_queue[0].push_back(token_for(partition, 0, slot));
      port_queue[0].push_back(token_for(partition, 1, slot));
    end
    drain(2000);

    // One-input masks fire on every token
    for (int port = 0; port < 4; port++) begin
      partition = 128 * port + 7;
      plan_mask[partition] = 64'd1 << (5 + port);
      write_mask(partition, plan_mask[partition]);
    end
    for (int port = 0; port < 4; port++) begin
      partition = 128 * port + 7;
      repeat (8)
        port_queue[port].push_back(token_for(partition, 0, 5 + port));
      for (int index = 0; index < 8; index++)
        port_queue[port].push_back(token_for(partition, index[0], 5 + port));
    end
    drain(2000);

    // Two-input mask, slots alternating
    partition = 9;
    plan_mask[partition] = (64'd1 << 60) | (64'd1 << 2);
    write_mask(partition, plan_mask[partition]);
    for (int index = 0; index < 6; index++)
      port_queue[0].push_back(token_for(partition, 0, index[0] ? 2 : 60));
    drain(2000);

    // Same local partition on every port at once
    for (int port = 0; port < 4; port++)
      send_set(128 * port + 11, 0);
    drain(2000);

    // Random mix
    for (int port = 0; port < 4; port++)
      send_random_tokens(port, 600, 0, 16);
    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
  endtask

  task automatic test_errors();
    logic [167:0] token;
    logic [31:0] data;
    int partition;
    logic [15:0] unmapped [$];
    int clear_order [5] = '{8'h84, 8'h82, 8'h80, 8'h83, 8'h81};
    int unused_words [8] = '{8'h86, 8'h87, 8'h88, 8'h91, 8'hA2, 8'hB3, 8'hE4, 8'hFD};
    logic [63:0] word;
    bring_up(10, 16, 4, 4);

    for (int port = 0; port < 4; port++) begin
      partition = 128 * port + 1;

      // Parity errors
      token = token_for(partition, 0, nx_format::mask_slot(plan_mask[partition], 0));
      token = flip_bit(token, 160 + $urandom_range(7));
      port_queue[port].push_back(token);
      token = token_for(partition, 0, nx_format::mask_slot(plan_mask[partition], 1));
      token = flip_bit(token, $urandom_range(159));
      port_queue[port].push_back(token);

      // Partition errors, then both errors at once
      port_queue[port].push_back(token_for(128 * ((port + 1) % 4) + 2, 0, 3));
      token = token_for(128 * ((port + 2) % 4) + 2, 0, 3);
      token[161] ^= 1'b1;
      port_queue[port].push_back(token);

      // Slot outside the mask
      port_queue[port].push_back(token_for(128 * port + 3, 0, nx_format::slot_outside(plan_mask[128 * port + 3])));

      // Slot already set
      partition = 128 * port + 4;
      port_queue[port].push_back(token_for(partition, 1, nx_format::mask_slot(plan_mask[partition], 0)));
      port_queue[port].push_back(token_for(partition, 1, nx_format::mask_slot(plan_mask[partition], 0)));
      for (int index = 1; index < 4; index++)
        port_queue[port].push_back(token_for(partition, 1, nx_format::mask_slot(plan_mask[partition], index)));

      // Zero mask
      port_queue[port].push_back(token_for(128 * port + 40, 0, 0));
      port_queue[port].push_back(token_for(128 * port + 40, 1, 63));

      // Good set after the errors
      send_set(128 * port + 1, 0);
    end
    drain(3000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Random errors among good tokens
    for (int port = 0; port < 4; port++)
      send_random_tokens(port, 800, 15, 16);
    drain(6000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Unused words of slice 0 while its counters hold counts
    // Each word's low three bits pick a different counter or OCCUPANCY, so a register decode that
    // drops the upper address bits reads non-zero here.
    for (int address = 8'h80; address <= 8'h84; address++) begin
      assert (model.counter_word(0, address) != 0)
        else report_error($sformatf("slice 0 counter %h is zero before the unused words are read", address));
    end
    foreach (unused_words[i]) begin
      read_slice(0, unused_words[i], word, OKAY);
      assert (word === '0)
        else report_error($sformatf("slice 0 word %h reads %h, expected 0", unused_words[i], word));
    end

    // Mask writes leave the counters alone
    for (int port = 0; port < 4; port++) begin
      write_mask(128 * port + 1, plan_mask[128 * port + 1]);
      check_counters(port);
    end

    // Counters clear on write, one at a time, in every slice
    for (int slice = 0; slice < 4; slice++) begin
      foreach (clear_order[i]) begin
        write_slice(slice, clear_order[i], 64'h1234, OKAY);
        model.clear_counter(slice, clear_order[i]);
        check_counters(slice);
      end
    end

    // Unused slice words
    axi_read_check(slice_address(1, 8'h86), 0, OKAY);
    axi_read_check(slice_address(3, 8'hFF), 0, OKAY);
    write_slice(1, 8'h90, 64'hFFFF_FFFF_FFFF_FFFF, OKAY);
    axi_read_check(slice_address(1, 8'h90), 0, OKAY);

    // Unmapped addresses
    unmapped = '{16'h0010, 16'h0080, 16'h0140, 16'h0240, 16'h0FFC, 16'h2000, 16'h3FFC, 16'h8000, 16'hC004, 16'hFFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, DECERR);
      axi_write(unmapped[i], 32'hDEAD_BEEF, DECERR);
    end
    for (int i = 0; i < 8; i++)
      check_table(planned[$urandom_range(planned.size() - 1)]);

    end_checks();
  endtask

  function automatic void engine_partitions(input int engine, input int per_slice, ref int partitions [$]);
    partitions.delete();
    for (int local_index = 0; local_index < per_slice; local_index++)
      for (int slice = 0; slice < 4; slice++)
        if ((local_index + 4 * slice) % 16 == engine)
          partitions.push_back(128 * slice + local_index);
  endfunction

  // Engine 3 holds the given entries at zero credits, then gets the given credits back to back.
  task automatic engine_case(input int entries, input int credits);
    longint dispatched_before;
    int partitions [$];
    int expected;

    engine_partitions(3, 32, partitions);
    engine_hold[3] = 1;
    dispatched_before = engine_dispatches[3];
    for (int i = 0; i < entries; i++)
      send_set(partitions[i], 0);
    wait_cycles(40);
    assert (engine_dispatches[3] == dispatched_before)
      else report_error("engine 3 dispatched at zero credits");
    axi_read_check(16'h0200 + 16'(3 * 4), entries, OKAY);

    grant(3, credits);
    wait_cycles(40);
    expected = (entries < credits) ? entries : credits;
    assert (engine_dispatches[3] - dispatched_before == expected)
      else report_error($sformatf("engine 3 with %0d entries and %0d credits dispatched %0d times",
                                  entries, credits, engine_dispatches[3] - dispatched_before));

    // Use up what is left so that the next case starts at zero
    if (entries > expected)
      grant(3, entries - expected);
    for (int i = 0; i < credits - expected; i++)
      send_set(partitions[i], 1);
    wait_cycles(60);
    assert (engine_dispatches[3] - dispatched_before == entries + credits - expected)
      else report_error("engine 3 did not dispatch its remaining entries");
    assert (usable[3] == 0)
      else report_error("engine 3 credit count not back at zero");
    credit_due[3].delete();
    axi_read_check(16'h0200 + 16'(3 * 4), 0, OKAY);
  endtask

  // Two entries arriving together for an engine that holds two credits leave on consecutive cycles.
  task automatic back_to_back_case();
    longint dispatched_before;
    int partitions [$];
    engine_partitions(3, 32, partitions);
    engine_hold[3] = 1;
    grant(3, 2);
    wait_cycles(10);
    dispatched_before = engine_dispatches[3];
    send_set(partitions[0], 0);
    send_set(partitions[1], 0);
    wait_cycles(40);
    assert (engine_dispatches[3] - dispatched_before == 2)
      else report_error("engine 3 did not dispatch both entries");
    assert (last_dispatch_sample[3] - previous_dispatch_sample[3] == 1)
      else report_error($sformatf("engine 3 picked %0d cycles apart with two entries and two credits",
                                  last_dispatch_sample[3] - previous_dispatch_sample[3]));
    credit_due[3].delete();
  endtask

  // A lookup stalled by engine 5's full queue must survive a table access.
  task automatic stalled_lookup_case();
    int partitions [$];
    int other [$];
    int probe;
    logic [63:0] entry;

    engine_partitions(5, 32, partitions);
    engine_partitions(6, 32, other);
    engine_hold[5] = 1;
    engine_hold[6] = 1;
    for (int i = 0; i < 16; i++)
      send_set(partitions[i % partitions.size()], i[0]);
    wait_cycles(80);
    axi_read_check(16'h0200 + 16'(5 * 4), 16, OKAY);

    send_set(partitions[0], 0);
    send_set(other[0], 0);
    send_set(partitions[1], 1);
    wait_cycles(30);

    probe = other[1];
    check_table(probe);
    entry = random_entry(9);
    write_table(400, entry);
    check_table(400);
    check_table(partitions[0]);
    axi_read_check(16'h0200 + 16'(5 * 4), 16, OKAY);

    grant(5, 1);
    wait_cycles(40);
    grant(5, 8);
    grant(6, 2);
    engine_hold[5] = 0;
    engine_hold[6] = 0;
    wait_fires_done(2000);
    wait_cycles(40);
  endtask

  task automatic wait_ready_stuck(input int cycles, input int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < cycles && waited < limit) begin
      wait_cycles(1);
      waited++;
      low = (tok_ready == 4'h0) ? low + 1 : 0;
    end
    assert (low >= cycles)
      else report_error("tok_ready never fell with every queue full");
  endtask

  // Credit counts built from pulses alone, read back for every engine, then saturation.
  task automatic credit_count_case();
    logic [31:0] data;
    int pulses [16];
    int expected;

    engine_hold = '1;
    for (int round = 0; round < 5; round++) begin
      for (int engine = 0; engine < 16; engine++) begin
        set_credits(engine, 0);
        pulses[engine] = (round < 4) ? (3 * engine + 5 * round + 2) % 16 : 16 + engine % 5;
        grant(engine, pulses[engine]);
      end
      wait_cycles(30);
      for (int engine = 0; engine < 16; engine++) begin
        expected = (pulses[engine] < 15) ? pulses[engine] : 15;
        axi_read(16'h0100 + 16'(engine * 4), data, OKAY);
        assert (data === 32'(expected))
          else report_error($sformatf("ENGINE_CREDIT[%0d] reads %0d after %0d pulses", engine, data, pulses[engine]));
      end
    end

    for (int engine = 0; engine < 16; engine++)
      set_credits(engine, 4);
    engine_hold = '0;
  endtask

  // Fires leave one slice lowest partition first, equal partitions in fire order.
  function automatic void order_expected(input int slice, input int streamed);
    int held [$];
    int sorted [$];
    expected_order[slice].delete();
    foreach (fires[i]) begin
      if (fires[i].partition / 128 != slice)
        continue;
      if (expected_order[slice].size() < streamed)
        expected_order[slice].push_back(2 * fires[i].partition + int'(fires[i].epoch));
      else
        held.push_back(2 * fires[i].partition + int'(fires[i].epoch));
    end

    // Stable insertion sort on the partition alone
    foreach (held[i]) begin
      int position;
      position = sorted.size();
      while (position > 0 && sorted[position - 1] / 2 > held[i] / 2)
        position--;
      sorted.insert(position, held[i]);
    end
    foreach (sorted[i])
      expected_order[slice].push_back(sorted[i]);
  endfunction

  // Engine 15 fills its queue at zero credits, which stalls the merge. Slices 0 and 1 then fire
  // 100 times each in random partition order, for engines 9 and 10, so that five fires reach the
  // top FIFO and 95 wait in the buffer, one short of full.
  task automatic fire_order_case();
    int stall_partitions [$];
    int locals [2][$];
    int fire_count [2];
    int engine;
    int partition;
    bit epoch;
    logic [31:0] data;

    fire_count = '{100, 100};

    // Partitions over the whole local range, most with bit 5 set
    for (int slice = 0; slice < 2; slice++) begin
      int candidates [$];
      for (int local_index = 32; local_index < 127; local_index++)
        if (local_index[5] || $urandom_range(2) == 0)
          candidates.push_back(local_index);
      candidates.shuffle();
      locals[slice].push_back(127);
      for (int i = 0; i < 23; i++)
        locals[slice].push_back(candidates[i]);
      foreach (locals[slice][i]) begin
        partition = 128 * slice + locals[slice][i];
        plan_mask[partition] = 64'd1 << $urandom_range(63);
        plan_entry[partition] = random_entry(9 + slice);
        write_table(partition, plan_entry[partition]);
        write_mask(partition, plan_mask[partition]);
      end
    end

    // Engine 15 queue full
    foreach (planned[i])
      if (planned[i] / 128 == 3 && int'(plan_entry[planned[i]][63:60]) == 15)
        stall_partitions.push_back(planned[i]);
    set_credits(15, 0);
    engine_hold[15] = 1;
    for (int i = 0; i < 20; i++)
      send_set(stall_partitions[i % stall_partitions.size()], i[1]);
    wait_cycles(100);
    axi_read_check(16'h0200 + 16'(15 * 4), 16, OKAY);

    // Fires held behind the stalled merge
    logged_engines = '0;
    logged_engines[9] = 1;
    logged_engines[10] = 1;
    dispatch_log[9].delete();
    dispatch_log[10].delete();
    for (int slice = 0; slice < 2; slice++) begin
      for (int i = 0; i < fire_count[slice]; i++) begin
        partition = 128 * slice + locals[slice][$urandom_range(locals[slice].size() - 1)];
        epoch = $urandom_range(1);
        if (i % 23 == 7)
          partition = 128 * slice + 127;

        // The last inserts go to the tail with alternating epochs, so that a swap shows
        if (i >= fire_count[slice] - 3) begin
          partition = 128 * slice + 127;
          epoch = i[0];
        end
        send_set(partition, epoch);
      end
    end
    wait_ports_empty(2000);
    wait_cycles(60);
    axi_read_check(16'h0200 + 16'(15 * 4), 16, OKAY);
    for (int slice = 0; slice < 2; slice++) begin
      axi_read(slice_address(slice, 8'h85), data, OKAY);
      assert (data[7:0] == fire_count[slice] - 5 && data[23:16] == 0)
        else report_error($sformatf("slice %0d OCCUPANCY %h with %0d fires behind a stalled merge", slice, data,
                                    fire_count[slice]));
      order_expected(slice, 5);
    end

    // Release and compare
    grant(15, 4);
    engine_hold[15] = 0;
    wait_fires_done(4000);
    for (int slice = 0; slice < 2; slice++) begin
      engine = 9 + slice;
      assert (dispatch_log[engine].size() == expected_order[slice].size())
        else report_error($sformatf("engine %0d dispatched %0d of %0d held fires", engine, dispatch_log[engine].size(),
                                    expected_order[slice].size()));
      foreach (expected_order[slice][i]) begin
        if (i >= dispatch_log[engine].size())
          break;
        if (dispatch_log[engine][i] != expected_order[slice][i]) begin
          report_error($sformatf("slice %0d dispatch %0d is partition %0d epoch %0d, expected partition %0d epoch %0d",
                                 slice, i, dispatch_log[engine][i] / 2, dispatch_log[engine][i] % 2,
                                 expected_order[slice][i] / 2, expected_order[slice][i] % 2));
          break;
        end
      end
    end
    logged_engines = '0;
  endtask

  // ERROR.QUEUE_FULL

  task automatic release_engine(input int engine, input int entries);
    grant(engine, entries / 2);
    wait_cycles(30);
    grant(engine, entries - entries / 2);
    wait_fires_done(400);
    wait_cycles(20);
    axi_read_check(16'h0200 + 16'(engine * 4), 0, OKAY);
    assert (usable[engine] == 0)
      else report_error($sformatf("engine %0d credit count not back at zero", engine));
    credit_due[engine].delete();
  endtask

  // The engine fills its queue at zero credits. The flag stays clear at 15 entries, is set at 16,
  // survives writes that leave bit 1 low and a clearing write while the queue is full, and holds after
  // the queue drains.
  task automatic queue_full_engine_case(input int engine);
    int partitions [$];
    engine_partitions(engine, 32, partitions);
    engine_hold[engine] = 1;
    axi_write(ERROR, 32'h2, OKAY);
    expect_queue_full(0, 0);

    for (int i = 0; i < 15; i++)
      send_set(partitions[i % partitions.size()], i[0]);
    wait_ports_empty(400);
    wait_cycles(40);
    axi_read_check(16'h0200 + 16'(engine * 4), 15, OKAY);
    expect_queue_full(0, 0);

    send_set(partitions[0], 1);
    wait_cycles(40);
    axi_read_check(16'h0200 + 16'(engine * 4), 16, OKAY);
    expect_queue_full(1, 0);

    // Only bit 1 of a write clears the flag, and a full queue sets it again
    axi_write(ERROR, 32'h1, OKAY);
    expect_queue_full(1, 0);
    axi_write(ERROR, 32'h0, OKAY);
    expect_queue_full(1, 0);
    axi_write(ERROR, 32'h2, OKAY);
    expect_queue_full(1, 0);

    release_engine(engine, 16);
    expect_queue_full(1, 0);
    engine_hold[engine] = 0;
  endtask

  // One credit pulse releases one entry of a full queue and is swept across a clearing write. A
  // release whose dequeue comes before the write is taken must leave the flag clear, and one whose
  // dequeue cannot come before the write's response must leave it set. The pins do not show the
  // cycle of the write in between, so there the outcome is only recorded.
  task automatic queue_full_release_sweep(input int engine);
    int partitions [$];
    int lead;
    int span;
    longint dispatched_before;
    longint pulse_edge;
    longint taken;
    longint answered;
    longint dequeue_first;
    longint dequeue_last;
    logic [31:0] data;
    int zone_points [3];
    int zone_set [3];
    string between;

    engine_partitions(engine, 32, partitions);
    engine_hold[engine] = 1;
    for (int i = 0; i < 16; i++)
      send_set(partitions[i % partitions.size()], i[3]);
    wait_ports_empty(400);
    wait_cycles(40);
    axi_read_check(16'h0200 + 16'(engine * 4), 16, OKAY);
    axi_write(ERROR, 32'h2, OKAY);
    span = int'(axi_answer_sample - axi_start_sample);
    lead = 6;
    between = "";

    for (int delay = 0; delay <= lead + span + 4; delay++) begin
      expect_queue_full(1, 0);
      dispatched_before = engine_dispatches[engine];
      cfg_tick();
      fork
        begin
          #(period_ns * lead);
          axi_start_now = 1;
          axi_write(ERROR, 32'h2, OKAY);
          taken = axi_taken_sample;
          answered = axi_answer_sample;
        end
        begin
          #(period_ns * delay);
          grant(engine, 1);
          wait (grant_pending[engine] == 0);
          pulse_edge = sample;
        end
      join
      wait_cycles(20);
      assert (engine_dispatches[engine] - dispatched_before == 1)
        else report_error($sformatf("engine %0d dispatched %0d times after one credit", engine,
                                    engine_dispatches[engine] - dispatched_before));

      // A pulse sampled at edge p allows a pick at edge p + 2, and the dispatch seen at sample d
      // was picked at edge d - 2, so the window from p + 1 to d - 1 holds the dequeue.
      dequeue_first = pulse_edge + 1;
      dequeue_last = last_dispatch_sample[engine] - 1;
      axi_read(ERROR, data, OKAY);
      if (dequeue_last < taken) begin
        zone_points[0]++;
        zone_set[0] += data[1];
        assert (data[1] === 1'b0)
          else report_error($sformatf("ERROR.queue_full set after a release at edge %0d, clearing write taken at %0d",
                                      dequeue_last, taken));
      end else if (dequeue_first >= answered) begin
        zone_points[2]++;
        zone_set[2] += data[1];
        assert (data[1] === 1'b1)
          else report_error($sformatf("ERROR.queue_full clear after a release at edge %0d, write answered at %0d",
                                      dequeue_first, answered));
      end else begin
        zone_points[1]++;
        zone_set[1] += data[1];
        between = {between, $sformatf("%0d:%0d ", dequeue_first - taken, data[1])};
      end

      send_set(partitions[delay % partitions.size()], delay[0]);
      wait_cycles(40);
      axi_read_check(16'h0200 + 16'(engine * 4), 16, OKAY);
    end

    $display("queue_full release sweep, engine %0d: %0d releases before the write, %0d of them set; %0d after its response, %0d set",
             engine, zone_points[0], zone_set[0], zone_points[2], zone_set[2]);
    $display("queue_full release sweep, engine %0d: between, dequeue edges after the write was taken and the flag: %s",
             engine, between);
    assert (zone_points[0] > 0 && zone_points[2] > 0)
      else report_error("queue_full release sweep missed the releases before or after the write");

    release_engine(engine, 16);
    engine_hold[engine] = 0;
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    int full_queues;
    credit_delay_min = 2;
    credit_delay_max = 6;
    bring_up(10, 32, 1, 0);

    // ERROR.queue_full on every engine, then set against clear
    for (int engine = 0; engine < 16; engine++)
      queue_full_engine_case(engine);
    queue_full_release_sweep(12);
    axi_write(ERROR, 32'h2, OKAY);
    expect_queue_full(0, 0);

    // Stale eligibility cases
    engine_case(1, 1);
    engine_case(1, 2);
    engine_case(2, 1);
    engine_case(2, 2);
    back_to_back_case();
    engine_hold = '0;

    stalled_lookup_case();

    // Every credit count at 1
    for (int engine = 0; engine < 16; engine++)
      set_credits(engine, 1);
    credit_delay_min = 0;
    credit_delay_max = 5;
    for (int port = 0; port < 4; port++)
      send_random_tokens(port, 600, 0, 32);
    drain(8000);

    // Zero credits until every buffer is full and ingress stops
    for (int engine = 0; engine < 16; engine++)
      set_credits(engine, 0);
    engine_hold = '1;
    for (int port = 0; port < 4; port++)
      send_random_tokens(port, 400, 0, 32);
    wait_ready_stuck(60, 4000);
    check_table(planned[$urandom_range(planned.size() - 1)]);
    full_queues = 0;
    for (int engine = 0; engine < 16; engine++) begin
      axi_read(16'h0200 + 16'(engine * 4), data, OKAY);
      assert (data <= 16)
        else report_error($sformatf("ENGINE_QUEUE[%0d] reads %0d", engine, data));
      if (data == 16)
        full_queues++;
    end
    assert (full_queues > 0)
      else report_error("no ready queue full while ingress is stopped");
    for (int slice = 0; slice < 4; slice++) begin
      axi_read(slice_address(slice, 8'h85), data, OKAY);
      assert (data[7:0] >= 44 && data[7:0] <= 96)
        else report_error($sformatf("slice %0d holds %0d fires with ingress stopped", slice, data[7:0]));
    end

    for (int engine = 0; engine < 16; engine++)
      grant(engine, 4);
    engine_hold = '0;
    drain(6000);

    credit_count_case();
    fire_order_case();

    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
    check_queues_empty();
  endtask

  // MASK WRITE AGAINST TOKENS

  logic [31:0] mask_case_fires;          // counts after the last step of a mask case
  logic [31:0] mask_case_slot_errors;

  // A mask write that drops slot b races the token b that completes the word {a}. In either order
  // the partition fires once and its word is left clear. Token first, b fires under the old mask.
  // Write first, its re-evaluation fires {a} and b is a slot error, so SLOT_ERRORS tells which order
  // the design took. A token taken RACE_CLEAR_EDGES or more before the high half was taken has its
  // fire in FIRES by then and must come first, and one taken after the B handshake must come second.
  localparam int RACE_CLEAR_EDGES = 8;
  int    race_zone [3];
  int    race_zone_mask_first [3];
  string race_between;

  task automatic race_case(input int partition, input int delay);
    int slice;
    int slot_a;
    int slot_b;
    logic [31:0] fire_count;
    logic [31:0] slot_errors;
    bit dispatched;
    bit mask_first;
    longint taken;
    longint answered;
    int zone;
    fire_t fire;

    slice = partition / 128;
    slot_a = 6;
    slot_b = 41;
    plan_mask[partition] = (64'd1 << slot_a) | (64'd1 << slot_b);
    write_mask(partition, plan_mask[partition]);
    mask_case_baseline(slice);
    mask_case_tokens(partition, 0, '{slot_a}, 0, 0, $sformatf("slot a before the mask race at delay %0d", delay));

    // Counts that missed are reported by the steps, and each delay is judged on its own
    model.counters[slice].fires = mask_case_fires;
    model.counters[slice].slot_errors = mask_case_slot_errors;
    wait_cycles(40);

    // One fire whichever order is taken, so the race write leaves the model alone
    fire = '{partition, 1'b0, sample, -1, 1'b1, 1'b0, FOREVER, 1'b1, 1'b0};
    fires.push_back(fire);
    race_partition = partition;
    race_seen = 0;
    race_dispatch_sample = -1;
    fork
      begin
        write_slice(slice, partition % 128, 64'd1 << slot_a, OKAY);
        taken = axi_taken_sample;
        answered = axi_answer_sample;
        model.mask[partition] = 64'd1 << slot_a;
      end
      begin
        wait_cycles(delay);
        port_queue[slice].push_back(token_for(partition, 0, slot_b));
      end
    join
    wait_cycles(60);
    race_partition = -1;

    assert (race_seen)
      else report_error($sformatf("race token at delay %0d never accepted", delay));
    dispatched = 1;
    foreach (fires[i])
      if (fires[i].race)
        dispatched = 0;
    axi_read(slice_address(slice, 8'h84), fire_count, OKAY);
    axi_read(slice_address(slice, 8'h82), slot_errors, OKAY);
    model.counters[slice].tokens++;
    model.counters[slice].fires++;
    assert (fire_count == model.counters[slice].fires)
      else report_error($sformatf("FIRES %0d after a mask race, expected %0d", fire_count, model.counters[slice].fires));
    mask_first = (slot_errors == model.counters[slice].slot_errors + 1);
    if (mask_first)
      model.counters[slice].slot_errors++;
    else if (slot_errors != model.counters[slice].slot_errors)
      report_error($sformatf("slot errors %0d after a mask race, expected %0d or one more", slot_errors,
                             model.counters[slice].slot_errors));
    model.set_arrival(partition, 0, 0);
    assert (dispatched)
      else report_error($sformatf("partition %0d not dispatched after a mask race at delay %0d", partition, delay));
    mask_case_fires = fire_count;
    mask_case_slot_errors = slot_errors;

    // Order against the write as the pins show it
    if (race_accept_sample + RACE_CLEAR_EDGES <= taken)
      zone = 0;
    else if (race_accept_sample > answered)
      zone = 2;
    else
      zone = 1;
    race_zone[zone]++;
    race_zone_mask_first[zone] += mask_first;
    if (zone == 0)
      assert (!mask_first)
        else report_error($sformatf("token taken at edge %0d, write taken at %0d, scored under the new mask",
                                    race_accept_sample, taken));
    if (zone == 2)
      assert (mask_first)
        else report_error($sformatf("token taken at edge %0d after the B handshake at %0d scored under the old mask",
                                    race_accept_sample, answered));
    if (zone == 1)
      race_between = {race_between, $sformatf("%0d:%s ", race_accept_sample - taken, mask_first ? "write" : "token")};

    // Write first, the re-evaluation fire; token first, the token's own fire
    if (dispatched && mask_first)
      assert (race_dispatch_sample > taken && race_dispatch_sample <= answered + 9)
        else report_error($sformatf("re-evaluation fire of a mask race dispatched at sample %0d, write taken at %0d and answered at %0d",
                                    race_dispatch_sample, taken, answered));
    if (dispatched && !mask_first)
      assert (race_dispatch_sample - 1 - race_accept_sample >= DISPATCH_FIRST_EDGE)
        else report_error($sformatf("race token taken at edge %0d dispatched at sample %0d", race_accept_sample,
                                    race_dispatch_sample));
    begin
      fire_t kept [$];
      foreach (fires[i])
        if (!fires[i].race)
          kept.push_back(fires[i]);
      fires = kept;
    end

    // The word is clear in either order, so slot b alone does not fire and slot a completes it
    plan_mask[partition] = (64'd1 << slot_a) | (64'd1 << slot_b);
    write_mask(partition, plan_mask[partition]);
    mask_case_tokens(partition, 0, '{slot_b}, 0, 0, $sformatf("slot b after the mask race at delay %0d", delay));
    mask_case_tokens(partition, 0, '{slot_a}, 1, 0, $sformatf("slot a after the mask race at delay %0d", delay));
    wait_cycles(40);
  endtask

  // MASK CHANGE UNDER A PARTLY FILLED WORD

  task automatic mask_case_counts(input int slice, input int fires_added, input int errors_added,
                                  input string step);
    logic [31:0] fires;
    logic [31:0] slot_errors;
    axi_read(slice_address(slice, 8'h84), fires, OKAY);
    axi_read(slice_address(slice, 8'h82), slot_errors, OKAY);
    assert (fires == mask_case_fires + fires_added && slot_errors == mask_case_slot_errors + errors_added)
      else report_error($sformatf("%s: FIRES +%0d and SLOT_ERRORS +%0d, expected +%0d and +%0d", step,
                                  fires - mask_case_fires, slot_errors - mask_case_slot_errors, fires_added,
                                  errors_added));
    mask_case_fires = fires;
    mask_case_slot_errors = slot_errors;
  endtask

  // Tokens of one partition and epoch, then the fires, slot errors and uncontended dispatches that
  // they must give.
  task automatic mask_case_tokens(input int partition, input bit epoch, input int slots [$], input int fires_added,
                                  input int errors_added, input string step);
    int slice;
    longint dispatches_before;
    longint uncontended_before;
    slice = partition / 128;
    wait_cycles(10);
    dispatches_before = dispatch_count;
    uncontended_before = dispatch_latency_samples;
    foreach (slots[i])
      port_queue[slice].push_back(token_for(partition, epoch, slots[i]));
    wait_ports_empty(200);
    wait_cycles(DISPATCH_LAST_EDGE + 10);

    // Drop a missed fire so that it is reported once
    begin
      fire_t kept [$];
      foreach (fires[i])
        if (fires[i].partition == partition)
          report_error($sformatf("%s: partition %0d epoch %0d fired but was not dispatched", step, partition,
                                 fires[i].epoch));
        else
          kept.push_back(fires[i]);
      fires = kept;
    end
    assert (dispatch_count - dispatches_before == fires_added &&
            dispatch_latency_samples - uncontended_before == fires_added)
      else report_error($sformatf("%s: %0d dispatches, %0d of them timed without contention, expected %0d", step,
                                  dispatch_count - dispatches_before, dispatch_latency_samples - uncontended_before,
                                  fires_added));
    mask_case_counts(slice, fires_added, errors_added, step);
  endtask

  // A mask write and the epochs that its re-evaluation must fire, epoch 0 first. FIRES is read
  // straight after the B handshake, and each dispatch must be launched by the eighth edge after it.
  task automatic mask_case_write(input int partition, input logic [63:0] mask, input bit [1:0] fired_epochs,
                                 input string step);
    int slice;
    int fires_added;
    longint dispatches_before;
    longint answered;
    slice = partition / 128;
    fires_added = $countones(fired_epochs);
    dispatches_before = dispatch_count;
    mask_dispatches.delete();
    write_mask(partition, mask);
    answered = axi_answer_sample;
    mask_case_counts(slice, fires_added, 0, step);
    wait_cycles(DISPATCH_LAST_EDGE + 10);

    begin
      fire_t kept [$];
      foreach (fires[i])
        if (fires[i].partition == partition)
          report_error($sformatf("%s: partition %0d epoch %0d fired at the mask write but was not dispatched", step,
                                 partition, fires[i].epoch));
        else
          kept.push_back(fires[i]);
      fires = kept;
    end
    assert (dispatch_count - dispatches_before == fires_added && mask_dispatches.size() == fires_added)
      else report_error($sformatf("%s: %0d dispatches after the mask write, expected %0d", step,
                                  dispatch_count - dispatches_before, fires_added));
    foreach (mask_dispatches[i]) begin
      assert (mask_dispatches[i].sample <= answered + 9)
        else report_error($sformatf("%s: partition %0d epoch %0d dispatched at sample %0d, B handshake at edge %0d",
                                    step, mask_dispatches[i].partition, mask_dispatches[i].epoch,
                                    mask_dispatches[i].sample, answered));
      if (i > 0)
        assert (mask_dispatches[i].epoch > mask_dispatches[i - 1].epoch)
          else report_error($sformatf("%s: epoch 1 dispatched ahead of epoch 0", step));
    end
  endtask

  task automatic mask_case_baseline(input int slice);
    axi_read(slice_address(slice, 8'h84), mask_case_fires, OKAY);
    axi_read(slice_address(slice, 8'h82), mask_case_slot_errors, OKAY);
  endtask

  task automatic mask_case_start(input int partition, input int engine);
    write_table(partition, random_entry(engine));
    mask_case_baseline(partition / 128);
  endtask

  function automatic logic [63:0] slots_mask(input int slots [$]);
    logic [63:0] mask;
    mask = '0;
    foreach (slots[i])
      mask[slots[i]] = 1;
    return mask;
  endfunction

  // A mask write that drops slot c leaves the word {a,b} holding every bit of the new mask, so the
  // write fires it. The next round starts from a cleared word.
  task automatic mask_cover_case(input int partition, input bit epoch, input int a, input int b, input int c);
    mask_case_start(partition, 7);
    write_mask(partition, slots_mask('{a, b, c}));
    mask_case_tokens(partition, epoch, '{a, b}, 0, 0, "a, b under {a,b,c}");
    wait_cycles(40);
    mask_case_write(partition, slots_mask('{a, b}), epoch ? 2'b10 : 2'b01, "mask {a,b} over word {a,b}");
    mask_case_tokens(partition, epoch, '{a}, 0, 0, "a after the fire under {a,b}");
    mask_case_tokens(partition, epoch, '{b}, 1, 0, "b completes the round");
    mask_case_tokens(partition, epoch, '{a, b}, 1, 0, "next round a, b");
    mask_case_tokens(partition, !epoch, '{b, a}, 1, 0, "other epoch b, a");
    check_counters(partition / 128);
  endtask

  // Dropping c and d leaves the word {a,b,c} with a bit outside the new mask, and the write fires
  // it. Tokens outside the mask are slot errors, and the next round fires on its own last token.
  task automatic mask_outside_case(input int partition, input bit epoch, input int a, input int b, input int c,
                                   input int d);
    mask_case_start(partition, 9);
    write_mask(partition, slots_mask('{a, b, c, d}));
    mask_case_tokens(partition, epoch, '{a, b, c}, 0, 0, "a, b, c under {a,b,c,d}");
    mask_case_write(partition, slots_mask('{a, b}), epoch ? 2'b10 : 2'b01, "mask {a,b} over word {a,b,c}");
    mask_case_tokens(partition, epoch, '{d}, 0, 1, "d outside the new mask");
    mask_case_tokens(partition, epoch, '{c}, 0, 1, "c outside the new mask");
    mask_case_tokens(partition, epoch, '{b}, 0, 0, "b after the fire under {a,b}");
    mask_case_tokens(partition, epoch, '{a}, 1, 0, "a completes the round");
    mask_case_tokens(partition, epoch, '{a, b}, 1, 0, "next round a, b");

    // With d wrongly set by the slot error, b would fire under {a,b,d}
    mask_case_tokens(partition, !epoch, '{a, a, d}, 0, 2, "other epoch a, a, d");
    mask_case_write(partition, slots_mask('{a, b, d}), 2'b00, "mask {a,b,d} over word {a}");
    mask_case_tokens(partition, !epoch, '{b}, 0, 0, "other epoch b under {a,b,d}");
    mask_case_tokens(partition, !epoch, '{d}, 1, 0, "other epoch d under {a,b,d}");
    check_counters(partition / 128);
  endtask

  // Local partition 41 of slice 0 straight after a power-up. The write that drops slot 52 fires the
  // open round {31,39}, and the next round fires on its own last token, not on its first.
  task automatic mask_drop_round_case();
    int partition;
    partition = 41;
    drain(2000);
    power_down();
    power_up();
    load_masks();
    mask_case_start(partition, 11);
    write_mask(partition, slots_mask('{31, 39, 52}));
    start_run();
    wait_cycles(20);

    mask_case_tokens(partition, 1, '{31, 39}, 0, 0, "31, 39 under {31,39,52}");
    assert (last_accept_sample[0] - previous_accept_sample[0] == 1)
      else report_error($sformatf("tokens 31 and 39 taken at edges %0d and %0d, not back to back",
                                  previous_accept_sample[0], last_accept_sample[0]));
    wait_cycles(40);
    mask_case_write(partition, slots_mask('{31, 39}), 2'b10, "mask {31,39} over word {31,39}");
    mask_case_tokens(partition, 1, '{52}, 0, 1, "52 dropped from the mask");
    mask_case_tokens(partition, 1, '{31}, 0, 0, "next round 31");
    wait_cycles(40);
    last_token_latency = -1;
    mask_case_tokens(partition, 1, '{39}, 1, 0, "next round completed by 39");
    assert (last_token_latency == 11)
      else report_error($sformatf("partition 41 completed by 39 dispatched at sample m+%0d, expected m+12",
                                  last_token_latency + 1));
    mask_case_tokens(partition, 1, '{39, 31}, 1, 0, "third round 39, 31");
    mask_case_tokens(partition, 0, '{31, 39}, 1, 0, "epoch 0 31, 39");
    check_counters(0);
  endtask

  // Arrived bits {23,26,43} hold every bit of the new mask {23,43} and one more, so the write fires
  // them. Two rounds of 23, 43 then fire on 43 each, and 26 and 20 are slot errors. That is FIRES +3,
  // SLOT_ERRORS +2 and three dispatches, and the word is left clear, which the last steps show.
  task automatic mask_superset_case(input int partition, input int engine);
    mask_case_start(partition, engine);
    write_mask(partition, slots_mask('{20, 23, 26, 43}));
    mask_case_tokens(partition, 0, '{23, 43, 26}, 0, 0, "23, 43, 26 under {20,23,26,43}");
    mask_case_write(partition, slots_mask('{23, 43}), 2'b01, "mask {23,43} over word {23,26,43}");
    mask_case_tokens(partition, 0, '{23}, 0, 0, "23 opens a round under {23,43}");
    mask_case_tokens(partition, 0, '{43}, 1, 0, "43 completes the round");
    mask_case_tokens(partition, 0, '{23}, 0, 0, "23 opens the second round");
    mask_case_tokens(partition, 0, '{43}, 1, 0, "43 completes the second round");
    mask_case_tokens(partition, 0, '{26, 20}, 0, 2, "26 and 20 outside {23,43}");

    // A slot error that set its bit would fire {20,26}, and a stale 23 or 43 would show below
    mask_case_write(partition, slots_mask('{20, 26}), 2'b00, "mask {20,26} over the cleared word");
    mask_case_write(partition, slots_mask('{23, 43}), 2'b00, "mask {23,43} again");
    mask_case_tokens(partition, 0, '{43}, 0, 0, "43 into the cleared word");
    mask_case_tokens(partition, 0, '{23}, 1, 0, "23 completes the round");
    mask_case_tokens(partition, 1, '{43, 23}, 1, 0, "other epoch 43, 23");
    check_counters(partition / 128);
  endtask

  // Both epochs hold {a,b} when c is dropped, so the write fires epoch 0 and then epoch 1.
  task automatic mask_both_epochs_case(input int partition, input int engine, input int a, input int b, input int c);
    mask_case_start(partition, engine);
    write_mask(partition, slots_mask('{a, b, c}));
    mask_case_tokens(partition, 0, '{a, b}, 0, 0, "epoch 0 a, b under {a,b,c}");
    mask_case_tokens(partition, 1, '{b, a}, 0, 0, "epoch 1 b, a under {a,b,c}");
    mask_case_write(partition, slots_mask('{a, b}), 2'b11, "mask {a,b} over both epochs");
    mask_case_tokens(partition, 1, '{a}, 0, 0, "epoch 1 a opens the next round");
    mask_case_tokens(partition, 1, '{b}, 1, 0, "epoch 1 b completes it");
    mask_case_tokens(partition, 0, '{b}, 0, 0, "epoch 0 b opens the next round");
    mask_case_tokens(partition, 0, '{a}, 1, 0, "epoch 0 a completes it");
    check_counters(partition / 128);
  endtask

  task automatic wait_port_stopped(input int port, input int cycles, input int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < cycles && waited < limit) begin
      wait_cycles(1);
      waited++;
      low = (tok_ready[port] === 1'b0) ? low + 1 : 0;
    end
    assert (low >= cycles)
      else report_error($sformatf("tok%0d_ready never fell", port));
  endtask

  // Slice 0 fires for engine 13 at zero credits until its fired-partition buffer has no room. Two
  // mask writes then leave the words of local partitions 120 and 121 holding their new masks, and
  // the second turns the waiting re-evaluation into a pass over the slice. The fillers fire in rank
  // order below 120, so the dispatch order is fixed: the fillers scored before the block, 120, 121,
  // then the fillers that waited in the skid buffer and at the port, then the later tokens. The pass
  // holds the skid head for 256 cycles, which is far longer than the buffer takes to drain.
  task automatic mask_pass_case();
    int first;
    int second;
    int partial;
    int outside;
    int late;
    int fillers [$];
    int expected [$];
    int accepted_before;
    int accepted;
    int skid;
    int depth;
    logic [31:0] occupancy;
    logic [31:0] fire_count;
    logic [31:0] blocked_fires;

    first = 120;
    second = 121;
    partial = 100;
    outside = 102;
    late = 96;
    set_credits(13, 0);
    engine_hold[13] = 1;
    for (int local_index = 64; local_index <= 96; local_index++) begin
      write_table(local_index, random_entry(13));
      write_mask(local_index, 64'd1 << (local_index % 64));
    end
    write_table(first, random_entry(13));
    write_table(second, random_entry(13));
    write_table(partial, random_entry(13));
    write_table(outside, random_entry(13));
    axi_read(slice_address(0, 8'h84), mask_case_fires, OKAY);
    axi_read(slice_address(0, 8'h82), mask_case_slot_errors, OKAY);

    // Open rounds, and words that the pass must write back unchanged
    write_mask(first, slots_mask('{10, 20, 30}));
    write_mask(second, slots_mask('{11, 21, 31}));
    write_mask(partial, slots_mask('{5, 6}));
    write_mask(outside, slots_mask('{1, 2, 3}));
    port_queue[0].push_back(token_for(first, 0, 10));
    port_queue[0].push_back(token_for(first, 0, 20));
    port_queue[0].push_back(token_for(second, 0, 11));
    port_queue[0].push_back(token_for(second, 0, 21));
    port_queue[0].push_back(token_for(partial, 1, 5));
    port_queue[0].push_back(token_for(outside, 0, 1));
    port_queue[0].push_back(token_for(outside, 0, 3));
    wait_ports_empty(200);
    wait_cycles(20);
    mask_case_write(outside, slots_mask('{1, 2}), 2'b00, "mask {1,2} over word {1,3}");

    // Fillers until the buffer has no room
    logged_engines[13] = 1;
    dispatch_log[13].delete();
    accepted_before = port_accepts[0];
    for (int local_index = 64; local_index < 96; local_index++)
      for (int copy = 0; copy < 4; copy++) begin
        port_queue[0].push_back(token_for(local_index, copy[0], local_index % 64));
        fillers.push_back(2 * local_index + copy % 2);
      end
    wait_port_stopped(0, 60, 2000);
    axi_read(slice_address(0, 8'h85), occupancy, OKAY);
    depth = int'(occupancy[7:0]);
    skid = int'(occupancy[15:8]);
    accepted = int'(port_accepts[0] - accepted_before);
    assert (depth >= 48 && depth <= 96 && occupancy[23:16] == 0)
      else report_error($sformatf("slice 0 OCCUPANCY %h with engine 13 stopped", occupancy));
    $display("mask pass: slice 0 buffer holds %0d fires and its skid buffer %0d tags, %0d of %0d fillers taken",
             depth, skid, accepted, fillers.size());
    axi_read(slice_address(0, 8'h84), blocked_fires, OKAY);
    assert (blocked_fires == mask_case_fires + accepted - skid)
      else report_error($sformatf("FIRES +%0d with %0d fillers taken and %0d in the skid buffer, expected +%0d",
                                  blocked_fires - mask_case_fires, accepted, skid, accepted - skid));

    // Both writes while there is no room. Neither fire may count before it has room.
    write_mask(first, slots_mask('{10, 20}));
    write_mask(second, slots_mask('{11, 21}));
    axi_read(slice_address(0, 8'h85), occupancy, OKAY);
    axi_read(slice_address(0, 8'h84), fire_count, OKAY);
    assert (occupancy[7:0] == depth && occupancy[15:8] == skid && fire_count == blocked_fires)
      else report_error($sformatf("OCCUPANCY %h and FIRES %0d after the mask writes without room, expected %0d, %0d and %0d",
                                  occupancy, fire_count, depth, skid, blocked_fires));

    // Tokens behind the pass see the new masks
    port_queue[0].push_back(token_for(first, 0, 10));
    port_queue[0].push_back(token_for(second, 0, 31));
    port_queue[0].push_back(token_for(late, 0, 32));
    port_queue[0].push_back(token_for(first, 0, 20));

    for (int i = 0; i < accepted - skid; i++)
      expected.push_back(fillers[i]);
    expected.push_back(2 * first);
    expected.push_back(2 * second);
    for (int i = accepted - skid; i < fillers.size(); i++)
      expected.push_back(fillers[i]);
    expected.push_back(2 * late);
    expected.push_back(2 * first);

    grant(13, 15);
    engine_hold[13] = 0;
    wait_ports_empty(2000);
    wait_fires_done(2000);
    wait_cycles(20);
    assert (dispatch_log[13].size() == expected.size())
      else report_error($sformatf("engine 13 dispatched %0d times after the pass, expected %0d",
                                  dispatch_log[13].size(), expected.size()));
    foreach (expected[i]) begin
      if (i >= dispatch_log[13].size())
        break;
      if (dispatch_log[13][i] != expected[i]) begin
        report_error($sformatf("dispatch %0d after the pass is partition %0d epoch %0d, expected partition %0d epoch %0d",
                               i, dispatch_log[13][i] / 2, dispatch_log[13][i] % 2, expected[i] / 2, expected[i] % 2));
        break;
      end
    end
    logged_engines[13] = 0;
    mask_case_counts(0, fillers.size() + 4, 1, "fillers, the pass and the tokens behind it");

    // Words that the pass left alone
    mask_case_tokens(partial, 1, '{6}, 1, 0, "6 completes {5,6} after the pass");
    mask_case_tokens(outside, 0, '{2}, 1, 0, "2 completes {1,2} over word {1,3}");
    check_counters(0);
  endtask

  task automatic test_config();
    logic [31:0] data;
    logic [63:0] entry;
    int partition;
    bring_up(10, 16, 4, 4);
    axi_random_ready = 1;

    for (int port = 0; port < 4; port++)
      send_rounds(port, 14, 12);

    for (int pass = 0; pass < 3; pass++) begin
      axi_read(STATUS, data, OKAY);
      assert (data[4] === 1'b1 && data[5] === 1'b1)
        else report_error($sformatf("STATUS %h during traffic", data));
      for (int engine = 0; engine < 16; engine += 5) begin
        axi_read(16'h0200 + 16'(engine * 4), data, OKAY);
        assert (data <= 16)
          else report_error($sformatf("ENGINE_QUEUE[%0d] reads %0d", engine, data));
      end
      axi_read(slice_address(pass, 8'h85), data, OKAY);
      axi_read(slice_address(pass, 8'h83), data, OKAY);

      // Masks of idle partitions, and unchanged masks of busy ones
      for (int slice = 0; slice < 4; slice++) begin
        partition = 128 * slice + 12 + pass;
        plan_mask[partition] = nx_format::random_mask(3);
        write_mask(partition, plan_mask[partition]);
        partition = 128 * slice + $urandom_range(11);
        write_mask(partition, plan_mask[partition]);
      end

      // Table entries of busy partitions
      for (int i = 0; i < 6; i++) begin
        partition = 128 * $urandom_range(3) + $urandom_range(11);
        entry = random_entry($urandom_range(15));
        plan_entry[partition] = entry;
        write_table(partition, entry);
      end
      for (int i = 0; i < 4; i++) begin
        partition = 128 * $urandom_range(3) + 13;
        check_table(partition);
      end
    end

    wait_ports_empty(8000);
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = 12; local_index < 15; local_index++)
        send_set(128 * slice + local_index, 1);
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    axi_random_ready = 0;
    for (int delay = 0; delay < 44; delay += 3)
      race_case(128 + 14, delay);
    for (int delay = 0; delay < 44; delay++)
      race_case(14, delay);
    $display("mask race: %0d tokens clearly before the write, %0d of them scored under the new mask; %0d after its B handshake, %0d under the new mask",
             race_zone[0], race_zone_mask_first[0], race_zone[2], race_zone_mask_first[2]);
    $display("mask race: between, token edge after the write was taken and the order taken: %s", race_between);
    assert (race_zone[0] > 0 && race_zone[2] > 0)
      else report_error("mask race missed the tokens clearly before or after the write");

    mask_cover_case(20, 1, 50, 9, 33);
    mask_outside_case(21, 0, 3, 45, 17, 58);
    mask_drop_round_case();
    mask_superset_case(128 + 32, 5);
    mask_superset_case(36, 12);
    mask_both_epochs_case(44, 6, 2, 61, 30);
    mask_pass_case();

    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
  endtask

  // RESETS

  task automatic recover_from_core_reset();
    wait_cycles(20);
    drop_optional_fires();
    for (int engine = 0; engine < 16; engine++)
      set_credits(engine, 4);
    power_up();
    load_masks();
    start_run();
  endtask

  task automatic read_table_any(input int partition, input logic [1:0] allowed);
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    axi_access(0, 16'h1000 + 16'(partition * 8), 0, response, data, completed);
    if (completed) begin
      if (response === OKAY) begin
        assert (data === model.current_table(partition)[31:0])
          else report_error($sformatf("TABLE[%0d] read %h across a reset", partition, data));
      end else begin
        assert (response === allowed)
          else report_error($sformatf("TABLE[%0d] read response %0d across a reset", partition, response));
      end
    end
  endtask

  // The flag, once set, outlives its queue and a configuration reset, and a core reset clears it.
  task automatic queue_full_reset_case(input int engine);
    int partitions [$];
    engine_partitions(engine, 16, partitions);
    set_credits(engine, 0);
    engine_hold[engine] = 1;
    axi_write(ERROR, 32'h2, OKAY);
    expect_queue_full(0, 0);
    for (int i = 0; i < 16; i++)
      send_set(partitions[i % partitions.size()], i[2]);
    wait_ports_empty(2000);
    wait_cycles(60);
    axi_read_check(16'h0200 + 16'(engine * 4), 16, OKAY);
    expect_queue_full(1, 0);

    release_engine(engine, 16);
    engine_hold[engine] = 0;
    expect_queue_full(1, 0);
    apply_cfg_reset(CFG_RESET_CYCLES);
    wait_cycles(10);
    expect_queue_full(1, 0);
    apply_core_reset(CORE_RESET_CYCLES);
    recover_from_core_reset();
    expect_queue_full(0, 0);
  endtask

  task automatic test_resets();
    int length;
    int partition;
    logic [1:0] response;
    logic [31:0] data;
    bit completed;

    // Minimum-length resets together, from whatever state the flops start in
    bring_up(CFG_RESET_CYCLES, 16, 4, 4);

    // Core reset alone in mid-traffic
    for (int port = 0; port < 4; port++)
      send_rounds(port, 4, 16);
    wait_cycles(150 + $urandom_range(40));
    apply_core_reset(CORE_RESET_CYCLES);
    check_table(planned[3]);
    recover_from_core_reset();
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Configuration reset alone in mid-traffic, with an access pending
    for (int port = 0; port < 4; port++)
      send_rounds(port, 4, 16);
    wait_cycles(120);
    fork
      read_table_any(planned[5], SLVERR);
      begin
        wait_cycles(3);
        apply_cfg_reset(CFG_RESET_CYCLES);
      end
    join
    check_table(planned[6]);
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Both together in mid-traffic
    for (int port = 0; port < 4; port++)
      send_rounds(port, 4, 16);
    wait_cycles(130 + $urandom_range(40));
    fork
      apply_core_reset(CORE_RESET_CYCLES);
      apply_cfg_reset(CFG_RESET_CYCLES);
    join
    check_table(planned[7]);
    recover_from_core_reset();
    drain(4000);

    // Reset in each cycle of a transfer between the clocks
    check_table(planned[8]);
    length = int'(axi_end_sample - axi_start_sample) + 2;
    $display("table read takes %0d core cycles", length);
    for (int offset = 0; offset <= length; offset++) begin
      fork
        read_table_any(planned[offset % planned.size()], SLVERR);
        begin
          wait_cycles(offset);
          apply_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      check_table(planned[(offset + 1) % planned.size()]);
    end
    for (int offset = 0; offset <= length; offset++) begin
      fork
        read_table_any(planned[offset % planned.size()], SLVERR);
        begin
          wait_cycles(offset);
          apply_core_reset(CORE_RESET_CYCLES);
        end
      join
      check_table(planned[(offset + 2) % planned.size()]);
    end
    for (int offset = 0; offset <= length; offset++) begin
      fork
        axi_access(1, 16'h0100 + 16'(7 * 4), 32'(offset % 16), response, data, completed);
        begin
          wait_cycles(offset);
          apply_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      axi_read(16'h0100 + 16'(7 * 4), data, OKAY);
      assert (data[3:0] == 4'((offset + 15) % 16) || data[3:0] == 4'(offset % 16))
        else report_error($sformatf("ENGINE_CREDIT[7] reads %0d after a reset during its write", data[3:0]));
      axi_write(16'h0100 + 16'(7 * 4), 32'(offset % 16), OKAY);
    end

    // Core reset during a slice access, slices on
    for (int offset = 0; offset < 3; offset++) begin
      recover_from_core_reset();
      fork
        begin
          axi_access(0, slice_address(2, 8'h83), 0, response, data, completed);
          assert (!completed || response === OKAY || response === SLVERR)
            else report_error($sformatf("slice read response %0d across a core reset", response));
        end
        begin
          wait_cycles(4 + 3 * offset);
          apply_core_reset(CORE_RESET_CYCLES);
        end
      join
      axi_read(slice_address(2, 8'h83), data, SLVERR);
    end

    recover_from_core_reset();
    queue_full_reset_case(10);
    for (int port = 0; port < 4; port++)
      send_rounds(port, 3, 16);
    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
  endtask

  // RESETS DURING SLICE ACCESSES

  string       reset_kind_name [3] = '{"core_rst_n", "cfg_rst_n", "both"};
  int          sweep_offsets [3][2];
  int          sweep_okay [3];
  int          sweep_slverr [3];
  int          sweep_dropped [3];
  int          sweep_first_cycle [3];
  logic [1:0]  swept_response;
  logic [31:0] swept_data;
  bit          swept_completed;
  longint      swept_taken;
  longint      swept_answer;
  logic [1:0]  swept_answer_response;
  logic [31:0] swept_answer_data;
  bit          swept_done;

  // Kind 0 is core_rst_n alone, 1 is cfg_rst_n alone and 2 is both, each at its minimum length.
  task automatic hold_resets(input int kind);
    fork
      if (kind != 1)
        hold_core_reset(CORE_RESET_CYCLES);
      if (kind != 0)
        hold_cfg_reset(CFG_RESET_CYCLES);
    join
  endtask

  function automatic void check_answer_bound(input string what, input longint taken, input longint answer);
    assert (taken >= 0 && answer >= taken && answer - taken <= 16)
      else report_error($sformatf("%s taken at edge %0d and answered at edge %0d, more than 8 cfg_clk edges",
                                  what, taken, answer));
  endfunction

  // A mask read (low half) or commit (high half) of a word that no token uses, with the reset pins
  // falling the given number of core cycles after the access is presented. An access follows in
  // the first cycle after the pins rise.
  task automatic slice_reset_case(input int kind, input bit write, input int offset);
    int slice;
    int word;
    int partition;
    logic [63:0] value;
    logic [15:0] address;
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    longint reset_edge;
    longint release_sample;
    longint last_valid;
    bit taken;
    bit answered;
    string what;

    slice = offset % 4;
    word = 64 + (7 * offset + 13 * kind + int'(write)) % 64;
    partition = 128 * slice + word;
    value = {$urandom, $urandom};
    address = slice_address(slice, word) + (write ? 16'h4 : 16'h0);
    what = $sformatf("%s at offset %0d, slice %0d %s", reset_kind_name[kind], offset, slice,
                     write ? "mask write" : "mask read");

    // Tokens pass a configuration reset untouched
    if (kind == 1)
      send_set(planned[offset % planned.size()], offset[0]);
    if (write)
      axi_write(slice_address(slice, word), value[31:0], OKAY);
    axi_taken_sample = -1;
    axi_answer_sample = -1;

    swept_done = 0;
    fork
      begin
        axi_access(write, address, value[63:32], swept_response, swept_data, swept_completed);
        swept_taken = axi_taken_sample;
        swept_answer = axi_answer_sample;
        swept_answer_response = axi_answer_response;
        swept_answer_data = axi_answer_data;
        swept_done = 1;
      end
    join_none
    @(axi_started);
    #(period_ns * offset);
    reset_edge = sample;
    hold_resets(kind);
    release_sample = sample + 1;
    last_valid = axi_valid_sample;
    sweep_offsets[kind][write]++;

    // First cycle after the reset
    axi_start_now = !axi_busy;
    axi_transfer(0, address, 0, response, data, completed);
    if (axi_start_sample <= release_sample)
      sweep_first_cycle[kind]++;
    check_answer_bound({what, ", access after the reset"}, axi_taken_sample, axi_answer_sample);
    wait (swept_done);

    // The access under reset, as the pins show it. The bench stops waiting at a configuration reset,
    // so an answer after that is taken from the pins.
    taken = swept_taken >= 0;
    answered = swept_answer >= 0;
    if (kind == 0) begin
      assert (swept_completed)
        else report_error($sformatf("%s: no response", what));
      if (swept_completed && swept_taken >= reset_edge + RESET_ENTRY_EDGES)
        assert (swept_response === SLVERR)
          else report_error($sformatf("%s: taken at edge %0d after the core reset at %0d, answered %0d", what,
                                      swept_taken, reset_edge, swept_response));
    end else begin
      assert (last_valid < reset_edge + 8)
        else report_error($sformatf("%s: BVALID or RVALID at edge %0d with cfg_rst_n low since %0d", what,
                                    last_valid, reset_edge));
      if (kind == 1 && answered)
        assert (swept_answer_response === OKAY)
          else report_error($sformatf("%s: answered %0d with the core running", what, swept_answer_response));
    end
    if (answered)
      check_answer_bound(what, swept_taken, swept_answer);
    if (!answered)
      sweep_dropped[kind]++;
    else if (swept_answer_response === OKAY) begin
      sweep_okay[kind]++;
      if (!write)
        assert (swept_answer_data === model.mask[partition][31:0])
          else report_error($sformatf("%s: read %h, mask holds %h", what, swept_answer_data,
                                      model.mask[partition][31:0]));
    end else if (swept_answer_response === SLVERR) begin
      sweep_slverr[kind]++;
      if (!write)
        assert (swept_answer_data === 0)
          else report_error($sformatf("%s: SLVERR with data %h", what, swept_answer_data));
    end else
      report_error($sformatf("%s: answered %0d", what, swept_answer_response));

    // A configuration reset leaves the slices on, and a write that the pins took is performed.
    if (kind == 1) begin
      if (write && taken)
        model.mask[partition] = value;
      assert (completed && response === OKAY &&
              data === (write ? model.mask[partition][63:32] : model.mask[partition][31:0]))
        else report_error($sformatf("%s: read after the reset answered %0d with %h, mask holds %h", what, response,
                                    data, model.mask[partition]));
      axi_read_check(slice_address(slice, word) + (write ? 16'h0 : 16'h4),
                     write ? model.mask[partition][31:0] : model.mask[partition][63:32], OKAY);
      drain(2000);
      return;
    end

    // A core reset powers the slices down. The word must read zero after power-up, so a write
    // held over the reset would show.
    assert (completed && response === SLVERR && data === 0)
      else report_error($sformatf("%s: slice read after the reset answered %0d with %h", what, response, data));
    recover_from_core_reset();
    axi_read_check(slice_address(slice, word), 0, OKAY);
    axi_read_check(slice_address(slice, word) + 16'h4, 0, OKAY);
    send_set(planned[offset % planned.size()], offset[0]);
    drain(2000);
  endtask

  task automatic test_slice_resets();
    int length [2];
    bring_up(10, 2, 4, 4);

    // Undisturbed lengths, from the address phase to the response
    axi_read_check(slice_address(1, 70), 0, OKAY);
    length[0] = int'(axi_answer_sample - axi_start_sample);
    check_answer_bound("mask read", axi_taken_sample, axi_answer_sample);
    write_slice(1, 70, 64'h0123_4567_89AB_CDEF, OKAY);
    model.mask[128 + 70] = 64'h0123_4567_89AB_CDEF;
    length[1] = int'(axi_answer_sample - axi_start_sample);
    check_answer_bound("mask write", axi_taken_sample, axi_answer_sample);
    $display("slice mask read takes %0d core cycles and its write %0d, from the address phase to the response",
             length[0], length[1]);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= length[write]; offset++)
          slice_reset_case(kind, write[0], offset);

    for (int kind = 0; kind < 3; kind++)
      $display("%s: %0d read and %0d write offsets, answered %0d OKAY, %0d SLVERR, %0d dropped, %0d first-cycle accesses",
               reset_kind_name[kind], sweep_offsets[kind][0], sweep_offsets[kind][1], sweep_okay[kind],
               sweep_slverr[kind], sweep_dropped[kind], sweep_first_cycle[kind]);

    for (int port = 0; port < 4; port++)
      send_rounds(port, 3, 2);
    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
  endtask

  // POWER

  longint pwr_good_rise_sample = FOREVER;

  always @(posedge pwr_good)
    pwr_good_rise_sample = sample;

  // Slice accesses back to back through a power-up: SLVERR until the clamps open.
  task automatic probe_power_up(input int delay);
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    int okay_count;
    int probes;

    axi_write(CTRL, 32'h1, OKAY);
    wait_cycles(delay);
    okay_count = 0;
    probes = 0;
    while (okay_count < 4 && probes < 400) begin
      axi_access(probes[0], slice_address(probes % 4, 120) + 16'(probes[1] ? 4 : 0), 0, response, data, completed);
      probes++;
      if (!completed)
        continue;
      if (response === OKAY) begin
        assert (pwr_good_rise_sample != FOREVER && axi_start_sample >= pwr_good_rise_sample + 16 + 128)
          else report_error("slice access answered OKAY before the slices were cleared");
        okay_count++;
      end else begin
        assert (response === SLVERR)
          else report_error($sformatf("slice access during power-up answered %0d", response));
        assert (okay_count == 0)
          else report_error("slice access answered SLVERR after the clamps opened");
      end
    end
    assert (okay_count == 4)
      else report_error("slice accesses never answered OKAY after power-up");
    wait_status(4, 1, POWER_UP_CYCLES);
  endtask

  // RE-EVALUATION FIRE IN DRAIN

  // Engine 9 at zero credits holds 19 fires of local partition 100 of slice 1 (16 in its queue, two
  // in the result buffer and one in slice 1's fire FIFO), so the orderly power-down waits in DRAIN.
  // There a mask write to local partition 90 of slice 0 fires epoch 1 alone at its re-evaluation, and
  // one credit pulse to engine 9, sent the given number of edges after the write's low half starts,
  // frees slice 1's FIFO. The sequencer may close only once that fire has left the slice, so a write
  // answered OKAY must have its fire counted while the clamps are open and dispatched once. A write
  // that the closing clamps answer SLVERR may fire at most once.
  localparam int DRAIN_ENGINE = 9;
  localparam int DRAIN_FIRE_ENGINE = 2;
  localparam int DRAIN_HOLD_PARTITION = 128 + 100;
  localparam int DRAIN_MASK_PARTITION = 90;
  localparam int DRAIN_HOLD_FIRES = 19;

  task automatic drain_reevaluation_case(input int offset, output logic [1:0] response);
    logic [31:0] status;
    logic [31:0] data;
    bit completed;
    int cycles;
    int mask_fires;

    engine_hold[DRAIN_ENGINE] = 1;
    wait_cycles(8);
    set_credits(DRAIN_ENGINE, 0);

    power_up();
    write_mask(DRAIN_HOLD_PARTITION, 64'd1 << 17);
    write_mask(DRAIN_MASK_PARTITION, slots_mask('{5, 40}));
    start_run();

    // Held fires, and slot 5 of the epoch 1 round
    for (int i = 0; i < DRAIN_HOLD_FIRES; i++)
      port_queue[1].push_back(token_for(DRAIN_HOLD_PARTITION, i[0], 17));
    port_queue[0].push_back(token_for(DRAIN_MASK_PARTITION, 1, 5));
    wait_ports_empty(400);
    wait_cycles(60);
    axi_read_check(16'h0200 + 16'(DRAIN_ENGINE * 4), 16, OKAY);

    axi_write(CTRL, 32'h0, OKAY);
    run_allowed = 0;
    wait_cycles(20);
    axi_read(STATUS, status, OKAY);
    assert (status[2:0] === 3'd5)
      else report_error($sformatf("sequencer in state %0d with fires held in slice 1's FIFO", status[2:0]));

    // Mask {5} and the release pulse
    mask_dispatches.delete();
    fork
      begin
        axi_write(slice_address(0, DRAIN_MASK_PARTITION), 32'h0000_0020, OKAY);
        mask_write_address = slice_address(0, DRAIN_MASK_PARTITION) + 16'h4;
        mask_write_value = 64'd1 << 5;
        mask_write_partition = DRAIN_MASK_PARTITION;
        axi_access(1, mask_write_address, 32'h0, response, data, completed);
      end
      begin
        @(axi_started);
        repeat (offset) @(posedge core_clk);
        grant(DRAIN_ENGINE, 1);
      end
    join
    if (mask_write_partition >= 0) begin
      mask_write_partition = -1;
      model.mask[DRAIN_MASK_PARTITION] = mask_write_value;
    end

    if (response === OKAY) begin
      axi_read(STATUS, status, OKAY);
      assert (status[2:0] === 3'd5)
        else report_error($sformatf("release at offset %0d: sequencer in state %0d before slice 0's fire was merged",
                                    offset, status[2:0]));
      axi_read_check(slice_address(0, 8'h84), model.counter_word(0, 8'h84), OKAY);
    end else begin
      assert (completed && response === SLVERR)
        else report_error($sformatf("release at offset %0d: mask write answered %0d", offset, response));
      foreach (fires[i])
        if (fires[i].from_mask)
          fires[i].optional = 1;
    end

    // Credits back until the power-down completes
    engine_hold[DRAIN_ENGINE] = 0;
    grant(DRAIN_ENGINE, 4);
    cycles = 0;
    while (pwr_req !== 1'b0 && cycles < POWER_UP_CYCLES) begin
      wait_cycles(1);
      cycles++;
    end
    assert (pwr_req === 1'b0)
      else report_error($sformatf("release at offset %0d: power-down never completed", offset));
    wait_fires_done(400);
    drop_optional_fires();

    // A fire still waiting was reported above
    fires.delete();
    wait_cycles(20);
    mask_fires = mask_dispatches.size();
    assert (response === OKAY ? mask_fires == 1 : mask_fires <= 1)
      else report_error($sformatf("release at offset %0d: write answered %0d, partition %0d dispatched %0d times",
                                  offset, response, DRAIN_MASK_PARTITION, mask_fires));
  endtask

  task automatic test_power();
    int partitions [$];
    logic [31:0] data;
    logic [31:0] flushed;
    int held;
    int fires_at_force;
    longint dispatched_before;
    int last_refused;
    int first_taken;

    bring_up(10, 16, 4, 4);

    // Orderly power-down with tokens still offered
    for (int port = 0; port < 4; port++)
      send_rounds(port, 8, 16);
    wait_cycles(200);
    power_down();
    wait_fires_done(2000);

    // Slice accesses with the slices off
    for (int slice = 0; slice < 4; slice++) begin
      axi_read(slice_address(slice, 5), data, SLVERR);
      axi_write(slice_address(slice, 5), 32'h1, SLVERR);
      axi_write(slice_address(slice, 5) + 16'h4, 32'h1, SLVERR);
    end
    check_table(planned[2]);
    axi_read(STATUS, data, OKAY);
    assert (data[4] === 1'b0 && data[5] === 1'b0)
      else report_error($sformatf("STATUS %h with the slices off", data));

    // Power-up probed in every phase, tokens waiting at the ports
    for (int delay = 0; delay < 3; delay++) begin
      for (int slice = 0; slice < 4; slice++)
        model.clear_slice(slice);
      probe_power_up(delay);
      wait_cycles(30);
      assert (port_queue[0].size() > 0)
        else report_error("no token waiting during power-up");
      load_masks();
      if (delay < 2) begin
        power_down();
        wait_fires_done(2000);
      end
    end
    start_run();
    wait_ports_empty(6000);
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Engine 5 at zero credits through a power cycle
    engine_partitions(5, 16, partitions);
    set_credits(5, 0);
    engine_hold[5] = 1;
    dispatched_before = engine_dispatches[5];
    for (int i = 0; i < 10; i++)
      send_set(partitions[i % partitions.size()], i[0]);
    wait_cycles(150);
    axi_read_check(16'h0200 + 16'(5 * 4), 10, OKAY);
    power_down();
    power_up();
    load_masks();
    start_run();
    axi_read_check(16'h0200 + 16'(5 * 4), 10, OKAY);
    grant(5, 4);
    engine_hold[5] = 0;
    wait_fires_done(2000);
    assert (engine_dispatches[5] - dispatched_before == 10)
      else report_error($sformatf("engine 5 dispatched %0d of 10 fires across a power cycle",
                                  engine_dispatches[5] - dispatched_before));

    // Forced power-down with fires held in the slices
    wait_cycles(40);
    set_credits(5, 0);
    engine_hold[5] = 1;
    for (int i = 0; i < 48; i++)
      send_set(partitions[i % partitions.size()], i[0]);
    wait_ports_empty(2000);
    wait_cycles(200);
    held = 0;
    for (int slice = 0; slice < 4; slice++) begin
      axi_read(slice_address(slice, 8'h85), data, OKAY);
      held += data[7:0];
      assert (data[15:8] == 0)
        else report_error($sformatf("slice %0d skid buffer holds %0d tags at rest", slice, data[15:8]));
    end
    axi_read_check(16'h0200 + 16'(5 * 4), 16, OKAY);
    fires_at_force = fires.size();
    foreach (fires[i])
      fires[i].optional = 1;
    dispatched_before = engine_dispatches[5];
    axi_write(CTRL, 32'h4, OKAY);
    wait (pwr_req === 1'b0);
    run_allowed = 0;
    axi_read(FLUSHED, flushed, OKAY);
    check_error(0);
    grant(5, 4);
    engine_hold[5] = 0;
    wait_cycles(400);
    $display("forced power-down: %0d fires, %0d dispatched, %0d flushed, %0d held in slices", fires_at_force,
             engine_dispatches[5] - dispatched_before, flushed, held);
    assert (engine_dispatches[5] - dispatched_before + flushed + held == fires_at_force)
      else report_error("fires not accounted for after a forced power-down");
    drop_optional_fires();
    axi_write(FLUSHED, 0, OKAY);
    axi_read_check(FLUSHED, 0, OKAY);

    power_up();
    expect_queue_full(1, 0);
    load_masks();
    start_run();
    for (int port = 0; port < 4; port++)
      send_rounds(port, 3, 16);
    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Re-evaluation fire in DRAIN, one power cycle per release edge
    power_down();
    wait_fires_done(2000);
    write_table(DRAIN_HOLD_PARTITION, random_entry(DRAIN_ENGINE));
    write_table(DRAIN_MASK_PARTITION, random_entry(DRAIN_FIRE_ENGINE));
    last_refused = -1;
    first_taken = -1;
    for (int offset = 6; offset <= 24; offset++) begin
      logic [1:0] response;
      drain_reevaluation_case(offset, response);
      if (response === OKAY && first_taken < 0)
        first_taken = offset;
      if (response !== OKAY)
        last_refused = offset;
      $display("release at offset %0d: mask write answered %0d, partition %0d dispatched %0d times",
               offset, response, DRAIN_MASK_PARTITION, mask_dispatches.size());
    end
    assert (last_refused >= 0 && first_taken > last_refused)
      else report_error($sformatf("release sweep does not cross the close: last SLVERR at %0d, first OKAY at %0d",
                                  last_refused, first_taken));
    check_queues_empty();
  endtask

  // POWER LOSS

  function automatic void loss_event();
    vw_optional_from = loss_edge + 5;
    vw_forbidden_from = loss_edge + 6;
    foreach (fires[i])
      fires[i].optional = 1;
    fires_optional = 1;
  endfunction

  // pwr_good falls at the next core_clk edge, at the given fraction of a period after it.
  task automatic lose_power(input real phase);
    loss_phase = phase;
    loss_pending = 1;
    wait (!loss_pending);
    loss_event();
  endtask

  // After a loss the sequencer is in OFF with CTRL cleared and ERROR.pwr_lost set.
  task automatic check_loss_outcome(input string where, output logic [31:0] flushed);
    logic [31:0] data;
    int cycles;
    cycles = 0;
    while (pwr_req !== 1'b0 && cycles < 200) begin
      wait_cycles(1);
      cycles++;
    end
    run_allowed = 0;
    assert (pwr_req === 1'b0)
      else report_error($sformatf("pwr_req still high after pwr_good was lost %s", where));
    axi_read(STATUS, data, OKAY);
    assert (data[2:0] === 3'd0 && data[4] === 1'b0 && data[5] === 1'b0)
      else report_error($sformatf("STATUS %h after pwr_good was lost %s", data, where));
    axi_read_check(CTRL, 0, OKAY);
    axi_read(ERROR, data, OKAY);
    assert (data[0] === 1'b1)
      else report_error($sformatf("ERROR.pwr_lost not set after pwr_good was lost %s", where));
    axi_write(ERROR, 32'h1, OKAY);
    axi_read(FLUSHED, flushed, OKAY);
    axi_write(FLUSHED, 0, OKAY);
  endtask

  task automatic restart_after_loss();
    wait_cycles(60);
    drop_optional_fires();
    power_up();
    load_masks();
    start_run();
  endtask

  // Power-up with tokens waiting, and pwr_good lost the given number of cycles after it rose. The
  // state is read back first only in CLEAR, since RESET is over before a read returns.
  task automatic loss_in_power_up(input int delay, input logic [2:0] state, input string where);
    logic [31:0] status;
    logic [31:0] flushed;
    power_down();
    wait (pwr_good === 1'b0);
    for (int slice = 0; slice < 4; slice++)
      model.clear_slice(slice);
    for (int port = 0; port < 4; port++)
      send_set(128 * port + 2, 0);
    axi_write(CTRL, 32'h1, OKAY);
    wait (pwr_good === 1'b1);
    wait_cycles(delay);
    if (state == 3'd3) begin
      axi_read(STATUS, status, OKAY);
      assert (status[2:0] === state)
        else report_error($sformatf("sequencer in state %0d before the loss %s", status[2:0], where));
    end
    lose_power(0.45);
    check_loss_outcome(where, flushed);
    assert (flushed == 0)
      else report_error($sformatf("FLUSHED %0d after a loss %s", flushed, where));
    $display("power loss %s, edge %0d: back in OFF", where, loss_edge);
    restart_after_loss();
    drain(4000);
  endtask

  // Engine 5 at zero credits holds fires in the queues, the fire FIFOs and the slices, so an
  // orderly power-down stays in DRAIN until the loss.
  task automatic loss_in_drain();
    int partitions [$];
    logic [31:0] status;
    logic [31:0] flushed;
    engine_partitions(5, 16, partitions);
    set_credits(5, 0);
    engine_hold[5] = 1;
    for (int i = 0; i < 28; i++)
      send_set(partitions[i % partitions.size()], i[0]);
    wait_ports_empty(2000);
    wait_cycles(100);

    axi_write(CTRL, 32'h0, OKAY);
    wait_cycles(20);
    axi_read(STATUS, status, OKAY);
    assert (status[2:0] === 3'd5)
      else report_error($sformatf("sequencer in state %0d with fires held after CTRL.power was cleared",
                                  status[2:0]));
    lose_power(0.2);
    check_loss_outcome("in DRAIN", flushed);
    assert (flushed > 0)
      else report_error("no fire flushed after a loss in DRAIN with fires in the FIFOs");
    $display("power loss in DRAIN, edge %0d: %0d fires flushed", loss_edge, flushed);

    // The queued fires still go out
    grant(5, 4);
    engine_hold[5] = 0;
    wait_cycles(200);
    restart_after_loss();
    drain(4000);
  endtask

  int loss_reads [2];

  // A mask read in flight when pwr_good falls, the pin falling in each cycle of the access. An
  // access that reaches the slice after the clamps close is answered SLVERR.
  task automatic loss_during_access(input int offset);
    int slice;
    int partition;
    logic [31:0] flushed;
    slice = offset % 4;
    partition = 128 * slice + 3;
    write_mask(partition, plan_mask[partition]);
    swept_done = 0;
    axi_taken_sample = -1;
    axi_answer_sample = -1;
    fork
      begin
        axi_access(0, slice_address(slice, 3), 0, swept_response, swept_data, swept_completed);
        swept_taken = axi_taken_sample;
        swept_answer = axi_answer_sample;
        swept_done = 1;
      end
    join_none
    @(axi_started);
    #(period_ns * offset);
    lose_power(0.6);
    wait (swept_done);
    loss_reads[swept_response === OKAY]++;
    assert (swept_completed && swept_taken >= 0)
      else report_error($sformatf("mask read at loss offset %0d not answered", offset));
    if (swept_completed) begin
      check_answer_bound($sformatf("mask read at loss offset %0d", offset), swept_taken, swept_answer);
      if (swept_response === OKAY) begin
        assert (swept_data === model.mask[partition][31:0] && swept_taken < loss_edge + 3)
          else report_error($sformatf("mask read at loss offset %0d taken at edge %0d, loss at %0d, read %h OKAY",
                                      offset, swept_taken, loss_edge, swept_data));
      end else begin
        assert (swept_response === SLVERR && swept_data === 0)
          else report_error($sformatf("mask read at loss offset %0d answered %0d with %h", offset, swept_response,
                                      swept_data));
      end
    end
    check_loss_outcome($sformatf("during a mask read at offset %0d", offset), flushed);
    wait_cycles(60);
    power_up();
  endtask

  task automatic test_power_loss();
    real phases [4];
    logic [31:0] data;
    logic [31:0] flushed;
    int cycles;
    longint request_sample;
    phases = '{0.1, 0.35, 0.6, 0.85};
    bring_up(10, 16, 2, 4);

    for (int i = 0; i < 4; i++) begin
      for (int port = 0; port < 4; port++)
        send_rounds(port, 6, 16);
      wait_cycles(100 + $urandom_range(60));

      loss_phase = phases[i];
      loss_pending = 1;
      wait (!loss_pending);
      loss_event();
      wait_cycles(4);
      run_allowed = 0;
      cycles = 0;
      while (pwr_req !== 1'b0 && cycles < 200) begin
        wait_cycles(1);
        cycles++;
      end
      assert (pwr_req === 1'b0)
        else report_error("pwr_req still high after pwr_good was lost");

      axi_read(ERROR, data, OKAY);
      assert (data[0] === 1'b1)
        else report_error("ERROR.pwr_lost not set after pwr_good was lost");
      if (i == 0) begin
        axi_write(ERROR, 32'h2, OKAY);
        check_error(1);
      end
      axi_write(ERROR, 32'h1, OKAY);
      check_error(0);
      axi_read(FLUSHED, flushed, OKAY);
      axi_write(FLUSHED, 0, OKAY);
      wait_cycles(200);
      drop_optional_fires();
      $display("power loss at phase %0.2f, edge %0d: %0d fires flushed", phases[i], loss_edge, flushed);

      axi_write(CTRL, 32'h0, OKAY);
      wait_cycles(60);
      power_up();
      load_masks();
      start_run();
    end
    wait_ports_empty(8000);
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Losses in power-up, in an orderly power-down and during a slice access
    loss_in_power_up(6, 3'd2, "in RESET");
    loss_in_power_up(60, 3'd3, "in CLEAR");
    loss_in_drain();
    for (int offset = 0; offset <= 12; offset++)
      loss_during_access(offset);
    $display("power loss during a mask read: 13 offsets, answered %0d OKAY and %0d SLVERR", loss_reads[1],
             loss_reads[0]);
    load_masks();
    start_run();
    for (int port = 0; port < 4; port++)
      send_rounds(port, 2, 16);
    wait_ports_empty(8000);
    drain(4000);
    for (int port = 0; port < 4; port++)
      check_counters(port);

    // Off and on again before the regulator has dropped pwr_good
    regulator_fall_cycles = 80;
    for (int port = 0; port < 4; port++)
      send_rounds(port, 2, 16);
    power_down();
    for (int slice = 0; slice < 4; slice++)
      model.clear_slice(slice);
    axi_write(CTRL, 32'h1, OKAY);
    request_sample = axi_start_sample;
    assert (pwr_good === 1'b1)
      else report_error("regulator dropped pwr_good before the quick power-up request");
    wait_status(4, 1, POWER_UP_CYCLES);
    assert (pwr_good_rise_sample > request_sample)
      else report_error("clamps opened on the old pwr_good level");
    regulator_fall_cycles = 6;
    load_masks();
    start_run();
    end_checks();
    for (int port = 0; port < 4; port++)
      check_counters(port);
  endtask

  initial begin
    sample = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    tok_valid = '0;
    credit = '0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    watchdog_limit = 400000;
    #(0.5);
    case (test_name)
      "workload":    test_workload(0);
      "single_port": test_workload(1);
      "merge":       test_merge();
      "errors":      test_errors();
      "backpressure": test_backpressure();
      "config":      test_config();
      "resets":      test_resets();
      "power":       test_power();
      "pwrloss":     test_power_loss();
      "latency":     test_latency();
      "slice_resets": test_slice_resets();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
