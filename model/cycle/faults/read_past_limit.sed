# run: +load=raster +fs_latency=32
# expect: reads outstanding
s/^        if (outstanding < FILL_OUTSTANDING && recent_issues/        if (recent_issues/
