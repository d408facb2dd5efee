#!/bin/bash
# Tile steps for CI: synthesis through global placement, the floorplan check and early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
make THREADS="$THREADS" tile-gpl
make tile-check TILE_CHECK_ODB=build/scu_tile/5_gpl.odb
signoff run signoff/scu_tile.toml --early build/scu_tile/5_gpl.odb --out build/signoff/early_tile
