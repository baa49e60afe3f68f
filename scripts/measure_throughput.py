#!/usr/bin/env python3
# ==============================================================================
# measure_throughput.py    Symbol rate and latency from the bench figures
# ==============================================================================

import json
import math
import sys
from pathlib import Path

CORE_PERIOD_NS = 12.5
LANE_CYCLES = 128
BITS_PER_SYMBOL = 2
LLRS_PER_SYMBOL = 2
LATENCY_SYMBOLS = 100
LANES_ACCEPTED = (6, 8)


def fail(message):
    print(f"throughput: FAIL, {message}")
    sys.exit(1)


def figure(figures, name):
    if name not in figures:
        fail(f"the report has no figure {name}")
    value = figures[name]
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"the report gives {value!r} for {name}")
    return float(value)


def main():
    if len(sys.argv) != 2:
        fail("usage: measure_throughput.py REPORT.json")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")

    # Figures of a failing bench measure nothing
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        fail(f"{path} holds no bench check")
    if bench.get("status") != "pass":
        fail(f"the bench check in {path} is '{bench.get('status')}'")

    figures = report.get("figures", {})
    lanes = figure(figures, "bench_lanes")
    symbol_cycles = figure(figures, "bench_symbol_cycles")
    latency_symbols = figure(figures, "bench_latency_symbols")
    if lanes != int(lanes):
        fail(f"bench_lanes is {lanes}, not a whole number")
    lanes = int(lanes)

    # The symbol period of the lane count, rounded up to whole cycles
    period_cycles = math.ceil(LANE_CYCLES / lanes)
    symbol_rate = 1e3 / (symbol_cycles * CORE_PERIOD_NS)
    target_rate = 1e3 / (period_cycles * CORE_PERIOD_NS)
    latency_us = latency_symbols * period_cycles * CORE_PERIOD_NS / 1e3

    print(f"Throughput and latency at {1e3 / CORE_PERIOD_NS:.0f} MHz, from {path}")
    print("  %-28s %12s %14s %s" % ("figure", "measured", "target", "held by"))
    rows = [
        ("lanes", f"{lanes}", f"{LANES_ACCEPTED[0]} to {LANES_ACCEPTED[1]}", "bench, goals"),
        ("cycles per symbol", f"{symbol_cycles:.3f}", f"<= {period_cycles}", "this script"),
        ("lane cycles per symbol", f"{symbol_cycles * lanes:.1f}", f"<= {period_cycles * lanes}", "this script"),
        ("symbol rate, Msym/s", f"{symbol_rate:.3f}", f">= {target_rate:.3f}", "this script"),
        ("bit rate, Mb/s", f"{symbol_rate * BITS_PER_SYMBOL:.3f}", "", ""),
        ("LLR rate, M/s", f"{symbol_rate * LLRS_PER_SYMBOL:.3f}", "", ""),
        ("latency, symbols", f"{latency_symbols:.2f}", f"<= {LATENCY_SYMBOLS}", "goals"),
        ("latency, us", f"{latency_us:.3f}", "", ""),
    ]
    for row in rows:
        print("  %-28s %12s %14s %s" % row)
    print(f"  The symbol period is ceil({LANE_CYCLES} / lanes) cycles. Latency in microseconds counts "
          f"{period_cycles} cycles of {CORE_PERIOD_NS} ns a symbol.")
    print()

    # The limits bound the cycle count over every accepted lane count, which
    # lets a fractional average through at 8 lanes. The requirement is exact.
    if symbol_cycles > period_cycles:
        print(f"throughput: FAIL, {symbol_cycles:.3f} cycles per symbol at {lanes} lanes, over the "
              f"{period_cycles}-cycle period ({symbol_rate:.3f} Msym/s, {target_rate:.3f} needed)")
        sys.exit(1)
    print(f"throughput: PASS, {symbol_rate:.3f} Msym/s at {lanes} lanes ({symbol_cycles:.3f} cycles per symbol, "
          f"at most {period_cycles}), latency {latency_symbols:.2f} symbols ({latency_us:.2f} us)")


if __name__ == "__main__":
    main()
