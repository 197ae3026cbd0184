#!/usr/bin/env python3
"""Write a strip DEF with the PHY pins of four channels in the order file's order, one pair swapped."""

import argparse

SCALE = 1000
DIE = (664416, 119880)
CHANNEL_X = (179280, 302400, 425520, 548640)
FIRST_OFFSET = 500
STEP = 384


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True)
    parser.add_argument("--swap", nargs=2, metavar=("CHANNEL", "PORT"),
                        help="swap PORT of CHANNEL with the port that follows it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.order) as handle:
        order = [line.strip() for line in handle if line.strip()]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dmc_top ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"COMPONENTS {len(CHANNEL_X)} ;"]
    for channel, x in enumerate(CHANNEL_X):
        lines.append(f"    - u_ch{channel} dmc_channel + FIXED ( {x} 16200 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(order) * len(CHANNEL_X)} ;")
    for channel, x in enumerate(CHANNEL_X):
        names = list(order)
        if args.swap and int(args.swap[0]) == channel:
            index = names.index(args.swap[1])
            names[index], names[index + 1] = names[index + 1], names[index]
        for index, name in enumerate(names):
            pin = f"ch{channel}_{name}"
            direction = "INPUT" if name.startswith("phy_rddata") and name != "phy_rddata_en" else "OUTPUT"
            lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + LAYER M5 ( -12 -48 ) ( 12 48 )")
            lines.append(f"      + PLACED ( {x + FIRST_OFFSET + index * STEP} {DIE[1] - 48} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    with open(args.output, "w") as handle:
        handle.write("# written by tests/cases/handoff_bad/make_phy_def.py: "
                     f"PHY pins of the order file{', ' + ' '.join(args.swap) + ' swapped with the next' if args.swap else ''}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
