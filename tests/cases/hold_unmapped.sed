# rtl/mbp_reg_cdc.sv: offset 0x034 is left out of the map and answered with pslverr
s/^  assign mapped = paddr\[11:6\] == 6'd0 \&\& (index != INDEX_RESERVED \&\& index <= INDEX_LAST || index == INDEX_HOLD);$/  assign mapped = paddr[11:6] == 6'd0 \&\& index != INDEX_RESERVED \&\& index <= INDEX_LAST;/
