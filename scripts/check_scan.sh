#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/scc/6_final.v}
chains=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
for file in "$netlist" "$chains"; do
    [[ -f $file ]] || { echo "check_scan: FAIL: no file $file"; exit 1; }
done
for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || { echo "check_scan: FAIL: $tool is not installed"; exit 1; }
done
[[ -d ${FLOW_HOME:-}/platforms/asap7 ]] || { echo "check_scan: FAIL: no ASAP7 platform under FLOW_HOME"; exit 1; }

out=build/checks/scan
name=$(basename "$chains" .txt)
mkdir -p $out

# cell models from the kit's Liberty
# Yosys skips the clock-gate cell, whose statetable it cannot read, so that cell has a model of our own.
libs=$(echo $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_SS_nldm_2*.lib*)
TMPDIR=/tmp yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v" \
    || { echo "check_scan: FAIL: cell models"; exit 1; }

iverilog -g2012 -s scan_tb -o $out/scan.vvp \
    scripts/scan_tb.sv $out/cells.v scripts/models/ICGx1_ASAP7_75t_L.v sim/*.v "$netlist" \
    > $out/compile.log 2>&1 || { tail -20 $out/compile.log; echo "check_scan: FAIL: compile"; exit 1; }

status=0
timeout 900 vvp -n $out/scan.vvp +chains="$chains" > $out/$name.log 2>&1 || status=$?
tail -16 $out/$name.log

if ((status)); then
    echo "check_scan: FAIL: vvp exited with $status"
    exit 1
fi
if [[ $(grep '^SCAN' $out/$name.log | tail -1) != "SCAN PASS" ]]; then
    echo "check_scan: FAIL ($chains)"
    exit 1
fi

# every scan flop on some chain
stated=$(awk '/^chain/ { sum += $4 } END { print sum + 0 }' "$chains")
found=$(grep -cE '^\s*SDFH\w+_ASAP7_75t_\w+\s' "$netlist" || true)
if ((stated != found)); then
    echo "check_scan: FAIL: the chains hold $stated flops, the netlist $found scan flops"
    exit 1
fi
echo "check_scan: PASS ($netlist, $chains)"
