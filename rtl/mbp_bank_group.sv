// Address, enable and read data registers beside one group of banks
module mbp_bank_group #(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   read_request,
  input  logic                   read_needed,
  input  logic [7:0]             read_row,
  input  logic                   write_request,
  input  logic [7:0]             write_row,
  input  logic [BANKS-1:0]       write_mask,
  input  logic                   read_capture,
  input  logic [BANKS-1:0][63:0] write_data,
  output logic [BANKS-1:0][63:0] read_data,

  // Only the assertions read these
  input  logic                   write_slot,
  input  logic                   writing,
  input  logic [7:0]             writing_row
);

  logic [7:0]             address;
  logic                   chip_enable;
  logic                   write_enable;
  logic [BANKS-1:0]       clock_enable;
  logic [BANKS-1:0][63:0] bank_data;
  logic                   read_clk;

  // The address register loads on every edge, a read row on odd edges and a
  // write row on even edges, because the write data come straight from the
  // result register and cannot wait for a free edge.
  // Each bank's clock gate opens on a read edge whose data the event uses, and
  // on a write edge only for a bank whose word the event may change.
  always_ff @(posedge clk) begin
    address <= read_request ? read_row : write_row;
    chip_enable <= !reset & (read_request | write_request);
    write_enable <= !reset & write_request;
    clock_enable <= {BANKS{!reset}} & ({BANKS{read_request & read_needed}} | ({BANKS{write_request}} & write_mask));
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    mbp_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (clock_enable[bank]),
      .address      (address),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .write_data   (write_data[bank]),
      .read_data    (bank_data[bank])
    );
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

  // Writes on odd edges and reads on even edges only
  write_on_write_slot: assert property (@(posedge clk)
    reset_applied && write_enable |-> write_slot);
  read_off_write_slot: assert property (@(posedge clk)
    reset_applied && chip_enable && !write_enable |-> !write_slot);

  // A write goes to the row of the event in the write stage
  write_to_writing_row: assert property (@(posedge clk)
    reset_applied && write_enable |-> writing && (address == writing_row));

  // Each bank is clocked only on the group's read or write edges
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_check
    clock_only_on_access: assert property (@(posedge clk)
      reset_applied && clock_enable[bank] |-> chip_enable);
  end

  // A read that the event uses clocks every bank of the group
  read_clocks_every_bank: assert property (@(posedge clk) disable iff (reset)
    reset_applied && read_request && read_needed |=> &clock_enable);
`endif

  // Read data registers
  mbp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data;
  end

endmodule
