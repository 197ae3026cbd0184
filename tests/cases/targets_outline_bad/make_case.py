#!/usr/bin/env python3
"""Write the channel outline of the first routed layout as a DEF for the utilization check.

The layout itself is gone; its figures are those of the sign-off record
signoff-channel-5: a core of 112.752 um by 101.52 um holding the five
register files and 4,447.9 um2 of standard cells, 49.9% in all. The cells
are stood in for by one master of known size, since the check sums areas.
"""
import argparse
from pathlib import Path

WIDTH_NM, HEIGHT_NM = 112752, 101520
CELL_AREA_UM2 = 4447.9
CELL, CELL_AREA = "ICGx8DC_ASAP7_75t_L", 0.69984
MACROS = [("u_queue_payload.u_macro", "fakeregfile_64x64"), ("u_write_buffer.u_wbuf_lo.u_macro", "fakeregfile_128x64"),
          ("u_write_buffer.u_wbuf_hi.u_macro", "fakeregfile_128x64"), ("u_read_buffer.u_rbuf_lo.u_macro", "fakeregfile_64x64"),
          ("u_read_buffer.u_rbuf_hi.u_macro", "fakeregfile_64x64")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    count = round(CELL_AREA_UM2 / CELL_AREA)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dmc_channel ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH_NM} {HEIGHT_NM} ) ;",
             f"ROW ROW_0 asap7sc7p5t 0 0 N DO {WIDTH_NM // 54} BY {HEIGHT_NM // 270} STEP 54 270 ;",
             f"COMPONENTS {count + len(MACROS)} ;"]
    for index, (name, master) in enumerate(MACROS):
        lines.append(f"    - {name} {master} + FIXED ( {20000 * index + 10000} 0 ) N ;")
    for index in range(count):
        lines.append(f"    - cell_{index} {CELL} + PLACED ( {(index % 80) * 1296} {40000 + (index // 80) * 270} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
