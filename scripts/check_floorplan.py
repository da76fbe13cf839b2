#!/usr/bin/env python3
"""Floorplan and scan rules on a placed level."""

import argparse
import re
import sys

# Starting utilization must be within this many points of the target
UTILIZATION_TOLERANCE = 1.0

# Scan chains of the plan; the specification allows 500
CHAIN_LIMIT = 450

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {
    "toa_partition": {"Metal1", "Metal5", "TopMetal1"},
    "toa_top": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"},
}
EPSILON = 0.01


class CheckError(Exception):
    """The check could not run."""


def read_settings(path):
    """Read the plain 'set name value' lines of a flow settings file."""
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
                if match:
                    value = match.group(2).strip()
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1].split()
                    settings[match.group(1)] = value
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    try:
        return float(settings[name])
    except (TypeError, ValueError):
        raise CheckError(f"setting {name} is not a number: {settings[name]}")


def read_report(path):
    """Parse the layout facts written after placement; any other line is an error."""
    facts = {"macros": {}, "keepouts": {}, "pins": [], "grids": {}, "chains": [], "block_pins": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read report {path}: {error}")
    with handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "design" and len(fields) == 2:
                    facts["design"] = fields[1]
                elif kind in ("die", "core") and len(fields) == 5:
                    facts[kind] = [float(value) for value in fields[1:]]
                elif kind in ("utilization_start_pct", "utilization_placed_pct") and len(fields) == 2:
                    facts[kind] = float(fields[1])
                elif kind == "macro" and len(fields) == 8:
                    facts["macros"][fields[1]] = {
                        "master": fields[2],
                        "orient": fields[3],
                        "box": [float(value) for value in fields[4:8]],
                    }
                elif kind == "keepout" and len(fields) == 3:
                    facts["keepouts"][fields[1]] = float(fields[2])
                elif kind == "pin" and len(fields) == 5:
                    facts["pins"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
                elif kind == "block_pin" and len(fields) == 5:
                    facts["block_pins"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif kind == "supply_pin" and len(fields) == 3:
                    continue
                elif kind == "grid" and len(fields) >= 2:
                    facts["grids"][fields[1]] = set(fields[2:])
                elif kind == "signal_layers" and len(fields) == 3:
                    facts["signal_layers"] = fields[1:]
                elif kind == "chain" and len(fields) == 10:
                    facts["chains"].append({
                        "port": fields[1],
                        "clock": fields[3],
                        "length": int(fields[5]),
                        "last": fields[9],
                    })
                else:
                    raise ValueError("unknown line")
            except ValueError:
                raise CheckError(f"{path}:{count}: unparsed line: {line.strip()}")
    for key in ("design", "die", "core", "utilization_start_pct", "signal_layers"):
        if key not in facts:
            raise CheckError(f"{path}: no '{key}' line")
    return facts


def read_pending(path):
    """Keys of this check's rules that stand open in the pending list."""
    keys = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("floorplan_"):
                    keys[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except FileNotFoundError:
        pass
    return keys


class Rules:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0
        self.open = 0
        self.checked = 0
        self.failed_keys = set()

    def hold(self, key, condition, message):
        self.checked += 1
        if condition:
            print(f"check_floorplan: ok   {key}: {message}")
        elif key in self.pending:
            print(f"check_floorplan: OPEN {key}: {message} (pending: {self.pending[key]})")
            self.failed_keys.add(key)
            self.open += 1
        else:
            print(f"check_floorplan: FAIL {key}: {message}")
            self.failed_keys.add(key)
            self.failures += 1

    def stale_pending(self):
        """A pending row under which nothing fails must be removed."""
        stale = sorted(set(self.pending) - self.failed_keys)
        for key in stale:
            print(f"check_floorplan: FAIL {key}: listed as pending, but the rule holds; remove the row")
        self.failures += len(stale)


def find_macro(facts, name):
    found = [key for key in facts["macros"] if key == name or key.startswith(name + ".") or key.startswith(name + "/")]
    if len(found) != 1:
        raise CheckError(f"macro {name} found {len(found)} times")
    return found[0], facts["macros"][found[0]]


def pin_edge(facts, x, y):
    x0, y0, x1, y1 = facts["die"]
    distances = {"bottom": abs(y - y0), "top": abs(y1 - y), "left": abs(x - x0), "right": abs(x1 - x)}
    return min(distances, key=distances.get)


def check_pins(rules, facts, sides):
    """Each signal pin lies on the edge of the first pattern it matches."""
    misplaced = []
    for name, layer, x, y in facts["pins"]:
        wanted = next((edge for pattern, edge in sides if re.fullmatch(pattern, name)), None)
        if wanted is None:
            raise CheckError(f"pin {name} matches no side rule")
        if pin_edge(facts, x, y) != wanted:
            misplaced.append(name)
    rules.hold("floorplan_pins", len(facts["pins"]) > 0, f"{len(facts['pins'])} signal pins reported")
    rules.hold("floorplan_pins", not misplaced, f"pin sides ({len(misplaced)} misplaced{': ' + ' '.join(misplaced[:5]) if misplaced else ''})")


def check_layers(rules, facts, level):
    low, high = facts["signal_layers"]
    rules.hold("floorplan_layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal routing {low} to {high} within Metal1 to Metal5")
    off_layer = sorted({layer for _, layer, _, _ in facts["pins"] if layer not in SIGNAL_LAYERS})
    rules.hold("floorplan_layers", not off_layer, f"signal pins on Metal1 to Metal5 (others: {' '.join(off_layer) or 'none'})")
    for net in ("VDD", "VSS"):
        layers = facts["grids"].get(net)
        if layers is None:
            raise CheckError(f"no grid reported for {net}")
        rules.hold("floorplan_grid", layers == GRID_LAYERS[level], f"{net} grid on {' '.join(sorted(layers))}")


def check_chains(rules, facts):
    chains = facts["chains"]
    rules.hold("floorplan_chain_length", len(chains) > 0, f"{len(chains)} scan chains stitched")
    for chain in chains:
        rules.hold("floorplan_chain_length", chain["length"] <= CHAIN_LIMIT, f"chain {chain['port']} on {chain['clock']}: {chain['length']} flops, at most {CHAIN_LIMIT}")
        rules.hold("floorplan_chain_end", "stage_first" not in chain["last"], f"chain {chain['port']} ends on {chain['last']}, not a synchronizer's first stage")


def check_keepouts(rules, facts, names, halo):
    for name in names:
        key, _ = find_macro(facts, name)
        if key not in facts["keepouts"]:
            raise CheckError(f"no keep-out reported for {key}")
        rules.hold("floorplan_keepout", facts["keepouts"][key] >= halo - EPSILON, f"{key}: nearest cell {facts['keepouts'][key]:.2f} um, keep-out {halo} um")


def check_partition(rules, facts, settings):
    target = 100.0 * number(settings, "target_utilization")
    start = facts["utilization_start_pct"]
    rules.hold("floorplan_utilization", abs(start - target) <= UTILIZATION_TOLERANCE, f"starting utilization {start:.2f}% within {UTILIZATION_TOLERANCE} of {target:.0f}%")

    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    _, odd = find_macro(facts, "u_bank_odd")
    _, even = find_macro(facts, "u_bank_even")
    rules.hold("floorplan_banks", odd["orient"] == "R0", f"u_bank_odd faces its pins down ({odd['orient']})")
    rules.hold("floorplan_banks", even["orient"] == "MX", f"u_bank_even is mirrored, pins up ({even['orient']})")
    for label, bank in (("u_bank_odd", odd), ("u_bank_even", even)):
        rules.hold("floorplan_banks", abs(bank["box"][2] - core_x1) <= EPSILON, f"{label} flush with the east edge")
        rules.hold("floorplan_banks", bank["box"][1] >= (core_y0 + core_y1) / 2.0, f"{label} in the northern half")
    channel = odd["box"][1] - even["box"][3]
    wanted = number(settings, "bank_channel")
    rules.hold("floorplan_banks", wanted - EPSILON <= channel <= wanted + 3.78 + EPSILON, f"channel between banks {channel:.2f} um, about {wanted:.0f}")
    strip = core_y1 - odd["box"][3]
    wanted = number(settings, "north_strip")
    rules.hold("floorplan_banks", wanted - EPSILON <= strip <= wanted + 3.78 + EPSILON, f"north strip {strip:.2f} um, about {wanted:.0f}")
    check_keepouts(rules, facts, ["u_bank_odd", "u_bank_even"], number(settings, "bank_halo"))
    check_pins(rules, facts, [(r"hit_.*", "bottom"), (r".*", "top")])


def check_top(rules, facts, settings):
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    strip = number(settings, "partition_strip")
    channel_limit = number(settings, "partition_channel")
    rules.hold("floorplan_partitions", channel_limit <= 40.0 + EPSILON, f"channel setting {channel_limit:.1f} um, at most 40")
    partitions = [find_macro(facts, f"u_partition_{index}")[1] for index in range(4)]
    for index, partition in enumerate(partitions):
        offset = partition["box"][1] - core_y0
        rules.hold("floorplan_partitions", abs(offset - strip) <= EPSILON, f"u_partition_{index} {offset:.2f} um above the south edge, two rows")
        rules.hold("floorplan_partitions", partition["orient"] == "R0", f"u_partition_{index} unrotated ({partition['orient']})")
    for index in range(3):
        gap = partitions[index + 1]["box"][0] - partitions[index]["box"][2]
        rules.hold("floorplan_partitions", 0.0 < gap <= 40.0 + EPSILON, f"channel u_partition_{index} to u_partition_{index + 1}: {gap:.2f} um, at most 40, west to east")
    _, even = find_macro(facts, "u_pool_even")
    _, odd = find_macro(facts, "u_pool_odd")
    for label, pool in (("u_pool_even", even), ("u_pool_odd", odd)):
        rules.hold("floorplan_pool", pool["orient"] == "R0", f"{label} faces its pins south ({pool['orient']})")
        rules.hold("floorplan_pool", abs(pool["box"][3] - core_y1) <= EPSILON, f"{label} against the north edge")
    gap = odd["box"][0] - even["box"][2]
    wanted = number(settings, "pool_gap")
    rules.hold("floorplan_pool", abs(gap - wanted) <= 1.0, f"gap between pool banks {gap:.2f} um, about {wanted:.0f}")
    center = (core_x0 + core_x1) / 2.0
    rules.hold("floorplan_pool", even["box"][2] <= center <= odd["box"][0], "pool gap at the centre")
    check_keepouts(rules, facts, ["u_pool_even", "u_pool_odd"], number(settings, "pool_halo"))
    check_pins(rules, facts, [
        (r"hit_.*", "bottom"),
        (r"(cfg|throttle)_.*", "left"),
        (r"(uplink|clk|rst)_.*", "top"),
        (r"(scan_.*|test_mode)", "right"),
    ])
    # Each hit pin stands straight below the partition pin that it feeds
    ports = {name: x for name, _, x, _ in facts["pins"]}
    offsets = []
    for link in range(16):
        partition = find_macro(facts, f"u_partition_{link // 4}")[0]
        local = link % 4
        pairs = [(f"hit_valid[{link}]", f"hit_valid[{local}]")]
        pairs += [(f"hit_data[{32 * link + bit}]", f"hit_data[{32 * local + bit}]") for bit in range(32)]
        for port, pin in pairs:
            if port not in ports or (partition, pin) not in facts["block_pins"]:
                raise CheckError(f"no position for {port} or {partition}/{pin}")
            offsets.append(abs(ports[port] - facts["block_pins"][(partition, pin)][0]))
    rules.hold("floorplan_pins", max(offsets) <= EPSILON, f"hit pins aligned with the partitions' pins (largest offset {max(offsets):.3f} um)")
    print(f"check_floorplan: note starting utilization {facts['utilization_start_pct']:.2f}% with partitions counted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["toa_partition", "toa_top"])
    parser.add_argument("--report", help="layout facts; default: the level's placed report")
    parser.add_argument("--settings", help="flow settings; default: the level's setup.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items; rows keyed floorplan_* stand open here")
    arguments = parser.parse_args()
    report = arguments.report or f"build/{arguments.level}/reports/3_place_layout.rpt"
    settings_path = arguments.settings or f"flow/{arguments.level}/setup.tcl"

    print(f"check_floorplan: {arguments.level} from {report}")
    try:
        settings = read_settings(settings_path)
        facts = read_report(report)
        if facts["design"] != arguments.level:
            raise CheckError(f"report is of {facts['design']}, not {arguments.level}")
        rules = Rules(read_pending(arguments.pending))
        if arguments.level == "toa_partition":
            check_partition(rules, facts, settings)
        else:
            check_top(rules, facts, settings)
        check_layers(rules, facts, arguments.level)
        check_chains(rules, facts)
        rules.stale_pending()
    except CheckError as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2
    passed = rules.checked - rules.failures - rules.open
    print(f"check_floorplan: {passed} passed, {rules.failures} failed, {rules.open} skipped")
    return 1 if rules.failures else 0


if __name__ == "__main__":
    sys.exit(main())
