#!/usr/bin/env bash
# Both levels from RTL to GDS, then signoff of each and the project's own checks
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-12}
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $* ($(date -u +%FT%TZ))"
  if "$@"; then
    echo "== $name: done in $((SECONDS - start)) s"
  else
    echo "== $name: FAILED after $((SECONDS - start)) s"
    failed+=("$name")
  fi
}

echo "== signoff_all at commit $(git rev-parse --short HEAD), $cores threads"

# partition to GDS with its timing ECO, then its hand-off views
# SIGNOFF_FROM=top starts at the top's flow on the partition already in the
# build folder, and SIGNOFF_FROM=top-final at the top's final stage after its
# ECO, since each ECO runs again on every call.
from=${SIGNOFF_FROM:-part}
case $from in
  part)
    step part-flow make part-flow FLOW_TARGET=finish PART_CORES="$cores"
    step part-eco make part-eco PART_CORES="$cores"
    step part-views make part-views TOP_CORES=4
    ;;
  top|top-final)
    if [ ! -f build/flow/pme_part_views/pme_part.gds ]; then
      echo "== SIGNOFF_FROM=$from: no partition views in build/flow/pme_part_views"
      exit 2
    fi
    echo "== partition: the build folder's layout and views, $(stat -c %y build/flow/pme_part_views/pme_part.gds)"
    ;;
  *)
    echo "== SIGNOFF_FROM=$from: not part, top or top-final"
    exit 2
    ;;
esac

# The partition's signoff needs only its own layout, so it runs beside the
# top's flow at 4 threads, and its release run follows it. Each run records
# or compares the figures in runs/signoff.csv.
mkdir -p build
release=${SIGNOFF_RELEASE:-1}
(
  start=$SECONDS
  rc=0
  signoff run signoff/pme_part.toml -j 4 --record > build/signoff_part.log 2>&1 || rc=1
  echo "signoff-part: exit $rc in $((SECONDS - start)) s: $(tail -1 build/signoff_part.log)"
  if [ "$release" = 1 ]; then
    start=$SECONDS
    signoff run signoff/pme_part.toml -j 4 --release --out build/signoff_release/pme_part \
      > build/release_part.log 2>&1 || rc=1
    echo "release-part: exit $rc in $((SECONDS - start)) s: $(tail -1 build/release_part.log)"
  fi
  exit $rc
) > build/part_signoff_status.log 2>&1 &
part_signoff=$!
echo "== signoff-part and release-part: started beside the top's flow ($(date -u +%FT%TZ))"

# top to GDS on the routed partition's views, with its own timing ECO
if [ "$from" != top-final ]; then
  step top-route make top-route TOP_CORES="$cores"
  step top-eco make top-eco TOP_CORES="$cores"
elif [ ! -f build/flow/pme_top/results/asap7/pme_top/base/5_route.odb ]; then
  echo "== SIGNOFF_FROM=top-final: no routed top after its ECO in the build folder"
  exit 2
fi
step top-final make top-final TOP_CORES="$cores"

# hand-off views of both levels
step views make views
# The partition's models against its netlist, and every partition pin of the
# routed top through the partition's Liberty against flat timing, run beside
# the top's signoff, which needs neither.
(
  failed=()
  step views-check make views-check
  step views-top-pins make views-top-pins VIEWS_CORES=4
  [ ${#failed[@]} -eq 0 ]
) > build/views_checks.log 2>&1 &
views_checks=$!
echo "== views-check and views-top-pins: started beside the top's signoff ($(date -u +%FT%TZ)), log build/views_checks.log"

# The own checks on the final netlists take about 45 minutes (the isolated
# simulation), single-threaded each, so they run beside the signoff runs.
mkdir -p build
make -k -j 4 own-checks > build/own_checks.log 2>&1 &
own_checks=$!

# The top's levels check reads the partition's signoff run, so that run and
# its release run end first.
if wait $part_signoff; then
  cat build/part_signoff_status.log
else
  cat build/part_signoff_status.log
  echo "== signoff-part or release-part: FAILED"
  failed+=(signoff-part)
fi

# The views checks and the own checks take 8 threads for their first 15
# minutes, so the top's signoff runs at 2 fewer than the flow.
top_cores=$(( cores > 4 ? cores - 2 : cores ))
step signoff-top signoff run signoff/pme_top.toml -j "$top_cores" --record
if [ "$release" = 1 ]; then
  step release-top signoff run signoff/pme_top.toml -j "$top_cores" --release --out build/signoff_release/pme_top
fi

if wait $views_checks; then
  cat build/views_checks.log
else
  cat build/views_checks.log
  failed+=(views-checks)
fi

own_start=$SECONDS
if wait $own_checks; then
  echo "== own-checks: done (log build/own_checks.log), $((SECONDS - own_start)) s after signoff"
else
  echo "== own-checks: FAILED (log build/own_checks.log)"
  failed+=(own-checks)
fi
grep -h "PASS\|FAIL\|met\|ERROR" build/own_checks.log | grep -v "^make" | tail -80

# drop along each supply path, from both signoff reports
step ir-table make ir-table

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every step passed"
