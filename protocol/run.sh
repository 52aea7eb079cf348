#!/bin/sh
set -u
model=$1
name=$2
expect=$3                   # pass, or the error the variant must give
edit=${4:-}
out=${PROTOCOL_BUILD:-build/protocol}

mkdir -p "$out"
sed -e "$edit" "protocol/$model.m" > "$out/$name.m" || exit 1
rumur --quiet --threads 2 --deadlock-detection stuck "$out/$name.m" --output "$out/$name.c" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states' "$out/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, out of time after $seconds s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -A2 'error trace for\|not hit' "$out/$name.log" | head -4
  exit 1
fi
if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
  echo "$name: fails as intended ($expect), $states"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $out/$name.log"
exit 1
