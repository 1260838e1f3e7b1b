s/^\( *end else if (write\) && cfg_addr == STATUS_WORD) begin/\1) begin/
