#!/bin/sh
# check.sh NAME MODEL CHANGES [EXPECTED]
# CHANGES is a comma-separated list of CONSTANT=VALUE edits, or empty.
# Without EXPECTED the run must find no error; with it, it must fail with that message.
# UNREACHED, if set, names cover points that the run cannot reach; they are taken out of its copy.
set -u
name=$1
model=$2
changes=$3
expected=${4:-}
unreached=${UNREACHED:-}
out=$BUILD/$name

if ! command -v rumur > /dev/null 2>&1; then
  echo "$name: FAIL, rumur is not installed"
  exit 1
fi

cp "$model" "$out.m" || exit 1
for change in $(echo "$changes" | tr ',' ' '); do
  constant=${change%%=*}
  value=${change#*=}
  sed -i "s/^\( *\)$constant: [^;]*;/\1$constant: $value;/" "$out.m"
  if ! grep -q "^ *$constant: $value;" "$out.m"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
done

removed=0
if [ -n "$unreached" ]; then
  removed=$(grep -Ec "^ *cover \"($unreached)\"" "$out.m")
  grep -Ev "^ *cover \"($unreached)\"" "$out.m" > "$out.tmp" && mv "$out.tmp" "$out.m"
fi

if ! rumur --threads "$THREADS" --deadlock-detection stuck --output "$out.c" "$out.m" > "$out.rumur.log" 2>&1; then
  echo "$name: FAIL, rumur rejected the model"
  cat "$out.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$out" "$out.c" -lpthread > "$out.cc.log" 2>&1; then
  echo "$name: FAIL, the checker did not compile"
  head -20 "$out.cc.log"
  exit 1
fi

start=$(date +%s)
timeout "$LIMIT" "$out" > "$out.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out.log" | tail -1)

# the first line of each error, a violated liveness property or a cover point never hit
errors=$( { grep -A2 'error trace for' "$out.log" | sed -n '3p'
            grep 'liveness property .* violated' "$out.log"
            grep 'cover .* not hit' "$out.log"; } | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $LIMIT s"
  exit 1
fi
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out.log"; then
    echo "$name: pass, $explored, $seconds s, $removed cover points taken out"
    exit 0
  fi
  echo "$name: FAIL, exit status $status, see $out.log"
  [ -n "$errors" ] && echo "$errors"
  exit 1
fi
if [ $status -ne 0 ] && echo "$errors" | grep -Eq "$expected"; then
  echo "$name: counterexample found ($expected), $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expected\", see $out.log"
[ -n "$errors" ] && echo "$errors"
exit 1
