#!/bin/sh
# ============================================================
# check_space_bad.sh  Free space check on a need it cannot meet
# ============================================================
# usage: check_space_bad.sh [DIR]   (DIR defaults to the current directory)
# Reads DIR's free space through the check itself, then runs the check with
# a need 1,000 GB above it and on a folder that does not exist. Both runs
# must fail, the first with its "too little space" line. Exits 0 when the
# check failed on both as it must, 1 otherwise (or when the free space
# cannot be read at all).

here=$(cd "$(dirname "$0")" && pwd) || exit 1
check=$here/../../scripts/check_space.sh
dir=${1:-.}
status=0

# The free space as the check reports it, with no need to meet
report=$(sh "$check" 0 "$dir" 2>&1) || { echo "check_space_bad: the check fails on $dir with no need: $report"; exit 1; }
free=$(printf '%s\n' "$report" | sed -n 's/^check_space: .* has \([0-9][0-9]*\.[0-9][0-9]\) GB free, .*$/\1/p')
[ -n "$free" ] || { echo "check_space_bad: no free space in '$report'"; exit 1; }
need=$(awk -v free="$free" 'BEGIN { printf "%.2f", free + 1000 }')

report=$(sh "$check" "$need" "$dir" 2>&1)
if [ $? -eq 0 ]; then
    echo "check_space_bad: the check passed a need of $need GB with $free GB free: $report"
    status=1
elif ! printf '%s\n' "$report" | grep -q '^check_space: too little space: '; then
    echo "check_space_bad: the check failed on a need of $need GB without its too little space line: $report"
    status=1
else
    echo "check_space_bad: failed as it must on $need GB: $report"
fi

missing=$dir/check_space_bad_missing.$$
report=$(sh "$check" 1 "$missing" 2>&1)
if [ $? -eq 0 ] || [ -d "$missing" ]; then
    echo "check_space_bad: the check passed a folder that does not exist: $report"
    status=1
else
    echo "check_space_bad: failed as it must on a missing folder: $report"
fi
exit $status
