#!/bin/sh
# run_model.sh NAME MODEL EXPECT [RUMUR_OPTIONS] [BASE]
# EXPECT is "pass", or the text of the check that a planted fault must fire.
# BASE is the file that MODEL was made from and must differ from.

name=$1
model=$2
expect=$3
options=${4:-}
base=${5:-}
stem=${model%.m}
threads=${MODEL_THREADS:-$(nproc)}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "model $name: FAIL ($1)"
  exit 1
}

if [ -n "$base" ] && cmp -s "$base" "$model"; then
  fail "the sed script changed nothing in $(basename "$base")"
fi

# rumur options go in unquoted on purpose, so that several can be given
rumur --quiet --colour off --threads "$threads" $options --output "$stem.c" "$model" > "$stem.rumur.log" 2>&1 \
  || fail "rumur failed, see $stem.rumur.log"
cc -O2 -mcx16 -pthread -o "$stem" "$stem.c" > "$stem.cc.log" 2>&1 \
  || fail "cc failed, see $stem.cc.log"

timeout "$limit" "$stem" > "$stem.log" 2>&1
rc=$?
[ $rc -eq 124 ] && fail "timed out after $limit s, see $stem.log"

figures=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\.$/\1/p' "$stem.log")
[ -n "$figures" ] || fail "no state count in $stem.log, exit code $rc"
found=$(awk '/error trace for the error:/ { trace = 1; next }
  trace && NF { sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]+: /, ""); print; exit }' "$stem.log")

if [ "$expect" = pass ]; then
  [ $rc -eq 0 ] && grep -q "No error found" "$stem.log" \
    || fail "${found:-exit code $rc}, $figures, see $stem.log"
  echo "model $name: pass, $figures"
else
  [ $rc -ne 0 ] || fail "planted fault not caught, $figures"
  case "$found" in
  *"$expect"*) echo "model $name: caught as expected ($found), $figures" ;;
  *) fail "expected \"$expect\", got \"${found:-exit code $rc}\", see $stem.log" ;;
  esac
fi
