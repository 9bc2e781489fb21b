// Market-by-price delta generator of one publish slice

// Levels held a side, one bank each: 14 unless the design file defines MBP_DEPTH
`ifndef MBP_DEPTH
`define MBP_DEPTH 14
`endif

module mbp_slice #(
  parameter int DEPTH = `MBP_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Reserved event bits
  input  logic [127:0] ev_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [159:0] dl_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched in the netlist
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  localparam int GROUPS = (DEPTH + 3) / 4;

  // Resets
  logic                   reset;
  logic                   apb_reset;

  // Event pipeline
  logic                   phase;
  logic                   read_request;
  logic                   read_capture;
  logic                   row_capture;
  logic                   rank_capture;
  logic                   update_capture;
  logic [7:0]             read_row;
  logic                   read_needed;
  logic [7:0]             event_row;
  logic                   use_read;
  logic                   use_last;
  logic                   use_previous;
  logic                   event_add;
  logic                   event_remove;
  logic                   event_load;
  logic                   insert_allowed;
  logic                   load_zero;
  logic [23:0]            event_price;
  logic [27:0]            event_quantity;
  logic [11:0]            insert_count;
  logic [31:0]            event_sequence;

  // Rows
  logic [DEPTH-1:0][63:0] read_data;
  logic [DEPTH-1:0][63:0] level_word;
  logic [DEPTH-1:0][28:0] level_sum;
  logic [DEPTH-1:0][11:0] level_count;
  logic [DEPTH-1:0]       level_saturated;
  logic [DEPTH-1:0]       level_better;
  logic [DEPTH-1:0]       level_changing;
  logic [DEPTH-1:0]       level_removing;
  logic [8:0][63:0]       window_word;
  logic [DEPTH-1:0][63:0] result;
  logic [DEPTH-1:0][63:0] result_previous;
  logic [DEPTH-1:0]       write_mask;
  logic                   row_fresh;
  logic                   found;
  logic                   deleting;
  logic                   inserting;
  logic                   level7_held;
  logic                   level8_held;
  logic                   full;

  // Delta descriptors
  logic                   classified;
  logic [1:0]             delta_count;
  logic [7:0]             delta_row;
  logic [31:0]            delta_sequence;
  logic [1:0]             first_action;
  logic [2:0]             first_level;
  logic [23:0]            first_price;
  logic [27:0]            first_quantity;
  logic [11:0]            first_count;
  logic                   first_last;
  logic                   first_edge;
  logic [2:0]             second_level;
  logic [23:0]            second_price;
  logic [27:0]            second_quantity;
  logic [11:0]            second_count;
  logic                   second_edge;

  // Registers and status
  logic                   pause;
  logic                   hold;
  logic                   output_shut;
  logic                   delta_sent;
  logic                   count_event;
  logic                   count_delta;
  logic                   count_drop;
  logic                   count_miss;
  logic                   count_stall;
  logic                   in_flight;
  logic                   queue_busy;
  logic                   serve;
  logic                   serve_write;
  logic [3:0]             serve_index;
  logic [31:0]            serve_wdata;
  logic [31:0]            read_data_register;

  assign scan_out = '0;

  mbp_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  mbp_reset_sync #(
    .STAGES (2)
  ) u_apb_reset (
    .clk           (pclk),
    .reset_n_async (presetn),
    .reset         (apb_reset)
  );

  // Under HOLD an empty output register is no place for a delta
  assign output_shut = hold & !dl_valid;

  mbp_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data[105:0]),
    .pause          (pause),
    .output_shut    (output_shut),
    .delta_sent     (delta_sent),
    .classified     (classified),
    .delta_count    (delta_count),
    .phase          (phase),
    .read_request   (read_request),
    .read_capture   (read_capture),
    .row_capture    (row_capture),
    .rank_capture   (rank_capture),
    .update_capture (update_capture),
    .read_row       (read_row),
    .read_needed    (read_needed),
    .event_row      (event_row),
    .use_read       (use_read),
    .use_last       (use_last),
    .use_previous   (use_previous),
    .event_add      (event_add),
    .event_remove   (event_remove),
    .event_load     (event_load),
    .insert_allowed (insert_allowed),
    .load_zero      (load_zero),
    .event_price    (event_price),
    .event_quantity (event_quantity),
    .insert_count   (insert_count),
    .event_sequence (event_sequence),
    .count_event    (count_event),
    .in_flight      (in_flight)
  );

  // Bank groups of four levels
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int FIRST = 4 * group;
    localparam int BANKS = DEPTH - FIRST < 4 ? DEPTH - FIRST : 4;

    mbp_bank_group #(
      .BANKS (BANKS)
    ) u_bank_group (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .read_request  (read_request),
      .read_needed   (read_needed),
      .read_row      (read_row),
      .write_request (update_capture),
      .write_row     (event_row),
      .write_mask    (write_mask[FIRST +: BANKS]),
      .read_capture  (read_capture),
      .write_data    (result[FIRST +: BANKS]),
      .read_data     (read_data[FIRST +: BANKS]),
      .write_slot    (!phase),
      .writing       (classified),
      .writing_row   (delta_row)
    );
  end

  mbp_rank #(
    .DEPTH (DEPTH)
  ) u_rank (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .row_capture     (row_capture),
    .rank_capture    (rank_capture),
    .read_data       (read_data),
    .result          (result),
    .result_previous (result_previous),
    .use_read        (use_read),
    .use_last        (use_last),
    .use_previous    (use_previous),
    .event_side      (event_row[0]),
    .event_add       (event_add),
    .event_remove    (event_remove),
    .event_load      (event_load),
    .insert_allowed  (insert_allowed),
    .load_zero       (load_zero),
    .event_price     (event_price),
    .event_quantity  (event_quantity),
    .insert_count    (insert_count),
    .level_word      (level_word),
    .level_sum       (level_sum),
    .level_count     (level_count),
    .level_saturated (level_saturated),
    .level_better    (level_better),
    .level_changing  (level_changing),
    .level_removing  (level_removing),
    .found           (found),
    .inserting       (inserting),
    .level7_held     (level7_held),
    .level8_held     (level8_held),
    .full            (full)
  );

  // The row held nothing valid: neither read nor forwarded, so its level words
  // are taken as empty and its banks hold any content
  assign row_fresh = !use_read & !use_last & !use_previous;

  mbp_update #(
    .DEPTH (DEPTH)
  ) u_update (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_capture  (update_capture),
    .level_word      (level_word),
    .level_sum       (level_sum),
    .level_count     (level_count),
    .level_saturated (level_saturated),
    .level_better    (level_better),
    .level_changing  (level_changing),
    .level_removing  (level_removing),
    .found           (found),
    .inserting       (inserting),
    .full            (full),
    .insert_allowed  (insert_allowed),
    .row_fresh       (row_fresh),
    .event_add       (event_add),
    .event_load      (event_load),
    .event_price     (event_price),
    .event_quantity  (event_quantity),
    .insert_count    (insert_count),
    .window_word     (window_word),
    .deleting        (deleting),
    .result          (result),
    .result_previous (result_previous),
    .write_mask      (write_mask),
    .count_drop      (count_drop),
    .count_miss      (count_miss)
  );

  mbp_window u_window (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_capture  (update_capture),
    .applied_word    (window_word),
    .level_better    (level_better[7:0]),
    .level_changing  (level_changing[7:0]),
    .level_removing  (level_removing[7:0]),
    .deleting        (deleting),
    .inserting       (inserting),
    .level7_held     (level7_held),
    .level8_held     (level8_held),
    .event_row       (event_row),
    .event_price     (event_price),
    .event_quantity  (event_quantity),
    .insert_count    (insert_count),
    .event_sequence  (event_sequence),
    .classified      (classified),
    .delta_count     (delta_count),
    .delta_row       (delta_row),
    .delta_sequence  (delta_sequence),
    .first_action    (first_action),
    .first_level     (first_level),
    .first_price     (first_price),
    .first_quantity  (first_quantity),
    .first_count     (first_count),
    .first_last      (first_last),
    .first_edge      (first_edge),
    .second_level    (second_level),
    .second_price    (second_price),
    .second_quantity (second_quantity),
    .second_count    (second_count),
    .second_edge     (second_edge)
  );

  mbp_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .classified      (classified),
    .delta_count     (delta_count),
    .delta_row       (delta_row),
    .delta_sequence  (delta_sequence),
    .first_action    (first_action),
    .first_level     (first_level),
    .first_price     (first_price),
    .first_quantity  (first_quantity),
    .first_count     (first_count),
    .first_last      (first_last),
    .first_edge      (first_edge),
    .second_level    (second_level),
    .second_price    (second_price),
    .second_quantity (second_quantity),
    .second_count    (second_count),
    .second_edge     (second_edge),
    .hold            (hold),
    .dl_valid        (dl_valid),
    .dl_ready        (dl_ready),
    .dl_data         (dl_data),
    .delta_sent      (delta_sent),
    .count_delta     (count_delta),
    .count_stall     (count_stall),
    .queue_busy      (queue_busy)
  );

  mbp_regs #(
    .DEPTH (DEPTH)
  ) u_regs (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .serve             (serve),
    .serve_write       (serve_write),
    .serve_index       (serve_index),
    .serve_wdata       (serve_wdata),
    .read_data         (read_data_register),
    .count_event       (count_event),
    .count_delta       (count_delta),
    .count_drop        (count_drop),
    .count_miss        (count_miss),
    .count_stall       (count_stall),
    .status_in_flight  (in_flight),
    .status_queue_busy (queue_busy),
    .pause             (pause),
    .hold              (hold)
  );

  mbp_reg_cdc #(
    .DEPTH (DEPTH)
  ) u_reg_cdc (
    .clk         (clk),
    .core_reset  (reset),
    .pclk        (pclk),
    .preset      (apb_reset),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .serve       (serve),
    .serve_write (serve_write),
    .serve_index (serve_index),
    .serve_wdata (serve_wdata),
    .read_data   (read_data_register)
  );

endmodule
