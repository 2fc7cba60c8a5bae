#!/usr/bin/env bash
# scan shift simulation of one level: the chains are traced in the netlist, then shifted in Verilator
# usage: scan.sh vault|quadrant output_folder cell_models.v netlist.v ...
# GATESIM_EXPECT names a chain parameter file to check the shift against instead of the one traced here.
set -uo pipefail
level=$1
out_dir=$2
cell_models=$3
shift 3
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

case $level in
  vault) top=mvc_vault; chains=4; options=(); models=() ;;
  # the vault is verilated once for its eight instances, which halves the build
  quadrant) top=mvc_quadrant; chains=8; options=(-DGATESIM_QUADRANT --hierarchical scripts/gatesim/scan.vlt)
    models=(models/fakeregfile_32x46.sv models/fakeregfile_128x64.sv) ;;
  *) echo "scan.sh: unknown level $level"; exit 2 ;;
esac

mkdir -p "$out_dir"
rm -rf "$out_dir/obj" "$out_dir/traced_chains.svh" "$out_dir/scan_chains.svh" "$out_dir/scan.log"
start=$SECONDS

# trace
GATESIM_NETLISTS="$*" GATESIM_TOP=$top GATESIM_CHAINS=$chains GATESIM_CHAIN_PARAMETERS="$out_dir/traced_chains.svh" \
  openroad -exit -no_init scripts/gatesim/scan_chains.tcl > "$out_dir/trace.log" 2>&1
grep -E '^(chain|scan flops|SCAN TRACE)' "$out_dir/trace.log"
trace_passed=0
grep -q '^SCAN TRACE PASS' "$out_dir/trace.log" && trace_passed=1
echo "gatesim: trace $level took $((SECONDS - start)) s"

# shift
cp "${GATESIM_EXPECT:-$out_dir/traced_chains.svh}" "$out_dir/scan_chains.svh" || exit 1
verilator --binary --timing -j "${GATESIM_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_tb "${options[@]}" -I"$out_dir" --Mdir "$out_dir/obj" \
  scripts/gatesim/scan_tb.sv "${models[@]}" "$@" "$cell_models" > "$out_dir/verilator.log" 2>&1 \
  || { tail -n 20 "$out_dir/verilator.log"; exit 1; }
echo "gatesim: Verilator build of $level took $((SECONDS - start)) s in all"
"$out_dir/obj/Vscan_tb" > "$out_dir/scan.log" 2>&1
grep '^GATESIM' "$out_dir/scan.log"
echo "gatesim: scan $level took $((SECONDS - start)) s"

[ $trace_passed -eq 1 ] && grep -q '^GATESIM PASS scan' "$out_dir/scan.log"
