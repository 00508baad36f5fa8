#!/usr/bin/env bash
# One stage of make signoff: runs the command with its output in DIR/NAME.log, appends the stage's
# start, end, elapsed seconds and exit status to DIR/times.txt, and exits with the command's status.
# usage: stage.sh DIR NAME command...
set -u
dir=$1 name=$2
shift 2
mkdir -p "$dir"
start=$(date +%s)
echo "== $name started $(date -u +%FT%TZ), log $dir/$name.log"
env -u MAKEFLAGS -u MFLAGS "$@" >"$dir/$name.log" 2>&1
rc=$?
end=$(date +%s)
printf '%-14s %s %s %6d s  rc=%d\n' "$name" "$(date -u -d @"$start" +%FT%TZ)" "$(date -u -d @"$end" +%FT%TZ)" \
  $((end - start)) "$rc" >>"$dir/times.txt"
if [ "$rc" -eq 0 ]; then
  echo "== $name passed in $((end - start)) s"
else
  echo "== $name FAILED (status $rc) after $((end - start)) s; last lines of $dir/$name.log:"
  tail -15 "$dir/$name.log" | sed 's/^/   /'
fi
exit "$rc"
