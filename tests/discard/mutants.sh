#!/bin/bash
# Mutants of the discard interrupt against the top bench
#
# usage: tests/discard/mutants.sh RTL_DIR TB_DIR [MUTANT_LIST] [WORK_DIR]
#   RTL_DIR      RTL folder (common/, lane/, mem/, top/)
#   TB_DIR       bench folder (marne_tb.sv, marne_tb_pkg.sv, model/)
#   MUTANT_LIST  tests/discard/mutants.tsv unless given
#   WORK_DIR     a new temporary folder unless given
# SIMULATE must hold the simulator command up to its --top option, as tools/make.mk sets it.
# TESTS, SEEDS and JOBS override the runs, the bench seeds and the runs at once.
# Exits 0 only when the unmutated RTL passes every run and every mutant fails at every seed.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

die() {
    echo "mutants: $*" >&2
    exit 2
}

[ $# -ge 2 ] || die "usage: $0 RTL_DIR TB_DIR [MUTANT_LIST] [WORK_DIR]"
rtl=$(cd "$1" 2>/dev/null && pwd) || die "no RTL folder $1"
bench=$(cd "$2" 2>/dev/null && pwd) || die "no bench folder $2"
list=${3:-$here/mutants.tsv}
work=${4:-$(mktemp -d "${TMPDIR:-/tmp}/marne_mutants.XXXXXX")}
tests=${TESTS:-discard_irq discard_clear discard_rate discard_reset discard_scan apb}
seeds=${SEEDS:-1 11 22}
jobs=${JOBS:-6}
[ -n "${SIMULATE:-}" ] || die "SIMULATE is not set"
[ -f "$list" ] || die "no mutant list $list"
for dir in common lane mem top; do
    ls "$rtl/$dir"/*.v > /dev/null 2>&1 || die "no Verilog in $rtl/$dir"
done
for file in marne_tb.sv marne_tb_pkg.sv model/marne_model_pkg.sv model/marne_top_model_pkg.sv; do
    [ -f "$bench/$file" ] || die "no $bench/$file"
done
for file in sim/fakeram7_128x64.v sim/fakeram_256x64.v; do
    [ -f "$root/$file" ] || die "no $root/$file"
done
mkdir -p "$work" || die "cannot make $work"

# One run; prints PASS, FAIL or NONE (no verdict) and keeps the log
run_one() {
    local design=$1 test=$2 seed=$3 log=$4
    local files
    files="$(ls "$design"/common/*.v) $(ls "$design"/lane/*.v "$design"/mem/*.v "$design"/top/*.v)"
    files="$files $root/sim/fakeram7_128x64.v $root/sim/fakeram_256x64.v"
    files="$files $bench/model/marne_model_pkg.sv $bench/model/marne_top_model_pkg.sv $bench/marne_tb_pkg.sv $bench/marne_tb.sv"
    (cd "$root" && timeout 600 $SIMULATE --top marne_tb +incdir+"$bench" $files \
        +test="$test" +seed="$seed" +period_ns=0.833333) > "$log" 2>&1
    local verdict
    verdict=$(grep -a -o '^BENCH \(PASS\|FAIL\)$' "$log" | tail -1)
    case "$verdict" in
        "BENCH PASS") echo PASS ;;
        "BENCH FAIL") echo FAIL ;;
        *) echo NONE ;;
    esac
}

# All runs of one design, JOBS at once; writes TEST SEED VERDICT lines to $2
run_design() {
    local design=$1 table=$2 logs=$3
    mkdir -p "$logs"
    : > "$table"
    for seed in $seeds; do
        for test in $tests; do
            (echo "$test $seed $(run_one "$design" "$test" "$seed" "$logs/$test.$seed.log")" >> "$table") &
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                sleep 0.2
            done
        done
    done
    wait
}

status=0

# Unmutated
run_design "$rtl" "$work/reference.txt" "$work/reference"
bad=$(awk '$3 != "PASS"' "$work/reference.txt")
if [ -n "$bad" ]; then
    echo "mutants: the unmutated RTL does not pass:" >&2
    echo "$bad" >&2
    exit 2
fi
echo "unmutated RTL passes $(wc -l < "$work/reference.txt") runs"

# Mutants
printf '%-26s' "mutant"
for seed in $seeds; do
    printf ' %-9s' "seed $seed"
done
printf ' %s\n' "first failing check"
count=0
while IFS=$'\t' read -r id file occurrence original replacement effect; do
    case "$id" in
        ''|'#'*) continue ;;
    esac
    if [ -z "$replacement" ] || [ -z "$effect" ]; then
        echo "mutants: $id has fewer than six fields" >&2
        status=2
        continue
    fi
    count=$((count + 1))
    design="$work/$id/rtl"
    rm -rf "$work/$id"
    mkdir -p "$work/$id"
    cp -r "$rtl" "$design"
    if ! python3 - "$design/$file" "$occurrence" "$original" "$replacement" <<'EOF'
import sys
path, occurrence, original, replacement = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
try:
    lines = open(path).read().split("\n")
except OSError:
    sys.exit(f"no file {path}")
found = [n for n, line in enumerate(lines) if line.strip() == original.strip()]
if len(found) < occurrence:
    sys.exit(f"line found {len(found)} times in {path}, occurrence {occurrence} asked: {original}")
n = found[occurrence - 1]
indent = lines[n][: len(lines[n]) - len(lines[n].lstrip())]
lines[n] = indent + replacement.strip()
open(path, "w").write("\n".join(lines))
EOF
    then
        echo "mutants: $id does not apply" >&2
        status=2
        continue
    fi
    run_design "$design" "$work/$id/runs.txt" "$work/$id/logs"
    printf '%-26s' "$id"
    first=""
    for seed in $seeds; do
        fails=$(awk -v s="$seed" '$2 == s && $3 == "FAIL"' "$work/$id/runs.txt" | wc -l)
        none=$(awk -v s="$seed" '$2 == s && $3 == "NONE"' "$work/$id/runs.txt" | wc -l)
        if [ "$none" -gt 0 ]; then
            printf ' %-9s' "no-run"
            status=2
        elif [ "$fails" -gt 0 ]; then
            printf ' %-9s' "caught"
        else
            printf ' %-9s' "SURVIVED"
            [ "$status" -eq 0 ] && status=1
        fi
    done
    for log in $(ls "$work/$id/logs"/*.log 2>/dev/null); do
        first=$(grep -a -m1 '^ERROR' "$log" | cut -c1-110)
        if [ -n "$first" ]; then
            first="$(basename "$log" .log): ${first#ERROR }"
            break
        fi
    done
    printf ' %s\n' "$first"
done < "$list"

[ "$count" -gt 0 ] || die "no mutant in $list"
echo "logs in $work"
exit $status
