s/event_unaligned, 2'd0, incomplete}/event_unaligned, incomplete, 2'd0}/
