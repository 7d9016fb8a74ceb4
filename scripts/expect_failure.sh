# expect_failure NAME MESSAGE COMMAND...: the command must fail and print MESSAGE. Its output goes to
# $case_logs/NAME.log, and a miss sets failed to 1.
expect_failure() {
  name=$1
  message=$2
  shift 2
  log="$case_logs/$name.log"
  "$@" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "MISS $name passed on its bad input"
    failed=1
  elif ! grep -q "$message" "$log"; then
    echo "MISS $name failed without '$message' (exit $status), see $log"
    failed=1
  else
    echo "ok   $name fails: $(grep -m1 "$message" "$log")"
  fi
}
