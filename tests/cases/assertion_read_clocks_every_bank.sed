# rtl/mbp_bank_group.sv: the write mask also gates the clocks of reads
s/({BANKS{read_request & read_needed}} | ({BANKS{write_request}} & write_mask))/(({BANKS{read_request \& read_needed}} | {BANKS{write_request}}) \& write_mask)/
