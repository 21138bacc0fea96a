#!/usr/bin/env python3
import argparse
import os
import sys

SAME_SETTINGS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []


class Spef:
    """Header, name map, ports and nets of a SPEF file written by OpenROAD. Element
    lines are kept as text and split where they are used."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        section, net = "header", None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                keyword = line.split(None, 1)[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    words = line.split()
                    if len(words) != 3 or not words[1][1:].isdigit():
                        raise SpefError(f"{path}:{number}: net not given by its name-map number: {line}")
                    net = Net(words[1], float(words[2]))
                    if net.name in self.nets:
                        raise SpefError(f"{path}:{number}: net {net.name} given twice")
                    self.nets[net.name] = net
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = keyword[1:].lower()
                elif keyword == "*END" and net is not None:
                    section, net = "between", None
                elif section == "header":
                    self.header.append(line)
                elif section == "names" and keyword[1:].isdigit() and len(line.split()) == 2:
                    self.names[int(keyword[1:])] = line.split()[1]
                elif section == "ports" and len(line.split()) == 2:
                    self.ports.append(line)
                elif section in ("conn", "cap", "res"):
                    getattr(net, section).append(line)
                else:
                    raise SpefError(f"{path}:{number}: line not understood: {line}")
        if net is not None:
            raise SpefError(f"{path}: net {net.name} has no *END")
        if not self.nets:
            raise SpefError(f"{path}: no nets")

    def setting(self, keyword):
        for line in self.header:
            if line.split()[0] == keyword:
                return line.split(None, 1)[1]
        return None

    def design(self):
        return self.setting("*DESIGN").strip('"')


def split_node(node):
    """(number, suffix) of a name-mapped node such as *12:Y or *12:7, else (None, node)."""
    if node.startswith("*") and ":" in node:
        number, suffix = node[1:].split(":", 1)
        return int(number), suffix
    return None, node


def last_node(net):
    """The highest internal node number of a net."""
    highest = 0
    prefix = net.name + ":"
    for line in net.cap + net.res:
        for node in line.split()[1:-1]:
            if node.startswith(prefix) and node[len(prefix):].isdigit():
                highest = max(highest, int(node[len(prefix):]))
    return highest


class Join:
    """Where the top's nets meet the partition's ports, and the new name of every
    node that moves. A top net at a partition pin takes in the partition net behind
    that pin, and the two networks meet at a new internal node in place of the pin
    (INSTANCE:PIN in the top's file, the port PIN in the partition's). The partition's
    other nets are copied under each instance's path."""

    def __init__(self, top, partition):
        for keyword in SAME_SETTINGS:
            if top.setting(keyword) != partition.setting(keyword):
                raise SpefError(f"{keyword} is {top.setting(keyword)} in {top.path} "
                                f"and {partition.setting(keyword)} in {partition.path}")
        self.design = partition.design()

        # partition ports and their nets
        ports = {line.split()[0] for line in partition.ports}
        self.port_net = {}
        for net in partition.nets.values():
            reached = [line.split()[1] for line in net.conn if line.startswith("*P ")]
            if len(reached) > 1:
                raise SpefError(f"{partition.path}: net {net.name} reaches the ports {' '.join(reached)}")
            if reached:
                self.port_net[reached[0]] = net

        # instances of the partition in the top, and the top nets at their pins
        self.instances = {}
        self.meets = {}
        for net in top.nets.values():
            for line in net.conn:
                words = line.split()
                if words[0] != "*I" or words[-2:] != ["*D", self.design]:
                    continue
                number, pin = split_node(words[1])
                if number not in top.names or pin not in ports:
                    raise SpefError(f"{top.path}: {words[1]} on net {net.name} is no pin of {self.design}")
                self.instances[number] = top.names[number]
                self.meets.setdefault(net.name, []).append((number, pin))
        if not self.instances:
            raise SpefError(f"{top.path}: no instance of {self.design}")
        self.order = sorted(self.instances, key=lambda number: self.instances[number])

        # each instance's copy of the name map comes after the top's and the copies before
        top_last, partition_last = max(top.names), max(partition.names)
        self.offset = {number: top_last + place * partition_last for place, number in enumerate(self.order)}

        # New nodes of a joined net follow the top's own: one at each partition pin,
        # then the nodes of the partition net behind it.
        self.junction = {}
        self.moved = {}
        for name, pins in self.meets.items():
            node = last_node(top.nets[name]) + 1
            for instance, pin in pins:
                self.junction[instance, pin] = f"{name}:{node}"
                node += 1
                inside = self.port_net.get(pin)
                if inside is not None:
                    self.moved[instance, inside.name] = (name, node)
                    node += last_node(inside) + 1

        # a port net that meets no top net keeps a node of its own at the port
        for instance in self.order:
            for pin, inside in self.port_net.items():
                if (instance, pin) not in self.junction:
                    self.junction[instance, pin] = f"{self.renumber(instance, inside.name)}:{last_node(inside) + 1}"

    def renumber(self, instance, name):
        return f"*{int(name[1:]) + self.offset[instance]}"

    def top_node(self, node):
        number, suffix = split_node(node)
        if number in self.instances:
            return self.junction[number, suffix]
        return node

    def partition_node(self, instance, node):
        number, suffix = split_node(node)
        if number is None:
            return self.junction[instance, node]
        moved = self.moved.get((instance, f"*{number}"))
        if moved and suffix.isdigit():
            return f"{moved[0]}:{moved[1] + int(suffix)}"
        return f"*{number + self.offset[instance]}:{suffix}"


def renamed(lines, rename):
    """Element lines with their nodes renamed, numbered afresh by the caller."""
    result = []
    for line in lines:
        words = line.split()
        result.append(" ".join([rename(node) for node in words[1:-1]] + [words[-1]]))
    return result


def grounded(line, pins):
    """A coupling capacitance at one of the pins, written as a grounded one on that pin.
    The timer keeps a coupling capacitance only where the pin's own net is the net
    being read, and the own net of a pin inside the partition is the partition's net,
    not the top net that now holds it. Grounded, it counts as the timer counts every
    coupling capacitance unless read_spef is told to keep them."""
    words = line.split()
    if len(words) == 4 and (words[1] in pins) != (words[2] in pins):
        pin = words[1] if words[1] in pins else words[2]
        return f"{words[0]} {pin} {words[3]}"
    return line


def internal(partition_net, joined):
    """The coupling lines of a partition net to another partition net of the same
    instance that the join puts on the same top net. Both ends then lie on one net,
    so the capacitance loads neither and is left out."""
    found = []
    for line in partition_net.cap:
        words = line.split()
        if len(words) != 4:
            continue
        for node in words[1:3]:
            number, suffix = split_node(node)
            if number is not None and f"*{number}" != partition_net.name and f"*{number}" in joined:
                found.append(line)
                break
    return found


def joined_nets(join, top_name):
    """For each instance, the names of the partition nets behind the pins that one top
    net meets."""
    nets = {}
    for instance, pin in join.meets.get(top_name, []):
        partition_net = join.port_net.get(pin)
        if partition_net is not None:
            nets.setdefault(instance, set()).add(partition_net.name)
    return nets


def write(top, partition, join, out):
    def net(name, total, conn, caps, resistors):
        out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
        out.writelines(line + "\n" for line in conn)
        out.write("*CAP\n")
        out.writelines(f"{number} {line}\n" for number, line in enumerate(caps, 1))
        if resistors:
            out.write("*RES\n")
            out.writelines(f"{number} {line}\n" for number, line in enumerate(resistors, 1))
        out.write("*END\n")

    def inside(instance, partition_net, skipped=()):
        rename = lambda node: join.partition_node(instance, node)
        conn, pins = [], set()
        for line in partition_net.conn:
            words = line.split()
            if words[0] == "*I":
                conn.append(" ".join([words[0], rename(words[1])] + words[2:]))
                pins.add(words[1])
        caps = [line for line in partition_net.cap if line not in skipped]
        if (instance, partition_net.name) in join.moved:
            caps = [grounded(line, pins) for line in caps]
        return conn, renamed(caps, rename), renamed(partition_net.res, rename)

    # name map: the top's, then each instance's copy
    out.write("\n*NAME_MAP\n")
    out.writelines(f"*{number} {name}\n" for number, name in top.names.items())
    for instance in join.order:
        path = join.instances[instance]
        out.writelines(f"*{number + join.offset[instance]} {path}/{name}\n" for number, name in partition.names.items())
    out.write("\n*PORTS\n")
    out.writelines(line + "\n" for line in top.ports)

    # top nets, each with the partition nets behind its partition pins
    for top_net in top.nets.values():
        conn = [line for line in top_net.conn if not line.endswith(f" *D {join.design}")]
        caps = renamed(top_net.cap, join.top_node)
        resistors = renamed(top_net.res, join.top_node)
        total = top_net.total
        joined = joined_nets(join, top_net.name)
        for instance, pin in join.meets.get(top_net.name, []):
            partition_net = join.port_net.get(pin)
            if partition_net is not None:
                skipped = internal(partition_net, joined[instance])
                more = inside(instance, partition_net, skipped)
                conn += more[0]
                caps += more[1]
                resistors += more[2]
                total += partition_net.total - sum(float(line.split()[3]) for line in skipped)
        net(top_net.name, total, conn, caps, resistors)

    # the partition's other nets in every instance
    for instance in join.order:
        for partition_net in partition.nets.values():
            if (instance, partition_net.name) not in join.moved:
                net(join.renumber(instance, partition_net.name), partition_net.total, *inside(instance, partition_net))


def boundary(top, join, out):
    """One line for each top net at a partition pin: its name, the top's total and
    the partition nets' total in fF as each level's own file gives them, less the
    couplings between partition nets that the join puts on one top net, the number
    of its partition pins without a partition net, and those pins."""
    unit = {"1 PF": 1e3, "1 FF": 1.0}[top.setting("*C_UNIT")]
    for name, pins in join.meets.items():
        inside = [join.port_net.get(pin) for instance, pin in pins]
        joined = joined_nets(join, name)
        partition_total = 0.0
        for (instance, pin), net in zip(pins, inside):
            if net is not None:
                skipped = internal(net, joined[instance])
                partition_total += net.total - sum(float(line.split()[3]) for line in skipped)
        paths = [f"{join.instances[instance]}/{pin}" for instance, pin in pins]
        out.write(f"{top.names[int(name[1:])]}\t{top.nets[name].total * unit:.9g}\t{partition_total * unit:.9g}\t"
                  f"{inside.count(None)}\t{' '.join(paths)}\n")


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and a partition's SPEF into one SPEF of the whole design.")
    parser.add_argument("--top", required=True, help="the top's SPEF, where each partition is a cell")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--out", help="the joined SPEF")
    parser.add_argument("--boundary", help="the table of top nets at partition pins, with both levels' totals")
    args = parser.parse_args()
    if not (args.out or args.boundary):
        parser.error("give --out, --boundary or both")
    try:
        top = Spef(args.top)
        partition = Spef(args.partition)
        join = Join(top, partition)
        if args.boundary:
            with open(args.boundary + ".part", "w") as out:
                boundary(top, join, out)
            os.replace(args.boundary + ".part", args.boundary)
        if args.out:
            with open(args.out + ".part", "w") as out:
                out.writelines(line + "\n" for line in top.header)
                out.write(f"// nets across the edges of {join.design} joined by scripts/flat_spef.py from\n"
                          f"// {os.path.abspath(args.top)}\n// {os.path.abspath(args.partition)}\n")
                write(top, partition, join, out)
            os.replace(args.out + ".part", args.out)
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"Error: {type(error).__name__} {error}")
        return 1

    pins = [(instance, pin) for pins in join.meets.values() for instance, pin in pins]
    joined = sum(1 for instance, pin in pins if pin in join.port_net)
    alone = len(join.order) * len(join.port_net) - joined
    print(f"{len(join.order)} instances of {join.design}: {' '.join(join.instances[number] for number in join.order)}")
    print(f"{len(join.meets)} top nets at {len(pins)} partition pins, {joined} of them joined to a partition net")
    print(f"{len(pins) - joined} partition pins without a partition net, {alone} partition port nets without a top net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
