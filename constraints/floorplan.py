# Shell floorplan for both images
# Read by nextpnr-ecp5 with --pre-place. Coordinates are tile columns (x) and rows (y) of the
# LFE5U-85F; EBR rows sit at y = 22, 46, 70 and 82.

# Each region is sized to keep its units at about 60 % of its LUTs, which the legaliser needs.
# The port strips run the whole height above the host region, because their many clock and
# reset pairs, not their LUTs, decide whether the legaliser finds every cell a tile.
REGIONS = {
    "port_a":   (1, 1, 20, 54),
    "framer_a": (21, 9, 40, 50),
    "port_b":   (106, 1, 125, 54),
    "framer_b": (86, 9, 105, 50),
    "sram_a":   (41, 1, 85, 8),
    "sram_b":   (70, 87, 105, 94),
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

# choose a region for every shell cell, leaving I/O cells and clock primitives to their sites
FREE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA",
              "DELAYG", "DLLDELD", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")
# The SRAM controllers' clock-crossing queues stay free, so each can sit between its
# controller in the band and the replay checker in the centre, and neither side's clock has
# to cross the die in one cycle.
FREE_PREFIXES = ("u_sram_a.u_cmd_fifo.", "u_sram_a.u_rsp_fifo.", "u_sram_b.u_cmd_fifo.", "u_sram_b.u_rsp_fifo.")

region_of = {}
for cell_name, cell in ctx.cells:
    if cell.type in FREE_TYPES or cell_name.startswith(FREE_PREFIXES):
        continue
    for prefix, region in MEMBERS:
        if cell_name.startswith(prefix):
            region_of[cell_name] = region
            break


def neighbours(cell):
    # skip clocks, resets and other wide nets, whose users say nothing about where a cell belongs
    for _, port in cell.ports:
        net = port.net
        if net is None or len(net.users) > 16:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            yield user.cell.name


# Carry cells lose their hierarchical names in packing, so give each carry chain the region
# that most of its neighbours have, and move the flip-flops it drives with it. A chain split
# between a region and the free die cannot be legalised.
chain_of = {}
for cell_name, cell in ctx.cells:
    if cell_name.startswith("$nextpnr_CCU2C"):
        chain_of[cell_name] = cell_name
def root(name):
    while chain_of[name] != name:
        chain_of[name] = chain_of[chain_of[name]]
        name = chain_of[name]
    return name
for cell_name, cell in ctx.cells:
    if cell_name in chain_of:
        for port_name, port in cell.ports:
            if port_name == "FCO" and port.net is not None:
                for user in port.net.users:
                    if user.cell.name in chain_of:
                        chain_of[root(user.cell.name)] = root(cell_name)
chains = {}
for name in chain_of:
    chains.setdefault(root(name), []).append(name)
for members in chains.values():
    votes = {}
    for name in members:
        for other in neighbours(ctx.cells[name]):
            if other in region_of:
                votes[region_of[other]] = votes.get(region_of[other], 0) + 1
    if not votes:
        for name in members:
            for other in neighbours(ctx.cells[name]):
                region_of.pop(other, None)
        continue
    region = max(votes, key=votes.get)
    for name in members:
        region_of[name] = region
        for other in neighbours(ctx.cells[name]):
            if ctx.cells[other].type == "TRELLIS_FF":
                region_of[other] = region

# Keep each flip-flop with the LUT that feeds it, since the packer pairs them in one slice
# whatever their names; carry chains keep the flip-flops they drive.
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        if port_name != "DI" or port.net is None or port.net.driver.cell is None:
            continue
        if port.net.driver.cell.name.startswith("$PACKER"):
            continue
        driver = port.net.driver.cell
        if driver.type == "TRELLIS_COMB" and driver.name not in chain_of:
            if cell_name in region_of:
                region_of[driver.name] = region_of[cell_name]
            else:
                region_of.pop(driver.name, None)

# apply the regions
counts = {name: 0 for name in REGIONS}
for cell_name, region in region_of.items():
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] += 1

# fix the PLLs
for cell_name, cell in ctx.cells:
    for prefix, bel in FIXED.items():
        if cell_name == prefix or cell_name.startswith(prefix + "$"):
            cell.setAttr("BEL", bel)
            counts.setdefault("fixed", 0)
            counts["fixed"] += 1

for name, count in counts.items():
    print(f"floorplan: {name}: {count} cells")

# Keep the central logic out of the port strips
# The central logic needs most of the logic sites between the shell regions, so the placer
# spreads part of it into the shell regions. The port strips must take none of it, because
# the eight flip-flops of a tile share one clock and one reset, and the strips' 91 clock and
# reset pairs already claim many of their tiles. A central cluster placed in a port strip
# cannot be ripped up by the legaliser, so it can leave a strip cell no site, and the lanes'
# own paths lengthen around it. The central cells may use the framer strips, the SRAM bands
# and the host region, whose own cells keep their regions.
CENTRAL_KEEP_OUT = ("port_a", "port_b")
CENTRAL_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def in_rectangle(name, x, y):
    x0, y0, x1, y1 = REGIONS[name]
    return x0 <= x <= x1 and y0 <= y <= y1


# build the central region from every logic site outside the port strips
central_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) not in CENTRAL_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    if not any(in_rectangle(name, loc.x, loc.y) for name in CENTRAL_KEEP_OUT):
        central_sites.append(bel)
first = ctx.getBelLocation(central_sites[0])
ctx.createRectangularRegion("central", first.x, first.y, first.x, first.y)
for bel in central_sites:
    ctx.addBelToRegion("central", bel)

# place every logic cell that the shell leaves free in it
# The packer's constant drivers have no site of their own and stay free.
central_cells = 0
for cell_name, cell in ctx.cells:
    if cell.type not in CENTRAL_TYPES or cell_name in region_of or cell_name.startswith("$PACKER"):
        continue
    ctx.constrainCellToRegion(cell_name, "central")
    central_cells += 1
print(f"floorplan: central: {central_cells} cells on {len(central_sites)} sites outside "
      + " and ".join(CENTRAL_KEEP_OUT))


# Keep the inline image's central block RAMs off the row ends
# With 130 of 208 block RAMs in use, the placer otherwise puts rule-engine tables under the
# host region or beside the port strips, and their write and lookup paths cross the die.
# The emulator's central logic crowds the bottom of the framer strips when its block RAMs
# are held to these columns, and it meets core_clk without the rule.
EBR_COLUMNS = (21, 105)
inline_image = False
for cell_name, cell in ctx.cells:
    if cell_name.startswith("g_inline."):
        inline_image = True
        break
central_ebrs = 0
if inline_image:
    ctx.createRectangularRegion("central_ebr", EBR_COLUMNS[0], 0, EBR_COLUMNS[1], 95)
    for cell_name, cell in ctx.cells:
        if cell.type == "DP16KD" and cell_name not in region_of:
            ctx.constrainCellToRegion(cell_name, "central_ebr")
            central_ebrs += 1
print(f"floorplan: central_ebr: {central_ebrs} block RAMs in columns {EBR_COLUMNS[0]} to {EBR_COLUMNS[1]}")
