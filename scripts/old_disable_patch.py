#!/usr/bin/env python3
"""Writes the power-up check's bad case tests/cases/power_up_old_disable.patch to stdout.

The bad case holds the unit assertions off by core_rst alone, as before they also waited for the
power-on reset: every 'scc.power_on_reset ||' and '|| scc.power_on_reset' is taken out of the
assertions of the units below, with the two comment lines that give the reason.
Usage: scripts/old_disable_patch.py > tests/cases/power_up_old_disable.patch
"""
import difflib
import pathlib

UNITS = ["scc_fence", "scc_lookup", "scc_tracker", "scc_walker", "scc_wb_data"]
REASON = ("  // core_rst is random until the first clock edge, so the checks also wait for the power-on\n"
          "  // reset, read by name from scc because a port would change the synthesized netlist\n")

root = pathlib.Path(__file__).resolve().parent.parent
print("the assertions are held off by core_rst alone, which is random until the first clock edge"
      " (written by scripts/old_disable_patch.py)")
print()
for unit in UNITS:
    path = f"rtl/{unit}.sv"
    before = (root / path).read_text()
    if "scc.power_on_reset" not in before:
        raise SystemExit(f"old_disable_patch: {path} has no assertion that waits for the power-on reset")
    after = before.replace(REASON, "").replace("scc.power_on_reset || ", "").replace(" || scc.power_on_reset", "")
    print("".join(difflib.unified_diff(before.splitlines(True), after.splitlines(True),
                                       f"a/{path}", f"b/{path}", n=3)), end="")
