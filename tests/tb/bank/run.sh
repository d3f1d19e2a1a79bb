#!/bin/bash
set -u

here=$(dirname "$0")
tb_sources="rtl/pkg/ctrl_pkg.sv tests/models/mem_model.sv $here/bank_slot_model.sv $here/bank_dut.sv $here/bank_tb.sv"

# port list of module $2 in file $1, without comments and blanks
ports() {
  sed -n "/^module $2\b/,/);/p" "$1" | sed 's://.*::' | tr -d ' \t\n'
}

build() {
  local obj=$1
  shift
  local defines="" models="" sources=() source array
  grep -qw dbg_inject_valid "$@" && defines="$defines +define+BANK_HOOK_INJECT"
  grep -qw dbg_close_valid "$@" && defines="$defines +define+BANK_HOOK_CLOSE"
  grep -qw dbg_port_b_write "$@" && defines="$defines +define+BANK_HOOK_ARRAY"
  mkdir -p "$obj"

  # The bank's block RAM arrays are wrapped in a model that poisons a read of the word
  # written on the other port at the same edge. A wrapper whose ports no longer match its
  # array is left out, and the tests that need it fail by name.
  for source in "$@"; do
    array=$(sed -n 's/^module \(bank_data_array\|bank_tag_array\)\b.*/\1/p' "$source" | head -n 1)
    if [ -n "$array" ] && [ "$(ports "$source" "$array")" = "$(ports "$here/${array}_collision.sv" "$array")" ]; then
      sed "s/^module $array\b/module ${array}_cells/" "$source" > "$obj/${array}_cells.sv"
      sources+=("$obj/${array}_cells.sv" "$here/${array}_collision.sv")
      models="$models $array"
    else
      sources+=("$source")
    fi
  done
  [[ $models == *bank_data_array* ]] && defines="$defines +define+BANK_COLLISION_DATA"
  [[ $models == *bank_tag_array* ]] && defines="$defines +define+BANK_COLLISION_TAG"

  echo "bank hooks:${defines:- none}" > "$obj/hooks.txt"
  echo "array collision models:${models:- none}" >> "$obj/hooks.txt"
  cat "$obj/hooks.txt"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module bank_tb \
    -I"$here" $defines --Mdir "$obj" -o bank_tb $tb_sources "${sources[@]}" > "$obj/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$obj/bank_tb" ]; then
    grep -E "%Error" "$obj/build.log" | head -20
    echo "bank testbench did not build, see $obj/build.log"
    return 1
  fi
}

tests() {
  local obj=$1 logs=$2
  shift 2
  local passed=0 failed=0 missed="" spec
  mkdir -p "$logs"
  for spec in "$@"; do
    local name seed ops args log
    if [[ $spec == case:* ]]; then
      name=tb_bank_replay
      args="+TEST=tb_bank_replay +CASE=${spec#case:}"
      log="$logs/$(basename "${spec#case:}" .txt).log"
      spec=$(basename "${spec#case:}" .txt)
    else
      IFS=: read -r name seed ops <<< "$spec"
      args="+TEST=$name +SEED=${seed:-1}"
      [ -n "${ops:-}" ] && args="$args +OPS=$ops"
      log="$logs/${spec//:/_}.log"
    fi
    timeout 600 "$obj/bank_tb" $args < /dev/null > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
      echo "pass  $spec"
    else
      failed=$((failed + 1))
      missed="$missed $spec"
      echo "FAIL  $spec (exit $status, $log)"
      grep -vE "^(- |\[.*\] slot side|case )" "$log" | grep -E "edge|slot side|hook|Error|unparsed|cannot" | head -5 | sed 's/^/      /'
    fi
    grep -E "^case (timing|collision):" "$log" | sed 's/^/      /'
  done
  [ -n "$missed" ] && echo "failed:$missed"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}

# Each planted fault must build and make its test fail. A fault whose edit changes
# nothing, or that does not build, counts as missed.
negative() {
  local work=$1 list=$2
  shift 2
  local caught=0 missed=0 names=""
  if [ ! -s "$list" ]; then
    echo "fault list $list missing or empty"
    return 1
  fi
  while IFS=$'\t' read -r name spec file edit; do
    [[ -z $name || $name == \#* ]] && continue
    # a fault shown to be equivalent stays in the list, is run and reported, and counts
    # neither way
    local equivalent=0
    if [[ $spec == equivalent:* ]]; then
      equivalent=1
      spec=${spec#equivalent:}
    fi
    local dir="$work/$name" sources=()
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for source in "$@"; do
      if [ "$source" = "$file" ]; then
        sed -e "$edit" "$source" > "$dir/rtl/$(basename "$source")"
        if cmp -s "$source" "$dir/rtl/$(basename "$source")"; then
          echo "MISSED $name: the edit changes nothing in $file"
          missed=$((missed + 1)); names="$names $name"
          continue 2
        fi
        sources+=("$dir/rtl/$(basename "$source")")
      else
        sources+=("$source")
      fi
    done
    if ! printf '%s\n' "${sources[@]}" | grep -q "^$dir/rtl/"; then
      echo "MISSED $name: $file is not a bank source"
      missed=$((missed + 1)); names="$names $name"
      continue
    fi
    if ! build "$dir/obj" "${sources[@]}" > "$dir/build.txt" 2>&1; then
      echo "MISSED $name: the faulty bank does not build"
      missed=$((missed + 1)); names="$names $name"
      continue
    fi
    if [ $equivalent -eq 1 ]; then
      if tests "$dir/obj" "$dir/logs" $spec > "$dir/tests.txt" 2>&1; then
        echo "equivalent $name: $spec passes with the fault, as listed"
      else
        echo "equivalent $name: listed as equivalent, but $spec caught it"
      fi
      continue
    fi
    if tests "$dir/obj" "$dir/logs" $spec > "$dir/tests.txt" 2>&1; then
      echo "MISSED $name: $spec passed with the fault"
      missed=$((missed + 1)); names="$names $name"
    else
      echo "caught $name by $spec"
      caught=$((caught + 1))
    fi
  done < "$list"
  [ -n "$names" ] && echo "missed:$names"
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ] && [ $caught -gt 0 ]
}

# Each bad case must fail its replay with the message given on its first line
# ("# fails with: <text>"), so the replay is seen to reject what it must.
bad() {
  local obj=$1 logs=$2
  shift 2
  local caught=0 missed=0 names=""
  mkdir -p "$logs"
  if [ $# -eq 0 ]; then
    echo "no bad cases given"
    return 1
  fi
  for file in "$@"; do
    local name want log status
    name=$(basename "$file" .txt)
    log="$logs/$name.log"
    want=$(sed -n '1s/^# fails with: //p' "$file")
    if [ -z "$want" ]; then
      echo "MISSED $name: no fails-with line"
      missed=$((missed + 1)); names="$names $name"
      continue
    fi
    timeout 60 "$obj/bank_tb" +TEST=tb_bank_replay +CASE="$file" < /dev/null > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && ! grep -q "^1 passed, 0 failed" "$log" && grep -qF -- "$want" "$log"; then
      echo "caught $name"
      caught=$((caught + 1))
    else
      echo "MISSED $name: exit $status, '$want' not reported ($log)"
      missed=$((missed + 1)); names="$names $name"
    fi
  done
  [ -n "$names" ] && echo "missed:$names"
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ]
}

# Each planted fault of the slot model is switched on by its plusarg, and its test must
# fail with the message given in the list.
model_faults() {
  local obj=$1 logs=$2 list=$3
  local caught=0 missed=0 names=""
  mkdir -p "$logs"
  if [ ! -s "$list" ]; then
    echo "fault list $list missing or empty"
    return 1
  fi
  while IFS=$'\t' read -r name test plusarg want; do
    [[ -z $name || $name == \#* ]] && continue
    local log="$logs/$name.log" status
    timeout 600 "$obj/bank_tb" +TEST="$test" +SEED=1 "$plusarg" < /dev/null > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && ! grep -q "^1 passed, 0 failed" "$log" && grep -qF -- "$want" "$log"; then
      echo "caught $name by $test"
      caught=$((caught + 1))
    else
      echo "MISSED $name: exit $status, '$want' not reported ($log)"
      missed=$((missed + 1)); names="$names $name"
    fi
  done < "$list"
  [ -n "$names" ] && echo "missed:$names"
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ] && [ $caught -gt 0 ]
}

command=$1
shift
case $command in
  build) build "$@" ;;
  tests) tests "$@" ;;
  negative) negative "$@" ;;
  bad) bad "$@" ;;
  model-faults) model_faults "$@" ;;
  *) echo "unknown command $command"; exit 2 ;;
esac
