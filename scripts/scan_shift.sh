#!/usr/bin/env bash
# Scan shift simulation through every chain of a final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh lmu_slice|lmu_top [--netlist NETLIST.v] [--macro MACRO.v] [--out FOLDER]" >&2
  echo "                                [--broken] [--simulator verilator|icarus]" >&2
  echo "       scripts/scan_shift.sh NETLIST.v [--macro MACRO.v] [--broken] [--simulator verilator|icarus]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
level=$1
shift
broken=0
macro=
netlist=
out=
simulator=verilator
while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=1 ;;
    --macro) [ $# -ge 2 ] || usage; macro=$2; shift ;;
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    --simulator) [ $# -ge 2 ] || usage; simulator=$2; shift ;;
    *) usage ;;
  esac
  shift
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram_256x64.sv

# Inputs by level, a test netlist's chain list beside it
folder=
case $level in
  lmu_slice)
    [ -z "$macro" ] || usage
    netlists=(${netlist:-build/lmu_slice/final.v})
    chains=build/lmu_slice/reports/scan_chains.txt
    report=build/lmu_slice/reports/scan_shift.txt
    ;;
  lmu_top)
    netlists=(${netlist:-build/lmu_top/final.v})
    chains=build/lmu_top/reports/scan_chains.txt
    macro=${macro:-build/lmu_slice/final.v}
    macro_name=lmu_slice
    macro_chains=build/lmu_slice/reports/scan_chains.txt
    report=build/lmu_top/reports/scan_shift.txt
    ;;
  *.v)
    [ -z "$netlist" ] || usage
    netlists=("$level")
    chains=${level%.v}_chains.txt
    if [ -n "$macro" ]; then
      macro_name=$(basename "${macro%.v}")
      macro_chains=${macro%.v}_chains.txt
    fi
    level=$(basename "${level%.v}")
    report=build/scan_shift/cases/$level/scan_shift.txt
    folder=cases/
    ;;
  *) usage ;;
esac

# A hard macro is simulated from its own netlist, and its chains are counted
# from its own chain list
sub_chains=()
if [ -n "$macro" ]; then
  netlists+=("$macro")
  sub_chains=(--sub-chains "$macro_name=$macro_chains")
fi

# A later revision's netlists keep the first revision's chain lists, and
# its work and report go to a folder of its own
root=build/scan_shift
if [ -n "$out" ]; then
  [ -z "$folder" ] || usage
  root=$out
  report=$out/$level.txt
fi

name=$level
work=$root/$folder$name
if ((broken)); then
  name=${level}_broken
  work=$root/$folder$name
  report=$work/scan_shift.txt
fi
rm -rf "$work"
rm -f "$report"
mkdir -p "$work" "$(dirname "$report")"

# A check that cannot run fails
cannot_run() {
  echo "FAIL scan_shift $name: $1" | tee "$report"
  exit 1
}

for file in "${netlists[@]}" "$chains" ${macro:+"$macro_chains"} "$sram_model"; do
  [ -f "$file" ] || cannot_run "$file not found"
done
[ -d "$kit_models" ] || cannot_run "no kit models in $kit_models"

prepare_options=()
((broken)) && prepare_options+=(--broken)
case $simulator in
  icarus)
    command -v iverilog >/dev/null || cannot_run "iverilog not found"
    ;;
  verilator)
    command -v verilator >/dev/null || cannot_run "verilator not found"
    prepare_options+=(--own-models tb/models/asap7_sequential.sv)
    ;;
  *) usage ;;
esac
python3 scripts/scan_shift.py prepare --work "$work" --top "$level" --kit "$kit_models" \
    --chains "$chains" "${sub_chains[@]}" "${prepare_options[@]}" \
    $(printf -- '--netlist %s ' "${netlists[@]}") \
  || cannot_run "the chain list or netlist could not be read"
source "$work/settings.sh"

# The broken copy stands in for the level's own netlist
simulated=("${netlists[@]}")
((broken)) && simulated[0]=$work/broken.v

# Compile and shift
started=$SECONDS
sources=(tb/scan_shift_tb.sv "$work/cells.v" "$sram_model" "${simulated[@]}")
defines=(-DSCAN_CHAINS="$chain_count" -DSCAN_CYCLES="$cycles")
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" "${defines[@]}" -s scan_shift_tb "${sources[@]}" \
      > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; cannot_run "compilation failed, see $work/compile.log"; }
  run=(vvp -n scan_shift.vvp)
  simulator_name="Icarus Verilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}')"
else
  verilator --binary --timing --hierarchical -j 4 --top-module scan_shift_tb --Mdir "$work/verilator" -o scan_shift \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
      -I"$work" "${defines[@]}" "$work/macros.vlt" "${sources[@]}" \
      > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; cannot_run "compilation failed, see $work/compile.log"; }
  run=(verilator/scan_shift)
  simulator_name="Verilator $(verilator --version | awk '{print $2}')"
fi
compiled=$SECONDS
(cd "$work" && "${run[@]}" > simulation.log 2>&1) \
  || { tail -20 "$work/simulation.log"; cannot_run "simulation failed, see $work/simulation.log"; }
echo "scan_shift: $simulator_name, compiled in $((compiled - started)) s, shifted $cycles cycles in $((SECONDS - compiled)) s"

python3 scripts/scan_shift.py check --work "$work" --name "$name" --report "$report" \
    --chains "$chains" --netlist "${simulated[*]}" --seconds $((SECONDS - started)) --simulator "$simulator_name"
status=$?
[ $status -le 1 ] || cannot_run "the response could not be judged"

# The broken copy must fail on its broken chain alone
if ((broken)); then
  if [ $status -eq 1 ] && grep -q "^FAIL chain $broken_chain " "$report" \
      && ! grep -v "^FAIL chain $broken_chain " "$report" | grep -q '^FAIL chain'; then
    echo "scan_shift: the broken copy fails on chain $broken_chain alone, as it must" | tee -a "$report"
    exit 0
  fi
  echo "scan_shift: the broken copy was not caught as it must be (exit $status)" | tee -a "$report"
  exit 1
fi
exit $status
