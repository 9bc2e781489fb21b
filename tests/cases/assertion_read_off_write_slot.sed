# rtl/mbp_bank_group.sv: the write enable follows the first bank's mask, so a write edge can enable the banks without writing
s/^    write_enable <= !reset & write_request;$/    write_enable <= !reset \& write_request \& write_mask[0];/
