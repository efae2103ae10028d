#!/bin/bash
# Derated view checks that must be refused
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/derate_view
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# confirm that good checks are accepted and land in the view
echo "derate_view case accepted.checks: must pass"
cp "$cases/view.lib" "$work/view.lib"
if python3 scripts/derate_view.py "$work/view.lib" "$cases/accepted.checks" &&
   grep -q '"160.00000"' "$work/view.lib" && ! grep -q '"148.00000"' "$work/view.lib"; then
  passed=$((passed + 1))
else
  echo "  refused or not applied, but must be accepted"
  failed=$((failed + 1))
fi

# checks timed at three input transitions become tables that OpenSTA reads
echo "derate_view case accepted_table.checks: must pass"
cp "$cases/view.lib" "$work/view.lib"
printf 'read_liberty %s\nreport_lib_cell block/block\nputs "derate_view: read"\n' "$work/view.lib" > "$work/read.tcl"
if python3 scripts/derate_view.py "$work/view.lib" "$cases/accepted_table.checks" --max-transition 320 &&
   grep -q 'values("166.00000, 163.00000, 160.00000")' "$work/view.lib" &&
   grep -q 'default_max_transition : 320.00000;' "$work/view.lib" &&
   test "$(grep -c '^ *max_transition : 320.00000;' "$work/view.lib")" -eq 2 &&
   grep -q 'lu_table_template(hpf_input_transition)' "$work/view.lib" &&
   ! grep -q '"148.00000"' "$work/view.lib" &&
   sta -no_init -no_splash -exit "$work/read.tcl" > "$work/read.log" 2>&1 &&
   grep -q "derate_view: read" "$work/read.log" && ! grep -qi "error" "$work/read.log"; then
  passed=$((passed + 1))
else
  echo "  refused, not applied or not readable, but must be accepted"
  cat "$work/read.log" 2>/dev/null | tail -5
  failed=$((failed + 1))
fi

# run every bad set of checks, and a file that does not exist
for checks in off_model.checks not_timed.checks unreadable.checks missing.checks \
  table_gap.checks table_one.checks table_mixed.checks; do
  echo "derate_view case $checks: must fail"
  cp "$cases/view.lib" "$work/view.lib"
  if python3 scripts/derate_view.py "$work/view.lib" "$cases/$checks"; then
    echo "  accepted, but must be refused"
    failed=$((failed + 1))
  elif ! cmp -s "$cases/view.lib" "$work/view.lib"; then
    echo "  refused, but the view was changed"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

# the slew limit alone, for a view whose checks are not timed again
echo "derate_view case --limits-only: must pass and change no check"
cp "$cases/view.lib" "$work/view.lib"
if python3 scripts/derate_view.py "$work/view.lib" --limits-only --max-transition 320 &&
   test "$(grep -c '^ *max_transition : 320.00000;' "$work/view.lib")" -eq 2 &&
   grep -q '"148.00000"' "$work/view.lib" && grep -q '"140.00000"' "$work/view.lib"; then
  passed=$((passed + 1))
else
  echo "  refused or changed a check, but must only add the limits"
  failed=$((failed + 1))
fi
for args in "--limits-only" "$cases/accepted.checks --limits-only --max-transition 320"; do
  echo "derate_view case $args: must fail"
  cp "$cases/view.lib" "$work/view.lib"
  # shellcheck disable=SC2086
  if python3 scripts/derate_view.py "$work/view.lib" $args; then
    echo "  accepted, but must be refused"
    failed=$((failed + 1))
  elif ! cmp -s "$cases/view.lib" "$work/view.lib"; then
    echo "  refused, but the view was changed"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

# a view that has a slew limit of its own already must be refused
echo "derate_view case limited.lib with --max-transition: must fail"
cp "$cases/limited.lib" "$work/view.lib"
if python3 scripts/derate_view.py "$work/view.lib" "$cases/accepted_table.checks" --max-transition 320; then
  echo "  accepted, but must be refused"
  failed=$((failed + 1))
elif ! cmp -s "$cases/limited.lib" "$work/view.lib"; then
  echo "  refused, but the view was changed"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "derate_view cases: $passed passed, $failed failed"
test "$failed" -eq 0
