s/^\( *map_hit_next\[s\] = hit\[s\]\) & keep;/\1;/
