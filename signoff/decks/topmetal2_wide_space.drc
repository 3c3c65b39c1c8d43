source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0).merged

# TM2.bR: 5.0 um beside a line wider than 5.0 um, over a parallel run of more than 50.0 um
# The kit's deck checks this rule as a separation of the layer against its own wide parts, which reports
# a wide line beside a narrow one but not two wide lines side by side. The space check here keeps every
# close pair of edges that touches a wide part instead.
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
close.polygons(0.005.um).interacting(wide).output("TM2.bR", "TopMetal2 space beside a line wider than 5.0 um over a run of more than 50.0 um: 5.0 um")
