#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh  Scan chain trace and shift simulation
# =============================================================================

set -u

database=${1:-build/place/sooke_ft.odb}
chain_list=${2:-build/global/scan_chains.txt}
work=${CHECK_WORK:-build/checks/scan}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
chain_count=16
chain_limit=1000
faults=0

fail() {
  echo "FAIL scan_shift $*"
  exit 1
}

fault() {
  echo "fault $*"
  faults=$((faults + 1))
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
for file in "$database" "$chain_list" tests/scan_shift_tb.sv tests/ICGx1_ASAP7_75t_L.v \
            sim/fakeram_256x128.v sim/fakeregfile_128x64.v; do
  [ -f "$file" ] || fail "file $file not found"
done

rm -rf "$work"
mkdir -p "$work"
cp "$database" "$work/design.odb"

# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

CHECK_DB=$work/design.odb CHECK_WORK=$work CHAIN_LIMIT=$chain_limit CHAIN_COUNT=$chain_count \
  timeout 300 openroad -no_init -no_splash -exit -threads 4 scripts/scan_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep -E "^(FAIL|trace)" "$work/trace.log"
grep -q "^trace " "$work/trace.log" || fail "chain trace did not finish (see $work/trace.log)"
[ $trace_status -eq 0 ] || fault "chain trace"

# -----------------------------------------------------------------------------
# Chain list against the trace
# -----------------------------------------------------------------------------

# Lengths come from the flow's list, so the simulation also proves the list
: > "$work/lengths.hex"
listed=0
while read -r chain clock flops rest; do
  [ "$chain" = chain ] && continue
  [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ ]] || fail "unparsed chain list line: $chain $clock $flops $rest"
  [ "$chain" -eq "$listed" ] || fail "chain list out of order at chain $chain"
  printf "%x\n" "$flops" >> "$work/lengths.hex"
  traced=$(awk -v chain="$chain" '$1 == chain { print $2, $3 }' "$work/chains.txt")
  [ "$traced" = "$clock $flops" ] || fault "chain $chain listed as $clock $flops, traced as ${traced:-missing}"
  listed=$((listed + 1))
done < "$chain_list"
[ $listed -eq $chain_count ] || fault "chain list has $listed chains, expected $chain_count"

# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------

# The kit ships Verilog only for the R flavour, so every flavour is modelled
# from its Liberty functions, and the clock gate has its own model in tests
read_libraries=""
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
               OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
               SEQ_${flavour}_TT_nldm_220123.lib; do
    library=$platform/lib/NLDM/asap7sc7p5t_$group
    [ -f "$library" ] || fail "file $library not found"
    read_libraries+="read_liberty -ignore_miss_func $library; "
  done
done
yosys -q -l "$work/cells.log" -p "$read_libraries write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "cell models not written (see $work/cells.log)"

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb tests/scan_shift_tb.sv tests/ICGx1_ASAP7_75t_L.v \
  "$work/cells.v" sim/fakeram_256x128.v sim/fakeregfile_128x64.v "$work/netlist.v" > "$work/compile.log" 2>&1 \
  || fail "compile (see $work/compile.log)"

timeout 300 vvp -n "$work/scan.vvp" +lengths="$work/lengths.hex" > "$work/simulation.log" 2>&1
simulation_status=$?
[ $simulation_status -eq 124 ] && fail "simulation timed out after 300 s"
grep -q "^SCAN DONE" "$work/simulation.log" || fail "simulation did not finish (see $work/simulation.log)"
grep "^SCAN FAIL" "$work/simulation.log" && fail "simulation stopped"

shifted=0
checked_bits=0
while read -r tag word chain word_length length word_checked checked word_errors errors word_first first; do
  [[ "$checked" =~ ^[0-9]+$ && "$errors" =~ ^[0-9]+$ ]] || fail "unparsed simulation line for chain $chain"
  checked_bits=$((checked_bits + checked))
  if [ "$errors" -eq 0 ] && [ "$checked" -gt 0 ]; then
    shifted=$((shifted + 1))
  else
    fault "chain $chain shift: $errors of $checked bits wrong, first at cycle $first"
  fi
done < <(grep "^SCAN chain" "$work/simulation.log")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

longest=$(awk 'NR > 1 && $3 > longest { longest = $3 } END { print longest + 0 }' "$work/chains.txt")
figure="$shifted of $chain_count chains shift, longest $longest flops, $checked_bits bits checked"
if [ $faults -eq 0 ] && [ $shifted -eq $chain_count ]; then
  echo "PASS scan_shift $figure"
else
  echo "FAIL scan_shift $figure, $faults faults"
  exit 1
fi
