s/^\( *end else if (incomplete_closed\)) begin/\1 \&\& !(write \&\& cfg_addr == STATUS_WORD)) begin/
