s/^\( *assign incomplete_closed = !acc_clear && \)|(close & stage_lost & stage_keep);/\1close[0] \&\& stage_lost[0] \&\& stage_keep[0];/
