#!/bin/bash
# run.sh SIMULATOR LOGDIR ITEM...
#   pass:TEST:SEED[:PLUSARG]         must pass, TEST all runs every test in one process
#   plant:TEST:PLANT:CHECK[:PLUSARG] must fail with a FAIL line of TEST from CHECK, never by a
#                                    crash, a time-out or another check alone
set -u

simulator=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$simulator" ]; then
  echo "FAIL sim-dio: $simulator does not exist"
  echo "0 passed, 1 failed"
  exit 1
fi

for item in "$@"; do
  IFS=: read -r kind name arg check extra <<< "$item"
  case $kind in
    pass)  log=$logs/$name-$arg.log;  options="+test=$name +seed=$arg ${check:-}" ;;
    plant) log=$logs/$name-$arg.log;  options="+test=$name +plant=$arg ${extra:-}" ;;
    *) echo "FAIL $item: unknown kind"; failed=$((failed + 1)); continue ;;
  esac

  status=0
  timeout 120 "$simulator" $options ${DIO_TB_OPTIONS:-} > "$log" 2>&1 || status=$?
  clean=0
  if [ $status -eq 0 ] && grep -q "^[1-9][0-9]* passed, 0 failed" "$log"; then clean=1; fi

  if [ "$kind" = pass ]; then
    if [ $clean -eq 1 ]; then
      passed=$((passed + 1))
      grep -E "^(ok|random:|skew:)" "$log" | sed "s/^/seed $arg  /"
    else
      failed=$((failed + 1))
      echo "FAIL $name seed $arg (exit $status, log $log)"
      grep -E "^FAIL" "$log" | head -12 | sed 's/^/     /'
    fi
    continue
  fi

  line=$(grep -m1 -F "FAIL $name [$check]" "$log")
  if [ $clean -eq 0 ] && [ $status -ne 124 ] && [ -n "$line" ]; then
    passed=$((passed + 1))
    echo "ok   plant $arg caught: $(echo "$line" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL plant $arg in $name was not caught by the $check check (exit $status, log $log)"
    grep -E "^FAIL" "$log" | head -3 | sed 's/^/     /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
