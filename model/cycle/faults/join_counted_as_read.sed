# run: +load=raster +join=1
# expect: reads in flight
/^    joins++;/a\    outstanding++;
