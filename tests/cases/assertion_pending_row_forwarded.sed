# rtl/mbp_ingress.sv: the tag of the event before last is never valid
s/^      previous_valid <= last_valid;$/      previous_valid <= 1'b0;/
