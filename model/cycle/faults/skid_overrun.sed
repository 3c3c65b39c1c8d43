# run: +load=raster +depth=8
# expect: dealt 0 times
/^      advance = hold_valid/s/ && !skid_valid;/;/
