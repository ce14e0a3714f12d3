#!/usr/bin/env bash
# ci_steps.sh DIR "BRANCH=STEP,STEP .." "STEP:NEEDED .."
set -uo pipefail

dir=$1
branches=$2
needs=$3
make_command=${MAKE:-make}

mkdir -p "$dir/logs" "$dir/results"
rm -f "$dir"/results/* "$dir"/logs/*.log

# every needed step must stand in some branch, or its dependants would wait for ever
steps=()
for branch in $branches; do
  list=${branch#*=}
  steps+=(${list//,/ })
done
for need in $needs; do
  for name in "${need%%:*}" "${need#*:}"; do
    if [[ " ${steps[*]} " != *" $name "* ]]; then
      echo "ci: $need names $name, which is in no branch" >&2
      exit 1
    fi
  done
done

# A step waits for each step that it needs, in whatever branch, and is skipped when one
# of them did not pass. A step that fails does not stop its branch.
run_step() {
  local branch=$1 step=$2 result=passed need needed start
  for need in $needs; do
    [[ ${need%%:*} == "$step" ]] || continue
    needed=${need#*:}
    until [[ -s $dir/results/$needed ]]; do
      sleep 2
    done
    read -r state _ < "$dir/results/$needed"
    [[ $state == passed ]] || result=skipped
  done
  start=$(date +%s)
  if [[ $result == passed ]]; then
    echo "ci: $step started ($branch)"
    if ! "$make_command" --no-print-directory "ci-$step" > "$dir/logs/$step.log" 2>&1; then
      result=failed
      echo "ci: $step failed, the end of $dir/logs/$step.log:"
      tail -20 "$dir/logs/$step.log" | sed "s/^/ci: $step: /"
    fi
  fi
  echo "$result $(( $(date +%s) - start )) $branch" > "$dir/results/$step.new"
  mv "$dir/results/$step.new" "$dir/results/$step"
  echo "ci: $step $result"
}

begin=$(date +%s)
for branch in $branches; do
  name=${branch%%=*}
  list=${branch#*=}
  (
    for step in ${list//,/ }; do
      run_step "$name" "$step"
    done
  ) &
done
wait

# summary in the order of the branches
summary=$dir/summary.txt
: > "$summary"
failures=0
for step in "${steps[@]}"; do
  if [[ -s $dir/results/$step ]]; then
    read -r result seconds branch < "$dir/results/$step"
  else
    result=failed
    seconds=0
    branch=-
  fi
  [[ $result == passed ]] || failures=$(( failures + 1 ))
  printf '%-18s %-8s %5d s  %s\n' "$step" "$result" "$seconds" "$branch" >> "$summary"
done
printf '%-27s %5d s\n' total $(( $(date +%s) - begin )) >> "$summary"
echo
cat "$summary"
echo "$(( ${#steps[@]} - failures )) passed, $failures failed"
(( failures == 0 ))
