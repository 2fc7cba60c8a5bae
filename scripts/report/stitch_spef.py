import argparse
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SCALES = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
# OpenSTA keeps a backslash only before the divider and the brackets, so the slash in a flat name of a kept hierarchy
# (u_formatter/hold4081) is read as a level of hierarchy under any other divider. The joined SPEF is written with
# the slash as its divider and such slashes escaped. A block's SPEF written with the slash as divider leaves them
# bare, so every slash of the block, which is flat, is taken as part of a name.
DIVIDER = "/"


class Spef:
    def __init__(self, path, flat=False):
        self.path = path
        self.flat = flat
        self.header = []
        self.names = {}
        self.nets = []
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        section = "header"
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": fields[1], "cap": float(fields[2]), "conn": [], "cap_lines": [], "res_lines": []}
                part = None
                while index < len(lines):
                    line = lines[index].strip()
                    index += 1
                    if line == "*END":
                        break
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = {"*CONN": "conn", "*CAP": "cap_lines", "*RES": "res_lines"}[line]
                    elif line.startswith("*INDUC"):
                        raise ValueError(f"{path}: inductance in net {net['name']} is not read")
                    elif line:
                        if part is None:
                            raise ValueError(f"{path}: unread line in net {net['name']}: {line}")
                        net[part].append(line.split())
                else:
                    raise ValueError(f"{path}: net {net['name']} has no *END")
                self.nets.append(net)
                section = "nets"
            elif section == "header":
                self.header.append(line)
            elif section == "names" and line:
                key, name = line.split(None, 1)
                self.names[key] = name
            elif section == "nets" and line:
                raise ValueError(f"{path}: unread line between nets: {line}")
        if not self.nets:
            raise ValueError(f"{path}: no nets")
        self.units = {line.split()[0]: line for line in self.header if line.split() and line.split()[0] in UNITS}
        self.divider = self.units["*DIVIDER"].split()[1]
        self.names = {key: self.translate(name) for key, name in self.names.items()}
        for net in self.nets:
            net["name"] = self.expand(net["name"])

    def unit(self, key):
        fields = self.units.get(key, "").split()
        if len(fields) != 3 or fields[2].upper() not in SCALES:
            raise ValueError(f"{self.path}: unread {key}: {self.units.get(key)}")
        return float(fields[1]) * SCALES[fields[2].upper()]

    def scale(self, cap_factor, res_factor):
        for net in self.nets:
            if any(field in ("*L", "*S") for fields in net["conn"] for field in fields):
                raise ValueError(f"{self.path}: pin load or slew in net {net['name']} is not scaled")
            net["cap"] *= cap_factor
            for fields in net["cap_lines"]:
                fields[-1] = f"{float(fields[-1]) * cap_factor:.6g}"
            for fields in net["res_lines"]:
                fields[-1] = f"{float(fields[-1]) * res_factor:.6g}"

    def expand(self, token):
        if not token.startswith("*") or not self.names:
            return self.translate(token)
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail

    def translate(self, name):
        """A name under the joined SPEF's divider."""
        if DIVIDER not in name and self.divider not in name:
            return name
        if self.divider == DIVIDER and not self.flat:
            return name
        characters = []
        escaped = False
        for character in name:
            if escaped:
                characters.append(character)
                escaped = False
            elif character == "\\":
                characters.append(character)
                escaped = True
            elif character == DIVIDER:
                characters.append("\\" + DIVIDER)
            elif character == self.divider:
                if self.flat:
                    raise ValueError(f"{self.path}: the block is hierarchical: {name}")
                characters.append(DIVIDER)
            else:
                characters.append(character)
        return "".join(characters)


def conn_fields(spef, fields):
    """A *CONN line's kind, name and the rest, with its name expanded."""
    return fields[0], spef.expand(fields[1]), fields[2:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("output")
    parser.add_argument("instances", nargs="+")
    arguments = parser.parse_args()

    # the top's SPEF and the block's, once under each instance, joined into one flat SPEF
    top = Spef(arguments.top)
    block = Spef(arguments.block, flat=True)
    for key in ("*DELIMITER", "*BUS_DELIMITER"):
        if top.units.get(key) != block.units.get(key):
            raise ValueError(f"{key} differs: {top.units.get(key)} against {block.units.get(key)}")

    # Sign-off writes capacitance in pF and resistance in ohms, the flow's estimates in fF and kilohms. The block's
    # values are taken into the top's units; no time or inductance is read.
    cap_factor = block.unit("*C_UNIT") / top.unit("*C_UNIT")
    res_factor = block.unit("*R_UNIT") / top.unit("*R_UNIT")
    if cap_factor != 1 or res_factor != 1:
        block.scale(cap_factor, res_factor)

    delimiter = top.units["*DELIMITER"].split()[1]

    # block nets by their ports; a net on more than one port (tie cells) stays inside the block
    block_nets = {net["name"]: net for net in block.nets}
    net_ports = {}
    for net in block.nets:
        ports = [conn_fields(block, fields)[1] for fields in net["conn"] if fields[0] == "*P"]
        if ports:
            net_ports[net["name"]] = ports
    single_port = {ports[0]: name for name, ports in net_ports.items() if len(ports) == 1}

    # top nets that reach an instance's port
    joins = {}
    for net in top.nets:
        for fields in net["conn"]:
            kind, name, _ = conn_fields(top, fields)
            instance, colon, port = name.rpartition(delimiter)
            if kind == "*I" and instance in arguments.instances and port in single_port:
                joins[(instance, port)] = net["name"]

    # Every block node is renamed under its instance. The nodes of a joined net become numbered nodes of the top
    # net, above a base of its own for each instance, and the port node becomes the junction, one below the base.
    base = {instance: 1000000 * (index + 1) for index, instance in enumerate(arguments.instances)}
    target = {}
    node_of_port = {}
    junction = {}
    for instance in arguments.instances:
        for name, ports in net_ports.items():
            for offset, port in enumerate(ports, 1):
                top_net = joins.get((instance, port))
                if top_net:
                    target[(instance, name)] = top_net
                    node_of_port[(instance, port)] = f"{top_net}{delimiter}{base[instance] - offset}"
                    junction[f"{instance}{delimiter}{port}"] = node_of_port[(instance, port)]
                else:
                    node_of_port[(instance, port)] = f"{instance}{DIVIDER}{name}{delimiter}{base[instance] - offset}"

    def block_node(instance, token):
        token = block.expand(token)
        if (instance, token) in node_of_port:
            return node_of_port[(instance, token)]
        head, colon, tail = token.rpartition(delimiter)
        if colon and tail.isdigit() and (instance, head) in target:
            return f"{target[(instance, head)]}{delimiter}{base[instance] + int(tail)}"
        return instance + DIVIDER + token

    def top_node(token):
        token = top.expand(token)
        return junction.get(token, token)

    def rewrite(net, rename, keep):
        conn = [[fields[0], rename(fields[1])] + fields[2:] for fields in net["conn"] if keep(fields)]
        caps = [[rename(token) for token in fields[1:-1]] + [fields[-1]] for fields in net["cap_lines"]]
        resistors = [[rename(fields[1]), rename(fields[2]), fields[3]] for fields in net["res_lines"]]
        return conn, caps, resistors

    output = open(arguments.output, "w")
    for line in top.header:
        output.write((f"*DIVIDER {DIVIDER}" if line.split()[:1] == ["*DIVIDER"] else line) + "\n")

    def write_net(name, cap, conn, caps, resistors):
        output.write(f"\n*D_NET {name} {cap:.6g}\n*CONN\n")
        for fields in conn:
            output.write(" ".join(fields) + "\n")
        output.write("*CAP\n")
        for number, fields in enumerate(caps, 1):
            output.write(f"{number} {' '.join(fields)}\n")
        output.write("*RES\n")
        for number, fields in enumerate(resistors, 1):
            output.write(f"{number} {' '.join(fields)}\n")
        output.write("*END\n")

    # top nets, each with the block's part of the port nets that it reaches
    parts = {}
    for (instance, name), top_net in target.items():
        parts.setdefault(top_net, []).append((instance, block_nets[name]))
    for net in top.nets:
        conn, caps, resistors = rewrite(net, top_node, lambda fields: top.expand(fields[1]) not in junction)
        cap = net["cap"]
        for instance, inner in parts.get(net["name"], []):
            more = rewrite(inner, lambda token: block_node(instance, token), lambda fields: fields[0] != "*P")
            conn += more[0]
            caps += more[1]
            resistors += more[2]
            cap += inner["cap"]
        write_net(net["name"], cap, conn, caps, resistors)

    # nets that stay inside each instance
    for instance in arguments.instances:
        for net in block.nets:
            if (instance, net["name"]) in target:
                continue
            conn, caps, resistors = rewrite(net, lambda token: block_node(instance, token),
                                            lambda fields: fields[0] != "*P")
            write_net(instance + DIVIDER + net["name"], net["cap"], conn, caps, resistors)
    output.close()
    print(f"stitch_spef: {len(top.nets)} top nets, {len(target)} block port nets joined to them, "
          f"{len(block.nets)} block nets in each of {len(arguments.instances)} instances")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(1)
