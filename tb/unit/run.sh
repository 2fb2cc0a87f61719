#!/usr/bin/env bash
set -u

UNIT=$(cd "$(dirname "$0")" && pwd)
OUT=${BUILD:-$(cd "$UNIT/../.." && pwd)/build}
JOBS=${1:-${JOBS:-2}}
status=0

echo "TAP, BIST and SRAM benches"
BUILD="$OUT/test" JOBS="$JOBS" "$UNIT/test/run.sh" || status=1

echo "Peripheral benches"
make -C "$UNIT/periph" --no-print-directory BUILD="$OUT/periph" JOBS="$JOBS" || status=1

echo "Decoder benches"
make -f "$UNIT/decoder.mk" --no-print-directory BUILD="$OUT/decoder" JOBS="$JOBS" || status=1

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
