# MACROS
# Each accumulator bank is a 256x128 and a 256x64. The derivative's
# memory-activity package counts the two as one bank under the wrapper's
# name, as the bench expects, and fails a run where they differ.

[[macro]]
name = "fakeram_256x64"
model = ["sim/scu_acc192_memory_activity.sv", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/scu_acc192_memory_activity.sv", "sim/fakeram_256x128.v"]

# POWER
# The array's bumps are 16 um pads on a grid of 40.32 by 48.38 um for each
# rail, a third of the macro's width and a fifth of its height, so every copy
# sees the same bumps. VSS bumps sit half a pitch from VDD in both
# directions. Each bump feeds the two M9 straps of its rail under the pad,
# which repeat every 8.064 um in this macro, at five points along each
# strap. flow/bump_sources.py writes the list below from the outline.
[power]
# VDD: pads every 40.32 x 48.384 um
sources.VDD = [
  ["M9", 6.05, 4.10], ["M9", 6.05, 8.10], ["M9", 6.05, 12.10], ["M9", 6.05, 16.10], ["M9", 6.05, 20.10],
  ["M9", 14.11, 4.10], ["M9", 14.11, 8.10], ["M9", 14.11, 12.10], ["M9", 14.11, 16.10], ["M9", 14.11, 20.10],
  ["M9", 6.05, 52.48], ["M9", 6.05, 56.48], ["M9", 6.05, 60.48], ["M9", 6.05, 64.48], ["M9", 6.05, 68.48],
  ["M9", 14.11, 52.48], ["M9", 14.11, 56.48], ["M9", 14.11, 60.48], ["M9", 14.11, 64.48], ["M9", 14.11, 68.48],
  ["M9", 6.05, 100.86], ["M9", 6.05, 104.86], ["M9", 6.05, 108.86], ["M9", 6.05, 112.86], ["M9", 6.05, 116.86],
  ["M9", 14.11, 100.86], ["M9", 14.11, 104.86], ["M9", 14.11, 108.86], ["M9", 14.11, 112.86], ["M9", 14.11, 116.86],
  ["M9", 6.05, 149.25], ["M9", 6.05, 153.25], ["M9", 6.05, 157.25], ["M9", 6.05, 161.25], ["M9", 6.05, 165.25],
  ["M9", 14.11, 149.25], ["M9", 14.11, 153.25], ["M9", 14.11, 157.25], ["M9", 14.11, 161.25], ["M9", 14.11, 165.25],
  ["M9", 6.05, 197.63], ["M9", 6.05, 201.63], ["M9", 6.05, 205.63], ["M9", 6.05, 209.63], ["M9", 6.05, 213.63],
  ["M9", 14.11, 197.63], ["M9", 14.11, 201.63], ["M9", 14.11, 205.63], ["M9", 14.11, 209.63], ["M9", 14.11, 213.63],
  ["M9", 46.37, 4.10], ["M9", 46.37, 8.10], ["M9", 46.37, 12.10], ["M9", 46.37, 16.10], ["M9", 46.37, 20.10],
  ["M9", 54.43, 4.10], ["M9", 54.43, 8.10], ["M9", 54.43, 12.10], ["M9", 54.43, 16.10], ["M9", 54.43, 20.10],
  ["M9", 46.37, 52.48], ["M9", 46.37, 56.48], ["M9", 46.37, 60.48], ["M9", 46.37, 64.48], ["M9", 46.37, 68.48],
  ["M9", 54.43, 52.48], ["M9", 54.43, 56.48], ["M9", 54.43, 60.48], ["M9", 54.43, 64.48], ["M9", 54.43, 68.48],
  ["M9", 46.37, 100.86], ["M9", 46.37, 104.86], ["M9", 46.37, 108.86], ["M9", 46.37, 112.86], ["M9", 46.37, 116.86],
  ["M9", 54.43, 100.86], ["M9", 54.43, 104.86], ["M9", 54.43, 108.86], ["M9", 54.43, 112.86], ["M9", 54.43, 116.86],
  ["M9", 46.37, 149.25], ["M9", 46.37, 153.25], ["M9", 46.37, 157.25], ["M9", 46.37, 161.25], ["M9", 46.37, 165.25],
  ["M9", 54.43, 149.25], ["M9", 54.43, 153.25], ["M9", 54.43, 157.25], ["M9", 54.43, 161.25], ["M9", 54.43, 165.25],
  ["M9", 46.37, 197.63], ["M9", 46.37, 201.63], ["M9", 46.37, 205.63], ["M9", 46.37, 209.63], ["M9", 46.37, 213.63],
  ["M9", 54.43, 197.63], ["M9", 54.43, 201.63], ["M9", 54.43, 205.63], ["M9", 54.43, 209.63], ["M9", 54.43, 213.63],
  ["M9", 86.69, 4.10], ["M9", 86.69, 8.10], ["M9", 86.69, 12.10], ["M9", 86.69, 16.10], ["M9", 86.69, 20.10],
  ["M9", 94.75, 4.10], ["M9", 94.75, 8.10], ["M9", 94.75, 12.10], ["M9", 94.75, 16.10], ["M9", 94.75, 20.10],
  ["M9", 86.69, 52.48], ["M9", 86.69, 56.48], ["M9", 86.69, 60.48], ["M9", 86.69, 64.48], ["M9", 86.69, 68.48],
  ["M9", 94.75, 52.48], ["M9", 94.75, 56.48], ["M9", 94.75, 60.48], ["M9", 94.75, 64.48], ["M9", 94.75, 68.48],
  ["M9", 86.69, 100.86], ["M9", 86.69, 104.86], ["M9", 86.69, 108.86], ["M9", 86.69, 112.86], ["M9", 86.69, 116.86],
  ["M9", 94.75, 100.86], ["M9", 94.75, 104.86], ["M9", 94.75, 108.86], ["M9", 94.75, 112.86], ["M9", 94.75, 116.86],
  ["M9", 86.69, 149.25], ["M9", 86.69, 153.25], ["M9", 86.69, 157.25], ["M9", 86.69, 161.25], ["M9", 86.69, 165.25],
  ["M9", 94.75, 149.25], ["M9", 94.75, 153.25], ["M9", 94.75, 157.25], ["M9", 94.75, 161.25], ["M9", 94.75, 165.25],
  ["M9", 86.69, 197.63], ["M9", 86.69, 201.63], ["M9", 86.69, 205.63], ["M9", 86.69, 209.63], ["M9", 86.69, 213.63],
  ["M9", 94.75, 197.63], ["M9", 94.75, 201.63], ["M9", 94.75, 205.63], ["M9", 94.75, 209.63], ["M9", 94.75, 213.63],
]
# VSS: pads every 40.32 x 48.384 um
sources.VSS = [
  ["M9", 26.21, 28.29], ["M9", 26.21, 32.29], ["M9", 26.21, 36.29], ["M9", 26.21, 40.29], ["M9", 26.21, 44.29],
  ["M9", 34.27, 28.29], ["M9", 34.27, 32.29], ["M9", 34.27, 36.29], ["M9", 34.27, 40.29], ["M9", 34.27, 44.29],
  ["M9", 26.21, 76.67], ["M9", 26.21, 80.67], ["M9", 26.21, 84.67], ["M9", 26.21, 88.67], ["M9", 26.21, 92.67],
  ["M9", 34.27, 76.67], ["M9", 34.27, 80.67], ["M9", 34.27, 84.67], ["M9", 34.27, 88.67], ["M9", 34.27, 92.67],
  ["M9", 26.21, 125.06], ["M9", 26.21, 129.06], ["M9", 26.21, 133.06], ["M9", 26.21, 137.06], ["M9", 26.21, 141.06],
  ["M9", 34.27, 125.06], ["M9", 34.27, 129.06], ["M9", 34.27, 133.06], ["M9", 34.27, 137.06], ["M9", 34.27, 141.06],
  ["M9", 26.21, 173.44], ["M9", 26.21, 177.44], ["M9", 26.21, 181.44], ["M9", 26.21, 185.44], ["M9", 26.21, 189.44],
  ["M9", 34.27, 173.44], ["M9", 34.27, 177.44], ["M9", 34.27, 181.44], ["M9", 34.27, 185.44], ["M9", 34.27, 189.44],
  ["M9", 26.21, 221.82], ["M9", 26.21, 225.82], ["M9", 26.21, 229.82], ["M9", 26.21, 233.82], ["M9", 26.21, 237.82],
  ["M9", 34.27, 221.82], ["M9", 34.27, 225.82], ["M9", 34.27, 229.82], ["M9", 34.27, 233.82], ["M9", 34.27, 237.82],
  ["M9", 66.53, 28.29], ["M9", 66.53, 32.29], ["M9", 66.53, 36.29], ["M9", 66.53, 40.29], ["M9", 66.53, 44.29],
  ["M9", 74.59, 28.29], ["M9", 74.59, 32.29], ["M9", 74.59, 36.29], ["M9", 74.59, 40.29], ["M9", 74.59, 44.29],
  ["M9", 66.53, 76.67], ["M9", 66.53, 80.67], ["M9", 66.53, 84.67], ["M9", 66.53, 88.67], ["M9", 66.53, 92.67],
  ["M9", 74.59, 76.67], ["M9", 74.59, 80.67], ["M9", 74.59, 84.67], ["M9", 74.59, 88.67], ["M9", 74.59, 92.67],
  ["M9", 66.53, 125.06], ["M9", 66.53, 129.06], ["M9", 66.53, 133.06], ["M9", 66.53, 137.06], ["M9", 66.53, 141.06],
  ["M9", 74.59, 125.06], ["M9", 74.59, 129.06], ["M9", 74.59, 133.06], ["M9", 74.59, 137.06], ["M9", 74.59, 141.06],
  ["M9", 66.53, 173.44], ["M9", 66.53, 177.44], ["M9", 66.53, 181.44], ["M9", 66.53, 185.44], ["M9", 66.53, 189.44],
  ["M9", 74.59, 173.44], ["M9", 74.59, 177.44], ["M9", 74.59, 181.44], ["M9", 74.59, 185.44], ["M9", 74.59, 189.44],
  ["M9", 66.53, 221.82], ["M9", 66.53, 225.82], ["M9", 66.53, 229.82], ["M9", 66.53, 233.82], ["M9", 66.53, 237.82],
  ["M9", 74.59, 221.82], ["M9", 74.59, 225.82], ["M9", 74.59, 229.82], ["M9", 74.59, 233.82], ["M9", 74.59, 237.82],
  ["M9", 106.85, 28.29], ["M9", 106.85, 32.29], ["M9", 106.85, 36.29], ["M9", 106.85, 40.29], ["M9", 106.85, 44.29],
  ["M9", 114.91, 28.29], ["M9", 114.91, 32.29], ["M9", 114.91, 36.29], ["M9", 114.91, 40.29], ["M9", 114.91, 44.29],
  ["M9", 106.85, 76.67], ["M9", 106.85, 80.67], ["M9", 106.85, 84.67], ["M9", 106.85, 88.67], ["M9", 106.85, 92.67],
  ["M9", 114.91, 76.67], ["M9", 114.91, 80.67], ["M9", 114.91, 84.67], ["M9", 114.91, 88.67], ["M9", 114.91, 92.67],
  ["M9", 106.85, 125.06], ["M9", 106.85, 129.06], ["M9", 106.85, 133.06], ["M9", 106.85, 137.06], ["M9", 106.85, 141.06],
  ["M9", 114.91, 125.06], ["M9", 114.91, 129.06], ["M9", 114.91, 133.06], ["M9", 114.91, 137.06], ["M9", 114.91, 141.06],
  ["M9", 106.85, 173.44], ["M9", 106.85, 177.44], ["M9", 106.85, 181.44], ["M9", 106.85, 185.44], ["M9", 106.85, 189.44],
  ["M9", 114.91, 173.44], ["M9", 114.91, 177.44], ["M9", 114.91, 181.44], ["M9", 114.91, 185.44], ["M9", 114.91, 189.44],
  ["M9", 106.85, 221.82], ["M9", 106.85, 225.82], ["M9", 106.85, 229.82], ["M9", 106.85, 233.82], ["M9", 106.85, 237.82],
  ["M9", 114.91, 221.82], ["M9", 114.91, 225.82], ["M9", 114.91, 229.82], ["M9", 114.91, 233.82], ["M9", 114.91, 237.82],
]
