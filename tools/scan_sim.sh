#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh  Scan shift simulation of a level's netlist
# ============================================================================
#
# Usage: tools/scan_sim.sh slice NETLIST
#        tools/scan_sim.sh top NETLIST SLICE_NETLIST [CHAIN_RECORD]
# SCAN_WORK names another work folder than build/dft/LEVEL. SCAN_DESIGN,
# SCAN_RTL_DIR and SCAN_TB_DIR name another revision's design description
# and source folders for the reset run than designs/LEVEL.json, rtl and tb.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_sim: FAIL: $*"
    exit 1
}

level=${1:-}
netlist=${2:-}
slice_netlist=${3:-}
record=${4:-}
case $level in
    slice) top=rat_slice; define="" ;;
    top)   top=rat_top;   define="-DSCAN_TOP" ;;
    *)     fail "level must be slice or top, not '${level}'" ;;
esac
[ -f "$netlist" ] || fail "no netlist '$netlist'"
if [ "$level" = top ]; then
    [ -f "$slice_netlist" ] || fail "no slice netlist '$slice_netlist'"
fi
command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

work=${SCAN_WORK:-build/dft/$level}
design=${SCAN_DESIGN:-designs/$top.json}
rtl_dir=${SCAN_RTL_DIR:-rtl}
tb_dir=${SCAN_TB_DIR:-tb}
[ -f "$design" ] || fail "no design description '$design'"
mkdir -p "$work"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
    [ -n "$model" ] || fail "no $group cell model in $stdcell"
    kit_models+=("$model")
done

# ----------------------------------------------------------------------------
# Cell models and chain table
# ----------------------------------------------------------------------------

python3 tb/scan/cell_flavors.py --out "$work/asap7_flavors.v" "${kit_models[@]}" \
    || fail "cell models"

blocks=()
[ "$level" = top ] && blocks=(--block "rat_slice=$slice_netlist")
python3 tb/scan/scan_chains.py "$netlist" --top $top "${blocks[@]}" \
    --out "$work/chains.txt" --members "$work/members.tsv" \
    || fail "chain trace of $netlist"

# Chains 0 to 31 are the slices' own, 4k to 4k + 3 through slice k, with no
# flop of the top on the way.
if [ "$level" = top ]; then
    awk -F'\t' '!/^#/ && $1 < 32 { count[$1]++; expected = sprintf("u_slice%d:%d", int($1 / 4), $1 % 4)
                                   if ($3 != expected) bad++ }
                 END { for (chain = 0; chain < 32; chain++) if (count[chain] != 1) bad++; exit bad > 0 }' \
        "$work/members.tsv" || fail "chains 0 to 31 do not pass straight through the slices"
    echo "scan_sim: chains 0 to 31 pass straight through u_slice0 to u_slice7"
fi

# The flow's own record of the top's chains, where given, must list the
# same flops in the same order a chain as the netlist holds. The record
# escapes the brackets of bus indices, and the trace does not.
if [ -n "$record" ]; then
    [ -f "$record" ] || fail "no chain record '$record'"
    python3 - "$record" "$work/members.tsv" << 'EOF' || fail "chain record $record differs from the netlist"
import sys
def chains(path):
    found = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"unreadable line in {path}: {line!r}")
        found.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    return {chain: [flop for _, flop in sorted(flops)] for chain, flops in found.items()}
record, traced = chains(sys.argv[1]), chains(sys.argv[2])
if not record:
    sys.exit(f"{sys.argv[1]} lists no chain")
bad = 0
for chain in sorted(record):
    netlist = traced.get(chain, [])
    first = next((index for index, (a, b) in enumerate(zip(record[chain], netlist)) if a != b), None)
    if first is None and len(record[chain]) != len(netlist):
        first = min(len(record[chain]), len(netlist))
    text = "same flops in the same order" if first is None else f"first differs at position {first}"
    print(f"scan_sim: record chain {chain}: {len(record[chain])} flops, netlist {len(netlist)}, {text}")
    bad += first is not None
sys.exit(1 if bad else 0)
EOF
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The cell models time every path at zero, so a flop behind a clock gate
# could take the value that a flop on the ungated clock launched in the same
# step. The SDF gives the flops alone a clock-to-output delay, which keeps
# every clock edge ahead of the data; timing checks stay off.
{
    printf '%s\n' "${kit_models[@]}"
    echo "$work/asap7_flavors.v"
    # The project's clock gate models replace the kit's ICGx1 and give the
    # SLVT gates, which the flavour copies leave out, a model.
    ls model/cells/*.v
    echo model/sram/fakeram_32x46.v
    echo model/sram/fakeram7_64x256.v
    [ "$level" = top ] && echo "$slice_netlist"
    echo "$netlist"
    echo tb/scan/rat_scan_tb.sv
} > "$work/files.f"

log=$work/scan_sim.log
poppy sim -f "$work/files.f" $define --top rat_scan_tb \
    --threads 4 --build-threads 4 --seed 1 \
    +notimingchecks -sdf tb/scan/rat_scan_tb.sdf \
    +chains="$work/chains.txt" +seed=1 > "$log" 2>&1
status=$?
grep -E '^\[sdf\]|^scan' "$log"
[ $status -eq 0 ] || fail "simulator exit $status, see $log"

chains=$(wc -l < "$work/chains.txt")
returned=$(grep -c '^scan chain [0-9]*: [0-9]* flops, pattern' "$log")
grep -q "^scan: $chains chains passed" "$log" || fail "no pass line in $log"
[ "$returned" -eq "$chains" ] || fail "$returned of $chains chains returned the pattern"
echo "scan_sim: $level, $chains chains passed"

# ----------------------------------------------------------------------------
# Both resets through a shift
# ----------------------------------------------------------------------------

# The testbench's reset_both run holds both resets, shifts random data
# through every chain for longer than the longest one, and then checks that
# the block leaves reset as from power-up. It reads the level's bench files,
# with the netlist in place of the slices inside the RTL top, or of the
# whole block.
{
    echo +incdir+$tb_dir
    echo +incdir+model
    echo +incdir+$rtl_dir
    printf '%s\n' "${kit_models[@]}"
    echo "$work/asap7_flavors.v"
    ls model/cells/*.v
    echo model/sram/fakeram_32x46.v
    echo model/sram/fakeram7_64x256.v
    if [ "$level" = top ]; then
        echo "$slice_netlist"
        echo "$netlist"
    else
        echo "$netlist"
        echo $rtl_dir/rat_clock_gate.v
    fi
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
} > "$work/reset_files.f" || fail "bench files of $design"

# The run takes the plusargs that the design gives its reset_both test,
# such as the revision of the reference model.
reset_args=$(python3 -c '
import json, sys
runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if run.split()[0] == "+test=reset_both"]
print(runs[0] if len(runs) == 1 else "")' "$design")
[ -n "$reset_args" ] || fail "no single reset_both run in $design"

log=$work/reset_both.log
timeout 1800 poppy sim -f "$work/reset_files.f" --top rat_tb \
    --threads 4 --build-threads 4 --seed 1 \
    +notimingchecks -sdf tb/scan/rat_scan_tb.sdf \
    $reset_args +seed=1 +period_ns=0.8333 > "$log" 2>&1
status=$?
grep -E '^reset_both:|^BENCH' "$log"
[ $status -eq 0 ] || fail "both resets through a shift: simulator exit $status, see $log"
grep -q '^BENCH FAIL' "$log" && fail "both resets through a shift: BENCH FAIL in $log"
grep -q '^BENCH PASS$' "$log" || fail "both resets through a shift: no BENCH PASS in $log"
echo "scan_sim: $level, both resets held through a shift of every chain, reset_both passed"
