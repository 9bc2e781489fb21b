// Core-side registers: CONTROL, STATUS, the five event counters, HOLD and the
// read snapshot. The register crossing hands over each access as a one-cycle
// serve. A write serve of index 1 loads CONTROL, one of index 13 loads HOLD,
// and a read serve loads the indexed register into read_data, which then holds
// until the next serve.
module mbp_regs #(
  parameter int DEPTH = 14
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        serve,
  input  logic        serve_write,
  input  logic [3:0]  serve_index,
  input  logic [31:0] serve_wdata,
  output logic [31:0] read_data,

  input  logic        count_event,
  input  logic        count_delta,
  input  logic        count_drop,
  input  logic        count_miss,
  input  logic        count_stall,

  input  logic        status_in_flight,
  input  logic        status_queue_busy,

  output logic        pause,
  output logic        hold
);

  localparam int COUNTERS = 5;

  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_EVENTS = 4'd4;
  localparam logic [3:0] INDEX_DELTAS = 4'd5;
  localparam logic [3:0] INDEX_DROPS = 4'd6;
  localparam logic [3:0] INDEX_MISSES = 4'd7;
  localparam logic [3:0] INDEX_STALLS = 4'd8;
  localparam logic [3:0] INDEX_HOLD = 4'd13;

  logic                control_pause;
  logic                control_clear;
  logic                hold_bit;
  logic [COUNTERS-1:0] strobe;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         selected;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      control_pause <= 1'b0;
      control_clear <= 1'b0;
    end else if (serve && serve_write && serve_index == INDEX_CONTROL) begin
      control_pause <= serve_wdata[0];
      control_clear <= serve_wdata[1];
    end
  end

  assign pause = control_pause;

  // HOLD, a register of its own so that writes of CONTROL leave it alone
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_bit <= 1'b0;
    end else if (serve && serve_write && serve_index == INDEX_HOLD) begin
      hold_bit <= serve_wdata[0];
    end
  end

  assign hold = hold_bit;

  // Counters
  assign strobe = {count_stall, count_miss, count_drop, count_delta, count_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    // A gated edge stands for the strobe, so the count has no enable of its
    // own. The gate also opens on reset and clear, or the counter would see
    // no edge during a reset and keep its power-up value.
    mbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (strobe[i] | control_clear | reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset || control_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // Read snapshot
  always_comb begin
    case (serve_index)
      INDEX_CONTROL: selected = {30'd0, control_clear, control_pause};
      INDEX_STATUS:  selected = {30'd0, status_queue_busy, status_in_flight};
      INDEX_EVENTS:  selected = counter[0];
      INDEX_DELTAS:  selected = counter[1];
      INDEX_DROPS:   selected = counter[2];
      INDEX_MISSES:  selected = counter[3];
      INDEX_STALLS:  selected = counter[4];
      INDEX_HOLD:    selected = {31'd0, hold_bit};
      default:       selected = '0;
    endcase
  end

  // read_data has no reset on purpose. The APB side may capture it after a
  // core reset has begun, from a serve just before that reset, and a reset
  // here would change it under the capture.
  always_ff @(posedge clk) begin
    if (serve && !serve_write) begin
      read_data <= selected;
    end
  end

endmodule
