#!/usr/bin/env python3
"""Copy of a partition netlist with one scan chain broken.

  break_chain.py tie CHAIN FLOP IN OUT
  break_chain.py swap CHAIN FLOP OTHER IN OUT

The chain is followed from its scan input through buffers, inverters,
lockup latches and scan flops. 'tie' ties the scan input of the chain's
FLOPth flop low. 'swap' exchanges the scan inputs of its FLOPth and OTHERth
flops, so the flops between them close on themselves and drop out.
"""

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+) +\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# Pin that passes the chain on, for each cell that can stand in a chain
THROUGH = {"SDFH": ("SI", "QN"), "DLL": ("D", "Q"), "BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y")}


def kind(master):
    for prefix in THROUGH:
        if master.startswith(prefix):
            return prefix
    return None


def main():
    mode = sys.argv[1]
    chain = int(sys.argv[2])
    positions = [int(value) for value in sys.argv[3:-2]]
    source, target = sys.argv[-2:]
    text = open(source).read()

    loads = {}
    outputs = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        cell = kind(master)
        if cell is None:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        data, output = THROUGH[cell]
        if data in pins and output in pins:
            loads.setdefault(pins[data], []).append(name)
            outputs[name] = (cell, pins[output])
            spans[name] = match.span(3)

    # Follow the chain. A net may also feed functional buffers, so the next
    # chain cell is the scan flop or latch that reads it, directly or behind
    # buffers.
    def next_cell(net):
        nets = [net]
        for _ in range(8):
            scan = [name for each in nets for name in loads.get(each, []) if outputs[name][0] in ("SDFH", "DLL")]
            if scan:
                return scan
            nets = [outputs[name][1] for each in nets for name in loads.get(each, [])]
        return []

    net = f"scan_in[{chain}]"
    flops = []
    while True:
        followers = next_cell(net)
        if not followers:
            break
        if len(followers) > 1:
            sys.exit(f"chain {chain}: {len(followers)} scan cells read net {net}")
        cell, net = outputs[followers[0]]
        if cell == "SDFH":
            flops.append(followers[0])
    if not flops:
        sys.exit(f"chain {chain}: no scan flop reads scan_in[{chain}]")
    print(f"chain {chain}: {len(flops)} flops")

    def scan_input(name):
        start, end = spans[name]
        return re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)

    def with_scan_input(name, net):
        start, end = spans[name]
        return re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])

    edits = []
    if mode == "tie":
        flop = flops[positions[0] - 1]
        edits.append((flop, "1'b0"))
        print(f"scan input of {flop} tied low")
    elif mode == "swap":
        first, second = (flops[position - 1] for position in positions)
        edits.append((first, scan_input(second)))
        edits.append((second, scan_input(first)))
        print(f"scan inputs of {first} and {second} swapped")
    else:
        sys.exit(f"unknown mode {mode}")

    # Edits from the end of the file, so earlier spans stay valid
    for name, net in sorted(edits, key=lambda edit: spans[edit[0]][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + with_scan_input(name, net) + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
