#!/bin/sh
# usage: check.sh MODEL.m BUILD_DIR MUTANT [EXPECTED_FAILURE]
set -u

model=$1
build=$2
mutant=$3
expected=${4:-}
name=$(basename "$model" .m)_m$mutant

mkdir -p "$build"
sed "s/^  MUTANT: 0;/  MUTANT: $mutant;/" "$model" > "$build/$name.m"
grep -q "^  MUTANT: $mutant;" "$build/$name.m" || { echo "$name: no MUTANT constant in $model" >&2; exit 1; }

deadlock=stuttering
case $(basename "$model") in
  bank.m) deadlock=off ;;
esac

rumur --quiet --threads "${MURPHI_THREADS:-2}" --deadlock-detection $deadlock \
  --output "$build/$name.c" "$build/$name.m" || exit 1
${MURPHI_CC:-cc} ${MURPHI_CFLAGS:--O2 -mcx16} -o "$build/$name" "$build/$name.c" -lpthread || exit 1

"$build/$name" > "$build/$name.log" 2>&1
status=$?
states=$(grep -E '^\s*[0-9]+ states' "$build/$name.log" | sed 's/^\s*//')

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states"
    exit 0
  fi
  echo "FAIL $name: see $build/$name.log" >&2
  grep -E "failed|deadlock|not hit|error" "$build/$name.log" | head -5 >&2
  exit 1
fi

if [ $status -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
  echo "PASS $name fails as it must: $expected"
  exit 0
fi
echo "FAIL $name: expected the failure \"$expected\", see $build/$name.log" >&2
exit 1
