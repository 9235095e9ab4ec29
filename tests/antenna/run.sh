#!/usr/bin/env bash
# Antenna check of a whole GDS with the partitions' cells read flat, by a stricter copy of the kit's antenna deck
#
# Sign-off reads each partition through its abstract, which has no antenna values, so a net that crosses a partition's
# edge can break the antenna rule in the GDS while every check passes. The kit's own deck also passes most of those
# nets, since it counts a diode that only a higher metal joins. This script derives, at run time, a copy of the kit's
# deck that counts a diode at a metal level only where the metals up to that level join it, runs it on the GDS and
# fails on any marker. The copy is written into the output folder and is not kept in the repository.
#
#   tests/antenna/run.sh GDS TOP_CELL         check one layout (ANTENNA_DIR: output folder, ANTENNA_THREADS: threads)
#   tests/antenna/run.sh --cases              the cases of tests/antenna/make_cases.py: good must pass, bad fail, and
#                                             late (a diode joined only through Metal3) fail here and pass the kit's
#                                             own deck

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ANTENNA_DIR:-$root/build/antenna}
mkdir -p "$out" && out=$(cd "$out" && pwd) || { echo "ANTENNA FAIL cannot make $out"; exit 1; }
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-7200}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

fail() {
  echo "ANTENNA FAIL $*"
  exit 1
}

# Derive the stricter deck: no diode flag from the whole net, and each level's ratio zero only where a diode is joined
# by the metals up to that level. Every one of the four edits must apply exactly once.
make_deck() {
  local deck=$1
  [ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || fail "could not write $deck"
  local changed
  changed=$(diff "$deck_dir/antenna.drc" "$deck" | grep -c '^>')
  [ "$changed" -eq 4 ] || fail "the kit's deck changed: $changed lines edited where 4 were expected"
  grep -q "put('has_diode', 0)" "$deck" || fail "diode flag not edited"
  grep -q '{ "d" => diode, var =>' "$deck" || fail "per-level diode not edited"
  grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "per-level ratio not edited"
}

# Run the deck on one layout and judge its report; prints the verdict and returns 0 on pass
check() {
  local gds=$1 top=$2 dir=$3
  [ -f "$gds" ] || { echo "ANTENNA FAIL no layout $gds"; return 1; }
  mkdir -p "$dir" || return 1
  # The deck writes a relative report path beside the layout: give it absolute paths
  gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
  dir=$(cd "$dir" && pwd)
  make_deck "$dir/strict.drc"
  rm -f "$dir/antenna.lyrdb"
  echo "antenna: $gds ($top), $threads threads, limit ${limit} s, log in $dir/antenna.log"
  local start status
  start=$(date +%s)
  timeout "$limit" klayout -b -r "$dir/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$dir/antenna.lyrdb" -rd threads="$threads" > "$dir/antenna.log" 2>&1
  status=$?
  echo "antenna: deck took $(( $(date +%s) - start )) s"
  if [ "$status" -eq 124 ]; then echo "ANTENNA FAIL timed out after ${limit} s"; return 1; fi
  if [ "$status" -ne 0 ]; then echo "ANTENNA FAIL klayout exited with status $status"; return 1; fi
  grep -q "Executing rule Ant.i" "$dir/antenna.log" || { echo "ANTENNA FAIL the deck did not reach its last rule"; return 1; }
  [ -s "$dir/antenna.lyrdb" ] || { echo "ANTENNA FAIL no report $dir/antenna.lyrdb"; return 1; }
  "$python" "$root/tests/antenna/judge.py" "$dir/antenna.lyrdb"
}

if [ "${1:-}" = "--cases" ]; then
  cases=$out/cases
  mkdir -p "$cases" || exit 1
  "$python" "$root/tests/antenna/make_cases.py" "$cases" || fail "could not write the cases"
  check "$cases/antenna_good.gds" antenna_case "$cases/good" || fail "the good case failed"
  if check "$cases/antenna_bad.gds" antenna_case "$cases/bad"; then
    fail "the bad case passed"
  fi
  if check "$cases/antenna_late.gds" antenna_case "$cases/late"; then
    fail "the late case passed"
  fi
  # The kit's own deck counts the late diode and passes the case: the edits are what finds it
  mkdir -p "$cases/kit" || exit 1
  timeout "$limit" klayout -b -r "$deck_dir/antenna.drc" -rd input="$cases/antenna_late.gds" -rd topcell=antenna_case \
    -rd report="$cases/kit/antenna.lyrdb" -rd threads="$threads" > "$cases/kit/antenna.log" 2>&1 \
    || fail "the kit's deck did not run on the late case"
  [ -s "$cases/kit/antenna.lyrdb" ] || fail "the kit's deck wrote no report on the late case"
  "$python" "$root/tests/antenna/judge.py" "$cases/kit/antenna.lyrdb" \
    || fail "the kit's own deck flags the late case, so the case shows nothing about the edits"
  echo "ANTENNA CASES PASS (good passed, bad and late failed, the kit's deck passed late)"
  exit 0
fi

[ $# -eq 2 ] || { echo "usage: $0 GDS TOP_CELL | --cases"; exit 2; }
check "$1" "$2" "$out"
