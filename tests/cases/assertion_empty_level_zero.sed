# rtl/mbp_update.sv: a delete leaves the price and quantity of the last level with a count of zero
s/^      assign following = '0;$/      assign following = {12'd0, level_word[level][51:0]};/
