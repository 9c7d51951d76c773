# ----------------------------------------------------------------
# drc_tm2_wide.drc  Space beside wide TopMetal2 lines (rule TM2.bR)
# ----------------------------------------------------------------
# The kit's recommended rule TM2.bR: beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50.0 um, the space is at
# least 5.0 um. The values are read from the kit's rule table. The kit's
# own deck checks the rule as a shielded separation between TopMetal2
# and its wide part, and a wide line shields the neighbour that it
# faces, so two wide lines 4 um apart pass it. This check measures the
# same separation unshielded. With TopMetal2's minimum width and space
# of 2.0 um, no third line can lie inside 5.0 um between two lines, so
# the unshielded check adds no false marker. Like the kit, it judges the
# drawn layer (134/0), outside inductor regions (27/0).
#
#   klayout -b -r scripts/drc_tm2_wide.drc -rd input=GDS -rd topcell=NAME \
#           -rd rules=RULES.json -rd report=FILE.rpt
#
# The report lists each marker and ends with a PASS or FAIL line; the
# script exits 1 on a marker, and on a layout without TopMetal2 or a
# rule table without the rule's three values.

require "json"

def finish(lines, verdict)
  File.open($report, "w") { |file| file.puts(lines + [verdict]) }
  puts verdict
  raise verdict if verdict.start_with?("FAIL")
end

lines = ["input   #{$input}", "topcell #{$topcell}", "rules   #{$rules}"]
values = JSON.parse(File.read($rules)).fetch("drc_rules", {})
space, width, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map { |key| values[key] }
if [space, width, run].any? { |value| !value.is_a?(Numeric) }
  finish(lines, "FAIL rule table lacks TM2_bR, TM2_bR_w or TM2_bR_cr")
end
lines << "rule    TM2.bR space #{space} um beside lines wider than #{width} um over runs of more than #{run} um"

source($input, $topcell)
flat

tm2  = input(134, 0)
ind  = input(27, 0)
if tm2.is_empty?
  finish(lines, "FAIL no TopMetal2 shapes (134/0) in #{$topcell}: nothing to judge")
end
lines << "shapes  #{tm2.count} TopMetal2 polygons"

# Lines wider than the width: a line of exactly the width vanishes
lines_out = tm2 - ind
wide = lines_out.sized(-(width / 2.0).um).sized((width / 2.0).um)
lines << "wide    #{wide.count} wide TopMetal2 polygons"

pairs = lines_out.sep(wide, space.um, projection, projection_limits((run + 0.001).um, nil), transparent)

# Each facing pair is found from both of its lines; one marker per box
boxes = pairs.data.each.map { |pair| pair.bbox }.uniq { |box| box.to_s }
boxes.sort_by { |box| [box.center.y, box.center.x] }.each do |box|
  dbu = source.layout.dbu
  lines << format("marker  TM2.bR at (%.2f, %.2f), box (%.2f, %.2f) to (%.2f, %.2f)",
                  box.center.x * dbu, box.center.y * dbu, box.left * dbu, box.bottom * dbu,
                  box.right * dbu, box.top * dbu)
end

if boxes.empty?
  finish(lines, "PASS TM2.bR 0 markers in #{$topcell}")
else
  finish(lines, "FAIL TM2.bR #{boxes.size} markers in #{$topcell}")
end
