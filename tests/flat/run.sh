#!/usr/bin/env bash
# Flat timing of oot_trigger on both levels' routed netlists

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FLAT_DIR:-$root/build/flat}
limit=${FLAT_TIMEOUT:-3600}
modes="func scan_shift"
corners="slow fast"
references="top all"
top_netlist=build/oot_trigger/final.v
top_spef=build/oot_trigger/final_CORNER.spef
partition_netlist=build/oot_subsector/final.v
partition_spef=build/oot_subsector/final_CORNER.spef
instances="u_subsector_0 u_subsector_1 u_subsector_2 u_subsector_3"
leave_out=""

usage() {
  cat <<EOF
usage: tests/flat/run.sh [options]
  --modes "func scan_shift"   modes to time
  --corners "slow fast"       corners to time, one sta session each
  --references "top all"      registers whose mean clock arrival the port budgets count from: the top's own, as in
                              the top's sign-off, or all of them, the partitions' included
  --top-netlist FILE          the top's netlist (default $top_netlist)
  --top-spef FILE             the top's SPEF, CORNER standing for the corner (default $top_spef)
  --no-top-spef               read no SPEF for the top, which must then fail
  --leave-out INSTANCE        read no SPEF for one partition instance, which must then fail
Reports go to \$FLAT_DIR (default build/flat).
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --references) references=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --no-top-spef) top_spef=""; shift ;;
    --leave-out) leave_out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

cd "$root" || exit 1

# Check the inputs
for corner in $corners; do
  for file in $top_netlist ${top_spef//CORNER/$corner} $partition_netlist ${partition_spef//CORNER/$corner}; do
    if [ ! -s "$file" ]; then
      echo "FLAT FAIL missing input $file"
      exit 1
    fi
  done
done
if [ -n "$leave_out" ] && ! [[ " $instances " == *" $leave_out "* ]]; then
  echo "FLAT FAIL $leave_out is not a partition instance ($instances)"
  exit 1
fi

mkdir -p "$out" || exit 1

# Time each mode and corner in its own session
status=0
rows=()
for reference in $references; do
  for mode in $modes; do
    for corner in $corners; do
      # List the corner's SPEF files, the top's first
      spefs=""
      if [ -n "$top_spef" ]; then
        spefs=". ${top_spef//CORNER/$corner}"
      fi
      for instance in $instances; do
        if [ "$instance" != "$leave_out" ]; then
          spefs="$spefs $instance ${partition_spef//CORNER/$corner}"
        fi
      done
      log=$out/$mode.$corner.$reference.log
      echo "flat: timing $mode at $corner with the $reference registers' reference, log $log"
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REFERENCE=$reference FLAT_SDC=constraints/oot_trigger_flat.$mode.sdc FLAT_NETLISTS="$partition_netlist $top_netlist" FLAT_SPEFS="$spefs" \
        FLAT_REPORTS=$out/$mode.$corner.$reference FLAT_THREADS=2 \
        timeout "$limit" sta -no_init -no_splash -exit tests/flat/flat_timing.tcl 2>&1 \
        | tee "$log" | grep --line-buffered -E '^(flat|FLAT)'
      result=${PIPESTATUS[0]}
      row=$(grep '^FLAT ' "$log" | tail -n 1)
      if [ "$result" -eq 124 ]; then
        row="FLAT $mode $corner $reference - - - - - - TIMEOUT"
      elif [ -z "$row" ]; then
        row="FLAT $mode $corner $reference - - - - - - ERROR"
      fi
      if [ "$result" -ne 0 ] || [[ "$row" != *" PASS" ]]; then
        status=1
      fi
      rows+=("$row")
    done
  done
  done

  # Print the summary
  echo
  echo "Flat timing of oot_trigger with its partitions (slack in ns)"
  printf '%-11s %-6s %-9s %10s %12s %10s %12s %14s %14s  %s\n' mode corner reference "setup WS" "setup TNS" "hold WS" "hold TNS" \
    "boundary setup" "boundary hold" result
  for row in "${rows[@]}"; do
    # shellcheck disable=SC2086
    printf '%-11s %-6s %-9s %10s %12s %10s %12s %14s %14s  %s\n' ${row#FLAT }
done
echo "Parasitics: ${top_spef:-none} for the top and $partition_spef for each partition."
echo "The flow extracts each corner's file with the platform's single, nominal RC model and then scales its"
echo "capacitance for the corner. Resistance stays nominal."
if [ -n "$leave_out" ]; then
  echo "No SPEF was read for $leave_out."
fi
if [ "$status" -ne 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
