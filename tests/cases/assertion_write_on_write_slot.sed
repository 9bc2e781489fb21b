# rtl/mbp_bank_group.sv: a read edge also raises the write enable
s/^    write_enable <= !reset & write_request;$/    write_enable <= !reset \& (write_request | read_request);/
