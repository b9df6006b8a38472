#!/usr/bin/env python3
"""Release 1.2 metal patch: allocation-gate inputs and tie fields of a netlist."""
import re
import sys

OUTPUTS = {"Y", "QN", "H", "L", "Q"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", pins):
            connections[pin] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: metal_netlist_check.py NETLIST REVISION VERSION")
    cells = read_netlist(sys.argv[1])
    revision_expected = int(sys.argv[2], 0)
    version_expected = int(sys.argv[3], 0)
    if len(cells) < 1000:
        sys.exit(f"metal netlist check: only {len(cells)} cells read from {sys.argv[1]}")
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append(f"{name}/{pin}")
    failures = []

    # B of each allocation gate, traced back to the synchronizer flop
    flop = "u_cfg_sync.stage2_q[3]_reg"
    for slot in (0, 1):
        gate = f"u_update.g_slot[{slot}].u_alloc_gate"
        if gate not in cells:
            sys.exit(f"metal netlist check: no {gate}")
        net = cells[gate][1]["B"]
        chain = []
        inversions = 0
        while True:
            if net not in drivers:
                failures.append(f"{gate}/B: net {net} has no driver")
                break
            name, master, pin = drivers[net]
            chain.append(f"{name} ({master})")
            if name == flop and pin == "QN":
                inversions += 1
                break
            if master.startswith("INV"):
                inversions += 1
            elif not master.startswith("BUF"):
                failures.append(f"{gate}/B: driven through {name} ({master}), not an inverter or buffer")
                break
            net = cells[name][1]["A"]
            if len(chain) > 16:
                failures.append(f"{gate}/B: chain longer than 16 cells")
                break
        reached = bool(chain) and chain[-1].startswith(flop)
        polarity = ("NOT(CTRL[3])" if inversions % 2 else "CTRL[3]") if reached else "not from CTRL[3]"
        print(f"{gate}/B = {polarity}: {' <- '.join(chain)}")
        if not reached:
            failures.append(f"{gate}/B does not come from {flop}")
        elif inversions % 2 == 0:
            failures.append(f"{gate}/B is CTRL[3], not its inverse")

    # Revision and version from the tie pairs
    def tie_field(prefix, bits):
        value = 0
        for bit in range(bits):
            read = [side for side in ("high", "low") if loads.get(f"{prefix}[{bit}].{side}")]
            if len(read) != 1:
                failures.append(f"{prefix}[{bit}] is read from {len(read)} ties")
                continue
            net = f"{prefix}[{bit}].{read[0]}"
            driver = drivers.get(net, ("", "", ""))
            expected_cell = "TIEHI" if read[0] == "high" else "TIELO"
            if not driver[1].startswith(expected_cell):
                failures.append(f"{net} is driven by {driver[0]} ({driver[1]})")
            value |= (read[0] == "high") << bit
        return value

    revision = tie_field("u_ring.g_revision", 8)
    version = tie_field("u_tap.g_version", 4)
    print(f"revision 0x{revision:02X} (expected 0x{revision_expected:02X}), version 0x{version:X} (expected 0x{version_expected:X})")
    if revision != revision_expected:
        failures.append(f"revision 0x{revision:02X}")
    if version != version_expected:
        failures.append(f"version 0x{version:X}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("metal netlist check passed")


if __name__ == "__main__":
    main()
