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

# signoff, the partition first since the top's levels check reads its run
step signoff-part signoff run signoff/pme_part.toml -j "$cores"
step signoff-top signoff run signoff/pme_top.toml -j "$cores"

# own checks on the final netlists
step own-checks make -k own-checks

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every step passed"
