# One rule of the kit's deck over the whole die: a V0 must be exactly as wide
# as the M1 above it, across M1's length (the deck's V0.M1.AUX.3). Sign-off
# checks a sample of windows; this reads every tile, to find the cause of a
# marker and to show that a fix holds everywhere. It is a diagnostic of the
# project, not part of sign-off.
#   klayout -b -r scripts/v0_m1.drc -rd gds=GDS -rd report=LYRDB -rd threads=N [-rd widen=1]
# With widen=1 every V0 in a window of 6 by 6 um among the cells gets M1
# wider than itself: a bad input that must fail.
source($gds)
if $widen == "1"
  clip(60.um, 76.um, 66.um, 82.um)
end
tiles(25.um)
tile_borders(0.5.um)
threads(($threads || "4").to_i)
report("V0 against M1 width, whole die", $report)

# the V0 shapes that the check reads, counted over the flat layout
layout = source.layout
count = 0
index = layout.find_layer(18, 0)
if index
  shapes = RBA::RecursiveShapeIterator.new(layout, source.cell_obj, index)
  while !shapes.at_end?
    count += 1
    shapes.next
  end
end
puts "v0_m1_count: #{count} V0 in the layout"

via0 = input(18, 0)
metal1 = input(19, 0)
if $widen == "1"
  metal1 = metal1 | via0.sized(10.nm)
end
# M1 edges that meet a V0 flush on one side or on two opposite sides
flush = metal1.enclosing(via0, 1.dbu, projection, two_opposite_sides_allowed).edges
via0.not_interacting(flush).output("V0.M1.AUX.3", "V0 not as wide as its M1")
