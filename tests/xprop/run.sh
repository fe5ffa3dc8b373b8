#!/usr/bin/env bash
# Four-state simulation of am_top in Icarus Verilog
#
# usage: tests/xprop/run.sh [-o BUILD_DIR] [REPLACEMENT.sv ...]
# A replacement file is compiled in place of the rtl/ file of the same name.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xprop
if [ "${1:-}" = "-o" ]; then
  build=$2
  shift 2
fi
replacements=("$@")

fail() {
  echo "xprop: $*"
  echo "XPROP FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Sources
# The clock gate is the kit's own model. Icarus warns about edge-sensitive
# ifnone paths in other cells of that file, which is harmless because specify
# blocks are not simulated without -gspecify.
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=("$root/rtl/am_pkg.sv")
for file in "$root"/rtl/am_*.sv "$root"/rtl/macros/*.sv; do
  [ "$(basename "$file")" = am_pkg.sv ] || sources+=("$file")
done
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  matched=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      matched=1
    fi
  done
  [ $matched = 1 ] || fail "no rtl/ file named $(basename "$replacement")"
done
for file in "${sources[@]}" "$icg_model" "$root/tests/xprop/am_top_xprop_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build
mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/sources.txt"
if ! iverilog -g2012 -o "$build/am_top_xprop.vvp" -s am_top_xprop_tb \
    "${sources[0]}" "$root/tests/xprop/am_top_xprop_tb.sv" "${sources[@]:1}" "$icg_model" \
    > "$build/build.log" 2>&1; then
  grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\*' \
    "$build/build.log" | head -n 30
  fail "build failed, see $build/build.log"
fi

# Run
# The SRAM models report unknown controls on the first edges, while the
# reset is still on its way to the lanes. Only reports after the release
# fail the run, because they mean an unknown reached a macro's controls.
timeout 600 vvp -n "$build/am_top_xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep '^xprop:' "$build/run.log"
[ $status = 0 ] || fail "simulation ended with status $status, see $build/run.log"
grep -q '^xprop: resets released' "$build/run.log" || fail "resets never released"
during=$(sed '/^xprop: resets released/q' "$build/run.log" | grep -c -i -e '^ERROR' -e '^FATAL')
after=$(sed '1,/^xprop: resets released/d' "$build/run.log" | grep -i -e '^ERROR' -e '^FATAL')
echo "xprop: $during SRAM model reports during reset"
if [ -n "$after" ]; then
  echo "$after" | head -n 10
  fail "$(echo "$after" | wc -l) SRAM model reports after reset, see $build/run.log"
fi
grep -q '^xprop: PASS' "$build/run.log" || fail "no pass line in $build/run.log"
echo "XPROP PASS"
