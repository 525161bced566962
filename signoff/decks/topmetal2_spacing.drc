source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

# TM2.bR
# Space to a TopMetal2 line wider than 5 um, over a parallel run of more than 50 um
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
close.interacting(wide).output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um over a parallel run of more than 50.0 um: 5.0 um")
