#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


def fail(message):
    print(f"QUEUE ENTRY CELLS FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    start = text.find("module ")
    if start < 0:
        fail(f"{path} holds no module")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text, start):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", default="g_entry_gate[1]")
    parser.add_argument("--compare", help="netlist without the entry, whose saving is judged")
    parser.add_argument("--absent", action="store_true", help="only require that the netlist holds no such gate")
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if args.absent:
        found = sorted(name for name, (master, _) in cells.items() if master.startswith("ICG") and args.gate in name)
        if found:
            fail(f"{args.netlist} still holds {len(found)} gates *{args.gate}*, such as {found[0]}")
        print(f"QUEUE ENTRY CELLS: {args.netlist}, {len(cells)} cells, no gate *{args.gate}*")
        return
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    # GATES AND THEIR REGISTERS
    # A clock net may pass through tree buffers between the gate and a flop.
    gates = sorted(name for name, (master, _) in cells.items() if master.startswith("ICG") and args.gate in name)
    if not gates:
        fail(f"no clock gate named *{args.gate}* in {args.netlist}")
    registers = set()
    for gate in gates:
        front = [cells[gate][1]["GCLK"]]
        seen = set()
        while front:
            net = front.pop()
            for load in loads[net]:
                master, pins = cells[load]
                if master.startswith(("DFF", "SDF")):
                    registers.add(load)
                elif master.startswith(("BUF", "INV", "CKINV", "HB")) and load not in seen:
                    seen.add(load)
                    front.append(pins["Y"])
    if not registers:
        fail("the gates clock no register")

    # FORWARD CONE TO THE NEXT REGISTERS
    outputs = {pins[pin] for name in registers for pin in ("Q", "QN") if pin in (pins := cells[name][1])}
    cone = set()
    ends = collections.Counter()
    front = list(outputs)
    while front:
        net = front.pop()
        for load in loads[net]:
            master, pins = cells[load]
            if master.startswith(SEQUENTIAL):
                ends[re.sub(r"(\[\d+\])?(\$\S*)?$", "", load)] += 1
                continue
            if load in cone:
                continue
            cone.add(load)
            front.extend(pins[pin] for pin in ("Y", "CON", "SN") if pin in pins)

    # FAN-IN USED ONLY BY THE ENTRY
    only = set(registers) | set(gates)
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in only or master.startswith(SEQUENTIAL):
                continue
            fanout = [load for pin in ("Y", "CON", "SN") if pin in pins for load in loads[pins[pin]]]
            if fanout and all(load in only for load in fanout):
                only.add(name)
                changed = True
    fan_in = only - registers - set(gates)

    def masters(names):
        counts = collections.Counter(cells[name][0] for name in names)
        return ", ".join(f"{master} {count}" for master, count in counts.most_common())

    print(f"netlist {args.netlist}: {len(cells)} cells")
    print(f"gates {len(gates)}")
    print(f"registers {len(registers)}: {masters(registers)}")
    print(f"cells from the registers to the next registers {len(cone)}: {masters(cone)}")
    print("  ending at " + ", ".join(f"{name} {count}" for name, count in ends.most_common()))
    print(f"cells that feed only the registers and gates {len(fan_in)}: {masters(fan_in)}")
    print(f"QUEUE ENTRY CELLS: {len(registers)} registers, {len(gates)} gates, {len(cone)} cells after, {len(fan_in)} before")

    # SAVING OF A NETLIST WITHOUT THE ENTRY
    if args.compare:
        other = read_netlist(args.compare)
        left = sorted(name for name, (master, _) in other.items() if master.startswith("ICG") and args.gate in name)
        if left:
            fail(f"{args.compare} still holds {len(left)} gates *{args.gate}*")
        entry = len(registers) + len(gates) + len(cone) + len(fan_in)
        saved = len(cells) - len(other)
        share = abs(saved - entry) / entry
        print(f"netlist {args.compare}: {len(other)} cells, {saved} fewer, the entry's count {entry}, "
              f"{100 * share:.1f}% apart")
        if share > args.tolerance:
            fail(f"{saved} cells saved against {entry} in the entry, more than {100 * args.tolerance:.0f}% apart")
        print(f"QUEUE ENTRY CELLS PASS: {saved} cells saved, {entry} expected")


if __name__ == "__main__":
    main()
