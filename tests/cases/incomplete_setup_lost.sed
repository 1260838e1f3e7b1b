s/^\( *window_incomplete_next\[tail\] = \)1'b0;/\1stage_lost[tail];/
