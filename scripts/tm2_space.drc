# ==============================================================================
# tm2_space.drc  -  the kit's rule TM2.bR, as its rule text states it
# ==============================================================================
#
# TM2.bR: the space of TopMetal2 lines, where at least one line is wider than
# $width um and the parallel run is more than $run um, is at least $space um.
# The kit's deck computes it as a separation between the layer and its own
# wide part; KLayout's separation leaves out a pair of edges whose polygons
# overlap the other layer, and so that form marks nothing where both lines are
# wide. Here every space under $space um with a parallel run of more than
# $run um is found on the whole layer, notches included, and a pair is kept
# where one of its edges lies on a line wider than $width um.
#
# Variables (-rd): input, topcell, report, space, width, run

source($input, $topcell)
report("TM2.bR on #{$input}", $report)
deep

space = $space.to_f
width = $width.to_f
run   = $run.to_f

tm2  = input(134, 0).not(input(27, 0))
wide = tm2.sized(-(width / 2).um).sized((width / 2).um)

pairs   = tm2.space(space.um, projection, projection_limits((run + 0.001).um, nil))
markers = pairs.polygons(0.001.um).interacting(wide)
markers.output("TM2.bR", "Min. space #{space} um beside a TopMetal2 line wider than #{width} um over a run of more than #{run} um")

puts "tm2_space: wide lines #{wide.count}, spaces #{pairs.count}, markers #{markers.count}"
puts "tm2_space: done"
