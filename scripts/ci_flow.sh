#!/bin/bash
# synthesis and layout through placement, then the checks and the equivalence proof
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}

make THREADS=$threads place
make THREADS=$threads checks
make THREADS=$threads check_floorplan
make THREADS=$threads equiv
