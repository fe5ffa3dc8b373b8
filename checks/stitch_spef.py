#!/usr/bin/env python3
"""Join the partitions' SPEF nets to the top's at the partition pins, for flat timing."""

import argparse
import os
import sys

# Header fields that must agree, so that names and values mean the same in every file
SHARED_HEADER = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
OTHER_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW")


class StitchError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = set()
        self.nets = []
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        if self.lines[-1] == "":
            self.lines.pop()
        self.parse()

    def fail(self, number, message):
        raise StitchError(f"{self.path} line {number + 1}: {message}")

    def parse(self):
        section = "header"
        net = None
        for number, line in enumerate(self.lines):
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            keyword = tokens[0]
            if keyword == "*D_NET":
                if net is not None or len(tokens) != 3:
                    self.fail(number, f"unexpected {line!r}")
                net = {"name": tokens[1], "total": self.number(number, tokens[2]),
                       "start": number, "conn": [], "cap": [], "res": []}
                section = None
            elif net is not None:
                if keyword == "*END":
                    net["end"] = number
                    self.nets.append(net)
                    net = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword[1:].lower()
                elif section == "conn" and keyword in ("*P", "*I") and len(tokens) >= 3:
                    net["conn"].append(tokens)
                elif section == "cap" and len(tokens) in (3, 4):
                    self.number(number, tokens[-1])
                    net["cap"].append(tokens)
                elif section == "res" and len(tokens) == 4:
                    self.number(number, tokens[-1])
                    net["res"].append(tokens)
                else:
                    self.fail(number, f"not understood in net {net['name']}: {line!r}")
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif section == "*NAME_MAP" and keyword[1:].isdigit() and len(tokens) == 2:
                self.names[keyword] = tokens[1]
            elif section == "*PORTS" and not keyword.startswith("*") and len(tokens) >= 2:
                self.ports.add(plain(keyword))
            elif section == "header" and keyword in SHARED_HEADER + OTHER_HEADER:
                self.header[keyword] = " ".join(tokens[1:])
            else:
                self.fail(number, f"not understood: {line!r}")
        if net is not None:
            self.fail(len(self.lines) - 1, f"net {net['name']} has no *END")
        for keyword in SHARED_HEADER + ("*DESIGN",):
            if keyword not in self.header:
                raise StitchError(f"{self.path}: no {keyword} in the header")
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        self.design = self.header["*DESIGN"].strip('"')

    def number(self, line_number, text):
        try:
            return float(text)
        except ValueError:
            self.fail(line_number, f"{text!r} is not a number")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise StitchError(f"{self.path}: no name map entry for {token}")
            return self.names[token]
        return token

    def split_node(self, token):
        head, delimiter, tail = token.rpartition(self.delimiter)
        if not delimiter:
            return None, self.name(token)
        return self.name(head), tail


def plain(name):
    return name.replace("\\", "")


def port_nets(spef):
    nets = {}
    for net in spef.nets:
        ports = [plain(spef.name(tokens[1])) for tokens in net["conn"] if tokens[0] == "*P"]
        if len(ports) > 1:
            raise StitchError(f"{spef.path}: net {spef.name(net['name'])} joins ports {', '.join(ports)}")
        if ports:
            if ports[0] not in spef.ports:
                raise StitchError(f"{spef.path}: *P {ports[0]} is not in *PORTS")
            nets[ports[0]] = net
    return nets


# Partition net renamed into the top's net
# Its own subnodes are given new ids on the top's net, because OpenSTA only
# grounds a coupling capacitor on a node of the net being read. Every other
# name goes under the instance path, and the port node becomes the top's pin
# node.
def merge(top, top_net, pin_token, instance, partition, net, next_id):
    own_name = partition.name(net["name"])
    port = [tokens[1] for tokens in net["conn"] if tokens[0] == "*P"][0]
    ids = {}

    def rename(token):
        head, tail = partition.split_node(token)
        if head is None:
            if plain(tail) == plain(partition.name(port)):
                return pin_token
            return instance + top.delimiter + tail
        if tail.isdigit() and head == own_name:
            if tail not in ids:
                ids[tail] = next_id + len(ids)
            return f"{top_net['name']}{top.delimiter}{ids[tail]}"
        return instance + top.divider + head + top.delimiter + tail

    conn = [["*I", rename(tokens[1])] + tokens[2:] for tokens in net["conn"] if tokens[0] == "*I"]
    caps = [[rename(node) for node in tokens[1:-1]] + [tokens[-1]] for tokens in net["cap"]]
    res = [[rename(tokens[1]), rename(tokens[2]), tokens[3]] for tokens in net["res"]]
    return conn, caps, res, next_id + len(ids)


def stitch(top, instances, partitions):
    by_level = {}
    for instance, level in instances.items():
        by_level.setdefault(level, []).append(instance)
    instance_of = {}
    for token, name in top.names.items():
        if name in instances:
            instance_of[token] = name
    for name in instances:
        instance_of[name] = name
    missing = set(instances) - set(instance_of.values())
    if missing:
        raise StitchError(f"{top.path}: no instance {', '.join(sorted(missing))}")

    blocks = {}
    used = {instance: set() for instance in instances}
    unwired = []
    count = 0
    for top_net in top.nets:
        pins = []
        for tokens in top_net["conn"]:
            if tokens[0] != "*I":
                continue
            head, delimiter, port = tokens[1].rpartition(top.delimiter)
            master = tokens[tokens.index("*D") + 1] if "*D" in tokens[:-1] else None
            instance = instance_of.get(head)
            if instance is None:
                if master in by_level:
                    raise StitchError(f"{top.path}: {top.name(head)} is a {master} but not a partition")
                continue
            if master not in (None, instances[instance]):
                raise StitchError(f"{top.path}: {instance} is a {master}, not a {instances[instance]}")
            pins.append((tokens[1], instance, plain(port)))
        if not pins:
            continue

        top_name = top.name(top_net["name"])
        next_id = 1
        for tokens in top_net["cap"] + top_net["res"]:
            for node in tokens[1:-1]:
                head, tail = top.split_node(node)
                if head == top_name and tail.isdigit():
                    next_id = max(next_id, int(tail) + 1)
        conn = [list(tokens) for tokens in top_net["conn"]]
        caps = [tokens[1:] for tokens in top_net["cap"]]
        res = [tokens[1:] for tokens in top_net["res"]]
        total = top_net["total"]
        for pin_token, instance, port in pins:
            partition = partitions[instances[instance]]
            if port not in partition.ports:
                raise StitchError(f"{top.path}: {instance} has no port {port} in {partition.path}")
            if port in used[instance]:
                raise StitchError(f"{top.path}: {instance}{top.delimiter}{port} is on two nets")
            used[instance].add(port)
            net = partition.port_nets.get(port)
            if net is None:
                unwired.append(f"{instance}{top.delimiter}{port}")
                continue
            more_conn, more_caps, more_res, next_id = merge(
                top, top_net, pin_token, instance, partition, net, next_id)
            conn += more_conn
            caps += more_caps
            res += more_res
            total += net["total"]

        text = [f"*D_NET {top_net['name']} {total:.6g}", "*CONN"]
        text += [" ".join(tokens) for tokens in conn]
        text.append("*CAP")
        text += [f"{index} {' '.join(tokens)}" for index, tokens in enumerate(caps, 1)]
        text.append("*RES")
        text += [f"{index} {' '.join(tokens)}" for index, tokens in enumerate(res, 1)]
        text.append("*END")
        blocks[top_net["start"]] = (top_net["end"], text)
        count += 1
    return blocks, used, unwired, count


def write(path, lines, blocks):
    with open(path, "w") as handle:
        number = 0
        while number < len(lines):
            if number in blocks:
                end, text = blocks[number]
                handle.write("\n".join(text) + "\n")
                number = end + 1
            else:
                handle.write(lines[number] + "\n")
                number += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, metavar="SPEF")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=SPEF")
    parser.add_argument("--instance", action="append", default=[], metavar="INSTANCE=LEVEL")
    parser.add_argument("--out", required=True, metavar="DIR")
    args = parser.parse_args()

    top = Spef(args.top)
    partitions = {}
    for item in args.level:
        level, _, path = item.partition("=")
        partitions[level] = Spef(path)
        if partitions[level].design != level:
            raise StitchError(f"{path} is the SPEF of {partitions[level].design}, not {level}")
        partitions[level].port_nets = port_nets(partitions[level])
    instances = dict(item.split("=", 1) for item in args.instance)
    for level in set(instances.values()) - set(partitions):
        raise StitchError(f"no SPEF given for {level}")

    for spef in partitions.values():
        for keyword in SHARED_HEADER:
            if spef.header[keyword] != top.header[keyword]:
                raise StitchError(f"{spef.path}: {keyword} {spef.header[keyword]} differs from "
                                  f"{top.header[keyword]} in {top.path}")

    blocks, used, unwired, count = stitch(top, instances, partitions)

    # Port nets that no top net reaches stay in the partition's file
    kept = []
    for instance, level in instances.items():
        for port in sorted(set(partitions[level].port_nets) - used[instance]):
            kept.append(f"{instance}{top.delimiter}{port}")

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, top.design + ".spef"), top.lines, blocks)

    # Pins without a port net are checked against the netlist by the timing session
    unwired.sort()
    with open(os.path.join(args.out, "unwired.txt"), "w") as handle:
        for pin in unwired:
            handle.write(pin.replace(top.delimiter, " ", 1) + "\n")

    # Identical copies share one file
    written = {}
    for instance, level in instances.items():
        partition = partitions[level]
        dropped = {partition.port_nets[port]["start"]: (partition.port_nets[port]["end"], [])
                   for port in used[instance] if port in partition.port_nets}
        path = os.path.join(args.out, instance + ".spef")
        if os.path.lexists(path):
            os.remove(path)
        key = (level, frozenset(dropped))
        if key in written:
            os.link(written[key], path)
        else:
            write(path, partition.lines, dropped)
            written[key] = path

    pins = sum(len(ports) for ports in used.values())
    print(f"stitched {count} boundary nets at {pins - len(unwired)} of {pins} partition pins")
    if unwired:
        print(f"{len(unwired)} partition pins have no port net, listed in unwired.txt")
    if kept:
        print(f"{len(kept)} partition port nets reach no top net: {' '.join(kept)}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, StitchError) as error:
        sys.exit(f"stitch_spef: {error}")
