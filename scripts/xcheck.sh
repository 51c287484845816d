#!/usr/bin/env bash
# Four-state check of lmu_top in Icarus Verilog: scripts/xcheck.sh [--broken] [--revision3]
set -uo pipefail
cd "$(dirname "$0")/.."

mode=check
sources_root=.
design=design.json
out=build/xcheck
for option in "$@"; do
  case $option in
    --broken) mode=broken ;;
    --revision3)
      sources_root=build/revision3
      design=eco/revision3/design.json
      out=build/xcheck/revision3
      ;;
    *) echo "usage: scripts/xcheck.sh [--broken] [--revision3]"; exit 2 ;;
  esac
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$sources_root/rtl

verdict() {
  echo "$1"
  [[ $1 == PASS* ]]
  exit $?
}

# Revision 3's copies are laid out and patched by make revision3-sources
if [[ $sources_root != . && ! -f $sources_root/patched ]]; then
  verdict "FAIL xcheck: $sources_root holds no patched sources (make revision3-sources)"
fi

# The broken copy loses the reset of the result FIFO's read pointer, so the
# FIFO's empty flag and res_valid are unknown once the reset ends
if [[ $mode == broken ]]; then
  out=$out/broken
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "$rtl"/*.sv "$out/rtl"/
  rtl=$out/rtl
  sed -i "/^ *read_pointer <= '0;/d" "$rtl/lmu_result_fifo.sv"
  if cmp -s "$sources_root/rtl/lmu_result_fifo.sv" "$rtl/lmu_result_fifo.sv"; then
    verdict "FAIL xcheck --broken: the sed found no read pointer reset to remove"
  fi
fi
mkdir -p "$out"

[[ -f $cell_models ]] || verdict "FAIL xcheck: no kit cell models at $cell_models"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || verdict "FAIL xcheck: $design could not be read"
sources=()
for file in $files; do
  sources+=("$rtl/${file##*/}")
done

# Icarus notes the always_comb blocks that it makes sensitive to a whole
# vector, and the cell timing paths that it skips. Neither changes a value.
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/models/fakeram_256x64.sv "$cell_models" \
     "${sources[@]}" "$sources_root/tb/xcheck_tb.sv" > "$out/build.log" 2>&1; then
  verdict "FAIL xcheck: iverilog could not build the bench, see $out/build.log"
fi
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
line=$(grep -E '^(PASS|FAIL) xcheck' "$out/run.log" | tail -n 1)
[[ -n $line ]] || verdict "FAIL xcheck: the simulation gave no verdict, see $out/run.log"

if [[ $mode == check ]]; then
  verdict "$line"
fi

# Self-test: the broken copy must fail on res_valid
echo "broken copy: $line"
if [[ $line == FAIL*res_valid* ]]; then
  verdict "PASS xcheck --broken: the copy without the read pointer reset failed on res_valid, as it must"
fi
verdict "FAIL xcheck --broken: the copy without the read pointer reset was not caught"
