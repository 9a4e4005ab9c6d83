#!/bin/bash
# Builds and runs the back-end unit testbenches (energy, combine, partition) with Verilator.
# Usage: tests/unit/back/run.sh [BENCH ...]   (WINDOWS, CASES and BUILD_DIR may be set)
# WINDOWS defaults to the partition's own width; the cases hold the model's results at any width.
set -u
cd "$(dirname "$0")/../../.."
build_dir=${BUILD_DIR:-build/back/unit}
built=$(python3 -c "import sys; sys.path.insert(0, 'model'); import pme_model; print(pme_model.ENERGY_WIN)") || exit 1
windows=(${WINDOWS:-$built})
cases=(${CASES:-b2b edge flat frame_err long min noise norm_c0 norm_c1 norm_c4000 norm_c65535 sparse tall
  row_clamp mirror3 energy_max_c0 energy_max_c65535})
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(energy combine part)
fi

declare -A runs
runs[energy]="+stall=0|+stall=30 +seed=2|+stall=60 +seed=3 +gap=3"
runs[combine]="+stall=0|+stall=30 +seed=2|+stall=50 +seed=5 +lag=33"
runs[part]="+stall=0|+stall=25 +seed=4"

declare -A sources
sources[energy]="rtl/pme_energy.sv rtl/pme_sram_256x128.sv tb/models/fakeram_256x128.v"
sources[combine]="rtl/pme_combine.sv rtl/pme_sram_256x128.sv tb/models/fakeram_256x128.v"
sources[part]="rtl/pme_*.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"

failed=0
for window in "${windows[@]}"; do
  for case in "${cases[@]}"; do
    data="$build_dir/data/${case}_w$window"
    if ! python3 tests/unit/back/prepare.py "$case" "$window" "$data"; then
      echo "$case w$window: PREPARE FAIL"
      failed=1
    fi
  done
  for bench in "${benches[@]}"; do
    out="$build_dir/${bench}_w$window"
    mkdir -p "$out"
    if ! verilator --binary --timing --assert -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -GENERGY_WIN=$window \
        --top-module "${bench}_tb" -Mdir "$out/obj" -o "${bench}_tb" \
        ${sources[$bench]} "tests/unit/back/${bench}_tb.sv" > "$out/build.log" 2>&1; then
      echo "$bench w$window: BUILD FAIL (see $out/build.log)"
      failed=1
      continue
    fi
    IFS='|' read -ra plusargs <<< "${runs[$bench]}"
    for case in "${cases[@]}"; do
      for args in "${plusargs[@]}"; do
        name=$(echo "$case $args" | tr -d '+' | tr ' ' ',')
        log="$out/$name.log"
        seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
        # The front units assert on their state before reset, so the partition starts from zeros.
        reset_fill=2
        [ "$bench" = part ] && reset_fill=0
        timeout 600 "$out/obj/${bench}_tb" +data="$build_dir/data/${case}_w$window" +case="$case" $args \
          +verilator+quiet +verilator+rand+reset+$reset_fill +verilator+seed+${seed:-1} > "$log" 2>&1
        status=$?
        last=$(grep -v "^- " "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
          echo "$bench w$window $name: PASS  $(grep -v -e '^BENCH' -e '^- ' "$log" | tail -n 1)"
        else
          echo "$bench w$window $name: FAIL (exit $status, see $log)"
          grep -m 5 "FAIL" "$log"
          failed=1
        fi
      done
    done
  done
done
exit $failed
