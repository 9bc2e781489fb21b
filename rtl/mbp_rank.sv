// Rank stage of the update loop. The forward select takes each level from the
// row read from the banks, from the result of the last issued event or from
// the held result before it, or clears it when the row is not valid. Every
// level is compared with the event price, and its quantity meets the event
// quantity in one adder, so that the new quantity and count of every level
// are ready at once. The update stage only has to select among them.
module mbp_rank #(
  parameter int DEPTH = 14
) (
  input  logic                   clk,
  // Only the assertions read the reset
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   row_capture,
  input  logic                   rank_capture,

  input  logic [DEPTH-1:0][63:0] read_data,
  input  logic [DEPTH-1:0][63:0] result,
  input  logic [DEPTH-1:0][63:0] result_previous,

  input  logic                   use_read,
  input  logic                   use_last,
  input  logic                   use_previous,
  input  logic                   event_side,
  input  logic                   event_add,
  input  logic                   event_remove,
  input  logic                   event_load,
  input  logic                   insert_allowed,
  input  logic                   load_zero,
  input  logic [23:0]            event_price,
  input  logic [27:0]            event_quantity,
  input  logic [11:0]            insert_count,

  output logic [DEPTH-1:0][63:0] level_word,
  output logic [DEPTH-1:0][28:0] level_sum,
  output logic [DEPTH-1:0][11:0] level_count,
  output logic [DEPTH-1:0]       level_saturated,
  output logic [DEPTH-1:0]       level_better,
  output logic [DEPTH-1:0]       level_changing,
  output logic [DEPTH-1:0]       level_removing,
  output logic                   found,
  output logic                   inserting,
  output logic                   level7_held,
  output logic                   level8_held,
  output logic                   full
);

  localparam logic [11:0] COUNT_MAX = '1;

  logic                   row_clk;
  logic                   rank_clk;
  logic [DEPTH-1:0][63:0] row;
  logic [DEPTH-1:0][63:0] word;
  logic [DEPTH-1:0][28:0] sum;
  logic [DEPTH-1:0][11:0] new_count;
  logic [DEPTH-1:0]       saturated;
  logic [DEPTH-1:0]       held;
  logic [DEPTH-1:0]       better;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       empties;
  logic [27:0]            operand;
  logic                   subtract;
  logic                   any_match;
  logic                   any_insert;

  // Adder operand, complemented for a reduce or remove
  assign subtract = !event_add & !event_load;
  assign operand = subtract ? ~event_quantity : event_quantity;

  // Row register
  mbp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= read_data;
  end

  for (genvar level = 0; level < DEPTH; level++) begin : gen_level
    logic [23:0] price;
    logic [27:0] quantity;
    logic [11:0] count;
    logic        equal;
    logic        higher;
    logic        covered;

    // Forward select, AND-OR so that no select gives an empty level
    assign word[level] = (row[level] & {64{use_read}})
                       | (result[level] & {64{use_last}})
                       | (result_previous[level] & {64{use_previous}});

    assign price = word[level][23:0];
    assign quantity = word[level][51:24];
    assign count = word[level][63:52];

    // Price compares
    assign held[level] = |count;
    assign equal = price == event_price;
    assign higher = price > event_price;
    assign better[level] = held[level] & (event_side ? !higher & !equal : higher);
    assign match[level] = held[level] & equal;

    // Quantity sum or difference. The carry out is the overflow of an add,
    // and for a reduce or remove it is set when nothing had to be borrowed.
    assign sum[level] = {1'b0, quantity} + {1'b0, operand} + {28'd0, subtract};
    assign saturated[level] = &quantity;
    assign covered = event_quantity >= quantity;
    assign empties[level] = event_load ? load_zero : subtract & !saturated[level] & covered;

    always_comb begin
      if (event_load) begin
        new_count[level] = insert_count;
      end else if (event_add) begin
        new_count[level] = count == COUNT_MAX ? count : count + 12'd1;
      end else if (event_remove && count != 12'd1) begin
        new_count[level] = count - 12'd1;
      end else begin
        new_count[level] = count;
      end
    end
  end

`ifndef SYNTHESIS
  // Assertions
  // They start after the first edge with the reset asserted, since a random
  // start holds any state until then. The flag is cleared by its declaration
  // and goes into each antecedent, because disable iff would read the value
  // that the same edge has just written.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  // The write masks count on empty levels being all-zero words, behind every
  // held level of the row
  for (genvar level = 0; level < DEPTH; level++) begin : gen_empty
    empty_level_zero: assert property (@(posedge clk)
      reset_applied && rank_capture && !held[level] |-> word[level] == '0);
    if (level + 1 < DEPTH) begin : gen_packed
      held_levels_packed: assert property (@(posedge clk)
        reset_applied && rank_capture && held[level + 1] |-> held[level]);
    end
  end
`endif

  // Insert or not
  assign any_match = |match;
  assign any_insert = !any_match & insert_allowed & !better[DEPTH-1];

  // Rank register
  mbp_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_capture),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    level_word <= word;
    level_sum <= sum;
    level_count <= new_count;
    level_saturated <= saturated;
    level_better <= better;
    level_changing <= match & ~empties;
    level_removing <= match & empties;
    found <= any_match;
    inserting <= any_insert;
    level7_held <= held[7];
    level8_held <= held[8];
    full <= held[DEPTH-1];
  end

endmodule
