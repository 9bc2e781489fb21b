// Update stage of the update loop. The matching level takes its new quantity
// and count, chosen from the rank stage's sum by the opcode and saturation.
// Then every level not better than the event price takes the next level's
// word for a delete, or the new level or the previous level's word for an
// insert. The result row and a held copy of the result before it load only
// for an event. The write mask names the levels whose word the event may
// change, so that only their banks are written; a row that held nothing valid
// is written whole, since its banks hold any content.
module mbp_update #(
  parameter int DEPTH = 14
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   update_capture,

  input  logic [DEPTH-1:0][63:0] level_word,
  input  logic [DEPTH-1:0][28:0] level_sum,
  input  logic [DEPTH-1:0][11:0] level_count,
  input  logic [DEPTH-1:0]       level_saturated,
  input  logic [DEPTH-1:0]       level_better,
  input  logic [DEPTH-1:0]       level_changing,
  input  logic [DEPTH-1:0]       level_removing,
  input  logic                   found,
  input  logic                   inserting,
  input  logic                   full,
  input  logic                   insert_allowed,
  input  logic                   row_fresh,
  input  logic                   event_add,
  input  logic                   event_load,
  input  logic [23:0]            event_price,
  input  logic [27:0]            event_quantity,
  input  logic [11:0]            insert_count,

  output logic [8:0][63:0]       window_word,
  output logic                   deleting,
  output logic [DEPTH-1:0][63:0] result,
  output logic [DEPTH-1:0][63:0] result_previous,
  output logic [DEPTH-1:0]       write_mask,
  output logic                   count_drop,
  output logic                   count_miss
);

  localparam logic [27:0] QUANTITY_MAX = '1;

  logic [DEPTH-1:0][63:0] applied_word;
  logic [63:0]            insert_word;
  logic [DEPTH-1:0][63:0] next_row;
  logic [DEPTH-1:0]       held;
  logic                   result_clk;

  assign insert_word = {insert_count, event_quantity, event_price};
  assign deleting = |level_removing;
  assign window_word = applied_word[8:0];

  for (genvar level = 0; level < DEPTH; level++) begin : gen_held
    assign held[level] = |level_word[level][63:52];
  end

  for (genvar level = 0; level < DEPTH; level++) begin : gen_level
    logic [28:0] sum;
    logic [27:0] new_quantity;
    logic [63:0] following;
    logic [63:0] preceding;
    logic        preceding_better;
    logic        keep;
    logic        neighbour_held;

    // New quantity: a saturated level stays at the maximum under add, reduce and remove
    assign sum = level_sum[level];

    always_comb begin
      if (event_load) begin
        new_quantity = event_quantity;
      end else if (event_add) begin
        new_quantity = sum[28] ? QUANTITY_MAX : sum[27:0];
      end else if (level_saturated[level]) begin
        new_quantity = QUANTITY_MAX;
      end else begin
        new_quantity = sum[28] ? sum[27:0] : '0;
      end
    end

    assign applied_word[level] = level_changing[level]
                               ? {level_count[level], new_quantity, level_word[level][23:0]}
                               : level_word[level];

    // Level shift and update select
    if (level + 1 < DEPTH) begin : gen_following
      assign following = level_word[level + 1];
    end else begin : gen_last
      assign following = '0;
    end

    if (level > 0) begin : gen_preceding
      assign preceding = level_word[level - 1];
      assign preceding_better = level_better[level - 1];
    end else begin : gen_first
      assign preceding = '0;
      assign preceding_better = 1'b1;
    end

    // Held levels sit at the front of the row, so a shifted level can only
    // change where it or the level before it holds a word. Level 0 takes the
    // inserted word into an empty row.
    if (level == 0) begin : gen_held_first
      assign neighbour_held = 1'b1;
    end else begin : gen_held_next
      assign neighbour_held = held[level - 1];
    end

    assign keep = level_better[level] | !(deleting | inserting);

    // A kept level changes only where the event matched it
    assign write_mask[level] = row_fresh | level_changing[level] | (!keep & (held[level] | neighbour_held));

    always_comb begin
      if (keep) begin
        next_row[level] = applied_word[level];
      end else if (deleting) begin
        next_row[level] = following;
      end else if (preceding_better) begin
        next_row[level] = insert_word;
      end else begin
        next_row[level] = preceding;
      end
    end
  end

  // Result register and held copy
  mbp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (update_capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= next_row;
    result_previous <= result;
  end

  // Drop and miss strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_drop <= update_capture & !found & insert_allowed & full;
      count_miss <= update_capture & !found & !insert_allowed;
    end
  end

endmodule
