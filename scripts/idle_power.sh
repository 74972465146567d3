#!/usr/bin/env bash
# =============================================================================
# idle_power.sh  Standard-cell power when idle against full load
# =============================================================================

set -u

netlist=${1:-build/finish/sooke_ft.v}
spef=${2:-build/finish/sooke_ft.spef}
sdc=${3:-constraints/func.sdc}
work=${CHECK_WORK:-build/checks/power}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
ratio_limit=0.15
coverage_limit=0.95

fail() {
  echo "FAIL idle_power $*"
  kill $(jobs -p) 2> /dev/null
  exit 1
}

step_start=$SECONDS
step() {
  echo "step $* $((SECONDS - step_start)) s"
  step_start=$SECONDS
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in yosys verilator make sta timeout awk sed; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
# A revision may run its own copy of the bench (BENCH_DIR) at its own period
bench_dir=${BENCH_DIR:-tb}
period_args=${PERIOD_NS:+"+period_ns=$PERIOD_NS"}
bench_sources="model/sooke_ft_model.sv $bench_dir/sooke_ft_tb.sv"
for file in "$netlist" "$spef" "$sdc" $bench_sources $bench_dir/sooke_ft_sequences.svh tests/power_window.sv \
            tests/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v scripts/idle_power.tcl \
            $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib; do
  [ -f "$file" ] || fail "file $file not found"
done

rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp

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
step cell models

# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------

# Tap and filler cells have no pins and no model, so the simulation copy
# drops every instance without connections
sed -E '/^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$netlist" > "$work/netlist.v"

# Without --trace-underscore the SAIF leaves out every _NNN_ instance. The
# C++ is built without optimization, which saves minutes of build and still
# runs the workload in seconds.
timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --trace-underscore --cc --main --exe --build -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" --prefix Vbench \
  --top-module sooke_ft_tb -o bench -I$bench_dir \
  "$work/cells.v" tests/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
  "$work/netlist.v" $bench_sources tests/power_window.sv > "$work/build.log" 2>&1 \
  || fail "bench build (see $work/build.log)"
[ -x "$work/obj/bench" ] || fail "bench build left no executable (see $work/build.log)"
step bench build

# -----------------------------------------------------------------------------
# Workload run
# -----------------------------------------------------------------------------

timeout 1200 "$work/obj/bench" +verilator+seed+1 +test=workload $period_args > "$work/workload.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "workload run timed out after 1200 s"
grep "BENCH FAIL" "$work/workload.log" | head -5
grep -q "BENCH FAIL" "$work/workload.log" && fail "workload run reports a failure"
grep -q "^BENCH PASS" "$work/workload.log" || fail "workload run did not pass (see $work/workload.log)"
[ $status -eq 0 ] || fail "workload run exited with $status"

declare -A figures
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  value=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "figure $name missing or unparsed: '$value'"
  figures[$name]=$value
done
period=$(awk '$1 == "DUMP" && $2 == "period" { print $3 }' "$work/workload.log")
[[ "$period" =~ ^[0-9]+\.[0-9]+$ ]] || fail "period missing or unparsed in the workload run: '$period'"
if [ -n "${PERIOD_NS:-}" ]; then
  awk -v run="$period" -v set="$PERIOD_NS" 'BEGIN { exit !(run == set) }' \
    || fail "workload ran at $period ns, not at PERIOD_NS $PERIOD_NS"
fi
echo "window full ${figures[load_start_ns]} to ${figures[load_end_ns]} ns, idle ${figures[idle_start_ns]} to ${figures[idle_end_ns]} ns, period $period ns"
step workload run

# -----------------------------------------------------------------------------
# Window activity
# -----------------------------------------------------------------------------

# Each dump runs from time zero, so the window is the end dump less the start
# dump, net by net. Both come from one build and seed and must match line for
# line. Only the scope of the design is kept, with the header's duration set
# to the window.
saif_window() {
  awk -v start_dump="$1" -v scope=sooke_ft_tb/dut '
    function fail(message) {
      print "SAIF FAIL " message " at line " NR
      failed = 1
      exit 1
    }
    function inside(path) {
      return path == scope || index(path, scope "/") == 1
    }
    {
      if ((getline before < start_dump) <= 0)
        fail("start dump ends early")
      split(before, earlier, /[ ()]+/)
      split($0, later, /[ ()]+/)
      if ($0 !~ /^\(DURATION |\(T0 / && $0 != before)
        fail("dumps differ")
    }
    /^\/\// {
      next
    }
    /^\(SAIFILE$/ {
      depth = 0
      shown[0] = 1
      print
      next
    }
    /^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE) / {
      print
      next
    }
    /^\(DURATION [0-9]+\)$/ {
      duration = later[3] - earlier[3]
      if (duration <= 0)
        fail("window of " duration)
      print "(DURATION " duration ")"
      next
    }
    /^ *\(INSTANCE [^ ]+$/ {
      path = depth ? paths[depth] "/" $2 : $2
      depth++
      paths[depth] = path
      shown[depth] = inside(path) || index(scope, path "/") == 1
      if (shown[depth])
        printf "%*s(INSTANCE %s\n", depth, "", $2
      next
    }
    /^ *\(NET$/ {
      depth++
      paths[depth] = paths[depth - 1]
      shown[depth] = inside(paths[depth])
      if (shown[depth])
        printf "%*s(NET\n", depth, ""
      next
    }
    /^ *\)$/ {
      if (shown[depth])
        printf "%*s)\n", depth, ""
      depth--
      next
    }
    /^ *\([^ ]+ \(T0 [0-9]+\) \(T1 [0-9]+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC [0-9]+\)\)$/ {
      if (!shown[depth])
        next
      high = later[6] - earlier[6]
      toggles = later[14] - earlier[14]
      if (high < 0 || high > duration || toggles < 0)
        fail("net " later[2] " outside the window")
      printf "%*s(%s (T0 %d) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC %d))\n", depth + 1, "", later[2], duration - high, high, toggles
      next
    }
    {
      fail("unparsed line " $0)
    }
    END {
      if (failed)
        exit 1
      if ((getline before < start_dump) > 0)
        fail("end dump ends early")
      if (depth != -1 || duration <= 0)
        fail("dump not closed")
    }
  ' "$2"
}

# The four dumps are independent single-thread runs. Each must repeat the
# workload run up to its edge, so it takes the same period, or its window
# holds other cycles than the figures name.
declare -A dump_jobs
for edge in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  timeout 1200 "$work/obj/bench" +verilator+seed+1 +test=workload $period_args +dump_end_ns=${figures[$edge]} \
    +dump_file="$work/$edge.saif" > "$work/$edge.log" 2>&1 &
  dump_jobs[$edge]=$!
done
for edge in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  wait ${dump_jobs[$edge]}
  status=$?
  [ $status -eq 124 ] && fail "dump to $edge timed out after 1200 s"
  [ $status -eq 0 ] || fail "dump to $edge exited with $status (see $work/$edge.log)"
  grep -q "BENCH FAIL" "$work/$edge.log" && fail "dump to $edge reports a failure (see $work/$edge.log)"
  grep -q "^DUMP end" "$work/$edge.log" || fail "dump to $edge did not reach its end (see $work/$edge.log)"
  dump_period=$(awk '$1 == "DUMP" && $2 == "period" { print $3 }' "$work/$edge.log")
  [ "$dump_period" = "$period" ] || fail "dump to $edge ran at a period of '$dump_period' ns, the workload at $period ns"
  [ -s "$work/$edge.saif" ] || fail "dump to $edge wrote no activity"
done
step activity dumps

saif_window "$work/load_start_ns.saif" "$work/load_end_ns.saif" > "$work/full.saif" \
  || fail "full window activity: $(tail -1 "$work/full.saif")"
saif_window "$work/idle_start_ns.saif" "$work/idle_end_ns.saif" > "$work/idle.saif" \
  || fail "idle window activity: $(tail -1 "$work/idle.saif")"
step window activity

# -----------------------------------------------------------------------------
# Power by window
# -----------------------------------------------------------------------------

declare -A cell_power
for window in full idle; do
  POWER_WINDOW=$window POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SDC=$sdc \
    POWER_ACTIVITY=$work/$window.saif POWER_SCOPE=sooke_ft_tb/dut \
    timeout 1200 sta -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl > "$work/$window.power.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$window power timed out after 1200 s"
  [ $status -eq 0 ] || fail "$window power analysis failed (see $work/$window.power.log)"
  grep -E "^(activity|power) " "$work/$window.power.log"

  read -r annotated pins < <(awk -v window=$window '$1 == "activity" && $2 == window { print $3, $5 }' \
    "$work/$window.power.log")
  [[ "${annotated:-}" =~ ^[0-9]+$ && "${pins:-}" =~ ^[0-9]+$ && $pins -gt 0 ]] \
    || fail "$window activity line missing or unparsed"
  awk -v annotated=$annotated -v pins=$pins -v limit=$coverage_limit 'BEGIN { exit !(annotated >= limit * pins) }' \
    || fail "$window activity covers $annotated of $pins pins, below $coverage_limit"

  cells=$(awk -v window=$window '$1 == "power" && $2 == window && $9 == "mW" { print $8 }' "$work/$window.power.log")
  [[ "$cells" =~ ^[0-9.]+$ ]] || fail "$window power line missing or unparsed"
  cell_power[$window]=$cells
  step $window power
done

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

full_cells=${cell_power[full]}
idle_cells=${cell_power[idle]}
awk -v full="$full_cells" 'BEGIN { exit !(full > 0) }' || fail "full-load cell power is $full_cells mW"
ratio=$(awk -v idle="$idle_cells" -v full="$full_cells" 'BEGIN { printf "%.4f", idle / full }')
figure="cells idle $idle_cells mW, full load $full_cells mW, ratio $ratio, limit $ratio_limit"
if awk -v ratio="$ratio" -v limit=$ratio_limit 'BEGIN { exit !(ratio <= limit) }'; then
  echo "PASS idle_power $figure"
else
  echo "FAIL idle_power $figure"
  exit 1
fi
