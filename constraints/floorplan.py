# Shell floorplan for both images
# Read by nextpnr-ecp5 with --pre-place. Coordinates are tile columns (x) and rows (y) of the
# LFE5U-85F; EBR rows sit at y = 22, 46, 70 and 82.

REGIONS = {
    "port_a":   (1, 9, 14, 50),
    "framer_a": (15, 9, 30, 50),
    "port_b":   (112, 9, 125, 50),
    "framer_b": (96, 9, 111, 50),
    "sram_a":   (31, 1, 95, 24),
    "sram_b":   (70, 76, 124, 94),
    "host":     (1, 56, 20, 94),
}

# cell name prefixes of the shell's hierarchies
MEMBERS = [
    ("u_port_rx_a.", "port_a"), ("u_port_tx_a.", "port_a"), ("u_link_a.", "port_a"),
    ("u_framer_rx_a.", "framer_a"), ("u_framer_tx_a.", "framer_a"),
    ("u_port_rx_b.", "port_b"), ("u_port_tx_b.", "port_b"), ("u_link_b.", "port_b"),
    ("u_framer_rx_b.", "framer_b"), ("u_framer_tx_b.", "framer_b"),
    ("u_sram_a.", "sram_a"), ("u_sram_b.", "sram_b"),
    ("u_host.", "host"),
]

# clock primitives, fixed for both images
FIXED = {
    "u_clocks.pll_tx_a": "X1/Y4/EHXPLL_UL",
    "u_clocks.pll_tx_b": "X125/Y4/EHXPLL_UR",
    "u_clocks.pll_core": "X2/Y94/EHXPLL_LL",
}

# create the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# assign shell cells, leaving I/O cells and clock primitives to their own sites
counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF",
                     "DCCA", "DELAYG", "DLLDELD", "ECLKBRIDGECS"):
        continue
    for prefix, region in MEMBERS:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

# fix the PLLs
for cell_name, cell in ctx.cells:
    for prefix, bel in FIXED.items():
        if cell_name == prefix or cell_name.startswith(prefix + "$"):
            cell.setAttr("BEL", bel)
            counts.setdefault("fixed", 0)
            counts["fixed"] += 1

for name, count in counts.items():
    print(f"floorplan: {name}: {count} cells")
