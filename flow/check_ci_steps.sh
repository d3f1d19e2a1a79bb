#!/bin/bash
# the ci judge must pass a listed miss and fail an unlisted failure, a listed
# step that passes, a stale listing and an unparsed listing line, early and parallel
# steps too, and must keep the step order and the chains of steps that share outputs
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
script=$(realpath flow/ci_steps.py)
printf 'good:\n\t@true\nbad:\n\t@false\n' > "$dir/Makefile"
printf 'slow:\n\t@sleep 1; echo slow done\nfirst:\n\t@rm -f mark; sleep 1; touch mark\n' >> "$dir/Makefile"
printf 'second:\n\t@test -f mark; status=$$?; rm -f mark; exit $$status\n' >> "$dir/Makefile"
passed=0
failed=0

expect() {
  local want=$1 listing=$2 what=$3
  shift 3
  printf '%b' "$listing" > "$dir/listed.tsv"
  (cd "$dir" && CI_LISTED_MISSES="$dir/listed.tsv" python3 "$script" "$@") > "$dir/out.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL ci judge: $what (exit $got)"
    sed 's/^/     /' "$dir/out.log" | tail -5
  fi
}

expect pass "" "every step passes" good
expect pass "bad\treason\n" "listed miss" good bad
expect fail "" "unlisted failure" good bad
expect fail "good\treason\n" "listed step that passes" good
expect fail "other\treason\n" "stale listing" good
expect fail "bad\n" "listing without a reason" good bad
expect fail "" "early step that fails" --early bad good bad
expect pass "bad\treason\n" "early step that is a listed miss" --early bad good bad
expect fail "" "early step that is not a ci step" --early other good
expect pass "" "parallel steps" --jobs 3 slow good slow
expect fail "" "parallel step that fails" --jobs 3 slow bad good
expect pass "bad\treason\n" "parallel listed miss" --jobs 3 bad slow
rm -f "$dir/mark"
expect pass "" "chained steps" --jobs 2 --chain first,second first second
rm -f "$dir/mark"
expect fail "" "the same steps unchained" --jobs 2 first second
expect fail "" "step in two chains" --jobs 2 --chain good,slow --chain bad,slow good slow bad
expect fail "" "more slots than jobs" --jobs 2 --slots slow=3 slow

# the output of each step stays whole and in ci order
(cd "$dir" && CI_LISTED_MISSES=/dev/null python3 "$script" --jobs 3 slow good) > "$dir/out.log" 2>&1
if [ "$(grep -E '^(== |slow done)' "$dir/out.log" | sed 's/ in [0-9]* s$//' | head -4 | tr '\n' '|')" = \
     "== slow|slow done|== slow passed|== good|" ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL ci judge: parallel output out of order"
  sed 's/^/     /' "$dir/out.log" | head -8
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
