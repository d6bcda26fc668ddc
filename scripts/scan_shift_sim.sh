#!/usr/bin/env bash
# Scan shift simulation of the stitched layout netlist, one PASS or FAIL a chain
#
#   ODB=build/flow/base/6_final.odb CHAINS=build/flow/base/reports/scan_chains.rpt scripts/scan_shift_sim.sh
#   BREAK_CHAIN=5 ODB=... CHAINS=... scripts/scan_shift_sim.sh    # must fail on chain 5
set -euo pipefail

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

project_dir=$(cd "$(dirname "$0")/.." && pwd)
: "${ODB:?set ODB to the stitched database}"
: "${CHAINS:?set CHAINS to the chain report of scan_stitch.tcl}"
work=${WORK:-$(dirname "$ODB")/scan_sim${BREAK_CHAIN:+_break$BREAK_CHAIN}}
threads=${THREADS:-6}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$ODB" "$CHAINS" "$project_dir/tb/scan_shift_tb.v" "$project_dir/views/sram_1w1r_64x64.v"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# chain lengths
mapfile -t lengths < <(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {print $1, $3}' "$CHAINS")
[ ${#lengths[@]} -gt 0 ] || fail "no chains in $CHAINS"
plusargs=(+chains=${#lengths[@]})
for entry in "${lengths[@]}"; do
  read -r chain length <<< "$entry"
  [ "$chain" -eq $(( ${#plusargs[@]} - 1 )) ] || fail "chains in $CHAINS are not numbered from 0 in order"
  plusargs+=(+length$chain=$length)
done

# netlist
# With BREAK_CHAIN, the chain's last register takes its scan input from the chain's first scan input,
# so the chain is one stage long in the copy.
# Register names keep their backslashes, so they go into the script braced, one to a line.
first=$(awk -v chain="${BREAK_CHAIN:-none}" '$1 == chain {print $4}' "$CHAINS")
last=$(awk -v chain="${BREAK_CHAIN:-none}" '$1 == chain {print $6}' "$CHAINS")
cat > "$work/netlist.tcl" << EOF
read_db {$ODB}
set block [ord::get_db_block]
if {{${BREAK_CHAIN:-}} ne {}} {
  set first {$first}
  set last {$last}
  set first_inst [\$block findInst \$first]
  set last_inst [\$block findInst \$last]
  if {\$first_inst eq "NULL" || \$last_inst eq "NULL"} {
    error "chain ${BREAK_CHAIN:-} not found in the database"
  }
  set scan_input [[\$first_inst findITerm SI] getNet]
  [\$last_inst findITerm SI] disconnect
  [\$last_inst findITerm SI] connect \$scan_input
  puts "scan_shift_sim: chain ${BREAK_CHAIN:-} broken at [\$last_inst getName]"
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$work/netlist.v}
EOF
openroad -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "write_verilog failed, see $work/netlist.log"
grep "scan_shift_sim:" "$work/netlist.log" || true

# cell models
# Yosys builds the cells from their Liberty functions. It leaves out the clock gate, whose model is
# written here: a latch open while CLK is low, and GCLK as CLK and the latched enable.
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$libraries/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
            "$libraries/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
yosys_script=""
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  yosys_script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${yosys_script}write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not build the cell models, see $work/cells.log"
for gate in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$work/netlist.v" | sort -u); do
  cat >> "$work/cells.v" << EOF

module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
missing=$(grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\b' "$work/netlist.v" | sort -u | tr -d ' ' \
  | while read -r cell; do grep -q "^module $cell\b" "$work/cells.v" || echo "$cell"; done)
[ -z "$missing" ] || fail "no model for: $missing"

# build and run
start=$(date +%s)
# Verilator's own build takes the thread count, not the job slots of a make that runs this script.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$work/obj" \
  "$project_dir/tb/scan_shift_tb.v" "$work/netlist.v" "$work/cells.v" "$project_dir/views/sram_1w1r_64x64.v" \
  > "$work/verilator.log" 2>&1 || fail "verilator failed, see $work/verilator.log"
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || fail "simulation failed, see $work/sim.log"
echo "scan_shift_sim: built and ran in $(( $(date +%s) - start )) s"

grep "scan_shift_tb:" "$work/sim.log"
results=$(grep -c "scan_shift_tb: chain .*: \(PASS\|FAIL\)$" "$work/sim.log" || true)
[ "$results" -eq ${#lengths[@]} ] || fail "$results results for ${#lengths[@]} chains"
if grep -q "scan_shift_tb: chain .*: FAIL$" "$work/sim.log"; then
  fail "$(grep -c ': FAIL$' "$work/sim.log") of ${#lengths[@]} chains"
fi
echo "scan_shift_sim: PASS all ${#lengths[@]} chains"
