// Four-state reset check of mbp_slice from an unknown start
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The specification's minimum length of either reset
  localparam real RESET_NS = 80.0;
  localparam real CLK_PERIOD_NS = 0.8;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 20;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EVENTS = 12'h010;
  localparam bit [11:0] REG_STALLS = 12'h020;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ev_valid = 1'bx;
  logic         ev_ready;
  logic [127:0] ev_data = 'x;
  logic         dl_valid;
  logic         dl_ready = 1'bx;
  logic [159:0] dl_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'bx;
  logic         penable = 1'bx;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 'x;
  logic [31:0]  pwdata = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;

  mbp_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .ev_valid (ev_valid),
    .ev_ready (ev_ready),
    .ev_data  (ev_data),
    .dl_valid (dl_valid),
    .dl_ready (dl_ready),
    .dl_data  (dl_data),
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int errors = 0;
  int checked = 0;

  function automatic void unknown(string what);
    errors++;
    $display("XCHECK at %0.3f ns: %s", $realtime, what);
    if (errors == REPORT_LIMIT) begin
      $display("XCHECK FAIL: %0d unknown values in %0d samples, stopping", errors, checked);
      $fatal(1);
    end
  endfunction

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.37;
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Core reset: ev_ready and dl_valid are 0 from the fourth clk edge after rst_n falls
  int  core_reset_edges = 0;
  bit  core_acted = 1'b0;
  bit  core_quiet = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges >= 4) begin
        core_acted = 1'b1;
        core_quiet = 1'b1;
      end
    end else begin
      core_reset_edges = 0;
      core_quiet = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (core_acted) begin
      checked++;
      if ($isunknown(ev_ready)) unknown($sformatf("ev_ready is %b", ev_ready));
      if ($isunknown(dl_valid)) unknown($sformatf("dl_valid is %b", dl_valid));
      if ($isunknown(scan_out)) unknown($sformatf("scan_out is %b", scan_out));
      if (dl_valid === 1'b1 && $isunknown(dl_data)) unknown("dl_data unknown while dl_valid is 1");
    end
  end

  // APB reset: pready is 0 from the third pclk edge after presetn falls
  int  apb_reset_edges = 0;
  bit  apb_acted = 1'b0;
  bit  apb_quiet = 1'b0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 3) begin
        apb_acted = 1'b1;
        apb_quiet = 1'b1;
      end
    end else begin
      apb_reset_edges = 0;
      apb_quiet = 1'b0;
    end
  end

  always @(negedge pclk) begin
    if (apb_acted) begin
      checked++;
      if ($isunknown(pready)) unknown($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) unknown($sformatf("pslverr is %b", pslverr));
    end
  end

  // Inputs are unknown while the reset of their own domain holds
  always @(negedge clk) begin
    if (core_quiet && rst_n !== 1'b1) begin
      ev_valid <= 1'bx;
      ev_data <= 'x;
      dl_ready <= 1'bx;
    end
  end

  always @(negedge pclk) begin
    if (apb_quiet && presetn !== 1'b1) begin
      psel <= 1'bx;
      penable <= 1'bx;
      pwrite <= 1'bx;
      paddr <= 'x;
      pwdata <= 'x;
    end
  end

  // Events: adds on four rows, with dl_ready low every third cycle
  int sent = 0;

  task automatic send_events(int count);
    int waits;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      while (core_quiet || rst_n !== 1'b1) @(negedge clk);
      ev_valid <= 1'b1;
      ev_data <= {22'd0, 32'(sent), 12'd0, 28'd5, 24'(1000 + sent), 7'(sent % 2), 1'(sent / 2 % 2), 2'd0};
      sent++;
      waits = 0;
      do begin
        @(posedge clk);
        waits++;
      end while (ev_ready !== 1'b1 && rst_n === 1'b1 && waits < 400);
      @(negedge clk);
      ev_valid <= 1'b0;
      if (waits >= 400) begin
        unknown($sformatf("event %0d not accepted, ev_ready %b", sent - 1, ev_ready));
        return;
      end
    end
  endtask

  int dl_cycle = 0;

  always @(negedge clk) begin
    if (!core_quiet && rst_n === 1'b1) begin
      dl_cycle++;
      dl_ready <= (dl_cycle % 3) != 0;
    end
  end

  // APB transfer; an APB reset ends it. Returns 1 when it completed.
  bit [31:0] read_value;
  bit        read_error;

  task automatic apb(bit write, bit [11:0] address, bit [31:0] data, output bit done);
    int waits;
    done = 1'b0;
    @(posedge pclk);
    while (presetn !== 1'b1) @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) break;
      if (pready === 1'b1) begin
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > 200) begin
        unknown($sformatf("access to %h never completed, pready %b", address, pready));
        break;
      end
    end
    if (done) begin
      read_value = prdata;
      read_error = pslverr;
      if ($isunknown(pslverr)) unknown($sformatf("pslverr unknown completing %h", address));
      if (!write && $isunknown(prdata)) unknown($sformatf("prdata %h reading %h", prdata, address));
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Every core register, each read until the APB side sees the core out of reset
  task automatic read_all();
    bit [11:0] address;
    bit        done;
    for (int index = 0; index <= 8; index++) begin
      if (index == 3) continue;
      address = REG_ID + 12'(4 * index);
      for (int tries = 0; tries < 20; tries++) begin
        apb(1'b0, address, 0, done);
        if (done && !read_error) break;
      end
    end
  endtask

  // Inputs are known again as each reset ends
  task automatic release_core();
    rst_n = 1'b1;
    ev_valid = 1'b0;
    dl_ready = 1'b1;
  endtask

  task automatic release_apb();
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_core();
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    release_apb();
  endtask

  // Watchdog
  initial begin
    #(50000.0);
    unknown("watchdog");
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    bit done;

    // Power-up with both resets low for their minimum length
    #(RESET_NS);
    release_core();
    release_apb();

    // First access in the first pclk cycle after the reset, then traffic
    read_all();
    send_events(24);
    #(100.0);
    read_all();

    // Core reset alone in mid-traffic
    fork
      send_events(40);
      begin
        #(30.3);
        core_reset(RESET_NS);
      end
    join
    read_all();

    // APB reset alone in mid-transfer
    fork
      apb(1'b0, REG_EVENTS, 0, done);
      begin
        @(posedge pclk);
        #(12.0);
        apb_reset(RESET_NS);
      end
    join
    read_all();

    // Both resets, released in each order
    fork
      send_events(16);
      begin
        #(20.1);
        rst_n = 1'b0;
        #(20.0);
        presetn = 1'b0;
        #(RESET_NS - 20.0);
        release_core();
        #(20.0);
        release_apb();
      end
    join
    read_all();
    fork
      apb(1'b1, REG_CONTROL, 32'h2, done);
      begin
        @(posedge pclk);
        #(4.0);
        presetn = 1'b0;
        #(20.0);
        rst_n = 1'b0;
        #(RESET_NS - 20.0);
        release_apb();
        #(20.0);
        release_core();
      end
    join
    read_all();
    send_events(8);
    #(100.0);
    read_all();

    if (checked == 0) begin
      unknown("no output was sampled");
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, %0d events", checked, sent);
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d samples", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
