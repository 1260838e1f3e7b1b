s/edge_seen\[3\] \&\& rate != 16'hFFFF/edge_seen[3]/
