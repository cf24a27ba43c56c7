#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Fixed seeds, so that a failing start repeats. The first 40 run the whole test and the rest the
# power-up alone (+part=start), because a fault at the shortest legal resets shows in about one
# start of a hundred.
whole=40
seeds=$(seq 1 600)
jobs=${JOBS:-4}

name=default
patch_file=
if (($#)); then
    [[ -f $1 ]] || { echo "check_power_up: FAIL: no file $1"; exit 1; }
    patch_file=$1
    name=$(basename "$1" .patch)
fi

for tool in verilator make python3 patch timeout; do
    command -v $tool >/dev/null || { echo "check_power_up: FAIL: $tool is not installed"; exit 1; }
done

out=build/checks/power_up/$name
rm -rf $out
mkdir -p $out

# a bad case runs on a patched copy of the rtl
source_root=.
if [[ -n $patch_file ]]; then
    source_root=$out/source
    mkdir -p $source_root
    cp -r rtl $source_root/
    patch -s -p1 -d $source_root < "$patch_file" > $out/patch.log 2>&1 \
        || { cat $out/patch.log; echo "check_power_up: FAIL: $patch_file does not apply"; exit 1; }
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
rtl=("${rtl[@]/#/$source_root/}")

# verilator options of the sign-off bench, with the macro models and the clock-gate cell
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --top-module scc_tb -o bench --Mdir $out/obj -Itb -j $jobs \
    sim/*.v scripts/models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" "${bench[@]}" \
    > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "check_power_up: FAIL: verilator"; exit 1; }

# the c++ is built without optimization, because compiling takes far longer than the runs
make -s -C $out/obj -f Vscc_tb.mk -j $jobs OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $out/build.log 2>&1 \
    || { tail -20 $out/build.log; echo "check_power_up: FAIL: compile"; exit 1; }

# one run per seed
run_seed() {
    local status=0
    local part=
    (($1 > whole)) && part=+part=start
    timeout 60 $out/obj/bench +test=power_up $part +verilator+rand+reset+2 +verilator+seed+$1 \
        > $out/seed_$1.log 2>&1 || status=$?
    echo "exit $status" >> $out/seed_$1.log
}
export -f run_seed
export out whole
printf '%s\n' $seeds | xargs -P $jobs -I{} bash -c 'run_seed {}'

# a run passes on a clean exit with BENCH PASS and no assertion or error line
started=0
passed=0
declare -A causes
for seed in $seeds; do
    started=$((started + 1))
    log=$out/seed_$seed.log
    if [[ -f $log ]] && grep -qx 'exit 0' $log && grep -qx 'BENCH PASS' $log \
        && ! grep -q -e '^%Error' -e '^%Fatal' -e 'Assertion failed' $log; then
        passed=$((passed + 1))
        continue
    fi
    if [[ ! -f $log ]]; then
        cause="no result"
    elif grep -q 'Assertion failed' $log; then
        cause=assertion
    elif grep -qx 'exit 124' $log; then
        cause=timeout
    elif grep -qx 'BENCH FAIL' $log; then
        cause="bench error"
    else
        cause=crash
    fi
    causes[$cause]+=" $seed"
    part=
    ((seed > whole)) && part=" (+part=start)"
    line=$(grep -m1 -e '^\[.*%Error' -e '^%Error' -e '^%Fatal' -e 'ERROR' -e '^error: ' -e '^exit [1-9]' $log 2>/dev/null \
        || echo "$cause")
    echo "check_power_up: seed $seed$part: $line"
done

label=
[[ $name != default ]] && label=" ($name)"
if ((passed != started)); then
    summary=
    for cause in "${!causes[@]}"; do
        summary+="; $cause at seeds${causes[$cause]}"
    done
    echo "check_power_up: FAIL$label $((started - passed)) of $started random starts failed$summary"
    exit 1
fi
echo "check_power_up: PASS $passed of $started random starts$label"
