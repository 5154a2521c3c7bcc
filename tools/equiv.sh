#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Equivalence of a level's netlist to its RTL
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/equiv.sh LEVEL NETLIST OUT_DIR"
level=${1:?$usage}
netlist=${2:?$usage}
out=${3:?$usage}

stages=${STAGES:-build/synth/$level/stages}
clocks=${CLOCKS:?CLOCKS names the clock ports}
scan_enable=${SCAN_ENABLE:-scan_en}
scan_outputs=${SCAN_OUTPUTS:-scan_out}
threads=${THREADS:-4}
budget=${BUDGET_WALL_S:-600}

fail() {
    echo "equivalence: $level FAILED, $*"
    exit 1
}

[ -n "${RTL:-}" ] || fail "RTL names no sources"
[ -n "${INCLUDE:-}" ] || fail "INCLUDE names no include folder"
for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"
for source in $RTL; do
    [ -f "$source" ] || fail "no source $source"
done

# eqcheck refuses a path through a symbolic link, and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells of synthesis, slow corner, every flavor, then the SRAMs and
# hardened blocks, which are compared at their pins
lib_dir=${FLOW_HOME:?FLOW_HOME names the flow folder}/platforms/asap7/lib/NLDM
libs=()
for flavor in RVT LVT SLVT; do
    for kind in SEQ INVBUF SIMPLE AO OA; do
        found=("$lib_dir"/asap7sc7p5t_${kind}_${flavor}_SS_nldm_*.lib*)
        [ -f "${found[0]}" ] || fail "no $kind $flavor library in $lib_dir"
        libs+=("$(readlink -f "${found[0]}")")
    done
done
for lib in $lib_dir/fakeram_32x46.lib $lib_dir/fakeram7_64x256.lib ${BLOCK_LIBS:-}; do
    [ -f "$lib" ] || fail "no library $lib"
    libs+=("$(readlink -f "$lib")")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The scan outputs go, as the chains are stitched in layout and the RTL
# ties them to zero. A hardened block given by its Liberty view (BLOCK_LIBS)
# replaces its RTL as in synthesis, so that the synthesis stages can be read
# as hints. BLACKBOXES serves a block without a view.
ref_args=(--top "$level" --threads "$threads" -I "$INCLUDE")
ref_args+=(--findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for box in ${BLACKBOXES:-}; do
    ref_args+=(--blackbox "$box")
done
for port in $scan_outputs; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" $RTL || fail "the reference was not written"
[ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "no reference or box list"

# The job keeps golden_x: free, so an x that the RTL leaves open has to
# hold for every value in the netlist. The findings go to the log.
awk '$1 !~ /^(wire|memory|module|file|box)$/ { print "reference finding: " $0 }' "$work/in/ref.findings"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A copy of the netlist without the scan output ports, which become wires
awk -v top="$level" -v ports="$scan_outputs" '
BEGIN {
    count = split(ports, list, " ")
    for (i = 1; i <= count; i++) {
        drop[list[i]] = 1
    }
}

$1 == "module" {
    name = $2
    sub(/\(.*/, "", name)
    inside = (name == top)
    if (inside) {
        header = 1
        kept = ""
        head = $0
        sub(/\(.*/, "", head)
        start = head "("
        $0 = substr($0, length(head) + 2)
    }
}

header {
    last = ($0 ~ /\);[ \t]*$/)
    gsub(/[(),;]/, " ")
    for (i = 1; i <= NF; i++) {
        if ($i in drop) {
            found[$i] = 1
        } else {
            kept = kept (kept == "" ? "" : ",\n    ") $i
        }
    }
    if (last) {
        print start kept ");"
        header = 0
    }
    next
}

inside && $1 == "output" {
    port = $NF
    sub(/;$/, "", port)
    if (port in drop) {
        sub(/output/, "wire")
        declared[port] = 1
    }
}

$1 == "endmodule" {
    inside = 0
}

{ print }

END {
    for (port in drop) {
        if (!(port in found) || !(port in declared)) {
            print "no output " port " in module " top > "/dev/stderr"
            exit 1
        }
    }
}
' "$netlist" > "$work/in/netlist.v" || fail "the scan outputs could not be taken off $netlist"

# ----------------------------------------------------------------------------
# Synthesis stages
# ----------------------------------------------------------------------------

# They guide the search only, as eqcheck believes nothing in them.
cp -rL "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quoted() {
    local list="" item
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "[$list]"
}

job=$work/job.yaml
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $clocks)"
    echo "constants: {$scan_enable: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$job"

# With two clocks the pulse guard has to be off, so glitches and crossings
# are not checked here but by the clock-domain crossing check of sign-off.
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    echo "control_rule: off" >> "$job"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?

# Exit 0 alone is a pass, and the report has to agree. Exit 2 (no answer)
# fails like any other.
summary=$(python3 - "$work/report.json" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    resources = report["resources"]
    print(report["verdict"], report["exit_code"],
          "%.1f" % resources["wall_s"], resources["peak_rss_mb"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print("unread", -1, 0, 0, error)
EOF
)
read -r verdict code wall memory rest <<< "$summary"

if [ "$status" -ne 0 ]; then
    fail "eqcheck exit $status ($verdict), $wall s, see $work/eqcheck.log"
fi
if [ "$verdict" != EQUIVALENT ] || [ "$code" != 0 ]; then
    fail "eqcheck exit 0 but the report reads $verdict $code $rest"
fi
echo "equivalence: $level proved, $wall s, peak $memory MB"
