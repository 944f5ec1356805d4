import re

# tile coordinates (x0, y0, x1, y1), corners included; the die is 127 x 96 tiles with block RAM rows at
# y = 22, 46, 70 and 82, and the PHY pins sit at x = 0 and x = 126 between y = 38 and y = 56
regions = {
    "port0": (1, 16, 44, 50),
    "port1": (1, 44, 44, 78),
    "port2": (82, 16, 125, 50),
    "port3": (82, 44, 125, 78),
}

units = [
    (r"ports\[0\]\.", "port0"),
    (r"ports\[1\]\.", "port1"),
    (r"ports\[2\]\.", "port2"),
    (r"ports\[3\]\.", "port3"),
]

# fixed I/O, clock and PLL cells keep the sites the LPF and the BEL attributes give them
placeable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

for region, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in regions}
for name, cell in ctx.cells:
    if str(cell.type) not in placeable:
        continue
    for pattern, region in units:
        if re.match(pattern, str(name)):
            ctx.constrainCellToRegion(str(name), region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in {region} {regions[region]}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
