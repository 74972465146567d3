# Sooke-FT

Sooke-FT is the flow-state exact-match table of one switch pipe. It holds
1,024 flows in four hashed ways of 256 entries, counts packets and bytes for
every flow that a request finds, learns flows that a LEARN request does not
find, and ages flows that stop. Requests arrive on a 152-bit valid/ready link
at up to one per cycle of the 940 MHz core clock, responses leave on a 64-bit
link six cycles later, and learn records go to the control plane on a 144-bit
stream. Software reads statistics and reads or writes single entries over
AXI4-Lite at 470 MHz. The block is one flat level in ASAP7 with 12 SRAM macros
(four `fakeram_256x128` key banks and eight `fakeregfile_128x64` counter
banks).

![Routed layout, run r06](runs/r06_signoff/layout.png)

The design is **not signed off**. It is routed to GDS at 940 MHz and the
full sign-off run (r06, commit 62be0a3) passes every check but two, which
stand in `signoff/pending`: setup misses by 1.7 ps at SS on five endpoints,
and 18 data pins exceed the 120 ps transition limit. The ECO revision for
the next stepping has not been started.

## Targets and results

The figures come from the sign-off run r06 (RTL of commit 403716f, flow of
commit 62be0a3) unless another run is named. Each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup WNS -1.7 ps at SS (5 endpoints, TNS -4.0 ps), +129.2 ps at TT, +188.6 ps at FF | r06 |
| Hold | 5 ps uncertainty, SS and FF | +15.6 ps at SS, +4.6 ps at FF | r06 |
| Scan shift mode | 200 MHz | setup +2,374.5 ps at SS, hold as in the functional mode | r06 |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000) | r06, bench `test=workload` |
| Latency | at most 8 cycles | 6 cycles | r06, bench `test=workload` |
| Placed instances | about 50,000 | 50,905 standard cells without taps and fill | r06 |
| Outline | 54% utilization, 1.5:1 | die 210.60 x 140.40 um, core 206.28 x 136.08 um, 54.9% | r06 |
| Cell area | | 7,409 um2 of standard cells, 7,865 um2 of macros | r06 |
| Global-route overflow | none | total 0, maximum 0 | r06 |
| DRC | no marker | 0 router markers, 0 deck violations outside the stock rules | r06 |
| Maximum transition | 120 ps on signal nets | 18 pins over, at most 159 ps | r06 |
| SLVT share | at most 32% of cells | 4.83% | r06, `scripts/cell_mix.tcl` |
| Hold buffers | under 8% of cell area | 1.44% (1,460 buffers) | r06, `scripts/cell_mix.tcl` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains of at most 539 flops, all 8,406 flops shift | r06, `scripts/scan_shift.sh` |
| Idle power | at most 15% of full load | 5.3% (1.58 mW idle against 29.67 mW of standard-cell power) | r06, `scripts/idle_power.sh` |
| Static IR drop | within 2% per rail | 0.97% | r06 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | r06 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | r06 |
| Hold 10 ps, transition 90 ps (ECO) | next stepping | not started | |

Paths through the macros and the macro power rest on the macros'
typical-only views and the specification's assumed macro power, so those
figures are estimates.

## Status

Closed:
- Specification, interface datasheet, review table and integration notes in
  `doc/`. The design is one flat level, so no flat timing across a
  hierarchy exists to run.
- Murphi models of the ordering rules (`make model`, about six minutes).
- RTL, frozen at commit 403716f. Later RTL changes need a reason from a
  report, a review or a failing test. The bench passes all 12 runs on RTL
  and on both netlists from three random starts and from all ones.
- The flow from RTL to GDS, the hand-off views (`make handoff`) and
  `make signoff`.
- Own checks on the final database of r06, all passing: floorplan and scan
  targets, four-state reset, scan shift of every chain, cell mix and idle
  power.

Open:
- The two sign-off misses of r06 in `signoff/pending`. A wire limit of
  50 um and 10 ps of setup margin in the route-stage repair made setup
  about 10 ps worse at global route and were taken back (r07). The two long
  nets need a repair driven by their extracted transition.
- The ECO revision (hold uncertainty 10 ps, transition 90 ps) and its own
  sign-off configuration.
- Two mutants survive whose only effect is a clock gate left open while
  idle (`request.busy`, `learn_enable`). The bench may not reach inside the
  design, so it cannot see them; the idle-power check measures open gates.
  Two older survivors remain: a counter-bank read enable stuck on, with no
  visible effect, and one scoreboard entry never freed, which the
  interface allows.
- `lrn_ready` still drives the learn output register's load select through
  two gates, and `s_axi_bready` and `s_axi_rready` through one.
- The hash as specified has rank 31 of 32.

## make signoff

`make signoff` rebuilds the flow, writes the hand-off views, runs
`signoff run signoff/sooke_ft.toml` and then the own checks, and fails if any
part failed. From a fresh clone of commit 571c225 (r05) it took 81 minutes on
8 threads: 57 for the flow to GDS, 3 for the views, 14 for the sign-off
command and 8 for the own checks. That run gave `SIGNOFF FAIL` with 26
checks passed and ir, electrical and record failed, and all own checks
passed; r06 followed with the fixes. The own checks' scan netlist change of
commit 07cdadb was brought into that clone before the checks ran.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
`tclsh`, and the Debian package `rumur` for `make model`. Only `signoff` can
sign the design off, and only its SIGNOFF PASS does. Sign-off reads
run-time copies of the two macro Liberty views without their own power
tables (`make macro-views`), so that the macros draw exactly the
specification's 1.5 and 0.9 mW.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sooke_ft.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan and scan check and its bad
case, `signoff run --early` on the placed database, and the four-state reset
check and its bad case. It took 13 to 14 minutes from a clean clone on this
machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the flow stages, each from the database of the one before, rerun when their inputs' content changes |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | everything above, the sign-off command and the own checks |
| `make congestion-map` | the global-route congestion picture of the clock-tree database |
| `make model` | the two Murphi models |
| `make check-floorplan`, `check-reset`, `check-scan`, `check-cells`, `check-power` | the project's own checks, each with a `-case` target that shows it failing on a bad input |

Build outputs go to `build/`, which is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `sim/` | simulation models of the two macros |
| `tb/`, `model/` | testbench and reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/`, `tests/` | own checks, their benches and bad cases |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the recorded sign-off figures |
