# The kit's rule TM2.bR, counted on TopMetal2's drawing layer (134/0): 5 um of space beside a line wider
# than 5 um where the two run side by side for more than 50 um. The kit's deck writes it as a separation
# between TopMetal2 and its wide part, which finds nothing where the lines do not overlap (two 20 um lines
# 3 um apart over 100 um, tests/cases/topmetal2_spacing.py), so it is counted here as a space check on
# TopMetal2 whose markers touch a wide part.
# Usage: klayout -b -r scripts/topmetal2_space.drc -rd input=GDS -rd topcell=TOP -rd report=FILE.lyrdb
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, euclidian, projection_limits(50.001.um, nil))
markers = pairs.polygons(0.005.um).interacting(wide)
markers.output("TM2.bR", "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
topmetal2.output("TM2.shapes", "TopMetal2 shapes read (not a fault)")
