#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh  Four-state check of control outputs after reset
# =============================================================================

set -u

work=${CHECK_WORK:-build/checks/reset}
expected_cycles=700
expected_responses=6
expected_learns=2
expected_axi_responses=4

fail() {
  echo "FAIL reset_xcheck $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "no file list in design.json"
fi
for file in $RTL_FILES tests/reset_xcheck_tb.sv tests/ICGx1_ASAP7_75t_L.v \
            sim/fakeram_256x128.v sim/fakeregfile_128x64.v; do
  [ -f "$file" ] || fail "file $file not found"
done

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/reset.vvp" -s reset_xcheck_tb tests/reset_xcheck_tb.sv tests/ICGx1_ASAP7_75t_L.v \
  sim/fakeram_256x128.v sim/fakeregfile_128x64.v $RTL_FILES > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "error|sorry" "$work/compile.log" | grep -v "constant selects in always_" | head -20
  fail "Icarus did not compile the RTL (see $work/compile.log)"
fi

timeout 120 vvp -n "$work/reset.vvp" > "$work/simulation.log" 2>&1
[ $? -eq 124 ] && fail "simulation timed out after 120 s"
grep "^XCHECK unknown" "$work/simulation.log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

summary=$(grep "^XCHECK cycles" "$work/simulation.log") || fail "simulation did not finish (see $work/simulation.log)"
read -r tag word cycles word samples word unknowns word responses word learns word axi_responses <<< "$summary"
for value in "$cycles" "$samples" "$unknowns" "$responses" "$learns" "$axi_responses"; do
  [[ "$value" =~ ^[0-9]+$ ]] || fail "unparsed summary: $summary"
done

figure="$unknowns unknown of $samples samples over $cycles cycles"
traffic="$responses of $expected_responses responses, $learns of $expected_learns learn records,"
traffic+=" $axi_responses of $expected_axi_responses AXI responses"
if [ "$cycles" -ne $expected_cycles ] || [ "$responses" -ne $expected_responses ] \
   || [ "$learns" -ne $expected_learns ] || [ "$axi_responses" -ne $expected_axi_responses ]; then
  fail "$figure, traffic incomplete ($traffic)"
fi
if [ "$unknowns" -ne 0 ] || [ "$samples" -eq 0 ]; then
  fail "$figure"
fi
echo "PASS reset_xcheck $figure ($traffic)"
