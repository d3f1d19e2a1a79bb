#!/bin/bash
# run.sh LOGDIR ITEM...
#   pass:TEST:SEED          must pass on the port under test
#   fault:TEST:FAULT        must fail with the planted testbench fault
#   mutant:TEST:MUTANT      must fail on the mutant port build with +MUTANT
#   equivalent:TEST:FAULT   a planted testbench fault shown to be unobservable; run and reported,
#                           never counted as caught
# PORT_TB and PORT_TB_MUTANT name the two simulators.
set -u

logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0

for item in "$@"; do
  IFS=: read -r kind name arg <<< "$item"
  log=$logs/$kind-$name-$arg.log
  case $kind in
    pass)   simulator=$PORT_TB;        options="+test=$name +seed=$arg ${PORT_TB_OPTIONS:-}" ;;
    fault|equivalent)
            simulator=$PORT_TB;        options="+test=$name +seed=1 +fault=$arg +stop" ;;
    mutant) simulator=$PORT_TB_MUTANT; options="+test=$name +seed=1 +$arg +stop" ;;
    *) echo "FAIL $item: unknown kind"; failed=$((failed + 1)); continue ;;
  esac

  if [ ! -x "$simulator" ]; then
    echo "FAIL $item: $simulator does not exist"
    failed=$((failed + 1))
    continue
  fi

  status=0
  timeout 120 "$simulator" $options > "$log" 2>&1 || status=$?
  clean=0
  if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then clean=1; fi

  if [ "$kind" = equivalent ]; then
    caught=no
    if [ $clean -eq 0 ] && [ $status -ne 124 ] && grep -q "^FAIL $name:" "$log"; then caught=yes; fi
    echo "note $name: planted fault $arg is listed as equivalent (caught: $caught)"
    continue
  fi

  if [ "$kind" = pass ]; then
    if [ $clean -eq 1 ]; then
      passed=$((passed + 1))
      echo "ok   $name seed $arg"
    else
      failed=$((failed + 1))
      echo "FAIL $name seed $arg (exit $status, log $log)"
      grep -E "^FAIL" "$log" | head -6 | sed 's/^/     /'
    fi
  else
    # a planted fault counts as caught only by a check, never by a crash or time-out
    if [ $clean -eq 0 ] && [ $status -ne 124 ] && grep -q "^FAIL $name:" "$log"; then
      passed=$((passed + 1))
      echo "ok   $name caught $arg: $(grep -m1 "^FAIL" "$log" | cut -c1-140)"
    else
      failed=$((failed + 1))
      echo "FAIL $name did not catch $arg (exit $status, log $log)"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
