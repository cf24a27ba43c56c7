#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

plusargs=()
name=default
if (($#)); then
    [[ -f $1 ]] || { echo "check_fourstate: FAIL: no file $1"; exit 1; }
    mapfile -t plusargs < <(grep -v '^#' "$1" | tr -s ' \t' '\n' | grep .)
    name=$(basename "$1" .args)
fi

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "check_fourstate: FAIL: $tool is not installed"; exit 1; }
done

out=build/checks/fourstate
mkdir -p $out
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# rtl, macro models and the clock-gate cell
iverilog -g2012 -gsupported-assertions -s fourstate_tb -o $out/$name.vvp \
    scripts/fourstate_tb.sv sim/*.v scripts/models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" \
    > $out/$name.compile.log 2>&1 || { tail -20 $out/$name.compile.log; echo "check_fourstate: FAIL: compile"; exit 1; }

status=0
timeout 60 vvp -n $out/$name.vvp "${plusargs[@]}" > $out/$name.log 2>&1 || status=$?
tail -15 $out/$name.log

if ((status)); then
    echo "check_fourstate: FAIL: vvp exited with $status"
    exit 1
fi
if grep -q '^ERROR' $out/$name.log; then
    echo "check_fourstate: FAIL: an assertion failed"
    exit 1
fi
if [[ $(grep '^FOURSTATE' $out/$name.log | tail -1) != "FOURSTATE PASS" ]]; then
    echo "check_fourstate: FAIL ($name)"
    exit 1
fi
echo "check_fourstate: PASS ($name)"
