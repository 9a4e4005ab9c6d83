#!/bin/sh
# Builds the front-half unit bench and runs it on the model's cases.
# Usage: tests/unit/front/run_front.sh [ENERGY_WIN]   (default: the partition's own width)
set -u
cd "$(dirname "$0")/../../.."
window=${1:-$(python3 -c "import sys; sys.path.insert(0, 'model'); import pme_model; print(pme_model.ENERGY_WIN)")}
rtl=${FRONT_RTL:-rtl}
out=${FRONT_OUT:-build/front/win$window}
mkdir -p "$out"

verilator --binary --timing --assert -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GENERGY_WIN="$window" --top-module front_tb -Mdir "$out/obj" -o front_tb \
  tests/unit/front/front_tb.sv $rtl/pme_ingress.sv $rtl/pme_reduce0.sv $rtl/pme_coarse.sv \
  $rtl/pme_oct_sched.sv $rtl/pme_expand.sv $rtl/pme_sram_256x64.sv tb/models/fakeram_256x64.v \
  > "$out/build.log" 2>&1 || { echo "FRONT FAIL build, see $out/build.log"; exit 1; }

iverilog -g2012 -P front_tb.ENERGY_WIN="$window" -s front_tb -o "$out/front_tb.vvp" \
  tests/unit/front/front_tb.sv $rtl/pme_ingress.sv $rtl/pme_reduce0.sv $rtl/pme_coarse.sv \
  $rtl/pme_oct_sched.sv $rtl/pme_expand.sv $rtl/pme_sram_256x64.sv tb/models/fakeram_256x64.v \
  > "$out/icarus_build.log" 2>&1 || { echo "FRONT FAIL Icarus build, see $out/icarus_build.log"; exit 1; }

python3 tests/unit/front/gen_front_cases.py "$out/cases" || { echo "FRONT FAIL case generator"; exit 1; }

status=0

# name, case, bench options, checker options
run() {
  name=$1
  case=$2
  shift 2
  bench=$1
  checks=$2
  log="$out/$name.log"
  simulator="$out/obj/front_tb"
  case $name in
    icarus_*) simulator="vvp -n $out/front_tb.vvp" ;;
  esac
  pixels=tests/cases/$case.pix.hex
  [ -f "$pixels" ] || pixels=$out/cases/$case.pix.hex
  if ! timeout 300 $simulator +pix=$pixels +dump="$out/$name.txt" $bench > "$log" 2>&1; then
    echo "$name: FRONT FAIL bench crashed, see $log"
    status=1
    return
  fi
  if grep -q -e "FRONT FAIL" -e "Assertion failed" -e "%Error" -e "^ERROR" "$log"; then
    echo "$name: FRONT FAIL in bench, see $log"
    status=1
    return
  fi
  python3 tests/unit/front/check_front.py $pixels "$out/$name.txt" $checks | tee -a "$log" | tail -2 | tr '\n' ' '
  echo
  grep -q "^FRONT PASS" "$log" || status=1
}

run noise noise "" "--no-refusal"
run b2b b2b "" "--no-refusal"
run b2b_gaps b2b "+gaps=30 +seed=3" ""
run tall_gaps tall "+gaps=60 +seed=5" ""
run edge edge "" ""
run frame_err frame_err "+gaps=10 +seed=7" ""
run noise_idle noise "+pause=9000 +seed=9" ""
run flat_pause flat "+pause=300 +gaps=5 +seed=11" ""
run sparse sparse "" ""
run corners corners "+gaps=15 +seed=13" ""

# four-state runs: nothing unknown in the streams, no assertion on unknown inputs before reset
run icarus_b2b b2b "+gaps=20 +seed=4" ""
run icarus_frame_err frame_err "+gaps=5 +seed=2" ""

[ $status -eq 0 ] && echo "FRONT ALL PASS (window $window)" || echo "FRONT SOME FAILED (window $window)"
exit $status
