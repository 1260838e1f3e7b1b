s/^\( *assign incomplete_closed = !acc_clear && \)|(close & stage_lost & stage_keep);/\1|close;/
