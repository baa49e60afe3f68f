#!/usr/bin/env python3
# ==============================================================================
# rc_net_model.py    Per-net correction of the global-route estimate
# ==============================================================================

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_fit  # noqa: E402
import rc_where  # noqa: E402

LAYERS = ["met1", "met2", "met3", "met4"]
# Only nets with more estimated length than this are corrected
APPLY_UM = rc_fit.CAP_LENGTH_UM
LENGTH_CLASSES = (100.0, 200.0, 500.0)


def read_pins(path):
    """Net name to pin count, from report_wire_length of the global route."""
    pins = {}
    with open(rc_fit.need(path)) as table:
        header = table.readline().split()
        position = header.index("#pins")
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != len(header):
                rc_fit.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            pins[rc_fit.plain(words[1])] = int(words[position])
    return pins


def guide_use(path, names):
    """Mean use of the gcells along each net's own guides by the other nets, in tracks."""
    guides = rc_where.read_guides(path)
    width = max(max(x2 for _, _, _, x2, _ in rectangles) for rectangles in guides.values() if rectangles)
    height = max(max(y2 for _, _, _, _, y2 in rectangles) for rectangles in guides.values() if rectangles)
    grid = rc_where.Grid(rc_where.GCELL_UM, width, height)

    def centre_line(x1, y1, x2, y2):
        if x2 - x1 >= y2 - y1:
            return x1, (y1 + y2) / 2, x2, (y1 + y2) / 2
        return (x1 + x2) / 2, y1, (x1 + x2) / 2, y2

    for rectangles in guides.values():
        for layer, *box in rectangles:
            if layer in grid.maps:
                grid.add(layer, *centre_line(*box), 1.0 / grid.size)
    use = {}
    for name in names:
        total = weighted = 0.0
        for layer, *box in guides.get(name, []):
            if layer not in rc_where.PITCH_UM:
                continue
            tracks = grid.size / rc_where.PITCH_UM[layer]
            for column, row, part in grid.cells(*centre_line(*box)):
                weighted += part * (grid.maps[layer][column, row] - 1.0) / tracks
                total += part
        use[name] = weighted / total if total else numpy.nan
    return use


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


# ==============================================================================
# Models
# ==============================================================================

def design_pins_density(lengths, pins, use):
    return numpy.hstack([lengths, lengths * use[:, None], pins[:, None]])


def class_of(total):
    return numpy.searchsorted(numpy.array(LENGTH_CLASSES), total, side="right")


def design_length_class(lengths, pins, use):
    classes = class_of(lengths.sum(axis=1))
    blocks = [lengths * (classes == number)[:, None] for number in range(1, len(LENGTH_CLASSES) + 1)]
    return numpy.hstack(blocks)


def design_none(lengths, pins, use):
    return lengths


MODELS = {"pins_density": design_pins_density, "length_class": design_length_class, "none": design_none}


def scale_spef(source, target, factors):
    """Copy of the SPEF with every capacitance of a net scaled by its factor.

    The estimator's SPEF leaves out the capacitance that it puts on pin nodes,
    although its *D_NET total counts it. That share is written back here, split
    evenly over the net's pins, since the timer would lose it on reading.
    """
    scaled = 0
    restored = 0.0
    with open(rc_fit.need(source)) as spef, open(target, "w") as out:
        net = None
        for line in spef:
            words = line.split()
            if net is None:
                if words and words[0] == "*D_NET":
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "caps": [], "rest": [],
                           "section": ""}
                    continue
                out.write(line)
                continue
            key = words[0] if words else ""
            if key in ("*CONN", "*CAP", "*RES", "*END"):
                net["section"] = key
            if key == "*END":
                factor = factors.get(rc_fit.plain(net["name"]), 1.0)
                scaled += factor != 1.0
                missing = net["total"] - sum(value for _, value in net["caps"])
                out.write(f"*D_NET {net['name']} {net['total'] * factor:.6g}\n")
                out.write("*CONN\n")
                out.writelines(net["conn"])
                out.write("*CAP\n")
                number = 0
                for node, value in net["caps"]:
                    number += 1
                    out.write(f"{number} {node} {value * factor:.6g}\n")
                pins = [conn.split()[1] for conn in net["conn"] if conn.split()[0] in ("*I", "*P")]
                if missing > 1e-9 and pins:
                    restored += missing
                    for pin in pins:
                        number += 1
                        out.write(f"{number} {pin} {missing * factor / len(pins):.6g}\n")
                out.writelines(net["rest"])
                out.write(line)
                net = None
                continue
            if key in ("*CONN", "*CAP"):
                continue
            if net["section"] == "*CONN":
                net["conn"].append(line)
            elif net["section"] == "*CAP" and len(words) == 3:
                net["caps"].append((words[1], float(words[2])))
            elif net["section"] == "*CAP" and words:
                rc_fit.fail(f"{source}: unexpected capacitor: {line.strip()}")
            else:
                net["rest"].append(line)
    return scaled, restored


def main():
    parser = argparse.ArgumentParser(prog="rc_net_model.py")
    parser.add_argument("--model", choices=sorted(MODELS), required=True)
    parser.add_argument("--features", required=True)
    parser.add_argument("--estimate", required=True, help="estimate folder of the base layer values")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--extracted", required=True, help="slow-corner SPEF")
    parser.add_argument("--routed", required=True, help="folder with the routed lengths.txt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names, columns, _, _, matrix = rc_fit.read_features(arguments.features)
    lengths = matrix[:, [columns.index(layer) for layer in LAYERS]]
    other = matrix[:, [columns.index(layer) for layer in ("li1", "met5") if layer in columns]].sum()
    if other > 1e-6 * lengths.sum():
        rc_fit.fail(f"the estimate carries {other:.0f} um outside {', '.join(LAYERS)}")
    pins_of = read_pins(Path(arguments.estimate) / "lengths.txt")
    missing = [name for name in names if name not in pins_of]
    if missing:
        rc_fit.fail(f"{len(missing)} estimated nets have no pin count, first {missing[:3]}")
    pins = numpy.array([pins_of[name] for name in names], dtype=float)
    use_of = guide_use(arguments.guide, names)
    use = numpy.array([use_of[name] for name in names])
    unguided = numpy.isnan(use)
    use[unguided] = numpy.nanmedian(use)
    print(f"model: {len(names)} nets, {unguided.sum()} without guides take the median use {numpy.nanmedian(use):.3f}")

    estimate = rc_fit.read_spef(Path(arguments.estimate) / "estimate.spef")
    base = numpy.array([estimate[name][0] for name in names])
    extracted = rc_fit.read_spef(arguments.extracted)
    routed = rc_fit.read_lengths(Path(arguments.routed) / "lengths.txt")
    train = numpy.array([routed.get(name, 0.0) > rc_fit.CAP_LENGTH_UM and name in extracted for name in names])
    target = numpy.array([extracted[name][0] if name in extracted else numpy.nan for name in names])

    design = MODELS[arguments.model](lengths, pins, use)
    half = numpy.zeros(len(names), dtype=bool)
    half[numpy.flatnonzero(train)[::2]] = True
    held_values = huber(design[half], target[half])
    values = huber(design[train], target[train])
    model = design @ values
    held = design[train & ~half] @ held_values

    apply = (lengths.sum(axis=1) > APPLY_UM) & (base > 0) & (model > 0) & (arguments.model != "none")
    factors = {names[index]: model[index] / base[index] for index in numpy.flatnonzero(apply)}
    corrected = numpy.where(apply, model, base)
    judged = train
    print(f"model {arguments.model}: {train.sum()} nets over {rc_fit.CAP_LENGTH_UM:g} um routed, "
          f"{apply.sum()} nets over {APPLY_UM:g} um estimated are corrected")
    print(f"  within 8%: base {rc_where.share_within(base[judged] / target[judged]):.1%}, "
          f"corrected {rc_where.share_within(corrected[judged] / target[judged]):.1%}, "
          f"fitted on one half and judged on the other {rc_where.share_within(held / target[train & ~half]):.1%}")
    print(f"  ratio 5/50/95%: base {rc_where.spread(base[judged] / target[judged])}, "
          f"corrected {rc_where.spread(corrected[judged] / target[judged])}")
    print("  factor 5/50/95%: " + rc_where.spread(numpy.array(list(factors.values()))))
    print("  values: " + " ".join(f"{value:.4f}" for value in values))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    scaled, restored = scale_spef(Path(arguments.estimate) / "estimate.spef", out / "corrected.spef", factors)
    print(f"model: {scaled} nets scaled in {out / 'corrected.spef'}, {restored:.4g} pF of pin-node capacitance restored")


if __name__ == "__main__":
    main()
