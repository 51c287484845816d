#!/usr/bin/env bash
# Revision 3's routing stage: route the changed nets in a scratch session
# (flow/revision3_route.py), splice them into the patched database
# (flow/revision3_splice.py), and run the router's check on the spliced
# database (flow/revision3_check.tcl). A pass whose router left a marker is
# not spliced. For a marker of either kind on a changed net, a held net
# that it names is routed too in the next pass (its wire may move, on M2 to
# M4 only), and a marker against a supply, a clock tree net or another
# routed net becomes a keep-out. Once the router's check is clean, the
# kit's deck runs on the new wires' windows against revision 2
# (scripts/drc_windows.py), since the router does not know all of its
# rules; each new marker becomes a keep-out (flow/revision3_kit_keepouts.py)
# and the pass is routed again. Stops at the first pass that both checks
# pass; fails after ROUTE_PASSES passes (8) with markers left.
# Environment: BUILD_DIR, THREADS, ROUTE_LEFS, OPENROAD, DESIGN, KLAYOUT,
# STREAM_GDS (the cells' and the slice's GDS), BEFORE_GDS (revision 2's
# final GDS); ROUTE_PASSES.
set -euo pipefail

passes=${ROUTE_PASSES:-8}
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports
mkdir -p "$logs" "$reports"
export ROUTE_KEEPOUTS=$BUILD_DIR/route_keepouts.txt
: > "$ROUTE_KEEPOUTS"
export ROUTE_NETS=$BUILD_DIR/route_nets.txt
cp "$BUILD_DIR/changed_nets.txt" "$ROUTE_NETS"
rm -rf "$BUILD_DIR/kit_check"
rm -f "$reports"/revision3_kit_check.txt "$logs"/kit_*_pass*.log
rm -f "$reports"/revision3_check_pass*.txt "$reports"/revision3_route_drc_pass*.rpt "$logs"/route_pass*.log \
  "$logs"/splice_pass*.log "$logs"/check_pass*.log "$BUILD_DIR/eco.odb"

# The kit deck on the spliced database's new wires: 0 when no marker is
# new, 2 when the new markers became keep-outs, and the script stops on
# anything else
kit_check() {
  local pass=$1
  local out=$BUILD_DIR/kit_check/pass$pass
  mkdir -p "$out"
  $KLAYOUT -zz -rd top="$DESIGN" -rd def_file="$BUILD_DIR/eco.def" -rd lefs="$ROUTE_LEFS" -rd gds="$STREAM_GDS" \
    -rd empty="fakeram_.*" -rd out="$out/eco.gds" -r flow/stream.py > "$logs/kit_stream_pass$pass.log" 2>&1 \
    || { tail -20 "$logs/kit_stream_pass$pass.log"; exit 1; }
  local status=0
  $KLAYOUT -zz -r scripts/drc_windows.py -rd before="$BEFORE_GDS" -rd after="$out/eco.gds" \
    -rd windows="$reports/revision3_kit_windows.txt" -rd top="$DESIGN" -rd threads="$THREADS" -rd klayout="$KLAYOUT" \
    -rd out="$out" > "$logs/kit_check_pass$pass.log" 2>&1 || status=$?
  grep -E '^(windows|time|new |PASS|FAIL)' "$out/drc_windows.txt" | sed 's/^/revision3_route: kit deck: /' || true
  if [ "$status" = 0 ]; then
    grep -q '^PASS drc-windows:' "$out/drc_windows.txt" || { echo "revision3_route: the kit check passed without a verdict"; exit 1; }
    cp "$out/drc_windows.txt" "$reports/revision3_kit_check.txt"
    return 0
  fi
  python3 flow/revision3_kit_keepouts.py "$out/drc_windows.txt" "$BUILD_DIR/edit.def" >> "$ROUTE_KEEPOUTS" || exit 1
  return 2
}

for pass in $(seq 1 "$passes"); do
  echo "revision3_route: pass $pass"
  $OPENROAD -python -no_init -no_splash -exit flow/revision3_route.py > "$logs/route_pass$pass.log" 2>&1 \
    || { tail -20 "$logs/route_pass$pass.log"; exit 1; }
  grep -E '^revision3_route: |DRT-0199|GRT-0018' "$logs/route_pass$pass.log"
  markers=$(grep -c 'violation type' "$reports/revision3_route_drc.rpt" || true)
  if [ "$markers" != 0 ]; then
    echo "revision3_route: pass $pass: the router left $markers markers, see $reports/revision3_route_drc.rpt"
    cp "$reports/revision3_route_drc.rpt" "$reports/revision3_route_drc_pass$pass.rpt"
    python3 flow/revision3_keepouts.py "$reports/revision3_route_drc.rpt" "$ROUTE_NETS" "$BUILD_DIR/edit.def" \
      "$BUILD_DIR/route_freed.txt" >> "$ROUTE_KEEPOUTS" || exit 1
    cat "$BUILD_DIR/route_freed.txt" >> "$ROUTE_NETS"
    continue
  fi
  $OPENROAD -python -no_init -no_splash -exit flow/revision3_splice.py > "$logs/splice_pass$pass.log" 2>&1 \
    || { tail -20 "$logs/splice_pass$pass.log"; exit 1; }
  grep -E 'wires copied' "$logs/splice_pass$pass.log"
  status=0
  CHECK_REPORT=$reports/revision3_check_pass$pass.txt CHECK_KEEPOUTS=$ROUTE_KEEPOUTS \
    $OPENROAD -no_init -no_splash -exit -threads "$THREADS" flow/revision3_check.tcl > "$logs/check_pass$pass.log" 2>&1 \
    || status=$?
  grep -E '^revision3_check: ' "$logs/check_pass$pass.log" || true
  case $status in
    0) echo "revision3_route: pass $pass: the router's check is clean"
       cp "$reports/revision3_check_pass$pass.txt" "$reports/revision3_check.txt"
       kit=0
       kit_check "$pass" || kit=$?
       if [ "$kit" = 0 ]; then
         echo "revision3_route: pass $pass clean"
         exit 0
       fi
       echo "revision3_route: pass $pass: the kit deck found new markers, which are keep-outs in the next pass"
       rm -f "$BUILD_DIR/eco.odb" ;;
    2) rm -f "$BUILD_DIR/eco.odb" ;;
    *) tail -20 "$logs/check_pass$pass.log"; exit 1 ;;
  esac
done
echo "revision3_route: markers left after $passes passes, see $reports/revision3_check_pass$passes.txt"
exit 1
