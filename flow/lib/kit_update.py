#!/usr/bin/env python3
"""Apply the kit update to a run-time copy of the installed ASAP7 platform.

usage: kit_update.py INSTALLED_PLATFORM COPY_PLATFORM
"""

import os
import re
import sys

# raised wire capacitance by layer
SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
BANNED = ["*xp33_ASAP7*", "XOR2xp5_ASAP7*", "XNOR2xp5_ASAP7*"]
CHANGED = ["setRC.tcl", "rcx_patterns.rules", "config.mk"]


def fail(message):
    sys.exit(f"kit_update: {message}")


def layer_rc(text):
    seen = set()

    def raise_capacitance(match):
        layer = int(match.group(2))
        seen.add(layer)
        return f"{match.group(1)}{float(match.group(3)) * SCALE[layer]:.6E}"

    pattern = r"(set_layer_rc -layer M([1-7]) -resistance \S+ -capacitance )(\S+)"
    installed = {int(layer): float(value) for layer, value in
                 re.findall(r"set_layer_rc -layer M([1-7]) -resistance \S+ -capacitance (\S+)", text)}
    text = re.sub(pattern, raise_capacitance, text)
    if seen != set(SCALE):
        fail(f"layer RC: found M{sorted(seen)}, expected M1 to M7")

    # The estimates for signal and clock wires that are not set by layer stand for the
    # signal layers M2 to M7, so they take the raise of those layers' mean capacitance.
    signal_layers = range(2, 8)
    wire_scale = sum(installed[layer] * SCALE[layer] for layer in signal_layers) / sum(installed[layer] for layer in signal_layers)
    wires = set()

    def raise_wire(match):
        wires.add(match.group(2))
        return f"{match.group(1)}{float(match.group(3)) * wire_scale:.6E}"

    text = re.sub(r"(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)", raise_wire, text)
    if wires != {"signal", "clock"}:
        fail(f"wire RC: found {sorted(wires)}, expected signal and clock")
    return text, wire_scale


def unraised(installed, updated):
    before = re.findall(r"-capacitance (\S+)", installed)
    after = re.findall(r"-capacitance (\S+)", updated)
    if len(before) != len(after):
        return ["a capacitance line was lost"]
    return [line for line, old, new in zip(re.findall(r"^.*-capacitance .*$", installed, re.M), before, after)
            if float(new) <= float(old)]


# Each table row under a 'Metal N' heading is distance, coupling and fringe capacitance,
# and resistance. The RESOVER tables hold resistance only and stay as they are.
def extraction_rules(text):
    lines = []
    layer = None
    resistance_only = False
    scaled = {}
    for line in text.splitlines(keepends=True):
        heading = re.match(r"Metal (\d+) (\w+)", line)
        if heading:
            layer = int(heading.group(1))
            resistance_only = heading.group(2) == "RESOVER"
        fields = line.split()
        row = len(fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields)
        if row and layer in SCALE and not resistance_only:
            coupling = float(fields[1]) * SCALE[layer]
            fringe = float(fields[2]) * SCALE[layer]
            line = f"{fields[0]} {coupling:.6g} {fringe:.6g} {fields[3]}\n"
            scaled[layer] = scaled.get(layer, 0) + 1
        lines.append(line)
    if set(scaled) != set(SCALE):
        fail(f"extraction rules: scaled rows on M{sorted(scaled)}, expected M1 to M7")
    return "".join(lines), scaled


def dont_use(text):
    if "DONT_USE_CELLS" not in text:
        fail("config.mk has no DONT_USE_CELLS")
    return text + "\n# kit update: banned cells\nexport DONT_USE_CELLS += " + " ".join(BANNED) + "\n"


def main():
    if len(sys.argv) != 3:
        fail("usage: kit_update.py INSTALLED_PLATFORM COPY_PLATFORM")
    installed, copy = sys.argv[1], sys.argv[2]
    if not os.path.isfile(os.path.join(installed, "rcx_patterns.rules")):
        fail(f"{installed} is not an installed platform")
    os.makedirs(copy, exist_ok=True)

    for name in sorted(os.listdir(installed)):
        target = os.path.join(copy, name)
        if os.path.lexists(target):
            os.remove(target)
        if name not in CHANGED:
            os.symlink(os.path.abspath(os.path.join(installed, name)), target)

    def rewrite(name, change):
        with open(os.path.join(installed, name)) as source:
            text = source.read()
        with open(os.path.join(copy, name), "w") as destination:
            destination.write(change(text))

    wire_scales = []

    def rc(text):
        result, wire_scale = layer_rc(text)
        wire_scales.append(wire_scale)
        left = unraised(text, result)
        if left:
            fail("setRC.tcl: capacitance left as installed: " + "; ".join(left))
        return result

    rewrite("setRC.tcl", rc)
    counts = {}

    def rules(text):
        result, scaled = extraction_rules(text)
        counts.update(scaled)
        return result

    rewrite("rcx_patterns.rules", rules)
    rewrite("config.mk", dont_use)

    rows = ", ".join(f"M{layer} {counts[layer]}" for layer in sorted(counts))
    print(f"kit_update: {copy}: capacitance x1.10 on M1-M3 and x1.06 on M4-M7 (rule rows {rows}), "
          f"wire estimates x{wire_scales[0]:.4f}; "
          f"dont-use += {' '.join(BANNED)}")


if __name__ == "__main__":
    main()
