// Wrapper of one 256x64 single-port bank, with the clock gate of its own bank
// clock. The bank's clock pin draws its energy on every edge whether or not the
// bank is enabled, so the bank is clocked only on the edges where it reads or
// writes.
module mbp_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic [7:0]  address,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // Shift passes the clock through the gate; the bank stays idle then.
  mbp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Memory is idle during scan shift
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (bank_clk),
    .ce_in   (chip_enable & !scan_en)
  );

endmodule
