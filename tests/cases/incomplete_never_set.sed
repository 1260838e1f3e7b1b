s/^\( *if (\)close\[w\] && stage_lost\[w\]\() begin\)/\11'b0\2/
