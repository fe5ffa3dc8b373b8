#!/usr/bin/env bash
# Flat timing of a level and the partitions under it, in both modes at the slow and fast corners
#
# usage: checks/flat_timing.sh [--placed] [am_top|am_converter|am_slice]
# By default the final netlists (build/LEVEL/6_final.v) are timed with the
# SPEF of each level's sign-off run, from its folder build/signoff/LEVEL or
# the one in FLAT_CONVERTER_SIGNOFF, FLAT_SLICE_SIGNOFF or FLAT_TOP_SIGNOFF.
# --placed times the placed databases (build/LEVEL/3_place.odb) with ideal
# clocks and parasitics estimated from placement instead.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export VIEWS_DIR=${VIEWS_DIR:-build/views}
export VT_LIST=${VT_LIST:-LVT RVT}
threads=${THREADS:-4}

kind=final
if [ "${1:-}" = "--placed" ]; then
  kind=placed
  shift
fi
export FLAT_LEVEL=${1:-am_top}
case $FLAT_LEVEL in
  am_top) levels="am_converter am_slice am_top" ;;
  am_converter|am_slice) levels=$FLAT_LEVEL ;;
  *) fail "unknown level $FLAT_LEVEL" ;;
esac
out=${FLAT_OUT:-build/flat/$FLAT_LEVEL.$kind}

# Netlists and estimated parasitics from the placed databases
# The top reads the partitions' abstracts here, as in the flow, so that the
# estimate sees the loads on its nets into them.
if [ $kind = placed ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  export FLAT_CLOCKS=ideal
  mkdir -p "$out"
  converter=build/am_converter/abstract/am_converter
  slice=build/am_slice/abstract/am_slice
  for level in $levels; do
    key=$(echo "${level#am_}" | tr a-z A-Z)
    database_variable=FLAT_${key}_DB
    database=${!database_variable:-build/$level/3_place.odb}
    [ -f "$database" ] || fail "missing $database"
    blocks=()
    if [ $level = am_top ]; then
      blocks=(BLOCK_LEFS="$converter.lef $slice.lef"
        BLOCK_LIBS_SLOW="${converter}_slow.lib ${slice}_slow.lib")
    fi
    echo "flat_timing: $level from $database"
    env LEVEL=$level BUILD_DIR=build/$level VARIANT=base THREADS=$threads \
      SDC_FUNC=constraints/$level.func.sdc "${blocks[@]}" \
      FLAT_DB="$database" FLAT_NETLIST="$out/$level.v" FLAT_SPEF="$out/$level.spef" \
      timeout 1800 openroad -no_init -no_splash -exit /dev/stdin > "$out/$level.prepare.log" 2>&1 <<'EOF'
source flow/lib/common.tcl
read_libraries slow
read_db $::env(FLAT_DB)
read_constraints
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# Taps and fillers have no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
    status=$?
    [ $status = 0 ] || { tail -n 20 "$out/$level.prepare.log"; fail "openroad stopped on $level ($status)"; }
    [ -s "$out/$level.spef" ] || fail "no parasitics written for $level"
    export FLAT_${key}_NETLIST=$out/$level.v
    export FLAT_${key}_SPEF=$out/$level.spef
  done
fi

# Boundary nets
# OpenSTA keeps one parasitic network per flattened net and takes the top's,
# so the partitions' port nets are joined to the top's SPEF before any session.
if [ "$FLAT_LEVEL" = am_top ]; then
  python=${PYTHON_EXE:-python3}
  instances="u_converter=am_converter u_slice0=am_slice u_slice1=am_slice u_slice2=am_slice u_slice3=am_slice"
  for process in SS FF; do
    arguments=()
    for level in $levels; do
      key=$(echo "${level#am_}" | tr a-z A-Z)
      spef_variable=FLAT_${key}_SPEF
      signoff_variable=FLAT_${key}_SIGNOFF
      signoff=${!signoff_variable:-build/signoff/$level}
      spef=${!spef_variable:-$signoff/parasitics/$process.spef}
      if [ $level = "$FLAT_LEVEL" ]; then
        arguments+=(--top "$spef")
      else
        arguments+=(--level "$level=$spef")
      fi
    done
    for instance in $instances; do
      arguments+=(--instance "$instance")
    done
    mkdir -p "$out/parasitics"
    log=$out/parasitics/$process.log
    "$python" checks/stitch_spef.py "${arguments[@]}" --out "$out/parasitics/$process" > "$log" 2>&1
    status=$?
    sed "s/^/flat_timing: $process /" "$log"
    [ $status = 0 ] || fail "boundary nets at $process not stitched ($status)"
  done
  export FLAT_STITCHED=$out/parasitics
fi

# Timing, one session per mode and corner
export FLAT_OUT=$out
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    mkdir -p "$out"
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout 3600 \
      sta -threads "$threads" -no_init -no_splash -exit checks/flat_timing.tcl > "$log" 2>&1
    status=$?
    if grep -q "^flat_timing: PASS $mode $corner" "$log" && [ $status = 0 ]; then
      grep '^flat_timing: ' "$log"
    else
      grep '^flat_timing: ' "$log" || tail -n 5 "$log"
      echo "flat_timing: $mode $corner failed ($status), see $log"
      failed=1
    fi
  done
done

[ $failed = 0 ] || fail "at least one session failed"
echo "FLAT TIMING PASS"
