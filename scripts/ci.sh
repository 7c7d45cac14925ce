#!/bin/sh
# runs each named make target, logs it, and prints one closing count
set -u
mkdir -p build/ci
passed=0
failed=0
failures=""
for target in "$@"; do
  log="build/ci/$target.log"
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  echo "$result $target ($(( $(date +%s) - start )) s, log $log)"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
