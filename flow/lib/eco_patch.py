#!/usr/bin/env python3
"""Functional patch from two synthesized netlists onto a routed netlist.

usage: eco_patch.py patch OLD_SYNTH NEW_SYNTH ROUTED_NETLIST PATCH_TCL REPORT REFERENCE_V LIBERTY...
       eco_patch.py check REFERENCE_V NEW_SYNTH FLOP_MAP REPORT LIBERTY...

Every net of both synthesized netlists is simulated with the same random words on the
shared sources (input ports, registers matched by name, macro outputs). An endpoint whose
word changed takes the new logic; one whose word did not change is proved unchanged by
SAT in ABC, and takes the new logic where the proof fails. Each gate of a changed
endpoint's fan-in cone is copied only where a net of the routed design is proved to
carry the same function, or its inverse behind a new inverter.

patch also writes the reference netlist: the old netlist with the same patch. check
proves that netlist equal to the new one at every register, clock gate, macro input and
output, with registers matched as the patch matched them.
"""

import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
RARE = 16


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# cell functions from Liberty
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():bus.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                for bit in range(256):
                    pins.setdefault(f"{bus.group(1)}[{bit}]", (direction.group(1) if direction else "", None))
            cells[name] = {"pins": pins, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
    return cells


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", python))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"MASK"})
    return names, compile(python.strip(), expression, "eval")


# netlists
def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                for name in declaration.group(5).split(","):
                    name = name.strip().lstrip("\\")
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell:
            raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)", cell.group(3)):
            items = [item for item in pin.group(2).split(",")]
            for bit, item in enumerate(reversed(items)):
                pins[f"{pin.group(1)}[{bit}]"] = net_name(item)
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)", cell.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(cell.group(2))] = (cell.group(1), pins)
    return ports, instances, assigns


# names as the database holds them: an escaped identifier keeps its brackets escaped
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = parse_netlist(path)
        if assigns:
            raise SystemExit(f"eco_patch: {path} has assigns, which this script does not read")
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"][pin][0] if cell and pin in cell["pins"] else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_flop(self, name):
        master = self.instances[name][0]
        return master.startswith(("DFF", "SDF"))

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fake"):
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        return "logic"


def simulate(design, source_word):
    """words for every net; source_word(kind, key) gives the word of a source"""
    words = {}
    for port, direction in design.ports.items():
        if direction == "input":
            words[port] = source_word("port", port)
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        if kind in ("flop", "macro", "gate"):
            for pin, net in pins.items():
                if design.cells[master]["pins"].get(pin, ("input",))[0] == "output":
                    words[net] = source_word(kind, (name, pin))
        elif kind == "tie":
            for pin, net in pins.items():
                words[net] = MASK if master.startswith("TIEHI") else 0
    functions = {}
    pending = [name for name in design.instances if design.kind(name) == "logic"]
    order = []
    state = {}

    def visit(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            master, pins = design.instances[name]
            for pin, net in pins.items():
                if design.cells[master]["pins"][pin][0] != "output" and net in design.driver:
                    source = design.driver[net][0]
                    if design.kind(source) == "logic" and not state.get(source):
                        stack.append((source, False))
                    elif design.kind(source) == "logic" and state.get(source) == 1:
                        raise SystemExit(f"eco_patch: combinational loop through {source}")

    for name in pending:
        visit(name)
    for name in order:
        master, pins = design.instances[name]
        for pin, (direction, function) in design.cells[master]["pins"].items():
            if direction != "output" or pin not in pins:
                continue
            if function is None:
                raise SystemExit(f"eco_patch: {master}/{pin} has no function")
            if function not in functions:
                functions[function] = compile_function(function)
            names, code = functions[function]
            values = {"MASK": MASK}
            for input_name in names:
                net = pins.get(input_name)
                if net is None:
                    raise SystemExit(f"eco_patch: {name}/{input_name} is not connected")
                values[input_name] = words.get(net, 0)
            words[pins[pin]] = eval(code, {}, values) & MASK
    return words


# exact comparison: a miter in BLIF, proved output by output in ABC
TRUTH = {}


def truth_rows(master, pin, function):
    if (master, pin) not in TRUTH:
        names, code = compile_function(function)
        size = 1 << len(names)
        values = {"MASK": (1 << size) - 1}
        for index, name in enumerate(names):
            values[name] = sum(1 << row for row in range(size) if row >> index & 1)
        table = eval(code, {}, values) & values["MASK"]
        rows = ["".join("1" if row >> index & 1 else "0" for index in range(len(names)))
                for row in range(size) if table >> row & 1]
        TRUTH[master, pin] = (names, rows)
    return TRUTH[master, pin]


class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.count = 0
        self.designs = []
        self.calls = []

    def fresh(self):
        self.count += 1
        return f"w{self.count}"

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.fresh()
        return self.inputs[key]

    def add(self, design, source_key):
        """every net of the design; source_key(kind, key) names the shared input of a source"""
        signals = {}
        defined = set()
        self.designs.append((signals, defined))

        def signal(net):
            if net not in signals:
                signals[net] = self.fresh()
            return signals[net]

        for port, direction in design.ports.items():
            if direction == "input":
                self.lines.append(f".names {self.source(('port', port))} {signal(port)}\n1 1")
                defined.add(port)
        for name, (master, pins) in design.instances.items():
            kind = design.kind(name)
            cell = design.cells[master]
            for pin, net in pins.items():
                if cell["pins"].get(pin, ("input",))[0] != "output":
                    continue
                defined.add(net)
                if kind in ("flop", "macro", "gate"):
                    self.lines.append(f".names {self.source(source_key(kind, (name, pin)))} {signal(net)}\n1 1")
                elif kind == "tie":
                    self.lines.append(f".names {signal(net)}" + ("\n1" if master.startswith("TIEHI") else ""))
                else:
                    names, rows = truth_rows(master, pin, cell["pins"][pin][1])
                    inputs = "".join(f"{signal(pins[input_name])} " for input_name in names)
                    self.lines.append(f".names {inputs}{signal(net)}" + "".join(f"\n{row} 1" for row in rows))
        return signal

    def prove(self, pairs, label):
        """pairs of signals (a, b, inverted); True where a equals b (or its inverse) for every input"""
        if not pairs:
            return []
        lines = list(self.lines)
        for signals, defined in self.designs:
            lines.extend(f".names {signal}" for net, signal in signals.items() if net not in defined)
        outputs = []
        for a, b, inverted in pairs:
            output = self.fresh()
            outputs.append(output)
            lines.append(f".names {a} {b} {output}\n" + ("11 1\n00 1" if inverted else "10 1\n01 1"))
        with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
            blif = os.path.join(folder, "miter.blif")
            aig = os.path.join(folder, "proved.aig")
            with open(blif, "w") as handle:
                handle.write(".model miter\n.inputs " + " ".join(self.inputs.values()) + "\n.outputs "
                             + " ".join(outputs) + "\n" + "\n".join(lines) + "\n.end\n")
            script = f"read_blif {blif}; strash; &get -n; &fraig -x; &sat -a -z -v -C 200000; &w {aig}"
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
            if result.returncode or not os.path.exists(aig):
                raise SystemExit(f"eco_patch: ABC failed on the {label} miter:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
            with open(aig, "rb") as handle:
                header = handle.readline().split()
                if header[0] != b"aig":
                    raise SystemExit(f"eco_patch: unread AIGER header {header}")
                latches, count = int(header[3]), int(header[4])
                for _ in range(latches):
                    handle.readline()
                literals = [int(handle.readline()) for _ in range(count)]
        calls = {kind: int(count) for kind, count in re.findall(r"^(Unsat|Sat|Undef) +calls +(\d+)", result.stdout, re.M)}
        if len(calls) != 3:
            raise SystemExit(f"eco_patch: no SAT statistics from ABC on the {label} miter:\n{result.stdout[-3000:]}")
        self.calls.append((label, len(pairs), literals.count(0), calls["Sat"], calls["Undef"]))
        if len(literals) != len(pairs):
            raise SystemExit(f"eco_patch: the {label} miter has {len(literals)} outputs for {len(pairs)} pairs")
        return [literal == 0 for literal in literals]


def match_registers(old, new):
    """new register name -> old name: by name, and unnamed ones by order"""
    old_flops = [name for name in old.instances if old.kind(name) == "flop"]
    new_flops = [name for name in new.instances if new.kind(name) == "flop"]
    unnamed = lambda name: re.fullmatch(r"_\d+_", name) is not None
    flop_map = {name: name for name in new_flops if name in old.instances and not unnamed(name)}
    old_unnamed = sorted((name for name in old_flops if unnamed(name)), key=lambda name: int(name[1:-1]))
    new_unnamed = sorted((name for name in new_flops if unnamed(name)), key=lambda name: int(name[1:-1]))
    if len(old_unnamed) != len(new_unnamed):
        raise SystemExit(f"eco_patch: {len(old_unnamed)} unnamed registers before, {len(new_unnamed)} after")
    flop_map.update(zip(new_unnamed, old_unnamed))
    return old_flops, new_flops, flop_map


def endpoint_pairs(old, new, flop_map):
    """(new instance or None, pin, new net, old net or None) for every endpoint of the new netlist"""
    pairs = []
    for name, (master, pins) in new.instances.items():
        kind = new.kind(name)
        if kind not in ("flop", "macro", "gate"):
            continue
        old_name = flop_map.get(name, name) if kind == "flop" else name
        for pin, net in pins.items():
            if new.cells[master]["pins"].get(pin, ("input",))[0] == "output" or pin in ("CLK", "clk"):
                continue
            old_net = old.instances[old_name][1].get(pin) if old_name in old.instances else None
            pairs.append((name, pin, net, old_net))
    for port, direction in new.ports.items():
        if direction == "output":
            pairs.append((None, port, port, port if old.ports.get(port) == "output" else None))
    return pairs


def miter_of(old, new, flop_map):
    miter = Miter()
    old_signal = miter.add(old, lambda kind, key: (kind, key))
    new_signal = miter.add(new, lambda kind, key: (kind, (flop_map.get(key[0], key[0]), key[1]))
                           if kind == "flop" else (kind, key))
    return miter, old_signal, new_signal


# the reference netlist: the old synthesized netlist with the patch
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_reference(old_path, old, patch, path):
    text = read_text(old_path)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index(";", text.index("module")) + 1
    header = text[text.index("module"):start]
    declarations = []
    for statement in text[start:text.rindex("endmodule")].split(";"):
        if re.match(r"\s*(input|output|inout|wire)\b", statement):
            declarations.append(" ".join(statement.split()) + " ;")
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    wires = []

    def wire(name):
        wires.append(name)
        return name

    def resolve(target):
        if "net" in target:
            return target["net"]
        if "new_net" in target:
            return target["new_net"]
        if "port" in target:
            return target["port"]
        if "tie" in target:
            name = f"wb_limit_tie_{target['tie']}"
            if name not in instances:
                instances[name] = ("TIEHIx1_ASAP7_75t_L" if target["tie"] else "TIELOx1_ASAP7_75t_L",
                                   {"H" if target["tie"] else "L": wire(f"{name}_net")})
            return f"{name}_net"
        if "new_flop" in target:
            return f"{target['new_flop']}_q"
        name, pin = target.get("flop", target.get("inst")), target["pin"]
        pins = instances[name][1]
        if pin not in pins:
            pins[pin] = wire(f"wb_limit_{len(wires)}_{pin}")
        return pins[pin]

    for entry in patch["cells"]:
        for pin, target in entry["pins"].items():
            if "new_net" in target and target["new_net"] not in wires:
                wire(target["new_net"])
    for entry in patch["flops"]:
        wire(f"{entry['name']}_q")
    for entry in patch["cells"]:
        instances[entry["name"]] = (entry["master"], {pin: resolve(target) for pin, target in entry["pins"].items()})
    for entry in patch["flops"]:
        instances[entry["name"]] = (entry["master"], {"CLK": resolve(entry["clock"]), "D": resolve(entry["D"]),
                                                      "QN": f"{entry['name']}_q"})
    for entry in patch["rewires"]:
        net = resolve(entry["net"])
        if "inst" in entry:
            instances[entry["inst"]][1][entry["pin"]] = net
            continue
        # an output port keeps its old driver and loads on a net of its own, behind a buffer
        port = entry["port"]
        moved = wire(f"wb_limit_port_{len(wires)}")
        for name, (master, pins) in instances.items():
            for pin, connected in pins.items():
                if connected == port:
                    pins[pin] = moved
        instances[f"wb_limit_port_buffer_{len(wires)}"] = ("BUFx2_ASAP7_75t_L", {"A": net, "Y": port})
    for name in patch["removed_flops"]:
        raise SystemExit(f"eco_patch: the patch removes register {name}, which the reference does not do")

    lines = [header] + [f"  {line}" for line in declarations] + [f"  wire {verilog_name(name)};" for name in wires]
    for name, (master, pins) in instances.items():
        buses = defaultdict(dict)
        connections = []
        for pin, net in pins.items():
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                buses[bus.group(1)][int(bus.group(2))] = net
            else:
                connections.append(f".{pin}({verilog_name(net)})")
        for bus, bits in buses.items():
            items = ", ".join(verilog_name(bits[bit]) for bit in range(max(bits), -1, -1))
            connections.append(f".{bus}({{{items}}})")
        lines.append(f"  {master} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("// generated by flow/lib/eco_patch.py: the old synthesized netlist with the functional patch\n")
        handle.write("\n".join(lines) + "\n")


def check(argv):
    reference_path, new_path, map_path, report_path = argv[:4]
    cells = liberty_cells(argv[4:])
    reference = Design(reference_path, cells)
    new = Design(new_path, cells)
    flop_map = {}
    with open(map_path) as handle:
        for line in handle:
            new_name, old_name = line.split()
            flop_map[new_name] = old_name
    flop_map.update({name: name for name in new.instances if new.kind(name) == "flop" and name not in flop_map})
    missing = [name for name in new.instances if new.kind(name) == "flop" and flop_map[name] not in reference.instances]
    pairs = endpoint_pairs(reference, new, flop_map)
    unmatched = [(name, pin) for name, pin, net, old_net in pairs if old_net is None]
    miter, reference_signal, new_signal = miter_of(reference, new, flop_map)
    matched = [(name, pin) for name, pin, net, old_net in pairs if old_net is not None]
    proved = miter.prove([(reference_signal(old_net), new_signal(net), False)
                          for name, pin, net, old_net in pairs if old_net is not None], "reference")
    failed = [endpoint for endpoint, ok in zip(matched, proved) if not ok]
    lines = [f"miter {label}: {count} outputs, {proved_count} proved equal, SAT found {sat} different, {undecided} undecided"
             for label, count, proved_count, sat, undecided in miter.calls]
    lines += [f"registers: {len(flop_map)} matched by the patch's map, {len(missing)} missing from the reference",
             f"endpoints: {len(pairs)}, proved equal {proved.count(True)}, not proved {len(failed)}, "
             f"without a counterpart {len(unmatched)}"]
    lines += [f"  not proved: {name or 'port'} {pin}" for name, pin in failed]
    lines += [f"  no counterpart: {name or 'port'} {pin}" for name, pin in unmatched]
    lines += [f"  missing register: {name}" for name in missing]
    verdict = not failed and not unmatched and not missing
    lines.append("eco_patch check: " + ("PASS" if verdict else "FAIL"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-1:]))
    return 0 if verdict else 1


def main():
    if sys.argv[1] == "check":
        return check(sys.argv[2:])
    old_path, new_path, routed_path, patch_path, report_path, reference_path = sys.argv[2:8]
    cells = liberty_cells(sys.argv[8:])
    old = Design(old_path, cells)
    new = Design(new_path, cells)
    routed_ports, routed_instances, routed_assigns = parse_netlist(routed_path)
    routed_nets = set()
    for master, pins in routed_instances.values():
        routed_nets.update(pins.values())
    report = []

    old_flops, new_flops, flop_map = match_registers(old, new)
    added_flops = [name for name in new_flops if name not in flop_map]
    removed_flops = sorted(set(old_flops) - set(flop_map.values()))
    for name in old.instances:
        if old.kind(name) in ("macro", "gate") and name not in new.instances:
            raise SystemExit(f"eco_patch: {name} is gone from the new netlist")
    for name in new.instances:
        if new.kind(name) in ("macro", "gate") and name not in old.instances:
            raise SystemExit(f"eco_patch: {name} is new, and this script adds no macro or clock gate")
    missing = [name for name in flop_map.values() if name not in routed_instances]
    if missing:
        raise SystemExit(f"eco_patch: registers missing from the routed netlist: {missing[:5]}")

    generator = random.Random(2026)
    source_words = {}

    def source_word(kind, key):
        if key not in source_words:
            source_words[key] = generator.getrandbits(WIDTH)
        return source_words[key]

    old_words = simulate(old, source_word)
    new_source = lambda kind, key: source_word(kind, (flop_map.get(key[0], key[0]), key[1]) if kind == "flop" else key)
    new_words = simulate(new, new_source)
    miter, old_signal, new_signal = miter_of(old, new, flop_map)

    # endpoints: register, clock gate and macro inputs, and outputs
    # A differing word is a witness of change; an equal word must be proved.
    changed = []
    to_prove = []
    for name, pin, net, old_net in endpoint_pairs(old, new, flop_map):
        if name is not None and name in added_flops:
            changed.append((name, pin, net, "new register"))
        elif old_net is None:
            changed.append((name, pin, net, "not connected before"))
        elif old_words.get(old_net, 0) != new_words.get(net, 0):
            changed.append((name, pin, net, "changed"))
        else:
            to_prove.append((name, pin, net, old_net))
    proved = miter.prove([(old_signal(old_net), new_signal(net), False) for name, pin, net, old_net in to_prove],
                         "endpoint")
    for (name, pin, net, old_net), ok in zip(to_prove, proved):
        if not ok:
            changed.append((name, pin, net, "changed, equal on random words but not proved equal"))
    report.append(f"endpoints proved unchanged: {proved.count(True)} of {len(to_prove)} with equal random words")

    # nets of the routed design by word: candidates, each proved before it is used
    by_word = {}
    for net, word in old_words.items():
        if net in routed_nets and net in old.driver and RARE <= bin(word).count("1") <= WIDTH - RARE:
            by_word.setdefault(word, net)
    for name in old_flops:
        net = old.instances[name][1].get("QN")
        if net:
            by_word[old_words[net]] = ("QN", name)
    verdicts = {}

    def generate():
        created = {}
        cells_out = []
        inverters = {}
        new_names = {}
        used = {}

        def candidate(net):
            word = new_words.get(net)
            if word is None or not RARE <= bin(word).count("1") <= WIDTH - RARE:
                return None
            for inverted, key in ((False, word), (True, word ^ MASK)):
                found = by_word.get(key)
                if found is None:
                    continue
                old_net = old.instances[found[1]][1]["QN"] if isinstance(found, tuple) else found
                if verdicts.get((net, old_net, inverted)) is False:
                    continue
                used[net, old_net, inverted] = True
                return found, inverted
            return None

        def source_of(found):
            return {"flop": found[1], "pin": "QN"} if isinstance(found, tuple) else {"net": found}

        def reference(net):
            if net in new.ports and new.ports[net] == "input":
                return {"port": net}
            driver = new.driver.get(net)
            if driver and new.kind(driver[0]) == "flop":
                flop = driver[0]
                if flop in added_flops:
                    return {"new_flop": flop, "pin": driver[1]}
                return {"flop": flop_map[flop], "pin": driver[1]}
            if driver and new.kind(driver[0]) == "tie":
                return {"tie": 1 if new.instances[driver[0]][0].startswith("TIEHI") else 0}
            if driver and new.kind(driver[0]) in ("macro", "gate"):
                return {"inst": driver[0], "pin": driver[1]}
            match = candidate(net)
            if match and not match[1]:
                return source_of(match[0])
            if match:
                if net not in inverters:
                    inverters[net] = f"wb_limit_inverter_{len(inverters)}"
                    cells_out.append({"name": inverters[net], "master": "INVx1_ASAP7_75t_L",
                                      "pins": {"A": source_of(match[0]), "Y": {"new_net": f"{inverters[net]}_net"}}})
                return {"new_net": f"{inverters[net]}_net"}
            if driver is None:
                raise SystemExit(f"eco_patch: net {net} has no driver in the new netlist")
            copy(driver[0])
            return {"new_net": new_names[net]}

        def copy(name):
            if name in created:
                return
            created[name] = f"wb_limit_cell_{len(created)}"
            master, pins = new.instances[name]
            for pin, net in pins.items():
                if cells[master]["pins"][pin][0] == "output":
                    new_names[net] = f"wb_limit_net_{len(new_names)}"
            entry = {"name": created[name], "master": master, "pins": {}, "from": name}
            cells_out.append(entry)
            for pin, net in pins.items():
                if cells[master]["pins"][pin][0] == "output":
                    entry["pins"][pin] = {"new_net": new_names[net]}
                else:
                    entry["pins"][pin] = reference(net)

        rewires = []
        for name, pin, net, why in changed:
            target = reference(net)
            if name is None:
                rewires.append({"port": pin, "net": target, "why": why})
            elif name not in added_flops:
                rewires.append({"inst": flop_map.get(name, name), "pin": pin, "net": target, "why": why})
        flops_out = []
        for name in added_flops:
            master, pins = new.instances[name]
            clock = pins["CLK"]
            driver = new.driver.get(clock)
            flops_out.append({"name": name, "master": master, "D": reference(pins["D"]),
                              "QN": {"new_net": f"{name}_q"},
                              "clock": {"port": clock} if clock in new.ports else {"inst": driver[0], "pin": driver[1]}})
        return {"cells": cells_out, "flops": flops_out, "rewires": rewires, "removed_flops": removed_flops,
                "created": created, "inverters": inverters, "used": list(used)}

    # each net match is proved; a match that fails is dropped and the patch drawn again
    for round_ in range(20):
        patch = generate()
        unproved = [key for key in patch["used"] if key not in verdicts]
        if not unproved:
            break
        results = miter.prove([(old_signal(old_net), new_signal(net), inverted) for net, old_net, inverted in unproved],
                              "net match")
        verdicts.update(zip(unproved, results))
    else:
        raise SystemExit("eco_patch: net matches did not settle in 20 rounds")
    report.extend(f"miter {label}: {count} outputs, {proved_count} proved equal, SAT found {sat} different, "
                  f"{undecided} undecided" for label, count, proved_count, sat, undecided in miter.calls)
    report.append(f"net matches proved: {sum(1 for value in verdicts.values() if value)}, "
                  f"rejected: {sum(1 for value in verdicts.values() if not value)}, rounds: {round_ + 1}")

    def tcl_reference(target):
        for key in ("net", "new_net", "port"):
            if key in target:
                return f"{{{key} {{{target[key]}}}}}"
        if "tie" in target:
            return f"{{tie {target['tie']}}}"
        for key in ("flop", "new_flop", "inst"):
            if key in target:
                return f"{{{key} {{{target[key]}}} {target['pin']}}}"
        raise SystemExit(f"eco_patch: unknown reference {target}")

    lines = ["# generated by flow/lib/eco_patch.py from the two synthesized netlists", "set patch_cells {"]
    for entry in patch["cells"]:
        pins = " ".join(f"{pin} {tcl_reference(target)}" for pin, target in entry["pins"].items())
        lines.append(f"    {{{entry['name']} {entry['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for entry in patch["flops"]:
        lines.append(f"    {{{{{entry['name']}}} {entry['master']} {tcl_reference(entry['D'])} "
                     f"{tcl_reference(entry['QN'])} {tcl_reference(entry['clock'])}}}")
    lines.append("}")
    lines.append("set patch_rewires {")
    for entry in patch["rewires"]:
        where = f"{{port {{{entry['port']}}}}}" if "port" in entry else f"{{pin {{{entry['inst']}}} {entry['pin']}}}"
        lines.append(f"    {{{where} {tcl_reference(entry['net'])}}}")
    lines.append("}")
    lines.append(f"set patch_removed_flops {{{' '.join('{' + name + '}' for name in removed_flops)}}}")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_reference(old_path, old, patch, reference_path)
    with open(os.path.splitext(reference_path)[0] + ".map", "w") as handle:
        handle.write("".join(f"{new_name} {old_name}\n" for new_name, old_name in sorted(flop_map.items())))

    report.append(f"registers: {len(flop_map)} matched, {len(added_flops)} added, {len(removed_flops)} removed")
    report.append(f"endpoints changed: {len(changed)}")
    for name, pin, net, why in changed:
        report.append(f"  {flop_map.get(name, name) if name else 'port'} {pin}: {why}")
    report.append(f"cells copied: {len(patch['created'])}, inverters: {len(patch['inverters'])}")
    masters = defaultdict(int)
    for entry in patch["cells"]:
        masters[entry["master"]] += 1
    for master in sorted(masters):
        report.append(f"  {master}: {masters[master]}")
    report.append(f"added registers: {' '.join(added_flops)}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith(("  ", "added registers"))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
