#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/lane_front
bench=tests/unit/lane_front
mkdir -p $build
python3 $bench/make_cases.py $build/cases
count=$(wc -l < $build/cases/cases.txt)

# front end against the model's match stream
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tb \
  -f $bench/files.f --Mdir $build/verilator_front -o tb_front > $build/verilator_front.log
$build/verilator_front/tb_front +dir=$build/cases +count=$count +stall=0 +lit=30
$build/verilator_front/tb_front +dir=$build/cases +count=$count +stall=40 +lit=60

# whole lane against the model's LZ4 bytes
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tb \
  -f $bench/lane_files.f --Mdir $build/verilator_lane -o tb_lane > $build/verilator_lane.log
$build/verilator_lane/tb_lane +dir=$build/cases +count=$count +drain=100
$build/verilator_lane/tb_lane +dir=$build/cases +count=$count +drain=30 +reset_at=3000

# four-state runs, with the simulator command given by the tools make include
if [ -n "$SIMULATOR" ]; then
  $SIMULATOR -f $bench/files.f --top tb --seed 1 +dir=$build/cases +count=$count +stall=20 +lit=40
  $SIMULATOR -f $bench/lane_files.f --top tb --seed 2 +dir=$build/cases +count=$count +drain=60 +reset_at=9000
fi
