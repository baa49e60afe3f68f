# =============================================================================
# scan_shift.py  Scan chain trace and shift simulation report
# =============================================================================
import json
import re
import sys
from collections import defaultdict

CHAINS = 8

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SEQUENTIAL = re.compile(r"__(s?e?df[a-z]+|dl[xr][a-z]+|s?dlclkp)_\d+$")
LATCH = re.compile(r"__dl[xr][a-z]+_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.X | re.S)


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise SystemExit(f"scan shift: cannot read {source} at offset {position}: "
                             f"{text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            result.append((match.lastgroup, match.group()))
    return result


# -----------------------------------------------------------------------------
# Cell port directions
# -----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    module = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", re.S)
    port = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in module.finditer(text):
            pins = {}
            for kind, names in port.findall(match.group(2)):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.models = directions
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(tokens(open(path).read(), path), path, directions)

    def reference(self, stream, index):
        kind, text = stream[index]
        if kind not in ("name", "escaped"):
            return None, index
        index += 1
        if index + 2 < len(stream) and stream[index][1] == "[" and stream[index + 2][1] == "]":
            text += f"[{stream[index + 1][1]}]"
            index += 3
        return text, index

    def expression(self, stream, index):
        kind, text = stream[index]
        if text == "{":
            bits = []
            index += 1
            while stream[index][1] != "}":
                part, index = self.expression(stream, index)
                bits.extend(part)
                if stream[index][1] == ",":
                    index += 1
            return bits, index + 1
        if kind == "number":
            return [None], index + 1
        if text == ")":
            return [], index
        name, index = self.reference(stream, index)
        if name is None:
            raise SystemExit(f"scan shift: unexpected {text!r} in a connection")
        return [name], index

    def parse(self, stream, path, directions):
        words = [text for _, text in stream]
        if "module" not in words:
            raise SystemExit(f"scan shift: no module in {path}")
        index = words.index(";", words.index("module")) + 1

        while index < len(stream):
            word = stream[index][1]
            if word == "endmodule":
                return
            statement_end = index
            while statement_end < len(stream) and stream[statement_end][1] != ";":
                statement_end += 1
            if statement_end == len(stream):
                raise SystemExit(f"scan shift: {path} ends inside a statement")

            if word in ("input", "output", "inout", "wire"):
                index += 1
                low = high = None
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    index += 5
                while index < statement_end:
                    if stream[index][1] != ",":
                        name = stream[index][1]
                        if word != "wire":
                            if low is None:
                                self.ports[name] = word
                            else:
                                for bit in range(min(low, high), max(low, high) + 1):
                                    self.ports[f"{name}[{bit}]"] = word
                    index += 1

            elif word == "assign":
                left, after = self.expression(stream, index + 1)
                right, _ = self.expression(stream, after + 1)
                if len(left) != len(right):
                    raise SystemExit(f"scan shift: assign of unequal widths in {path}")
                for number, (target, source) in enumerate(zip(left, right)):
                    self.add_cell(f"assign.{target}.{number}", "assign",
                                  {"A": [source], "X": [target]}, {"A": "input", "X": "output"})

            else:
                master = word
                index += 1
                if stream[index][1] == "#":
                    raise SystemExit(f"scan shift: parameterized instance in {path}")
                instance = stream[index][1]
                index += 1
                if master not in directions:
                    raise SystemExit(f"scan shift: no model for cell {master} ({instance})")
                connections = {}
                index += 1
                while index < statement_end and stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    if stream[index][1] != ".":
                        raise SystemExit(f"scan shift: positional connection on {instance}")
                    pin = stream[index + 1][1]
                    bits, index = self.expression(stream, index + 3)
                    connections[pin] = bits
                    index += 1
                self.add_cell(instance, master, connections, directions[master])

            index = statement_end + 1
        raise SystemExit(f"scan shift: no endmodule in {path}")

    def add_cell(self, instance, master, connections, directions):
        self.cells[instance] = master
        self.pins[instance] = {}
        for pin, bits in connections.items():
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"scan shift: {master} has no pin {pin} ({instance})")
            if len(bits) == 1:
                self.pins[instance][pin] = bits[0]
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    if bit in self.driver:
                        raise SystemExit(f"scan shift: net {bit} has two drivers")
                    self.driver[bit] = (instance, pin)
                else:
                    self.loads[bit].append((instance, pin))

    def net(self, instance, pin):
        return self.pins[instance].get(pin)


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def is_scan(netlist, instance):
    pins = netlist.models.get(netlist.cells[instance], {})
    return "SCD" in pins and "SCE" in pins


def is_latch(netlist, instance):
    return bool(LATCH.search(netlist.cells[instance]))


def buffer_inversion(netlist, instance):
    master = netlist.cells[instance]
    if master == "assign" or BUFFER.search(master):
        return False
    if INVERTER.search(master):
        return True
    return None


def links(netlist, starts, scan_outputs):
    """Chain elements reached from nets through buffers and inverters."""
    found = []
    pending = [(net, inverted) for net, inverted in starts if net is not None]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if current in scan_outputs:
            found.append(("port", current, None, inverted))
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SCD" and is_scan(netlist, instance):
                found.append(("flop", instance, pin, inverted))
            elif pin == "D" and is_latch(netlist, instance):
                found.append(("latch", instance, pin, inverted))
            else:
                inversion = buffer_inversion(netlist, instance)
                if inversion is not None:
                    output = netlist.net(instance, "X" if "X" in netlist.pins[instance] else "Y")
                    if output is not None:
                        pending.append((output, inverted != inversion))
    return found


def source_port(netlist, net, cache):
    """Input port behind a net, through buffers, inverters and clock gates."""
    start = net
    if start in cache:
        return cache[start]
    inverted = False
    root = None
    for _ in range(256):
        if net is None:
            break
        if netlist.ports.get(net) == "input":
            root = net + ("~" if inverted else "")
            break
        if net not in netlist.driver:
            break
        instance, pin = netlist.driver[net]
        if CLOCK_GATE.search(netlist.cells[instance]) and pin == "GCLK":
            net = netlist.net(instance, "CLK")
            continue
        inversion = buffer_inversion(netlist, instance)
        if inversion is None:
            break
        inverted = inverted != inversion
        net = netlist.net(instance, "A")
    cache[start] = root
    return root


def trace_back(netlist, scan_out):
    """Scan flops in front of a scan output, and the input port if one is reached."""
    count = 0
    net = scan_out
    seen = set()
    while net is not None and net in netlist.driver:
        instance, pin = netlist.driver[net]
        if instance in seen:
            break
        seen.add(instance)
        if buffer_inversion(netlist, instance) is not None:
            net = netlist.net(instance, "A")
        elif is_scan(netlist, instance) and pin in ("Q", "Q_N"):
            count += 1
            net = netlist.net(instance, "SCD")
        elif is_latch(netlist, instance) and pin == "Q":
            net = netlist.net(instance, "D")
        else:
            break
    return count, net if netlist.ports.get(net) == "input" else None


def trace_chain(netlist, index, scan_in, scan_out, outputs, visits, lockups, clocks):
    chain = {"chain": index, "scan_in": scan_in, "scan_out": scan_out,
             "length": 0, "expected": 0, "lockups": 0, "inversions": 0,
             "crossings": 0, "domains": [], "members": [], "error": None}
    starts = [(scan_in, False)]
    inverted = False
    previous_clock = None
    latch_clock = None
    source = scan_in
    complete = False
    while chain["error"] is None:
        found = links(netlist, starts, outputs)
        where = f"after {chain['length']} flops"
        if not found:
            chain["error"] = f"broken link {where}, nothing reached from {source}"
            break
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            chain["error"] = f"fork {where}, {source} reaches {names}"
            break
        kind, element, _, inverted = found[0]
        source = element

        if kind == "port":
            if element != scan_out:
                chain["error"] = f"ends at {element} {where}"
            complete = element == scan_out
            break

        if kind == "latch":
            chain["lockups"] += 1
            lockups.add(element)
            latch_clock = source_port(netlist, netlist.net(element, "GATE_N"), clocks)
            if previous_clock is not None and latch_clock != previous_clock:
                chain["error"] = (f"lockup {element} clocked by {latch_clock}, "
                                  f"launching flop by {previous_clock}")
            starts = [(netlist.net(element, "Q"), inverted)]
            continue

        visits[element] += 1
        if visits[element] > 1:
            chain["error"] = f"{element} reached twice"
            break
        chain["length"] += 1
        chain["members"].append(element)
        clock = source_port(netlist, netlist.net(element, "CLK"), clocks)
        if clock is None:
            chain["error"] = f"{element} has no clock from a port"
        elif previous_clock is None or clock != previous_clock:
            if previous_clock is not None and latch_clock is None:
                chain["crossings"] += 1
            chain["domains"].append(clock)
        previous_clock = clock
        latch_clock = None
        starts = [(netlist.net(element, "Q"), inverted),
                  (netlist.net(element, "Q_N"), not inverted)]

    chain["inversions"] = int(inverted)
    if chain["error"] is None and inverted:
        chain["error"] = "chain inverts"
    if chain["error"] is None and chain["crossings"]:
        chain["error"] = f"{chain['crossings']} clock domain changes without a lockup latch"

    # A broken chain is simulated against the flops in front of its scan
    # output, and where the path back ends open, also those behind its input.
    chain["expected"] = chain["length"]
    if not complete:
        behind, port = trace_back(netlist, scan_out)
        if port is None:
            chain["expected"] += behind
            chain["error"] += f", {behind} flops traced back from {scan_out} to an open end"
        else:
            chain["expected"] = behind
            chain["error"] += f", {behind} flops traced back from {scan_out} to {port}"
    return chain


def trace(netlist_path, model_paths, result_path):
    directions = read_directions(model_paths)
    netlist = Netlist(netlist_path, directions)

    def bus(name):
        bits = [port for port in netlist.ports if re.fullmatch(rf"{name}\[\d+\]", port)]
        return sorted(bits, key=lambda port: int(port[len(name) + 1:-1]))

    scan_inputs = bus("scan_in")
    scan_outputs = bus("scan_out")
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        raise SystemExit(f"scan shift: {len(scan_inputs)} scan inputs and "
                         f"{len(scan_outputs)} scan outputs in {netlist_path}")

    visits = defaultdict(int)
    lockups = set()
    clocks = {}
    chains = [trace_chain(netlist, index, scan_in, scan_out, set(scan_outputs),
                          visits, lockups, clocks)
              for index, (scan_in, scan_out) in enumerate(zip(scan_inputs, scan_outputs))]

    # Coverage and scan enable
    scan_cells = [instance for instance in netlist.cells if is_scan(netlist, instance)]
    missed = [instance for instance in scan_cells if visits[instance] == 0]
    twice = [instance for instance in scan_cells if visits[instance] > 1]
    other_storage = []
    for instance, master in netlist.cells.items():
        if SEQUENTIAL.search(master) and not is_scan(netlist, instance):
            if CLOCK_GATE.search(master) and "SCE" in netlist.models[master]:
                continue
            if instance in lockups:
                continue
            other_storage.append(f"{instance} ({master})")

    enables = [instance for instance, master in netlist.cells.items()
               if "SCE" in netlist.models.get(master, {})]
    sources = {}
    bad_enable = [instance for instance in enables
                  if source_port(netlist, netlist.net(instance, "SCE"), sources) != "scan_en"]

    result = {
        "netlist": netlist_path,
        "cells": len(netlist.cells),
        "chains": chains,
        "scan_cells": len(scan_cells),
        "on_chains": sum(1 for instance in scan_cells if visits[instance] == 1),
        "missed": missed,
        "twice": twice,
        "other_storage": other_storage,
        "macros": sum(1 for master in netlist.cells.values() if master.startswith("sky130_sram_")),
        "enables": len(enables),
        "bad_enable": bad_enable,
    }
    with open(result_path, "w") as handle:
        json.dump(result, handle, indent=1)

    arguments = " ".join(f"+length{chain['chain']}={chain['expected']}" for chain in chains)
    print(arguments)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(result_path, log_path, seconds):
    result = json.load(open(result_path))
    simulated = {}
    finished = False
    rams = []
    unexpected = []
    cycles = None
    for line in open(log_path, errors="replace"):
        fields = line.split()
        if fields[:1] == ["SCAN_CHAIN"]:
            values = dict(zip(fields[1::2], fields[2::2]))
            simulated[int(values["chain"])] = values
        elif fields[:1] == ["SCAN_RAM"] and len(fields) == 4:
            rams.append((fields[1], int(fields[3])))
        elif fields[:1] == ["SCAN_DONE"]:
            finished = True
            cycles = int(fields[2])
        elif fields and "$finish called at" not in line:
            unexpected.append(line.strip())

    reasons = []
    print(f"netlist  {result['netlist']}, {result['cells']} cells")
    print(f"shift    {cycles} cycles at 40 ns, scan_en = 1, test_mode = 1, resets inactive")
    print()
    print(f"{'chain':>5}  {'length':>6}  {'flops':>5}  {'lockups':>7}  {'bits checked':>12}  "
          f"{'mismatches':>10}  domains")
    for chain in result["chains"]:
        index = chain["chain"]
        run = simulated.get(index, {})
        bits = int(run.get("bits", 0))
        mismatches = run.get("mismatches", "-")
        print(f"{index:>5}  {chain['expected']:>6}  {chain['length']:>5}  {chain['lockups']:>7}  {bits:>12}  "
              f"{mismatches:>10}  {' > '.join(chain['domains'])}")
        if chain["error"] is not None:
            reasons.append(f"chain {index} {chain['error']}")
        if not run:
            reasons.append(f"chain {index} has no simulation result")
        elif bits == 0 or int(mismatches) != 0:
            note = f", first at cycle {run['first']}" if run.get("first", "-") != "-" else ""
            best = ""
            if run.get("best", "-") != "-":
                latency, wrong, compared = (int(value) for value in run["best"].split(","))
                best = (f", best fit latency {latency} with {wrong} of {compared} wrong"
                        if 4 * wrong < compared else ", the pattern fits at no latency")
            reasons.append(f"chain {index} {mismatches} of {bits} bits wrong{note}{best}")

    longest = max(chain["length"] for chain in result["chains"])
    shortest = min(chain["length"] for chain in result["chains"])
    print()
    print(f"scan flops      {result['scan_cells']:>6} in the netlist, {result['on_chains']} on exactly one chain")
    print(f"scan enables    {result['enables']:>6} SCE pins, {len(result['bad_enable'])} not driven from scan_en")
    print(f"other storage   {len(result['other_storage']):>6} flops or latches on no chain")
    selected = sum(count for _, count in rams)
    print(f"RAM ports       {selected:>6} clock edges selected, {len(rams)} of {result['macros']} macros seen")

    if len(result["chains"]) != CHAINS:
        reasons.append(f"{len(result['chains'])} chains in the netlist, not {CHAINS}")
    if result["missed"]:
        reasons.append(f"{len(result['missed'])} scan flops on no chain, first {result['missed'][0]}")
    if result["twice"]:
        reasons.append(f"{len(result['twice'])} scan flops on two chains, first {result['twice'][0]}")
    if result["other_storage"]:
        reasons.append(f"{len(result['other_storage'])} flops or latches without scan, "
                       f"first {result['other_storage'][0]}")
    if result["bad_enable"]:
        reasons.append(f"{len(result['bad_enable'])} SCE pins not from scan_en, "
                       f"first {result['bad_enable'][0]}")
    if not finished:
        reasons.append("simulation did not finish")
    for line in unexpected[:5]:
        reasons.append(f"simulator said: {line}")
    if len(rams) != result["macros"]:
        reasons.append(f"{len(rams)} of {result['macros']} macros reported in the simulation log")
    for name, count in rams:
        if count:
            reasons.append(f"{name} selected on {count} clock edges during shift")

    print()
    for reason in reasons:
        print(f"reason: {reason}")
    chains = len(result["chains"])
    if reasons:
        print(f"scan shift: FAIL, {len(reasons)} problems, first: {reasons[0]}")
        return 1
    print(f"scan shift: PASS, {chains} chains of {shortest} to {longest} flops shift exactly, "
          f"{result['on_chains']} of {result['scan_cells']} scan flops covered, {seconds} s")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "trace":
        trace(sys.argv[2], sys.argv[4:], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "report":
        sys.exit(report(sys.argv[2], sys.argv[3], sys.argv[4]))
    else:
        raise SystemExit("usage: scan_shift.py trace NETLIST RESULT MODEL... | report RESULT LOG SECONDS")
