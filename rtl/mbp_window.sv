// Window classifier. The position of the update is compared with the
// published window of eight levels, and the update becomes no delta, a
// change, a delete followed by the promotion of level 8, or the demotion of
// level 7 followed by an insert. The descriptors of both deltas are registered
// beside the result row.
module mbp_window (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             update_capture,

  input  logic [8:0][63:0] applied_word,
  input  logic [7:0]       level_better,
  input  logic [7:0]       level_changing,
  input  logic [7:0]       level_removing,
  input  logic             deleting,
  input  logic             inserting,
  input  logic             level7_held,
  input  logic             level8_held,
  input  logic [7:0]       event_row,
  input  logic [23:0]      event_price,
  input  logic [27:0]      event_quantity,
  input  logic [11:0]      insert_count,
  input  logic [31:0]      event_sequence,

  output logic             classified,
  output logic [1:0]       delta_count,
  output logic [7:0]       delta_row,
  output logic [31:0]      delta_sequence,
  output logic [1:0]       first_action,
  output logic [2:0]       first_level,
  output logic [23:0]      first_price,
  output logic [27:0]      first_quantity,
  output logic [11:0]      first_count,
  output logic             first_last,
  output logic             first_edge,
  output logic [2:0]       second_level,
  output logic [23:0]      second_price,
  output logic [27:0]      second_quantity,
  output logic [11:0]      second_count,
  output logic             second_edge
);

  localparam logic [1:0] ACTION_INSERT = 2'd0;
  localparam logic [1:0] ACTION_CHANGE = 2'd1;
  localparam logic [1:0] ACTION_DELETE = 2'd2;

  logic [7:0]  window_match;
  logic        in_window;
  logic        change_delta;
  logic        delete_delta;
  logic        insert_delta;
  logic        demote;
  logic        promote;
  logic [7:0]  rank_edge;
  logic [2:0]  match_level;
  logic [2:0]  rank_level;
  logic [27:0] change_quantity;
  logic [11:0] change_count;
  logic        descriptor_clk;

  logic [1:0]  next_count;
  logic [1:0]  next_action;
  logic [2:0]  next_level;
  logic [23:0] next_price;
  logic [27:0] next_quantity;
  logic [11:0] next_order_count;
  logic        next_last;
  logic        next_edge;

  // Position against the window
  assign window_match = level_changing | level_removing;
  assign in_window = |window_match;
  assign change_delta = in_window & !deleting;
  assign delete_delta = in_window & deleting;
  assign insert_delta = inserting & !level_better[7];
  assign demote = insert_delta & level7_held;
  assign promote = delete_delta & level8_held;

  // Level of the match and of the rank
  assign rank_edge = ~level_better & {level_better[6:0], 1'b1};

  always_comb begin
    match_level = '0;
    rank_level = '0;
    change_quantity = '0;
    change_count = '0;
    for (int level = 0; level < 8; level++) begin
      if (window_match[level]) begin
        match_level = match_level | 3'(level);
        change_quantity = change_quantity | applied_word[level][51:24];
        change_count = change_count | applied_word[level][63:52];
      end
      if (rank_edge[level]) begin
        rank_level = rank_level | 3'(level);
      end
    end
  end

  // First delta
  always_comb begin
    next_action = ACTION_INSERT;
    next_level = rank_level;
    next_price = event_price;
    next_quantity = event_quantity;
    next_order_count = insert_count;
    next_last = 1'b1;
    next_edge = 1'b0;
    if (change_delta) begin
      next_action = ACTION_CHANGE;
      next_level = match_level;
      next_quantity = change_quantity;
      next_order_count = change_count;
    end else if (delete_delta) begin
      next_action = ACTION_DELETE;
      next_level = match_level;
      next_quantity = '0;
      next_order_count = '0;
      next_last = !level8_held;
    end else if (demote) begin
      next_action = ACTION_DELETE;
      next_level = 3'd7;
      next_price = applied_word[7][23:0];
      next_quantity = '0;
      next_order_count = '0;
      next_last = 1'b0;
      next_edge = 1'b1;
    end
  end

  // Number of deltas
  always_comb begin
    if (change_delta | delete_delta | insert_delta) begin
      next_count = (demote | promote) ? 2'd2 : 2'd1;
    end else begin
      next_count = 2'd0;
    end
  end

  // Descriptor register
  mbp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (update_capture),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    delta_count <= next_count;
    delta_row <= event_row;
    delta_sequence <= event_sequence;
    first_action <= next_action;
    first_level <= next_level;
    first_price <= next_price;
    first_quantity <= next_quantity;
    first_count <= next_order_count;
    first_last <= next_last;
    first_edge <= next_edge;
    second_level <= deleting ? 3'd7 : rank_level;
    second_price <= deleting ? applied_word[8][23:0] : event_price;
    second_quantity <= deleting ? applied_word[8][51:24] : event_quantity;
    second_count <= deleting ? applied_word[8][63:52] : insert_count;
    second_edge <= deleting;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      classified <= 1'b0;
    end else begin
      classified <= update_capture;
    end
  end

endmodule
