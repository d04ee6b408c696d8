module iso_copies_check (
  input  logic       clk,
  input  logic       reset,
  input  logic       pwr_good,
  input  logic       scan_mode,
  input  logic       power_on,
  input  logic       start,
  input  logic       force_off,
  input  logic [3:0] fifo_empty,
  input  logic [3:0] slice_idle
);

  logic       iso_enable_fire;
  logic [3:0] iso_enable_ready;
  logic       first_cycle = 1'b1;

  nx_power_seq u_seq (
    .clk              (clk),
    .reset            (reset),
    .pwr_good         (pwr_good),
    .pwr_req          (),
    .scan_mode        (scan_mode),
    .power_on         (power_on),
    .start            (start),
    .force_off        (force_off),
    .close_begin      (),
    .close_abort      (),
    .close_lost       (),
    .fifo_empty       (fifo_empty),
    .slice_idle       (slice_idle),
    .flush            (),
    .clock_enable     (),
    .slice_reset_n    (),
    .run              (),
    .slice_open       (),
    .iso_enable_fire  (iso_enable_fire),
    .iso_enable_ready (iso_enable_ready),
    .iso_enable_vw    (),
    .state            (),
    .pwr_good_sync    ()
  );

  // ANY START STATE
  // No reset is assumed, so the copies also agree after a scan pattern has
  // left the sequencer in an arbitrary state.
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // COPIES OF THE FIRE ISOLATION REGISTER
  always_comb begin
    if (!first_cycle) begin
      for (int k = 0; k < 4; k++) begin
        assert (u_seq.iso_open_ready[k] == u_seq.iso_open_fire);
        assert (iso_enable_ready[k] == iso_enable_fire);
      end
    end
  end

endmodule
