#!/usr/bin/env python3
"""Merge a top level's SPEF with a block's SPEF under each of its instances.

The timer keeps one set of parasitics a corner and hangs a flat net's
parasitics on its highest net, so the block's nets carry the instance's path,
numbered after the top's names, and each of the block's port nets is stitched
into the top net at the instance's pin.

Usage: merge_spef.py TOP_SPEF BLOCK_SPEF INSTANCE[,INSTANCE...] OUTPUT
Exit status 2 on any input that it cannot read as expected.
"""

import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
INDEX = re.compile(r"\*(\d+)")


class MergeError(Exception):
    pass


def read_spef(path):
    """Return the header lines, the header keys, the name map, the port lines
    and the nets, each a list of its lines from *D_NET to *END."""
    header, keys, names, ports, nets = [], {}, {}, [], []
    section = "header"
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            if text.startswith("*D_NET"):
                section = "nets"
                nets.append([text])
                continue
            if section == "header":
                if text == "*NAME_MAP":
                    section = "names"
                    continue
                if text == "*PORTS":
                    section = "ports"
                    continue
                header.append(text)
                fields = text.split(None, 1)
                if fields and fields[0] in HEADER_KEYS:
                    keys[fields[0]] = fields[1] if len(fields) > 1 else ""
            elif section == "names":
                if text == "*PORTS":
                    section = "ports"
                    continue
                if not text.strip():
                    continue
                match = re.match(r"^\*(\d+)\s+(\S+)$", text)
                if not match:
                    raise MergeError(f"{path}:{number}: unparsed name map line: {text}")
                names[int(match.group(1))] = match.group(2)
            elif section == "ports":
                if text.strip():
                    ports.append(text)
            elif text.strip():
                nets[-1].append(text)
    if not names or not nets:
        raise MergeError(f"{path}: no name map or no nets")
    for key in HEADER_KEYS:
        if key not in keys:
            raise MergeError(f"{path}: no {key} in the header")
    return header, keys, names, ports, nets


def sections(net, path):
    """Split one net into its total, connections, capacitors and resistors."""
    head = net[0].split()
    if len(head) != 3 or net[-1] != "*END":
        raise MergeError(f"{path}: unparsed net {net[0]}")
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in net[1:-1]:
        if text in parts:
            current = parts[text]
        elif current is None:
            raise MergeError(f"{path}: net {head[1]}: unparsed line: {text}")
        else:
            current.append(text.split())
    return head[1], float(head[2]), parts["*CONN"], parts["*CAP"], parts["*RES"]


def shift(token, offset):
    return INDEX.sub(lambda match: f"*{int(match.group(1)) + offset}", token)


def block_node(token, offset, instance_index):
    """A node of the block: a numbered one is shifted, a port becomes a pin
    of the instance."""
    if token.startswith("*"):
        return shift(token, offset)
    return f"*{instance_index}:{token}"


def block_net_line(text, offset, instance_index, path, number):
    fields = text.split()
    if not fields:
        return text
    head = fields[0]
    if head in ("*D_NET", "*I"):
        return " ".join([head, shift(fields[1], offset)] + fields[2:])
    if head == "*P":
        # A port of the block: the instance's pin
        if len(fields) < 3:
            raise MergeError(f"{path}: net line {number}: unparsed port: {text}")
        return " ".join(["*I", f"*{instance_index}:{fields[1]}"] + fields[2:])
    if head in ("*CONN", "*CAP", "*RES", "*END"):
        return text
    if head.isdigit():
        # CAP: index node value, or index node node value; RES: index node node value
        if len(fields) not in (3, 4):
            raise MergeError(f"{path}: net line {number}: unparsed element: {text}")
        nodes = [block_node(node, offset, instance_index) for node in fields[1:-1]]
        return " ".join([head] + nodes + [fields[-1]])
    raise MergeError(f"{path}: net line {number}: unparsed line: {text}")


def port_of(net, path):
    """The block port that a net reaches, or None."""
    ports = [text.split()[1] for text in net if text.startswith("*P ")]
    if len(ports) > 1:
        raise MergeError(f"{path}: net {net[0].split()[1]} reaches {len(ports)} ports, which one top net cannot take")
    return ports[0] if ports else None


def stitch(top_net, parts, top_path, block_path):
    """One top net with the block's port net of each instance joined at the
    instance's pin."""
    name, total, connections, capacitors, resistors = sections(top_net, top_path)
    capacitor_lines = [" ".join(fields) for fields in capacitors]
    resistor_lines = [" ".join(fields) for fields in resistors]
    connection_lines = [" ".join(fields) for fields in connections]
    capacitor_count = max((int(fields[0]) for fields in capacitors), default=0)
    resistor_count = max((int(fields[0]) for fields in resistors), default=0)
    for instance_index, offset, block_net in parts:
        block_name, block_total, block_connections, block_capacitors, block_resistors = sections(block_net, block_path)
        total += block_total
        port = None
        own = set()
        for fields in block_connections:
            if fields[0] == "*P":
                port = fields[1]
            else:
                connection_lines.append(" ".join(["*I", shift(fields[1], offset)] + fields[2:]))
            own.add(fields[1])
        local = block_name + ":"

        # Map the port node onto the instance's pin, the rest under the instance
        def node(token):
            if token == port:
                return f"*{instance_index}:{port}"
            return block_node(token, offset, instance_index)

        for fields in block_capacitors:
            capacitor_count += 1
            if len(fields) == 3:
                capacitor_lines.append(f"{capacitor_count} {node(fields[1])} {fields[2]}")
                continue
            # The timer credits a coupling capacitor only to a node of the net
            # that it is reading, and the block's nodes hang on the block's own
            # net, so the capacitor is grounded at the node of this net.
            first, second = (token in own or token.startswith(local) for token in fields[1:3])
            if not first and not second:
                raise MergeError(f"{block_path}: net {block_name}: capacitor {fields[0]} touches no node of its net")
            capacitor_lines.append(f"{capacitor_count} {node(fields[1] if first else fields[2])} {fields[3]}")
        for fields in block_resistors:
            resistor_count += 1
            resistor_lines.append(f"{resistor_count} {node(fields[1])} {node(fields[2])} {fields[3]}")

    lines = [f"*D_NET {name} {total:.6g}", "*CONN"] + connection_lines
    lines += ["*CAP"] + capacitor_lines + ["*RES"] + resistor_lines + ["*END", ""]
    return lines


def merge(top_path, block_path, instances, output_path):
    header, top_keys, top_names, top_ports, top_nets = read_spef(top_path)
    _, block_keys, block_names, _, block_nets = read_spef(block_path)
    for key in HEADER_KEYS:
        if top_keys[key] != block_keys[key]:
            raise MergeError(f"{key} differs: {top_keys[key]} in {top_path}, {block_keys[key]} in {block_path}")
    divider = top_keys["*DIVIDER"]
    delimiter = top_keys["*DELIMITER"]
    names = dict(top_names)
    by_name = {name: index for index, name in top_names.items()}
    next_index = max(names) + 1
    copies = []
    for instance in instances:
        if instance in by_name:
            instance_index = by_name[instance]
        else:
            instance_index = next_index
            names[instance_index] = instance
            next_index += 1
        offset = next_index - min(block_names)
        for index, name in block_names.items():
            names[index + offset] = f"{instance}{divider}{name}"
        next_index = max(names) + 1
        copies.append((instance_index, offset))

    # Find the top net at each pin of each instance
    instance_indices = {f"*{instance_index}": instance_index for instance_index, _ in copies}
    pin_nets = {}
    for position, net in enumerate(top_nets):
        for text in net:
            if text == "*CAP":
                break
            fields = text.split()
            if fields[0] == "*I":
                instance_token, _, pin = fields[1].partition(delimiter)
                if instance_token in instance_indices:
                    pin_nets[(instance_indices[instance_token], pin)] = position

    # Join each port net of the block to the top net at its pin
    port_nets = [(position, port_of(net, block_path)) for position, net in enumerate(block_nets)]
    port_nets = [(position, port) for position, port in port_nets if port is not None]
    joins = {}
    stitched = set()
    for instance_index, offset in copies:
        for position, port in port_nets:
            top_position = pin_nets.get((instance_index, port))
            if top_position is not None:
                joins.setdefault(top_position, []).append((instance_index, offset, block_nets[position]))
                stitched.add((instance_index, position))
    unjoined_pins = len(pin_nets) - len(stitched)
    unjoined_ports = len(port_nets) * len(copies) - len(stitched)

    with open(output_path, "w") as out:
        out.write("\n".join(header).rstrip("\n") + "\n\n*NAME_MAP\n")
        for index in sorted(names):
            out.write(f"*{index} {names[index]}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")
        for position, net in enumerate(top_nets):
            if position in joins:
                out.write("\n".join(stitch(net, joins[position], top_path, block_path)) + "\n")
            else:
                out.write("\n".join(net) + "\n\n")
        for instance_index, offset in copies:
            for position, net in enumerate(block_nets):
                if (instance_index, position) in stitched:
                    continue
                for number, line in enumerate(net, 1):
                    out.write(block_net_line(line, offset, instance_index, block_path, number) + "\n")
                out.write("\n")
    print(f"merge_spef: {output_path}: {len(top_nets)} top nets and {len(block_nets)} nets under each of "
          f"{len(instances)} instances, {len(joins)} top nets joined at {len(stitched)} pins "
          f"to the block's port nets, {unjoined_pins} pins without a port net and {unjoined_ports} port nets without a pin")


def main(argv):
    if len(argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        merge(argv[1], argv[2], [name for name in argv[3].split(",") if name], argv[4])
    except (OSError, MergeError) as error:
        print(f"merge_spef: cannot merge: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
