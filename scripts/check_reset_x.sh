#!/usr/bin/env bash
# Four-state reset check of koel_dbf in Icarus, on the RTL or on a netlist.
#
#   scripts/check_reset_x.sh                              RTL of design.json, default N_ENGINES
#   scripts/check_reset_x.sh --engines 2                  RTL with two engines
#   scripts/check_reset_x.sh --netlist build/flow/base/synth.v
#   scripts/check_reset_x.sh --short ...                  six register accesses instead of the whole map
#
# It must fail on a beam_out whose bm_index has no reset:
#   scripts/check_reset_x.sh --swap rtl/beam_out.sv tests/cases/bad_reset_x.v
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

netlist=""
engines=""
swap_from=""
swap_to=""
short=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="${2:?--netlist needs a file}"; shift 2 ;;
    --engines) engines="${2:?--engines needs a count}"; shift 2 ;;
    --swap) swap_from="${2:?--swap needs two files}"; swap_to="${3:?--swap needs two files}"; shift 3 ;;
    --short) short="+short"; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# file sets
# The RTL takes this check's own clock gate model from the testbench. The netlist takes the kit's
# models, which ship only in RVT, so the LVT and SLVT names are made from them by renaming. The
# kit's empty modules stand for the taps, fill and decap of a netlist written after placement.
defines=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -z "$swap_from$engines" ] || fail "--swap and --engines apply to the RTL only"
  # the folder of the netlist is in the tag, so that two variants' runs never share a work folder
  tag="netlist_$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)"
  work="build/checks/reset_x/$tag"
  mkdir -p "$work"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
  models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
  : > "$work/cells.v"
  for vt in R L SL; do
    for model in "${models[@]}"; do
      [ -f "$model" ] || fail "missing kit model $model"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" >> "$work/cells.v"
    done
  done
  sources=("$netlist" views/sram_1w1r_64x64.v "$work/cells.v" tb/reset_x_tb.v)
  defines+=(-DGATE_LEVEL)
else
  [ -f design.json ] || fail "missing design.json"
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no files"
  tag="rtl${engines:+_n$engines}"
  if [ -n "$swap_from" ]; then
    [ -f "$swap_to" ] || fail "missing replacement $swap_to"
    found=0
    for index in "${!rtl[@]}"; do
      if [ "${rtl[$index]}" = "$swap_from" ]; then
        rtl[$index]="$swap_to"
        found=1
      fi
    done
    [ "$found" = 1 ] || fail "$swap_from is not in design.json"
    tag="${tag}_$(basename "$swap_to" .v)"
  fi
  work="build/checks/reset_x/$tag"
  mkdir -p "$work"
  sources=("${rtl[@]}" views/sram_1w1r_64x64.v tb/reset_x_tb.v)
  [ -z "$engines" ] || defines+=(-DENGINES="$engines")
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing source $source"
done

# compile and run
# Icarus cannot time the kit's ifnone edge paths and says so once a cell; the paths carry no delay.
if ! iverilog -g2012 "${defines[@]}" -s reset_x_tb -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -20
  fail "compile errors, see $work/compile.log"
fi
if ! timeout 1800 vvp -n "$work/sim.vvp" $short > "$work/sim.log" 2>&1; then
  tail -20 "$work/sim.log"
  fail "simulation did not finish, see $work/sim.log"
fi

# verdict
grep '^X at' "$work/sim.log" || true
grep '^no acknowledge' "$work/sim.log" || true
result=$(grep '^RESULT ' "$work/sim.log" || true)
pattern='^RESULT checked=([0-9]+) bad=([0-9]+) beats=([0-9]+) acks=([0-9]+) timeouts=([0-9]+) end_ns=([0-9.]+)$'
[[ "$result" =~ $pattern ]] || fail "no result line in $work/sim.log"
checked=${BASH_REMATCH[1]}
bad=${BASH_REMATCH[2]}
beats=${BASH_REMATCH[3]}
acks=${BASH_REMATCH[4]}
timeouts=${BASH_REMATCH[5]}
end_ns=${BASH_REMATCH[6]}
summary="$tag: $bad X or Z samples of $checked, $beats beats, $acks acknowledges, $timeouts time-outs, ${end_ns} ns"

# A run that saw no beat or no acknowledge has not exercised the outputs.
if [ "$bad" -ne 0 ] || [ "$timeouts" -ne 0 ] || [ "$beats" -eq 0 ] || [ "$acks" -eq 0 ] || [ "$checked" -eq 0 ]; then
  fail "$summary"
fi
echo "reset_x: PASS $summary"
