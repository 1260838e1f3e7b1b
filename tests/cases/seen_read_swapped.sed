s/^\( *STATUS_WORD: *small_data = {30'd0, \)incomplete_seen, aligned}/\1aligned, incomplete_seen}/
