#!/bin/bash
# Layout part of CI: synthesis, floorplan and placement with scan, the checks
# of the placed design and the equivalence proof (make ci-flow). The placed
# DEF for the early sign-off run is build/ort/place/ort.def.
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
make --no-print-directory ci-flow THREADS="${THREADS:-4}"
