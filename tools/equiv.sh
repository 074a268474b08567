#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, with gatesyn's reference and eqcheck
# usage: tools/equiv.sh [--scan] RUN_DIR NETLIST STAGES
# --scan takes scan_out off both designs and holds scan_en at 0, for a netlist with stitched chains, and takes out
# the spare flip-flops that nothing but the chains reads.
# RTL_LIST names the RTL's file list (default rtl/files.f), such as an ECO's patched copy.
set -euo pipefail

scan=0
if [ "${1:-}" = --scan ]; then
    scan=1
    shift
fi
run_dir=$1
netlist=$(readlink -m "$2")
stages=$(readlink -m "$3")
threads=${VERIFY_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
root=$(pwd)
rtl_list=${RTL_LIST:-rtl/files.f}
for input in "$netlist" "$stages" "$rtl_list" build/kit/kit.tcl; do
    if [ ! -e "$input" ]; then
        echo "equiv: missing $input"
        exit 1
    fi
done

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cd "$(cd "$run_dir" && pwd -P)"

# reference and netlist
libraries=()
liberty_list=""
for lib in $(sed -n 's/^set kit(lib,slow) {\(.*\)}/\1/p' "$root/build/kit/kit.tcl"); do
    lib=$(cd "$root" && readlink -f "$lib")
    libraries+=(--lib "$lib")
    liberty_list+="${liberty_list:+, }'$lib'"
done
sources=$(sed -e 's/[#].*//' -e '/^\s*$/d' -e "s#^#$root/#" "$root/$rtl_list")
reference_options=()
if [ "$scan" -eq 1 ]; then
    reference_options=(--remove-port scan_out)
    python3 "$root/scripts/drop_output.py" "$netlist" scan_out -o in/net.v
    # eqcheck pairs registers one to one, so spare flip-flops that only the scan path reads are taken out
    python3 "$root/scripts/drop_spare_registers.py" in/net.v -o in/net.v
else
    cp "$netlist" in/net.v
fi
# shellcheck disable=SC2086
if ! gatesyn ref --top lonato_rvr "${libraries[@]}" "${reference_options[@]}" --threads "$threads" \
        -o in/ref.v --findings in/ref.findings $sources > reference.log 2>&1; then
    tail -5 reference.log
    echo "equiv: no reference from the RTL"
    exit 1
fi
cp -r "$stages" in/stages

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'lonato_rvr'"
    echo "verilog_design2_top: 'lonato_rvr'"
    echo "liberty_files: [$liberty_list]"
    echo "registers: paired"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 's_axi_aclk']"
    echo "control_rule: off"
    if [ "$scan" -eq 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof. The timeout stops a run that overshoots its own budget.
start=$(date +%s)
status=0
timeout $((budget + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out
echo "equiv: $netlist, $(( $(date +%s) - start )) s, exit $status"
exit "$status"
