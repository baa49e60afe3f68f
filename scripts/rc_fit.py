#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py    Layer RC fit and extraction correlation
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

CAP_TOLERANCE = 0.08
CAP_FRACTION = 0.90
CAP_LENGTH_UM = 100.0
SLACK_PATHS = 200
SLACK_TOLERANCE_NS = 0.250

# Nets shorter than this are mostly pin access and stay out of the fit
FIT_LENGTH_UM = 20.0
# A layer or cut with less than this share of the routing keeps its old value
FIT_SHARE = 0.002
# Nets of the routed database that the global route does not have, at most
NEW_NET_SHARE = 0.01


def fail(message):
    print(f"rc_fit: FAIL, {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# ==============================================================================
# Readers
# ==============================================================================

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Net name to (capacitance fF, sum of resistors ohm)."""
    nets = {}
    names = {}
    cap_scale = res_scale = None
    section = ""
    name = None
    cap = res = 0.0
    with open(need(path)) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key.startswith("*") and not key[1:].isdigit():
                if key == "*C_UNIT":
                    cap_scale = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*D_NET":
                    if name is not None:
                        fail(f"{path}:{number}: *D_NET inside net {name}")
                    if cap_scale is None or res_scale is None:
                        fail(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                    name = plain(names.get(words[1], words[1]))
                    cap = float(words[2]) * cap_scale
                    res = 0.0
                elif key == "*END":
                    if name is None:
                        fail(f"{path}:{number}: *END outside a net")
                    if name in nets:
                        fail(f"{path}: net {name} is written twice")
                    nets[name] = (cap, res)
                    name = None
                section = key
                continue
            if section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"{path}:{number}: unparsed resistor: {line.strip()}")
                res += float(words[3]) * res_scale
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    fail(f"{path}:{number}: unparsed capacitor: {line.strip()}")
    if name is not None:
        fail(f"{path}: net {name} has no *END")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def read_lengths(path, by_layer=False):
    """Net name to total routed length in um, from report_wire_length.

    With by_layer, the lengths by layer come as well, with the layer names.
    """
    lengths = {}
    layers = {}
    with open(need(path)) as table:
        header = table.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail(f"{path}: unexpected header {' '.join(header)}")
        names = [word[:-3] for word in header[5:] if word.endswith("_wl")]
        if len(names) != len(header) - 5:
            fail(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != len(header) or words[0] not in ("grt:", "drt:"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            name = plain(words[1])
            lengths[name] = float(words[2])
            if by_layer:
                layers[name] = [float(word) for word in words[5:]]
    if not lengths:
        fail(f"{path} holds no nets")
    if by_layer:
        return lengths, layers, names
    return lengths


def read_nets(path):
    """Net name to (kind, pin capacitance fF, wire capacitance fF) as the timer sees them."""
    nets = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in ("signal", "clock", "clock_ndr", "power", "ground"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            nets[plain(words[0])] = (words[1], float(words[2]) * 1e3, float(words[3]) * 1e3)
    if not nets:
        fail(f"{path} holds no nets")
    return nets


ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def read_endpoints(path):
    """Endpoint pin to its worst setup slack in ns over all path groups."""
    slacks = {}
    groups = 0
    in_table = False
    with open(need(path)) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip()
            if not line:
                in_table = False
                continue
            if line.startswith("max_delay/setup group "):
                groups += 1
                continue
            if line.startswith("---"):
                in_table = True
                continue
            if not in_table:
                if line.split()[0] in ("Required", "Endpoint", "No"):
                    continue
                fail(f"{path}:{number}: unparsed line: {line}")
            match = ENDPOINT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed endpoint: {line}")
            pin = match.group(1)
            slack = float(match.group(5))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not groups or not slacks:
        fail(f"{path} holds no setup endpoints")
    return slacks


def read_cuts(path):
    cuts = {}
    with open(need(path)) as table:
        for line in table:
            layer, cut = line.split()
            cuts[layer] = None if cut == "-" else cut
    return cuts


def read_rc(path):
    """Layer RC file in Liberty units (kohm, pF) to ohm/um, fF/um and ohm."""
    layers = {}
    cuts = {}
    wires = []
    with open(need(path)) as rc:
        for number, line in enumerate(rc, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("set_wire_rc "):
                wires.append(line)
                continue
            words = line.split()
            if words[0] != "set_layer_rc" or len(words) % 2 == 0:
                fail(f"{path}:{number}: unparsed line: {line}")
            options = dict(zip(words[1::2], words[2::2]))
            try:
                values = {key: float(options[key]) for key in options if key in ("-resistance", "-capacitance")}
            except ValueError:
                fail(f"{path}:{number}: unparsed value: {line}")
            if set(options) == {"-layer", "-resistance", "-capacitance"}:
                layers[options["-layer"]] = (values["-resistance"] * 1e3, values["-capacitance"] * 1e3)
            elif set(options) == {"-via", "-resistance"}:
                cuts[options["-via"]] = values["-resistance"] * 1e3
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    if not layers or not cuts:
        fail(f"{path} gives no layer or no cut values")
    return layers, cuts, wires


# ==============================================================================
# Global-route geometry
# ==============================================================================

def read_features(folder):
    """Per-net length by layer (um) and count by cut, from the tagged estimates."""
    folder = Path(folder)
    cut_of = read_cuts(folder / "cuts.txt")
    layers = list(cut_of)
    cuts = [cut_of[layer] for layer in layers if cut_of[layer]]
    columns = layers + cuts
    rows = {}
    for position, layer in enumerate(layers):
        tagged = read_spef(folder / f"tag_{layer}.spef")
        if rows and set(tagged) != set(rows):
            fail(f"tag_{layer}.spef has other nets than tag_{layers[0]}.spef")
        for name, (cap, res) in tagged.items():
            row = rows.setdefault(name, [0.0] * len(columns))
            row[position] = cap
            if cut_of[layer]:
                row[columns.index(cut_of[layer])] = res
    names = sorted(rows)
    matrix = numpy.array([rows[name] for name in names])
    return names, columns, layers, cuts, matrix


def predict(matrix, columns, layers, cuts, rc):
    layer_values, cut_values, _ = rc
    cap_vector = numpy.array([layer_values[name][1] if name in layers else 0.0 for name in columns])
    res_vector = numpy.array([layer_values[name][0] if name in layers else cut_values[name] for name in columns])
    return matrix @ cap_vector, matrix @ res_vector


# ==============================================================================
# Fit
# ==============================================================================

def robust_fit(matrix, target, free, fixed, fallback):
    """Huber fit of the relative residuals, with no value below zero.

    A value that comes out negative is held at its fallback, and the rest
    are fitted again.
    """
    fixed = dict(fixed)
    free = list(free)
    while True:
        offset = matrix[:, list(fixed)] @ numpy.array(list(fixed.values())) if fixed else 0.0
        design = matrix[:, free] / target[:, None]
        goal = (target - offset) / target
        weights = numpy.ones(len(target))
        values = numpy.zeros(len(free))
        for _ in range(50):
            root = numpy.sqrt(weights)
            new_values, *_ = numpy.linalg.lstsq(design * root[:, None], goal * root, rcond=None)
            residual = goal - design @ new_values
            scale = 1.4826 * numpy.median(numpy.abs(residual - numpy.median(residual)))
            limit = 1.345 * max(scale, 1e-9)
            weights = numpy.minimum(1.0, limit / numpy.maximum(numpy.abs(residual), 1e-12))
            converged = numpy.allclose(new_values, values, rtol=1e-7, atol=0)
            values = new_values
            if converged:
                break
        negative = [column for column, value in zip(free, values) if value < 0]
        if not negative:
            return dict(zip(free, values)), fixed
        for column in negative:
            fixed[column] = fallback[column]
            free.remove(column)


def within(estimate, reference, tolerance=CAP_TOLERANCE):
    return numpy.abs(estimate - reference) <= tolerance * numpy.abs(reference)


def fit_command(arguments):
    names, columns, layers, cuts, matrix = read_features(arguments.features)
    stock = read_rc(arguments.stock)
    stock_layers, stock_cuts, stock_wires = stock
    for name in layers:
        if name not in stock_layers:
            fail(f"{arguments.stock} has no layer {name}")
    for name in cuts:
        if name not in stock_cuts:
            fail(f"{arguments.stock} has no cut {name}")

    # Geometry against the estimator's own result with the old values
    estimate = read_spef(Path(arguments.estimate) / "estimate.spef")
    predicted_cap, predicted_res = predict(matrix, columns, layers, cuts, stock)
    worst = 0.0
    for index, name in enumerate(names):
        if name not in estimate:
            fail(f"net {name} of the tagged estimates is missing from the estimate with {arguments.stock}")
        cap, res = estimate[name]
        for got, want in ((predicted_cap[index], cap), (predicted_res[index], res)):
            if want > 1e-3:
                worst = max(worst, abs(got - want) / want)
    if len(estimate) != len(names):
        fail(f"the estimate has {len(estimate)} nets, the tagged estimates {len(names)}")
    if worst > 2e-3:
        fail(f"the layer geometry reproduces the estimate only to {worst:.2%}")
    print(f"geometry: {len(names)} nets, estimate reproduced to {worst:.2e}")

    extracted = read_spef(arguments.extracted)
    routed, routed_layers, routed_names = read_lengths(Path(arguments.routed) / "lengths.txt", by_layer=True)
    fit_length = arguments.fit_length
    keep = [index for index, name in enumerate(names)
            if name in extracted and routed.get(name, 0.0) >= fit_length and extracted[name][0] > 0]
    if len(keep) < 1000:
        fail(f"only {len(keep)} nets of at least {fit_length:g} um to fit")
    rows = matrix[keep]
    cap_target = numpy.array([extracted[names[index]][0] for index in keep])
    res_target = numpy.array([extracted[names[index]][1] for index in keep])

    # Layers and cuts with almost no routing are not fitted
    share = rows.sum(axis=0)
    layer_total = sum(share[columns.index(name)] for name in layers)
    cut_total = sum(share[columns.index(name)] for name in cuts)
    old_cap, old_res = {}, {}
    free_cap, free_res, fixed_cap, fixed_res = [], [], {}, {}
    for column, name in enumerate(columns):
        if name in layers:
            old_res[column], old_cap[column] = stock_layers[name]
            if share[column] >= FIT_SHARE * layer_total:
                free_cap.append(column)
                free_res.append(column)
            else:
                fixed_cap[column] = old_cap[column]
                fixed_res[column] = old_res[column]
        else:
            old_res[column] = stock_cuts[name]
            fixed_cap[column] = 0.0
            if share[column] >= FIT_SHARE * cut_total:
                free_res.append(column)
            else:
                fixed_res[column] = old_res[column]

    # Fit on half the nets and judge on the other half, then fit on all
    half = numpy.arange(len(keep)) % 2 == 0
    long_all = numpy.array([routed[names[index]] > CAP_LENGTH_UM for index in keep])
    cap_values, cap_fixed = robust_fit(rows[half], cap_target[half], free_cap, fixed_cap, old_cap)
    held = {**cap_fixed, **cap_values}
    held_cap = rows[~half] @ numpy.array([held[column] for column in range(len(columns))])
    held_share = within(held_cap[long_all[~half]], cap_target[~half][long_all[~half]]).mean()

    cap_values, cap_fixed = robust_fit(rows, cap_target, free_cap, fixed_cap, old_cap)
    res_values, res_fixed = robust_fit(rows, res_target, free_res, fixed_res, old_res)

    cap_all = {**cap_fixed, **cap_values}
    res_all = {**res_fixed, **res_values}
    cap_vector = numpy.array([cap_all[column] for column in range(len(columns))])
    res_vector = numpy.array([res_all[column] for column in range(len(columns))])
    fitted_cap = rows @ cap_vector
    fitted_res = rows @ res_vector

    print(f"fit: {len(keep)} nets of at least {fit_length:g} um, "
          f"{long_all.sum()} longer than {CAP_LENGTH_UM:g} um")
    print(f"fit: capacitance within {CAP_TOLERANCE:.0%} on nets over {CAP_LENGTH_UM:g} um: "
          f"{within(fitted_cap[long_all], cap_target[long_all]).mean():.1%} fitted on all, "
          f"{held_share:.1%} on the half left out of the fit")
    print(f"fit: resistance within 20% on nets over {CAP_LENGTH_UM:g} um: "
          f"{within(fitted_res[long_all], res_target[long_all], 0.2).mean():.1%}")

    # Capacitance per um of the routed wires, for comparison only
    detailed = numpy.array([[routed_layers[names[index]][routed_names.index(name)] if name in routed_names else 0.0
                             for name in layers] for index in keep])
    detailed_share = detailed.sum(axis=0)
    detailed_free = [position for position, name in enumerate(layers) if columns.index(name) in free_cap]
    detailed_zero = {position: 0.0 for position in range(len(layers))}
    detailed_fixed = {position: 0.0 for position in detailed_zero if position not in detailed_free}
    detailed_values, detailed_held = robust_fit(detailed, cap_target, detailed_free, detailed_fixed, detailed_zero)

    # Table and file
    lines = []
    print()
    print(f"  {'layer':<6} {'grt um':>10} {'grt/drt':>8} {'C stock':>9} {'C fit':>9} {'C drt':>9} "
          f"{'R stock':>9} {'R fit':>9}  note")
    for position, name in enumerate(layers):
        column = columns.index(name)
        note = "" if column in free_cap else "kept"
        if column in free_cap and (column in cap_fixed or column in res_fixed):
            note = "negative, kept"
        ratio = f"{share[column] / detailed_share[position]:8.3f}" if detailed_share[position] else f"{'':>8}"
        routed_cap = f"{detailed_values[position]:9.4f}" if position in detailed_values else f"{'':>9}"
        print(f"  {name:<6} {share[column]:10.0f} {ratio} {stock_layers[name][1]:9.4f} {cap_all[column]:9.4f} "
              f"{routed_cap} {stock_layers[name][0]:9.4f} {res_all[column]:9.4f}  {note}")
        lines.append(f"set_layer_rc -layer {name:<5} -resistance {res_all[column] * 1e-3:.4e} "
                     f"-capacitance {cap_all[column] * 1e-3:.4e}")
    lines.append("")
    print(f"  {'cut':<6} {'grt count':>10} {'':>8} {'':>9} {'':>9} {'':>9} {'R stock':>9} {'R fit':>9}")
    for name in cuts:
        column = columns.index(name)
        note = "" if column in free_res and column not in res_fixed else "kept"
        print(f"  {name:<6} {share[column]:10.0f} {'':>8} {'':>9} {'':>9} {'':>9} "
              f"{stock_cuts[name]:9.4f} {res_all[column]:9.4f}  {note}")
        lines.append(f"set_layer_rc -via   {name:<5} -resistance {res_all[column] * 1e-3:.4e}")
    print("  units: C fF/um, R ohm/um, cut R ohm; C drt is fitted on the routed lengths")

    # Placement estimates take the length-weighted mean of the routing layers
    signal_length = share[[columns.index(name) for name in layers]]
    mean_cap = float(signal_length @ numpy.array([cap_all[columns.index(name)] for name in layers]) / signal_length.sum())
    mean_res = float(signal_length @ numpy.array([res_all[columns.index(name)] for name in layers]) / signal_length.sum())
    lines.append("")
    lines.append(f"set_wire_rc -signal -resistance {mean_res * 1e-3:.4e} -capacitance {mean_cap * 1e-3:.4e}")
    clock_line = [line for line in stock_wires if line.split()[1] == "-clock"]
    lines.extend(clock_line)
    print(f"  placement wire: {mean_res:.4f} ohm/um, {mean_cap:.4f} fF/um")

    banner = "# " + "=" * 74
    header = [banner,
              "# rc_fit.tcl    Generated by scripts/rc_fit.py, do not edit",
              banner,
              ""]
    header += [f"# {text}" for text in arguments.note]
    header += ["# Values in kohm/um, pF/um and kohm per cut, fitted at the max RC corner.",
               "# Layers and cuts marked kept in the run record hold the platform values.",
               ""]
    Path(arguments.out).write_text("\n".join(header + lines) + "\n")
    print(f"\nrc_fit: wrote {arguments.out}")


# ==============================================================================
# Correlation
# ==============================================================================

def cap_rows(label, estimate_dir, extracted_spef, extracted_nets, routed):
    estimate = read_spef(Path(estimate_dir) / "estimate.spef")
    estimate_nets = read_nets(Path(estimate_dir) / "nets.txt")
    extracted = read_spef(extracted_spef)
    long_nets = sorted(name for name, length in routed.items() if length > CAP_LENGTH_UM)
    missing = [name for name in long_nets if name not in extracted]
    if missing:
        fail(f"{len(missing)} routed nets over {CAP_LENGTH_UM:g} um are missing from {extracted_spef}, "
             f"first {missing[:3]}")
    new = [name for name in long_nets if name not in estimate_nets]
    if len(new) > NEW_NET_SHARE * len(long_nets):
        fail(f"{len(new)} of {len(long_nets)} routed nets over {CAP_LENGTH_UM:g} um are not in the global route")
    compared = [name for name in long_nets if name in estimate_nets]
    unrouted = [name for name in compared if name not in estimate]
    if unrouted:
        fail(f"{len(unrouted)} nets over {CAP_LENGTH_UM:g} um have no global-route parasitics, first {unrouted[:3]}")
    wire_estimate = numpy.array([estimate[name][0] for name in compared])
    wire_extracted = numpy.array([extracted[name][0] for name in compared])
    total_estimate = wire_estimate + numpy.array([estimate_nets[name][1] for name in compared])
    total_extracted = wire_extracted + numpy.array([extracted_nets[name][1] for name in compared])
    clock = numpy.array([extracted_nets[name][0].startswith("clock") for name in compared])
    ratio = wire_estimate / wire_extracted
    return {
        "label": label,
        "nets": len(compared),
        "new": len(new),
        "wire": within(wire_estimate, wire_extracted).mean(),
        "total": within(total_estimate, total_extracted).mean(),
        "clocks": int(clock.sum()),
        "clock": within(wire_estimate[clock], wire_extracted[clock]).mean() if clock.any() else float("nan"),
        "median": float(numpy.median(ratio)),
        "spread": float(numpy.percentile(ratio, 95) - numpy.percentile(ratio, 5)),
    }


def slack_row(label, estimate_dir, extracted_slacks):
    estimate = read_endpoints(Path(estimate_dir) / "endpoints.rpt")
    worst = sorted(extracted_slacks, key=lambda pin: (extracted_slacks[pin], pin))[:SLACK_PATHS]
    if len(worst) < SLACK_PATHS:
        fail(f"the extracted timing has only {len(worst)} setup endpoints")
    missing = [pin for pin in worst if pin not in estimate]
    if missing:
        fail(f"{len(missing)} of the {SLACK_PATHS} worst endpoints have no global-route slack, first {missing[:3]}")
    difference = numpy.array([estimate[pin] - extracted_slacks[pin] for pin in worst])
    magnitude = numpy.abs(difference)
    return {
        "label": label,
        "max": float(magnitude.max()),
        "mean": float(magnitude.mean()),
        "bias": float(difference.mean()),
        "within": int((magnitude <= SLACK_TOLERANCE_NS).sum()),
        "worst_estimate": float(min(estimate.values())),
        "worst_extracted": float(extracted_slacks[worst[0]]),
        "difference": difference,
        "pins": worst,
    }


def correlate_command(arguments):
    extracted_dir = Path(arguments.extracted)
    routed = read_lengths(extracted_dir / "lengths.txt")
    extracted_nets = read_nets(extracted_dir / "nets.txt")
    extracted_slacks = read_endpoints(extracted_dir / "endpoints.rpt")
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    estimates = dict(item.split("=", 1) for item in arguments.estimate)
    if arguments.judge not in estimates or arguments.corner not in spefs:
        fail(f"no estimate {arguments.judge} or no SPEF for corner {arguments.corner}")

    lines = []
    lines.append(f"Capacitance of routed nets over {CAP_LENGTH_UM:g} um, global route against extraction")
    lines.append(f"  {'RC':<8} {'corner':<8} {'nets':>6} {'new':>4} {'wire 8%':>8} {'total 8%':>9} "
                 f"{'median':>7} {'5-95%':>7} {'clocks':>7} {'clock 8%':>9}")
    judged_cap = None
    for label, folder in estimates.items():
        for corner, spef in spefs.items():
            row = cap_rows(label, folder, spef, extracted_nets, routed)
            lines.append(f"  {label:<8} {corner:<8} {row['nets']:6d} {row['new']:4d} {row['wire']:8.1%} "
                         f"{row['total']:9.1%} {row['median']:7.3f} {row['spread']:7.3f} {row['clocks']:7d} {row['clock']:9.1%}")
            if label == arguments.judge and corner == arguments.corner:
                judged_cap = row
    lines.append("  wire, total and clock: share of nets within 8%; median and 5-95%: estimate over extraction, wire")

    lines.append("")
    lines.append(f"Setup slack of the {SLACK_PATHS} worst extracted endpoints (ns)")
    lines.append(f"  {'RC':<8} {'max diff':>9} {'mean diff':>10} {'bias':>8} {'within':>7} "
                 f"{'WNS grt':>8} {'WNS ext':>8}")
    judged_slack = None
    for label, folder in estimates.items():
        row = slack_row(label, folder, extracted_slacks)
        lines.append(f"  {label:<8} {row['max']:9.3f} {row['mean']:10.3f} {row['bias']:+8.3f} "
                     f"{row['within']:7d} {row['worst_estimate']:8.3f} {row['worst_extracted']:8.3f}")
        if label == arguments.judge:
            judged_slack = row
    lines.append(f"  diff: global route minus extraction; within: endpoints within {SLACK_TOLERANCE_NS * 1e3:.0f} ps")

    worst_pins = numpy.argsort(-numpy.abs(judged_slack["difference"]))[:5]
    lines.append("")
    lines.append(f"Largest slack differences with {arguments.judge}")
    for index in worst_pins:
        pin = judged_slack["pins"][index]
        lines.append(f"  {pin:<60} {extracted_slacks[pin]:8.3f} {judged_slack['difference'][index]:+8.3f}")

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")

    problems = []
    if judged_cap["wire"] < CAP_FRACTION:
        problems.append(f"{judged_cap['wire']:.1%} of nets within {CAP_TOLERANCE:.0%} at {arguments.corner}, "
                        f"{CAP_FRACTION:.0%} needed")
    if judged_slack["within"] < SLACK_PATHS:
        problems.append(f"{SLACK_PATHS - judged_slack['within']} of the {SLACK_PATHS} worst endpoints "
                        f"differ by more than {SLACK_TOLERANCE_NS * 1e3:.0f} ps")
    if problems:
        fail(f"{arguments.judge}: " + "; ".join(problems))
    print(f"rc_fit: PASS, {arguments.judge} at {arguments.corner}: {judged_cap['wire']:.1%} of nets within "
          f"{CAP_TOLERANCE:.0%}, {judged_slack['within']} of {SLACK_PATHS} endpoints within "
          f"{SLACK_TOLERANCE_NS * 1e3:.0f} ps")


# ==============================================================================
# Command line
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(prog="rc_fit.py")
    commands = parser.add_subparsers(dest="command", required=True)

    fit = commands.add_parser("fit")
    fit.add_argument("--features", required=True)
    fit.add_argument("--estimate", required=True)
    fit.add_argument("--stock", required=True)
    fit.add_argument("--extracted", required=True)
    fit.add_argument("--routed", required=True)
    fit.add_argument("--out", required=True)
    fit.add_argument("--note", action="append", default=[])
    fit.add_argument("--fit-length", type=float, default=FIT_LENGTH_UM)

    correlate = commands.add_parser("correlate")
    correlate.add_argument("--extracted", required=True)
    correlate.add_argument("--spef", action="append", required=True)
    correlate.add_argument("--estimate", action="append", required=True)
    correlate.add_argument("--judge", required=True)
    correlate.add_argument("--corner", required=True)
    correlate.add_argument("--report")

    arguments = parser.parse_args()
    if arguments.command == "fit":
        fit_command(arguments)
    else:
        correlate_command(arguments)


if __name__ == "__main__":
    main()
