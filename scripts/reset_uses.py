#!/usr/bin/env python3
"""Lists every register and output that a reset synchronizer's output reaches
without passing a register, and fails on any use outside the allowed ones."""

import argparse
import json
import os
import subprocess
import sys

# Each reset synchronizer's output may feed the plain register behind it and,
# through gates only, the outputs named here. Anything else that it reaches
# takes a signal set without a clock.
ALLOWED = {
    "u_reset.u_core_sync.rst": ("u_reset.core_rst_delay", {f"host{n}_ready" for n in range(4)}),
    "u_reset.u_cold_sync.rst": ("u_reset.cold_rst_delay", set()),
    "u_reset.u_ring_sync.rst": ("u_reset.ring_rst_delay", {"ring_out_ready", "ring_out_valid"}),
}

# register kinds that proc writes
SEQUENTIAL = {"$dff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$dlatchsr"}
ASYNC_SET = {"$adff", "$aldff", "$dffsr"}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
PIN_KINDS = {"D": "D input", "CLK": "clock", "ARST": "asynchronous reset", "ALOAD": "asynchronous load",
             "AD": "asynchronous load data", "SET": "asynchronous set", "CLR": "asynchronous clear",
             "EN": "latch enable"}


def run_yosys(files, top, blackboxes, work):
    script = os.path.join(work, "reset_uses.ys")
    netlist = os.path.join(work, "flat.json")
    read = ["read_slang", "--top", top] + [f"--blackboxed-module {name}" for name in blackboxes] + files
    # proc leaves enables and synchronous resets as gates in front of D, so
    # the D input's cone holds them, and no register is renamed
    with open(script, "w") as out:
        out.write(" ".join(read) + "\n")
        out.write(f"hierarchy -top {top}\n")
        out.write("proc\n")
        out.write("flatten\n")
        out.write("opt_clean\n")
        out.write(f"write_json {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    log = os.path.join(work, "yosys.log")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=env,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(f"FAIL yosys exited with {result.returncode}, see {log}")
        sys.exit(1)
    with open(netlist) as source:
        return json.load(source)["modules"][top]


def register_name(cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    return cell_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dmc_top")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        if not os.path.exists(path):
            print(f"FAIL missing source {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)
    module = run_yosys([os.path.abspath(path) for path in args.files], args.top, args.blackbox, args.work)
    cells = module["cells"]

    # names of every bit, public names first
    bit_names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            bit_names.setdefault(bit, []).append(label)

    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                outputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((name, pin, index))

    # reset synchronizers: a register set without a clock behind another on the same set
    async_q = {}
    for name, cell in cells.items():
        if cell["type"] in ASYNC_SET:
            for bit in cell["connections"]["Q"]:
                async_q[bit] = name
    synchronizers = []
    for name, cell in cells.items():
        if cell["type"] not in ASYNC_SET or len(cell["connections"]["Q"]) != 1:
            continue
        first = async_q.get(cell["connections"]["D"][0])
        if first and all(cells[first]["connections"].get(pin) == cell["connections"].get(pin) for pin in ASYNC_PINS):
            synchronizers.append(name)

    failures = 0
    found = set()
    for sync in sorted(synchronizers):
        cell = cells[sync]
        source = cell["connections"]["Q"][0]
        clock = "/".join(n for n in bit_names.get(cell["connections"]["CLK"][0], []) if "." not in n) or "?"
        output = register_name(sync)
        aliases = [n for n in bit_names.get(source, []) if n != output]
        found.add(output)
        print(f"synchronizer {output} on {clock}" + (f" ({', '.join(aliases)})" if aliases else ""))
        plain_register, allowed_outputs = ALLOWED.get(output, (None, set()))
        if plain_register is None:
            print(f"FAIL {output}: a reset synchronizer with no allowed uses listed")
            failures += 1

        # forward through gates, stopping at registers, macros and outputs
        reached = {}
        ports_reached = set()
        seen = {source}
        frontier = [source]
        while frontier:
            bit = frontier.pop()
            if bit in outputs:
                ports_reached.add(outputs[bit])
            for reader, pin, index in readers.get(bit, []):
                kind = cells[reader]["type"]
                if kind in SEQUENTIAL or not kind.startswith("$") or kind.startswith("$mem"):
                    reached.setdefault(reader, set()).add((pin, index))
                    continue
                for out_pin, bits in cells[reader]["connections"].items():
                    if cells[reader]["port_directions"].get(out_pin) == "output":
                        for out_bit in bits:
                            if isinstance(out_bit, int) and out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append(out_bit)

        for reader in sorted(reached, key=register_name):
            reader_cell = cells[reader]
            name = register_name(reader)
            pins = sorted({pin for pin, _ in reached[reader]})
            width = len(reader_cell["connections"].get("Q", []))
            bits = sorted({index for pin, index in reached[reader] if pin == "D"})
            where = ", ".join(PIN_KINDS.get(pin, f"pin {pin}") for pin in pins)
            if "D" in pins and width > 1:
                where += f" (bits {bits[0]}..{bits[-1]} of {width})" if len(bits) > 1 else f" (bit {bits[0]} of {width})"
            label = f"{reader_cell['type']} {name}" if reader_cell["type"].startswith("$") else f"{reader_cell['type']} {reader}"
            plain = (name == plain_register and reader_cell["type"] == "$dff" and pins == ["D"]
                     and reader_cell["connections"]["D"] == [source]
                     and reader_cell["connections"]["CLK"] == cell["connections"]["CLK"])
            if plain:
                print(f"  allowed: {label}, {where}, the plain register behind it")
            else:
                print(f"FAIL {output} reaches {label}, {where}")
                failures += 1
        if plain_register and plain_register not in {register_name(reader) for reader in reached}:
            print(f"FAIL {output}: no plain register {plain_register} behind it")
            failures += 1

        for port in sorted(ports_reached):
            if port in allowed_outputs:
                print(f"  allowed: output {port} through gates")
            else:
                print(f"FAIL {output} reaches output {port} through gates")
                failures += 1

    for expected in sorted(set(ALLOWED) - found):
        print(f"FAIL {expected}: listed, but no such reset synchronizer was found")
        failures += 1

    print(f"{len(synchronizers)} reset synchronizers, {failures} failures")
    print("RESET USES PASS" if failures == 0 else "RESET USES FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
