# run: +load=raster +depth=8
# expect: dealt twice
s/^      sized_load = !sized_valid || taken;/      sized_load = 1;/
