#!/usr/bin/env python3
"""Draw dmc_port's storage, its read-out registers and their repair buffers as a PNG."""

import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402

SCALE = 6
COLOURS = [
    ("g_ingress[*].u_ingress.u_wdata.g_entry[*].value", (150, 190, 235)),
    ("g_response[*].u_buffer.u_buffer.g_entry[*].value", (160, 220, 160)),
    ("g_ingress[*].u_ingress.u_wdata.read_slot", (20, 40, 160)),
    ("g_egress[*].u_egress.xb_wdata", (240, 140, 0)),
    ("g_host_response[*].u_response.host_rsp_data", (210, 0, 0)),
]
REPAIR = ("rebuffer", "load_slew", "output", "eco_output_buffer")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: census_picture.py PNR_DIR CENSUS_DIR OUT_PNG")
    pnr_dir, cache_dir, out_path = sys.argv[1:4]
    port = census.load_levels(pnr_dir, cache_dir)["dmc_port"]
    width = int(175.392 * SCALE)
    height = int(88.56 * SCALE)
    pixels = bytearray([255] * (width * height * 3))

    def dot(x, y, colour, size):
        px = int(x / 1000.0 * SCALE)
        py = height - 1 - int(y / 1000.0 * SCALE)
        for dx in range(size):
            for dy in range(size):
                u, v = px + dx, py - dy
                if 0 <= u < width and 0 <= v < height:
                    pixels[(v * width + u) * 3:(v * width + u) * 3 + 3] = bytes(colour)

    colour_of = dict(COLOURS)
    sources = {}
    for inst, (master, x, y) in port.d.cells.items():
        if master.startswith(census.FLOPS):
            colour = colour_of.get(census.family(inst))
            if colour:
                dot(x, y, colour, 3 if colour[0] > 140 and colour[1] > 140 else 4)
                sources[inst] = colour
    for inst, (master, x, y) in port.d.cells.items():
        if master.startswith(("BUF", "INV")) and census.origin(inst) in REPAIR:
            start, _, _ = port.root(inst)
            if start in sources and sources[start] in ((240, 140, 0), (210, 0, 0)):
                dot(x, y, (0, 0, 0), 3)
    for name, record in port.d.ports.items():
        if "xy" in record and re.match(r"(host\d_rsp_data|xb\d_wdata)\[", name):
            colour = (210, 0, 0) if name.startswith("host") else (240, 140, 0)
            x, y = record["xy"]
            dot(min(x, 175392 - 1000), y, colour, 6)
    write_png(out_path, width, height, pixels)


if __name__ == "__main__":
    main()
