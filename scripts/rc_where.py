#!/usr/bin/env python3
# ==============================================================================
# rc_where.py    Where the global-route estimate parts from extraction
# ==============================================================================

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_fit  # noqa: E402

LONG_UM = rc_fit.CAP_LENGTH_UM
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PITCH_UM = {"li1": 0.46, "met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
# Pin-access stubs end at a cell pin and are no longer than this
STUB_UM = 1.5
PERCENTILES = (5, 50, 95)
GCELL_UM = 6.9


def fail(message):
    rc_fit.fail(message)


# ==============================================================================
# Readers
# ==============================================================================

def read_spef_split(path):
    """Net name to (ground fF, coupling fF) from the *CAP sections."""
    nets = {}
    names = {}
    scale = None
    section = ""
    name = None
    ground = coupling = 0.0
    with open(rc_fit.need(path)) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key.startswith("*") and not key[1:].isdigit():
                if key == "*C_UNIT":
                    scale = float(words[1]) * rc_fit.UNITS[words[2].upper()]
                elif key == "*D_NET":
                    name = rc_fit.plain(names.get(words[1], words[1]))
                    ground = coupling = 0.0
                elif key == "*END":
                    nets[name] = (ground, coupling)
                    name = None
                section = key
                continue
            if section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*CAP":
                if len(words) == 3:
                    ground += float(words[2]) * scale
                elif len(words) == 4:
                    coupling += float(words[3]) * scale
                else:
                    fail(f"{path}:{number}: unparsed capacitor: {line.strip()}")
    return nets


def def_statements(path, section):
    """Statements of one DEF section, as word lists."""
    with open(rc_fit.need(path)) as text:
        inside = False
        words = []
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if words and words[-1] == ";":
                yield words
                words = []
    fail(f"{path} has no {section} section")


def read_def_routes(path):
    """Per net: wire segments, pin-access points and via counts of the detailed route."""
    nets = {}
    units = None
    with open(rc_fit.need(path)) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if not units:
        fail(f"{path} has no UNITS")
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            fail(f"{path}: unparsed net statement {' '.join(words[:6])}")
        name = rc_fit.plain(words[1])
        segments = []
        pins = []
        vias = {}
        position = 0
        pin_count = 0
        while position < len(words) and words[position] != "+":
            if words[position] == "(":
                pin_count += 1
            position += 1
        layer = None
        points = []

        def close_path():
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                segments.append((layer, x1 / units, y1 / units, x2 / units, y2 / units))

        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                close_path()
                layer = words[position + 1]
                points = []
                position += 2
                continue
            if word == "(":
                end = words.index(")", position)
                inner = words[position + 1:end]
                if points and inner[0] == "*":
                    x = points[-1][0]
                else:
                    x = float(inner[0])
                if points and inner[1] == "*":
                    y = points[-1][1]
                else:
                    y = float(inner[1])
                if layer is not None and words[position - 1] != "RECT":
                    points.append((x, y))
                position = end + 1
                continue
            if word == "RECT":
                end = words.index(")", position)
                position = end + 1
                continue
            if layer is not None and (word.endswith("_PR") or "_PR_" in word or word.startswith("via")):
                vias[word] = vias.get(word, 0) + 1
                if word.startswith("L1M1") and points:
                    pins.append((points[-1][0] / units, points[-1][1] / units))
            position += 1
        close_path()
        nets[name] = (segments, pins, vias, pin_count)
    return nets


def read_guides(path):
    """Net name to guide rectangles (layer, x1, y1, x2, y2) in um."""
    guides = {}
    with open(rc_fit.need(path)) as text:
        name = None
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                name = None
                continue
            if len(words) == 1:
                name = rc_fit.plain(words[0])
                guides[name] = []
                continue
            if len(words) != 5 or name is None:
                fail(f"{path}:{number}: unparsed guide: {line.strip()}")
            guides[name].append((words[4],) + tuple(float(word) / 1000.0 for word in words[:4]))
    return guides


# ==============================================================================
# Density maps
# ==============================================================================

class Grid:
    def __init__(self, size, width, height):
        self.size = size
        self.columns = int(width / size) + 2
        self.rows = int(height / size) + 2
        self.maps = {name: numpy.zeros((self.columns, self.rows)) for name in LAYERS}

    def cells(self, x1, y1, x2, y2):
        """Bins crossed by a horizontal or vertical segment, with the length in each."""
        size = self.size
        if abs(y2 - y1) < 1e-9:
            low, high = sorted((x1, x2))
            row = int(y1 / size)
            first, last = int(low / size), int(high / size)
            for column in range(first, last + 1):
                part = min(high, (column + 1) * size) - max(low, column * size)
                if part > 0:
                    yield column, row, part
        else:
            low, high = sorted((y1, y2))
            column = int(x1 / size)
            first, last = int(low / size), int(high / size)
            for row in range(first, last + 1):
                part = min(high, (row + 1) * size) - max(low, row * size)
                if part > 0:
                    yield column, row, part

    def add(self, layer, x1, y1, x2, y2, weight=1.0):
        grid = self.maps[layer]
        for column, row, part in self.cells(x1, y1, x2, y2):
            grid[column, row] += part * weight


def net_density(grid, segments, own):
    """Length-weighted use of the tracks by other nets along the net, per layer and overall."""
    total = 0.0
    weighted = 0.0
    for layer, x1, y1, x2, y2 in segments:
        tracks = grid.size / PITCH_UM[layer]
        for column, row, part in grid.cells(x1, y1, x2, y2):
            others = grid.maps[layer][column, row] - own[layer].get((column, row), 0.0)
            weighted += part * others / (tracks * grid.size)
            total += part
    return weighted / total if total else 0.0


def own_map(grid, segments):
    own = {name: {} for name in LAYERS}
    for layer, x1, y1, x2, y2 in segments:
        for column, row, part in grid.cells(x1, y1, x2, y2):
            own[layer][(column, row)] = own[layer].get((column, row), 0.0) + part
    return own


# ==============================================================================
# Tables
# ==============================================================================

def spread(values):
    values = numpy.asarray(values)
    values = values[numpy.isfinite(values)]
    if not len(values):
        return "       n/a"
    return " ".join(f"{value:7.3f}" for value in numpy.percentile(values, PERCENTILES))


def share_within(ratio, tolerance=rc_fit.CAP_TOLERANCE):
    return float((numpy.abs(ratio - 1.0) <= tolerance).mean())


def huber(design, target):
    """Huber fit of the relative residuals, values of either sign."""
    scaled = design / target[:, None]
    goal = numpy.ones(len(target))
    weights = numpy.ones(len(target))
    values = numpy.zeros(design.shape[1])
    for _ in range(50):
        root = numpy.sqrt(weights)
        new_values, *_ = numpy.linalg.lstsq(scaled * root[:, None], goal * root, rcond=None)
        residual = goal - scaled @ new_values
        scale = 1.4826 * numpy.median(numpy.abs(residual - numpy.median(residual)))
        weights = numpy.minimum(1.0, 1.345 * max(scale, 1e-9) / numpy.maximum(numpy.abs(residual), 1e-12))
        converged = numpy.allclose(new_values, values, rtol=1e-7, atol=0)
        values = new_values
        if converged:
            break
    return values


def main():
    parser = argparse.ArgumentParser(prog="rc_where.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--features", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", action="append", required=True, help="LABEL=DIR")
    parser.add_argument("--nets-out", required=True)
    arguments = parser.parse_args()

    names, columns, _, _, matrix = rc_fit.read_features(arguments.features)
    index_of = {name: index for index, name in enumerate(names)}
    extracted = rc_fit.read_spef(arguments.spef)
    split = read_spef_split(arguments.spef)
    routed = rc_fit.read_lengths(Path(arguments.extracted) / "lengths.txt")
    kinds = rc_fit.read_nets(Path(arguments.extracted) / "nets.txt")
    estimates = {}
    for item in arguments.estimate:
        label, folder = item.split("=", 1)
        estimates[label] = rc_fit.read_spef(Path(folder) / "estimate.spef")
    print(f"read {len(names)} estimated nets, {len(extracted)} extracted nets")

    routes = read_def_routes(arguments.def_file)
    guides = read_guides(arguments.guide)
    print(f"read {len(routes)} routed nets from the DEF, {len(guides)} guided nets")

    # Routed-length check of the DEF reader against report_wire_length
    long_nets = sorted(name for name, length in routed.items()
                       if length > LONG_UM and name in index_of and name in extracted and name in routes)
    worst = 0.0
    for name in long_nets:
        length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in routes[name][0])
        worst = max(worst, abs(length - routed[name]) / routed[name])
    print(f"{len(long_nets)} nets over {LONG_UM:g} um; DEF lengths match the detailed-route report to {worst:.2%}")
    if worst > 0.02:
        fail("the DEF reader does not reproduce the routed lengths")

    # Track use of the detailed route and of the guides, per gcell
    width = max(max(max(x1, x2) for _, x1, _, x2, _ in segments) for segments, *_ in routes.values() if segments)
    height = max(max(max(y1, y2) for _, _, y1, _, y2 in segments) for segments, *_ in routes.values() if segments)
    grid = Grid(GCELL_UM, width, height)
    for segments, *_ in routes.values():
        for layer, x1, y1, x2, y2 in segments:
            if layer in grid.maps:
                grid.add(layer, x1, y1, x2, y2)
    guide_grid = Grid(GCELL_UM, width, height)
    for rectangles in guides.values():
        for layer, x1, y1, x2, y2 in rectangles:
            if layer not in guide_grid.maps:
                continue
            # A guide rectangle is one gcell wide, so it counts once per gcell along its length
            if x2 - x1 >= y2 - y1:
                guide_grid.add(layer, x1, (y1 + y2) / 2, x2, (y1 + y2) / 2, 1.0 / guide_grid.size)
            else:
                guide_grid.add(layer, (x1 + x2) / 2, y1, (x1 + x2) / 2, y2, 1.0 / guide_grid.size)

    # Per-net figures
    rows = []
    for name in long_nets:
        segments, pins, vias, pin_count = routes[name]
        segments = [segment for segment in segments if segment[0] in PITCH_UM]
        row = matrix[index_of[name]]
        grt = {layer: row[columns.index(layer)] for layer in LAYERS if layer in columns}
        # The estimator's wire from each cell pin to the centre of its gcell
        pin_wire = sum(abs(x - (int(x / GCELL_UM) + 0.5) * GCELL_UM) + abs(y - (int(y / GCELL_UM) + 0.5) * GCELL_UM)
                       for x, y in set(pins))
        drt = {layer: 0.0 for layer in LAYERS}
        for layer, x1, y1, x2, y2 in segments:
            drt[layer] += abs(x2 - x1) + abs(y2 - y1)
        pin_points = set(pins)
        stub = 0.0
        for layer, x1, y1, x2, y2 in segments:
            length = abs(x2 - x1) + abs(y2 - y1)
            if layer == "met1" and length <= STUB_UM and ((x1, y1) in pin_points or (x2, y2) in pin_points):
                stub += length
        own = own_map(grid, segments)
        density = net_density(grid, segments, own)
        # Guide use along the net's own guides, one track a net, in tracks per gcell
        guide_use = 0.0
        guide_length = 0.0
        for layer, x1, y1, x2, y2 in guides.get(name, []):
            if layer not in PITCH_UM:
                continue
            tracks = guide_grid.size / PITCH_UM[layer]
            if x2 - x1 >= y2 - y1:
                cells = guide_grid.cells(x1, (y1 + y2) / 2, x2, (y1 + y2) / 2)
            else:
                cells = guide_grid.cells((x1 + x2) / 2, y1, (x1 + x2) / 2, y2)
            for column, row_index, part in cells:
                guide_use += part * (guide_grid.maps[layer][column, row_index] - 1.0) / tracks
                guide_length += part
        ground, coupling = split[name]
        rows.append({
            "name": name,
            "kind": kinds[name][0] if name in kinds else "signal",
            "pins": pin_count,
            "routed": routed[name],
            "grt": grt,
            "pin_wire": pin_wire,
            "drt": drt,
            "vias": sum(vias.values()),
            "pin_vias": len(pins),
            "stub": stub,
            "density": density,
            "guide_use": guide_use / guide_length if guide_length else 0.0,
            "extracted": extracted[name][0],
            "ground": ground,
            "coupling": coupling,
            "estimate": {label: estimate[name][0] for label, estimate in estimates.items() if name in estimate},
        })

    write_nets(arguments.nets_out, rows, estimates)
    report(rows, estimates)
    report_short(routed, extracted, estimates)


def write_nets(path, rows, estimates):
    labels = list(estimates)
    with open(path, "w") as table:
        table.write("# generated by scripts/rc_where.py\n")
        table.write("net kind pins routed_um " + " ".join(f"grt_{layer}" for layer in LAYERS) + " "
                    + " ".join(f"drt_{layer}" for layer in LAYERS)
                    + " vias pin_vias stub_um density guide_use ext_ff ground_ff coupling_ff "
                    + " ".join(f"est_{label}" for label in labels) + "\n")
        for row in rows:
            table.write(" ".join([row["name"], row["kind"], str(row["pins"]), f"{row['routed']:.3f}"]
                                 + [f"{row['grt'].get(layer, 0.0):.3f}" for layer in LAYERS]
                                 + [f"{row['drt'][layer]:.3f}" for layer in LAYERS]
                                 + [str(row["vias"]), str(row["pin_vias"]), f"{row['stub']:.3f}",
                                    f"{row['density']:.4f}", f"{row['guide_use']:.4f}",
                                    f"{row['extracted']:.4f}", f"{row['ground']:.4f}", f"{row['coupling']:.4f}"]
                                 + [f"{row['estimate'].get(label, float('nan')):.4f}" for label in labels]) + "\n")


def report(rows, estimates):
    count = len(rows)
    print()
    print(f"Layer length, global route (estimator) over detailed route, {count} nets over {LONG_UM:g} um")
    print(f"  {'layer':<6} {'grt um':>10} {'drt um':>10} {'ratio':>7}   net ratio 5/50/95%    nets on layer")
    for layer in LAYERS:
        grt = numpy.array([row["grt"].get(layer, 0.0) for row in rows])
        drt = numpy.array([row["drt"][layer] for row in rows])
        both = (grt > 0) & (drt > 0)
        ratio = grt[both] / drt[both]
        if not grt.sum() and not drt.sum():
            continue
        total = grt.sum() / drt.sum() if drt.sum() else float("nan")
        print(f"  {layer:<6} {grt.sum():10.0f} {drt.sum():10.0f} {total:7.3f}   {spread(ratio)}  {both.sum():6d}")
    grt_total = numpy.array([sum(row["grt"].values()) for row in rows])
    drt_total = numpy.array([sum(row["drt"].values()) for row in rows])
    print(f"  {'all':<6} {grt_total.sum():10.0f} {drt_total.sum():10.0f} {grt_total.sum() / drt_total.sum():7.3f}   "
          f"{spread(grt_total / drt_total)}")

    # The estimator adds a wire from each pin to its gcell centre, on the layer above the pin
    pin_wire = numpy.array([row["pin_wire"] for row in rows])
    pin_vias = numpy.array([row["pin_vias"] for row in rows])
    print()
    print("Estimator length split: global-route segments and pin wires to the gcell centres, 5/50/95%")
    print(f"  pin wire per cell pin (um)              {spread(pin_wire / numpy.maximum(pin_vias, 1))}")
    print(f"  pin wire share of estimator length      {spread(pin_wire / grt_total)}")
    print(f"  segments over detailed-route length     {spread((grt_total - pin_wire) / drt_total)}")
    print(f"  estimator over detailed-route length    {spread(grt_total / drt_total)}")
    print(f"  pin wire in all, um                     {pin_wire.sum():10.0f}, against {grt_total.sum() - drt_total.sum():.0f} um "
          f"of estimator length over the detailed route")

    stub = numpy.array([row["stub"] for row in rows])
    pins = numpy.array([row["pins"] for row in rows])
    coupling = numpy.array([row["coupling"] for row in rows])
    extracted_cap = numpy.array([row["extracted"] for row in rows])
    density = numpy.array([row["density"] for row in rows])
    guide_use = numpy.array([row["guide_use"] for row in rows])
    print()
    print("Pin access and coupling, 5/50/95%")
    print(f"  pin-access met1 share of routed length  {spread(stub / drt_total)}")
    print(f"  pins per net                            {spread(pins)}")
    print(f"  coupling share of extracted C           {spread(coupling / extracted_cap)}")
    print(f"  extracted C per routed um (fF/um)       {spread(extracted_cap / drt_total)}")
    print(f"  detailed-route track use, other nets    {spread(density)}")
    print(f"  guide use along the net, tracks         {spread(guide_use)}")
    print(f"  correlation of C/um with track use      {numpy.corrcoef(extracted_cap / drt_total, density)[0, 1]:+.3f}")
    print(f"  correlation of C/um with guide use      {numpy.corrcoef(extracted_cap / drt_total, guide_use)[0, 1]:+.3f}")
    print(f"  correlation of track use and guide use  {numpy.corrcoef(density, guide_use)[0, 1]:+.3f}")

    # Decomposition of estimate over extraction
    grt_matrix = numpy.array([[row["grt"].get(layer, 0.0) for layer in LAYERS] for row in rows])
    drt_matrix = numpy.array([[row["drt"][layer] for layer in LAYERS] for row in rows])
    active = [position for position in range(len(LAYERS)) if drt_matrix[:, position].sum() > 0.002 * drt_matrix.sum()]
    drt_cap = huber(drt_matrix[:, active], extracted_cap)
    drt_model = drt_matrix[:, active] @ drt_cap
    print()
    print("Per-um capacitance fitted on the detailed route's own layer lengths (fF/um): "
          + ", ".join(f"{LAYERS[position]} {value:.4f}" for position, value in zip(active, drt_cap)))

    print()
    print("Estimate over extraction, wire C, nets over 100 um")
    print(f"  {'estimate':<28} {'within 8%':>9}  ratio 5/50/95%")
    for label in estimates:
        estimate = numpy.array([row["estimate"].get(label, numpy.nan) for row in rows])
        ratio = estimate / extracted_cap
        print(f"  {label:<28} {share_within(ratio):9.1%}  {spread(ratio)}")
    ratio = drt_model / extracted_cap
    print(f"  {'drt lengths, layer fit':<28} {share_within(ratio):9.1%}  {spread(ratio)}")

    # Factors of log(estimate/extracted): length, layer mix, per-um extraction
    for label in estimates:
        estimate = numpy.array([row["estimate"].get(label, numpy.nan) for row in rows])
        total = numpy.log(estimate / extracted_cap)
        length = numpy.log(grt_total / drt_total)
        per_um_grt = estimate / grt_total
        per_um_drt = drt_model / drt_total
        mix = numpy.log(per_um_grt / per_um_drt)
        local = numpy.log(drt_model / extracted_cap)
        print()
        print(f"Factors of log(estimate / extraction), {label}")
        print(f"  {'factor':<42} {'std':>6} {'share of var':>12}  5/50/95% of exp")
        variance = numpy.var(total)
        segments = numpy.log((grt_total - pin_wire) / drt_total)
        pins_part = numpy.log(grt_total / (grt_total - pin_wire))
        for text, part in (("total", total),
                           ("routed length, grt over drt", length),
                           ("  of it, segments over drt length", segments),
                           ("  of it, pin wires to gcell centres", pins_part),
                           ("layer mix, C/um of grt over drt layers", mix),
                           ("extraction against drt layer fit", local)):
            covariance = numpy.cov(part, total)[0, 1]
            print(f"  {text:<42} {numpy.std(part):6.3f} {covariance / variance:12.1%}  {spread(numpy.exp(part))}")
        print("  share of var: covariance with the total over its variance, so the shares add to 100%")

    # Models fitted on these nets, each judged on the half it was not fitted on
    pin_column = pins[:, None].astype(float)
    grt_layers = grt_matrix[:, active]
    drt_layers = drt_matrix[:, active]
    models = {
        "grt layers": grt_layers,
        "grt layers, pin term": numpy.hstack([grt_layers, pin_column]),
        "grt layers by guide use": numpy.hstack([grt_layers, grt_layers * guide_use[:, None]]),
        "grt layers by guide use, pin term": numpy.hstack([grt_layers, grt_layers * guide_use[:, None], pin_column]),
        "drt layers": drt_layers,
        "drt layers, pin term": numpy.hstack([drt_layers, pin_column]),
        "drt layers by guide use": numpy.hstack([drt_layers, drt_layers * guide_use[:, None]]),
        "drt layers by track use": numpy.hstack([drt_layers, drt_layers * density[:, None]]),
    }
    half = numpy.arange(count) % 2 == 0
    print()
    print("Models of the extracted wire C, fitted on even nets and judged on odd nets over 100 um")
    print(f"  {'model':<36} {'within 8%':>9}  ratio 5/50/95%          std of log")
    for text, design in models.items():
        values = huber(design[half], extracted_cap[half])
        ratio = design[~half] @ values / extracted_cap[~half]
        print(f"  {text:<36} {share_within(ratio):9.1%}  {spread(ratio)}  {numpy.std(numpy.log(ratio)):6.3f}")
    print("  grt: estimator lengths; drt: detailed-route lengths; guide use: other nets' guides along the net")

    # Classes
    classes = {
        "signal 100-200 um": lambda row: row["kind"] == "signal" and row["routed"] <= 200,
        "signal 200-500 um": lambda row: row["kind"] == "signal" and 200 < row["routed"] <= 500,
        "signal 500-1000 um": lambda row: row["kind"] == "signal" and 500 < row["routed"] <= 1000,
        "signal over 1000 um": lambda row: row["kind"] == "signal" and row["routed"] > 1000,
        "signal, 2 pins": lambda row: row["kind"] == "signal" and row["pins"] <= 2,
        "signal, 3-5 pins": lambda row: row["kind"] == "signal" and 3 <= row["pins"] <= 5,
        "signal, over 5 pins": lambda row: row["kind"] == "signal" and row["pins"] > 5,
        "clock": lambda row: row["kind"].startswith("clock"),
    }
    for label in estimates:
        print()
        print(f"By net class, {label}: estimate over extraction; grt over drt length; met1 grt over drt")
        print(f"  {'class':<22} {'nets':>6} {'within 8%':>9}  {'C ratio 5/50/95%':<24} "
              f"{'length 5/50/95%':<24} {'met1 5/50/95%':<24} coupling 50%")
        for text, test in classes.items():
            members = [row for row in rows if test(row)]
            if not members:
                continue
            estimate = numpy.array([row["estimate"].get(label, numpy.nan) for row in members])
            cap = numpy.array([row["extracted"] for row in members])
            grt_sum = numpy.array([sum(row["grt"].values()) for row in members])
            drt_sum = numpy.array([sum(row["drt"].values()) for row in members])
            met1 = numpy.array([row["grt"].get("met1", 0.0) / row["drt"]["met1"] if row["drt"]["met1"] > 0 else numpy.nan
                                for row in members])
            couple = numpy.array([row["coupling"] / row["extracted"] for row in members])
            print(f"  {text:<22} {len(members):6d} {share_within(estimate / cap):9.1%}  {spread(estimate / cap):<24} "
                  f"{spread(grt_sum / drt_sum):<24} {spread(met1):<24} {numpy.median(couple):7.3f}")


def report_short(routed, extracted, estimates):
    """Every net with a routed length, by length class."""
    print()
    print("Estimate over extraction by routed length, every net, wire C")
    print(f"  {'estimate':<10} {'class um':<10} {'nets':>6} {'within 8%':>9}  ratio 5/50/95%          sum ratio")
    for label, estimate in estimates.items():
        for low, high in ((0, 20), (20, 50), (50, 100), (100, None)):
            members = [name for name, length in routed.items()
                       if length >= low and (high is None or length < high)
                       and name in estimate and name in extracted and extracted[name][0] > 0]
            ratio = numpy.array([estimate[name][0] / extracted[name][0] for name in members])
            total = sum(estimate[name][0] for name in members) / sum(extracted[name][0] for name in members)
            text = f"{low}-{high}" if high else f"{low}+"
            print(f"  {label:<10} {text:<10} {len(members):6d} {share_within(ratio):9.1%}  {spread(ratio)}  {total:8.3f}")


if __name__ == "__main__":
    main()
