# rtl/mbp_egress.sv: the first pop after a release loads the push word in place of the queue head, which is lost
s/^      output_word <= queue_empty ? push_word : head_word;$/      output_word <= (queue_empty | !dl_valid) ? push_word : head_word;/
