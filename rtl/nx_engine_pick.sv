// Credit counters, round-robin engine pick and the dispatch output register.
module nx_engine_pick
  import nx_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [ENGINES-1:0]       credit,
  input  logic                     credit_write,
  input  logic [ENGINES-1:0]       credit_write_engine,   // one-hot
  input  logic [3:0]               credit_write_value,
  output logic [ENGINES-1:0][3:0]  credit_count,

  input  logic [ENGINES-1:0]       queue_ge1,
  output logic [ENGINES-1:0]       grant,
  input  logic [63:0]              read_word,

  output logic                     disp_valid,
  output logic [63:0]              disp_data
);

  logic [ENGINES-1:0] credit_return;
  logic [ENGINES-1:0] credit_ge1;
  logic [ENGINES-1:0] credit_ge2;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] masked_eligible;
  logic [ENGINES-1:0] priority_mask;
  logic               picked;

  // CREDIT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= '0;
    else
      credit_return <= credit;
  end

  // ROUND-ROBIN PICK
  assign eligible        = queue_ge1 & credit_ge1;
  assign masked_eligible = eligible & priority_mask;

  always_comb begin
    if (|masked_eligible)
      grant = masked_eligible & (~masked_eligible + 1'b1);
    else
      grant = eligible & (~eligible + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (reset)
      priority_mask <= '0;
    else if (|eligible)
      priority_mask <= ~((grant << 1) - 1'b1);
  end

  // CREDIT COUNTERS
  // A software write wins over a credit return or a pick in the same cycle.
  for (genvar e = 0; e < ENGINES; e++) begin : gen_credit
    logic       write;
    logic       credit_ge3;
    logic [3:0] count_after_return;
    logic [3:0] count_after_pick;

    assign write              = credit_write && credit_write_engine[e];
    assign credit_ge3         = credit_count[e] >= 4'd3;
    assign count_after_return = credit_count[e] + (credit_return[e] && credit_count[e] != 4'd15);
    assign count_after_pick   = credit_return[e] ? credit_count[e] : credit_count[e] - 1'b1;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[e] <= '0;
        credit_ge1[e]   <= 1'b0;
        credit_ge2[e]   <= 1'b0;
      end else if (write) begin
        credit_count[e] <= credit_write_value;
        credit_ge1[e]   <= credit_write_value != 4'd0;
        credit_ge2[e]   <= credit_write_value >= 4'd2;
      end else begin
        credit_count[e] <= grant[e] ? count_after_pick : count_after_return;
        credit_ge1[e]   <= grant[e] ? (credit_return[e] ? credit_ge1[e] : credit_ge2[e]) : (credit_return[e] || credit_ge1[e]);
        credit_ge2[e]   <= grant[e] ? (credit_return[e] ? credit_ge2[e] : credit_ge3) : (credit_ge2[e] || (credit_return[e] && credit_ge1[e]));
      end
    end
  end

  // DISPATCH OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      picked     <= 1'b0;
      disp_valid <= 1'b0;
    end else begin
      picked     <= |eligible;
      disp_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    disp_data <= read_word;
  end

endmodule
