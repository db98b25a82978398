# ------------------------------------------------------------------
# korcula_fill.drc  Diffusion, poly and metal fill of the chip
# ------------------------------------------------------------------
#
# klayout -b -r flow/korcula_fill.drc -rd input=GDS -rd keepout=GDS
#   -rd output=GDS -rd threads=N [-rd front=0]
#   [-rd windows=GDS -rd kept=GDS -rd suffix=NAME]
# The keep-out layout holds the outlines of every placed instance on
# 1/0, those of the pad ring on 2/0, the inside of the seal ring, less
# its margin, on 3/0 and the SRAMs' outlines on 4/0. With front=0 only
# the metals are filled, for a metal-only change that keeps the front
# fill of the base layout.

source($input, "korcula_chip")
target($output, "korcula_chip")
tiles(400.um)
tile_borders(10.um)
threads($threads.to_i)
verbose(true)

keepout = layout($keepout)
instances = keepout.input(1, 0)
inside = keepout.input(3, 0)

# ------------------------------------------------------------------ fill windows
# A metal-only change can keep the base fill outside windows around the
# changed metal (layer n/0 of the windows layout) and fill those windows
# again. The kept base fill (n/22 of its layout) then counts as drawn
# metal, and the new fill cells take a suffix, so that their names
# differ from those of the kept fill.
windowed = !$windows.nil?
if windowed
  windows = layout($windows)
  kept = layout($kept)
end
suffix = $suffix.to_s

# ------------------------------------------------------------------ diffusion and poly
# Diffusion and poly fill go only where no instance stands: the kept
# corner, the macro halos, the power-ring gap and the band between the
# bond pads and the seal ring. Cells draw at most 0.3 um beyond their
# outlines, so a 2 um margin covers the fill's spacing to their layers.
# NWell and the buried layer are kept 1.1 um away in their own right.
#
# A pattern holds a diffusion box and a poly box above it, 1.1 um apart,
# so that poly fill never crosses diffusion fill and forms no device. In
# the smaller die the SRAMs and the pad ring take a larger share of the
# area and the cells bring about 9% of poly, so the large pattern gives
# 42% of its area to poly and 28% to diffusion, which lifts the chip's
# poly density over 15% and its diffusion density over 35%. The small
# pattern fills what the large one leaves.
if $front != "0"
  wells = input(31, 0) | input(32, 0)
  front_area = inside - instances.sized(2.0) - wells.sized(1.1)

  front_large = fill_pattern("korcula_front_fill_large")
  front_large.shape(1, 22, box(0.4, 0.55, 5.4, 4.55))
  front_large.shape(5, 22, box(0.4, 5.65, 5.4, 11.65))
  front_large.origin(0.0, 0.0)
  front_large.dim(5.8, 12.2)

  front_small = fill_pattern("korcula_front_fill")
  front_small.shape(1, 22, box(1.2, 0.55, 4.6, 3.95))
  front_small.shape(5, 22, box(0.5, 5.05, 5.3, 7.45))
  front_small.origin(0.0, 0.0)
  front_small.dim(5.8, 8.0)

  rest = front_area.fill_with_left(front_large, hstep(5.8, 0.0), vstep(0.0, 12.2))
  rest.fill(front_small, hstep(5.8, 0.0), vstep(0.0, 8.0), multi_origin)
end

# ------------------------------------------------------------------ Metal1 to Metal5
# Each pattern's footprint is its shape with a 0.21 um border, and the
# fill area ends 0.21 um from drawn metal, so fill keeps 0.42 um from
# metal and from other fill. Large squares go first, then small squares
# and bars along the routing direction between the wires, which bring
# the logic's windows up to the density rule. The SRAMs draw Metal1 to
# Metal4 only, so Metal5 fill may cross them.
pads = keepout.input(2, 0)
srams = keepout.input(4, 0)
border = 0.21

def metal_pattern(name, number, width, height, pitch_x, pitch_y, border)
  pattern = fill_pattern(name).shape(number, 22, box(border, border, border + width, border + height))
  pattern.origin(0.0, 0.0)
  pattern.dim(pitch_x, pitch_y)
  pattern
end

# Metal2 has the least metal of its own, so its large squares are wider.
[[1, 8, :horizontal, 3.5], [2, 10, :vertical, 4.2], [3, 30, :horizontal, 3.5],
 [4, 50, :vertical, 3.5], [5, 67, :horizontal, 3.5]].each do |level, number, direction, size|
  next if windowed && windows.input(number, 0).is_empty?
  metal = input(number, 0) | input(number, 2)
  if windowed
    window = windows.input(number, 0)
    metal |= kept.input(number, 22) & window.sized(5.0)
  end
  area = inside - pads - input(160, 0) - metal.sized(border) - input(number, 23) - input(number, 24)
  area -= srams if level < 5
  area &= window if windowed

  large = metal_pattern("korcula_m#{level}_large#{suffix}", number, size, size, 5.0, 5.0, border)
  small = metal_pattern("korcula_m#{level}_small#{suffix}", number, 1.0, 1.0, 1.42, 1.42, border)
  rest = area.fill_with_left(large, hstep(5.0), vstep(5.0))
  rest = rest.fill_with_left(small, hstep(1.42), vstep(1.42), multi_origin)
  next if level == 1

  if direction == :vertical
    bar = metal_pattern("korcula_m#{level}_bar#{suffix}", number, 1.0, 3.0, 1.42, 3.42, border)
    rest.fill(bar, hstep(1.42), vstep(3.42), multi_origin)
  else
    bar = metal_pattern("korcula_m#{level}_bar#{suffix}", number, 3.0, 1.0, 3.42, 1.42, border)
    rest.fill(bar, hstep(3.42), vstep(1.42), multi_origin)
  end
end

# ------------------------------------------------------------------ TopMetal1 and TopMetal2
# The SRAMs draw no top metal, so this fill crosses them too. The
# spacing is a little above the 3.0 um rule to keep clear of rounding at
# the edges of the fill grid.
[[1, 126], [2, 134]].each do |level, number|
  next if windowed && windows.input(number, 0).is_empty?
  metal = input(number, 0) | input(number, 2)
  if windowed
    window = windows.input(number, 0)
    metal |= kept.input(number, 22) & window.sized(5.0)
  end
  area = inside - pads - input(160, 0) - metal.sized(3.0) - input(number, 23) - input(number, 24)
  area &= window if windowed
  top_cell = fill_pattern("korcula_tm#{level}_fill#{suffix}").shape(number, 22, box(0.0, 0.0, 5.0, 10.0))
  area.fill(top_cell, hstep(8.05), vstep(13.05))
end
