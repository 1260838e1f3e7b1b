s/^\( *assign keep = {\)!line_start\[4\] && !line_start\[3\],/\1!line_start[4],/
