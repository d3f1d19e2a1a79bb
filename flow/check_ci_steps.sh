#!/bin/bash
# the ci judge must pass a listed miss and fail an unlisted failure, a listed
# step that passes, a stale listing and an unparsed listing line, early steps too
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
script=$(realpath flow/ci_steps.py)
printf 'good:\n\t@true\nbad:\n\t@false\n' > "$dir/Makefile"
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
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
