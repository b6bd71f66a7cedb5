# Metal edge spacing: the kit's M1 to M5 spacing rules, measured edge pair by edge pair over the
# whole layout.
#
# The ASAP7 design rule manual (M1 - M3 Design Rules) sets a gap by the lengths of the two edges that
# face each other, on M1 and on M2 and M3 alike:
#   S.1  side to side, both edges over 36 nm                          18 nm
#        (18 nm is the least gap of every rule below, so S.1 is measured here on every pair of
#        edges, whatever their lengths)
#   S.2  tip to side, one edge 36 nm or shorter, the other over 36 nm 25 nm
#   S.3  tip to tip, both edges 24 nm to 36 nm                        27 nm
#   S.4  tip to tip, both edges under 24 nm                           31 nm
#   S.5  tip to tip, one edge 24 nm to 36 nm, the other under 24 nm   31 nm
#   S.6  corner to corner                                             20 nm
# The flow's deck measures these a polygon at a time and leaves out each polygon that has a short
# edge anywhere, so a gap beside a wire's end or jog goes unmeasured. This deck classes every edge
# of the merged layer by its own length and measures each pair of classes.
#
# On M4 and M5 (M4 - M5 Design Rules) it measures the two least gaps, whatever the edge lengths:
#   S.1  across the routing direction                                 24 nm
#   S.2  along the routing direction (M4 runs east to west, M5 north to south)  40 nm
#
# Run:  klayout -b -r scripts/metal_spacing.drc -rd input=LAYOUT.gds -rd report=OUT.lyrdb
#       [-rd top_cell=NAME] [-rd layers=M2,M3] [-rd threads=4]
# Give the report as an absolute path. Every marker is a failure; the summary script
# (scripts/metal_spacing.py) counts them and fails on any.

if $top_cell && $top_cell != ""
  source($input, $top_cell)
else
  source($input)
end
report("Metal edge spacing, the kit's M1 to M3 rules S.1 to S.6 and M4 and M5 rules S.1 and S.2", $report)

deep
threads(($threads || "4").to_i)
verbose(false)

# GDS layer of each metal's drawing; the pin and label datatypes repeat drawn shapes.
METAL = { "M1" => 19, "M2" => 20, "M3" => 30, "M4" => 40, "M5" => 50 }
# The direction of each upper layer's wires: edges at this angle are their sides.
SIDE_ANGLE = { "M4" => 0, "M5" => 90 }
wanted = ($layers || "M1,M2,M3,M4,M5").split(",").map(&:strip)
wanted.each do |name|
  METAL.key?(name) || raise("metal_spacing.drc: unknown layer #{name}")
end

# Projection pairs of edges: those that run side by side over some length.
def overlapping_projection(pair)
  a = pair.first
  b = pair.second
  if a.dx == 0 && b.dx == 0
    lo = [[a.p1.y, a.p2.y].min, [b.p1.y, b.p2.y].min].max
    hi = [[a.p1.y, a.p2.y].max, [b.p1.y, b.p2.y].max].min
    hi > lo
  elsif a.dy == 0 && b.dy == 0
    lo = [[a.p1.x, a.p2.x].min, [b.p1.x, b.p2.x].min].max
    hi = [[a.p1.x, a.p2.x].max, [b.p1.x, b.p2.x].max].min
    hi > lo
  else
    false
  end
end

wanted.each do |name|
  metal = input(METAL[name], 0).merged
  # A layout with nothing drawn on a layer is read wrongly, not clean.
  metal.is_empty? && raise("metal_spacing.drc: no shape on #{name} (GDS layer #{METAL[name]}/0)")
  edges = metal.edges
  if SIDE_ANGLE.key?(name)
    sides = edges.with_angle(SIDE_ANGLE[name])
    ends = edges.with_angle(90 - SIDE_ANGLE[name])
    sides.space(24.nm, projection).output("#{name}.S.1", "#{name}.S.1: across the routing direction under 24 nm")
    ends.space(40.nm, projection).output("#{name}.S.2", "#{name}.S.2: along the routing direction under 40 nm")
    next
  end
  long = edges.without_length(nil, 36.nm + 1.dbu)   # over 36 nm
  mid = edges.with_length(24.nm, 36.nm + 1.dbu)     # 24 nm to 36 nm
  short = edges.with_length(nil, 24.nm)              # under 24 nm
  tip = edges.with_length(nil, 36.nm + 1.dbu)        # 36 nm or shorter

  edges.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: any two edges under 18 nm")
  tip.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side under 25 nm")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip under 27 nm, both edges 24 nm to 36 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip under 31 nm, both edges under 24 nm")
  mid.separation(short, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip under 31 nm, 24 nm to 36 nm against under 24 nm")

  # Corner to corner: pairs within 20 nm whose edges do not run side by side.
  corners = RBA::EdgePairs::new
  metal.space(20.nm, euclidian).data.each do |pair|
    corners.insert(pair) unless overlapping_projection(pair)
  end
  DRC::DRCLayer::new(self, corners).output("#{name}.S.6", "#{name}.S.6: corner to corner under 20 nm")
end
