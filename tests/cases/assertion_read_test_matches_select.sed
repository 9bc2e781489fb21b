# rtl/mbp_ingress.sv: the forward select reads the banks for every valid row, forwarded or not
s/^    issue_read <= read_needed;$/    issue_read <= row_valid[ingress_row];/
