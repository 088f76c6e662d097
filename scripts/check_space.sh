#!/bin/sh
# ============================================================
# check_space.sh  Free space on the file system of a run's output
# ============================================================
# usage: check_space.sh NEED_GB DIR
# Reads the space free to the user on the file system that holds DIR (df
# -Pk, the POSIX format in 1024-byte blocks) and passes when it is at least
# NEED_GB, so that a run stops before it starts rather than when the disk
# fills in the middle of its checks. 1 GB is taken as 1,048,576 blocks of
# 1024 bytes. DIR must exist; a missing DIR, a NEED_GB that is no number or
# a df output that does not parse fails.

fail() {
    echo "check_space: $*" >&2
    exit 1
}

[ $# -eq 2 ] || fail "usage: check_space.sh NEED_GB DIR"
need=$1
dir=$2

case $need in
    ''|*[!0-9.]*|*.*.*|.*|*.) fail "NEED_GB '$need' is no number" ;;
esac
[ -d "$dir" ] || fail "$dir is no directory"

# df -P prints a header and one line per file system; the fields of that
# line are read from its end, since the device name may hold spaces:
# blocks, used, available, capacity and the mount point (which begins with /)
report=$(df -Pk "$dir" 2>&1) || fail "df -Pk $dir failed: $report"
lines=$(printf '%s\n' "$report" | wc -l)
[ "$lines" -eq 2 ] || fail "df -Pk $dir printed $lines lines, not 2: $report"
line=$(printf '%s\n' "$report" | sed -n 2p)
free_kb=$(printf '%s\n' "$line" \
    | sed -n 's|^.*[[:space:]]\{1,\}[0-9]\{1,\}[[:space:]]\{1,\}[0-9]\{1,\}[[:space:]]\{1,\}\([0-9]\{1,\}\)[[:space:]]\{1,\}[0-9]\{1,\}%[[:space:]]\{1,\}/.*$|\1|p')
[ -n "$free_kb" ] || fail "unparsed df line for $dir: $line"

# Free space in GB, cut (not rounded) to two decimals so that the figure
# printed never exceeds the space there is
free_gb=$(awk -v kb="$free_kb" 'BEGIN { printf "%.2f", int(kb * 100 / 1048576) / 100 }')
enough=$(awk -v kb="$free_kb" -v need="$need" 'BEGIN { print (kb >= need * 1048576) ? 1 : 0 }')

if [ "$enough" = 1 ]; then
    echo "check_space: $dir has $free_gb GB free, the run needs $need GB"
    exit 0
fi
echo "check_space: too little space: $dir has $free_gb GB free, the run needs $need GB"
exit 1
