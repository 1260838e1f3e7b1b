s/^\( *whole\[w\] = start_previous && \)past\[w\]/\1stage_past[w]/
