#!/usr/bin/env python3
"""Functional patch from two synthesized netlists onto a routed netlist.

usage: eco_patch.py OLD_SYNTH NEW_SYNTH ROUTED_NETLIST PATCH_TCL REPORT LIBERTY...

Every net of both synthesized netlists is simulated with the same random words on the
shared sources (input ports, registers matched by name, macro outputs). An endpoint whose
word changed takes the new logic. Each gate of its fan-in cone is copied only where no
net of the routed design carries the same word, or its inverse behind a new inverter.
"""

import gzip
import random
import re
import sys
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


def main():
    old_path, new_path, routed_path, patch_path, report_path = sys.argv[1:6]
    cells = liberty_cells(sys.argv[6:])
    old = Design(old_path, cells)
    new = Design(new_path, cells)
    routed_ports, routed_instances, routed_assigns = parse_netlist(routed_path)
    routed_nets = set()
    for master, pins in routed_instances.values():
        routed_nets.update(pins.values())
    report = []

    # registers: by name, and unnamed ones by order
    old_flops = [name for name in old.instances if old.kind(name) == "flop"]
    new_flops = [name for name in new.instances if new.kind(name) == "flop"]
    unnamed = lambda name: re.fullmatch(r"_\d+_", name) is not None
    flop_map = {name: name for name in new_flops if name in old.instances and not unnamed(name)}
    old_unnamed = sorted((name for name in old_flops if unnamed(name)), key=lambda name: int(name[1:-1]))
    new_unnamed = sorted((name for name in new_flops if unnamed(name)), key=lambda name: int(name[1:-1]))
    if len(old_unnamed) != len(new_unnamed):
        raise SystemExit(f"eco_patch: {len(old_unnamed)} unnamed registers before, {len(new_unnamed)} after")
    flop_map.update(zip(new_unnamed, old_unnamed))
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

    # endpoints: register, clock gate and macro inputs, and outputs
    changed = []
    for name, (master, pins) in new.instances.items():
        kind = new.kind(name)
        if kind not in ("flop", "macro", "gate"):
            continue
        old_name = flop_map.get(name, name) if kind == "flop" else name
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("input",))[0] == "output" or pin in ("CLK", "clk"):
                continue
            if old_name not in old.instances:
                changed.append((name, pin, net, "new register"))
                continue
            old_net = old.instances[old_name][1].get(pin)
            if old_net is None or old_words.get(old_net) != new_words.get(net):
                changed.append((name, pin, net, "changed"))
    for port, direction in new.ports.items():
        if direction == "output" and old_words.get(port) != new_words.get(port):
            changed.append((None, port, port, "changed output"))

    # nets of the routed design by word
    by_word = {}
    for net, word in old_words.items():
        if net in routed_nets and net in old.driver and RARE <= bin(word).count("1") <= WIDTH - RARE:
            by_word.setdefault(word, net)
    for name in old_flops:
        net = old.instances[name][1].get("QN")
        if net:
            by_word[old_words[net]] = ("QN", name)

    # copy what has no equal in the routed design
    created = {}
    cells_out = []
    inverters = {}
    new_names = {}

    def reference(net):
        word = new_words.get(net)
        if net in new.ports and new.ports[net] == "input":
            return {"port": net}
        driver = new.driver.get(net)
        if driver and new.kind(driver[0]) == "flop":
            flop = driver[0]
            if flop in added_flops:
                return {"new_flop": flop, "pin": driver[1]}
            return {"flop": flop_map[flop], "pin": driver[1]}
        if driver and new.kind(driver[0]) in ("macro", "gate", "tie"):
            if new.kind(driver[0]) == "tie":
                return {"tie": 1 if word == MASK else 0}
            return {"inst": driver[0], "pin": driver[1]}
        if word is not None and word in by_word:
            found = by_word[word]
            return {"flop": found[1], "pin": "QN"} if isinstance(found, tuple) else {"net": found}
        if word is not None and (word ^ MASK) in by_word and RARE <= bin(word).count("1") <= WIDTH - RARE:
            if net not in inverters:
                found = by_word[word ^ MASK]
                source = {"flop": found[1], "pin": "QN"} if isinstance(found, tuple) else {"net": found}
                inverters[net] = f"wb_limit_inverter_{len(inverters)}"
                cells_out.append({"name": inverters[net], "master": "INVx1_ASAP7_75t_L",
                                  "pins": {"A": source, "Y": {"new_net": f"{inverters[net]}_net"}}})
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
        elif name in added_flops:
            continue
        else:
            old_name = flop_map.get(name, name)
            rewires.append({"inst": old_name, "pin": pin, "net": target, "why": why})
    flops_out = []
    for name in added_flops:
        master, pins = new.instances[name]
        clock = pins["CLK"]
        driver = new.driver.get(clock)
        flops_out.append({"name": name, "master": master, "D": reference(pins["D"]),
                          "QN": {"new_net": f"{name}_q"},
                          "clock": {"port": clock} if clock in new.ports else {"inst": driver[0], "pin": driver[1]}})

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
    for entry in cells_out:
        pins = " ".join(f"{pin} {tcl_reference(target)}" for pin, target in entry["pins"].items())
        lines.append(f"    {{{entry['name']} {entry['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for entry in flops_out:
        lines.append(f"    {{{{{entry['name']}}} {entry['master']} {tcl_reference(entry['D'])} "
                     f"{tcl_reference(entry['QN'])} {tcl_reference(entry['clock'])}}}")
    lines.append("}")
    lines.append("set patch_rewires {")
    for entry in rewires:
        where = f"{{port {{{entry['port']}}}}}" if "port" in entry else f"{{pin {{{entry['inst']}}} {entry['pin']}}}"
        lines.append(f"    {{{where} {tcl_reference(entry['net'])}}}")
    lines.append("}")
    lines.append(f"set patch_removed_flops {{{' '.join('{' + name + '}' for name in removed_flops)}}}")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report.append(f"registers: {len(flop_map)} matched, {len(added_flops)} added, {len(removed_flops)} removed")
    report.append(f"endpoints changed: {len(changed)}")
    for name, pin, net, why in changed:
        report.append(f"  {name or 'port'} {pin}: {why}")
    report.append(f"cells copied: {len(created)}, inverters: {len(inverters)}")
    masters = defaultdict(int)
    for entry in cells_out:
        masters[entry["master"]] += 1
    for master in sorted(masters):
        report.append(f"  {master}: {masters[master]}")
    report.append(f"added registers: {' '.join(added_flops)}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:3] + report[-len(masters) - 2:]))


if __name__ == "__main__":
    main()
