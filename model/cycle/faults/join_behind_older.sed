# run: +load=raster +join=1 +dealer=credit
# expect: into the slot of
/^    if (read_id\[matching\] <= youngest_read\[index\]) return -1;/d
