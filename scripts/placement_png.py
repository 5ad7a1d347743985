#!/usr/bin/env python3
"""Placement picture of a routed design"""
import argparse
import json
import re
import struct
import sys
import zlib

# colour of each unit group, by cell-name prefix
GROUPS = [
    (r"^u_port_(rx|tx)_a\.|^u_link_a\.", (200, 40, 40)),
    (r"^u_framer_(rx|tx)_a\.", (240, 150, 40)),
    (r"^u_port_(rx|tx)_b\.|^u_link_b\.", (40, 90, 200)),
    (r"^u_framer_(rx|tx)_b\.", (60, 180, 220)),
    (r"^u_sram_[ab]\.", (140, 60, 170)),
    (r"^u_host\.", (40, 150, 60)),
    (r"u_rules_[ab]\.", (150, 150, 150)),
    (r"u_checker_[ab]\.", (90, 90, 90)),
    (r"u_events_[ab]\.", (190, 190, 120)),
]
OTHER = (210, 210, 210)
SCALE = 5
WIDTH, HEIGHT = 127, 96


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()
    module = next(iter(json.load(open(args.routed))["modules"].values()))

    # count each group's cells per tile
    tiles = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        colour = next((c for pattern, c in GROUPS if re.search(pattern, name)), OTHER)
        counts = tiles.setdefault((int(match.group(1)), int(match.group(2))), {})
        counts[colour] = counts.get(colour, 0) + 1
    if placed == 0:
        print("placement: no placed cells in the netlist")
        return 1

    # paint the majority group of each tile
    pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                if y * SCALE + dy < HEIGHT * SCALE and x * SCALE + dx < WIDTH * SCALE:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print(f"placement: {placed} cells on {len(tiles)} tiles -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
