#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_buffers(path, rules, groups):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"PORT HOLD FAIL: {error}")
    if not rows or "output_net" not in rows[0]:
        sys.exit(f"PORT HOLD FAIL: {path} holds no buffer table")
    chosen = [row for row in rows if row["rule"] in rules and row["group"] in groups]
    if not chosen:
        sys.exit(f"PORT HOLD FAIL: no buffer of rule {rules} in groups {groups} in {path}")
    inverting = [row["buffer"] for row in chosen if not row["master"].startswith("BUF")]
    if inverting:
        sys.exit(f"PORT HOLD FAIL: {len(inverting)} of the buffers are no plain buffers, e.g. {inverting[:3]}")
    return chosen


def merge_classes(buffers):
    # Each bypassed buffer joins its output net to its input net. The root of
    # a class is the net that no bypassed buffer drives.
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    for row in buffers:
        output, source = plain(row["output_net"]), plain(row["input_net"])
        if output in parent:
            sys.exit(f"PORT HOLD FAIL: {output} is driven by two bypassed buffers")
        parent[output] = source
    return {net: root(net) for net in parent}


# NETLIST
def bypass_netlist(path, output, buffers, merged, module):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        sys.exit(f"PORT HOLD FAIL: module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    removed = {row["buffer"]: row for row in buffers}
    ports = set()
    statements = text[start.start():end].split(";")
    kept = []
    dropped = 0
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and words[0] in ("input", "output", "inout"):
            ports.update(plain(part.split()[-1]) for part in " ".join(words[1:]).split(",") if part.strip())
        if len(words) >= 2 and words[0] == "wire" and plain(words[-1]) in merged:
            continue
        if len(words) >= 2 and plain(words[1]) in removed:
            row = removed[plain(words[1])]
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(statement)}
            if set(pins.values()) != {plain(row["input_net"]), plain(row["output_net"])}:
                sys.exit(f"PORT HOLD FAIL: {words[1]} connects {pins} in {path}, not the nets of the table")
            dropped += 1
            continue

        def swap(match):
            net = plain(match.group(2))
            return f".{match.group(1)}({merged[net]})" if net in merged else match.group(0)

        kept.append(CONNECTION.sub(swap, statement))
    if dropped != len(removed):
        sys.exit(f"PORT HOLD FAIL: {len(removed) - dropped} of the buffers are missing from {path}")
    bad = sorted(net for net in merged if net.split("[")[0] in ports)
    if bad:
        sys.exit(f"PORT HOLD FAIL: a bypass would merge the port nets {bad[:3]}")
    for root in set(merged.values()):
        if re.search(r"[\[\]\\ ]", root) and root.split("[")[0] not in ports:
            sys.exit(f"PORT HOLD FAIL: net {root} would need escaping in the netlist")
    with open(output, "w") as out:
        out.write(text[:start.start()] + ";".join(kept) + text[end:])
    return dropped


# PARASITICS
def read_spef_nets(path, wanted):
    blocks = {}
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                token = line.split()[1]
                current = [] if token in wanted else None
                if current is not None:
                    blocks[token] = current
            if current is not None:
                current.append(line.split())
                if line.startswith("*END"):
                    current = None
    return blocks


def sections(block):
    found = {"conn": [], "cap": [], "res": []}
    section = None
    for words in block[1:]:
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0][1:].lower()
        elif words[0] == "*END":
            break
        elif words[0].startswith("*") and words[0] not in ("*P", "*I"):
            section = None
        elif section:
            found[section].append(words)
    return found


def bypass_spef(path, output, buffers, merged):
    names = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[plain(words[1])] = words[0]
    missing = [name for name in list(merged) + list(set(merged.values())) if name not in names]
    missing += [row["buffer"] for row in buffers if row["buffer"] not in names]
    if missing:
        sys.exit(f"PORT HOLD FAIL: {len(missing)} nets or buffers not in the name map of {path}, e.g. {missing[:3]}")
    token_root = {names[net]: names[root] for net, root in merged.items()}
    roots = set(token_root.values())
    blocks = read_spef_nets(path, set(token_root) | roots)
    absent = sorted((set(token_root) | roots) - set(blocks))
    if absent:
        sys.exit(f"PORT HOLD FAIL: {len(absent)} nets have no D_NET in {path}, e.g. {absent[:3]}")

    # NODE NAMES
    # Nodes of a merged net are numbered on after the root's own. Both pins
    # of a bypassed buffer become one node of the root, so the wire runs on
    # through the place where the buffer stood.
    parsed = {token: sections(block) for token, block in blocks.items()}
    next_index = {}
    for token in roots:
        indices = [0]
        for words in parsed[token]["cap"] + parsed[token]["res"]:
            for word in words[1:-1]:
                net, colon, index = word.rpartition(":")
                if net == token and index.isdigit():
                    indices.append(int(index))
        next_index[token] = max(indices) + 1
    rename = {}
    for token, root in sorted(token_root.items()):
        indices = set()
        for words in parsed[token]["cap"] + parsed[token]["res"]:
            for word in words[1:-1]:
                net, colon, index = word.rpartition(":")
                if net == token and index.isdigit():
                    indices.add(int(index))
        for index in sorted(indices):
            rename[f"{token}:{index}"] = f"{root}:{next_index[root]}"
            next_index[root] += 1
    buffer_root = {}
    for row in buffers:
        instance = names[row["buffer"]]
        root = names[merged[plain(row["output_net"])]]
        node = f"{root}:{next_index[root]}"
        next_index[root] += 1
        buffer_root[instance] = root
        for token, block in parsed.items():
            for words in block["conn"]:
                if words[1].startswith(instance + ":"):
                    rename[words[1]] = node

    def node(word):
        return rename.get(word, word)

    def class_of(word):
        net = word.rpartition(":")[0] or word
        return token_root.get(net) or (net if net in roots else None) or buffer_root.get(net) or word

    # MERGED NETS
    merged_blocks = {}
    for root in roots:
        members = [root] + sorted(token for token, parent in token_root.items() if parent == root)
        total = 0.0
        conn, cap, res = [], [], []
        for token in members:
            total += float(blocks[token][0][2])
            for words in parsed[token]["conn"]:
                if words[0] == "*I" and words[1].rpartition(":")[0] in buffer_root:
                    continue
                conn.append(words)
            for words in parsed[token]["cap"]:
                nodes = [node(word) for word in words[1:-1]]
                if len(nodes) == 2 and class_of(words[1]) == class_of(words[2]):
                    nodes = nodes[:1]
                cap.append(nodes + [words[-1]])
            for words in parsed[token]["res"]:
                res.append([node(words[1]), node(words[2]), words[3]])
        merged_blocks[root] = (total, conn, cap, res)

    # WRITE
    skipped = set(token_root)
    written = 0
    with open(path) as spef, open(output, "w") as out:
        skip = False
        for line in spef:
            if line.startswith("*D_NET "):
                token = line.split()[1]
                skip = token in skipped or token in merged_blocks
                if token in merged_blocks:
                    total, conn, cap, res = merged_blocks[token]
                    out.write(f"*D_NET {token} {total:.6g}\n*CONN\n")
                    out.writelines(" ".join(words) + "\n" for words in conn)
                    out.write("*CAP\n")
                    out.writelines(f"{index} " + " ".join(words) + "\n" for index, words in enumerate(cap, 1))
                    out.write("*RES\n")
                    out.writelines(f"{index} " + " ".join(words) + "\n" for index, words in enumerate(res, 1))
                    out.write("*END\n")
                    written += 1
            if skip:
                if line.startswith("*END"):
                    skip = False
                continue
            if ":" in line and line[0].isdigit():
                words = line.split()
                if any(word in rename for word in words[1:-1]):
                    line = " ".join([words[0]] + [node(word) for word in words[1:-1]] + [words[-1]]) + "\n"
            out.write(line)
    if written != len(roots):
        sys.exit(f"PORT HOLD FAIL: {written} of {len(roots)} merged nets written to {output}")
    return len(roots), len(skipped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--rules", nargs="+", default=["port"])
    parser.add_argument("--groups", nargs="+", default=["cin", "res", "ahb", "scan_in", "other"])
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output-netlist", required=True)
    parser.add_argument("--output-spef", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.spef):
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"PORT HOLD FAIL: {error}")
    buffers = read_buffers(args.buffers, args.rules, args.groups)
    merged = merge_classes(buffers)
    dropped = bypass_netlist(args.netlist, args.output_netlist, buffers, merged, args.module)
    roots, nets = bypass_spef(args.spef, args.output_spef, buffers, merged)
    print(f"bypassed {dropped} hold buffers: {nets} nets joined into {roots}, "
          f"netlist {args.output_netlist}, parasitics {args.output_spef}")


if __name__ == "__main__":
    main()
