# rtl/mbp_regs.sv: HOLD is written and read back but never reaches the event port or the egress
s/^  assign hold = hold_bit;$/  assign hold = 1'b0;/
