#!/usr/bin/env bash
# =============================================================================
# run_sim.sh  Icarus run of a self-checking testbench
# =============================================================================
set -euo pipefail

tag=$1
top=$2
out=$3
timeout_s=$4
shift 4
plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  plusargs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "$tag FAIL: no file list" >&2; exit 1; }
shift

# Tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "$tag FAIL: $tool is not installed"; exit 1; }
done
[ $# -gt 0 ] || { echo "$tag FAIL: no source files"; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "$tag FAIL: missing input $file"; exit 1; }
done
mkdir -p "$out"

# Compile, where any message at all fails
if ! iverilog -g2005 -o "$out/$top.vvp" -s "$top" "$@" > "$out/compile.log" 2>&1 || [ -s "$out/compile.log" ]; then
  head -20 "$out/compile.log"
  echo "$tag FAIL: compilation stopped or warned, see $out/compile.log"
  exit 1
fi

# Run
status=0
timeout "$timeout_s" vvp -n "$out/$top.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "$tag FAIL: simulator exit status $status (124 is the $timeout_s s time-out)"
  exit 1
fi

# Verdict
# Every line must be the testbench's own or the simulator's finish notice,
# so that a warning or an unexpected message can never pass unread.
unread=$(grep -v -E "^$tag |: \\\$finish called at [0-9]+ " "$out/run.log" || true)
if [ -n "$unread" ]; then
  printf '%s\n' "$unread" | head -5 || true
  echo "$tag FAIL: unparsed lines in $out/run.log"
  exit 1
fi
if grep -q "^$tag FAIL" "$out/run.log"; then
  exit 1
fi
if [ "$(grep "^$tag " "$out/run.log" | tail -1 | cut -d' ' -f2)" != "PASS" ]; then
  echo "$tag FAIL: no PASS line in $out/run.log"
  exit 1
fi
