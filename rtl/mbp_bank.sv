// Wrapper of one 256x64 single-port bank
module mbp_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  address,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        write_slot,
  input  logic        writing,
  input  logic [7:0]  writing_row
);

  // Memory is idle during scan shift
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable & !scan_en)
  );

  // Writes on odd edges and reads on even edges only
  assert property (@(posedge clk) write_enable |-> write_slot);
  assert property (@(posedge clk) chip_enable && !write_enable |-> !write_slot);

  // A write goes to the row of the event in the write stage
  assert property (@(posedge clk) write_enable |-> writing && (address == writing_row));

endmodule
