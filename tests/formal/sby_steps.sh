# sby steps shared by the proofs: SBY_FILE, SBY_DIR and SBY_LABEL are set by the caller

# a task that must prove its checks
expect_pass() {
  local task="$1" text="$2"
  local status=0
  sby -f "$SBY_FILE" "$task" > "$task.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q "DONE (PASS" "$task.log"; then
    tail -n 20 "$task.log" >&2
    echo "$SBY_LABEL: $task did not pass, log in $SBY_DIR/$task.log" >&2
    exit 1
  fi
  echo "$SBY_LABEL: $text: PASS"
}

# a self-test task whose checks must fail
expect_fail() {
  local task="$1" text="$2"
  sby -f "$SBY_FILE" "$task" > "$task.log" 2>&1 || true
  if ! grep -q "returned FAIL" "$task.log"; then
    tail -n 20 "$task.log" >&2
    echo "$SBY_LABEL: $task must fail, log in $SBY_DIR/$task.log" >&2
    exit 1
  fi
  echo "$SBY_LABEL: $text: PASS"
}
