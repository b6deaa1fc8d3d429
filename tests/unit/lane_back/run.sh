#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/lane_back}
which=${1:-all}
mkdir -p "$out"

# seed W slots gap grant drain
runs="1 16 4 10 70 60
2 8 4 5 40 20
3 32 4 0 100 100
4 16 4 30 90 5
5 8 4 0 100 100
6 32 4 20 30 15
7 16 4 10 50 50
8 16 8 0 100 80
9 8 4 0 60 70"

if [ "$which" = simulator ] && [ -z "$SIMULATOR" ]; then
  echo "SIMULATOR must hold the four-state simulator's command" >&2
  exit 1
fi

# Run 9 takes the directed blocks, the others random ones.
rm -f "$out"/sim*.log "$out"/verilated*.log
echo "$runs" | while read -r seed width slots gap grant drain; do
  if [ "$seed" = 9 ]; then
    python3 "$here/vectors.py" --directed --out "$out/vectors$seed" > "$out/vectors$seed.log"
  else
    python3 "$here/vectors.py" --seed "$seed" --blocks 16 --out "$out/vectors$seed" > "$out/vectors$seed.log"
  fi
done

status=0

if [ "$which" != verilator ] && [ -n "$SIMULATOR" ]; then
  echo "$runs" | while read -r seed width slots gap grant drain; do
    blocks=$(grep -c . "$out/vectors$seed/sizes.hex")
    $SIMULATOR -F "$here/files.f" --top tb --seed "$seed" -G W="$width" -G LITERAL_SLOTS="$slots" \
      +dir="$out/vectors$seed" +blocks="$blocks" +gap="$gap" +grant="$grant" +drain="$drain" \
      +reset_block=$((seed % 4)) +reset_cycle=$((seed * 700)) > "$out/sim$seed.log" 2>&1 || true
    grep -E "^(PASS|FAIL)" "$out/sim$seed.log" || tail -n 3 "$out/sim$seed.log"
  done
fi

if [ "$which" != simulator ]; then
  for build in 8:4 16:4 32:4 16:8; do
    width=${build%:*}
    slots=${build#*:}
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -F "$here/files.f" --top-module tb \
      -GW="$width" -GLITERAL_SLOTS="$slots" --Mdir "$out/verilator$width-$slots" -o tb \
      > "$out/verilator$width-$slots.log" 2>&1
  done
  echo "$runs" | while read -r seed width slots gap grant drain; do
    blocks=$(grep -c . "$out/vectors$seed/sizes.hex")
    "$out/verilator$width-$slots/tb" +verilator+seed+"$seed" +dir="$out/vectors$seed" +blocks="$blocks" \
      +gap="$gap" +grant="$grant" +drain="$drain" +reset_block=$((seed % 4)) +reset_cycle=$((seed * 500)) \
      > "$out/verilated$seed.log" 2>&1 || true
    grep -E "^(PASS|FAIL)" "$out/verilated$seed.log" || tail -n 3 "$out/verilated$seed.log"
  done
fi

for log in "$out"/sim*.log "$out"/verilated*.log; do
  if [ -f "$log" ] && ! grep -q "^PASS" "$log"; then
    status=1
  fi
done
exit $status
