#!/bin/bash
# ============================================================================
# xcheck.sh  Four-state reset simulation of rat_top
# ============================================================================

# The simulator exits with 1 on $error. XCHECK_FILES may name another file
# list, such as a copy of the RTL with one reset taken out, to show that the
# check fails.

set -euo pipefail
cd "$(dirname "$0")/.."

files=${XCHECK_FILES:-tb/rat_xcheck.f}
seed=${XCHECK_SEED:-1}

poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -f "$files" --top rat_xcheck --seed "$seed" "+seed=$seed" "$@"
