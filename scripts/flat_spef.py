#!/usr/bin/env python3
"""Join the top's and the partition's SPEF into one SPEF of the flat netlist.

The flat timing links dme_top and its four dme_ant copies as one flat
netlist, where a net that crosses a partition's edge is one net under the
top's name and every partition cell is named ``u_antN/<name>``. OpenSTA does
not join parasitics at hierarchical pins: with the hierarchy kept
(``link_design -hier``) and each level's SPEF read on its own, every top net
that ends at a partition pin was left without parasitics (coef_data[36] read
0 fF of wire, and the hold of the scan link on it read 0.9 ns short of
sign-off's). This script writes the SPEF of the flat netlist instead:

- a top net that touches no partition pin, as written;
- a partition net that is no port net, once for each copy, its names
  prefixed with the copy's instance;
- a partition port net that the top leaves open, not at all (the flat
  netlist has no such net), its coupling capacitances taken to ground;
- a top net on partition pins, joined with the port net of each partition
  copy that it reaches: the top's node on the partition pin and the
  partition's port node become one internal node of the joined net, and the
  partition's nodes are numbered after the top's.

Coupling capacitances follow their nodes. Names are written in full, with
no name map. The capacitance and resistance units of both files must agree.

Usage: flat_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF INSTANCE...
Exit status 1 with a message on anything that it cannot join.
"""

import re
import sys


def fail(message):
    sys.stderr.write(f"flat_spef: {message}\n")
    sys.exit(1)


def escape(name):
    """SPEF form of a name in which '/' is part of the name, not a divider."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []  # (name token, cap, conn, caps, res)
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for line in handle:
                text = line.rstrip("\n")
                stripped = text.strip()
                if section == "header":
                    if stripped == "*NAME_MAP":
                        section = "names"
                        continue
                    if stripped == "*PORTS":
                        section = "ports"
                        continue
                    if stripped.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(text)
                        match = re.match(r"\*([CRTL])_UNIT\s+(\S+)\s+(\S+)", stripped)
                        if match:
                            self.units[match.group(1)] = (match.group(2), match.group(3))
                        continue
                if section == "names":
                    if stripped == "*PORTS":
                        section = "ports"
                        continue
                    if stripped.startswith("*D_NET"):
                        section = "nets"
                    elif stripped:
                        index, name = stripped.split(None, 1)
                        self.names[index.lstrip("*")] = name
                        continue
                    else:
                        continue
                if section == "ports":
                    if stripped.startswith("*D_NET"):
                        section = "nets"
                    elif stripped:
                        self.ports.append(stripped)
                        continue
                    else:
                        continue
                # nets
                if not stripped:
                    continue
                if stripped.startswith("*D_NET"):
                    parts = stripped.split()
                    net = [self.name(parts[1]), float(parts[2]), [], [], []]
                    part = None
                elif stripped == "*CONN":
                    part = 2
                elif stripped == "*CAP":
                    part = 3
                elif stripped == "*RES":
                    part = 4
                elif stripped == "*END":
                    self.nets.append(net)
                    net = None
                elif net is None or part is None:
                    fail(f"{self.path}: line outside a net: {stripped}")
                else:
                    net[part].append(stripped.split())
        if net is not None:
            fail(f"{self.path}: last net has no *END")

    def name(self, token):
        """A token with its name-map index resolved: '*12:3' -> 'name:3'."""
        if token.startswith("*"):
            head, sep, tail = token[1:].partition(":")
            if head not in self.names:
                fail(f"{self.path}: {token} is not in the name map")
            return self.names[head] + sep + tail
        return token


def split_node(node):
    """'inst:pin' or 'net:3' -> (owner, suffix); a port -> (port, None)"""
    # names may hold escaped colons only in theory; the kit's do not
    owner, sep, suffix = node.rpartition(":")
    if not sep:
        return node, None
    return owner, suffix


def main():
    if len(sys.argv) < 5:
        fail("usage: flat_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF INSTANCE...")
    top_path, part_path, out_path = sys.argv[1:4]
    instances = sys.argv[4:]
    top = Spef(top_path)
    part = Spef(part_path)
    for unit in "CRT":
        if top.units.get(unit) != part.units.get(unit):
            fail(f"{unit}_UNIT differs: {top.units.get(unit)} in {top_path}, "
                 f"{part.units.get(unit)} in {part_path}")

    # partition port nets: port name -> net record, net name -> port name
    port_nets = {}
    port_of_net = {}
    for net in part.nets:
        for conn in net[2]:
            if conn[0] == "*P":
                port_nets[part.name(conn[1])] = net
                port_of_net[net[0]] = part.name(conn[1])

    # top nets on partition pins: (instance, port) -> top net name
    joined = {}
    for net in top.nets:
        for conn in net[2]:
            if conn[0] == "*I":
                owner, pin = split_node(top.name(conn[1]))
                if owner in instances:
                    if (owner, pin) in joined:
                        fail(f"{owner}:{pin} lies on two top nets")
                    joined[(owner, pin)] = net[0]

    # A joined net numbers copy k's nodes from stride * (k + 1); the node
    # where the top's wire meets copy k's port is stride * (k + 1) - 1. The
    # extractor numbers nodes from 1, far below the stride.
    stride = 10 ** 7

    def junction(k):
        return stride * (k + 1) - 1

    def part_node(instance, k, node):
        """A partition node of copy k as a node of the flat netlist."""
        owner, suffix = split_node(node)
        if suffix is None:
            # a port node: the junction of its joined net
            top_net = joined.get((instance, owner))
            if top_net is None:
                return None
            return f"{top_net}:{junction(k)}"
        port = port_of_net.get(owner)
        if port is not None:
            top_net = joined.get((instance, port))
            if top_net is None:
                return None
            if not suffix.isdigit():
                fail(f"{part_path}: node {node} of port net {owner} is not numbered")
            return f"{top_net}:{stride * (k + 1) + int(suffix)}"
        return f"{instance}/{owner}:{suffix}"

    def top_node(node):
        owner, suffix = split_node(node)
        if suffix is not None and owner in instances:
            top_net = joined.get((owner, suffix))
            if top_net is None:
                fail(f"top node {node} on no top net")
            return f"{top_net}:{junction(instances.index(owner))}"
        if suffix is not None and suffix.isdigit() and int(suffix) >= stride - 1:
            fail(f"top node {node} numbered at or above {stride - 1}")
        return node

    unjoined = []
    unwired = []
    out = open(out_path, "w")
    for line in top.header:
        if line.startswith("*DESIGN "):
            out.write(line + "\n")
            out.write("// generated by scripts/flat_spef.py from\n")
            out.write(f"//   {top_path}\n//   {part_path} (copies {' '.join(instances)})\n")
        else:
            out.write(line + "\n")
    if top.ports:
        out.write("\n*PORTS\n")
        for port in top.ports:
            fields = port.split()
            fields[0] = top.name(fields[0])
            out.write(" ".join(fields) + "\n")
    out.write("\n")

    def write_net(name, cap, conn, caps, res):
        out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
        for fields in conn:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for number, fields in enumerate(caps, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*RES\n")
        for number, fields in enumerate(res, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*END\n\n")

    def top_conn(fields):
        fields = list(fields)
        fields[1] = top.name(fields[1])
        return fields

    def part_conn(instance, k, fields):
        fields = list(fields)
        owner, suffix = split_node(part.name(fields[1]))
        fields[1] = f"{instance}/{owner}:{suffix}"
        return fields

    # A port net that the top leaves open has no net in the flat netlist: it
    # is not written, and a coupling capacitance to it goes to ground.
    def part_caps(instance, k, rows):
        result = []
        for row in rows:
            nodes = [part_node(instance, k, part.name(token)) for token in row[1:-1]]
            nodes = [node for node in nodes if node is not None]
            if nodes:
                result.append(nodes + [row[-1]])
        return result

    def part_res(instance, k, rows):
        result = []
        for row in rows:
            nodes = [part_node(instance, k, part.name(token)) for token in row[1:3]]
            result.append(nodes + row[3:])
        return result

    joined_count = 0
    for net in top.nets:
        name, cap, conn, caps, res = net
        new_conn = []
        reached = []
        for fields in conn:
            if fields[0] == "*I":
                owner, pin = split_node(top.name(fields[1]))
                if owner in instances:
                    reached.append((owner, pin))
                    continue
            new_conn.append(top_conn(fields))
        new_caps = [[top_node(top.name(token)) for token in row[1:-1]] + [row[-1]] for row in caps]
        new_res = [[top_node(top.name(token)) for token in row[1:3]] + row[3:] for row in res]
        for owner, pin in reached:
            k = instances.index(owner)
            inner = port_nets.get(pin)
            if inner is None:
                # a port with no wire inside the partition: the top's wire
                # ends at the junction node
                unwired.append(f"{owner}/{pin}")
                continue
            cap += inner[1]
            new_conn += [part_conn(owner, k, fields) for fields in inner[2] if fields[0] != "*P"]
            new_caps += part_caps(owner, k, inner[3])
            new_res += part_res(owner, k, inner[4])
        if reached:
            joined_count += 1
        write_net(name, cap, new_conn, new_caps, new_res)

    for k, instance in enumerate(instances):
        for net in part.nets:
            name, cap, conn, caps, res = net
            port = port_of_net.get(name)
            if port is not None:
                if (instance, port) not in joined:
                    unjoined.append(f"{instance}/{port}")
                continue
            write_net(f"{instance}/{name}", cap,
                      [part_conn(instance, k, fields) for fields in conn if fields[0] != "*P"],
                      part_caps(instance, k, caps), part_res(instance, k, res))
    out.close()
    print(f"flat_spef: {len(top.nets)} top nets, {joined_count} joined with partition port nets; "
          f"{len(part.nets)} partition nets in {len(instances)} copies; "
          f"{len(unjoined)} partition port nets on no top net, not written; "
          f"{len(unwired)} partition pins on top nets with no port net inside")
    for name in unwired[:20]:
        print(f"flat_spef: partition pin with no port net inside: {name}")
    for name in unjoined[:20]:
        print(f"flat_spef: port net on no top net: {name}")


if __name__ == "__main__":
    main()
