s/^\( *assign load = line_start\)\[5\];/\1[4];/
