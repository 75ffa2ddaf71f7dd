#!/usr/bin/env bash
# Reset X check runner

set -euo pipefail

target=${1:-netlist}
design_file=${DESIGN:-}
id=${ID:-}
netlist=${NETLIST:-}
rtl_dir=${RTL_DIR:-rtl}
cells=${CELLS:-}
work=${WORK:-}

stop() {
  echo "check_reset_x: $1" >&2
  echo "CHECK_RESET_X FAIL"
  exit 1
}

# read the top and its RTL from the design file
for name in DESIGN ID CELLS WORK; do
  [[ -n ${!name:-} ]] || stop "$name is not set"
done
[[ -f $design_file ]] || stop "missing $design_file"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_file")
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design_file")
[[ -n $top && ${#rtl_files[@]} -gt 0 ]] || stop "$design_file names no top or no files"

# collect sources
includes=()
case $target in
  netlist)
    [[ -n $netlist ]] || stop "NETLIST is not set"
    design=("$netlist")
    ;;
  rtl)
    # Icarus rejects a conditional between two enum constants without a cast,
    # so a run-time copy of the RTL gets one.
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
    cp "$rtl_dir"/*.sv "$work/rtl/"
    cp "$rtl_dir"/*.svh "$work/rtl/" 2>/dev/null || true
    sed -i -E "s/^(\s*state <= )(\(.*\) \? [A-Z_]+ : [A-Z_]+);/\1state_t'(\2);/" "$work"/rtl/*.sv
    design=()
    for file in "${rtl_files[@]}"; do
      design+=("$work/rtl/$(basename "$file")")
    done
    includes=(-I "$work/rtl")
    ;;
  *)
    echo "check_reset_x: unknown target '$target' (netlist or rtl)" >&2
    exit 2
    ;;
esac

for file in "$cells" "${design[@]}" sim/macros/*.sv; do
  [[ -f $file ]] || stop "missing $file"
done

mkdir -p "$work"
echo "check_reset_x: $target of $top from ${design[0]}$([[ $target == rtl ]] && echo " and $((${#design[@]} - 1)) more files")"

# compile
start=$SECONDS
if ! iverilog -g2012 -s check_reset_x_tb -o "$work/bench.vvp" -DSBD_TOP="$top" -DSBD_ID="32'h$id" "${includes[@]}" \
    scripts/check_reset_x.sv "${design[@]}" sim/macros/*.sv "$cells" \
    > "$work/compile.log" 2>&1; then
  grep -v "warning" "$work/compile.log" | head -20
  echo "CHECK_RESET_X FAIL"
  exit 1
fi
echo "check_reset_x: compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
vvp -n "$work/bench.vvp" | tee "$work/run.log" | grep "^check_reset_x\|^CHECK_RESET_X" || true
echo "check_reset_x: simulated in $((SECONDS - start)) s"

# judge the verdict line
verdict=$(grep "^CHECK_RESET_X" "$work/run.log" | tail -n 1)
[[ $verdict == "CHECK_RESET_X PASS" ]] && exit 0
[[ $verdict == "CHECK_RESET_X FAIL" ]] || echo "CHECK_RESET_X FAIL"
exit 1
