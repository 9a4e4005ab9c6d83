#!/bin/bash
# Builds and runs the top's unit testbenches with Verilator.
# Usage: tests/unit/top/run.sh [BENCH ...]   (RTL_DIR and BUILD_DIR may be set)
set -u
cd "$(dirname "$0")/../../.."
rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/top_rtl/unit}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(qp_map pix_port csr_regs top)
fi

declare -A runs
runs[qp_map]="+test=latency|+test=burst|+test=random +seed=3"
runs[pix_port]="+test=stream|+test=stalls|+test=enable|+test=enable +seed=7"
runs[csr_regs]="+test=map|+test=status"
runs[top]="+test=regs|+test=qp|+test=enable|+test=enable +part_stall=20 +seed=5|+test=csr_reset +csr_phase_ps=0|+test=csr_reset +csr_phase_ps=1300 +seed=2|+test=csr_reset +csr_phase_ps=2600|+test=csr_reset +csr_phase_ps=3900 +seed=4"

declare -A sources
sources[qp_map]="$rtl_dir/pme_qp_map.sv"
sources[pix_port]="$rtl_dir/pme_pix_port.sv"
sources[csr_regs]="$rtl_dir/pme_csr_regs.sv"
top_files="pme_top pme_pix_port pme_iso_clamp pme_qp_map pme_csr_port pme_csr_regs pme_sync pme_reset_sync"
sources[top]="$(for f in $top_files; do printf '%s ' "$rtl_dir/$f.sv"; done)tests/unit/top/pme_part_test_model.sv"

failed=0
for bench in "${benches[@]}"; do
  out="$build_dir/$bench"
  mkdir -p "$out"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "${bench}_tb" -Mdir "$out/obj" -o "${bench}_tb" \
      ${sources[$bench]} "tests/unit/top/${bench}_tb.sv" > "$out/build.log" 2>&1; then
    echo "$bench: BUILD FAIL (see $out/build.log)"
    failed=1
    continue
  fi
  IFS='|' read -ra plusargs <<< "${runs[$bench]}"
  for args in "${plusargs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    timeout 300 "$out/obj/${bench}_tb" $args +verilator+quiet +verilator+rand+reset+2 +verilator+seed+${seed:-1} > "$log" 2>&1
    status=$?
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "$bench $name: PASS  $(grep -v -e '^BENCH' -e '^- ' "$log" | tail -n 1)"
    else
      echo "$bench $name: FAIL (exit $status, see $log)"
      grep -m 5 "FAIL" "$log"
      failed=1
    fi
  done
done
exit $failed
