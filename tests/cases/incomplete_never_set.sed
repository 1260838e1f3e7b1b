s/^\( *if (\)close\[w\] && stage_lost\[w\] && stage_keep\[w\]\() begin\)/\11'b0\2/
