#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sram_reads.sh: alignment SRAM port activity against the read traffic
# ----------------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: SIM='simulator command' $0 [-w WORK_DIR] [-d DESIGN_JSON] [-m u_sram_N]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/sram_reads/design"
design="$root/design.json"
stuck=""

while getopts "w:d:m:" option; do
    case $option in
        w) work=$OPTARG ;;
        d) design=$OPTARG ;;
        m) stuck=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage

if [ -z "${SIM:-}" ]; then
    echo "sram_reads: SIM is not set" >&2
    exit 2
fi
if [ ! -f "$design" ]; then
    echo "sram_reads: $design not found" >&2
    exit 2
fi
if [ -n "$stuck" ] && ! [[ $stuck =~ ^u_sram_[0-9]$ ]]; then
    echo "sram_reads: -m takes an SRAM instance, u_sram_0 to u_sram_9" >&2
    exit 2
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/sim.log" "$work/files.f" "$work/niort_sram.sv"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design's RTL, with the counting model in place of the macro's
python3 - "$design" "$root" "$work/files.f" <<'EOF' || exit 2
import json
import os
import sys

design_file, root, listing = sys.argv[1:]
design = json.load(open(design_file))
if design["macros"] != ["fakeregfile_64x64"]:
    sys.exit("sram_reads: the counting model stands in for fakeregfile_64x64 only, not %s" % design["macros"])
files = list(design["files"])
files += ["tb/icg_cell_model.sv", "tb/niort_codec_tb_pkg.sv", "tests/sram_reads/niort_sram_count_tb_pkg.sv",
          "tests/sram_reads/fakeregfile_64x64.sv", "tests/sram_reads/niort_sram_reads_tb.sv"]
with open(listing, "w") as handle:
    for path in files:
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            sys.exit("sram_reads: %s not found" % path)
        handle.write(full + "\n")
EOF

# ----------------------------------------------------------------------------
# Fault copy
# ----------------------------------------------------------------------------

# One macro's ren_in pin stuck at 1 while its read clock gate keeps the true
# enable. No output shows this fault, and its extra reads come only while
# scan_en holds the gate open, so the design's own benches cannot catch it.
if [ -n "$stuck" ]; then
    wrapper=$(grep '/niort_sram\.sv$' "$work/files.f")
    if [ -z "$wrapper" ]; then
        echo "sram_reads: the design lists no niort_sram.sv" >&2
        exit 2
    fi
    python3 - "$wrapper" "$work/niort_sram.sv" "niort_sram_reads_tb.dut.u_align.$stuck" <<'EOF' || exit 2
import sys

source, copy, path = sys.argv[1:]
text = open(source).read()
pin = "    .ren_in    (read_enable),\n"
declarations = "  logic read_clk;\n"
if text.count(pin) != 1 or text.count(declarations) != 1:
    sys.exit("sram_reads: %s no longer has the lines that the fault copy changes" % source)
text = text.replace(pin, "    .ren_in    (read_enable | stuck_read_enable),\n")
text = text.replace(declarations, declarations + """
  // Fault copy: read enable pin of one macro stuck at 1
  bit stuck_read_enable;

  initial begin
    stuck_read_enable = $sformatf("%%m") == "%s";
  end
""" % path)
open(copy, "w").write(text)
EOF
    sed -i "s|^$wrapper\$|$work/niort_sram.sv|" "$work/files.f"
    grep -qx "$work/niort_sram.sv" "$work/files.f" || { echo "sram_reads: fault copy not listed" >&2; exit 2; }
    echo "fault: ren_in of $stuck.u_macro stuck at 1 ($work/niort_sram.sv)"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

cd "$root"
start=$(date +%s%N)
$SIM -f "$work/files.f" --top niort_sram_reads_tb > "$work/sim.log" 2>&1
status=$?
echo "simulation: $(( ($(date +%s%N) - start) / 1000000 )) ms, exit $status"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -E '^phase |^[a-z_]+ +[0-9]+  reads |^ +(read edges|writes|write edges) |^(PASS|FAIL) ' "$work/sim.log"
verdict=$(grep -E '^(PASS|FAIL) sram reads:' "$work/sim.log" | tail -1)

if [ -z "$verdict" ]; then
    echo "sram_reads: the simulation ended without a verdict (exit $status); see $work/sim.log" >&2
    tail -20 "$work/sim.log" >&2
    exit 2
fi
if [[ $verdict == FAIL* ]]; then
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "sram_reads: the simulator exited $status after a passing bench; see $work/sim.log" >&2
    exit 2
fi
exit 0
