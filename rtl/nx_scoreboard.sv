// Arrival-bit scoreboard with its expected-mask table and the fire decision.
module nx_scoreboard
  import nx_pkg::*;
#(
  parameter int FIRE_DEPTH = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            head_valid,
  input  logic [6:0]                      head_partition,
  input  logic [SLOT_WIDTH-1:0]           head_slot,
  input  logic                            head_epoch,
  output logic                            head_pop,

  input  logic [$clog2(FIRE_DEPTH+1)-1:0] fire_buffer_count,

  input  logic                            cfg_request,      // mask access at the next edge
  input  logic                            cfg_write,
  input  logic [6:0]                      cfg_address,
  input  logic [63:0]                     cfg_write_data,
  output logic [63:0]                     mask_read_data,

  output logic                            fire_valid,
  output logic [6:0]                      fire_partition,
  output logic                            fire_epoch,
  output logic                            slot_error,
  output logic                            clearing,
  output logic                            busy
);

  localparam int COUNT_WIDTH = $clog2(FIRE_DEPTH + 3);

  // SRAM CLEARING AFTER RESET
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'd127)
        clearing <= 1'b0;
    end
  end

  // RE-EVALUATION AFTER A MASK WRITE
  // Each committed mask write queues both epochs of its partition. A write that
  // finds the previous one still waiting for room turns the queue into a pass over
  // every partition and epoch, so that no waiting partition is lost.
  logic       mask_commit;
  logic       reevaluation_pending;
  logic       reevaluation_issue;
  logic [7:0] reevaluation_position;     // {partition, epoch}
  logic [8:0] reevaluation_count;
  logic [7:0] next_position;
  logic [8:0] next_count;

  assign mask_commit = cfg_request && cfg_write && !clearing;

  always_comb begin
    next_position = reevaluation_position;
    next_count    = reevaluation_count;
    if (mask_commit && reevaluation_pending) begin
      next_count = 9'd256;
    end else if (mask_commit) begin
      next_position = {cfg_address, 1'b0};
      next_count    = 9'd2;
    end else if (reevaluation_issue) begin
      next_position = reevaluation_position + 1'b1;
      next_count    = reevaluation_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reevaluation_pending  <= 1'b0;
      reevaluation_position <= '0;
      reevaluation_count    <= '0;
    end else begin
      reevaluation_pending  <= (next_count != '0);
      reevaluation_position <= next_position;
      reevaluation_count    <= next_count;
    end
  end

  // HEAD READ (EDGE S)
  logic                   merge_valid;
  logic                   merge_reevaluation;
  logic [6:0]             merge_partition;
  logic [SLOT_WIDTH-1:0]  merge_slot;
  logic                   merge_epoch;
  logic                   select_bypass;
  logic [1:0]             select_read;
  logic [COUNT_WIDTH-1:0] committed;
  logic                   room;
  logic                   issue;
  logic                   read;
  logic [6:0]             read_partition;
  logic                   read_epoch;
  logic                   bypass;

  // Count every tag that may still insert, so an insert never finds the buffer full.
  assign committed = COUNT_WIDTH'(fire_buffer_count) + COUNT_WIDTH'(merge_valid) + COUNT_WIDTH'(fire_valid);
  assign room      = (committed < COUNT_WIDTH'(FIRE_DEPTH));

  // A pending re-evaluation goes ahead of the skid head and holds it.
  assign issue              = head_valid && !cfg_request && room && !reevaluation_pending;
  assign reevaluation_issue = reevaluation_pending && !cfg_request && room;
  assign read               = issue || reevaluation_issue;
  assign head_pop         = issue;

  assign read_partition = reevaluation_pending ? reevaluation_position[7:1] : head_partition;
  assign read_epoch     = reevaluation_pending ? reevaluation_position[0]   : head_epoch;

  // The SRAM returns the old word when it is written at the edge of the read,
  // so the word being written at this edge is kept and used instead.
  assign bypass = merge_valid && (merge_partition == read_partition) && (merge_epoch == read_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= read;
  end

  // A re-evaluation takes slot 0 rather than the skid head's, which may never have
  // been written, so that its decode stays known.
  always_ff @(posedge clk) begin
    merge_reevaluation <= reevaluation_pending;
    merge_partition    <= read_partition;
    merge_slot         <= reevaluation_pending ? '0 : head_slot;
    merge_epoch        <= read_epoch;
    select_bypass      <= bypass;
    select_read[0]     <= !bypass && !read_epoch;
    select_read[1]     <= !bypass && read_epoch;
  end

  // MERGE
  logic [63:0]  arrival_read_data [2];
  logic [63:0]  bypass_word;
  logic [63:0]  old_word;
  logic [127:0] slot_decode;
  logic [63:0]  slot_bit;
  logic [63:0]  merged_word;
  logic [63:0]  write_word;
  logic         slot_in_mask;
  logic         slot_already_set;
  logic         mask_covered;
  logic         fire;

  assign old_word = ({64{select_bypass}} & bypass_word)
                  | ({64{select_read[0]}} & arrival_read_data[0])
                  | ({64{select_read[1]}} & arrival_read_data[1]);

  // A re-evaluation sets no slot bit, since its decode lands in the upper half,
  // and it tests the mask for any bit at all.
  assign slot_decode      = 128'd1 << {merge_reevaluation, merge_slot};
  assign slot_bit         = slot_decode[63:0];
  assign slot_in_mask     = merge_reevaluation ? |mask_read_data : |(slot_bit & mask_read_data);
  assign slot_already_set = |(slot_bit & old_word);
  assign merged_word      = old_word | (slot_bit & mask_read_data);
  assign mask_covered     = ((mask_read_data & ~merged_word) == '0);

  assign fire             = merge_valid && slot_in_mask && mask_covered;
  assign write_word       = (fire || clearing) ? '0 : merged_word;

  always_ff @(posedge clk) begin
    bypass_word <= write_word;
  end

  // ARRIVAL BITS, ONE SRAM PER EPOCH
  logic [6:0] arrival_write_address;

  assign arrival_write_address = clearing ? clear_address : merge_partition;

  for (genvar epoch = 0; epoch < 2; epoch++) begin : g_arrival
    nx_sram_1r1w_128x64 u_arrival (
      .clk           (clk),
      .read_enable   (read && (read_epoch == epoch[0])),
      .read_address  (read_partition),
      .read_data     (arrival_read_data[epoch]),
      .write_enable  (clearing || (merge_valid && (merge_epoch == epoch[0]))),
      .write_address (arrival_write_address),
      .write_data    (write_word)
    );
  end

  // EXPECTED MASKS
  logic        mask_enable;
  logic        mask_write;
  logic [6:0]  mask_address;
  logic [63:0] mask_write_data;

  // Clearing owns the port, so a configuration access during clearing is dropped.
  assign mask_enable     = clearing || cfg_request || read;
  assign mask_write      = clearing || (cfg_request && cfg_write);
  assign mask_write_data = clearing ? '0 : cfg_write_data;

  always_comb begin
    if (clearing)
      mask_address = clear_address;
    else if (cfg_request)
      mask_address = cfg_address;
    else
      mask_address = read_partition;
  end

  nx_sram_1rw_128x64 u_mask (
    .clk          (clk),
    .enable       (mask_enable),
    .write_enable (mask_write),
    .address      (mask_address),
    .write_data   (mask_write_data),
    .read_data    (mask_read_data)
  );

  // FIRE REGISTER (EDGE S+1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_valid <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      fire_valid <= fire;
      slot_error <= merge_valid && !merge_reevaluation && !fire && (!slot_in_mask || slot_already_set);
    end
  end

  always_ff @(posedge clk) begin
    fire_partition <= merge_partition;
    fire_epoch     <= merge_epoch;
  end

  assign busy = reevaluation_pending || merge_valid || fire_valid;

endmodule
