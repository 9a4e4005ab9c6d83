#!/usr/bin/env bash
# Both levels from RTL to GDS, then signoff of each and the project's own checks
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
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
step part-flow make part-flow FLOW_TARGET=finish PART_CORES="$cores"
step part-eco make part-eco PART_CORES="$cores"
step part-views make part-views TOP_CORES=4

# top to GDS on the routed partition's views, with its own timing ECO
step top-route make top-route TOP_CORES="$cores"
step top-eco make top-eco TOP_CORES="$cores"
step top-final make top-final TOP_CORES="$cores"

# hand-off views of both levels, and the partition's models against its netlist
step views make views
step views-check make views-check

# The own checks on the final netlists take about 45 minutes (the isolated
# simulation), single-threaded each, so they run beside the signoff runs.
mkdir -p build
make -k -j 4 own-checks > build/own_checks.log 2>&1 &
own_checks=$!

# signoff, the partition first since the top's levels check reads its run.
# Each run records its figures in runs/signoff.csv, which the release runs
# then compare against.
step signoff-part signoff run signoff/pme_part.toml -j "$cores" --record

# release bars, each beside the next signoff run
release=${SIGNOFF_RELEASE:-1}
if [ "$release" = 1 ]; then
  signoff run signoff/pme_part.toml -j 4 --release --out build/signoff_release/pme_part \
    > build/release_part.log 2>&1 &
  release_part=$!
fi
step signoff-top signoff run signoff/pme_top.toml -j "$cores" --record
if [ "$release" = 1 ]; then
  step release-top signoff run signoff/pme_top.toml -j "$cores" --release --out build/signoff_release/pme_top
  if wait $release_part; then
    echo "== release-part: $(tail -1 build/release_part.log)"
  else
    echo "== release-part: FAILED, $(tail -1 build/release_part.log)"
    failed+=(release-part)
  fi
fi

own_start=$SECONDS
if wait $own_checks; then
  echo "== own-checks: done (log build/own_checks.log), $((SECONDS - own_start)) s after signoff"
else
  echo "== own-checks: FAILED (log build/own_checks.log)"
  failed+=(own-checks)
fi
grep -h "PASS\|FAIL\|met\|ERROR" build/own_checks.log | grep -v "^make" | tail -40

# drop along each supply path, from both signoff reports
step ir-table make ir-table

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every step passed"
