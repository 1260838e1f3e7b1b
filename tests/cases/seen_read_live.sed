s/^\( *STATUS_WORD: *small_data = {30'd0, \)incomplete_seen,/\1incomplete_closed,/
