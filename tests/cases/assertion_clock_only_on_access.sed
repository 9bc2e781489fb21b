# rtl/mbp_bank_group.sv: the read test opens the clock gates on every edge, not only on read edges
s/{BANKS{read_request & read_needed}} | /{BANKS{read_needed}} | /
