#!/usr/bin/env bash
# tools/equiv.sh NETLIST WORK_DIR KIT_TCL HINTS_DIR LANES THREADS BUDGET_S RTL_FILES...
set -uo pipefail

if [ $# -lt 8 ]; then
  echo "equiv: FAIL usage: tools/equiv.sh NETLIST WORK_DIR KIT_TCL HINTS_DIR LANES THREADS BUDGET_S RTL_FILES..."
  exit 5
fi
netlist=$1
work=$2
kit=$3
hints=$4
lanes=$5
threads=$6
budget=$7
shift 7
template=$(dirname "$0")/equiv_job.yaml

fail() {
  echo "equiv: FAIL $2"
  exit "$1"
}

for input in "$netlist" "$kit" "$hints/hints.lec" "$template" "$@"; do
  [ -e "$input" ] || fail 5 "$input is missing"
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libraries=$(echo "source $kit; puts [join [concat \$kit(libs,SS) \$kit(macro_libs)]]" | tclsh) \
  || fail 5 "no libraries in $kit"
lib_args=()
quoted=()
for library in $libraries; do
  lib_args+=(--lib "$library")
  quoted+=("'$library'")
done

# reference, without the scan outputs that the layout stitches
gatesyn ref --top tka_top "${lib_args[@]}" -G "LANES=$lanes" --threads "$threads" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || fail 4 "no reference written, see $work/ref.log"
if grep -q '^stop' "$work/in/ref.findings"; then
  fail 4 "the reference was stopped: $(grep '^stop' "$work/in/ref.findings" | head -1)"
fi
echo "equiv: reference findings other than names: $(grep -v -E '^(wire|memory|module|file|box) ' "$work/in/ref.findings" \
  | awk '{print $1}' | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"

python3 scripts/drop_output.py "$netlist" "$work/in/net.v" scan_out || fail 5 "no netlist copy"
cp -rl "$hints" "$work/in/hints" 2> /dev/null || cp -r "$hints" "$work/in/hints"

sed -e "s|@LIBRARIES@|$(IFS=,; echo "${quoted[*]}" | sed 's/,/, /g')|" \
  -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

# a key that the hints ask for and the job lacks would leave the proof open
needed=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" | tr ',' '\n' | sed 's/^ *//; s/ *$//')
for key in $(echo "$needed" | tr ' ' '@'); do
  grep -qxF "${key//@/ }" "$work/job.yaml" || fail 4 "the hints ask for '${key//@/ }', which the job lacks"
done

cd "$work"
start=$SECONDS
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)
echo "equiv: $netlist against the RTL, $seconds s"
[ -n "$verdict" ] && echo "equiv: $verdict"

case $status in
  0)
    [[ $verdict == "Verdict: EQUIVALENT"* ]] || fail 5 "exit 0 but no verdict in $work/eqcheck.out"
    echo "equiv: PASS"
    exit 0
    ;;
  1)
    grep -m 1 'Found difference for' eqcheck.out | sed 's/^\(\[[^]]*\] \)*/equiv: /'
    fail 1 "not equivalent, see $work/eqcheck.log"
    ;;
  2) fail 2 "no answer within $budget s, see $work/eqcheck.log" ;;
  3) fail 3 "the netlist was refused, see $work/eqcheck.out" ;;
  4) fail 4 "the job, a library or the reference was refused, see $work/eqcheck.out" ;;
  124) fail 124 "timed out after $seconds s" ;;
  *) fail "$status" "eqcheck ended with $status, see $work/eqcheck.out" ;;
esac
