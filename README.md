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

The design is **not signed off**. It is placed at 940 MHz; clock tree,
routing, GDS and the full sign-off run are still open (see Status).

## Targets and results

The figures come from commit 55d5e49 (flow) on the RTL of commit 4692e08,
and from the testbench and mutant runs of commit f12945a. Each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup WNS -4.3 ps, TNS -4.3 ps after placement, ideal clocks | r02 |
| Hold | 5 ps uncertainty, SS and FF | +25.9 ps at SS after placement, ideal clocks; FF not run | r02 |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000) | bench `test=workload` |
| Latency | at most 8 cycles | 6 cycles | bench `test=workload` |
| Placed instances | about 50,000 | 45,817 before clock tree and hold repair | r02 |
| Utilization, aspect | 54%, 1.5:1 | 52.7%, 206.28 x 136.08 um core (1.52:1) | r02 |
| Global-route overflow | none | total 0, maximum 0 (trial route of the placement) | r02 |
| SLVT share | at most 32% of cells | 5.6% | r02, `make check-cells` |
| Hold buffers | under 8% of cell area | 0% (no hold repair has run yet) | r02, `make check-cells` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, 538 to 539 flops on `clk`, 329 on `axi_clk`, all 8,401 flops shift | `make check-scan` on r02 |
| Maximum transition | 120 ps | no violation after placement repair | r02 |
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

Open:
- Clock trees, routing, fill, GDS, the hand-off views and the full
  `signoff run`. `make signoff` does not exist yet.
- The P4 match path misses by 4.3 ps at placement (r02). The planned fix is
  to register each way's key equality at P3.
- `lrn_ready` passes through logic before its first flop (r02), against the
  rule that every handshake input goes straight into a flop. `s_axi_bready`
  and `s_axi_rready` pass through one gate into their flops.
- Two mutants survive. One turns a counter-bank read enable on when nothing is
  read, which changes no output. The other keeps one scoreboard entry from
  being freed, so one request fewer is accepted under full back-pressure,
  which the interface specification allows, since it states only a maximum.
- Idle power, IR drop, hold at FF and the ECO revision are not measured.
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
check and its bad case. It took 11 minutes 43 seconds from a clean clone on this machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | the flow stages, each from the database of the one before, rerun when their inputs' content changes |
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
