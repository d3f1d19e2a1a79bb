#!/bin/bash
# run.sh SIMULATOR LOGDIR ITEM...
#   pass:TEST:SEED      must pass
#   fault:TEST:FAULT    must fail on a check named after TEST with +fault=FAULT
set -u

simulator=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$simulator" ]; then
  echo "FAIL $simulator does not exist"
  echo "0 passed, $# failed"
  exit 1
fi

for item in "$@"; do
  IFS=: read -r kind name arg <<< "$item"
  log=$logs/$kind-$name-$arg.log
  case $kind in
    pass)      options="+test=$name +seed=$arg ${ETH_TB_OPTIONS:-}" ;;
    fault)     options="+test=$name +seed=1 +fault=$arg" ;;
    *) echo "FAIL $item: unknown kind"; failed=$((failed + 1)); continue ;;
  esac

  status=0
  timeout 300 "$simulator" $options > "$log" 2>&1 || status=$?
  clean=0
  if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then clean=1; fi

  if [ "$kind" = fault ]; then
    # a planted fault counts as caught only by a check, never by a crash or time-out
    if [ $clean -eq 0 ] && [ $status -ne 124 ] && grep -q "^FAIL $name:" "$log"; then
      passed=$((passed + 1))
      echo "ok   $name caught $arg: $(grep -m1 "^FAIL" "$log" | cut -c1-150)"
    else
      failed=$((failed + 1))
      echo "FAIL $name did not catch $arg (exit $status, log $log)"
    fi
  elif [ $clean -eq 1 ]; then
    passed=$((passed + 1))
    echo "ok   $name seed $arg ($(grep -m1 -E "checks" "$log" | sed 's/^[^:]*: //'))"
  else
    failed=$((failed + 1))
    echo "FAIL $name seed $arg (exit $status, log $log)"
    grep -E "^FAIL" "$log" | head -6 | sed 's/^/     /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
