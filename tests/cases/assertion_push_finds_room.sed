# rtl/mbp_ingress.sv: the credits count two delta places more than the egress holds
s/^  localparam int QUEUE_PLACES = 12;$/  localparam int QUEUE_PLACES = 14;/
