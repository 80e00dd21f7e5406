#!/usr/bin/env python3
import argparse
import sys

SIDES = ("west", "east")
EAST_NODE_OFFSET = 1000000
JUNCTION_NODE = 2 * EAST_NODE_OFFSET + 1


def read_header(path):
    header, name_map, ports = [], [], {}
    section = "header"
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                break
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                name_map.append((words[0], " ".join(words[1:])))
            elif section == "ports":
                ports[words[0]] = words[1]
    return header, name_map, ports


def read_nets(path):
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = {"token": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = None
            elif net is None:
                continue
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                yield net
                net = None
            elif words[0].startswith("*") and words[0] not in ("*P", "*I"):
                section = None
            elif section:
                net[section].append(words)


class Copy:
    def __init__(self, side, offset, top_names):
        self.side = side
        self.offset = offset
        self.top_names = top_names
        self.net_names = {}
        self.node_offsets = {}

    def name(self, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.offset}"
        return f"u_{self.side}/{token}"

    def node(self, token):
        if token in self.top_names:
            top, kind = self.top_names[token]
            return top if kind == "port" else f"{top}:{JUNCTION_NODE}"
        name, colon, suffix = token.rpartition(":")
        if not colon:
            return self.name(token)
        if name in self.net_names:
            return f"{self.net_names[name]}:{int(suffix) + self.node_offsets[name]}"
        return f"{self.name(name)}:{suffix}"


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for words in conn:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for index, words in enumerate(cap, 1):
        out.write(f"{index} " + " ".join(words) + "\n")
    out.write("*RES\n")
    for index, words in enumerate(res, 1):
        out.write(f"{index} " + " ".join(words) + "\n")
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        header, name_map, ports = read_header(args.spef)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not name_map or not ports:
        sys.exit(f"FAIL: {args.spef} has no name map or no ports")

    # TOP NETS OF THE COPIES' PORTS
    # Each copy's port net becomes a seam net or a port net of the pair, its
    # clock included (west_clk, east_clk). The two parts of a seam net are
    # joined in one node where the copies' pins meet.
    top_names = {}
    for side in SIDES:
        names = {}
        for port in ports:
            if side == "west" and port.startswith("cout_"):
                names[port] = ("seam_" + port[len("cout_"):], "seam")
            elif side == "east" and port.startswith("cin_"):
                names[port] = ("seam_" + port[len("cin_"):], "seam")
            else:
                names[port] = (f"{side}_{port}", "port")
        top_names[side] = names
    largest = max(int(token[1:]) for token, _ in name_map if token.startswith("*"))
    copies = {side: Copy(side, 0 if side == "west" else largest, top_names[side]) for side in SIDES}

    with open(args.output, "w") as out:
        for line in header:
            if line.startswith("*DESIGN "):
                line = f'*DESIGN "{args.top}"'
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for side in SIDES:
            for token, name in name_map:
                out.write(f"{copies[side].name(token)} u_{side}/{name}\n")
        out.write("\n")

        # NETS
        joined = {}
        written = 0
        for side in SIDES:
            copy = copies[side]
            nets = list(read_nets(args.spef))
            for net in nets:
                port_names = [words[1] for words in net["conn"] if words[0] == "*P"]
                if port_names:
                    top, kind = top_names[side][port_names[0]]
                    copy.net_names[net["token"]] = top
                    copy.node_offsets[net["token"]] = EAST_NODE_OFFSET if side == "east" else 0
                else:
                    copy.net_names[net["token"]] = copy.name(net["token"])
                    copy.node_offsets[net["token"]] = 0
            for net in nets:
                conn = []
                for words in net["conn"]:
                    if words[0] == "*P":
                        top, kind = top_names[side][words[1]]
                        if kind == "port":
                            conn.append(["*P", top] + words[2:])
                    else:
                        conn.append(["*I", copy.node(words[1])] + words[2:])
                cap = [[copy.node(word) for word in words[1:-1]] + [words[-1]] for words in net["cap"]]
                res = [[copy.node(words[1]), copy.node(words[2]), words[3]] for words in net["res"]]
                name = copy.net_names[net["token"]]
                if any(words[0] == "*P" for words in net["conn"]):
                    part = joined.setdefault(name, {"total": 0.0, "conn": [], "cap": [], "res": []})
                    part["total"] += net["total"]
                    part["conn"] += conn
                    part["cap"] += cap
                    part["res"] += res
                else:
                    write_net(out, name, net["total"], conn, cap, res)
                    written += 1
        for name, part in joined.items():
            write_net(out, name, part["total"], part["conn"], part["cap"], part["res"])
    seams = sum(name.startswith("seam_") for name in joined)
    print(f"{args.output}: {written} nets inside the copies, {len(joined)} top nets, {seams} of them across the seam")
    if seams == 0:
        sys.exit("FAIL: no seam net in the joined parasitics")


if __name__ == "__main__":
    main()
