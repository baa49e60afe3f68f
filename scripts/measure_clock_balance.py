#!/usr/bin/env python3
# ==============================================================================
# measure_clock_balance.py    Clock figures over corners and modes
# ==============================================================================

import sys
from pathlib import Path

# axil_clk is divided outside the block, and the functional constraints allow
# its pin 0.25 ns from the core_clk pin (inter-clock uncertainty of 0.625 ns
# against 0.375 ns). Inside the block the two trees are held to the same bound.
BALANCE_NS = 0.25

# Every SRAM clock pin is driven by a buffer beside the macro
SRAM_DRIVER_UM = 50.0

# Insertion and spread of core_clk (specification, Clock tree)
INSERTION_NS = 5.0
SPREAD_NS = 0.8

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def fail(message):
    print(f"clocks: FAIL, {message}")
    sys.exit(1)


def read_tables(paths):
    figures = {}
    for path in paths:
        if not path.is_file():
            fail(f"no table {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: unreadable line '{line}'")
            corner, mode, key, value = fields
            figures.setdefault((corner, mode), {})[key] = value
    return figures


def number(row, key, where):
    if key not in row:
        fail(f"{where} has no figure {key}")
    try:
        return float(row[key])
    except ValueError:
        fail(f"{where} gives '{row[key]}' for {key}")


def main():
    if len(sys.argv) < 2:
        fail("usage: measure_clock_balance.py TABLE...")
    figures = read_tables([Path(argument) for argument in sys.argv[1:]])

    print("Clock balance and skew by corner and mode (ns)")
    header = ("corner", "mode", "RC", "core", "axil", "axil-core", "core skew", "axil skew",
              "core rpt", "axil rpt", "pin slew", "tree slew", "time s")
    print("  %-13s %-5s %-9s %7s %7s %9s %9s %9s %8s %8s %8s %9s %6s" % header)

    worst = 0.0
    worst_at = ""
    farthest = 0.0
    farthest_at = ""
    over = []
    tree = []
    limits = set()
    for corner in CORNERS:
        for mode in MODES:
            where = f"{corner} {mode}"
            if (corner, mode) not in figures:
                fail(f"no figures for {where}")
            row = figures[(corner, mode)]
            core = number(row, "core_clk_mean_ns", where)
            axil = number(row, "axil_clk_mean_ns", where)
            difference = axil - core
            if abs(difference) > abs(worst) or not worst_at:
                worst, worst_at = difference, where
            print("  %-13s %-5s %-9s %7.3f %7.3f %+9.3f %9.3f %9.3f %8.3f %8.3f %8.3f %9.3f %6.0f" % (
                corner, mode, row.get("parasitics", "?"), core, axil, difference,
                number(row, "core_clk_skew_ns", where), number(row, "axil_clk_skew_ns", where),
                number(row, "core_clk_reported_skew_ns", where), number(row, "axil_clk_reported_skew_ns", where),
                number(row, "worst_sink_slew_ns", where), number(row, "worst_tree_slew_ns", where),
                number(row, "seconds", where)))
            if core > INSERTION_NS:
                tree.append(f"core_clk insertion {core:.3f} ns at {where}")
            spread = number(row, "core_clk_skew_ns", where)
            if spread > SPREAD_NS:
                tree.append(f"core_clk spread {spread:.3f} ns at {where}")
            away = number(row, "sram_driver_um", where)
            if away > farthest or not farthest_at:
                farthest, farthest_at = away, where
            limits.add(row.get("clock_path_limit_ns", "?"))
            if number(row, "slew_over_limit", where) > 0:
                over.append(f"{int(number(row, 'slew_over_limit', where))} pins at {where}")

    print("  core and axil: mean insertion delay; skew: max minus min at register and macro clock pins;")
    print("  rpt: report_clock_skew -setup; pin slew: register and macro clock pins; tree slew: every tree pin")
    if "?" in limits:
        fail("a table gives no clock-path slew limit entry")
    if limits == {"none"}:
        print("  The SDCs set no clock-path slew limit, so clock slew is listed for information only.")
    print()

    print(f"SRAM clock drivers: farthest {farthest:.1f} um from its macro pin, bound {SRAM_DRIVER_UM:.0f} um")
    print(f"core_clk bounds: insertion {INSERTION_NS:.1f} ns, spread {SPREAD_NS:.1f} ns at every corner and mode")
    if over:
        fail("clock-path slew over the SDC limit: " + ", ".join(over))
    if tree:
        fail("clock tree over its bounds: " + ", ".join(tree))
    if farthest > SRAM_DRIVER_UM:
        fail(f"an SRAM clock pin is driven from {farthest:.1f} um away at {farthest_at}")
    verdict = "PASS" if abs(worst) <= BALANCE_NS else "FAIL"
    print(f"clocks: {verdict}, largest axil_clk mean minus core_clk mean {worst:+.3f} ns at {worst_at}, "
          f"bound {BALANCE_NS:.2f} ns")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
