// Scan flush of the stitched netlist of mbp_slice, every chain on its own clock
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam int PATTERN_BITS = 200;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         ev_ready;
  logic         dl_valid;
  logic [159:0] dl_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Functional inputs stay unknown, since shift must not depend on them
  mbp_slice dut (
    .clk      (clk),
    .rst_n    (1'bx),
    .ev_valid (1'bx),
    .ev_ready (ev_ready),
    .ev_data  ({128{1'bx}}),
    .dl_valid (dl_valid),
    .dl_ready (1'bx),
    .dl_data  (dl_data),
    .pclk     (pclk),
    .presetn  (1'bx),
    .psel     (1'bx),
    .penable  (1'bx),
    .pwrite   (1'bx),
    .paddr    ({12{1'bx}}),
    .pwdata   ({32{1'bx}}),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int        length [CHAINS];
  int        flops;
  int        errors = 0;
  int        shifts [CHAINS];
  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][$];
  bit        inverted [CHAINS];
  int        compared [CHAINS];
  bit        done [CHAINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("SCAN at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // Chain lengths from the flow's report, and the scan flops of the netlist
  initial begin
    int total;
    total = 0;
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      fail("no +scan_flops given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        fail($sformatf("no length given for chain %0d", chain));
        length[chain] = 1;
      end
      total += length[chain];
      inverted[chain] = length[chain] % 2;
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0101_0F1D);
    end
    if (total != flops) begin
      fail($sformatf("the chains hold %0d flops, the netlist %0d scan flops", total, flops));
    end
  end

  // Shift clocks, each 10 ns, asynchronous to each other
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = ~pclk;
      #(SHIFT_PERIOD_NS / 2.0);
    end
  end

  // Each rising edge of a chain's clock shifts in the bit on its scan_in. After n shifts,
  // the bit shifted in first has passed every flop of a chain of n, so it reaches scan_out
  // after exactly the chain's length. Before that the chain still shows its unknown start.
  // The scan flops have only an inverted output, so a chain of odd length inverts.
  function automatic void capture(int chain);
    shifts[chain]++;
    sent[chain].push_back(scan_in[chain]);
  endfunction

  function automatic void compare_and_drive(int chain);
    logic bit_out;
    bit   bit_in;
    int   position;
    bit_out = scan_out[chain];
    position = shifts[chain] - length[chain];
    if (position < 0) begin
      if (shifts[chain] == length[chain] - 1 && !$isunknown(bit_out)) begin
        fail($sformatf("chain %0d: scan_out known after %0d shifts, fewer than its %0d flops", chain,
                       shifts[chain], length[chain]));
      end
    end else if (position < PATTERN_BITS) begin
      if ($isunknown(bit_out)) begin
        fail($sformatf("chain %0d: scan_out %b after %0d shifts", chain, bit_out, shifts[chain]));
      end else begin
        if ((bit_out ^ inverted[chain]) !== sent[chain][position]) begin
          fail($sformatf("chain %0d: bit %0d of the pattern came out as %b", chain, position, bit_out));
        end
        compared[chain]++;
      end
    end else begin
      done[chain] = 1'b1;
    end

    bit_in = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], bit_in};
    scan_in[chain] = bit_in;
  endfunction

  always @(posedge clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      capture(chain);
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      compare_and_drive(chain);
    end
  end

  always @(posedge pclk) begin
    for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
      capture(chain);
    end
  end

  always @(negedge pclk) begin
    for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
      compare_and_drive(chain);
    end
  end

  initial begin
    bit finished;
    int longest;
    #1;
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    forever begin
      #(SHIFT_PERIOD_NS);
      finished = 1'b1;
      foreach (done[chain]) begin
        finished &= done[chain];
      end
      if (finished || $realtime > (longest + PATTERN_BITS + 20) * SHIFT_PERIOD_NS) begin
        break;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS) begin
        fail($sformatf("chain %0d: %0d of %0d pattern bits compared", chain, compared[chain], PATTERN_BITS));
      end
      $display("SCAN chain %0d: %0d flops, %0d bits out %s", chain, length[chain], compared[chain],
               inverted[chain] ? "inverted" : "not inverted");
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d scan flops", CHAINS, flops);
    end else begin
      $display("SCAN FLUSH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
