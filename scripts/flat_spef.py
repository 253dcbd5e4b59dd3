#!/usr/bin/env python3
import argparse
import re
import sys


def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets.append([line])
            elif section == "header":
                header.append(line)
            elif section == "names" and line.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[int(index[1:])] = name
            elif section == "ports" and line.strip():
                ports.append(line)
            elif section == "nets" and line.strip():
                nets[-1].append(line)
    return header, names, ports, nets


def sections(block):
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        key = line.split()[0]
        if key in found:
            current = key
        elif key != "*END":
            found[current].append(line.split())
    return found


# Pin names are matched without escapes, which the two levels may write differently.
def plain(name):
    return name.replace("\\", "")


def units(header):
    keys = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")
    return [line for line in header if line.split()[:1] and line.split()[0] in keys]


parser = argparse.ArgumentParser()
parser.add_argument("top_spef")
parser.add_argument("lane_spef")
parser.add_argument("output")
parser.add_argument("--lane-cell", default="ptf_lane")
arguments = parser.parse_args()

top_header, top_names, top_ports, top_nets = read_spef(arguments.top_spef)
lane_header, lane_names, _, lane_nets = read_spef(arguments.lane_spef)
if units(top_header) != units(lane_header):
    sys.exit("flat_spef: the two SPEF files differ in units or delimiters")

# LANE INSTANCES AND PORT NETS
lanes = {}
for block in top_nets:
    for entry in sections(block)["*CONN"]:
        if entry[0] == "*I" and "*D" in entry and entry[entry.index("*D") + 1] == arguments.lane_cell:
            lanes[int(entry[1][1:].split(":")[0])] = None
if not lanes:
    sys.exit(f"flat_spef: no instance of {arguments.lane_cell} in {arguments.top_spef}")
for copy, index in enumerate(sorted(lanes, key=lambda index: top_names[index])):
    lanes[index] = copy

lane_blocks = {}
port_nets = {}
for block in lane_nets:
    index = int(block[0].split()[1][1:])
    lane_blocks[index] = block
    ports = [entry[1] for entry in sections(block)["*CONN"] if entry[0] == "*P"]
    if len(ports) > 1:
        sys.exit(f"flat_spef: lane net {lane_names[index]} reaches {len(ports)} ports")
    for port in ports:
        port_nets[plain(port)] = index

# Each lane pin becomes a junction node of the top net that reaches it, and the lane's own net
# behind that pin continues from the junction under node numbers of its own.
step = 1_000_000
top_size = max(top_names)
lane_size = max(lane_names)
junctions = {}
spliced = {}
for block in top_nets:
    net = int(block[0].split()[1][1:])
    parts = 0
    for entry in sections(block)["*CONN"]:
        index, _, pin = entry[1][1:].partition(":")
        if entry[0] == "*I" and int(index) in lanes:
            parts += 1
            copy = lanes[int(index)]
            if plain(pin) not in port_nets:
                sys.exit(f"flat_spef: {arguments.lane_cell} has no net at its pin {pin}")
            junctions[(copy, plain(pin))] = (net, parts * step)
            spliced[(copy, port_nets[plain(pin)])] = (net, parts * step)


def top_node(token):
    index, _, suffix = token[1:].partition(":")
    if token.startswith("*") and suffix and int(index) in lanes:
        net, offset = junctions[(lanes[int(index)], plain(suffix))]
        return f"*{net}:{offset}"
    return token


def lane_node(token, copy):
    if not token.startswith("*"):
        net, offset = junctions.get((copy, plain(token)), (None, None))
        if net is None:
            lane = [index for index, number in lanes.items() if number == copy][0]
            return f"*{lane}:{token}"
        return f"*{net}:{offset}"
    index, _, suffix = token[1:].partition(":")
    if (copy, int(index)) in spliced:
        net, offset = spliced[(copy, int(index))]
        if int(suffix) + 1 >= step:
            sys.exit(f"flat_spef: node {token} is numbered beyond the junction step")
        return f"*{net}:{offset + 1 + int(suffix)}"
    return f"*{top_size + copy * lane_size + int(index)}" + (f":{suffix}" if suffix else "")


# A lane's flat names hold the divider, which must be escaped once they stand below the instance.
def escaped(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def write_elements(output, label, rows):
    output.write(f"{label}\n")
    for number, row in enumerate(rows, 1):
        output.write(f"{number} {' '.join(row)}\n")


def lane_rows(found, key, copy):
    return [[lane_node(token, copy) for token in row[1:-1]] + [row[-1]] for row in found[key]]


# FLAT SPEF
unspliced = 0
with open(arguments.output, "w") as output:
    output.write("\n".join(top_header) + "\n")
    output.write("*NAME_MAP\n")
    for index, name in top_names.items():
        output.write(f"*{index} {name}\n")
    for lane, copy in lanes.items():
        for index, name in lane_names.items():
            output.write(f"*{top_size + copy * lane_size + index} {top_names[lane]}/{escaped(name)}\n")
    output.write("\n*PORTS\n" + "\n".join(top_ports) + "\n\n")

    for block in top_nets:
        head = block[0].split()
        found = sections(block)
        connections = []
        caps = [[top_node(token) for token in row[1:-1]] + [row[-1]] for row in found["*CAP"]]
        resistors = [[top_node(token) for token in row[1:-1]] + [row[-1]] for row in found["*RES"]]
        total = float(head[2])
        for entry in found["*CONN"]:
            index, _, pin = entry[1][1:].partition(":")
            if entry[0] != "*I" or int(index) not in lanes:
                connections.append(entry)
                continue
            copy = lanes[int(index)]
            part = lane_blocks[port_nets[plain(pin)]]
            part_found = sections(part)
            total += float(part[0].split()[2])
            for lane_entry in part_found["*CONN"]:
                if lane_entry[0] == "*I":
                    connections.append([lane_entry[0], lane_node(lane_entry[1], copy)] + lane_entry[2:])
            caps += lane_rows(part_found, "*CAP", copy)
            resistors += lane_rows(part_found, "*RES", copy)
        output.write(f"*D_NET {head[1]} {total:.6g}\n*CONN\n")
        for entry in connections:
            output.write(" ".join(entry) + "\n")
        write_elements(output, "*CAP", caps)
        write_elements(output, "*RES", resistors)
        output.write("*END\n\n")

    for lane, copy in lanes.items():
        for index, block in lane_blocks.items():
            if (copy, index) in spliced:
                continue
            found = sections(block)
            if any(entry[0] == "*P" for entry in found["*CONN"]):
                unspliced += 1
            output.write(f"*D_NET *{top_size + copy * lane_size + index} {block[0].split()[2]}\n*CONN\n")
            for entry in found["*CONN"]:
                kind = "*I" if entry[0] == "*P" else entry[0]
                output.write(" ".join([kind, lane_node(entry[1], copy)] + entry[2:]) + "\n")
            write_elements(output, "*CAP", lane_rows(found, "*CAP", copy))
            write_elements(output, "*RES", lane_rows(found, "*RES", copy))
            output.write("*END\n\n")

print(f"flat_spef: {len(lanes)} lanes, {len(spliced)} lane nets joined to top nets, "
      f"{unspliced} lane port nets without a top net")
