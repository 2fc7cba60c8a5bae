#!/usr/bin/env bash
# four-state reset simulation of one level in Icarus
# usage: reset.sh vault|quadrant output_folder cell_models.v netlist.v ...
set -euo pipefail
level=$1
out_dir=$2
shift 2

case $level in
  vault) models=() ;;
  quadrant) models=(models/fakeregfile_32x46.sv models/fakeregfile_128x64.sv) ;;
  *) echo "reset.sh: unknown level $level"; exit 2 ;;
esac

mkdir -p "$out_dir"
start=$SECONDS
iverilog -g2012 -o "$out_dir/reset.vvp" -s "reset_${level}_tb" \
  rtl/common/mvc_pkg.sv "scripts/gatesim/reset_${level}_tb.sv" "${models[@]}" "$@" \
  > "$out_dir/reset_compile.log" 2>&1 || { cat "$out_dir/reset_compile.log"; exit 1; }
vvp -n "$out_dir/reset.vvp" > "$out_dir/reset.log" 2>&1
grep '^GATESIM' "$out_dir/reset.log"
echo "gatesim: reset $level took $((SECONDS - start)) s"
grep -q '^GATESIM PASS reset' "$out_dir/reset.log"
