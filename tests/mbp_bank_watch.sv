// Log of the bank clock pulses, filled by a watcher bound into every bank macro
package mbp_bank_watch_pkg;

  typedef struct {
    int level;
    bit chip_enable;
    bit write_enable;
    logic [7:0] address;
    logic [63:0] data;
  } pulse_t;

  pulse_t pulses[$];
  string banks[int];
  string unplaced[$];

  // Number in brackets after a key in an instance path, or -1
  function automatic int index_after(string path, string key);
    int value;
    int digits;
    byte character;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        digits = 0;
        for (int i = start + key.len(); i < path.len(); i++) begin
          character = path.getc(i);
          if (character < "0" || character > "9") begin
            break;
          end
          value = value * 10 + (character - "0");
          digits++;
        end
        return (digits > 0) ? value : -1;
      end
    end
    return -1;
  endfunction

  // The mutant check flattens the block into one module, where a bank's path is a single
  // escaped name, so no hierarchical reference reaches both builds. The level is taken from
  // the path text instead, which reads the same in both.
  function automatic int enrol(string path);
    int group;
    int bank;
    int level;
    group = index_after(path, "gen_group[");
    bank = index_after(path, "gen_bank[");
    level = 4 * group + bank;
    if (group < 0 || bank < 0 || bank > 3 || banks.exists(level)) begin
      unplaced.push_back(path);
      return -1;
    end
    banks[level] = path;
    return level;
  endfunction

  function automatic void record(int level, logic chip_enable, logic write_enable, logic [7:0] address,
                                 logic [63:0] data);
    pulse_t pulse;
    pulse.level = level;
    pulse.chip_enable = (chip_enable === 1'b1);
    pulse.write_enable = (write_enable === 1'b1);
    pulse.address = address;
    pulse.data = data;
    pulses.push_back(pulse);
  endfunction

endpackage

// Watcher of one bank macro's pins, sampled on the bank's own gated clock
module mbp_bank_watch (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  int level = -1;

  initial begin
    level = mbp_bank_watch_pkg::enrol($sformatf("%m"));
  end

  always @(posedge clk) begin
    mbp_bank_watch_pkg::record(level, ce_in, we_in, addr_in, wd_in);
  end

endmodule
