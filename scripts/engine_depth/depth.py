"""Longest paths of a flat netlist, in cells, between registers, ports and macro pins."""
import json
import re
import sys
from collections import OrderedDict

SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL|fake)|\$_(S?DFFE?|SDFFC?E|ALDFF|DLATCH)")
CHAIN_MACRO = "fakeram7_2048x39"


def main():
    netlist = json.load(open(sys.argv[1]))
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))

    # LOGIC CONES
    drivers = {}
    inputs = {}
    chain_bits = set()
    for name, cell in top["cells"].items():
        directions = cell["port_directions"]
        ins = [b for p, bits in cell["connections"].items() if directions[p] == "input" for b in bits if isinstance(b, int)]
        outs = [b for p, bits in cell["connections"].items() if directions[p] == "output" for b in bits if isinstance(b, int)]
        if SEQUENTIAL.match(cell["type"]):
            if cell["type"] == CHAIN_MACRO:
                chain_bits.update(outs)
            continue
        inputs[name] = ins
        for bit in outs:
            drivers[bit] = name

    sys.setrecursionlimit(200000)
    depth = {}
    chain_depth = {}

    def arrival(bit):
        if bit not in depth:
            depth[bit] = 0
            chain_depth[bit] = 0 if bit in chain_bits else -1
            cell = drivers.get(bit)
            if cell is not None:
                sources = [arrival(b) for b in inputs[cell]] or [(0, -1)]
                depth[bit] = 1 + max(s[0] for s in sources)
                longest = max(s[1] for s in sources)
                chain_depth[bit] = longest + 1 if longest >= 0 else -1
        return depth[bit], chain_depth[bit]

    # ENDPOINTS
    # A register is named by its wire when the mapping kept one, and by its source line otherwise.
    names = {}
    for name, net in top["netnames"].items():
        if not name.startswith("$"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, name)
    for name, cell in top["cells"].items():
        if cell["type"].startswith(("INV", "BUF", "$_NOT_")):
            ins = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input" for b in bits]
            outs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bits]
            if ins and outs and outs[0] in names:
                names.setdefault(("q", ins[0]), names[outs[0]])

    worst = OrderedDict()
    from_chain = OrderedDict()
    for name, cell in top["cells"].items():
        if not SEQUENTIAL.match(cell["type"]):
            continue
        directions = cell["port_directions"]
        outs = [b for p, bits in cell["connections"].items() if directions[p] == "output" for b in bits if isinstance(b, int)]
        label = cell["type"] if cell["type"].startswith("fake") else None
        if label is None and outs:
            label = names.get(outs[0]) or names.get(("q", outs[0]))
        if label is None:
            label = cell.get("attributes", {}).get("src", name).split("|")[0].split("/")[-1]
        label = re.sub(r"\[\d+\]", "", label)
        for port, bits in cell["connections"].items():
            if directions[port] != "input" or port.upper() == "CLK" or port == "clk":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    total, chain = arrival(bit)
                    key = f"{label}/{port}"
                    worst[key] = max(worst.get(key, 0), total)
                    if chain >= 0:
                        from_chain[key] = max(from_chain.get(key, 0), chain)
    for port, entry in top["ports"].items():
        if entry["direction"] == "output":
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    worst[f"port {port}"] = max(worst.get(f"port {port}", 0), arrival(bit)[0])

    print("worst", max(worst.values()), "from chain SRAM output", max(from_chain.values(), default=0))
    for key, value in sorted(worst.items(), key=lambda item: -item[1]):
        print(value, key)
    print("from chain SRAM output")
    for key, value in sorted(from_chain.items(), key=lambda item: -item[1]):
        print(value, key)


if __name__ == "__main__":
    main()
