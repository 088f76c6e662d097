#!/bin/bash
# ============================================================
# xl_mutants.sh  Hand-made mutants of release 2.0's exchange tracker, in the simulator
# ============================================================
# Usage: xl_mutants.sh DESIGN_JSON SOURCE_DIR OUT_DIR KIT_MODELS JOBS PATCH...
# On the pattern of eco2_mutants.sh, which cannot serve as it is: release
# 2.0's macro models (fakeram_256x128) exist only in the patched sources, so
# the file list takes the models from each variant's copy. The design
# description names the patched sources (under SOURCE_DIR), the bench and
# its runs. The unmutated sources run first and must pass every run; each
# patch is then applied to a copy of SOURCE_DIR and must fail at least one
# run, by a failed assertion, an error or a missing BENCH PASS. Any survivor,
# any failing unmutated run, or a run that could not be judged fails the
# check.
#
# The runs are the lines of XL_MUTANT_RUNS, one run's plusargs a line; by
# default every plusargs line of the design description. JOBS simulations
# run at once, at most 4.
set -u
design=$1; source_dir=$2; out=$3; kit=$4; jobs=$5; shift 5
period=0.8
timeout_s=${XL_MUTANT_TIMEOUT:-900}

[ -f "$design" ] || { echo "xl mutants: no design description $design"; exit 1; }
[ -d "$source_dir/rtl" ] || { echo "xl mutants: no patched sources in $source_dir"; exit 1; }
cells=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$cells" ] || { echo "xl mutants: no cell models in $kit"; exit 1; }
[ $# -gt 0 ] || { echo "xl mutants: no mutant given"; exit 1; }
case "$jobs" in
    ''|*[!0-9]*) echo "xl mutants: jobs '$jobs' is not a number"; exit 1 ;;
esac
[ "$jobs" -ge 1 ] || jobs=1
[ "$jobs" -le 4 ] || jobs=4

rm -rf "$out"; mkdir -p "$out"
if [ -n "${XL_MUTANT_RUNS:-}" ]; then
    printf '%s\n' "$XL_MUTANT_RUNS" | sed '/^[[:space:]]*$/d' > "$out/runs.txt"
else
    python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
        "$design" > "$out/runs.txt" || { echo "xl mutants: no runs in $design"; exit 1; }
fi
run_count=$(wc -l < "$out/runs.txt")
[ "$run_count" -gt 0 ] || { echo "xl mutants: no run given"; exit 1; }

# File list of a variant folder: the design's RTL, the variant's macro
# models, the kit's cell models and the bench, taken from the variant's copy
file_list() {
    python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]))' \
        "$design" "$source_dir" "$1"
    ls "$1"/rtl/models/*.sv
    echo "$cells"
    python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in d["bench"]["files"]))' \
        "$design" "$source_dir" "$1"
}

variants=(base)
mkdir -p "$out/base"; cp -r "$source_dir/rtl" "$source_dir/tb" "$out/base/"
for patch_file in "$@"; do
    name=$(basename "$patch_file" .patch)
    mkdir -p "$out/$name"; cp -r "$source_dir/rtl" "$source_dir/tb" "$out/$name/"
    if ! patch -d "$out/$name" -p1 --no-backup-if-mismatch --forward --reject-file=- -s < "$patch_file"; then
        echo "xl mutants: $patch_file does not apply"; exit 1
    fi
    if diff -rq "$out/base/rtl" "$out/$name/rtl" > /dev/null; then
        echo "xl mutants: note: $patch_file leaves the RTL as it was"
    fi
    variants+=("$name")
done
for variant in "${variants[@]}"; do
    file_list "$out/$variant" > "$out/$variant/files.f"
    for f in $(cat "$out/$variant/files.f"); do
        [ -f "$f" ] || { echo "xl mutants: $f of variant $variant is missing"; exit 1; }
    done
done

# One simulation: variant, run index (the line of runs.txt, from 0)
simulate() {
    local variant=$1 index=$2
    local log="$out/$variant/run$index.log"
    local args
    args=$(sed -n "$((index + 1))p" "$out/runs.txt")
    # shellcheck disable=SC2086
    timeout "$timeout_s" poppy sim --threads 1 --top aardwolf_jam_tb --seed 1 -f "$out/$variant/files.f" \
        $args +period_ns=$period > "$log" 2>&1
    echo $? > "$out/$variant/run$index.exit"
}
export -f simulate
export out period timeout_s
for variant in "${variants[@]}"; do
    for index in $(seq 0 $((run_count - 1))); do echo "$variant $index"; done
done | xargs -P "$jobs" -n 2 bash -c 'simulate "$0" "$1"'

# Verdicts
# A run passes with exit 0, BENCH PASS as its last line and no failed
# assertion, error or BENCH FAIL in its log; anything else fails it.
verdict() {
    local log=$1 code=$2
    if [ ! -f "$log" ]; then
        echo "not run"
    # the simulator's own closing warnings (lines that start with its name) aside
    elif [ "$code" = 0 ] && [ "$(grep -v '^poppy: ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE 'ProcAssertFail|assertion failed|^ERROR|BENCH FAIL|\$error' "$log"; then
        echo pass
    elif grep -q 'ProcAssertFail' "$log"; then
        echo "assertion $(grep -m1 'ProcAssertFail' "$log" | grep -oE '[a-z_0-9]+\.sv:[0-9]+')"
    elif [ "$code" = 124 ]; then
        echo "timeout"
    elif grep -q 'BENCH FAIL' "$log"; then
        echo "bench fail"
    else
        echo "fail exit $code"
    fi
}

status=0
table="$out/table.txt"
run_names=$(paste -sd, "$out/runs.txt" | sed 's/+test=//g; s/ +then=/+/g; s/,/, /g')
printf '%-34s %-10s %s\n' variant result "runs ($run_names)" | tee "$table"
for variant in "${variants[@]}"; do
    results=()
    failed=0
    for index in $(seq 0 $((run_count - 1))); do
        code=$(cat "$out/$variant/run$index.exit" 2>/dev/null || echo none)
        result=$(verdict "$out/$variant/run$index.log" "$code")
        results+=("$result")
        [ "$result" = pass ] || failed=1
        [ "$result" != "not run" ] || status=1
    done
    if [ "$variant" = base ]; then
        verdict_word=$([ $failed = 0 ] && echo "passes" || echo "FAILS")
        [ $failed = 0 ] || status=1
    else
        verdict_word=$([ $failed = 1 ] && echo "caught" || echo "SURVIVED")
        [ $failed = 1 ] || status=1
    fi
    line=$(IFS='|'; echo "${results[*]}")
    printf '%-34s %-10s %s\n' "$variant" "$verdict_word" "$line" | tee -a "$table"
done
if [ $status = 0 ]; then
    echo "XL MUTANTS PASS: the unmutated sources pass every run and every mutant is caught"
else
    echo "XL MUTANTS FAIL"
fi
exit $status
