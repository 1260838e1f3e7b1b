s/^\( *assign keep = \)(phase == 2'd1) && (keep_needed != '0);/\11'b0;/
