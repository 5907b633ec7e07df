#!/bin/sh
# Build and run the ordering protocol models
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
bugs=0

for arg in "$@"; do
  case "$arg" in
    --bugs) bugs=1 ;;
    *) echo "usage: $0 [--bugs]" >&2; exit 2 ;;
  esac
done

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 1; }
mkdir -p "$out"
failed=0

# build NAME SOURCE: generate and compile a checker into $out
build() {
  rumur --threads "$threads" --deadlock-detection stuck \
    --output "$out/$1.c" "$2" >"$out/$1.gen.log" 2>&1 &&
    cc -std=gnu11 -O2 -mcx16 -o "$out/$1" "$out/$1.c" -lpthread >>"$out/$1.gen.log" 2>&1
}

# check NAME SOURCE EXPECT: EXPECT is pass or fail
check() {
  name=$1
  source=$2
  expect=$3
  if ! build "$name" "$source"; then
    printf '%-44s BUILD FAILED (see %s.gen.log)\n' "$name" "$out/$name"
    failed=1
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$name.log" | tail -n 1)
  first=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
  [ -n "$first" ] || first=$(grep -m1 'liveness property .* violated' "$out/$name.log" | sed 's/^[[:space:]]*//; s/:$//')

  if [ "$status" -eq 124 ]; then
    result="TIMEOUT after ${limit} s"
    failed=1
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result="pass, ${states} states, ${seconds} s"
    else
      result="FAIL: ${first:-exit $status}"
      failed=1
    fi
  else
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$out/$name.log"; then
      result="counterexample: ${first} (${seconds} s)"
    else
      result="NOT CAUGHT (exit $status)"
      failed=1
    fi
  fi
  printf '%-44s %s\n' "$name" "$result"
}

# variant MODEL CONSTANT VALUE: a copy of MODEL with one constant changed
variant() {
  mkdir -p "$out/variants"
  copy="$out/variants/$1-$2.m"
  sed "s/^\(  $2:\) [0-9]*;/\1 $3;/" "$here/$1.m" >"$copy"
  if ! grep -q "^  $2: $3;" "$copy"; then
    echo "no constant $2 in $1.m" >&2
    failed=1
    return
  fi
  check "$1-$2" "$copy" fail
}

check imc_messages "$here/imc_messages.m" pass
check imc_pipeline "$here/imc_pipeline.m" pass

if [ "$bugs" -eq 1 ]; then
  variant imc_messages BUG_REQUEST_PAST_WRITE_THROUGH 1
  for rule in PROBE_SEES_QUEUE PROBE_HOLDS_ENTRY SPILL_WAIT_ORDER OVERFLOW_SLOT_ORDER PAGE_HOLD; do
    variant imc_messages "$rule" 0
  done
  for bug in BUG_NO_FORWARD BUG_FILL_TAKES_HELD_WAY BUG_NEW_LINES_FIRST; do
    variant imc_pipeline "$bug" 1
  done
  variant imc_pipeline TAG_COPY_IN_PIPE 0
fi

if [ "$failed" -eq 0 ]; then
  echo "model checks passed"
else
  echo "model checks FAILED"
fi
exit "$failed"
