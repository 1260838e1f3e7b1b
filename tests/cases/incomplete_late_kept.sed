s/^\( *late_next\[i\] *= lanes\[i\] && flags_q\[i\]\[1\]\) && !flags_q\[i\]\[2\];/\1;/
