// Extra testbench of mbp_slice for the bank reads and writes, and the idle stretch for power

`ifndef MBP_DEPTH
`define MBP_DEPTH 14
`endif

module mbp_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mbp_model_pkg::*;
  import mbp_source_pkg::*;

  // Levels a side, as the design under test: 14 unless the design file defines MBP_DEPTH
  localparam int DEPTH = `MBP_DEPTH;

  localparam bit [11:0] REG_EVENTS = 12'h010;
  localparam bit [11:0] REG_DELTAS = 12'h014;
  localparam bit [11:0] REG_DROPS = 12'h018;
  localparam bit [11:0] REG_MISSES = 12'h01C;
  localparam bit [11:0] REG_STALLS = 12'h020;

  // Kept empty throughout, so its misses end any forwarding to the rows under test
  localparam int SCRATCH = 253;

  localparam int IDLE_CYCLES = 2500;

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
  string test_name = "cases";
  int seed = 1;
  real period_ns = 0.8;

  // The model checks the deltas as events are accepted, and the plan runs ahead of it as events
  // are queued, so that each case can pick prices from the book its earlier events will leave
  mbp_model model;
  mbp_model plan;
  mbp_random rng;
  mbp_random noise;
  mbp_random sink_rng;

  int errors = 0;
  longint clk_edge = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit core_live = 1'b0;

  // Source and sink
  bit [127:0] words[$];
  int holds[$];
  int hold_count = -1;
  bit noisy_idle = 1'b1;
  bit sink_random = 1'b0;
  int sink_percent = 100;
  int seq = 0;
  int base[256];

  // Monitor state
  bit strict_timing = 1'b1;
  bit idle_window = 1'b0;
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
  int resets_done = 0;
  bit [159:0] got_log[$];

  // Bank accesses owed by each event in flight, by its accept edge
  typedef struct {
    int row;
    bit fresh;
    bit reads;
    bit [DEPTH-1:0] write_set;
    bit [DEPTH-1:0][63:0] old_words;
    bit [DEPTH-1:0][63:0] new_words;
  } bank_access_t;

  bank_access_t bank_accesses[longint];
  bit row_issued[256] = '{default: 1'b0};
  int issued_row[2] = '{0, 0};
  bit issued_valid[2] = '{1'b0, 1'b0};
  longint bank_reads = 0;
  longint bank_writes = 0;
  longint fresh_writes = 0;
  longint same_words_written = 0;

  // Bank watchers
  bind fakeram_256x64 mbp_bank_watch u_watch (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  function automatic void fail(string message);
    errors++;
    if (errors > 20) begin
      return;
    end
    $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edge, message);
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
    #(150000.0);
    $display("BENCH FAIL: watchdog after 150 us in test %s", test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Monitor and drivers, sampled before each clk edge

  always @(posedge clk) begin
    bit accepted;
    bit transferred;
    bit resetting;
    bit quiet;
    int row;
    int held_before;
    bit [DEPTH-1:0][63:0] words_before;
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

    if (core_live) begin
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
      if (strict_timing && !resetting && high_edges >= 8 && ev_ready === prev_ready) begin
        fail("ev_ready does not toggle with dl_ready held at 1");
      end
      if (prev_dl_valid && !prev_transfer && !resetting && !prev_resetting) begin
        if (dl_valid !== 1'b1 || dl_data !== prev_dl_data) begin
          fail("dl_valid or dl_data changed before the transfer");
        end
      end
      if (dl_valid === 1'b1 && (!prev_dl_valid || prev_transfer)) begin
        present_since = clk_edge - 1;
      end
      if (idle_window && (dl_valid !== 1'b0 || accepted)) begin
        fail("delta or event in the idle stretch");
      end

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
        got_log.push_back(dl_data);
        transferred_total++;
        last_transfer_edge = clk_edge;
      end
      if (dl_valid === 1'b1 && dl_ready !== 1'b1 && !resetting) begin
        model.stalls++;
      end

      if (accepted) begin
        last_accept_edge = clk_edge;
        if (resetting) begin
          discarded++;
        end else begin
          if (model.outstanding() > 10) begin
            fail($sformatf("event accepted with %0d deltas waiting", model.outstanding()));
          end
          row = {ev_data[9:3], ev_data[2]};
          held_before = model.held(row);
          words_before = bank_row(row);
          void'(model.apply(ev_data, clk_edge));
          plan_banks(row, held_before, words_before);
          accepted_total++;
          if (!model.sane(row)) begin
            fail($sformatf("model book of row %0d is not sorted", row));
          end
        end
      end
      if (model.outstanding() > 12) begin
        fail("more than 12 deltas promised");
      end
    end

    // Nothing in flight survives the core reset
    if (low_edges == 1) begin
      bank_accesses.delete();
    end
    if (low_edges == 4) begin
      model.core_reset();
      forget_rows();
      core_live = 1'b1;
    end

    prev_ready = (ev_ready === 1'b1);
    prev_dl_valid = (dl_valid === 1'b1);
    prev_transfer = transferred;
    prev_dl_data = dl_data;
    prev_resetting = resetting;

    drive_source(accepted && !resetting);
    if (sink_random) begin
      dl_ready <= sink_rng.below(100) < sink_percent;
    end else begin
      dl_ready <= 1'b1;
    end
  end

  task automatic drive_idle();
    ev_valid <= 1'b0;
    if (noisy_idle && noise.chance(40)) begin
      ev_data <= {noise.next64(), noise.next64()};
    end
  endtask

  task automatic drive_source(bit accepted);
    if (accepted) begin
      if (words.size() == 0) begin
        fail("event accepted with nothing offered");
      end else begin
        void'(words.pop_front());
        void'(holds.pop_front());
      end
      hold_count = -1;
    end
    if (words.size() == 0) begin
      drive_idle();
    end else begin
      if (hold_count < 0) begin
        hold_count = holds[0];
      end
      if (hold_count > 0) begin
        hold_count--;
        drive_idle();
      end else begin
        ev_valid <= 1'b1;
        ev_data <= words[0];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bank reads and writes, seen at the macros' pins

  function automatic bit [63:0] bank_word(level_t value);
    return {value.count, value.quantity, value.price};
  endfunction

  function automatic bit [DEPTH-1:0][63:0] bank_row(int row);
    bit [DEPTH-1:0][63:0] words;
    words = '0;
    for (int level = 0; level < model.held(row); level++) begin
      words[level] = bank_word(model.book[row][level]);
    end
    return words;
  endfunction

  // Levels that the last applied event may change: the level it matched, or each level that
  // its insert or delete shifts where that level or the one before it holds a word. Some of
  // them keep their word (a zero reduce, or the empty level behind a delete), and their banks
  // may be written all the same.
  function automatic bit [DEPTH-1:0] write_set(int held_before);
    bit [DEPTH-1:0] levels;
    levels = '0;
    case (model.last_update)
      UPD_CHANGE: levels[model.last_position] = 1'b1;
      UPD_INSERT, UPD_DELETE: begin
        for (int level = model.last_position; level < DEPTH && level <= held_before; level++) begin
          levels[level] = 1'b1;
        end
      end
      default: ;
    endcase
    return levels;
  endfunction

  // The banks read at edge 2 for a valid row that is not forwarded, and write at edge 7
  function automatic void plan_banks(int row, int held_before, bit [DEPTH-1:0][63:0] words_before);
    bank_access_t access;
    bit forwarded;
    forwarded = (issued_valid[0] && issued_row[0] == row) || (issued_valid[1] && issued_row[1] == row);
    access.row = row;
    access.fresh = !row_issued[row];
    access.reads = row_issued[row] && !forwarded;
    access.write_set = write_set(held_before);
    access.old_words = words_before;
    access.new_words = bank_row(row);
    bank_accesses[clk_edge] = access;

    row_issued[row] = 1'b1;
    issued_row[1] = issued_row[0];
    issued_valid[1] = issued_valid[0];
    issued_row[0] = row;
    issued_valid[0] = 1'b1;
  endfunction

  function automatic void forget_rows();
    foreach (row_issued[row]) begin
      row_issued[row] = 1'b0;
    end
    issued_valid[0] = 1'b0;
    issued_valid[1] = 1'b0;
  endfunction

  function automatic void check_enrolment();
    foreach (mbp_bank_watch_pkg::unplaced[i]) begin
      fail($sformatf("bank watcher %s has no level of its own", mbp_bank_watch_pkg::unplaced[i]));
    end
    for (int level = 0; level < DEPTH; level++) begin
      if (!mbp_bank_watch_pkg::banks.exists(level)) begin
        fail($sformatf("no bank watcher for level %0d", level));
      end
    end
  endfunction

  // The first edges of a core reset still carry the reads and writes of the events in flight,
  // and any pulses of a random start, so they are not checked. From the fifth edge the
  // synchronized reset holds every bank's gate shut.
  function automatic void check_banks();
    mbp_bank_watch_pkg::pulse_t pulse;
    mbp_bank_watch_pkg::pulse_t seen[DEPTH];
    bit pulsed[DEPTH];
    bank_access_t reader;
    bank_access_t writer;
    bit reading;
    bit writing;
    bit changes;
    int row;

    foreach (pulsed[level]) begin
      pulsed[level] = 1'b0;
    end
    while (mbp_bank_watch_pkg::pulses.size() > 0) begin
      pulse = mbp_bank_watch_pkg::pulses.pop_front();
      if (pulse.level >= 0 && pulse.level < DEPTH) begin
        pulsed[pulse.level] = 1'b1;
        seen[pulse.level] = pulse;
      end
    end
    if (!core_live || (low_edges >= 1 && low_edges <= 4)) begin
      return;
    end

    reading = bank_accesses.exists(clk_edge - 2);
    if (reading) begin
      reader = bank_accesses[clk_edge - 2];
      reading = reader.reads;
      if (reading) begin
        bank_reads++;
      end
    end
    writing = bank_accesses.exists(clk_edge - 7);
    if (writing) begin
      writer = bank_accesses[clk_edge - 7];
      bank_accesses.delete(clk_edge - 7);
      bank_writes++;
      if (writer.fresh) begin
        fresh_writes++;
      end
    end
    if (reading && writing) begin
      fail($sformatf("read of row %0d and write of row %0d on one edge", reader.row, writer.row));
      return;
    end

    for (int level = 0; level < DEPTH; level++) begin
      pulse = seen[level];
      if (reading) begin
        row = reader.row;
        if (!pulsed[level]) begin
          fail($sformatf("bank %0d not clocked for the read of row %0d, whose words the event uses", level, row));
        end else if (!pulse.chip_enable || pulse.write_enable || pulse.address !== row[7:0]) begin
          fail($sformatf("bank %0d clocked for the read of row %0d with chip enable %b, write enable %b, row %0d",
                         level, row, pulse.chip_enable, pulse.write_enable, pulse.address));
        end
      end else if (writing) begin
        row = writer.row;
        changes = writer.new_words[level] != writer.old_words[level];
        if (!pulsed[level]) begin
          if (writer.fresh) begin
            fail($sformatf("bank %0d not written on the first write of row %0d, which must be written whole",
                           level, row));
          end else if (changes) begin
            fail($sformatf("bank %0d not written, though level %0d of row %0d changes from %h to %h", level, level,
                           row, writer.old_words[level], writer.new_words[level]));
          end
        end else if (!writer.fresh && !changes && !writer.write_set[level]) begin
          fail($sformatf("bank %0d clocked on the write of row %0d (write enable %b), though its word %h stays %s",
                         level, row, pulse.write_enable, writer.new_words[level], "and the row is not fresh"));
        end else if (!pulse.chip_enable || !pulse.write_enable || pulse.address !== row[7:0] ||
                     pulse.data !== writer.new_words[level]) begin
          fail($sformatf("bank %0d writes %h at row %0d (chip enable %b, write enable %b), expected %h at row %0d",
                         level, pulse.data, pulse.address, pulse.chip_enable, pulse.write_enable,
                         writer.new_words[level], row));
        end else if (!writer.fresh && !changes) begin
          same_words_written++;
        end
      end else if (pulsed[level]) begin
        fail($sformatf("bank %0d clocked (chip enable %b, write enable %b, row %0d) with no read or write due",
                       level, pulse.chip_enable, pulse.write_enable, pulse.address));
      end
    end
  endfunction

  always @(negedge clk) begin
    check_banks();
  end

  // ---------------------------------------------------------------------------
  // Sequencer helpers

  function automatic int row_of(int instrument, int side);
    return instrument * 2 + side;
  endfunction

  function automatic bit [127:0] ev(bit [1:0] opcode, int row, int price, int quantity, int count = 0);
    bit [127:0] word;
    seq++;
    word = pack_event(opcode, row[0], row[7:1], price, quantity, count, seq);
    word[127:106] = noise.next64();
    if (opcode != OP_LOAD) begin
      word[73:62] = noise.next64();
    end
    return word;
  endfunction

  function automatic bit [159:0] dl(bit [1:0] action, int row, int level, int price, int quantity, int count,
                                    bit last, bit window_edge, int sequence_number);
    level_t value;
    value.price = price;
    value.quantity = quantity;
    value.count = count;
    return pack_delta(action, row[0], row[7:1], level, value, sequence_number, last, window_edge);
  endfunction

  // Queue one event, offered hold clk cycles after the previous acceptance
  task automatic send(bit [127:0] word, int hold = 0);
    words.push_back(word);
    holds.push_back(hold);
    void'(plan.apply(word, 0));
  endtask

  // Two misses on the scratch row, so the next event reads its row from the banks
  task automatic separate();
    send(ev(OP_REDUCE, SCRATCH, 5, 1));
    send(ev(OP_ADD, SCRATCH, 9, 0));
  endtask

  function automatic bit same_book(int row);
    if (model.held(row) != plan.held(row)) begin
      return 0;
    end
    for (int i = 0; i < model.held(row); i++) begin
      if (model.book[row][i] != plan.book[row][i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Everything queued accepted and every delta out. A block that stops accepting events or sending
  // deltas is reported here, and its missing deltas dropped, rather than left to the watchdog.
  task automatic play();
    forever begin
      @(negedge clk);
      if (words.size() == 0 && model.outstanding() == 0 && clk_edge - last_accept_edge > 16 && rst_n === 1'b1) begin
        break;
      end
      if (rst_n === 1'b1 && high_edges > 40 && clk_edge - last_accept_edge > 3000 &&
          clk_edge - last_transfer_edge > 3000) begin
        fail($sformatf("no progress for 3000 cycles: %0d events queued, %0d deltas missing", words.size(),
                       model.outstanding()));
        words.delete();
        holds.delete();
        hold_count = -1;
        model.expected.delete();
      end
    end
    for (int row = 0; row < 256; row++) begin
      if (!same_book(row)) begin
        fail($sformatf("bench plan and model differ on row %0d", row));
        plan.book[row] = model.book[row];
      end
    end
  endtask

  task automatic expect_deltas(bit [159:0] expected[$], string what);
    if (got_log.size() != expected.size()) begin
      fail($sformatf("%s: %0d deltas, expected %0d", what, got_log.size(), expected.size()));
      foreach (got_log[i]) begin
        $display("  got %s", describe_delta(got_log[i]));
      end
    end else begin
      foreach (expected[i]) begin
        if (got_log[i] !== expected[i]) begin
          fail($sformatf("%s: delta %0d\n  got      %s\n  expected %s", what, i, describe_delta(got_log[i]),
                         describe_delta(expected[i])));
        end
      end
    end
    got_log.delete();
  endtask

  function automatic bit [27:0] some_quantity();
    int pick;
    pick = rng.below(100);
    if (pick < 75) begin
      return rng.range(1, 900);
    end
    if (pick < 97) begin
      return rng.range(1, 200000);
    end
    return rng.range(1 << 26, (1 << 27) - 1);
  endfunction

  function automatic bit [11:0] some_count();
    if (rng.chance(90)) begin
      return rng.range(1, 30);
    end
    return rng.range(1, CMAX - 1);
  endfunction

  // A free price that ranks at r in the planned book, or -1 when levels r-1 and r are adjacent ticks
  function automatic int rank_price(int row, int r);
    int n;
    int better_price;
    int worse_price;
    int offset;
    int low;
    int high;
    n = plan.held(row);
    if (n == 0) begin
      return base[row];
    end
    if (r <= 0) begin
      better_price = plan.book[row][0].price;
      offset = 1 + int'(rng.below(4));
      return row[0] ? better_price - offset : better_price + offset;
    end
    if (r >= n) begin
      worse_price = plan.book[row][n - 1].price;
      offset = 1 + int'(rng.below(4));
      return row[0] ? worse_price + offset : worse_price - offset;
    end
    better_price = plan.book[row][r - 1].price;
    worse_price = plan.book[row][r].price;
    low = row[0] ? better_price : worse_price;
    high = row[0] ? worse_price : better_price;
    if (high - low < 2) begin
      return -1;
    end
    return low + 1 + int'(rng.below(high - low - 1));
  endfunction

  // Updates at a rank or position of the planned book
  // Each random draw is a statement of its own, and none sits in an arm of a conditional
  // operator, because argument order is free and Verilator evaluates both arms of a conditional
  // whose arms call functions. The stream is then the same in every simulator.
  function automatic bit [127:0] insert_at(int row, int r, bit as_load = 0);
    int price;
    bit [27:0] quantity;
    bit [11:0] count;
    price = rank_price(row, r);
    if (price < 0) begin
      price = rank_price(row, 0);
    end
    quantity = some_quantity();
    if (as_load) begin
      count = some_count();
      return ev(OP_LOAD, row, price, quantity, count);
    end
    return ev(OP_ADD, row, price, quantity);
  endfunction

  function automatic bit [127:0] insert_anywhere(int row, int load_percent);
    int r;
    bit as_load;
    r = rng.below(plan.held(row) + 1);
    as_load = rng.chance(load_percent);
    return insert_at(row, r, as_load);
  endfunction

  function automatic bit [127:0] delete_at(int row, int m, int how = -1);
    level_t target;
    target = plan.book[row][m];
    if (how < 0) begin
      how = rng.below(4);
    end
    if (target.quantity == QMAX[27:0]) begin
      how = 2;
    end
    case (how)
      0: return ev(OP_REDUCE, row, target.price, target.quantity + rng.below(3));
      1: return ev(OP_REMOVE, row, target.price, target.quantity);
      2: return ev(OP_LOAD, row, target.price, 0, some_count());
      default: return ev(OP_LOAD, row, target.price, some_quantity(), 0);
    endcase
  endfunction

  function automatic bit [127:0] change_at(int row, int m, int how = -1);
    level_t target;
    bit [27:0] quantity;
    bit [11:0] count;
    target = plan.book[row][m];
    if (how < 0) begin
      how = rng.below(5);
    end
    if (target.quantity < 2 && (how == 1 || how == 2)) begin
      how = 0;
    end
    case (how)
      0: return ev(OP_ADD, row, target.price, rng.range(1, 1000));
      1: return ev(OP_REDUCE, row, target.price, rng.range(1, target.quantity - 1));
      2: return ev(OP_REMOVE, row, target.price, rng.range(0, target.quantity - 1));
      3: begin
        quantity = some_quantity();
        count = some_count();
        return ev(OP_LOAD, row, target.price, quantity, count);
      end
      default: return ev(OP_REDUCE, row, target.price, 0);
    endcase
  endfunction

  // A miss at a price the planned book does not hold
  function automatic bit [127:0] miss_on(int row, int price = -1);
    if (price < 0 || plan.find(row, price) >= 0) begin
      price = rank_price(row, rng.below(plan.held(row) + 1));
      if (price < 0 || plan.find(row, price) >= 0) begin
        price = rank_price(row, 0);
      end
    end
    case (rng.below(5))
      0: return ev(OP_REDUCE, row, price, some_quantity());
      1: return ev(OP_REMOVE, row, price, some_quantity());
      2: return ev(OP_ADD, row, price, 0);
      3: return ev(OP_LOAD, row, price, 0, some_count());
      default: return ev(OP_LOAD, row, price, some_quantity(), 0);
    endcase
  endfunction

  // Loads of a fresh book, best first, step ticks apart
  task automatic build_row(int row, int levels, int step = 16);
    for (int i = 0; i < levels; i++) begin
      send(ev(OP_LOAD, row, row[0] ? base[row] + i * step : base[row] - i * step, 100 + 37 * i + row,
              1 + (i + row) % 7));
    end
  endtask

  // Fill a planned book up to a size with inserts at random ranks
  task automatic fill_row(int row, int levels);
    while (plan.held(row) < levels) begin
      send(insert_anywhere(row, 50));
    end
  endtask

  // Zero reduces show the window, and deletes of the best level then promote each deeper level
  // to level 7. With spacing, every event reads its row from the banks.
  task automatic reveal(int row, bit spaced = 1'b1);
    level_t snap[$];
    int n;
    int shown;
    snap = plan.book[row];
    n = snap.size();
    shown = (n < WINDOW) ? n : WINDOW;
    for (int i = 0; i < shown; i++) begin
      if (spaced) begin
        separate();
      end
      send(ev(OP_REDUCE, row, snap[i].price, 0));
    end
    for (int k = 0; k + WINDOW < n; k++) begin
      if (spaced) begin
        separate();
      end
      send(ev(OP_LOAD, row, snap[k].price, 0, 1 + rng.below(9)));
    end
    if (n > WINDOW) begin
      for (int i = n - WINDOW; i < n; i++) begin
        if (spaced) begin
          separate();
        end
        send(ev(OP_REDUCE, row, snap[i].price, 0));
      end
    end
    if (spaced) begin
      separate();
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master and counter checks

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata,
                            output bit error);
    int waits;
    waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 50) begin
        fail($sformatf("access to %h never completed", address));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check_counter(bit [11:0] address, longint expected, string name);
    bit [31:0] value;
    bit error;
    apb_access(1'b0, address, 0, value, error);
    if (error !== 1'b0 || value !== expected[31:0]) begin
      fail($sformatf("%s reads %0d (pslverr %b), model %0d", name, value, error, expected));
    end
  endtask

  task automatic check_counters();
    play();
    check_counter(REG_EVENTS, model.events, "EVENTS");
    check_counter(REG_DELTAS, model.deltas, "DELTAS");
    check_counter(REG_DROPS, model.drops, "DROPS");
    check_counter(REG_MISSES, model.misses, "MISSES");
    check_counter(REG_STALLS, model.stalls, "STALLS");
  endtask

  // ---------------------------------------------------------------------------
  // Core resets, away from the clk edges

  task automatic release_core();
    @(posedge clk);
    #(0.05 + 0.01 * rng.below(30));
    rst_n = 1'b1;
    wait (high_edges >= 12);
    @(negedge clk);
  endtask

  // Drained first, so the reset finds nothing in flight
  task automatic core_reset_clean();
    play();
    @(posedge clk);
    #(0.05 + 0.01 * rng.below(30));
    rst_n = 1'b0;
    #(80.0 + rng.below(20));
    plan.core_reset();
    release_core();
    resets_done++;
  endtask

  // Events still in flight when rst_n falls. Those not yet accepted leave the queue.
  task automatic core_reset_busy(int cycles);
    repeat (cycles) @(negedge clk);
    words.delete();
    holds.delete();
    hold_count = -1;
    ev_valid = 1'b0;
    @(posedge clk);
    #(0.05 + 0.01 * rng.below(30));
    rst_n = 1'b0;
    #(80.0 + rng.below(20));
    plan.core_reset();
    release_core();
    resets_done++;
  endtask

  // ---------------------------------------------------------------------------
  // First events after a core reset on rows whose banks keep full books

  task automatic case_after_reset();
    level_t old[8][$];
    int rows[8];
    int first_seq;
    bit [159:0] expected[$];
    int price;
    int swap;
    int order[$];

    note("rows after a core reset");
    // Instruments 10 to 14, both sides of 10, 13 and 14
    rows = '{20, 21, 22, 25, 26, 27, 28, 29};
    foreach (rows[i]) begin
      build_row(rows[i], (i == 2) ? 10 : DEPTH, 16);
    end
    separate();
    foreach (rows[i]) begin
      send(change_at(rows[i], 13 % plan.held(rows[i]), 0));
    end

    // The last two events before the reset are on the rows that go first after it
    send(change_at(rows[4], 12, 3));
    send(insert_at(rows[5], 0, 1'b0));
    foreach (rows[i]) begin
      old[i] = plan.book[rows[i]];
    end
    play();
    check_counters();
    core_reset_clean();
    got_log.delete();

    // Deep delete and deep change on the last rows before the reset, now a miss and an insert at 0
    first_seq = seq + 1;
    send(ev(OP_REDUCE, rows[4], old[4][12].price, old[4][12].quantity));
    send(ev(OP_ADD, rows[5], old[5][11].price, 5));
    expected.push_back(dl(ACT_INSERT, rows[5], 0, old[5][11].price, 5, 1, 1, 0, first_seq + 1));

    // Insert at 0, then at once a price of the old level 13
    send(ev(OP_ADD, rows[0], old[0][0].price + 3, 21));
    send(ev(OP_ADD, rows[0], old[0][13].price, 22));
    expected.push_back(dl(ACT_INSERT, rows[0], 0, old[0][0].price + 3, 21, 1, 1, 0, first_seq + 2));
    expected.push_back(dl(ACT_INSERT, rows[0], 1, old[0][13].price, 22, 1, 1, 0, first_seq + 3));

    // Level load at an old deep price, then a remove at an old price
    send(ev(OP_LOAD, rows[1], old[1][9].price, 31, 4));
    send(ev(OP_REMOVE, rows[1], old[1][3].price, old[1][3].quantity));
    expected.push_back(dl(ACT_INSERT, rows[1], 0, old[1][9].price, 31, 4, 1, 0, first_seq + 4));

    // Only misses at first
    send(ev(OP_ADD, rows[2], old[2][5].price, 0));
    send(ev(OP_LOAD, rows[2], old[2][2].price, 7, 0));
    send(ev(OP_REDUCE, rows[3], old[3][13].price, 1));
    send(ev(OP_LOAD, rows[3], old[3][8].price, 0, 3));

    // The two sides of one instrument, interleaved
    send(ev(OP_LOAD, rows[6], old[6][10].price, 41, 2));
    send(ev(OP_LOAD, rows[7], old[7][12].price, 42, 3));
    send(ev(OP_ADD, rows[6], old[6][0].price, 43));
    send(ev(OP_REDUCE, rows[7], old[7][12].price, 42));
    expected.push_back(dl(ACT_INSERT, rows[6], 0, old[6][10].price, 41, 2, 1, 0, first_seq + 10));
    expected.push_back(dl(ACT_INSERT, rows[7], 0, old[7][12].price, 42, 3, 1, 0, first_seq + 11));
    expected.push_back(dl(ACT_INSERT, rows[6], 0, old[6][0].price, 43, 1, 1, 0, first_seq + 12));
    expected.push_back(dl(ACT_DELETE, rows[7], 0, old[7][12].price, 0, 0, 1, 0, first_seq + 13));
    play();
    expect_deltas(expected, "first events after a core reset");
    expected.delete();

    // Read from the banks, every row holds only what came after the reset
    first_seq = seq;
    separate();
    send(ev(OP_REDUCE, rows[2], old[2][0].price, 0));
    separate();
    send(ev(OP_ADD, rows[3], old[3][0].price, 9));
    expected.push_back(dl(ACT_INSERT, rows[3], 0, old[3][0].price, 9, 1, 1, 0, first_seq + 6));
    separate();
    send(ev(OP_REDUCE, rows[4], old[4][0].price, 0));
    play();
    expect_deltas(expected, "rows read back after a core reset");

    // Every old price again, each read from the banks and each an insert rather than a change
    foreach (rows[i]) begin
      order.delete();
      for (int k = 0; k < old[i].size(); k++) begin
        order.push_back(k);
      end
      case (i % 3)
        0: ;
        1: order.reverse();
        default: begin
          for (int k = order.size() - 1; k > 0; k--) begin
            swap = rng.below(k + 1);
            price = order[k];
            order[k] = order[swap];
            order[swap] = price;
          end
        end
      endcase
      foreach (order[k]) begin
        price = old[i][order[k]].price;
        separate();
        if (plan.find(rows[i], price) < 0) begin
          send(ev(OP_ADD, rows[i], price, 500 + k));
        end else begin
          send(ev(OP_REDUCE, rows[i], price, 0));
        end
      end
    end
    foreach (rows[i]) begin
      reveal(rows[i]);
    end
    play();
    check_counters();
  endtask

  // The same with events in flight when rst_n falls, and the next reset before the banks are rewritten
  task automatic case_reset_in_flight();
    int rows[4];
    int position;
    level_t old[4][$];
    note("core reset with events in flight");
    rows = '{32, 33, 34, 37};
    foreach (rows[i]) begin
      build_row(rows[i], DEPTH, 12);
    end
    play();
    foreach (rows[i]) begin
      old[i] = plan.book[rows[i]];
    end
    for (int i = 0; i < 40; i++) begin
      position = rng.below(DEPTH);
      send(change_at(rows[i % 4], position, rng.below(5)));
    end
    core_reset_busy(30 + rng.below(8));

    // First after the reset: misses and inserts at old prices
    foreach (rows[i]) begin
      send(ev(OP_REMOVE, rows[i], old[i][DEPTH - 1 - i].price, 1));
      send(ev(OP_LOAD, rows[i], old[i][7 + i].price, 60 + i, 1 + i));
    end
    separate();
    foreach (rows[i]) begin
      reveal(rows[i]);
    end
    play();
    check_counters();

    // Short books written after the reset, then another reset over them
    foreach (rows[i]) begin
      fill_row(rows[i], 9 + i);
    end
    play();
    core_reset_clean();
    foreach (rows[i]) begin
      send(insert_at(rows[i], 0));
      send(insert_at(rows[i], 1));
      send(delete_at(rows[i], 0));
      separate();
      reveal(rows[i]);
    end
    play();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Insert at 0 right after a delete at the last held level, and the other orders

  task automatic case_last_and_first();
    int sizes[7];
    int row;
    int n;
    note("delete at the last level and insert at level 0, back to back");
    sizes = '{1, 2, 5, 8, 9, 13, DEPTH};
    foreach (sizes[i]) begin
      row = row_of(20 + i, i % 2);
      build_row(row, sizes[i], 20);
      separate();

      // Delete at the last level, insert at 0
      n = plan.held(row);
      send(delete_at(row, n - 1));
      send(insert_at(row, 0));
      separate();

      // Insert at 0, delete at the last level
      send(insert_at(row, 0, 1'b1));
      send(delete_at(row, plan.held(row) - 1));
      separate();

      // Delete at the last level, append in its place
      send(delete_at(row, plan.held(row) - 1));
      send(insert_at(row, plan.held(row)));
      separate();

      // Append, then delete at 0
      if (plan.held(row) < DEPTH) begin
        send(insert_at(row, plan.held(row), 1'b1));
      end
      send(delete_at(row, 0));
      separate();

      // Four in a row
      send(delete_at(row, plan.held(row) - 1));
      send(insert_at(row, 0, 1'b1));
      send(delete_at(row, plan.held(row) - 1));
      send(insert_at(row, 0));
      reveal(row);
      play();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Runs of 3 to 6 events on one row, and on both sides of one instrument

  task automatic case_runs();
    int bid;
    int ask;
    int row;
    int length;
    int hold;
    bit [127:0] word;
    note("back-to-back runs on one row and on both sides");
    bid = row_of(30, 0);
    ask = row_of(30, 1);
    build_row(bid, 11, 24);
    build_row(ask, 12, 24);
    separate();

    send(change_at(bid, 0));
    send(change_at(bid, 10));
    send(change_at(bid, 7));
    separate();

    send(insert_at(bid, 3));
    send(delete_at(bid, 5));
    send(change_at(bid, 4));
    send(insert_at(bid, 11));
    send(delete_at(bid, 9));
    separate();

    for (int i = 0; i < 3; i++) begin
      send(delete_at(ask, 0));
    end
    for (int i = 0; i < 3; i++) begin
      send(insert_at(ask, 0, i[0]));
    end
    separate();

    send(insert_at(ask, plan.held(ask)));
    send(change_at(ask, plan.held(ask) - 1, 3));
    send(delete_at(ask, plan.held(ask) - 1));
    separate();

    for (int i = 0; i < 4; i++) begin
      send(change_at(bid, 5));
    end
    send(insert_at(bid, 2));
    send(insert_at(bid, 2));
    send(delete_at(bid, 2));
    send(delete_at(bid, 2));
    separate();

    // Interleaved sides, so each event forwards from the one before last
    send(insert_at(bid, 1));
    send(delete_at(ask, 1));
    send(change_at(bid, 1));
    send(insert_at(ask, 8));
    send(delete_at(bid, 9));
    send(change_at(ask, 8));
    separate();

    // Idle slots inside a run
    send(insert_at(bid, 6), 2);
    send(delete_at(bid, 0), 4);
    send(insert_at(bid, plan.held(bid)), 6);
    send(change_at(bid, 8), 2);
    reveal(bid);
    reveal(ask);
    play();

    // Random runs
    fill_row(bid, 12);
    fill_row(ask, 10);
    separate();
    for (int run = 0; run < 40; run++) begin
      row = rng.chance(50) ? bid : ask;
      length = rng.range(3, 6);
      for (int i = 0; i < length; i++) begin
        if (rng.chance(40)) begin
          row = row ^ 1;
        end
        word = random_event(row, 11);
        hold = 0;
        if (rng.chance(15)) begin
          hold = 2 * rng.range(1, 3);
        end
        send(word, hold);
      end
      if (rng.chance(50)) begin
        separate();
      end
    end
    reveal(bid);
    reveal(ask, 1'b0);
    play();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Full books, with deletes and inserts at every level

  task automatic case_full_book();
    int row;
    int price;
    note("full books, every level");
    for (int side = 0; side < 2; side++) begin
      row = row_of(40, side);
      for (int level = 0; level < DEPTH; level++) begin
        build_row(row, DEPTH, 40);
        separate();

        // Insert pushing level 13 off, delete of the new level, refill at the end
        send(insert_at(row, level));
        send(delete_at(row, level, 2));
        send(insert_at(row, DEPTH - 1, 1'b1));
        separate();

        // Change, then delete and insert at the level
        send(change_at(row, level));
        separate();
        send(delete_at(row, level));
        send(insert_at(row, level));
        separate();

        // Delete alone, then an insert at the level after the banks took the delete
        send(delete_at(row, level));
        separate();
        send(insert_at(row, level, 1'b1));
        separate();

        // Worse than a full book: a drop, nothing written
        price = rank_price(row, DEPTH);
        send(ev(OP_ADD, row, price, 3));
        reveal(row);
        play();

        // Clear the eight levels that the reveal leaves
        while (plan.held(row) > 0) begin
          send(delete_at(row, 0));
        end
        separate();
      end
    end
    play();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // An insert at every rank and a delete at every position, each read back from the banks

  task automatic case_every_position();
    int sizes[4];
    int row;
    note("insert at every rank and delete at every position");
    sizes = '{3, 8, 12, DEPTH};
    foreach (sizes[i]) begin
      row = row_of(44, i % 2);
      for (int position = 0; position <= sizes[i]; position++) begin
        build_row(row, sizes[i], 30);
        separate();
        if (position < DEPTH) begin
          send(insert_at(row, position, position[0]));
          reveal(row);
        end
        if (position < sizes[i]) begin
          while (plan.held(row) > 0) begin
            send(delete_at(row, 0));
          end
          build_row(row, sizes[i], 30);
          separate();
          send(delete_at(row, position));
          reveal(row);
        end
        while (plan.held(row) > 0) begin
          send(delete_at(row, 0));
        end
        separate();
      end
      play();
    end

    // A change at every level, alone and then back to back, each shown from the banks
    row = row_of(45, 0);
    for (int pass = 0; pass < 2; pass++) begin
      build_row(row, DEPTH, 20);
      separate();
      for (int level = 0; level < DEPTH; level++) begin
        send(change_at(row, level, (level % 2 == 0) ? 0 : 3));
        if (pass == 0) begin
          separate();
        end
      end
      reveal(row);
      while (plan.held(row) > 0) begin
        send(delete_at(row, 0));
      end
      separate();
    end

    // A valid row emptied, then refilled from a read of its banks
    row = row_of(45, 1);
    build_row(row, 5, 10);
    separate();
    for (int i = 0; i < 5; i++) begin
      send(delete_at(row, plan.held(row) - 1));
    end
    separate();
    send(insert_at(row, 0, 1'b1));
    separate();
    send(insert_at(row, 1));
    separate();
    send(insert_at(row, 0));
    reveal(row);
    separate();
    while (plan.held(row) > 0) begin
      send(delete_at(row, 0));
    end
    separate();
    for (int i = 0; i < 4; i++) begin
      send(insert_at(row, plan.held(row)));
    end
    reveal(row);
    play();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Random bursts over a few instruments, with core resets in between

  function automatic bit [127:0] random_event(int row, int target);
    int n;
    int pick;
    int price;
    bit [27:0] quantity;
    n = plan.held(row);
    pick = rng.below(100);
    if (n == 0) begin
      return insert_at(row, 0, rng.chance(50));
    end
    if (n < target && pick >= 40) begin
      if (rng.chance(50)) begin
        pick = rng.below(40);
      end
    end
    if (n >= DEPTH && pick < 30) begin
      if (rng.chance(50)) begin
        pick = 30 + rng.below(70);
      end
    end
    if (pick < 30) begin
      return insert_anywhere(row, 40);
    end
    if (pick < 50) begin
      return change_at(row, rng.below(n));
    end
    if (pick < 70) begin
      return delete_at(row, rng.below(n));
    end
    if (pick < 82) begin
      if (n > WINDOW) begin
        pick = rng.range(WINDOW, n - 1);
        if (rng.chance(50)) begin
          return change_at(row, pick);
        end
        return delete_at(row, pick);
      end
      return change_at(row, n - 1);
    end
    if (pick < 92) begin
      return miss_on(row);
    end
    if (n >= DEPTH) begin
      price = rank_price(row, DEPTH);
      quantity = some_quantity();
      return ev(OP_ADD, row, price, quantity);
    end
    return insert_at(row, n, rng.chance(50));
  endfunction

  task automatic random_bursts(int bursts);
    int rows[$];
    int instrument;
    int row;
    int target;
    int pick;
    int hold;
    bit [127:0] word;
    bit [27:0] quantity;
    level_t old[256][$];
    bit taken[128];
    foreach (taken[i]) begin
      taken[i] = 1'b0;
    end
    taken[SCRATCH / 2] = 1'b1;
    while (rows.size() < 6) begin
      instrument = 50 + rng.below(70);
      if (!taken[instrument]) begin
        taken[instrument] = 1'b1;
        rows.push_back(row_of(instrument, 0));
        rows.push_back(row_of(instrument, 1));
      end
    end
    note($sformatf("random bursts over instruments %0d, %0d and %0d", rows[0] / 2, rows[2] / 2, rows[4] / 2));
    foreach (rows[i]) begin
      fill_row(rows[i], rng.range(9, DEPTH));
    end
    for (int burst = 0; burst < bursts; burst++) begin
      target = rng.range(8, DEPTH);
      row = rows[rng.below(rows.size())];
      case (rng.below(4))
        // One row, full rate
        0: begin
          repeat (rng.range(3, 6)) begin
            send(random_event(row, target));
          end
        end
        // Both sides of one instrument, alternating
        1: begin
          repeat (rng.range(4, 8)) begin
            send(random_event(row, target));
            row = row ^ 1;
          end
        end
        // One row with idle slots
        2: begin
          repeat (rng.range(3, 6)) begin
            word = random_event(row, target);
            if (rng.chance(50)) begin
              hold = 2 * rng.range(1, 4);
            end else begin
              hold = rng.below(2);
            end
            send(word, hold);
          end
        end
        default: begin
          repeat (rng.range(3, 8)) begin
            send(random_event(rows[rng.below(rows.size())], target));
          end
        end
      endcase
      if (rng.chance(25)) begin
        separate();
      end
      if (rng.chance(6)) begin
        row = rows[rng.below(rows.size())];
        reveal(row, rng.chance(80));
      end

      // Core reset now and then, then first events at the old prices. A reset in mid-traffic
      // comes a few cycles into a fresh stretch of events, so that only those are cut short.
      if (burst % 60 == 59) begin
        play();
        foreach (rows[i]) begin
          fill_row(rows[i], rng.range(10, DEPTH));
        end
        play();
        foreach (rows[i]) begin
          old[rows[i]] = plan.book[rows[i]];
        end
        if (burst % 120 == 59) begin
          core_reset_clean();
        end else begin
          repeat (12) begin
            send(random_event(rows[rng.below(rows.size())], DEPTH));
          end
          core_reset_busy(rng.range(4, 24));
        end
        for (int i = rows.size() - 1; i > 0; i--) begin
          pick = rng.below(i + 1);
          row = rows[i];
          rows[i] = rows[pick];
          rows[pick] = row;
        end
        foreach (rows[i]) begin
          row = rows[i];
          case (rng.below(4))
            0: send(miss_on(row, old[row][rng.below(old[row].size())].price));
            1: begin
              pick = rng.range(WINDOW, old[row].size() - 1);
              send(ev(OP_ADD, row, old[row][pick].price, some_quantity()));
            end
            2: begin
              pick = rng.below(old[row].size());
              quantity = some_quantity();
              send(ev(OP_LOAD, row, old[row][pick].price, quantity, some_count()));
            end
            default: send(insert_at(row, 0));
          endcase
          if (rng.chance(50)) begin
            send(random_event(row, DEPTH));
          end
        end
        foreach (rows[i]) begin
          if (rng.chance(50)) begin
            separate();
            reveal(rows[i], 1'b1);
          end
        end
      end
    end
    foreach (rows[i]) begin
      reveal(rows[i]);
    end
    play();
    check_counters();
  endtask

  // Random bursts with a random dl_ready, timing unchecked
  task automatic random_backpressure(int bursts);
    note("random bursts with back-pressure");
    play();
    strict_timing = 1'b0;
    sink_random = 1'b1;
    sink_percent = 30 + rng.below(60);
    random_bursts(bursts);
    sink_random = 1'b0;
    play();
    wait_cycles(10);
    strict_timing = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_cases();
    case_after_reset();
    case_last_and_first();
    case_runs();
    case_full_book();
    case_every_position();
    case_reset_in_flight();
    random_bursts(240);
    random_backpressure(60);
  endtask

  // A few events, all deltas out, then clocks alone
  task automatic test_idle();
    int bid;
    int ask;
    bid = row_of(3, 0);
    ask = row_of(3, 1);
    build_row(bid, 10, 8);
    build_row(ask, 3, 8);
    send(change_at(bid, 2, 0));
    send(insert_at(bid, 0));
    send(delete_at(bid, 1));
    send(insert_at(ask, 1));
    send(miss_on(ask));
    check_counters();

    noisy_idle = 1'b0;
    @(negedge clk);
    ev_data = '0;
    wait_cycles(20);
    @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    idle_window = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (model.outstanding() != 0) begin
      fail("deltas still expected after the idle stretch");
    end
  endtask

  initial begin
    model = new(DEPTH);
    plan = new(DEPTH, 0);
    rng = new(seed);
    noise = new(seed * 13 + 5);
    sink_rng = new(seed * 7 + 3);
    seq = noise.next64();
    for (int row = 0; row < 256; row++) begin
      base[row] = 200000 + 40000 * row + rng.below(1000);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.13);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    wait_cycles(10);
    @(posedge pclk);
    repeat (6) @(posedge pclk);
    check_enrolment();

    case (test_name)
      "cases": test_cases();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    play();
    $display("events %0d, deltas %0d, core resets %0d, events discarded %0d", accepted_total, transferred_total,
             resets_done, discarded);
    $display("bank checks: %0d reads, %0d writes (%0d of fresh rows), %0d unchanged words written in a write set",
             bank_reads, bank_writes, fresh_writes, same_words_written);
    if (accepted_total > 0 && (bank_reads == 0 || bank_writes == 0 || fresh_writes == 0)) begin
      fail("the bank checks saw no read, no write or no fresh row");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
