# rtl/mbp_egress.sv: an offered delta that waits for dl_ready is dropped once hold is set
s/^      dl_valid <= !output_free | pop | (push & !hold);$/      dl_valid <= (!output_free \& !hold) | pop | (push \& !hold);/
