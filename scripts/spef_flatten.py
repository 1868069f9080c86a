#!/usr/bin/env python3
# ============================================================================
# spef_flatten.py
# Joins a top's and its partitions' SPEF into one
# ============================================================================
"""Usage: spef_flatten.py TOP.spef OUT.spef INSTANCE=PARTITION.spef ...

OpenSTA keeps the networks read by 'read_spef -path' apart, so a net that
crosses a partition pin loses the wire on the far side of the pin. Here each
partition net that reaches a port is joined to the top net on that pin, and
every other partition net is renamed under its instance. Names are written
out in full, with no name map.
"""
import re
import sys

UNITS = {"NS": 1e3, "PS": 1.0, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.ports = []
        self.nets = []
        self.design = ""
        self.divider = "/"
        self.delimiter = ":"
        self.cap_scale = 1.0
        self.res_scale = 1.0
        self.read()

    def name(self, token):
        return self.names.get(token, token)

    # Node as (owner, rest): a net's internal node, an instance pin or a port
    def node(self, token):
        head, sep, tail = token.partition(self.delimiter)
        return self.name(head), sep, tail

    def read(self):
        section = None
        net = None
        with open(self.path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*DESIGN":
                    self.design = words[1].strip('"')
                elif key == "*DIVIDER":
                    self.divider = words[1]
                elif key == "*DELIMITER":
                    self.delimiter = words[1]
                elif key == "*C_UNIT":
                    self.cap_scale = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*R_UNIT":
                    self.res_scale = float(words[1]) * UNITS[words[2].upper()]
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif key == "*D_NET":
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = None
                elif section == "*NAME_MAP":
                    self.names[key] = " ".join(words[1:])
                elif section == "*PORTS":
                    self.ports.append((self.name(key), words[1]))
                elif net is not None and section == "*CONN":
                    net["conn"].append(words)
                elif net is not None and section == "*CAP":
                    net["cap"].append(words[1:])
                elif net is not None and section == "*RES":
                    net["res"].append(words[1:])
        if not self.nets:
            sys.exit(f"spef_flatten: no nets in {self.path}")


# Port and pin names compare without their escapes, which the levels write
# differently
def plain(name):
    return name.replace("\\", "")


# Pins and ports on a net's connection list
def own_nodes(net, spef):
    return {spef.node(words[1]) for words in net["conn"]}


# A coupling capacitance is grounded at the node of this net, as OpenSTA
# does when it does not keep coupling
def pick(fields, own, spef, net_name):
    if len(fields) == 2:
        return fields[0]
    for token in fields[:2]:
        node = spef.node(token)
        if node in own or (node[1] and node[0] == net_name):
            return token
    return fields[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    top = Spef(sys.argv[1])
    output = sys.argv[2]
    copies = []
    for argument in sys.argv[3:]:
        instance, _, path = argument.partition("=")
        copies.append((instance, Spef(path)))

    # Flat names use '/' between levels and ':' before a pin; a '/' inside a
    # name is escaped as OpenSTA expects
    def flat(name, spef):
        return name.replace("\\/", "/").replace("/", "\\/").replace(spef.divider, "/") \
            if spef.divider != "/" else name

    nets = {}
    order = []

    def add_net(name):
        if name not in nets:
            nets[name] = {"conn": [], "cap": [], "res": [], "count": 0}
            order.append(name)
        return nets[name]

    def fresh(net_name):
        net = nets[net_name]
        net["count"] += 1
        return f"{net_name}:{900000 + net['count']}"

    # Top nets, with each partition pin kept as a junction node
    junctions = {}
    copy_names = {instance for instance, _ in copies}
    for net in top.nets:
        name = flat(net["name"], top)
        target = add_net(name)
        rename = {}
        for words in net["conn"]:
            owner, sep, rest = top.node(words[1])
            if words[0] == "*I" and owner in copy_names:
                junction = fresh(name)
                rename[words[1]] = junction
                junctions[(owner, plain(rest))] = (name, junction)
            elif words[0] == "*I":
                target["conn"].append(f"*I {flat(owner, top)}:{rest} {' '.join(words[2:])}")
            else:
                target["conn"].append(f"*P {flat(owner, top)} {' '.join(words[2:])}")

        def top_node(token):
            if token in rename:
                return rename[token]
            owner, sep, rest = top.node(token)
            return f"{flat(owner, top)}{':' if sep else ''}{rest}"

        own = own_nodes(net, top)
        for fields in net["cap"]:
            value = float(fields[-1]) * top.cap_scale
            target["cap"].append((top_node(pick(fields, own, top, net["name"])), value))
        for fields in net["res"]:
            target["res"].append((top_node(fields[0]), top_node(fields[1]), float(fields[2]) * top.res_scale))

    # Partition nets, joined at their ports or renamed under the instance.
    # A pin with no net inside (an unread input) stays a dangling node.
    matched = 0
    for instance, part in copies:
        joined = {}
        for net in part.nets:
            ports = [plain(part.name(words[1])) for words in net["conn"] if words[0] == "*P"]
            for port in ports:
                if (instance, port) not in junctions:
                    continue
                if net["name"] in joined:
                    sys.exit(f"spef_flatten: {instance} net {net['name']} reaches two ports")
                joined[net["name"]] = junctions[(instance, port)]
                matched += 1

        for net in part.nets:
            local = net["name"]
            ports = {}
            if local in joined:
                name, _ = joined[local]
                for words in net["conn"]:
                    if words[0] == "*P":
                        port = plain(part.name(words[1]))
                        if (instance, port) in junctions:
                            ports[port] = junctions[(instance, port)][1]
            else:
                name = f"{instance}/{flat(local, part)}"
            target = add_net(name)
            internal = {}

            def part_node(token):
                owner, sep, rest = part.node(token)
                if not sep:
                    if plain(owner) in ports:
                        return ports[plain(owner)]
                    return f"{instance}/{flat(owner, part)}"
                if owner == local and name != f"{instance}/{flat(local, part)}":
                    if token not in internal:
                        internal[token] = fresh(name)
                    return internal[token]
                return f"{instance}/{flat(owner, part)}:{rest}"

            for words in net["conn"]:
                if words[0] == "*I":
                    owner, sep, rest = part.node(words[1])
                    target["conn"].append(f"*I {instance}/{flat(owner, part)}:{rest} {' '.join(words[2:])}")
            own = own_nodes(net, part)
            for fields in net["cap"]:
                value = float(fields[-1]) * part.cap_scale
                target["cap"].append((part_node(pick(fields, own, part, local)), value))
            for fields in net["res"]:
                target["res"].append((part_node(fields[0]), part_node(fields[1]),
                                      float(fields[2]) * part.res_scale))

    with open(output, "w") as spef:
        spef.write('*SPEF "IEEE 1481-1998"\n')
        spef.write(f'*DESIGN "{top.design}"\n')
        spef.write('*DATE "0"\n*VENDOR "Estampie-EVF"\n*PROGRAM "spef_flatten.py"\n*VERSION "1"\n')
        spef.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        spef.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        spef.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n")
        for port, direction in top.ports:
            spef.write(f"{flat(port, top)} {direction}\n")
        for name in order:
            net = nets[name]
            total = sum(value for _, value in net["cap"])
            spef.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            spef.writelines(line + "\n" for line in net["conn"])
            spef.write("*CAP\n")
            for index, (node, value) in enumerate(net["cap"], 1):
                spef.write(f"{index} {node} {value:.6g}\n")
            spef.write("*RES\n")
            for index, (first, second, value) in enumerate(net["res"], 1):
                spef.write(f"{index} {first} {second} {value:.6g}\n")
            spef.write("*END\n")
    print(f"spef_flatten: {len(order)} nets, {matched} of {len(junctions)} partition pins joined "
          f"to a partition net, {output}")


if __name__ == "__main__":
    main()
