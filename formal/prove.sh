#!/bin/bash
# Usage: prove.sh PROOF TASK FOLDER [ASSERTION]
# A proof passes only on PASS. A broken variant (task broken) passes only on
# FAIL of the named assertion. A time-out or an unknown result is undecided
# and fails.
set -u

proof=$1
task=$2
work=$(realpath -m "$3")/${proof}_$task
assertion=${4:-}

# RUN
rm -rf "$work"
mkdir -p "$(dirname "$work")"
(cd "$(dirname "$0")" && sby -d "$work" "$proof.sby" "$task") > "$work.log" 2>&1
code=$?

status=$(sed -nE 's/.*DONE \(([A-Z]+), rc=[0-9]+\)$/\1/p' "$work.log" | tail -n 1)
seconds=$(sed -nE 's/.*summary: Elapsed clock time .*\(([0-9]+)\)$/\1/p' "$work.log" | tail -n 1)
failed=$(sed -nE 's/.*summary: +failed assertion (.*)$/\1/p' "$work.log" | head -n 1)

# VERDICT
kind=proof
name=$proof
if [ "$task" = broken ]; then
  kind=broken
elif [ "$task" != proof ]; then
  name="$proof $task"
fi

case "$kind:$status:$code" in
  proof:PASS:0)
    echo "PROOF PASS $name ($seconds s)"
    exit 0 ;;
  broken:FAIL:0)
    if [ -n "$assertion" ] && grep -qE "$assertion" <<< "$failed"; then
      echo "caught: $proof: failed assertion $failed ($seconds s)"
      exit 0
    fi
    echo "PROOF BROKEN VARIANT $proof failed for another reason: ${failed:-no assertion named}, see $work.log" ;;
  *:TIMEOUT:*|*:UNKNOWN:*)
    echo "PROOF UNDECIDED $proof $task: $status after ${seconds:-?} s, see $work.log" ;;
  proof:FAIL:*)
    echo "PROOF FAIL $name: failed assertion $failed, trace in $work/engine_0" ;;
  broken:PASS:*)
    echo "PROOF BROKEN VARIANT $proof passed ($seconds s)" ;;
  *)
    echo "PROOF ERROR $proof $task: ${status:-no verdict} (sby exit $code), see $work.log" ;;
esac
exit 1
