// Delta queue and delta port. A classified event pushes its first delta and,
// one cycle later, its second. A push goes straight into the output register
// when the queue ahead of it is empty and the register is free, and into a
// queue of eleven entries otherwise. The credits taken at the event port keep
// the queue from overflowing. While hold is set no delta enters the output
// register: one that is offered stays offered until taken, and pushes queue.
module mbp_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         classified,
  input  logic [1:0]   delta_count,
  input  logic [7:0]   delta_row,
  input  logic [31:0]  delta_sequence,
  input  logic [1:0]   first_action,
  input  logic [2:0]   first_level,
  input  logic [23:0]  first_price,
  input  logic [27:0]  first_quantity,
  input  logic [11:0]  first_count,
  input  logic         first_last,
  input  logic         first_edge,
  input  logic [2:0]   second_level,
  input  logic [23:0]  second_price,
  input  logic [27:0]  second_quantity,
  input  logic [11:0]  second_count,
  input  logic         second_edge,

  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [159:0] dl_data,

  output logic         delta_sent,
  output logic         count_delta,
  output logic         count_stall,
  output logic         queue_busy
);

  localparam int ENTRIES = 11;
  localparam int WIDTH = 111;
  localparam logic [1:0] ACTION_INSERT = 2'd0;

  logic                          second_pending;
  logic                          push_first;
  logic                          push;
  logic [WIDTH-1:0]              first_word;
  logic [WIDTH-1:0]              second_word;
  logic [WIDTH-1:0]              push_word;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [3:0]                    write_pointer;
  logic [3:0]                    read_pointer;
  logic [3:0]                    fill;
  logic                          queue_empty;
  logic                          output_free;
  logic                          output_open;
  logic                          bypass;
  logic                          enqueue;
  logic                          pop;
  logic [WIDTH-1:0]              head_word;
  logic [WIDTH-1:0]              output_word;

  // Delta formatter
  assign first_word = {first_edge, first_last, delta_sequence, first_count, first_quantity,
                       first_price, first_level, delta_row, first_action};
  assign second_word = {second_edge, 1'b1, delta_sequence, second_count, second_quantity,
                        second_price, second_level, delta_row, ACTION_INSERT};

  assign push_first = classified & (delta_count != 2'd0);
  assign push = push_first | second_pending;
  assign push_word = second_pending ? second_word : first_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= classified & (delta_count == 2'd2);
    end
  end

  // Queue control
  assign queue_empty = fill == 4'd0;
  assign output_free = !dl_valid | dl_ready;
  assign output_open = output_free & !hold;
  assign pop = !queue_empty & output_open;
  assign bypass = queue_empty & output_open;
  assign enqueue = push & !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer == 4'(ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      fill <= fill + {3'd0, enqueue} - {3'd0, pop};
    end
  end

  // Queue entries
  // Every push writes the entry at the write pointer, also when it bypasses
  // the queue, to keep dl_ready out of the clock gate enables.
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    mbp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entry[index] = word;
  end

  // Queue head
  always_comb begin
    head_word = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer == 4'(index)) begin
        head_word = head_word | entry[index];
      end
    end
  end

  // Output register
  // A plain load enable, since dl_ready comes too late for a clock gate.
  always_ff @(posedge clk) begin
    if (output_open & (pop | push)) begin
      output_word <= queue_empty ? push_word : head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dl_valid <= 1'b0;
    end else begin
      dl_valid <= !output_free | pop | (push & !hold);
    end
  end

  assign dl_data = {{(160 - WIDTH){1'b0}}, output_word};

  // Transfers, stalls and status
  assign delta_sent = dl_valid & dl_ready;
  assign queue_busy = dl_valid | !queue_empty | push;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_delta <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      count_delta <= delta_sent;
      count_stall <= dl_valid & !dl_ready;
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

  // The credits must keep a push from meeting a full queue
  push_finds_room: assert property (@(posedge clk) disable iff (reset)
    reset_applied && enqueue |-> fill < 4'(ENTRIES));
`endif

endmodule
