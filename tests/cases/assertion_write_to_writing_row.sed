# rtl/mbp_bank_group.sv: the address register always takes the read row
s/^    address <= read_request ? read_row : write_row;$/    address <= read_row;/
