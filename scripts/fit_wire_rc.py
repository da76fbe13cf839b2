#!/usr/bin/env python3
"""Wire RC fit to extraction"""

import argparse
import math
import re
import sys

import numpy as np

LENGTH_BINS = ((0.0, 10.0), (10.0, 50.0), (50.0, 200.0), (200.0, 1000.0), (1000.0, math.inf))
CLOCK_NAME = re.compile(r"clk|clkbuf|clknet|clock")
UNIT_SCALE = {"F": 1e12, "PF": 1.0, "NF": 1e3, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def log(message):
    print(f"fit_wire_rc: {message}", flush=True)


# LEF: routing and cut layers, vias, macro sizes and pin centers

def read_lefs(paths):
    routing = []
    cuts = []
    vias = {}
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words or lines[index - 1][0].isspace():
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:1] == ["END"] and inner[1:2] == [name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1].rstrip(";")
                        if kind == "ROUTING":
                            routing.append(name)
                        elif kind == "CUT":
                            cuts.append(name)
            elif key == "VIA" and len(words) >= 2:
                name = words[1]
                layers = []
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:1] == ["END"] and inner[1:2] == [name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layers.append(inner[1].rstrip(";"))
                vias[name] = layers
            elif key == "MACRO":
                name = words[1]
                size = (0.0, 0.0)
                pins = {}
                pin = None
                pin_layer = None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if not inner:
                        continue
                    if inner[0] == "END" and inner[1:2] == [name]:
                        break
                    if inner[0] == "SIZE":
                        size = (float(inner[1]), float(inner[3]))
                    elif inner[0] == "PIN":
                        pin = inner[1]
                        pin_layer = None
                    elif inner[0] == "END" and inner[1:2] == [pin]:
                        pin = None
                    elif pin and inner[0] == "LAYER":
                        pin_layer = pin_layer or inner[1]
                        current_layer = inner[1]
                    elif pin and inner[0] == "RECT" and current_layer == pin_layer:
                        x0, y0, x1, y1 = (float(value) for value in inner[1:5])
                        pins.setdefault(pin, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
                macros[name] = (size, {key: (sum(p[0] for p in value) / len(value), sum(p[1] for p in value) / len(value))
                                       for key, value in pins.items()})
    if not routing or not vias:
        raise InputError("no technology LEF among the LEF files (no routing layers or vias)")
    return routing, cuts, vias, macros


# Orientation of a point inside a placed cell

def orient(x, y, orientation):
    transforms = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
                  "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in transforms:
        raise InputError(f"unknown orientation {orientation}")
    return transforms[orientation]


def place_point(point, size, origin, orientation):
    x, y = orient(point[0], point[1], orientation)
    corners = (orient(0.0, 0.0, orientation), orient(size[0], size[1], orientation))
    return (origin[0] + x - min(corner[0] for corner in corners),
            origin[1] + y - min(corner[1] for corner in corners))


# DEF: placed cells, pins and routed nets

def statements(lines, start, end_key):
    text = []
    index = start
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith(end_key):
            break
        text.append(line)
    return " ".join(text).split(";"), index


def read_def(path, routing, cuts, lef_vias, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = None
    units = 1000.0
    vias = {name: layers for name, layers in lef_vias.items()}
    components = {}
    ports = {}
    nets = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "VIAS":
            items, index = statements(lines, index, "END VIAS")
            for item in items:
                tokens = item.split()
                if tokens[:1] == ["-"]:
                    if "LAYERS" in tokens:
                        at = tokens.index("LAYERS")
                        vias[tokens[1]] = tokens[at + 1:at + 4]
                    else:
                        vias[tokens[1]] = [token for token in tokens if token in routing or token in cuts]
        elif words[0] == "COMPONENTS":
            items, index = statements(lines, index, "END COMPONENTS")
            for item in items:
                tokens = item.split()
                if tokens[:1] != ["-"]:
                    continue
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in tokens:
                        at = tokens.index(key)
                        components[plain(tokens[1])] = (tokens[2], (float(tokens[at + 2]) / units, float(tokens[at + 3]) / units), tokens[at + 5])
                        break
        elif words[0] == "PINS":
            items, index = statements(lines, index, "END PINS")
            for item in items:
                tokens = item.split()
                if tokens[:1] != ["-"]:
                    continue
                place = None
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in tokens:
                        at = tokens.index(key)
                        place = (float(tokens[at + 2]) / units, float(tokens[at + 3]) / units, tokens[at + 5])
                        break
                if place is None:
                    continue
                offset = (0.0, 0.0)
                if "LAYER" in tokens:
                    at = tokens.index("LAYER")
                    numbers = [float(token) for token in tokens[at + 2:at + 12] if re.fullmatch(r"-?\d+", token)][:4]
                    if len(numbers) == 4:
                        offset = orient((numbers[0] + numbers[2]) / 2 / units, (numbers[1] + numbers[3]) / 2 / units, place[2])
                ports[plain(tokens[1])] = (place[0] + offset[0], place[1] + offset[1])
        elif words[0] == "NETS":
            items, index = statements(lines, index, "END NETS")
            for item in items:
                tokens = item.split()
                if tokens[:1] != ["-"]:
                    continue
                name = plain(tokens[1])
                nets[name] = read_net(name, tokens, units, routing, vias)
    if design is None or not nets:
        raise InputError(f"{path} is no routed DEF (no DESIGN or no NETS)")

    # Locate each net's pins
    unplaced = 0
    for name, net in nets.items():
        points = []
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                else:
                    unplaced += 1
                continue
            if instance not in components:
                unplaced += 1
                continue
            master, origin, orientation = components[instance]
            if master not in macros or pin not in macros[master][1]:
                unplaced += 1
                continue
            size, pins = macros[master]
            points.append(place_point(pins[pin], size, origin, orientation))
        net["points"] = points
    return design, nets, unplaced


def read_net(name, tokens, units, routing, vias):
    net = {"connections": [], "use": "SIGNAL", "length": {}, "vias": {}, "width": set()}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        net["connections"].append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index += 4
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            key = tokens[index]
            index += 1
            if key == "USE":
                net["use"] = tokens[index]
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last, index = start_wire(tokens, index, net)
            elif key == "SHAPE":
                index += 1
        elif token == "NEW":
            layer, last, index = start_wire(tokens, index, net)
        elif token == "(":
            values = []
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and layer is not None:
                net["length"][layer] = net["length"].get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = (last[0] if values[0] == "*" else float(values[0]) / units,
                    last[1] if values[1] == "*" else float(values[1]) / units)
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token == "TAPER":
            pass
        elif token in vias:
            cut = [entry for entry in vias[token] if entry not in routing]
            if len(cut) != 1:
                raise InputError(f"via {token} has no single cut layer")
            net["vias"][cut[0]] = net["vias"].get(cut[0], 0) + 1
            metals = [entry for entry in vias[token] if entry in routing]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
        elif layer is not None and re.fullmatch(r"\d+", token):
            continue
        elif layer is not None:
            raise InputError(f"net {name}: unknown routing item {token} (a via that no LEF defines?)")
    return net


def start_wire(tokens, index, net):
    layer = tokens[index]
    index += 1
    if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
        net["width"].add(int(tokens[index]))
        index += 1
    return layer, None, index


# SPEF: total capacitance and resistance of each net

def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read SPEF {path}: {error}")
    header = {}
    names = {}
    nets = {}
    section = None
    current = None
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key.startswith("*") and not key[1:].isdigit():
                if key in ("*DESIGN", "*DESIGN_FLOW", "*C_UNIT", "*R_UNIT"):
                    header[key] = words[1:]
                    continue
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*D_NET":
                    current = {"name": names.get(words[1], words[1]), "total": float(words[2]),
                               "sum": 0.0, "coupled": 0.0, "res": 0.0, "pins": 0, "loads": 0.0}
                    section = "net"
                    continue
                if key == "*R_NET":
                    raise InputError(f"{path}: reduced nets (*R_NET) are not supported")
                if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                    continue
                if key == "*END":
                    nets[plain(current["name"]).lstrip("*")] = current
                    current = None
                    section = None
                    continue
                if section == "*CONN" and key in ("*I", "*P"):
                    current["pins"] += 1
                    if "*L" in words:
                        current["loads"] += float(words[words.index("*L") + 1])
                    continue
                section = None if section == "names" else section
                continue
            if section == "names":
                names[key] = words[1]
            elif section == "*CAP":
                value = float(words[-1])
                current["sum"] += value
                if len(words) == 4:
                    current["coupled"] += value
            elif section == "*RES":
                current["res"] += float(words[3])
    if "*C_UNIT" not in header or "*R_UNIT" not in header:
        raise InputError(f"{path} is no SPEF (no *C_UNIT or *R_UNIT)")
    cap_scale = float(header["*C_UNIT"][0]) * UNIT_SCALE[header["*C_UNIT"][1].upper()]
    res_scale = float(header["*R_UNIT"][0]) * UNIT_SCALE[header["*R_UNIT"][1].upper()]
    for net in nets.values():
        for key in ("total", "sum", "coupled", "loads"):
            net[key] *= cap_scale
        net["res"] *= res_scale
    design = header.get("*DESIGN", ["?"])[0].strip('"')
    flow = " ".join(header.get("*DESIGN_FLOW", []))
    return design, flow, cap_scale, nets


# Non-negative least squares (Lawson and Hanson)

def nnls(matrix, target, iterations=500):
    rows, columns = matrix.shape
    solution = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * np.abs(gradient).max() if gradient.size else 0.0
    for _ in range(iterations):
        if passive.all() or (gradient[~passive] <= tolerance).all():
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            mask = passive & (trial <= 0)
            step = np.min(solution[mask] / (solution[mask] - trial[mask]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-18
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


# Fit quality of a model against the extracted values

def quality(predicted, actual, lengths, label, unit):
    residual = actual - predicted
    total = ((actual - actual.mean()) ** 2).sum()
    r2 = 1.0 - (residual ** 2).sum() / total if total > 0 else float("nan")
    relative = np.abs(residual) / np.where(actual > 0, actual, np.nan)
    print(f"  {label}: R^2 {r2:.4f}, total model/extracted {predicted.sum() / actual.sum():.3f}")
    print(f"    {'routed um':>14} {'nets':>6} {'median err':>10} {'p90 err':>8} {'model/extr':>10} {'mean ' + unit:>12}")
    for low, high in LENGTH_BINS:
        mask = (lengths >= low) & (lengths < high) & np.isfinite(relative)
        if mask.sum() == 0:
            continue
        span = f"{low:.0f}-{high:.0f}" if math.isfinite(high) else f">{low:.0f}"
        print(f"    {span:>14} {mask.sum():6d} {np.median(relative[mask]) * 100:9.1f}% {np.percentile(relative[mask], 90) * 100:7.1f}% "
              f"{predicted[mask].sum() / actual[mask].sum():10.3f} {actual[mask].mean():12.4g}")
    return r2


# Steiner estimate from pin locations

def steiner_length(points):
    unique = sorted(set((round(x, 3), round(y, 3)) for x, y in points))
    count = len(unique)
    if count < 2:
        return 0.0
    xs = [p[0] for p in unique]
    ys = [p[1] for p in unique]
    if count <= 3:
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Grow a tree from the first pin, joining the nearest pin to the nearest
    # point of any segment so far (an L to that point)
    segments = [(xs[0], ys[0], xs[0], ys[0])]
    distance = [math.inf] * count
    target = [None] * count
    joined = [False] * count
    joined[0] = True
    total = 0.0
    fresh = segments[:]
    for _ in range(count - 1):
        for index in range(count):
            if joined[index]:
                continue
            x, y = xs[index], ys[index]
            for x0, y0, x1, y1 in fresh:
                nx = min(max(x, min(x0, x1)), max(x0, x1))
                ny = min(max(y, min(y0, y1)), max(y0, y1))
                gap = abs(x - nx) + abs(y - ny)
                if gap < distance[index]:
                    distance[index] = gap
                    target[index] = (nx, ny)
        best = min((index for index in range(count) if not joined[index]), key=lambda index: distance[index])
        joined[best] = True
        total += distance[best]
        x, y = xs[best], ys[best]
        nx, ny = target[best]
        fresh = [(x, y, nx, y), (nx, y, nx, ny)]
    return total


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC and set_wire_rc values to extracted parasitics")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF at the typical corner")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--max-unmatched", type=float, default=0.01,
                        help="largest share of routed nets allowed without a SPEF net, and the reverse")
    parser.add_argument("--min-r2", type=float, default=0.9, help="smallest R^2 of the layer fits accepted")
    arguments = parser.parse_args()

    try:
        # Read the layout and the parasitics
        routing, cuts, vias, macros = read_lefs(arguments.lef)
        log(f"LEF: {len(routing)} routing layers, {len(vias)} vias, {len(macros)} macros")
        design, def_nets, unplaced = read_def(arguments.def_path, routing, cuts, vias, macros)
        log(f"DEF {arguments.def_path}: design {design}, {len(def_nets)} nets, {unplaced} pins without a location")
        spef_design, flow, cap_scale, spef_nets = read_spef(arguments.spef)
        log(f"SPEF {arguments.spef}: design {spef_design}, {len(spef_nets)} nets, capacitance unit {cap_scale:g} pF")
        if spef_design != design:
            raise InputError(f"the SPEF is of design {spef_design} and the DEF of {design}")
        if abs(cap_scale - 1.0) > 1e-9:
            log(f"note: capacitance unit {cap_scale:g} pF, so the fit is of a scaled corner and not of the typical one")

        # Match the routed signal nets
        routed = {name: net for name, net in def_nets.items()
                  if net["use"] not in ("POWER", "GROUND") and (net["length"] or net["vias"])}
        missing = [name for name in routed if name not in spef_nets]
        extra = [name for name in spef_nets if name not in def_nets]
        log(f"matched {len(routed) - len(missing)} routed nets; {len(missing)} routed nets not in the SPEF, "
            f"{len(extra)} SPEF nets not in the DEF")
        if len(missing) > arguments.max_unmatched * max(len(routed), 1) or len(extra) > arguments.max_unmatched * max(len(spef_nets), 1):
            raise InputError(f"the SPEF's nets do not match the DEF's (first missing {missing[:3]}, first extra {extra[:3]})")

        # Check that each net joins as many pins in both files
        differ = [name for name in routed if name in spef_nets and spef_nets[name]["pins"] != len(def_nets[name]["connections"])]
        log(f"{len(differ)} matched nets with another pin count in the SPEF than in the DEF")
        if len(differ) > arguments.max_unmatched * max(len(routed), 1):
            raise InputError(f"{len(differ)} nets join other pins in the SPEF than in the DEF (first {differ[:3]}): "
                             "is the SPEF of another version of the layout?")

        # Check what the SPEF totals hold
        worst_sum = max(abs(spef_nets[name]["total"] - spef_nets[name]["sum"]) / max(spef_nets[name]["total"], 1e-9)
                        for name in routed if name in spef_nets)
        loads = sum(net["loads"] for net in spef_nets.values())
        log(f"SPEF flow: {flow or 'none given'}; largest gap between a *D_NET total and its *CAP sum {worst_sum * 100:.3f}%; "
            f"*L pin loads {loads:g} pF")
        if "PIN_CAP NONE" in flow:
            log("the *D_NET totals hold wire capacitance alone (PIN_CAP NONE): no pin capacitance subtracted")
        elif loads > 0:
            log("the *D_NET totals include pin loads: subtracting the *CONN *L values")
            for net in spef_nets.values():
                net["total"] -= net["loads"]
        else:
            raise InputError("the SPEF may include pin capacitance and gives none to subtract (no PIN_CAP NONE, no *L)")
        if worst_sum > 0.01 and "PIN_CAP NONE" in flow:
            raise InputError(f"a *D_NET total differs from its *CAP sum by {worst_sum * 100:.1f}%")

        # Tabulate length per layer and vias per cut layer
        names = [name for name in routed if name in spef_nets]
        layers = [layer for layer in routing if sum(def_nets[name]["length"].get(layer, 0.0) for name in names) > 0]
        via_layers = [cut for cut in cuts if sum(def_nets[name]["vias"].get(cut, 0) for name in names) > 0]
        length = np.array([[def_nets[name]["length"].get(layer, 0.0) for layer in layers] for name in names])
        via_count = np.array([[def_nets[name]["vias"].get(cut, 0) for cut in via_layers] for name in names], dtype=float)
        cap = np.array([spef_nets[name]["total"] for name in names])
        res = np.array([spef_nets[name]["res"] for name in names])
        routed_length = length.sum(axis=1)
        pins = np.array([len(def_nets[name]["points"]) for name in names])
        is_clock = np.array([def_nets[name]["use"] == "CLOCK" or bool(CLOCK_NAME.search(name)) for name in names])
        widths = set().union(*(def_nets[name]["width"] for name in names))
        print(f"\nRouted nets: {len(names)} ({is_clock.sum()} clock), total {routed_length.sum():.0f} um, "
              f"{int(via_count.sum())} vias; explicit wire widths: {sorted(widths) or 'none'}")
        print(f"  {'layer':<10} {'um':>10} {'share':>7} {'clock um':>10}")
        for column, layer in enumerate(layers):
            print(f"  {layer:<10} {length[:, column].sum():10.0f} {length[:, column].sum() / routed_length.sum() * 100:6.1f}% "
                  f"{length[is_clock, column].sum():10.0f}")
        for column, cut in enumerate(via_layers):
            print(f"  {cut:<10} {int(via_count[:, column].sum()):10d} vias")

        # Keep columns with enough data to fit
        keep_layers = [column for column in range(len(layers)) if (length[:, column] > 0).sum() >= 50]
        keep_vias = [column for column in range(len(via_layers)) if (via_count[:, column] > 0).sum() >= 50]
        wires = length[:, keep_layers]
        matrix = np.hstack([wires, via_count[:, keep_vias]])
        wire_labels = [layers[column] for column in keep_layers]
        labels = wire_labels + [via_layers[column] for column in keep_vias]
        signal = ~is_clock
        print(f"\nFit on {signal.sum()} signal nets: capacitance on {' '.join(wire_labels)}, resistance on {' '.join(labels)}")

        # Fit capacitance on wire length and resistance on wire length and vias
        cap_fit = nnls(wires[signal], cap[signal])
        res_fit = nnls(matrix[signal], res[signal])
        fit = {label: [0.0, res_fit[column]] for column, label in enumerate(labels)}
        for column, label in enumerate(wire_labels):
            fit[label][0] = cap_fit[column]
        print(f"  {'column':<10} {'C fF/um':>10} {'R ohm/um or ohm/via':>20}")
        for label in labels:
            print(f"  {label:<10} {fit[label][0] * 1e3:10.4f} {fit[label][1]:20.4f}")
        cap_r2 = quality(wires[signal] @ cap_fit, cap[signal], routed_length[signal], "signal capacitance", "pF")
        res_r2 = quality(matrix[signal] @ res_fit, res[signal], routed_length[signal], "signal resistance", "ohm")
        if min(cap_r2, res_r2) < arguments.min_r2:
            raise InputError(f"the fit explains too little (R^2 {cap_r2:.3f} and {res_r2:.3f} against {arguments.min_r2}): "
                             "are the DEF and the SPEF of one database?")

        # Check the fit for terms it leaves out: via capacitance, and a
        # per-pin term that would hold pin capacitance left in the totals
        via_cap = nnls(matrix[signal], cap[signal])
        print("  capacitance with via columns: " + ", ".join(f"{label} {via_cap[column] * 1e3:.4f}" for column, label in enumerate(labels))
              + f" fF, R^2 {1 - ((cap[signal] - matrix[signal] @ via_cap) ** 2).sum() / ((cap[signal] - cap[signal].mean()) ** 2).sum():.4f}")
        with_pins = nnls(np.hstack([wires[signal], pins[signal, None].astype(float)]), cap[signal])
        print(f"  capacitance with a per-pin column: {with_pins[-1] * 1e3:.4f} fF a pin (cell input pins are 2 to 10 fF)")
        coupled = sum(spef_nets[name]["coupled"] for name in names) / cap.sum()
        print(f"  coupling capacitance is {coupled * 100:.1f}% of the total, counted at full value")

        # Apply the signal fit to the clock nets, then fit them alone
        if is_clock.sum():
            print(f"\nClock nets ({is_clock.sum()}) on the signal fit")
            quality(wires[is_clock] @ cap_fit, cap[is_clock], routed_length[is_clock], "clock capacitance", "pF")
            quality(matrix[is_clock] @ res_fit, res[is_clock], routed_length[is_clock], "clock resistance", "ohm")
            if is_clock.sum() >= 3 * len(labels):
                clock_cap_fit = nnls(wires[is_clock], cap[is_clock])
                clock_res_fit = nnls(matrix[is_clock], res[is_clock])
                print("  clock nets fitted alone, C fF/um: " + ", ".join(
                    f"{label} {clock_cap_fit[column] * 1e3:.4f}" for column, label in enumerate(wire_labels)))
                print("  clock nets fitted alone, R ohm: " + ", ".join(
                    f"{label} {clock_res_fit[column]:.3f}" for column, label in enumerate(labels)))

        # Compare routed length with the half-perimeter and a Steiner estimate
        hpwl = np.array([half_perimeter(def_nets[name]["points"]) for name in names])
        steiner = np.array([steiner_length(def_nets[name]["points"]) for name in names])
        located = np.array([len(def_nets[name]["points"]) == len(def_nets[name]["connections"]) for name in names])
        print(f"\nDetour: routed length against the pins' half-perimeter and Steiner estimate "
              f"({(~located).sum()} nets with an unlocated pin left out)")
        print(f"  {'nets':<8} {'Steiner um':>14} {'count':>6} {'Steiner sum':>12} {'routed/HPWL':>12} {'routed/Steiner':>15} {'median':>7}")
        for label, mask in (("signal", signal & located), ("clock", is_clock & located)):
            for low, high in LENGTH_BINS + ((0.0, math.inf),):
                part = mask & (steiner >= low) & (steiner < high)
                if part.sum() == 0:
                    continue
                span = f"{low:.0f}-{high:.0f}" if math.isfinite(high) else (f">{low:.0f}" if low > 0 else "all")
                ratio = routed_length[part] / np.where(steiner[part] > 0, steiner[part], np.nan)
                print(f"  {label:<8} {span:>14} {part.sum():6d} {steiner[part].sum():12.0f} "
                      f"{routed_length[part].sum() / max(hpwl[part].sum(), 1e-9):12.3f} "
                      f"{routed_length[part].sum() / max(steiner[part].sum(), 1e-9):15.3f} {np.nanmedian(ratio):7.3f}")

        # Derive one value a Steiner micron for each kind of net
        # Capacitance is the extracted total over the Steiner total, which is
        # the mean a routed micron times the detour ratio. Resistance is fitted
        # by least squares through zero on Steiner length, which weights the
        # long nets whose wire resistance moves delay; the via stacks at the pins
        # of short nets, which dominate their resistance, are left below it.
        wire_rc = {}
        for label, mask in (("signal", signal & located), ("clock", is_clock & located)):
            if mask.sum() == 0:
                continue
            detour = routed_length[mask].sum() / steiner[mask].sum()
            capacitance = cap[mask].sum() / steiner[mask].sum()
            resistance = nnls(steiner[mask, None], res[mask])[0]
            wire_part = (wires[mask] @ res_fit[:len(wire_labels)]).sum() / steiner[mask].sum()
            wire_rc[label] = (resistance, capacitance, detour)
            print(f"\nset_wire_rc -{label}: {capacitance * 1e3:.4f} fF/um, {resistance:.4f} ohm/um a Steiner micron")
            print(f"  capacitance: {cap[mask].sum() / routed_length[mask].sum() * 1e3:.4f} fF a routed micron times detour {detour:.3f}")
            print(f"  resistance: wire {wire_part:.4f} ohm a Steiner micron (layer fit times detour), the rest vias")
            quality(capacitance * steiner[mask], cap[mask], routed_length[mask], f"{label} capacitance on Steiner length", "pF")
            quality(resistance * steiner[mask], res[mask], routed_length[mask], f"{label} resistance on Steiner length", "ohm")
        if "signal" not in wire_rc:
            raise InputError("no signal net with every pin located")

        # Write the Tcl values in the flow's units: kilohm and picofarad
        with open(arguments.out, "w") as handle:
            handle.write(f"# Generated by scripts/fit_wire_rc.py from {arguments.def_path} and {arguments.spef}\n")
            handle.write("# Resistance in kilohm and capacitance in pF, a micron of wire or a via cut; typical corner\n\n")
            handle.write("set wire_fit_layers {\n")
            for label in wire_labels:
                handle.write(f"  {label} {{resistance {fit[label][1] * 1e-3:.5e} capacitance {fit[label][0]:.5e}}}\n")
            handle.write("}\n\nset wire_fit_vias {\n")
            for label in labels[len(wire_labels):]:
                handle.write(f"  {label} {{resistance {fit[label][1] * 1e-3:.5e}}}\n")
            handle.write("}\n\n")
            for label, (resistance, capacitance, detour) in wire_rc.items():
                handle.write(f"set wire_fit_{label} {{resistance {resistance * 1e-3:.5e} capacitance {capacitance:.5e} detour {detour:.4f}}}\n")
        log(f"wrote {arguments.out}")
    except InputError as error:
        print(f"fit_wire_rc: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
