#!/usr/bin/env bash
# the checks that run on every landing; each step counts once, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^target:' "$log_dir/$name.log" | tail -n 20
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo fail > "$log_dir/$name.result"
    tail -n 25 "$log_dir/$name.log"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
# The quadrant's bench and mutants are the longest step: on an idle machine they took 1,013 s with 8 cores. The
# vault's take 3 and the flow 4, so the three together fill the machine's 15 cores.
function_checks() {
  signoff run "signoff/$1.toml" --only "$2" -j "$3" --out "build/signoff/$1.function"
}

early_check() {
  signoff run "signoff/$1.toml" --early "$2" --out "build/signoff/$1.early"
}

# the function checks build their own simulators, so they run beside the flow
step vault-function function_checks vault "${CI_VAULT_CHECKS:-lock,design,bench,coverage,mutants}" 3 &
step quadrant-function function_checks quadrant "${CI_QUADRANT_CHECKS:-lock,design,bench,coverage,mutants}" 8 &

step vault-placement make vault-place vault-check
step vault-early early_check vault build/vault/3_place.odb
# the quadrant's early check places the vault by the abstract of its placement, which is all that CI builds
step quadrant-synthesis make quadrant-synth vault-lef VIEW_STAGE=3_place
step quadrant-early early_check quadrant build/quadrant/1_synth.v
step floorplan-scan-targets make check-targets
wait

passed=$(grep -l pass "$log_dir"/*.result | wc -l)
failed=$(grep -l fail "$log_dir"/*.result | wc -l)
echo "ci: failed steps: $(grep -l fail "$log_dir"/*.result | xargs -r -n1 basename | sed 's/.result//' | tr '\n' ' ')"
echo "ci: $passed passed, $failed failed"
[ "$passed" -eq 7 ] && [ "$failed" -eq 0 ]
