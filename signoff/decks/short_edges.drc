# Line-end spacing on M1 to M3, M8 and M9, by the lengths of the two facing edges
# The platform's deck drops every marker that touches an edge of the other length
# class, and a marker between two facing edges touches the sides at its corners, so
# its tip rules (M1.S.2 to M1.S.5 and M8.S.2 to M8.S.4) report almost nothing. Here
# each edge class is checked against the others directly. Edges are polygon edges, so
# only gaps seen from outside the metal count.

source($input, $top_cell)
report("line-end spacing", $report)
deep
threads(($threads || 4).to_i)

# M1 to M3: sides over 36 nm, tips of 24 to 36 nm and tips under 24 nm
[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0).merged
  edges = metal.edges
  side = edges.with_length(36.nm + 1.dbu, nil)
  tip = edges.with_length(24.nm, 36.nm + 1.dbu)
  narrow_tip = edges.with_length(nil, 24.nm)

  side.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: side to side, both edges over 36 nm: 18 nm")
  (tip + narrow_tip).separation(side, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side, one edge 36 nm or less and the other over 36 nm: 25 nm")
  tip.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip, both edges 24 to 36 nm: 27 nm")
  narrow_tip.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip, both edges under 24 nm: 31 nm")
  tip.separation(narrow_tip, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip, one edge 24 to 36 nm and the other under 24 nm: 31 nm")
end

# M8 and M9: edges under 80 nm against every other
[[80, "M8"], [90, "M9"]].each do |number, name|
  metal = input(number, 0).merged
  edges = metal.edges
  wide = edges.with_length(80.nm, nil)
  short = edges.with_length(nil, 80.nm)

  short.separation(wide, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2: one edge under 80 nm and the other 80 nm or more: 43 nm")
  short.space(46.nm, projection).output("#{name}.S.3", "#{name}.S.3: both edges under 80 nm: 46 nm")
  edges.with_length(60.nm, 80.nm).separation(edges, 60.nm, projection).output("#{name}.S.4", "#{name}.S.4: one edge of 60 to 80 nm: 60 nm")
end
