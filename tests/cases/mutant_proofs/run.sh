#!/bin/bash
# Proves the surviving mutants equal to the RTL, and sees each proof fail on a changed copy
# that is not. Usage: tests/cases/mutant_proofs/run.sh [OUTPUT_FOLDER]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
output=$(realpath -m "${1:-$root/build/mutant_proofs}")
mkdir -p "$output"
cd "$(dirname "$0")"

# proof, task, wanted status
jobs=(
    "lane_gearbox mutant PASS"
    "lane_gearbox bad FAIL"
    "lane_front mutant PASS"
    "lane_front bad FAIL"
    "top_arm mutant PASS"
    "top_arm bad FAIL"
)

failed=0
for job in "${jobs[@]}"; do
    read -r proof task wanted <<< "$job"
    folder="$output/${proof}_$task"
    sby -f -d "$folder" "$proof.sby" "$task" > "$folder.log" 2>&1
    status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null || echo MISSING)
    if [ "$status" = "$wanted" ]; then
        echo "$proof $task: $status as expected"
    else
        echo "$proof $task: $status, expected $wanted ($folder.log)"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "MUTANT PROOFS PASS"
else
    echo "MUTANT PROOFS FAIL"
fi
exit $failed
