# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/scu_memory_activity.sv", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/scu_memory_activity.sv", "sim/fakeram7_256x256.v"]

# POWER
# The array's bumps are 16 um pads on a grid of 43.20 by 48.38 um for each
# rail, a third of the macro's width and a fifth of its height, so every copy
# sees the same bumps. VSS bumps sit half a pitch from VDD in both directions.
# Each bump feeds the two M9 straps of its rail under the pad, at five points
# along each strap. The integration notes give the same grid, and
# flow/bump_sources.py writes the list below from the outline.
[power]
sources.VDD = [
  ["M9", 6.34, 4.10], ["M9", 6.34, 8.10], ["M9", 6.34, 12.10], ["M9", 6.34, 16.10], ["M9", 6.34, 20.10],
  ["M9", 14.98, 4.10], ["M9", 14.98, 8.10], ["M9", 14.98, 12.10], ["M9", 14.98, 16.10], ["M9", 14.98, 20.10],
  ["M9", 6.34, 52.48], ["M9", 6.34, 56.48], ["M9", 6.34, 60.48], ["M9", 6.34, 64.48], ["M9", 6.34, 68.48],
  ["M9", 14.98, 52.48], ["M9", 14.98, 56.48], ["M9", 14.98, 60.48], ["M9", 14.98, 64.48], ["M9", 14.98, 68.48],
  ["M9", 6.34, 100.86], ["M9", 6.34, 104.86], ["M9", 6.34, 108.86], ["M9", 6.34, 112.86], ["M9", 6.34, 116.86],
  ["M9", 14.98, 100.86], ["M9", 14.98, 104.86], ["M9", 14.98, 108.86], ["M9", 14.98, 112.86], ["M9", 14.98, 116.86],
  ["M9", 6.34, 149.25], ["M9", 6.34, 153.25], ["M9", 6.34, 157.25], ["M9", 6.34, 161.25], ["M9", 6.34, 165.25],
  ["M9", 14.98, 149.25], ["M9", 14.98, 153.25], ["M9", 14.98, 157.25], ["M9", 14.98, 161.25], ["M9", 14.98, 165.25],
  ["M9", 6.34, 197.63], ["M9", 6.34, 201.63], ["M9", 6.34, 205.63], ["M9", 6.34, 209.63], ["M9", 6.34, 213.63],
  ["M9", 14.98, 197.63], ["M9", 14.98, 201.63], ["M9", 14.98, 205.63], ["M9", 14.98, 209.63], ["M9", 14.98, 213.63],
  ["M9", 49.54, 4.10], ["M9", 49.54, 8.10], ["M9", 49.54, 12.10], ["M9", 49.54, 16.10], ["M9", 49.54, 20.10],
  ["M9", 58.18, 4.10], ["M9", 58.18, 8.10], ["M9", 58.18, 12.10], ["M9", 58.18, 16.10], ["M9", 58.18, 20.10],
  ["M9", 49.54, 52.48], ["M9", 49.54, 56.48], ["M9", 49.54, 60.48], ["M9", 49.54, 64.48], ["M9", 49.54, 68.48],
  ["M9", 58.18, 52.48], ["M9", 58.18, 56.48], ["M9", 58.18, 60.48], ["M9", 58.18, 64.48], ["M9", 58.18, 68.48],
  ["M9", 49.54, 100.86], ["M9", 49.54, 104.86], ["M9", 49.54, 108.86], ["M9", 49.54, 112.86], ["M9", 49.54, 116.86],
  ["M9", 58.18, 100.86], ["M9", 58.18, 104.86], ["M9", 58.18, 108.86], ["M9", 58.18, 112.86], ["M9", 58.18, 116.86],
  ["M9", 49.54, 149.25], ["M9", 49.54, 153.25], ["M9", 49.54, 157.25], ["M9", 49.54, 161.25], ["M9", 49.54, 165.25],
  ["M9", 58.18, 149.25], ["M9", 58.18, 153.25], ["M9", 58.18, 157.25], ["M9", 58.18, 161.25], ["M9", 58.18, 165.25],
  ["M9", 49.54, 197.63], ["M9", 49.54, 201.63], ["M9", 49.54, 205.63], ["M9", 49.54, 209.63], ["M9", 49.54, 213.63],
  ["M9", 58.18, 197.63], ["M9", 58.18, 201.63], ["M9", 58.18, 205.63], ["M9", 58.18, 209.63], ["M9", 58.18, 213.63],
  ["M9", 92.74, 4.10], ["M9", 92.74, 8.10], ["M9", 92.74, 12.10], ["M9", 92.74, 16.10], ["M9", 92.74, 20.10],
  ["M9", 101.38, 4.10], ["M9", 101.38, 8.10], ["M9", 101.38, 12.10], ["M9", 101.38, 16.10], ["M9", 101.38, 20.10],
  ["M9", 92.74, 52.48], ["M9", 92.74, 56.48], ["M9", 92.74, 60.48], ["M9", 92.74, 64.48], ["M9", 92.74, 68.48],
  ["M9", 101.38, 52.48], ["M9", 101.38, 56.48], ["M9", 101.38, 60.48], ["M9", 101.38, 64.48], ["M9", 101.38, 68.48],
  ["M9", 92.74, 100.86], ["M9", 92.74, 104.86], ["M9", 92.74, 108.86], ["M9", 92.74, 112.86], ["M9", 92.74, 116.86],
  ["M9", 101.38, 100.86], ["M9", 101.38, 104.86], ["M9", 101.38, 108.86], ["M9", 101.38, 112.86], ["M9", 101.38, 116.86],
  ["M9", 92.74, 149.25], ["M9", 92.74, 153.25], ["M9", 92.74, 157.25], ["M9", 92.74, 161.25], ["M9", 92.74, 165.25],
  ["M9", 101.38, 149.25], ["M9", 101.38, 153.25], ["M9", 101.38, 157.25], ["M9", 101.38, 161.25], ["M9", 101.38, 165.25],
  ["M9", 92.74, 197.63], ["M9", 92.74, 201.63], ["M9", 92.74, 205.63], ["M9", 92.74, 209.63], ["M9", 92.74, 213.63],
  ["M9", 101.38, 197.63], ["M9", 101.38, 201.63], ["M9", 101.38, 205.63], ["M9", 101.38, 209.63], ["M9", 101.38, 213.63],
]
sources.VSS = [
  ["M9", 27.94, 28.29], ["M9", 27.94, 32.29], ["M9", 27.94, 36.29], ["M9", 27.94, 40.29], ["M9", 27.94, 44.29],
  ["M9", 36.58, 28.29], ["M9", 36.58, 32.29], ["M9", 36.58, 36.29], ["M9", 36.58, 40.29], ["M9", 36.58, 44.29],
  ["M9", 27.94, 76.67], ["M9", 27.94, 80.67], ["M9", 27.94, 84.67], ["M9", 27.94, 88.67], ["M9", 27.94, 92.67],
  ["M9", 36.58, 76.67], ["M9", 36.58, 80.67], ["M9", 36.58, 84.67], ["M9", 36.58, 88.67], ["M9", 36.58, 92.67],
  ["M9", 27.94, 125.06], ["M9", 27.94, 129.06], ["M9", 27.94, 133.06], ["M9", 27.94, 137.06], ["M9", 27.94, 141.06],
  ["M9", 36.58, 125.06], ["M9", 36.58, 129.06], ["M9", 36.58, 133.06], ["M9", 36.58, 137.06], ["M9", 36.58, 141.06],
  ["M9", 27.94, 173.44], ["M9", 27.94, 177.44], ["M9", 27.94, 181.44], ["M9", 27.94, 185.44], ["M9", 27.94, 189.44],
  ["M9", 36.58, 173.44], ["M9", 36.58, 177.44], ["M9", 36.58, 181.44], ["M9", 36.58, 185.44], ["M9", 36.58, 189.44],
  ["M9", 27.94, 221.82], ["M9", 27.94, 225.82], ["M9", 27.94, 229.82], ["M9", 27.94, 233.82], ["M9", 27.94, 237.82],
  ["M9", 36.58, 221.82], ["M9", 36.58, 225.82], ["M9", 36.58, 229.82], ["M9", 36.58, 233.82], ["M9", 36.58, 237.82],
  ["M9", 71.14, 28.29], ["M9", 71.14, 32.29], ["M9", 71.14, 36.29], ["M9", 71.14, 40.29], ["M9", 71.14, 44.29],
  ["M9", 79.78, 28.29], ["M9", 79.78, 32.29], ["M9", 79.78, 36.29], ["M9", 79.78, 40.29], ["M9", 79.78, 44.29],
  ["M9", 71.14, 76.67], ["M9", 71.14, 80.67], ["M9", 71.14, 84.67], ["M9", 71.14, 88.67], ["M9", 71.14, 92.67],
  ["M9", 79.78, 76.67], ["M9", 79.78, 80.67], ["M9", 79.78, 84.67], ["M9", 79.78, 88.67], ["M9", 79.78, 92.67],
  ["M9", 71.14, 125.06], ["M9", 71.14, 129.06], ["M9", 71.14, 133.06], ["M9", 71.14, 137.06], ["M9", 71.14, 141.06],
  ["M9", 79.78, 125.06], ["M9", 79.78, 129.06], ["M9", 79.78, 133.06], ["M9", 79.78, 137.06], ["M9", 79.78, 141.06],
  ["M9", 71.14, 173.44], ["M9", 71.14, 177.44], ["M9", 71.14, 181.44], ["M9", 71.14, 185.44], ["M9", 71.14, 189.44],
  ["M9", 79.78, 173.44], ["M9", 79.78, 177.44], ["M9", 79.78, 181.44], ["M9", 79.78, 185.44], ["M9", 79.78, 189.44],
  ["M9", 71.14, 221.82], ["M9", 71.14, 225.82], ["M9", 71.14, 229.82], ["M9", 71.14, 233.82], ["M9", 71.14, 237.82],
  ["M9", 79.78, 221.82], ["M9", 79.78, 225.82], ["M9", 79.78, 229.82], ["M9", 79.78, 233.82], ["M9", 79.78, 237.82],
  ["M9", 114.34, 28.29], ["M9", 114.34, 32.29], ["M9", 114.34, 36.29], ["M9", 114.34, 40.29], ["M9", 114.34, 44.29],
  ["M9", 122.98, 28.29], ["M9", 122.98, 32.29], ["M9", 122.98, 36.29], ["M9", 122.98, 40.29], ["M9", 122.98, 44.29],
  ["M9", 114.34, 76.67], ["M9", 114.34, 80.67], ["M9", 114.34, 84.67], ["M9", 114.34, 88.67], ["M9", 114.34, 92.67],
  ["M9", 122.98, 76.67], ["M9", 122.98, 80.67], ["M9", 122.98, 84.67], ["M9", 122.98, 88.67], ["M9", 122.98, 92.67],
  ["M9", 114.34, 125.06], ["M9", 114.34, 129.06], ["M9", 114.34, 133.06], ["M9", 114.34, 137.06], ["M9", 114.34, 141.06],
  ["M9", 122.98, 125.06], ["M9", 122.98, 129.06], ["M9", 122.98, 133.06], ["M9", 122.98, 137.06], ["M9", 122.98, 141.06],
  ["M9", 114.34, 173.44], ["M9", 114.34, 177.44], ["M9", 114.34, 181.44], ["M9", 114.34, 185.44], ["M9", 114.34, 189.44],
  ["M9", 122.98, 173.44], ["M9", 122.98, 177.44], ["M9", 122.98, 181.44], ["M9", 122.98, 185.44], ["M9", 122.98, 189.44],
  ["M9", 114.34, 221.82], ["M9", 114.34, 225.82], ["M9", 114.34, 229.82], ["M9", 114.34, 233.82], ["M9", 114.34, 237.82],
  ["M9", 122.98, 221.82], ["M9", 122.98, 225.82], ["M9", 122.98, 229.82], ["M9", 122.98, 233.82], ["M9", 122.98, 237.82],
]
