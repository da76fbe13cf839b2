#!/usr/bin/env python3
"""Hand-off constraints against sign-off's slack."""

import argparse
import os
import re
import sys

LIMIT_NS = 0.005
NOT_REPORTED = "not compared: sign-off reports no endpoint whose worst path starts here"
SIDES = (("max", "setup"), ("min", "hold"))
NEEDED_ROLES = {("max", "setup"), ("min", "hold"), ("max", "output setup"), ("min", "output hold")}


class CheckError(Exception):
    """The check could not run."""


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")


def corner_folder(signoff_dir, mode, corner):
    """Sign-off names its corner folders by the cells' view, e.g. slow_1p08V_125C."""
    mode_dir = os.path.join(signoff_dir, "timing", mode)
    if not os.path.isdir(mode_dir):
        raise CheckError(f"no {mode_dir}")
    found = [name for name in sorted(os.listdir(mode_dir)) if name.split("_")[0] == corner]
    if len(found) != 1:
        raise CheckError(f"{mode_dir} holds {len(found)} folders for the {corner} corner")
    return os.path.join(mode_dir, found[0])


def read_signoff(path):
    """Slack rows, ports and port delays of one sign-off timing session."""
    facts = {"inputs": set(), "output_ports": set(), "delayed": {}, "outputs": {}, "registers": {}}
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if not kind:
                raise CheckError(f"{where}: unread line: {line.strip()}")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise CheckError(f"{where}: unread slack row: {line.strip()}")
                side, role, at_port, slack, endpoint, startpoint = fields[1:]
                slack = number(slack, where)
                seen.add((side, role))
                if role.startswith("output"):
                    if at_port != "1":
                        raise CheckError(f"{where}: output check away from a port: {line.strip()}")
                    table = facts["outputs"]
                else:
                    table = facts["registers"]
                table.setdefault(side, {})
                previous = table[side].get(endpoint)
                if previous is None or slack < previous[0]:
                    table[side][endpoint] = (slack, startpoint)
            elif kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "bidirect", "internal", "unknown"):
                    raise CheckError(f"{where}: unread port row: {line.strip()}")
                if fields[2] == "input":
                    facts["inputs"].add(fields[1])
                elif fields[2] == "output":
                    facts["output_ports"].add(fields[1])
                seen.add(("port",))
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                direction = fields[1][4:-6]
                try:
                    clock = fields[fields.index("-clock") + 1]
                except (ValueError, IndexError):
                    raise CheckError(f"{where}: port delay without a clock: {line.strip()}")
                number(fields[2], where)
                if not clock.startswith("clocks:") or not fields[-1].startswith("ports:"):
                    raise CheckError(f"{where}: unread port delay: {line.strip()}")
                port = fields[-1][len("ports:"):]
                facts["delayed"].setdefault((direction, port), set()).add(clock[len("clocks:"):])
                seen.add(("delay",))
    missing = [" ".join(need) for need in sorted(NEEDED_ROLES | {("port",), ("delay",)}) if need not in seen]
    if missing:
        raise CheckError(f"{path} has no rows of: {', '.join(missing)}")
    return facts


def read_handoff(path, level, mode, corner):
    """Port groups and endpoint paths of one hand-off session."""
    groups = []
    paths = {"max": {}, "min": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path} (the session failed or did not run): {error}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["session", level, mode, corner]:
        raise CheckError(f"{path} is not the {level} {mode} {corner} session")
    for count, line in enumerate(lines[1:], 2):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 6 and fields[2] in ("input", "output"):
            ports = fields[5].split()
            if not ports:
                raise CheckError(f"{where}: group without ports")
            groups.append({"index": int(fields[1]), "direction": fields[2], "clock": fields[3],
                           "section": fields[4], "ports": ports})
        elif fields[0] == "path" and len(fields) == 5 and fields[1] in paths:
            paths[fields[1]][fields[2]] = (number(fields[3], where), fields[4])
        else:
            raise CheckError(f"{where}: unread line: {line}")
    if not groups:
        raise CheckError(f"{path} has no port groups")
    if not paths["max"] or not paths["min"]:
        raise CheckError(f"{path} has no endpoint paths")
    return groups, paths


def group_name(group):
    """Bus and port names of a group, shortened past three."""
    names = []
    for port in group["ports"]:
        name = re.sub(r"\[\d+\]$", "", port)
        if name not in names:
            names.append(name)
    if len(names) <= 3:
        return " ".join(names)
    return f"{names[0]} ... {names[-1]} ({len(names)} names)"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def worst(rows):
    return min(rows, key=lambda row: row[0]) if rows else None


def compare_session(level, mode, corner, signoff, groups, paths, result):
    label = f"{level} {mode} {corner}"
    misses = result["misses"]

    def miss(text):
        misses.append(f"{label} {text}")

    # Ports delayed on each side, with their clock
    handoff_delayed = {}
    for group in groups:
        for port in group["ports"]:
            handoff_delayed[(group["direction"], port)] = group
    lost = sorted((key for key in signoff["delayed"] if key not in handoff_delayed), key=lambda key: natural(key[1]))
    for direction in ("input", "output"):
        ports = [port for side, port in lost if side == direction]
        if ports:
            miss(f"{direction} ports that sign-off delays are in no hand-off group ({len(ports)}): "
                 f"{' '.join(ports[:6])}{' ...' if len(ports) > 6 else ''}")
    for (direction, port), group in sorted(handoff_delayed.items(), key=lambda item: natural(item[0][1])):
        clocks = signoff["delayed"].get((direction, port))
        if clocks is None:
            miss(f"{direction} group {group['index']} ({group_name(group)}): sign-off delays no {port}")
        elif group["clock"] not in clocks:
            miss(f"{direction} group {group['index']} ({group_name(group)}): {port} is on "
                 f"{group['clock']}, on {' '.join(sorted(clocks))} in sign-off")

    # Group figures
    table = []
    unreported = []
    for group in groups:
        members = set(group["ports"])
        row = [str(group["index"]), group_name(group), group["direction"], group["clock"], str(len(members))]
        for side, check in SIDES:
            if group["direction"] == "output":
                signoff_paths = signoff["outputs"].get(side, {})
                theirs = worst([signoff_paths[port] for port in members if port in signoff_paths])
                ours = worst([paths[side][port] for port in members if port in paths[side]])
            else:
                theirs = worst([path for path in signoff["registers"].get(side, {}).values() if path[1] in members])
                ours = worst([path for endpoint, path in paths[side].items()
                              if path[1] in members and endpoint not in signoff["output_ports"]])
            ours_text = "" if ours is None else f"{ours[0]:.4f}"
            name = f"{check}, {group['direction']} group {group['index']} ({group_name(group)})"
            if theirs is None and group["direction"] == "input":
                row += [ours_text, "", "", "not compared"]
                unreported.append(name)
                continue
            if theirs is None or ours is None:
                if theirs is None:
                    miss(f"{name}: sign-off reports no path")
                else:
                    miss(f"{name}: the hand-off session reports no path (sign-off {theirs[0]:.4f} ns from {theirs[1]})")
                row += [ours_text, "" if theirs is None else f"{theirs[0]:.4f}", "", "MISS"]
                continue
            difference = ours[0] - theirs[0]
            result["compared"] += 1
            result["worst"] = max(result["worst"], abs(difference))
            status = "ok"
            if abs(difference) > LIMIT_NS:
                status = "MISS"
                miss(f"{name}: hand-off {ours[0]:.4f} ns, sign-off {theirs[0]:.4f} ns, {difference * 1000:+.2f} ps")
            row += [ours_text, f"{theirs[0]:.4f}", f"{difference * 1000:+.2f}", status]
        table.append(row)
    heading = ["group", "ports named", "dir", "clock", "ports",
               "setup hand-off", "sign-off", "diff ps", "",
               "hold hand-off", "sign-off", "diff ps", ""]
    widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading))]
    for row in [heading] + table:
        print("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    for name in unreported:
        print(f"  {NOT_REPORTED}: {name}")
        result["not_compared"].append(f"{label} {name}")

    # Endpoint by endpoint: every output port, and every register endpoint
    # whose worst path starts at an input port on either side
    for side, check in SIDES:
        outputs = signoff["outputs"].get(side, {})
        spread = 0.0
        for port, (slack, _) in sorted(outputs.items(), key=lambda item: natural(item[0])):
            if port not in paths[side]:
                miss(f"{check} at output {port}: the hand-off session reports no path (sign-off {slack:.4f} ns)")
                continue
            difference = paths[side][port][0] - slack
            spread = max(spread, abs(difference))
            if abs(difference) > LIMIT_NS:
                miss(f"{check} at output {port}: hand-off {paths[side][port][0]:.4f} ns, sign-off {slack:.4f} ns, "
                     f"{difference * 1000:+.2f} ps")
        result["endpoints"] += len(outputs)
        result["worst"] = max(result["worst"], spread)
        print(f"  {check} at {len(outputs)} output ports: worst difference {spread * 1000:.2f} ps")

        registers = signoff["registers"].get(side, {})
        endpoints = {endpoint for endpoint, path in registers.items() if path[1] in signoff["inputs"]}
        endpoints |= {endpoint for endpoint, path in paths[side].items()
                      if path[1] in signoff["inputs"] and endpoint not in signoff["output_ports"]}
        spread = 0.0
        where = ""
        other_start = 0
        for endpoint in sorted(endpoints, key=natural):
            ours = paths[side].get(endpoint)
            theirs = registers.get(endpoint)
            if theirs is None:
                miss(f"{check} at {endpoint}: sign-off reports no path, the hand-off session one from {ours[1]}")
                continue
            if ours is None:
                miss(f"{check} at {endpoint}: the hand-off session reports no path "
                     f"(sign-off {theirs[0]:.4f} ns from {theirs[1]})")
                continue
            difference = ours[0] - theirs[0]
            if ours[1] != theirs[1]:
                other_start += 1
            if abs(difference) > spread:
                spread, where = abs(difference), endpoint
            if abs(difference) > LIMIT_NS:
                miss(f"{check} at {endpoint}: hand-off {ours[0]:.4f} ns from {ours[1]}, "
                     f"sign-off {theirs[0]:.4f} ns from {theirs[1]}, {difference * 1000:+.2f} ps")
        result["endpoints"] += len(endpoints)
        result["worst"] = max(result["worst"], spread)
        print(f"  {check} at {len(endpoints)} register endpoints whose worst path starts at an input: "
              f"worst difference {spread * 1000:.2f} ps{' at ' + where if where else ''}"
              f"{f', {other_start} of them with another startpoint' if other_start else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of its slack run")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off sessions' files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    result = {"misses": [], "not_compared": [], "compared": 0, "endpoints": 0, "worst": 0.0}
    try:
        for mode in arguments.modes:
            for corner in arguments.corners:
                folder = corner_folder(arguments.signoff, mode, corner)
                signoff = read_signoff(os.path.join(folder, "sta.tsv"))
                session = os.path.join(arguments.handoff, arguments.level, f"{mode}_{corner}.tsv")
                groups, paths = read_handoff(session, arguments.level, mode, corner)
                print(f"compare_handoff_sdc: {arguments.level} {mode} {corner}: {session} against {folder}/sta.tsv")
                compare_session(arguments.level, mode, corner, signoff, groups, paths, result)
    except CheckError as error:
        print(f"compare_handoff_sdc: {arguments.level} cannot run: {error}")
        return 2

    for text in result["misses"]:
        print(f"miss: {text}")
    print(f"compare_handoff_sdc: {arguments.level}: {result['compared']} group figures and "
          f"{result['endpoints']} endpoints compared, worst difference {result['worst'] * 1000:.2f} ps "
          f"(limit {LIMIT_NS * 1000:.0f}), {len(result['not_compared'])} group figures not compared, "
          f"{len(result['misses'])} misses")
    return 1 if result["misses"] else 0


if __name__ == "__main__":
    sys.exit(main())
