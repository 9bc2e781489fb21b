// Extra testbench of mbp_slice for the HOLD register

`ifndef MBP_DEPTH
`define MBP_DEPTH 14
`endif

module mbp_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mbp_model_pkg::*;
  import mbp_source_pkg::*;

  // Levels a side, as the design under test: 14 unless the design file defines MBP_DEPTH
  localparam int DEPTH = `MBP_DEPTH;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EVENTS = 12'h010;
  localparam bit [11:0] REG_DELTAS = 12'h014;
  localparam bit [11:0] REG_DROPS = 12'h018;
  localparam bit [11:0] REG_MISSES = 12'h01C;
  localparam bit [11:0] REG_STALLS = 12'h020;
  localparam bit [11:0] REG_HOLD = 12'h034;
  localparam bit [31:0] ID_VALUE = {24'h4D4250, 8'(DEPTH)};

  // A write that needs the core acts at a clk edge this long after the edge that starts it
  localparam real EFFECT_MIN_NS = 3.2;
  localparam real EFFECT_MAX_NS = 4.8;
  localparam real NEVER = 1.0e12;

  localparam int QUEUE_PLACES = 12;
  localparam int HELD_PLACES = 11;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic ev_ready;
  logic [127:0] ev_data = '0;
  logic dl_valid;
  logic dl_ready = 1'b1;
  logic [159:0] dl_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mbp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .dl_valid(dl_valid),
    .dl_ready(dl_ready),
    .dl_data(dl_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "hold";
  int seed = 1;
  real period_ns = 0.8;

  mbp_model model;
  mbp_source source;
  mbp_random rng;
  mbp_random sink_rng;
  mbp_random noise;

  string phase = "start";
  int errors = 0;
  longint clk_edge = 0;
  realtime last_edge_time = 0.0;
  int low_edges = 0;
  int high_edges = 0;
  bit core_live = 1'b0;

  // Event source
  int rows[$];
  int mix = MIX_RANDOM;
  int duty = 100;
  longint gen_remaining = 0;
  bit offer_valid = 1'b0;
  bit [127:0] offer_word = '0;

  // Delta sink
  int sink_mode = SINK_READY;
  int sink_percent = 100;

  // Monitor state
  bit strict_timing = 1'b0;
  bit prev_ready = 1'b0;
  bit prev_dl_valid = 1'b0;
  bit prev_transfer = 1'b0;
  bit prev_resetting = 1'b1;
  logic [159:0] prev_dl_data = '0;
  longint present_since = 0;
  longint last_accept_edge = 0;
  longint last_transfer_edge = 0;
  longint accepted_total = 0;
  longint transferred_total = 0;
  longint discarded = 0;

  // Expected register state, and the clk edges between which it certainly holds: a write
  // started at pclk time S acts at some clk edge from S + 3.2 ns to S + 4.8 ns
  bit hold_expect = 1'b0;
  bit [1:0] control_expect = 2'b00;
  realtime held_from = NEVER;
  realtime held_to = NEVER;
  realtime paused_from = NEVER;
  realtime paused_to = NEVER;
  longint held_edges = 0;
  longint held_accepts = 0;
  int holds_done = 0;

  // Resume check after a release
  int resume_count = 0;
  bit resume_consecutive = 1'b0;
  realtime resume_deadline = 0.0;
  realtime resume_last = 0.0;
  int resume_seen = 0;
  int resumes_checked = 0;

  // Last APB transfer
  bit [31:0] apb_rdata = '0;
  bit apb_err = 1'b0;
  int apb_waits = 0;
  realtime apb_start_time = 0.0;
  realtime apb_done_time = 0.0;
  int apb_count = 0;

  // APB response watch
  bit apb_watch = 1'b0;
  logic [31:0] last_prdata = '0;
  logic last_pslverr = 1'b0;

  // Core reset times
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  int resets_done = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > 20) begin
      return;
    end
    $error("[%s] at %0.3f ns (clk edge %0d): %s", phase, $realtime, clk_edge, message);
    if (errors == 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.37);
    forever begin
      pclk = ~pclk;
      #(5.0);
    end
  end

  // Watchdog
  initial begin
    #(60000.0);
    $display("BENCH FAIL: watchdog after 60 us in phase %s", phase);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Monitor and drivers, sampled before each clk edge

  function automatic bit held_at(realtime edge_time);
    return edge_time > held_from && edge_time <= held_to;
  endfunction

  function automatic bit paused_at(realtime edge_time);
    return edge_time > paused_from && edge_time <= paused_to;
  endfunction

  // Deltas of events accepted at least eight edges ago are in the queue by now
  function automatic int classified_waiting();
    int total;
    total = 0;
    foreach (model.expected[i]) begin
      if (model.expected[i].tag <= clk_edge - 8) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic clk_step();
    bit accepted;
    bit transferred;
    bit resetting;
    bit quiet;
    bit started;
    int row;
    int waiting;
    int queued;
    longint latency;
    expected_t head;
    string message;

    clk_edge++;
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else if (low_edges > 0) begin
      low_edges = 0;
      high_edges = 1;
    end else if (high_edges < 1000000) begin
      high_edges++;
    end
    resetting = (low_edges > 0);
    accepted = (ev_valid === 1'b1) && (ev_ready === 1'b1);
    transferred = (dl_valid === 1'b1) && (dl_ready === 1'b1);
    started = 1'b0;

    if (core_live) begin
      // Handshake outputs
      quiet = (low_edges >= 5) || (high_edges >= 1 && high_edges <= 3);
      if ($isunknown(ev_ready) || $isunknown(dl_valid)) begin
        fail($sformatf("ev_ready %b dl_valid %b unknown", ev_ready, dl_valid));
      end
      if (quiet && (ev_ready !== 1'b0 || dl_valid !== 1'b0)) begin
        fail($sformatf("ev_ready %b dl_valid %b not 0 around a core reset", ev_ready, dl_valid));
      end
      if (dl_valid === 1'b1 && $isunknown(dl_data)) begin
        fail("dl_data unknown while dl_valid is 1");
      end
      if (ev_ready === 1'b1 && prev_ready) begin
        fail("ev_ready 1 in two consecutive cycles");
      end
      if (!resetting && ev_ready === 1'b1 && paused_at(last_edge_time)) begin
        fail($sformatf("ev_ready 1 from the clk edge at %0.3f ns, with CONTROL.pause loaded by %0.3f ns",
                       last_edge_time, paused_from));
      end
      if (strict_timing && !resetting && high_edges >= 8 && ev_ready === prev_ready) begin
        fail("ev_ready does not toggle with dl_ready held at 1");
      end

      // Output register: held until taken, and no new word while hold is 1
      if (prev_dl_valid && !prev_transfer && !resetting && !prev_resetting) begin
        if (dl_valid !== 1'b1 || dl_data !== prev_dl_data) begin
          fail($sformatf("dl_valid %b or dl_data changed before the transfer of %s", dl_valid,
                         describe_delta(prev_dl_data)));
        end
      end
      if (dl_valid === 1'b1 && (!prev_dl_valid || prev_transfer)) begin
        started = 1'b1;
        present_since = clk_edge - 1;
        if (!resetting && held_at(last_edge_time)) begin
          fail($sformatf("delta started at the clk edge at %0.3f ns, with HOLD loaded with 1 by %0.3f ns: %s",
                         last_edge_time, held_from, describe_delta(dl_data)));
        end
      end
      if (!resetting && held_at(last_edge_time)) begin
        held_edges++;
      end

      // First deltas after a release: the one waiting enters at the edge after HOLD is loaded
      // with 0, and the rest follow one a cycle when dl_ready is 1
      if (resume_count > 0 && !resetting) begin
        if (started) begin
          if (resume_seen == 0 && last_edge_time > resume_deadline) begin
            fail($sformatf("first delta after the release at the clk edge at %0.3f ns, due by %0.3f ns",
                           last_edge_time, resume_deadline));
          end else if (resume_seen > 0 && resume_consecutive &&
                       (last_edge_time - resume_last > period_ns * 1.5)) begin
            fail($sformatf("delta %0d of %0d waiting after the release started %0.3f ns after the one before",
                           resume_seen + 1, resume_count, last_edge_time - resume_last));
          end
          resume_last = last_edge_time;
          resume_seen++;
          if (resume_seen == resume_count) begin
            resume_count = 0;
            resumes_checked++;
          end
        end else if (resume_seen == 0 && last_edge_time > resume_deadline) begin
          fail($sformatf("%0d deltas waiting, none started by %0.3f ns after the release", resume_count,
                         resume_deadline));
          resume_count = 0;
        end
      end

      // Delta transfer
      if (transferred) begin
        if (!model.check_transfer(dl_data, head, message)) begin
          fail(message);
        end else if (strict_timing) begin
          latency = present_since - head.tag;
          if (head.first && latency != 7) begin
            fail($sformatf("first delta after %0d edges, not 7", latency));
          end else if (!head.first && latency != 8) begin
            fail($sformatf("second delta after %0d edges, not 8", latency));
          end
        end
        transferred_total++;
        last_transfer_edge = clk_edge;
      end
      if (dl_valid === 1'b1 && dl_ready !== 1'b1 && !resetting) begin
        model.stalls++;
      end

      // Event acceptance, within the queue's places: twelve, or eleven once HOLD is loaded with
      // 1 before the edge that raised ev_ready
      if (accepted) begin
        last_accept_edge = clk_edge;
        if (resetting) begin
          discarded++;
        end else begin
          waiting = model.outstanding();
          queued = waiting - ((dl_valid === 1'b1) ? 1 : 0);
          if (waiting > QUEUE_PLACES - 2) begin
            fail($sformatf("event accepted with %0d deltas waiting, of %0d places", waiting, QUEUE_PLACES));
          end
          if (held_at(last_edge_time)) begin
            held_accepts++;
            if (queued > HELD_PLACES - 2) begin
              fail($sformatf("event accepted under hold with %0d deltas queued behind the output register, of %0d places",
                             queued, HELD_PLACES));
            end
          end
          void'(model.apply(ev_data, clk_edge));
          source.accepted(ev_data);
          accepted_total++;
          row = {ev_data[9:3], ev_data[2]};
          if (!model.sane(row)) begin
            fail($sformatf("model book of row %0d is not sorted", row));
          end
        end
      end
      if (model.outstanding() > QUEUE_PLACES) begin
        fail($sformatf("%0d deltas waiting, more than the queue's %0d places", model.outstanding(), QUEUE_PLACES));
      end
    end

    // Nothing in flight survives the core reset
    if (low_edges == 4) begin
      model.core_reset();
      source.reset();
      offer_valid = 1'b0;
      resume_count = 0;
      core_live = 1'b1;
    end

    prev_ready = (ev_ready === 1'b1);
    prev_dl_valid = (dl_valid === 1'b1);
    prev_transfer = transferred;
    prev_dl_data = dl_data;
    prev_resetting = resetting;
    last_edge_time = $realtime;

    drive_source(accepted && !resetting);
    case (sink_mode)
      SINK_RANDOM: dl_ready <= sink_rng.below(100) < sink_percent;
      SINK_STALL: dl_ready <= 1'b0;
      default: dl_ready <= 1'b1;
    endcase
  endtask

  always @(posedge clk) begin
    clk_step();
  end

  task automatic drive_source(bit accepted);
    bit [63:0] high;
    bit [63:0] low;
    if (accepted) begin
      offer_valid = 1'b0;
      if (gen_remaining > 0) begin
        gen_remaining--;
      end
    end
    if (gen_remaining > 0 && rows.size() > 0 && rng.below(100) < duty) begin
      if (!offer_valid) begin
        offer_word = source.next_event(rows[rng.below(rows.size())], mix, model);
        offer_valid = 1'b1;
      end
      ev_valid <= 1'b1;
      ev_data <= offer_word;
    end else begin
      ev_valid <= 1'b0;
      if (noise.chance(40)) begin
        high = noise.next64();
        low = noise.next64();
        ev_data <= {high, low};
      end
    end
  endtask

  // APB responses change only with pready, and pready only in an access phase. The bus is
  // sampled between edges, free of the race with the master's updates.
  always @(negedge pclk) begin
    if (apb_watch && presetn === 1'b1) begin
      if (pready === 1'b1 && (psel !== 1'b1 || penable !== 1'b1)) begin
        fail("pready 1 outside an access phase");
      end
      if (pready !== 1'b1 && (prdata !== last_prdata || pslverr !== last_pslverr)) begin
        fail($sformatf("prdata %h pslverr %b changed from %h %b without pready", prdata, pslverr, last_prdata,
                       last_pslverr));
      end
    end
    last_prdata = prdata;
    last_pslverr = pslverr;
  end

  // ---------------------------------------------------------------------------
  // Sequencer helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic start_source(int count, int traffic_mix, int percent);
    @(negedge clk);
    mix = traffic_mix;
    duty = percent;
    gen_remaining = count;
    offer_valid = 1'b0;
  endtask

  task automatic stop_source();
    @(negedge clk);
    gen_remaining = 0;
  endtask

  // No event offered, every accepted event classified, every expected delta out
  task automatic drain(string what);
    longint since;
    stop_source();
    since = clk_edge;
    forever begin
      @(negedge clk);
      if (model.outstanding() == 0 && clk_edge - last_accept_edge > 16 && rst_n === 1'b1) begin
        break;
      end
      if (clk_edge - since > 3000 && clk_edge - last_transfer_edge > 1000) begin
        fail($sformatf("%s: %0d deltas never came out, the first %s", what, model.outstanding(),
                       describe_delta(model.expected[0].word)));
        model.expected.delete();
        break;
      end
    end
  endtask

  // Wait until ev_ready has stayed 0 for a stretch with an event offered
  task automatic wait_event_port_shut(int stretch, string what);
    int shut;
    longint since;
    shut = 0;
    since = clk_edge;
    while (shut < stretch) begin
      @(negedge clk);
      if (ev_ready === 1'b1) begin
        shut = 0;
      end else if (ev_valid === 1'b1) begin
        shut++;
      end
      if (clk_edge - since > 2000) begin
        fail($sformatf("%s: ev_ready did not stay 0 for %0d cycles within 2000", what, stretch));
        break;
      end
    end
  endtask

  task automatic to_clk_phase();
    @(posedge clk);
    #(0.05 + 0.01 * rng.below(30));
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  // hold_value 0 or 1 marks a HOLD write that the core is expected to serve
  task automatic apb(bit write, bit [11:0] address, bit [31:0] data, int hold_value = -1, int pause_value = -1);
    bit [31:0] filler;
    apb_count++;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    filler = noise.next64();
    pwdata <= write ? data : filler;
    @(posedge pclk);
    apb_start_time = $realtime;
    if (hold_value == 1 && !hold_expect) begin
      held_from = apb_start_time + EFFECT_MAX_NS;
      held_to = NEVER;
    end else if (hold_value == 0 && hold_expect) begin
      held_to = apb_start_time + EFFECT_MIN_NS;
      arm_resume();
    end
    if (hold_value >= 0) begin
      hold_expect = hold_value[0];
    end
    if (pause_value == 1 && !control_expect[0]) begin
      paused_from = apb_start_time + EFFECT_MAX_NS;
      paused_to = NEVER;
    end else if (pause_value == 0 && control_expect[0]) begin
      paused_to = apb_start_time + EFFECT_MIN_NS;
    end
    penable <= 1'b1;

    // Sampled between edges, where pready, prdata and pslverr are settled
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("pready %b in the access phase to %h", pready, address));
      end
      apb_waits++;
      if (apb_waits > 60) begin
        fail($sformatf("access to %h never completed", address));
        break;
      end
    end
    apb_rdata = prdata;
    apb_err = pslverr;
    @(posedge pclk);
    apb_done_time = $realtime;
    psel <= 1'b0;
    penable <= 1'b0;
    filler = noise.next64();
    paddr <= filler[11:0];
    filler = noise.next64();
    pwdata <= filler;
  endtask

  function automatic string access_name(bit write, bit [11:0] address, bit [31:0] data);
    if (write) begin
      return $sformatf("write of %h to %h", data, address);
    end
    return $sformatf("read of %h", address);
  endfunction

  // Response and wait states of the last transfer
  function automatic void judge(string what, bit error, int waits, bit [31:0] rdata);
    if (apb_err !== error || apb_rdata !== rdata || apb_waits != waits) begin
      fail($sformatf("%s: pslverr %b, prdata %h, %0d wait states; expected pslverr %b, prdata %h, %0d wait states",
                     what, apb_err, apb_rdata, apb_waits, error, rdata, waits));
    end
  endfunction

  task automatic write_hold(bit [31:0] value, bit [11:0] address = REG_HOLD);
    apb(1'b1, address, value, value[0]);
    judge(access_name(1'b1, address, value), 1'b0, 3, 32'd0);
  endtask

  task automatic write_control(bit [31:0] value);
    apb(1'b1, REG_CONTROL, value, -1, value[0]);
    judge(access_name(1'b1, REG_CONTROL, value), 1'b0, 3, 32'd0);
    control_expect = value[1:0];
    if (value[1]) begin
      model.clear_counters();
    end
  endtask

  task automatic check_hold(bit [11:0] address = REG_HOLD);
    apb(1'b0, address, 0);
    judge($sformatf("HOLD %s", access_name(1'b0, address, 0)), 1'b0, 3, {31'd0, hold_expect});
  endtask

  task automatic check_control();
    apb(1'b0, REG_CONTROL, 0);
    judge($sformatf("CONTROL %s", access_name(1'b0, REG_CONTROL, 0)), 1'b0, 3, {30'd0, control_expect});
  endtask

  task automatic check_status(bit [31:0] expected);
    apb(1'b0, REG_STATUS, 0);
    judge($sformatf("STATUS %s", access_name(1'b0, REG_STATUS, 0)), 1'b0, 3, expected);
  endtask

  task automatic check_counter(bit [11:0] address, longint expected, string name);
    apb(1'b0, address, 0);
    judge($sformatf("%s %s", name, access_name(1'b0, address, 0)), 1'b0, 3, expected[31:0]);
  endtask

  // Counters are read with no traffic, so each must equal the model exactly
  task automatic check_counters();
    check_counter(REG_EVENTS, model.events, "EVENTS");
    check_counter(REG_DELTAS, model.deltas, "DELTAS");
    check_counter(REG_DROPS, model.drops, "DROPS");
    check_counter(REG_MISSES, model.misses, "MISSES");
    check_counter(REG_STALLS, model.stalls, "STALLS");
  endtask

  task automatic expect_unmapped(bit write, bit [11:0] address, bit [31:0] data);
    apb(write, address, data);
    judge($sformatf("%s, not in the map", access_name(write, address, data)), 1'b1, 0, 32'd0);
  endtask

  // Armed at the start edge of the release, while hold is still 1. A delta still offered
  // then holds back the rest, so only an empty output register is timed.
  function automatic void arm_resume();
    resume_seen = 0;
    resume_consecutive = (sink_mode == SINK_READY);
    resume_deadline = apb_start_time + EFFECT_MAX_NS + period_ns + 0.01;
    resume_count = (dl_valid === 1'b1) ? 0 : classified_waiting();
  endfunction

  task automatic release_hold(string what);
    apb(1'b1, REG_HOLD, 32'd0, 0);
    judge($sformatf("%s: %s", what, access_name(1'b1, REG_HOLD, 0)), 1'b0, 3, 32'd0);
    holds_done++;
  endtask

  // ---------------------------------------------------------------------------
  // Books

  task automatic fill_rows(int levels);
    bit filled;
    start_source(1000000, MIX_FILL, 100);
    forever begin
      @(negedge clk);
      filled = 1'b1;
      foreach (rows[i]) begin
        if (model.held(rows[i]) < levels) begin
          filled = 1'b0;
        end
      end
      if (filled) begin
        break;
      end
    end
    drain("filling the books");
  endtask

  function automatic int row_of(int instrument, int side);
    return instrument * 2 + side;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // HOLD at 0x034: value, wait states, response, and its neighbours
  task automatic test_registers();
    bit [11:0] neighbours[6];
    phase = "registers";
    note("HOLD reads and writes");
    check_hold();
    check_control();
    for (int low = 1; low < 4; low++) begin
      check_hold(REG_HOLD | 12'(low));
    end

    write_hold(32'h0000_0001);
    check_hold();
    check_control();
    write_hold(32'hFFFF_FFFE);
    check_hold();
    write_hold(32'hFFFF_FFFF, 12'h037);
    check_hold(12'h035);
    write_hold(32'h0000_0000, 12'h036);
    check_hold();
    write_hold(32'h8000_0001);
    check_hold();

    // CONTROL writes leave HOLD, and HOLD writes leave CONTROL
    write_control(32'hFFFF_FFFC);
    check_control();
    check_hold();
    write_control(32'h0000_0001);
    check_hold();
    check_control();
    write_hold(32'h0000_0000);
    check_control();
    check_hold();
    write_control(32'hFFFF_FFFF);
    check_hold();
    check_control();
    write_hold(32'h0000_0001);
    check_control();
    write_control(32'h0000_0000);
    check_hold();
    check_control();
    write_hold(32'h0000_0000);
    check_hold();

    // Neighbouring offsets stay outside the map and change nothing
    neighbours = '{12'h030, 12'h033, 12'h038, 12'h03B, 12'h434, 12'h834};
    foreach (neighbours[i]) begin
      expect_unmapped(1'b0, neighbours[i], 0);
      expect_unmapped(1'b1, neighbours[i], 32'hFFFF_FFFF);
    end
    check_hold();
    check_control();
    apb(1'b0, REG_ID, 0);
    judge("ID read", 1'b0, 0, ID_VALUE);
    apb(1'b1, REG_STATUS, 32'h0000_0001);
    judge("write of 1 to STATUS, read-only", 1'b0, 0, 32'd0);
    check_hold();
    check_counters();
  endtask

  // Hold set and cleared on running traffic, dl_ready at 1 and then random
  task automatic test_flow(bit random_sink, int rounds);
    int gap;
    int traffic;
    int percent;
    phase = random_sink ? "flow_backpressure" : "flow_ready";
    sink_percent = 30 + rng.below(60);
    note($sformatf("hold on running traffic, %s", random_sink ? $sformatf("dl_ready 1 in %0d%% of cycles",
                                                                           sink_percent) : "dl_ready at 1"));
    sink_mode = random_sink ? SINK_RANDOM : SINK_READY;
    traffic = rng.chance(50) ? MIX_EDGE : MIX_RANDOM;
    percent = 60 + rng.below(41);
    start_source(1000000, traffic, percent);
    for (int round = 0; round < rounds; round++) begin
      wait_cycles(rng.range(10, 120));
      write_hold(32'h0000_0001);
      gap = rng.below(3);
      case (gap)
        0: ;
        1: wait_cycles(rng.range(1, 30));
        default: wait_cycles(rng.range(60, 250));
      endcase
      if (round % 3 == 2) begin
        check_hold();
      end
      release_hold("release on running traffic");
    end
    drain("after the releases");
    sink_mode = SINK_READY;
    wait_cycles(10);
    check_hold();
    check_counters();
  endtask

  // With the event port shut under hold and nothing in flight, fewer than two of the eleven
  // places are free
  task automatic check_queue_full(string what);
    int queued;
    wait_cycles(10);
    queued = model.outstanding() - ((dl_valid === 1'b1) ? 1 : 0);
    if (queued < HELD_PLACES - 1 || queued > HELD_PLACES) begin
      fail($sformatf("ev_ready held at 0 %s with %0d deltas queued and %0d offered, expected %0d or %0d of the %0d places",
                     what, queued, dl_valid === 1'b1, HELD_PLACES - 1, HELD_PLACES, HELD_PLACES));
    end
  endtask

  // An offered delta at hold, with dl_ready at 0: it stays until taken, then nothing starts
  task automatic test_offered(bit room_check);
    logic [159:0] offered;
    phase = room_check ? "offered_room" : "offered";
    note("hold set while a delta waits with dl_ready 0");
    sink_mode = SINK_STALL;
    start_source(1000000, MIX_RANDOM, 30);
    while (dl_valid !== 1'b1) begin
      @(negedge clk);
    end
    wait_cycles(rng.below(12));
    offered = dl_data;
    write_hold(32'h0000_0001);
    wait_cycles(rng.range(10, 40));
    if (dl_valid !== 1'b1 || dl_data !== offered) begin
      fail($sformatf("the delta offered at hold was not kept: dl_valid %b, dl_data %s, offered %s", dl_valid,
                     describe_delta(dl_data), describe_delta(offered)));
    end

    // The offered delta is not one of the eleven places, so events come in until those are full
    if (room_check) begin
      wait_event_port_shut(80, "queue filled behind an offered delta");
      check_queue_full("behind a delta offered at hold");
    end

    // Taken, then dl_valid stays 0 with deltas queued, whether dl_ready is 1 or 0
    @(negedge clk);
    sink_mode = SINK_READY;
    wait_cycles(rng.range(10, 30));
    sink_mode = SINK_STALL;
    wait_cycles(rng.range(10, 30));
    if (dl_valid !== 1'b0) begin
      fail("dl_valid 1 under hold after the offered delta was taken");
    end
    stop_source();
    wait_cycles(20);
    if (model.outstanding() == 0) begin
      fail("no delta queued behind the one offered at hold");
    end
    check_counters();
    sink_mode = SINK_READY;
    check_status(32'h0000_0002);
    release_hold("release after an offered delta");
    drain("after the offered delta");
    check_counters();
  endtask

  // Queue full under hold: eleven places, no delta lost, all out in order after the release
  task automatic test_full(bit full_before);
    int waiting;
    int traffic;
    phase = full_before ? "full_then_hold" : "hold_then_full";
    note(full_before ? "hold set with the queue full and a delta offered" : "queue filled under hold");
    if (full_before) begin
      // Twelve places with dl_ready at 0, all of them in use or reserved
      sink_mode = SINK_STALL;
      start_source(1000000, MIX_EDGE, 100);
      wait_event_port_shut(60, "queue filled with dl_ready 0");
      waiting = model.outstanding();
      if (waiting < QUEUE_PLACES - 1) begin
        fail($sformatf("ev_ready held at 0 with %0d deltas waiting, of %0d places", waiting, QUEUE_PLACES));
      end
      write_hold(32'h0000_0001);
      wait_cycles(rng.range(5, 30));
      if (dl_valid !== 1'b1) begin
        fail("the delta offered at hold was dropped");
      end
      @(negedge clk);
      sink_mode = SINK_READY;
      wait_cycles(5);
    end else begin
      sink_mode = rng.chance(50) ? SINK_READY : SINK_RANDOM;
      sink_percent = 40 + rng.below(50);
      traffic = rng.chance(70) ? MIX_EDGE : MIX_RANDOM;
      write_hold(32'h0000_0001);
      start_source(1000000, traffic, 100);
    end

    // The output register takes none, so eleven places bound the reservations
    wait_event_port_shut(80, "queue filled under hold");
    check_queue_full("under hold");
    check_hold();
    check_status(32'h0000_0002);
    wait_cycles(rng.range(0, 40));

    // Release with traffic still offered, then stop and drain
    sink_mode = SINK_READY;
    release_hold("release of a full queue");
    wait_cycles(rng.range(50, 150));
    drain("after the full queue");
    check_counters();
  endtask

  // pause and hold, each set and cleared with and without the other
  task automatic test_pause();
    phase = "pause_hold";
    note("pause and hold together");
    sink_mode = SINK_READY;
    start_source(1000000, MIX_RANDOM, 100);
    wait_cycles(rng.range(20, 60));

    // Pause alone: deltas still leave
    write_control(32'h0000_0001);
    wait_cycles(30);
    if (model.outstanding() != 0) begin
      fail($sformatf("%0d deltas still waiting under pause alone", model.outstanding()));
    end

    // Hold while paused, then unpaused under hold: events come in, no delta leaves
    write_hold(32'h0000_0001);
    check_control();
    check_hold();
    write_control(32'h0000_0000);
    wait_event_port_shut(40, "events under hold after the pause");
    if (model.outstanding() < HELD_PLACES - 1) begin
      fail($sformatf("only %0d deltas queued when ev_ready stayed 0 under hold", model.outstanding()));
    end

    // Pause again under hold, then release: the deltas leave, no event comes in
    write_control(32'h0000_0001);
    check_hold();
    release_hold("release while paused");
    wait_cycles(40);
    if (model.outstanding() != 0) begin
      fail($sformatf("%0d deltas still waiting after the release while paused", model.outstanding()));
    end
    check_control();
    check_hold();
    write_control(32'h0000_0000);
    wait_cycles(rng.range(40, 100));
    drain("after pause and hold");
    check_counters();
  endtask

  // Core resets under hold: refusals during the reset, HOLD back at 0 after it
  task automatic core_reset_start();
    to_clk_phase();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    hold_expect = 1'b0;
    control_expect = 2'b00;
    if (held_to > rst_fall_time) begin
      held_to = rst_fall_time;
    end
    if (paused_to > rst_fall_time) begin
      paused_to = rst_fall_time;
    end
  endtask

  task automatic core_reset_end();
    while ($realtime - rst_fall_time < 80.0) begin
      @(negedge clk);
    end
    to_clk_phase();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    resets_done++;
    // The APB side sees the core running from the fifth pclk edge after the rise
    wait_pclk(6);
  endtask

  task automatic test_reset();
    realtime served;
    phase = "reset";
    note("core reset under hold");
    sink_mode = SINK_READY;
    write_hold(32'h0000_0001);
    start_source(1000000, MIX_RANDOM, 100);
    wait_event_port_shut(40, "queue filled before the reset");
    stop_source();
    wait_cycles(rng.below(20));
    core_reset_start();

    // Seen in reset from the fifth pclk edge: accesses that need the core are refused at once
    wait_pclk(6);
    apb(1'b1, REG_HOLD, 32'h0000_0001);
    judge("HOLD write during a core reset", 1'b1, 0, 32'd0);
    apb(1'b0, REG_HOLD, 0);
    judge("HOLD read during a core reset", 1'b1, 0, 32'd0);
    apb(1'b1, REG_HOLD | 12'h003, 32'hFFFF_FFFF);
    judge("HOLD write at 037 during a core reset", 1'b1, 0, 32'd0);
    apb(1'b0, REG_ID, 0);
    judge("ID read during a core reset", 1'b0, 0, ID_VALUE);
    expect_unmapped(1'b1, 12'h038, 32'h0000_0001);
    core_reset_end();

    // Nothing of before the reset: HOLD 0 and normal flow at full rate
    phase = "after_reset";
    check_hold();
    check_control();
    check_counters();
    strict_timing = 1'b1;
    start_source(60 + rng.below(40), MIX_EDGE, 100);
    drain("after the core reset");
    strict_timing = 1'b0;
    check_counters();

    // A HOLD write that meets a core reset is served after it, once or not at all
    phase = "write_meets_reset";
    note("HOLD write during which rst_n falls");
    fork
      apb(1'b1, REG_HOLD, 32'h0000_0001);
      begin
        wait_pclk(2);
        #(0.3 + 0.1 * rng.below(25));
        rst_n = 1'b0;
        rst_fall_time = $realtime;
        #(80.0 + rng.below(30));
        to_clk_phase();
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        resets_done++;
      end
    join
    served = apb_done_time;
    if (apb_err !== 1'b0 || apb_rdata !== 32'd0) begin
      fail($sformatf("HOLD write met by a core reset answered pslverr %b, prdata %h", apb_err, apb_rdata));
    end
    if (served - rst_rise_time > 60.0) begin
      fail($sformatf("HOLD write met by a core reset completed %0.1f ns after rst_n rose, beyond the sixth pclk edge",
                     served - rst_rise_time));
    end
    wait_pclk(6);
    apb(1'b0, REG_HOLD, 0);
    if (apb_err !== 1'b0 || apb_rdata[31:1] !== '0 || apb_waits != 3) begin
      fail($sformatf("HOLD read after a write met by a core reset: pslverr %b, prdata %h, %0d wait states",
                     apb_err, apb_rdata, apb_waits));
    end
    note($sformatf("the write met by the reset left HOLD at %0d", apb_rdata[0]));
    if (apb_rdata[0] === 1'b1) begin
      hold_expect = 1'b1;
      held_from = apb_start_time + EFFECT_MAX_NS;
      held_to = NEVER;
    end
    start_source(20, MIX_RANDOM, 100);
    wait_cycles(80);
    if (hold_expect) begin
      release_hold("release after a write met by a reset");
    end
    drain("after the write met by a reset");
    check_hold();
    check_counters();

    // Plain traffic at full rate once more
    phase = "after_resets";
    strict_timing = 1'b1;
    start_source(40, MIX_RANDOM, 100);
    drain("normal flow after the resets");
    strict_timing = 1'b0;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic test_hold();
    int instrument;
    for (int i = 0; i < 3; i++) begin
      instrument = 10 + 30 * i + rng.below(25);
      rows.push_back(row_of(instrument, 0));
      rows.push_back(row_of(instrument, 1));
    end
    test_registers();

    phase = "books";
    fill_rows(11);
    test_flow(1'b0, 6);
    test_flow(1'b1, 6);
    test_offered(1'b0);
    test_full(1'b1);
    test_full(1'b0);
    test_pause();
    test_reset();
  endtask

  // The eleven places with a delta offered and dl_ready at 0
  task automatic test_hold_room();
    int instrument;
    for (int i = 0; i < 2; i++) begin
      instrument = 10 + 30 * i + rng.below(25);
      rows.push_back(row_of(instrument, 0));
      rows.push_back(row_of(instrument, 1));
    end
    phase = "books";
    fill_rows(11);
    for (int round = 0; round < 3; round++) begin
      test_offered(1'b1);
    end
  endtask

  initial begin
    model = new(DEPTH);
    rng = new(seed);
    noise = new(seed * 13 + 5);
    sink_rng = new(seed * 7 + 3);
    source = new(DEPTH, rng);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.13);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    wait_cycles(10);
    repeat (7) @(posedge pclk);
    apb_watch = 1'b1;

    case (test_name)
      "hold": test_hold();
      "hold_room": test_hold_room();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    phase = "end";
    $display("events %0d, deltas %0d, holds %0d with %0d resumes checked, %0d clk edges under hold, %0d events accepted under hold",
             accepted_total, transferred_total, holds_done, resumes_checked, held_edges, held_accepts);
    $display("APB transfers %0d, core resets %0d, events discarded %0d", apb_count, resets_done, discarded);
    if (holds_done == 0 || resumes_checked == 0 || (test_name == "hold" && held_accepts == 0)) begin
      fail("no hold, resume or event under hold was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
