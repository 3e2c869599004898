#!/bin/bash
# usage: tools/equiv_tile128.sh NETLIST SYNTHESIS_NETLIST FILELIST STAGES WORKDIR
# tools/equiv.sh with the 1024 x 64 macro's view in place of the 512 x 64's
set -euo pipefail
script=$(dirname "$(realpath "$0")")/equiv.sh
grep -q 'RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib' "$script" || { echo "equiv: no 512 x 64 view named in $script"; exit 1; }
exec bash <(sed 's/RM_IHPSG13_1P_512x64_c2_bm_bist/RM_IHPSG13_1P_1024x64_c2_bm_bist/g' "$script") "$@"
