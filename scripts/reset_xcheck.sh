#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh  Four-state check of control outputs after reset
# =============================================================================

set -u

work=${CHECK_WORK:-build/checks/reset}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
netlist=${NETLIST:-}
expected_cycles=700
expected_responses=6
expected_learns=2
expected_axi_responses=4
failed=0

fail() {
  echo "FAIL reset_xcheck $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in iverilog vvp timeout python3 awk; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

if [ -n "$netlist" ]; then
  command -v yosys > /dev/null || fail "tool yosys not found"
  design_files=$netlist
  simulation_limit=600
else
  if [ -z "${RTL_FILES:-}" ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
      || fail "no file list in design.json"
  fi
  design_files=$RTL_FILES
  simulation_limit=120
fi
for file in $design_files tests/reset_xcheck_tb.sv tests/ICGx1_ASAP7_75t_L.v \
            sim/fakeram_256x128.v sim/fakeregfile_128x64.v; do
  [ -f "$file" ] || fail "file $file not found"
done

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Netlist and cell models
# -----------------------------------------------------------------------------

# The kit ships Verilog only for the R flavour, so every flavour is modelled
# from its Liberty functions, and the clock gate has its own model in tests.
# Tap and filler cells have no pins and no model, so the simulation copy
# drops every instance without connections.
if [ -n "$netlist" ]; then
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
  sed -E '/^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$netlist" > "$work/netlist.v"
  design_files="$work/cells.v $work/netlist.v"

  awk '$1 ~ /_ASAP7_75t_(L|R|SL)$/ && $3 ~ /^\(/ { print $2, $1 }' "$work/netlist.v" > "$work/instances.txt"
  awk '$1 == "module" { sub(/\(.*/, "", $2); cell = $2 }
       $1 == "reg" && $2 !~ /^_/ { sub(/;$/, "", $2); print cell, $2 }' "$work/cells.v" > "$work/cell_states.txt"
fi

# -----------------------------------------------------------------------------
# Held state of the directed case
# -----------------------------------------------------------------------------

# The valids, then every term of the two clk gate enables, each with its
# width and whether the held value is the inverse of its reset value. A
# netlist flop is written through its cell's state. The held value is the
# recorded reset value, inverted or not, so a flop that stores the inverse
# needs no special case.
# A design whose valids or enable terms sit in other registers names them
# in a file of the same columns (HELD_REGISTERS)
if [ -n "${HELD_REGISTERS:-}" ]; then
  [ -f "$HELD_REGISTERS" ] || fail "file $HELD_REGISTERS not found"
  held_registers=$(grep -v '^#' "$HELD_REGISTERS")
  [ -n "$held_registers" ] || fail "no register in $HELD_REGISTERS"
else
held_registers="
response.rsp_valid     1 1
learn.lrn_valid        1 1
reset_registered       1 1
arbiter.core_ready     1 1
request.req_ready      1 1
request.head_valid     1 0
scanner.aging_valid    1 0
access.indirect_valid  1 0
board.forwarding      16 0
board.pending         16 0
learn.outstanding      3 0
"
fi

state_paths=()
state_inverts=()
while read -r register width invert; do
  [ -z "$register" ] && continue
  for ((bit = 0; bit < width; bit++)); do
    if [ "$width" -gt 1 ]; then
      rtl_name="$register[$bit]"
    else
      rtl_name=$register
    fi
    if [ -n "$netlist" ]; then
      instance="${rtl_name}_reg"
      [[ "$instance" == *[.\[]* ]] && instance="\\$instance"
      cell=$(name=$instance awk '$1 == ENVIRON["name"] { print $2; exit }' "$work/instances.txt")
      [ -n "$cell" ] || fail "flop $instance not found in $netlist"
      state=$(awk -v cell="$cell" '$1 == cell { print $2; exit }' "$work/cell_states.txt")
      [ -n "$state" ] || fail "cell $cell of $instance has no state in its model"
      state_paths+=("dut.$instance .$state")
    else
      state_paths+=("dut.$rtl_name")
    fi
    state_inverts+=("$invert")
    [ "$register" = arbiter.core_ready ] && ready_index=$((${#state_paths[@]} - 1))
  done
done <<< "$held_registers"
[ -n "${ready_index:-}" ] || fail "no state path for arbiter.core_ready"

if [ -n "$netlist" ]; then
  mapfile -t gates < <(awk '$2 ~ /^ICG/ && $1 ~ /(pipeline|learn)_gate\./ { print $1 }' "$work/instances.txt")
  printf "%s\n" "${gates[@]}" | grep -q "pipeline_gate\." || fail "no pipeline_gate instance in $netlist"
  printf "%s\n" "${gates[@]}" | grep -q "learn_gate\." || fail "no learn_gate instance in $netlist"
  gate_pins=()
  for gate in "${gates[@]}"; do
    gate_pins+=("dut.$gate .ENA")
  done
else
  gate_pins=("dut.pipeline_gate.gate.ENA" "dut.learn_gate.gate.ENA")
fi

{
  count=${#state_paths[@]}
  echo "  logic reset_value [$count];"
  echo
  echo "  task automatic record_reset_values();"
  for ((index = 0; index < count; index++)); do
    echo "    reset_value[$index] = ${state_paths[$index]};"
  done
  echo "  endtask"
  echo
  echo "  function automatic int unknown_resets();"
  echo "    unknown_resets = 0;"
  for ((index = 0; index < count; index++)); do
    echo "    if (\$isunknown(reset_value[$index])) begin"
    echo "      \$display(\"XCHECK unknown reset value of ${state_paths[$index]//\\/\\\\}\");"
    echo "      unknown_resets++;"
    echo "    end"
  done
  echo "  endfunction"
  echo
  echo "  task automatic deposit_held_state();"
  for ((index = 0; index < count; index++)); do
    echo "    ${state_paths[$index]} = reset_value[$index] ^ 1'b${state_inverts[$index]};"
  done
  echo "  endtask"
  echo
  echo "  function automatic logic ready_cleared();"
  echo "    ready_cleared = ${state_paths[$ready_index]} === reset_value[$ready_index];"
  echo "  endfunction"
  echo
  echo "  function automatic int open_gates();"
  echo "    open_gates = 0;"
  for pin in "${gate_pins[@]}"; do
    echo "    if ($pin !== 1'b0) begin"
    echo "      \$display(\"XCHECK open gate ${pin//\\/\\\\}\");"
    echo "      open_gates++;"
    echo "    end"
  done
  echo "  endfunction"
} > "$work/held_state.svh"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/reset.vvp" -s reset_xcheck_tb -I "$work" tests/reset_xcheck_tb.sv \
  tests/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v $design_files > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "error|sorry" "$work/compile.log" | grep -v "constant selects in always_" | head -20
  fail "Icarus did not compile the design (see $work/compile.log)"
fi

timeout $simulation_limit vvp -n "$work/reset.vvp" > "$work/simulation.log" 2>&1
[ $? -eq 124 ] && fail "simulation timed out after $simulation_limit s"
grep -E "^XCHECK (unknown|open)" "$work/simulation.log"

# -----------------------------------------------------------------------------
# Traffic after minimum-length resets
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
  echo "FAIL reset_xcheck traffic $figure, traffic incomplete ($traffic)"
  failed=1
elif [ "$unknowns" -ne 0 ] || [ "$samples" -eq 0 ]; then
  echo "FAIL reset_xcheck traffic $figure"
  failed=1
else
  echo "PASS reset_xcheck traffic $figure ($traffic)"
fi

# -----------------------------------------------------------------------------
# Held valids at the first reset edge
# -----------------------------------------------------------------------------

# The valids must read 0 between the first and second edge at which rst_n is
# low, and the register behind STATUS.READY must hold its reset value. The case counts only when the deposit left both valids 1, every
# recorded value known and both gates closed just before that edge.
held=$(grep "^XCHECK held" "$work/simulation.log") || fail "held case did not run (see $work/simulation.log)"
read -r tag word word unknown_resets word open_gates word held_rsp word held_lrn <<< "$held"
first=$(grep "^XCHECK first_edge" "$work/simulation.log") || fail "held case did not finish (see $work/simulation.log)"
read -r tag word word first_rsp word first_lrn word first_ready <<< "$first"
[[ "$unknown_resets" =~ ^[0-9]+$ && "$open_gates" =~ ^[0-9]+$ ]] || fail "unparsed held line: $held"
[[ "$held_rsp$held_lrn$first_rsp$first_lrn$first_ready" =~ ^[01xz]{5}$ ]] || fail "unparsed held lines: $held, $first"

setup="held rsp_valid $held_rsp lrn_valid $held_lrn, $open_gates gates open, $unknown_resets reset values unknown"
result="rsp_valid $first_rsp lrn_valid $first_lrn after the first reset edge, READY register cleared $first_ready"
if [ "$held_rsp$held_lrn" != 11 ] || [ "$open_gates" -ne 0 ] || [ "$unknown_resets" -ne 0 ]; then
  echo "FAIL reset_xcheck held_valids not set up ($setup)"
  failed=1
elif [ "$first_rsp$first_lrn$first_ready" != 001 ]; then
  echo "FAIL reset_xcheck held_valids $result ($setup)"
  failed=1
else
  echo "PASS reset_xcheck held_valids $result ($setup)"
fi

exit $failed
