# run: +load=raster +join=1 +dealer=credit
# expect: of the 4 beats
/^    if (read_first_beat\[matching\] <= t) return -1;/d
