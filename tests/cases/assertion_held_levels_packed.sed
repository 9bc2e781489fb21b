# rtl/mbp_update.sv: a delete clears the removed level without moving the levels behind it
s/^        next_row\[level\] = following;$/        next_row[level] = level_removing[level] ? '0 : applied_word[level];/
