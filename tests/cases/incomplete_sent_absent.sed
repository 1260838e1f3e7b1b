s/^\( *window_late\[head\]\) || window_incomplete\[head\],/\1,/
