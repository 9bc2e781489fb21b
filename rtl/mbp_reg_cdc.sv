// APB3 slave on pclk and the crossing of register accesses into clk. ID,
// unmapped offsets and writes to read-only registers are answered on this
// side. Every other access goes to the core by a four-phase request and
// acknowledge, with index, write flag and data held here while the request
// is up, and is answered once the acknowledge has come back.
module mbp_reg_cdc #(
  parameter int DEPTH = 14
) (
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        core_reset,
  output logic        serve,
  output logic        serve_write,
  output logic [3:0]  serve_index,
  output logic [31:0] serve_wdata,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = {24'h4D4250, 8'(DEPTH)};

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_RESERVED = 4'd3;
  localparam logic [3:0] INDEX_LAST = 4'd8;
  localparam logic [3:0] INDEX_HOLD = 4'd13;

  logic [3:0] index;
  logic       mapped;
  logic       core_access;

  logic       ack;
  logic       ack_sync;
  logic       core_in_reset;
  logic       request;
  logic [1:0] quiet;
  logic       settled;
  logic       start;
  logic       raise;
  logic       answer_local;
  logic       answer_refused;
  logic       answer_core;

  logic       held_write;
  logic [3:0] held_index;
  logic [1:0] held_data;

  logic       request_sync;
  logic       take;
  logic [1:0] serve_data;

  // Decode
  // A transfer is decided as soon as psel is seen, from its setup phase on,
  // and pready is registered, so penable is not needed.
  assign index = paddr[5:2];
  assign mapped = paddr[11:6] == 6'd0 && (index != INDEX_RESERVED && index <= INDEX_LAST || index == INDEX_HOLD);
  assign core_access = mapped && (pwrite ? index == INDEX_CONTROL || index == INDEX_HOLD : index != INDEX_ID);

  // Core state seen from pclk
  // Both copies reset to 1, the acknowledge to busy and the core to in reset,
  // so that neither can pass for a fresh go-ahead after an APB reset.
  mbp_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (ack),
    .q     (ack_sync)
  );

  mbp_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // Transfer control
  // No transfer is decided until quiet has filled, two edges after the
  // request falls or the APB reset ends, so both copies then hold samples
  // taken after the core has seen the request fall (the core reacts within
  // about five clk cycles). Otherwise an acknowledge cleared by a core reset
  // could let a new request out just as the core serves the old one again,
  // and that acknowledge would answer the new request.
  assign settled = quiet[1];
  assign start = psel && !pready && !request && settled;
  assign answer_local = start && !core_access;
  assign answer_refused = start && core_access && core_in_reset;
  assign raise = start && core_access && !core_in_reset && !ack_sync;
  assign answer_core = request && ack_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      quiet <= 2'b00;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      quiet <= request ? 2'b00 : {quiet[0], 1'b1};
      request <= raise || (request && !ack_sync);
      pready <= answer_local || answer_refused || answer_core;
      if (answer_local) begin
        pslverr <= !mapped;
        prdata <= (mapped && !pwrite && index == INDEX_ID) ? ID_VALUE : '0;
      end else if (answer_refused) begin
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (answer_core) begin
        // read_data was loaded with the edge that raised the acknowledge, two
        // pclk edges or more ago, and holds until the next serve.
        pslverr <= 1'b0;
        prdata <= held_write ? '0 : read_data;
      end
    end
  end

  // Held access
  // Loaded only when a request is raised and never reset, so the values stay
  // put for as long as the core may take them, also after an APB reset has
  // dropped the request. Only CONTROL and HOLD are written, with two bits and
  // one.
  always_ff @(posedge pclk) begin
    if (raise) begin
      held_write <= pwrite;
      held_index <= index;
      held_data <= pwdata[1:0];
    end
  end

  // Core side
  mbp_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_sync)
  );

  // One serve a request, acknowledged until the request falls. A request
  // still up when the core reset ends is served afterwards.
  assign take = request_sync && !ack && !serve;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      serve <= 1'b0;
      ack <= 1'b0;
    end else begin
      serve <= take;
      ack <= serve || (ack && request_sync);
    end
  end

  // Request fields, taken with the request
  always_ff @(posedge clk) begin
    if (take) begin
      serve_write <= held_write;
      serve_index <= held_index;
      serve_data <= held_data;
    end
  end

  assign serve_wdata = {30'd0, serve_data};

endmodule
