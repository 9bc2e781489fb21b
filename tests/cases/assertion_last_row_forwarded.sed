# rtl/mbp_ingress.sv: a hit on the event before last wins over a hit on the last event
s/^    issue_last <= hit_last;$/    issue_last <= hit_last \& !hit_previous;/
