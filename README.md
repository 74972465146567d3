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

![Placed layout, run r02](runs/r02_placement/place.png)

The design is **not signed off**. It is placed at 940 MHz and has clock
trees and a global route; detailed routing, GDS and the full sign-off run are
still open (see Status).

## Targets and results

The figures come from the RTL of commit 4692e08 with the flow of commit
55d5e49 (r02) and aaee72c (r03), and from the testbench and mutant runs of
commit f12945a. Each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup WNS -26.4 ps, TNS -49.5 ps after global route, estimated parasitics (-4.3 ps at placement, ideal clocks) | r03, r02 |
| Hold | 5 ps uncertainty, SS and FF | +17.5 ps at SS, +9.9 ps at FF after global route | r03 |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000) | bench `test=workload` |
| Latency | at most 8 cycles | 6 cycles | bench `test=workload` |
| Placed instances | about 50,000 | 49,930 standard cells after the clock tree (54,249 with taps and macros) | r03 |
| Utilization, aspect | 54%, 1.5:1 | 52.7%, 206.28 x 136.08 um core (1.52:1) | r02 |
| Global-route overflow | none | total 0, maximum 0 | r03 |
| SLVT share | at most 32% of cells | 5.99% | r03, `make check-cells` |
| Hold buffers | under 8% of cell area | 2.56% (2,547 buffers) | r03, `make check-cells` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, 538 to 539 flops on `clk`, 329 on `axi_clk`, all 8,401 flops shift | `make check-scan` on r02 |
| Maximum transition | 120 ps | 214 violations after the clock tree, 175 on clock leaf buffers (180 to 206 ps) | r03 |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop | within 2% per rail | not measured | |
| Hold 10 ps, transition 90 ps (ECO) | next stepping | not started | |

## Status

Closed:
- Specification, interface datasheet and review table in `doc/`.
- Murphi models of the ordering rules (`make model`, about six minutes). They
  found one fault in the plan, which is fixed in the specification and RTL.
- Full RTL at `SB_DEPTH` = 16, the reference model and the self-checking
  testbench. All twelve bench runs pass, coverage meets 90% of lines and
  branches, and 28 of 30 general and 20 of 20 control mutants are caught.
- Constraints for the modes `func` and `shift`, the flow through detailed
  placement with scan stitching, and `signoff run --early`, which passes.
- Clock-tree, routing and finish scripts, run through global routing (r03).

Open:
- Detailed routing, fill, GDS, the hand-off views and the full
  `signoff run`. Detailed routing has not finished once, and `make signoff`
  does not exist yet.
- Setup misses by 26.4 ps at SS after global route (r03). The worst path
  enters the pipeline clock gate's enable from `rst_n`; the planned fix
  registers the reset and the request valid before the gate enable. The P4
  match path misses by 0.6 ps; the planned fix registers each way's key
  equality at P3.
- The clock tree leaves 175 clock leaf buffers above the 120 ps transition
  limit, because branch buffers of the west quadrant sit east of key bank
  KB1 (r03). The tree must be rebuilt.
- The SRAM clock branch does not give the macros their 50 ps input hold at
  FF, so hold buffers sit on macro inputs (r03).
- `lrn_ready` passes through logic before its first flop (r02), against the
  rule that every handshake input goes straight into a flop. `s_axi_bready`
  and `s_axi_rready` pass through one gate into their flops.
- Two mutants survive. One turns a counter-bank read enable on when nothing is
  read, which changes no output. The other keeps one scoreboard entry from
  being freed, so one request fewer is accepted under full back-pressure,
  which the interface specification allows, since it states only a maximum.
- Idle power, IR drop, sign-off timing with extracted parasitics and the ECO
  revision are not measured.
- RTL freeze has not been declared.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and
the Debian package `rumur` for `make model`. Only `signoff` can sign the
design off, and only its SIGNOFF PASS does.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sooke_ft.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan and scan check and its bad
case, `signoff run --early` on the placed database, and the four-state reset
check and its bad case. It took 12 to 14 minutes from a clean clone on this machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the flow stages, each from the database of the one before, rerun when their inputs' content changes |
| `make model` | the two Murphi models |
| `make check-floorplan`, `check-reset`, `check-scan`, `check-cells` | the project's own checks, each with a `-case` target that shows it failing on a bad input |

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
