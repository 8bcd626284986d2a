#!/bin/bash
# ----------------------------------------------------------------------
# check_mutant.sh    Prove one tile mutant unobservable against the original
# ----------------------------------------------------------------------

# formal/check_mutant.sh NAME MUTATION PARAMETERS RTL_FILES...
# Two runs on the same miter: the lemmas alone, then the tile outputs
# together with the lemmas. Each run prints a PASS or FAIL line, and
# the script exits non-zero unless both were proved.
set -uo pipefail

name=$1
mutation=$2
parameters=$3
shift 3
files=("$@")

work=build/formal/$name
rm -rf "$work"
mkdir -p "$work"

python3 formal/mutate.py "$mutation" --out "$work" > "$work/mutation.log" || { cat "$work/mutation.log"; exit 1; }

# Each step of a run in the background, its process number kept so
# that the run can be stopped
step() {
  "$@" &
  echo $! > "$pid_file"
  wait $!
}

run_part() {
  local part=$1
  local switches=$2
  local prefix=$work/$part
  pid_file=$prefix.pid

  step yosys -q -l "$prefix.miter.log" \
    -p "tcl formal/miter.tcl $prefix.il $work/sdd_lrp_search.sv $parameters,$switches ${files[*]}" > /dev/null || return 1
  step python3 formal/pair_state.py "$prefix.il" "$prefix.paired.il" --clear stage_valid > "$prefix.pair.log" || return 1
  step yosys -q -l "$prefix.model.log" -p "tcl formal/model.tcl $prefix.paired.il $prefix.aig" > /dev/null || return 1
  step python3 formal/prove.py "$prefix.aig" "$prefix" > /dev/null
}

# Both runs side by side. The output run is stopped when the lemmas
# fail, because the check has failed then and that run can take long
# on a faulty model.
run_part lemmas OUTPUTS=0,LEMMAS=1 &
lemmas_job=$!
run_part outputs OUTPUTS=1,LEMMAS=1 &
outputs_job=$!
wait $lemmas_job
stopped=0
if ! grep -q '^PROVED' "$work/lemmas.verdict" 2> /dev/null; then
  kill $outputs_job 2> /dev/null
  kill "$(cat "$work/outputs.pid")" 2> /dev/null
  stopped=1
fi
wait $outputs_job
if [ $stopped -eq 1 ]; then
  echo "UNDECIDED, stopped because the lemmas failed" > "$work/outputs.verdict"
fi

passed=0
failed=0
for part in lemmas outputs; do
  verdict=$(cat "$work/$part.verdict" 2> /dev/null || echo "ERROR no verdict, see $work/$part.*.log")
  case $verdict in
    PROVED*)
      echo "PASS $name/$part: $verdict"
      passed=$((passed + 1))
      ;;
    FAILED*)
      echo "FAIL $name/$part: counterexample, $verdict"
      failed=$((failed + 1))
      ;;
    *)
      echo "FAIL $name/$part: $verdict"
      failed=$((failed + 1))
      ;;
  esac
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
