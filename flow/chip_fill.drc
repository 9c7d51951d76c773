# ----------------------------------------------------------------
# chip_fill.drc  Density fill of the srm_chip GDS, one part a run
# ----------------------------------------------------------------
# klayout -b -r chip_fill.drc -rd input=GDS -rd topcell=srm_chip
#   -rd part=PART -rd output=FILL_GDS [-rd OPTION=VALUE ...]
# PART is front (Activ and GatPoly), metal1 to metal5, or topmetal.
# The options below change the front and metal patterns; left out, they
# give the patterns of release 1.0.
# Each run writes its fill alone, as cell srm_chip_fill, for
# chip_finish.py to copy into the top cell; flow.mk runs the parts side
# by side. Spacings are the kit's filler rules (AFil, GFil, MFil, TM1Fil,
# TM2Fil) with a small margin. The patterns are denser than the kit's
# own filler macros, whose metal fill left the routed core below the
# 25% local density of MFil.h.

source($input, $topcell)
target($output, "srm_chip_fill")
threads(1)
verbose(true)
part = $part.to_s

# ================================================================
# Pattern options
# ================================================================
# front_gap       Activ bar to GatPoly bar, and GatPoly keep-out (um)
# gatpoly_height  GatPoly bar of the front pattern (um)
# metal_layers    metal numbers that take the three options below
# metal_keep      fill to the layer's own shapes (um)
# metal_space     between fill shapes and between passes (um)
# metal_blocks    first passes, as width x length along the routing
#                 direction (um, comma-separated, e.g. 2x2,1x2)
front_gap      = ($front_gap      || "1.1").to_f
gatpoly_height = ($gatpoly_height || "3.2").to_f
metal_layers   = ($metal_layers   || "1,2,3,4,5").split(",").map(&:to_i)
metal_keep     = ($metal_keep     || "0.45").to_f
metal_space    = ($metal_space    || "0.5").to_f
metal_blocks   = ($metal_blocks   || "2x2").split(",").map { |block| block.split("x").map(&:to_f) }

# ================================================================
# Fill area
# ================================================================
# The input holds the seal ring, in the top cell. Fill stays inside it,
# 40 um in from the die's edge; the ring's inner edge stands 36.4 um
# in, and its corners reach further, which the keep-outs below see.
die = source.cell_obj.dbbox
area = polygon_layer
area.insert(box(die.left + 40.0, die.bottom + 40.0, die.right - 40.0, die.top - 40.0))

# The SRAMs keep their own layout up to Metal4: their contents are not
# read, and their outlines stay free of fill below Metal5.
srams = extent("RM_IHPSG13_1P_*").sized(1.0.um)
source.select("-RM_IHPSG13_1P_*")

# Keep-outs are worked out on the hierarchy and the fill placed flat.
# Every free piece takes its own grid (multi_origin), which fits fill
# between the routes of the core where one grid for the die does not.
deep
trans    = input(26, 0)
no_metal = input(160, 0)

if part == "front"

  # ==============================================================
  # Activ and GatPoly
  # ==============================================================
  # Every front-end shape of the design lies in a cell, and sign-off
  # takes device layers over a cell for a change of that cell, so this
  # fill keeps 1.1 um off every cell outline. That covers AFil.c, AFil.d,
  # GFil.d and GFil.e against the cells' own shapes.
  cells = extent("sg13g2_*") + extent("bondpad_*")

  # The seal ring's own front-end shapes, the only ones outside cells
  source.select("-sg13g2_*", "-bondpad_*")
  seal = input(1, 0) + input(5, 0) + input(6, 0) + input(7, 21) + input(14, 0) +
         input(28, 0) + input(31, 0) + input(46, 21)

  free = (area - cells.sized(1.1.um, square_limit) - seal.sized(1.6.um) - srams.sized(0.2.um) -
          trans.sized(1.1.um) - input(1, 23) - input(5, 23)).flatten
  flat

  # The free area is only the SRAM keep-outs and the rings around the
  # core and inside the seal, so the fill is dense: 5 um bars of Activ
  # (4.0 um) and GatPoly (3.2 um) in rows, 1.1 um apart, then smaller
  # GatPoly and Activ pieces in what they leave. This brings Activ to
  # about 35.7% (AFil.g asks 35%) and GatPoly to about 15.4% (GFil.g
  # asks 15%). The kit sets no space between Activ and GatPoly fill, so
  # front_gap can go down to GFil.c's 0.8 um, and the row keeps its
  # pitch when that gap goes to a taller GatPoly bar.
  gatpoly_bottom = 4.0 + front_gap
  gatpoly_top    = gatpoly_bottom + gatpoly_height
  front = fill_pattern("activ_gatpoly_fill")
  front.shape(1, 22, box(0.0, 0.0, 5.0, 4.0))
  front.shape(5, 22, box(0.0, gatpoly_bottom, 5.0, gatpoly_top))
  left = free.fill_with_left(front, hstep(5.8), vstep(gatpoly_top + front_gap), multi_origin)

  gatpoly = fill_pattern("gatpoly_fill")
  gatpoly.shape(5, 22, box(0.0, 0.0, 3.0, 1.4))
  left = left.sized(-front_gap.um).fill_with_left(gatpoly, hstep(3.8), vstep(2.2), multi_origin)

  activ = fill_pattern("activ_fill")
  activ.shape(1, 22, box(0.0, 0.0, 2.0, 2.0))
  left.sized(-front_gap.um).fill(activ, hstep(2.6), vstep(2.6), multi_origin)

elsif part =~ /\Ametal([1-5])\z/

  # ==============================================================
  # Metal1 to Metal5
  # ==============================================================
  # metal_keep from the layer's own shapes (0.45 um, MFil.c asks 0.42)
  # and 1.0 um from TRANS. Blocks first (2 um squares, or what
  # metal_blocks lists), then bars of 1 by 3 um along the layer's routing
  # direction, then 1 um squares. Each pass keeps metal_space from the
  # last (0.5 um; MFil.a1 asks 1 um at least, MFil.b 0.42 um between
  # fills). Blocks of up to 5 um (MFil.a2) left less fill beside the SRAM
  # rows than 2 um squares at a closer pitch, since the free pieces
  # between the routes there are narrow.
  number = $1.to_i
  metal_keep, metal_space, metal_blocks = 0.45, 0.5, [[2.0, 2.0]] unless metal_layers.include?(number)
  layer, along = { 1 => [8, :x], 2 => [10, :y], 3 => [30, :x], 4 => [50, :y], 5 => [67, :x] }[number]
  metal = input(layer, 0) + input(layer, 2) + input(layer, 23) + input(layer, 24)
  keep = metal.sized(metal_keep.um) + trans.sized(1.0.um) + no_metal
  keep += srams if number < 5
  free = (area - keep).flatten
  flat

  left = free
  metal_blocks.each_with_index do |(width, length), index|
    x, y = along == :x ? [length, width] : [width, length]
    block = fill_pattern(index == 0 ? "metal#{number}_fill" : "metal#{number}_fill_#{index}")
    block.shape(layer, 22, box(0.0, 0.0, x, y))
    left = left.sized(-metal_space.um) if index > 0
    left = left.fill_with_left(block, hstep(x + metal_space), vstep(y + metal_space), multi_origin)
  end

  bar = fill_pattern("metal#{number}_fill_bar")
  if along == :x
    bar.shape(layer, 22, box(0.0, 0.0, 3.0, 1.0))
    left = left.sized(-metal_space.um).fill_with_left(bar, hstep(3.0 + metal_space), vstep(1.0 + metal_space), multi_origin)
  else
    bar.shape(layer, 22, box(0.0, 0.0, 1.0, 3.0))
    left = left.sized(-metal_space.um).fill_with_left(bar, hstep(1.0 + metal_space), vstep(3.0 + metal_space), multi_origin)
  end

  small = fill_pattern("metal#{number}_fill_small")
  small.shape(layer, 22, box(0.0, 0.0, 1.0, 1.0))
  left.sized(-metal_space.um).fill(small, hstep(1.0 + metal_space), vstep(1.0 + metal_space), multi_origin)

elsif part == "topmetal"

  # ==============================================================
  # TopMetal1 and TopMetal2
  # ==============================================================
  # 5 x 10 um, 3.05 um from the layer and between fills, as the kit's
  # macro keeps
  free = {}
  [126, 134].each do |layer|
    metal = input(layer, 0) + input(layer, 2) + input(layer, 23) + input(layer, 24)
    free[layer] = (area - metal.sized(3.05.um) - trans.sized(4.9.um) - no_metal).flatten
  end
  flat
  [[1, 126], [2, 134]].each do |number, layer|
    top = fill_pattern("topmetal#{number}_fill")
    top.shape(layer, 22, box(0.0, 0.0, 5.0, 10.0))
    free[layer].fill(top, hstep(8.05), vstep(13.05))
  end

else
  raise "chip_fill: part is '#{part}', not front, metal1 to metal5 or topmetal"
end
