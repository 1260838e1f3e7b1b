s/^\( *older_due <= renumber && previous_cycles == 10'(STREAM_LAG - \)1);/\12);/
