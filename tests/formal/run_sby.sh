#!/usr/bin/env bash
set -u
expect=$1
job=$2
task=$3
dir=build/formal/${job}_${task}

mkdir -p build/formal
start=$(date +%s)
sby -f -d "$dir" "tests/formal/$job.sby" "$task" > "$dir.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 "$dir/status" 2>/dev/null)
status=${status:-NONE}

# A timeout, an error or a missing status never matches, and a pass also needs a clean exit
if [ "$status" = "$expect" ] && { [ "$expect" != PASS ] || [ "$rc" -eq 0 ]; }; then
  verdict=ok
else
  verdict=WRONG
fi
line=$(printf '%-5s %-6s %-11s expected %-4s got %-7s %4d s' "$verdict" "$job" "$task" "$expect" "$status" "$seconds")
echo "$line" | tee -a build/formal/results.txt
[ "$verdict" = ok ]
