#!/usr/bin/env bash
# Power-virus macro read check

# Sign-off forbids a bench that reaches inside the design, so this check builds
# the bench once more with the read monitor bound to the slot macros.

set -euo pipefail

mode=${1:-design}
work=${WORK:-build/checks/virus_reads_$mode}
threads=${THREADS:-4}
period_ns=${PERIOD_NS:-0.8}
fault_patch=tests/faults/virus_bank_idle.patch

case $mode in
  design|fault) ;;
  *)
    echo "check_virus_reads: unknown mode '$mode' (design or fault)" >&2
    exit 2
    ;;
esac

# collect sources from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
models=(sim/macros/*.sv tb/sbd_tb_cells.sv tb/sbd_tb_reads.sv)

for file in "${rtl[@]}" "${bench[@]}" "${models[@]}" $fault_patch; do
  if [[ ! -f $file ]]; then
    echo "check_virus_reads: missing $file" >&2
    echo "CHECK_VIRUS_READS FAIL"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"

# plant the fault in a copy of the RTL
# In this mode the check passes only when it rejects the idle bank.
if [[ $mode == fault ]]; then
  mkdir -p "$work/rtl"
  cp "${rtl[@]}" "$work/rtl/"
  patch -s -p1 -d "$work" < $fault_patch
  for i in "${!rtl[@]}"; do
    rtl[$i]=$work/rtl/$(basename "${rtl[$i]}")
  done
  echo "check_virus_reads: $fault_patch planted in $work/rtl"
fi

# build the bench with the monitor
echo "check_virus_reads: building $top with the slot macro read monitor"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DSBD_TB_MACRO_READS \
    --Mdir "$work/obj" --top-module "$top" -o bench -Itb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  grep -i "error" "$work/build.log" | head -20
  echo "CHECK_VIRUS_READS FAIL"
  exit 1
fi
echo "check_virus_reads: built in $((SECONDS - start)) s"

# run the power virus
echo "check_virus_reads: running +test=power_virus at a clk period of $period_ns ns"
"$work/obj/bench" +test=power_virus +period_ns="$period_ns" > "$work/run.log" 2>&1 || true
grep "^FIGURE\|^ERROR\|^BENCH" "$work/run.log" || true

# judge the verdict
verdict=$(grep "^BENCH" "$work/run.log" | tail -n 1)
if [[ $mode == design ]]; then
  if [[ $verdict == "BENCH PASS" ]]; then
    echo "CHECK_VIRUS_READS PASS"
    exit 0
  fi
  echo "CHECK_VIRUS_READS FAIL"
  exit 1
fi
if [[ $verdict == "BENCH FAIL"* ]] && grep -q "slot2_bank_b read in" "$work/run.log"; then
  echo "check_virus_reads: the idle bank was rejected as expected"
  echo "CHECK_VIRUS_READS PASS"
  exit 0
fi
echo "check_virus_reads: the check passed a bank left idle"
echo "CHECK_VIRUS_READS FAIL"
exit 1
