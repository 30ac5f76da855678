#!/usr/bin/env python3
"""Holds a placed engine to its floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

MACRO = "fakeram_256x128"
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path, settings=None):
    """Assignments of a flow settings file, with the files that it includes
    by its own folder ($(dir $(lastword $(MAKEFILE_LIST))))"""
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(folder, included.group(1)), settings)
            continue
        if re.match(r"^\s*-?include\b", line):
            raise ValueError(f"{path}: include that names no file beside the settings: {line.strip()}")
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def netlist_cell_area(path, sizes):
    area = 0.0
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\($", open(path).read(), re.M):
        master = match.group(1)
        if master in sizes and not master.startswith("fakeram"):
            width, height = sizes[master]
            area += width * height
    return area


def def_sections(path):
    """Statements of each DEF section, split at semicolons."""
    sections = {}
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            else:
                sections.setdefault("HEADER", []).append(words)
            continue
        if words[:2] == ["END", current]:
            current = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            sections[current].append(statement)
            statement = []
    return sections


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    check = Check()
    settings = read_settings(options.config)
    sizes = read_lef_sizes(options.lef)
    sections = def_sections(options.def_path)

    # Units and outline
    units = 1000
    die = None
    rows = []
    for words in sections["HEADER"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [number / units for number in numbers]
        elif words[0] == "ROW":
            rows.append(words)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    check.expect(die is not None and all(abs(a - b) < 1e-3 for a, b in zip(die, die_setting)),
                 f"die {die} differs from DIE_AREA {die_setting}")
    die_west, die_south, die_east, die_north = die
    core_west, core_south, core_east, core_north = core
    core_width = core_east - core_west
    core_height = core_north - core_south

    # Aspect ratio
    check.expect(abs(core_width / core_height - 2.0) < 0.005,
                 f"core {core_width:.3f} x {core_height:.3f} is not 2:1")
    check.expect(abs((die_east - die_west) / (die_north - die_south) - 2.0) < 0.005,
                 "die is not 2:1")

    # Starting utilization
    components = {}
    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        placement = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placement = (word, int(words[index + 2]) / units, int(words[index + 3]) / units,
                             words[index + 5])
        components[name] = (master, placement)
    macros = {name: value for name, value in components.items() if value[0] == MACRO}
    macro_width, macro_height = sizes[MACRO]
    cell_area = netlist_cell_area(options.netlist, sizes)
    utilization = 100.0 * (cell_area + len(macros) * macro_width * macro_height) / (core_width * core_height)
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not {TARGET_UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")

    # DoG buffers
    boxes = []
    check.expect(len(macros) == 4, f"{len(macros)} {MACRO} placed, four planned")
    for name, (master, placement) in sorted(macros.items()):
        if not check.expect(placement and placement[0] == "FIXED", f"{name} is not fixed"):
            continue
        _, x, y, orientation = placement
        box = (x, y, x + macro_width, y + macro_height)
        boxes.append((name, box, orientation))
        check.expect(core_west - 1e-3 <= box[0] and box[2] <= core_east + 1e-3
                     and core_south - 1e-3 <= box[1] and box[3] <= core_north + 1e-3,
                     f"{name} lies outside the core")
        check.expect(abs(y - core_south) < 1e-3, f"{name} is not flush with the south edge")
        west_end = x + macro_width / 2 < (core_west + core_east) / 2
        wanted = "FN" if west_end else "N"
        check.expect(orientation == wanted,
                     f"{name} is {orientation}, {wanted} turns its pins inward")
    for end, edge in (("west", core_west), ("east", core_east)):
        middle = (core_west + core_east) / 2
        pair = sorted(box for _, box, _ in boxes if ((box[0] + box[2]) / 2 < middle) == (end == "west"))
        if not check.expect(len(pair) == 2, f"{len(pair)} DoG buffers at the {end} end, two planned"):
            continue
        outer = pair[0] if end == "west" else pair[1]
        check.expect(abs((outer[0] if end == "west" else outer[2]) - edge) < 1e-3,
                     f"outer DoG buffer at the {end} end is not flush with the core edge")
        channel = (pair[1][0] - pair[0][2])
        if not check.expect(channel >= 2.0, f"{end} pair has no pin-access channel ({channel:.2f} um)"):
            continue

        # Keep-outs
        covered = False
        for words in sections.get("BLOCKAGES", []):
            if words[1] != "PLACEMENT" or "RECT" not in words:
                continue
            index = words.index("RECT")
            numbers = [int(word) / units for word in words[index + 1:] if re.fullmatch(r"-?\d+", word)]
            x1, y1, x2, y2 = numbers[:4]
            if x1 <= pair[0][0] + 1e-3 and pair[1][2] - 1e-3 <= x2 and y1 <= core_south + 1e-3 \
                    and pair[0][3] <= y2:
                covered = True
        check.expect(covered, f"no placement blockage over the {end} pair and its channel")
        for words in rows:
            x, y = int(words[3]) / units, int(words[4]) / units
            count = int(words[7]) if words[6] == "DO" else 1
            step = int(words[11]) / units if "STEP" in words else 0.0
            row_east = x + count * step
            if y < pair[0][3] and x < pair[1][2] and row_east > pair[0][0]:
                check.failures.append(f"row {words[1]} runs into the {end} pair")

    # Pins
    layers = set()
    for words in sections["PINS"]:
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        layers.add(layer)
        status = next((word for word in words if word in ("PLACED", "FIXED")), None)
        if not check.expect(status is not None, f"pin {name} is not placed"):
            continue
        index = words.index(status)
        x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        check.expect(abs(y - die_north) < 0.5, f"pin {name} is not on the north edge ({x:.2f}, {y:.2f})")
        check.expect(x > (die_west + die_east) / 2, f"pin {name} is not at the east end ({x:.2f})")

    # Routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER")
    check.expect(top_layer == "M6", f"MAX_ROUTING_LAYER is {top_layer}, M6 planned")
    for words in sections.get("SPECIALNETS", []) + sections.get("NETS", []):
        layers.update(word for word in words if word in LAYER_ORDER)
    above = sorted(layer for layer in layers if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6"))
    check.expect(not above, f"shapes above M6: {above}")

    # Scan chains
    pins_of_net = {}
    net_of_pin = {}
    for words in sections["NETS"]:
        net = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        pins_of_net[net] = connections
        for connection in connections:
            net_of_pin[connection] = net

    def next_in_chain(net, port):
        """Scan input or port that a chain net reaches, through buffers and inverters."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in pins_of_net.get(current, []):
                if instance == "PIN":
                    if pin == port:
                        return ("port", pin)
                    continue
                master = components.get(instance, ("",))[0]
                if pin == "SI":
                    return ("flop", instance)
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = net_of_pin.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return (None, None)

    chain_count = int(settings["SCAN_CHAINS"].split()[1])
    lengths = []
    on_chains = set()
    for index in range(chain_count):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = net_of_pin.get(("PIN", port_in))
        length = 0
        ended = False
        while net and length <= len(components):
            kind, name = next_in_chain(net, port_out)
            if kind == "port":
                ended = True
                break
            if kind is None:
                break
            if not check.expect(name not in on_chains, f"{name} is on two chains"):
                break
            on_chains.add(name)
            length += 1
            net = net_of_pin.get((name, "QN"))
        check.expect(ended and length > 0, f"chain {index} does not run from {port_in} to {port_out}")
        lengths.append(length)
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if master.startswith("DFFHQ")]
    check.expect(scan_flops == on_chains, f"{len(scan_flops - on_chains)} scan flops off the chains")
    check.expect(not plain_flops, f"{len(plain_flops)} flops without scan, first {plain_flops[:1]}")
    if lengths:
        spread = max(lengths) - min(lengths)
        check.expect(spread <= max(1, math.ceil(0.01 * max(lengths))),
                     f"chain lengths {lengths} are not about equal")

    print(f"core {core_width:.2f} x {core_height:.2f} um, starting utilization {utilization:.2f}%, "
          f"{len(macros)} DoG buffers, chains {lengths}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
