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

![Routed layout of the ECO revision, run r16](runs/r16_release/layout.png)

Both revisions are **signed off**, and release 1.0 is commit 2282188. One
`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout
of that commit with an empty build folder (run r16) built both revisions to
GDS, wrote their hand-off views, and gave `SIGNOFF PASS sooke_ft` and
`SIGNOFF PASS sooke_ft_eco` under the release bars, with every own check
passing on both final databases. `tb/pending` (the open-items list; `signoff/pending` is gone) is empty. The base
revision tapes out on the current stepping's limits; the ECO revision, made
from the base's routed database, signs off against the next stepping's (hold
uncertainty 10 ps, transition 90 ps).

This commit is the candidate for release 1.1 (power recovery, runs r17 to
r19): its clock tree takes the standard cells' workload power from 29.46 to
25.50 mW, and `runs/signoff.csv` holds the figures of both revisions from
run r19, in which both signed off without the release bars. Its clean
release run and the README's figures for it follow in a later commit; the
tables below are still release 1.0's.

## Targets and results

All figures come from run r16 (commit 2282188): the sign-off runs of both
configurations and the own checks on each final database. Paths through
the macros and the power and IR drop rest on the macros' typical-only views
and the specification's macro power, so those figures are estimates.

| Target | Specification | Base revision, r16 |
|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup +9.5 ps at SS, +135.1 ps at TT, +199.0 ps at FF |
| Hold | 5 ps uncertainty, SS and FF | +18.5 ps at SS, +12.5 ps at TT, +5.6 ps at FF |
| Scan shift mode | 200 MHz | setup +2,393.6 ps at SS, hold as in the functional mode |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000), bench `test=workload` |
| Latency | at most 8 cycles | 6 cycles, bench `test=workload` |
| Placed instances | about 50,000 | 50,691 standard cells without taps and fill |
| Outline | 54% utilization, 1.5:1 | die 210.60 x 140.40 um (29,568 um2), core 206.28 x 136.08 um, 54.8% |
| Cell area | | 7,382 um2 of standard cells, 7,865 um2 of macros |
| Global-route overflow | none | total 0, maximum 0 |
| DRC | no marker | 0 router markers, 0 deck violations outside the stock rules |
| Maximum transition | 120 ps on signal nets | no pin over, worst 103.7 ps at SS |
| SLVT share | at most 32% of cells | 4.81%, `scripts/cell_mix.tcl` |
| Hold buffers | under 8% of cell area | 1.42% (1,429 buffers), `scripts/cell_mix.tcl` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains of at most 539 flops, all 8,407 flops shift, `scripts/scan_shift.sh` |
| Idle power | at most 15% of full load | 5.2% (1.53 mW idle against 29.46 mW), `scripts/idle_power.sh` |
| Static IR drop | within 2% per rail | 1.02% on VDD, 0.98% on VSS |
| Power | | 42.9 mW in the workload, 13.4 mW of it in the macros |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 |
| Clock trees | | insertion at SS 338 ps mean on `clk`, skew 52 ps, 12 buffer levels, `scripts/clock_tree.tcl` |

The ECO revision is made from the base's final database by `make eco` and
judged by `signoff run signoff/sooke_ft_eco.toml`. The table below gives
its figures where they differ from the base or have a limit of their own.

| Target | Next stepping | ECO revision, r16 |
|---|---|---|
| Core clock | 940 MHz at SS, as the base | setup +3.5 ps at SS, +134.5 ps at TT, +196.6 ps at FF |
| Hold | 10 ps uncertainty, SS and FF | +14.1 ps at SS, +7.9 ps at TT, +0.9 ps at FF |
| Scan shift mode | 200 MHz | setup +2,390.5 ps at SS, hold as in the functional mode |
| Maximum transition | 90 ps on signal nets | no pin over; worst 87.9 ps at SS, 77.1 ps at TT, 72.7 ps at FF |
| ECO size | at most 1,500 cells added or resized | 523 added, 28 resized (551), of the resized 3 threshold swaps |
| Frozen base | ports, pins, outline, logic, clock tree, placement | 0 changes in each; no start cell moved or removed |
| SLVT share, hold buffers | as the base | 4.82% of cells, 1.41% of cell area (1,430 buffers) |
| Idle power, scan, floorplan | as the base | own checks pass; idle power 5.2% of full load |
| DRC | no marker | 0 router markers, 0 deck violations outside the stock rules |

## Status

Closed:
- Specification, interface datasheet, review table and integration notes in
  `doc/`. The design is one flat level, so no flat timing across a
  hierarchy exists to run.
- Murphi models of the ordering rules (`make model`, about six minutes).
- RTL, frozen at commit 403716f and changed once since, at commit 08d7dae,
  to register the P5 loop's base selects at P4 after the setup miss of r06.
  The bench passes all 12 runs on RTL and on both netlists from random
  starts.
- The base revision: flow from RTL to GDS, `SIGNOFF PASS` under the release
  bars (r16; before it r11 and r13 without them), own checks, hand-off views.
- The ECO revision of the next stepping: constraints (patches in `eco/`),
  its sign-off configuration with its own limits, a frozen base and a
  1,500-cell goal, and `make eco`, which repairs on extracted parasitics
  with wire estimates for the nets it makes, keeps every base cell in
  place and the clock nets' wires, routes the signal nets again, and then
  swaps the drivers of the last pins over 90 ps to faster threshold twins of
  the same outline (r15). `SIGNOFF PASS` under the release bars (r16).
- The request capacity under response back-pressure is stated exactly
  (17 requests) and checked by the bench.

Open:
- The post-route stage (`make post-route`, and the ECO's repair) routes
  every signal net again from its guide rather than only the nets that the
  repair touched. With the other nets' wires kept, the router stopped on
  scan pins without an access point (DRT-1231) in three trials (r11, r14).
- The ECO revision's hold at FF is +0.9 ps against 10 ps of uncertainty.
  Timed inside a larger top, hold can read a few picoseconds worse than
  in the block alone; the margin left for that is thin.
- Three mutants survive. Two only keep a clock gate open while idle
  (`request.busy`, `learn_enable`); the bench may not reach inside the
  design, so only the idle-power check sees them. The third keeps a
  counter-bank read enable on, with no visible effect.
- After power-up, `lrn_valid` and `rsp_valid` can show a stale 1 at the
  first edge of a core reset, because their registers sit behind clock
  gates that take the reset from its second edge. No transfer takes place
  during the reset. Gate-level simulation found it from a random start
  (r11); the interface table now says so.
- `lrn_ready` drives the learn output register's load select through two
  gates and is the worst setup path at TT and FF, and `s_axi_bready` and
  `s_axi_rready` go through one.
- The hash as specified has rank 31 of 32.

## make signoff

`make signoff` rebuilds the flow, builds the ECO revision, writes the
hand-off views of both revisions, runs `signoff run` on
`signoff/sooke_ft.toml` and `signoff/sooke_ft_eco.toml`, and then the own
checks on both final databases, and fails if any part failed.
`SIGNOFF_FLAGS=--release` applies the release bars to both runs. From a
clean checkout with an empty build folder it took 163.4 minutes on 8 threads
on this machine (r16): the base flow to GDS about 59 minutes, the ECO
revision 44, the hand-off views 4, each sign-off run 16, and the own checks
of both revisions 24. The CI run of the same commit shared the machine for
its first 14 minutes.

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
check and its bad case. From a clean clone of commit 2282188 with an empty
`HOME` it passed in 13.5 minutes while the release run shared the machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the base flow stages, each from the database of the one before, rerun when the content of their inputs or of their own settings group changes |
| `make post-route` | repair of the routed base database on its extracted parasitics (not part of the base, see r11) |
| `make eco` | the ECO revision from the base's final database, in `build/eco/`: repair and routing (`build/eco/repair/`), threshold swaps (`build/eco/swap/`), fill and views |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/base/` and `build/handoff/eco/` |
| `make signoff` | everything above, the sign-off command on both configurations and the own checks on both databases |
| `make report-clock-tree`, `report-eco-plan` | clock insertion, skew and crossing gap per corner; hold and transition counts under the next stepping's limits |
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
| `flow/` | Yosys and OpenROAD scripts by stage; `flow/settings/` holds their settings by stage |
| `eco/` | the next stepping's constraint patches, repair margins, threshold-swap stage and make rules |
| `scripts/`, `tests/` | own checks, their benches and bad cases |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the recorded sign-off figures |
