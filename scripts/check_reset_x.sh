#!/usr/bin/env bash
# Reset X check runner

set -euo pipefail

target=${1:-netlist}
netlist=${NETLIST:-build/skardu_sbd/1_synth.v}
rtl_dir=${RTL_DIR:-rtl}
cells=${CELLS:-build/checks/cells/asap7_cells.v}
work=${WORK:-build/checks/reset_x_$target}

# collect sources
case $target in
  netlist)
    design=("$netlist")
    ;;
  rtl)
    # Icarus rejects a conditional between two enum constants without a cast,
    # so a run-time copy of the RTL gets one.
    mkdir -p "$work/rtl"
    cp "$rtl_dir"/*.sv "$work/rtl/"
    sed -i -E "s/^(\s*state <= )(\(.*\) \? [A-Z_]+ : [A-Z_]+);/\1state_t'(\2);/" "$work"/rtl/*.sv
    design=("$work/rtl/sbd_pkg.sv")
    for file in "$work"/rtl/*.sv; do
      [[ $file == */sbd_pkg.sv ]] || design+=("$file")
    done
    ;;
  *)
    echo "check_reset_x: unknown target '$target' (netlist or rtl)" >&2
    exit 2
    ;;
esac

for file in "$cells" "${design[@]}" sim/macros/*.sv; do
  if [[ ! -f $file ]]; then
    echo "check_reset_x: missing $file" >&2
    echo "CHECK_RESET_X FAIL"
    exit 1
  fi
done

mkdir -p "$work"
echo "check_reset_x: $target from ${design[0]}$([[ $target == rtl ]] && echo " and $((${#design[@]} - 1)) more files")"

# compile
start=$SECONDS
if ! iverilog -g2012 -s check_reset_x_tb -o "$work/bench.vvp" \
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
