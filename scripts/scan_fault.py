#!/usr/bin/env python3
"""Copy the top netlist with a flop cut out of chain 0 and ch1_phy_cs_n left ungated."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_fault.py TOP_NETLIST OUTPUT")
    with open(sys.argv[1]) as file:
        text = file.read()

    # chain 0 loses its first flop, so it is one shorter and of the other
    # polarity; buffers and hold cells may stand between the port and that flop
    head = "scan_in[0]"
    for _ in range(16):
        port_buffer = re.search(r"\n (?:BUF|HB)\w+ \S+\s+\(\.A\(" + re.escape(head) + r"\),\s*\.Y\(([^)]+)\)", text)
        if port_buffer is None:
            break
        head = port_buffer.group(1).strip()
    first = re.findall(r"\n (SDFH\w+) (\\\S+|\w+)\s+\(([^;]*?)\.SI\(" + re.escape(head) + r"\)\);", text)
    if len(first) != 1:
        sys.exit(f"scan fault: {len(first)} flops on {head}, expected 1")
    qn = re.search(r"\.QN\(([^)]+)\)", first[0][2])
    if qn is None:
        sys.exit("scan fault: the first flop of chain 0 has no QN net")
    pattern = r"\.SI\(" + re.escape(qn.group(1)) + r"\)"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"scan fault: net {qn.group(1)} reaches no single SI at the top")
    text = re.sub(pattern, ".SI(" + head + ")", text)

    # channel 1 takes its chip select from the ras_n register, which the scan
    # gate does not hold, as a lost gate would leave it
    drivers = re.findall(r"\.(?:phy_cs_n|Y)\(ch1_phy_cs_n\)", text)
    if len(drivers) != 1:
        sys.exit(f"scan fault: {len(drivers)} drivers of ch1_phy_cs_n found, expected 1")
    text = text.replace(drivers[0], drivers[0].replace("ch1_phy_cs_n", "fault_cs_n_open"))
    wires = text.index("\n wire ")
    text = (text[:wires] + "\n wire fault_cs_n_open;"
            "\n BUFx2_ASAP7_75t_L fault_cs_n (.A(ch1_phy_ras_n), .Y(ch1_phy_cs_n));" + text[wires:])

    with open(sys.argv[2], "w") as file:
        file.write(text)
    print(f"scan fault: {first[0][1]} bypassed on chain 0, ch1_phy_cs_n driven from ch1_phy_ras_n")


if __name__ == "__main__":
    main()
