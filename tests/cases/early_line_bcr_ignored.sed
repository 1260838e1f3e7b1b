s/^\( *line_delay <= {line_delay\[1\], line_delay\[0\]\) || bcr,/\1,/
