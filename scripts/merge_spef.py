#!/usr/bin/env python3
"""One flat SPEF of the top and its partition instances, with each net that crosses a partition edge joined."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="SPEF of the top, partitions as macros")
parser.add_argument("--partition", required=True, help="SPEF of the partition")
parser.add_argument("--instances", nargs="+", required=True, help="partition instances of the top")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT")
MAPPED = re.compile(r"\*\d+")


class Net:
    def __init__(self, name, level):
        self.name = name
        self.level = level
        self.conn = []
        self.caps = []
        self.resistors = []


def read_spef(path):
    header = {}
    names = {}
    ports = []
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in UNITS or keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                header[keyword] = " ".join(words[1:])
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = Net(words[1], None)
                nets.append(net)
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "names" and MAPPED.fullmatch(keyword):
                names[keyword] = words[1]
            elif section == "ports" and not keyword.startswith("*"):
                ports.append(words)
            elif section == "*CONN" and keyword in ("*I", "*P"):
                net.conn.append(words)
            elif section == "*CAP":
                net.caps.append(words[1:])
            elif section == "*RES":
                net.resistors.append(words[1:])
            elif keyword.startswith("*") and keyword not in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM",
                                                             "*VERSION", "*DESIGN_FLOW", "*L_UNIT", "*C", "*L", "*D",
                                                             "*S"):
                sys.exit(f"merge_spef: {path}: {keyword} is not read")
    if "*DELIMITER" in header and header["*DELIMITER"] != ":":
        sys.exit(f"merge_spef: {path}: only ':' is read as the pin delimiter")

    def expand(token):
        match = MAPPED.match(token)
        if not match:
            return token
        return names.get(match.group(0), match.group(0)) + token[match.end():]

    ports = [[expand(words[0]), *words[1:]] for words in ports]
    for net in nets:
        net.name = expand(net.name)
        net.conn = [[word if index != 1 else expand(word) for index, word in enumerate(words)] for words in net.conn]
        net.caps = [[expand(word) for word in words[:-1]] + [words[-1]] for words in net.caps]
        net.resistors = [[expand(word) for word in words[:-1]] + [words[-1]] for words in net.resistors]
    return header, ports, nets


top_header, top_ports, top_nets = read_spef(arguments.top)
partition_header, _, partition_nets = read_spef(arguments.partition)
for unit in UNITS:
    if top_header.get(unit) != partition_header.get(unit):
        sys.exit(f"merge_spef: {unit} differs: {top_header.get(unit)} and {partition_header.get(unit)}")

# every net of every level, named from the top
nets = []
for net in top_nets:
    net.level = ""
    nets.append(net)
instances = set(arguments.instances)
for instance in arguments.instances:
    for source in partition_nets:
        net = Net(f"{instance}/{source.name}", instance)
        prefix = instance + "/"
        net.conn = [[words[0], words[1] if words[0] == "*P" else prefix + words[1], *words[2:]] for words in source.conn]
        net.caps = [[word if ":" not in word else prefix + word for word in words[:-1]] + [words[-1]]
                    for words in source.caps]
        net.resistors = [[word if ":" not in word else prefix + word for word in words[:-1]] + [words[-1]]
                         for words in source.resistors]
        nets.append(net)

# Nets meet at a partition pin: the top names it INSTANCE:PORT, the partition PORT. Join them by the pin.
parent = list(range(len(nets)))


def find(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


pins = defaultdict(list)
for index, net in enumerate(nets):
    for words in net.conn:
        if net.level and words[0] == "*P":
            pins[f"{net.level}:{words[1]}"].append(index)
        elif not net.level and words[0] == "*I" and words[1].split(":")[0] in instances:
            pins[words[1]].append(index)
for members in pins.values():
    for index in members[1:]:
        parent[find(index)] = find(members[0])

groups = defaultdict(list)
for index in range(len(nets)):
    groups[find(index)].append(index)

# A joined net takes the name of its top-level part, and its partition pins become inner nodes.
joined = 0
with open(arguments.out, "w") as out:
    out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "pbuf_slice"\n*DATE ""\n*VENDOR ""\n*PROGRAM "merge_spef.py"\n'
              '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
              '*BUS_DELIMITER [ ]\n')
    for unit in UNITS:
        out.write(f"{unit} {top_header[unit]}\n")
    out.write("*L_UNIT 1 HENRY\n\n*PORTS\n")
    for words in top_ports:
        out.write(" ".join(words) + "\n")

    for members in groups.values():
        first = min(members, key=lambda index: (nets[index].level != "", index))
        name = nets[first].name
        inner = {}
        member_names = {nets[index].name for index in members}

        def node(token, net):
            if net.level and ":" not in token:
                token = f"{net.level}:{token}"
            if token in pins or net.level and token.startswith(net.level + ":") \
                    or len(members) > 1 and ":" in token and token.rsplit(":", 1)[0] in member_names:
                if token not in inner:
                    inner[token] = f"{name}:{900000 + len(inner)}"
                return inner[token]
            return token

        conn = []
        caps = defaultdict(float)
        resistors = []
        for index in members:
            net = nets[index]
            for words in net.conn:
                if words[0] == "*P" and net.level or words[1] in pins:
                    continue
                conn.append(" ".join(words))
            # couplings are kept as capacitance to ground on this net's own node
            for words in net.caps:
                caps[node(words[0], net)] += float(words[-1])
            for words in net.resistors:
                resistors.append((node(words[0], net), node(words[1], net), words[-1]))
        joined += len(members) > 1

        out.write(f"\n*D_NET {name} {sum(caps.values()):.6g}\n*CONN\n")
        out.write("".join(line + "\n" for line in conn))
        out.write("*CAP\n")
        out.write("".join(f"{count} {token} {value:.6g}\n" for count, (token, value) in enumerate(caps.items(), 1)))
        out.write("*RES\n")
        out.write("".join(f"{count} {first_node} {second_node} {value}\n"
                          for count, (first_node, second_node, value) in enumerate(resistors, 1)))
        out.write("*END\n")

print(f"merge_spef: {len(nets)} nets of {1 + len(instances)} levels, {joined} joined at partition pins, "
      f"written to {arguments.out}")
