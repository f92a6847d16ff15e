#!/usr/bin/env bash
# tools/equiv_mutant.sh TOP MUTANT_DIR WORK_DIR KIT_TCL THREADS BUDGET_S RTL_FILES...
set -uo pipefail

[ $# -ge 7 ] || { echo "equiv-mutant: FAIL usage: tools/equiv_mutant.sh TOP MUTANT_DIR WORK_DIR KIT_TCL THREADS BUDGET_S RTL_FILES..."; exit 5; }
read -r top mutant work kit threads budget <<< "$1 $2 $3 $4 $5 $6"
shift 6

stop() {
  echo "equiv-mutant: FAIL $2"
  exit "$1"
}

# the 64x256 macros are simulated as memories, so that their write data
# counts only when it is written; the 256x128 macros stay boxes
model=tb/sram/fakeram7_64x256.sv
template=$(dirname "$0")/equiv_mutant_job.yaml
for input in "$mutant" "$kit" "$model" "$template" "$@"; do
  [ -e "$input" ] || stop 5 "$input is missing"
done

golden=("$@" "$model")
changed=()
for file in "$@" "$model"; do
  if [ -f "$mutant/$(basename "$file")" ]; then
    changed+=("$mutant/$(basename "$file")")
  else
    changed+=("$file")
  fi
done
[ "${changed[*]}" != "${golden[*]}" ] || stop 5 "$mutant replaces no file of the RTL"

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
libraries=$(echo "source $kit; puts [join [concat \$kit(libs,SS) [lsearch -all -inline -not \$kit(macro_libs) *fakeram7_64x256*]]]" | tclsh) \
  || stop 5 "no libraries in $kit"
read -r -a lib_args <<< "$(printf -- '--lib %s ' $libraries)"

gatesyn ref --top "$top" "${lib_args[@]}" --threads "$threads" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" "${golden[@]}" > "$work/golden.log" 2>&1 || stop 4 "no reference of the RTL, see $work/golden.log"
gatesyn --top "$top" "${lib_args[@]}" --same-polarity --mem-max-bits 16384 --threads "$threads" \
  --stages "$work/in/hints" -o "$work/in/mutant.v" "${changed[@]}" > "$work/mutant.log" 2>&1 \
  || stop 4 "the mutated RTL did not synthesize, see $work/mutant.log"

sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|$(printf "'%s', " $libraries | sed 's/, $//')|" \
  -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

cd "$work"
start=$SECONDS
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
echo "equiv-mutant: $mutant against the RTL of $top, $((SECONDS - start)) s, $(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)"
if [ $status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' eqcheck.out; then
  echo "equiv-mutant: PASS the mutant changes no output of $top"
  exit 0
fi

# only a proof passes
case $status in
  0) reason="exit 0 without a verdict" ;;
  1) reason="the mutant changes an output" ;;
  2) reason="no answer within $budget s" ;;
  124) reason="timed out" ;;
  *) reason="eqcheck ended with $status" ;;
esac
stop "$((status == 0 ? 5 : status))" "$reason, see $work/eqcheck.log"
