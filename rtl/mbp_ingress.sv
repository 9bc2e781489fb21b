// Event port and issue stage. An event is accepted only in the cycles of one
// phase of a free-running phase bit, and only while two delta places are left
// for it, and its raw word is registered. One edge later it is issued: its row
// is looked up in the row-valid register and compared with the rows of the
// last two issued events, and the forward select is registered. The decoded
// event then moves on in registers that each hold it for two cycles.
module mbp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [105:0] ev_data,

  input  logic         pause,
  input  logic         output_shut,
  input  logic         delta_sent,
  input  logic         classified,
  input  logic [1:0]   delta_count,

  output logic         phase,
  output logic         read_request,
  output logic         read_capture,
  output logic         row_capture,
  output logic         rank_capture,
  output logic         update_capture,
  output logic [7:0]   read_row,
  output logic         read_needed,

  output logic [7:0]   event_row,
  output logic         use_read,
  output logic         use_last,
  output logic         use_previous,
  output logic         event_add,
  output logic         event_remove,
  output logic         event_load,
  output logic         insert_allowed,
  output logic         load_zero,
  output logic [23:0]  event_price,
  output logic [27:0]  event_quantity,
  output logic [11:0]  insert_count,
  output logic [31:0]  event_sequence,

  output logic         count_event,
  output logic         in_flight
);

  localparam int QUEUE_PLACES = 12;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_REMOVE = 2'd2;
  localparam logic [1:0] OP_LOAD = 2'd3;

  logic         accept;
  logic [5:0]   stage_valid;
  logic [3:0]   credits_used;
  logic [1:0]   credits_returned;

  logic         ingress_clk;
  logic [105:0] event_raw;
  logic [7:0]   ingress_row;

  logic         issue_clk;
  logic         issue_enable;
  logic [255:0] row_valid;
  logic [7:0]   last_row;
  logic [7:0]   previous_row;
  logic         last_valid;
  logic         previous_valid;
  logic         hit_last;
  logic         hit_previous;
  logic         issue_read;
  logic         issue_last;
  logic         issue_previous;

  logic [1:0]   opcode;
  logic [27:0]  raw_quantity;
  logic [11:0]  raw_count;
  logic         quantity_zero;
  logic         count_zero;
  logic         decode_add;
  logic         decode_load;

  logic         middle_clk;
  logic [7:0]   middle_row;
  logic         middle_read;
  logic         middle_last;
  logic         middle_previous;
  logic         middle_add;
  logic         middle_remove;
  logic         middle_load;
  logic         middle_allowed;
  logic         middle_load_zero;
  logic [23:0]  middle_price;
  logic [27:0]  middle_quantity;
  logic [11:0]  middle_count;
  logic [31:0]  middle_sequence;

  logic         late_clk;

  // Accept phase, ready and credits
  assign accept = ev_valid & ev_ready;
  assign credits_returned = classified ? 2'd2 - delta_count : 2'd0;

  // ev_ready is set from the credits one cycle ahead of the accept edge. No
  // event can be accepted in that cycle, so the credits can only fall meanwhile.
  // While HOLD keeps the output register empty, it takes no delta, so the places
  // are the queue's eleven and an event needs its two credits within those. A
  // delta still offered under HOLD keeps its place until it is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      ev_ready <= 1'b0;
      credits_used <= '0;
    end else begin
      phase <= !phase;
      ev_ready <= !phase & !pause & (credits_used <= 4'(QUEUE_PLACES - 2) - {3'd0, output_shut});
      credits_used <= credits_used + (accept ? 4'd2 : 4'd0) - {3'd0, delta_sent} - {2'd0, credits_returned};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], accept};
    end
  end

  assign read_request = stage_valid[0];
  assign read_capture = stage_valid[2];
  assign row_capture = stage_valid[3];
  assign rank_capture = stage_valid[4];
  assign update_capture = stage_valid[5];
  assign count_event = stage_valid[0];
  assign in_flight = |stage_valid;

  // Ingress register
  // The register loads whenever ev_ready is set, so that ev_valid, which
  // arrives late, stays out of the clock gate enable.
  mbp_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ev_ready),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    event_raw <= ev_data;
  end

  assign ingress_row = event_raw[9:2];
  assign read_row = ingress_row;

  // Issue: row-valid lookup, tag compares, forward select
  assign hit_last = last_valid & (last_row == ingress_row);
  assign hit_previous = previous_valid & (previous_row == ingress_row);

  // The banks are read only for a valid row that is not forwarded
  assign read_needed = row_valid[ingress_row] & !hit_last & !hit_previous;
  assign issue_enable = stage_valid[0] | reset;

  mbp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      row_valid <= '0;
      last_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      row_valid[ingress_row] <= 1'b1;
      last_valid <= 1'b1;
      previous_valid <= last_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    last_row <= ingress_row;
    previous_row <= last_row;
    issue_last <= hit_last;
    issue_previous <= hit_previous & !hit_last;
    issue_read <= read_needed;
  end

  // Event decode
  assign opcode = event_raw[1:0];
  assign raw_quantity = event_raw[61:34];
  assign raw_count = event_raw[73:62];
  assign quantity_zero = raw_quantity == '0;
  assign count_zero = raw_count == '0;
  assign decode_add = opcode == OP_ADD;
  assign decode_load = opcode == OP_LOAD;

  // Middle event register, edges 2 to 4
  mbp_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_row <= ingress_row;
    middle_read <= issue_read;
    middle_last <= issue_last;
    middle_previous <= issue_previous;
    middle_add <= decode_add;
    middle_remove <= opcode == OP_REMOVE;
    middle_load <= decode_load;
    middle_allowed <= (decode_add & !quantity_zero) | (decode_load & !quantity_zero & !count_zero);
    middle_load_zero <= quantity_zero | count_zero;
    middle_price <= event_raw[33:10];
    middle_quantity <= raw_quantity;
    middle_count <= decode_load ? raw_count : 12'd1;
    middle_sequence <= event_raw[105:74];
  end

  // Late event register, edges 4 to 6, read by the rank and update stages
  mbp_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    event_row <= middle_row;
    use_read <= middle_read;
    use_last <= middle_last;
    use_previous <= middle_previous;
    event_add <= middle_add;
    event_remove <= middle_remove;
    event_load <= middle_load;
    insert_allowed <= middle_allowed;
    load_zero <= middle_load_zero;
    event_price <= middle_price;
    event_quantity <= middle_quantity;
    insert_count <= middle_count;
    event_sequence <= middle_sequence;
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

  // The banks' read enable and the forward select take the same test
  read_test_matches_select: assert property (@(posedge clk) disable iff (reset)
    reset_applied && stage_valid[0] |=> issue_read == $past(read_needed));

  // A row whose write is still pending when this event reads it (the events
  // two and four edges ahead) must be forwarded to it.
  last_row_forwarded: assert property (@(posedge clk) disable iff (reset)
    reset_applied && stage_valid[1] && stage_valid[3] && (middle_row == ingress_row) |-> issue_last);
  pending_row_forwarded: assert property (@(posedge clk) disable iff (reset)
    reset_applied && stage_valid[1] && stage_valid[5] && (event_row == ingress_row) |-> issue_last || issue_previous);
`endif

endmodule
