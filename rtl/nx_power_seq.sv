// Power sequencer and isolation control for the switched slice rail.
module nx_power_seq (
  input  logic       clk,
  input  logic       reset,

  input  logic       pwr_good,
  output logic       pwr_req,
  input  logic       scan_mode,

  input  logic       power_on,
  input  logic       start,
  input  logic       force_off,
  output logic       close_begin,
  output logic       close_abort,
  output logic       close_lost,

  input  logic [3:0] fifo_empty,
  input  logic [3:0] slice_idle,
  output logic       flush,

  output logic       clock_enable,
  output logic       slice_reset_n,
  output logic       run,
  output logic       slice_open,
  output logic       iso_enable_fire,
  output logic [3:0] iso_enable_ready,
  output logic       iso_enable_vw,

  output logic [2:0] state,
  output logic       pwr_good_sync
);

  localparam logic [2:0] OFF     = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] RESET   = 3'd2;
  localparam logic [2:0] CLEAR   = 3'd3;
  localparam logic [2:0] ON      = 3'd4;
  localparam logic [2:0] DRAIN   = 3'd5;
  localparam logic [2:0] CLOSE   = 3'd6;

  localparam logic [7:0] RESET_CYCLES = 8'd16;
  localparam logic [7:0] CLEAR_CYCLES = 8'd144;   // 128 clearing writes plus margin for the slice's input register

  logic       pwr_req_register;
  logic       iso_open_fire;
  logic [3:0] iso_open_ready;   // copies of iso_open_fire, one for each slice's tok_ready clamp
  logic       iso_open_fire_next;
  logic       iso_open_vw;
  logic       good_seen_low;
  logic [7:0] timer;
  logic       powered;
  logic       lost;
  logic       drained;

  // PWR_GOOD SYNCHRONIZER
  nx_sync u_pwr_good_sync (
    .clk (clk),
    .d   (pwr_good),
    .q   (pwr_good_sync)
  );

  // CLOSE CONDITIONS
  assign powered     = state == RESET || state == CLEAR || state == ON || state == DRAIN;
  assign lost        = powered && !pwr_good_sync;
  assign drained     = &slice_idle && &fifo_empty;
  assign close_lost  = lost;
  assign close_abort = lost || (force_off && (powered || state == REQUEST));
  assign close_begin = close_abort || (state == DRAIN && drained);

  assign flush = state == CLOSE && timer == 8'd0;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= OFF;
      timer            <= '0;
      pwr_req_register <= 1'b0;
      clock_enable     <= 1'b0;
      slice_reset_n    <= 1'b0;
      iso_open_fire    <= 1'b0;
      iso_open_vw      <= 1'b0;
      run              <= 1'b0;
    end else if (close_begin) begin
      state         <= CLOSE;
      timer         <= '0;
      iso_open_fire <= 1'b0;
      run           <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (power_on && good_seen_low) begin
            state            <= REQUEST;
            pwr_req_register <= 1'b1;
          end
        end
        REQUEST: begin
          if (pwr_good_sync) begin
            state        <= RESET;
            timer        <= '0;
            clock_enable <= 1'b1;
          end
        end
        RESET: begin
          timer <= timer + 1'b1;
          if (timer == RESET_CYCLES - 1'b1) begin
            state         <= CLEAR;
            timer         <= '0;
            slice_reset_n <= 1'b1;
          end
        end
        CLEAR: begin
          if (timer != CLEAR_CYCLES - 1'b1)
            timer <= timer + 1'b1;
          else if (&fifo_empty) begin
            state         <= ON;
            iso_open_fire <= 1'b1;
            iso_open_vw   <= 1'b1;
          end
        end
        ON: begin
          run <= power_on && start;
          if (!power_on) begin
            state <= DRAIN;
            run   <= 1'b0;
          end
        end
        CLOSE: begin
          timer <= timer + 1'b1;
          if (timer == 8'd1) begin
            iso_open_vw   <= 1'b0;
            slice_reset_n <= 1'b0;
          end
          if (timer == 8'd2) begin
            state            <= OFF;
            clock_enable     <= 1'b0;
            pwr_req_register <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READY CLAMP COPIES
  // Each copy loads iso_open_fire's next value in every cycle, so a copy that
  // a scan pattern left apart from iso_open_fire follows it after one edge.
  assign iso_open_fire_next = !reset && !close_begin && (iso_open_fire || (state == CLEAR && timer == CLEAR_CYCLES - 1'b1 && &fifo_empty));

  always_ff @(posedge clk) begin
    iso_open_ready <= {4{iso_open_fire_next}};
  end

  // Power-up waits for pwr_good to be seen low after pwr_req falls, so a
  // regulator that is still discharging cannot start the sequence early.
  always_ff @(posedge clk) begin
    if (reset || state != OFF)
      good_seen_low <= 1'b0;
    else if (!pwr_good_sync)
      good_seen_low <= 1'b1;
  end

  // CLAMP AND REQUEST OUTPUTS
  // In scan mode the raw pwr_good opens the clamps, because the sequencer
  // flops take pattern data during shift.
  // The tok_ready clamps sit in the west strip, too far from one register
  // that also serves about 300 clamps in the east column, so each takes its
  // own copy of iso_open_fire. Synthesis keeps the copies apart.
  assign slice_open       = iso_open_fire;
  assign iso_enable_fire  = scan_mode ? pwr_good : iso_open_fire;
  assign iso_enable_ready = scan_mode ? {4{pwr_good}} : iso_open_ready;
  assign iso_enable_vw    = scan_mode ? pwr_good : iso_open_vw;
  assign pwr_req          = pwr_req_register || scan_mode;

endmodule
