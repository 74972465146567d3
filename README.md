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

![Routed layout of the base revision, run r13](runs/r13_clean_signoff/layout.png)

The base revision is **signed off**: one `make signoff` from a clean
checkout of commit 9d4d0f9 with an empty build folder (run r13) gave
`SIGNOFF PASS sooke_ft` (29 checks passed), and every own check passed on
its final database. That run repeats run r11 exactly (same netlist, same
timing summaries). The ECO revision of the next stepping
(hold uncertainty 10 ps, transition 90 ps) is built by `make eco` but is
**not signed off**: in r13, as in r12, `SIGNOFF OPEN sooke_ft_eco` with
setup missed by 24.8 ps at SS on 18 endpoints and 29 pins over 90 ps. Both misses stand in `signoff/pending`
under `sooke_ft_eco`, so the design as a whole, with both revisions, is
not signed off.

## Targets and results

The base figures come from the sign-off run of r13 (commit 9d4d0f9, clean
`make signoff`), which equal those of r11, and the own checks on its final
database. Paths through the macros and the power and IR drop rest
on the macros' typical-only views and the specification's macro power, so
those figures are estimates.

| Target | Specification | Base revision, r13 |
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
| Maximum transition | 120 ps on signal nets | no pin over; SRAM clock pins at most 87.3 ps at SS |
| SLVT share | at most 32% of cells | 4.81%, `scripts/cell_mix.tcl` |
| Hold buffers | under 8% of cell area | 1.42% (1,429 buffers), `scripts/cell_mix.tcl` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains of at most 539 flops, all 8,407 flops shift, `scripts/scan_shift.sh` |
| Idle power | at most 15% of full load | 5.2% (1.53 mW idle against 29.46 mW), `scripts/idle_power.sh` |
| Static IR drop | within 2% per rail | 1.02% on VDD, 0.98% on VSS |
| Power | | 42.9 mW in the workload, 13.4 mW of it in the macros |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 |
| Clock trees | | insertion at SS 338 ps mean on `clk`, skew 52 ps, 12 buffer levels, `scripts/clock_tree.tcl` |

The ECO revision was made from the base's final database by `make eco` and
judged by `signoff run signoff/sooke_ft_eco.toml`, first in r12 and again,
with the same figures, in r13. The table below gives
its figures where they differ from the base or have a limit of their own.

| Target | Next stepping | ECO revision, r13 (as r12) |
|---|---|---|
| Core clock | 940 MHz at SS, as the base | setup -24.8 ps at SS (18 endpoints, TNS -194.7 ps), +192.8 ps at FF: **missed** |
| Hold | 10 ps uncertainty, SS and FF | +13.3 ps at SS, +2.3 ps at FF |
| Maximum transition | 90 ps on signal nets | 29 pins over at SS, at most 151 ps; 6 at TT, 1 at FF: **missed** |
| ECO size | at most 1,500 cells added or resized | 517 added, 25 resized (542) |
| Frozen base | ports, pins, outline, logic, clock tree, placement | no start cell moved or removed |
| SLVT share, hold buffers | as the base | 5.00% of cells, 1.41% of cell area |
| Idle power, scan, floorplan | as the base | own checks pass |
| DRC | no marker | 0 router markers |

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
- The base revision: flow from RTL to GDS, `SIGNOFF PASS` from one clean
  `make signoff` (r13, 153.5 minutes), own checks, hand-off views (`make
  handoff`). `signoff/pending` is empty for it, and the `record` check
  found its figures within 2% of `runs/signoff.csv`.
- The request capacity under response back-pressure is stated exactly
  (17 requests) and checked by the bench.
- The next stepping's constraints (patches in `eco/`), its sign-off
  configuration with its own limits, a frozen base and a 1,500-cell goal,
  and the ECO stage (`make eco`), which locks every base cell in place and
  routes again after the repair. Its hold at 10 ps of uncertainty passes at
  SS and FF.

Open:
- The ECO revision misses setup at SS by 24.8 ps and leaves 29 pins over
  90 ps (r12, repeated by r13). The repair times every net that it creates
  without wire, so its buffers are too weak, and routing every net again
  slowed the clock branches above the worst path. A second round with 30
  ps of setup margin needed 2,032 more cells and was stopped, and wire
  estimates for the new nets stopped OpenROAD with EST-0104 (runs/r12_eco).
  Routing only the changed nets, each session starting again from the saved
  database, stopped three times on scan-enable and scan-in pins without an
  access point (DRT-1231), 5 to 43 minutes in, and never finished (r14).
  The ECO revision is therefore not signed off.
- Release 1.0 is not made. `signoff run --release` was not run, since the
  ECO revision has open items.
- `make post-route` routes every net again after the repair, which the
  ECO revision uses. With the other nets' wires kept the router stops on
  scan pins without an access point (DRT-1231, r11 and r14); the 335
  markers of r11 were those of the stopped pass, kept because that trial
  retried in the same session.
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
  gates and is now the worst setup path (+4.6 ps at SS in the flow's own
  extraction), and `s_axi_bready` and `s_axi_rready` go through one.
- The hash as specified has rank 31 of 32.

## make signoff

`make signoff` rebuilds the flow, builds the ECO revision, writes the
hand-off views of both revisions, runs `signoff run` on
`signoff/sooke_ft.toml` and `signoff/sooke_ft_eco.toml`, and then the own
checks on both final databases, and fails if any part failed. From a clean
checkout with an empty build folder it took 153.5 minutes on 8 threads on
this machine (r13), while router trials shared the machine: the base flow to GDS about
65 minutes, the ECO revision about 37, the hand-off views 4, each sign-off
run 14 to 15, and the own checks of both revisions 21.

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
check and its bad case. From a clean clone of commit e60c054 with an empty
`HOME` it passed in 11 minutes while a sign-off run shared the machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the base flow stages, each from the database of the one before, rerun when the content of their inputs or of their own settings group changes |
| `make post-route` | repair of the routed base database on its extracted parasitics (not part of the base, see r11) |
| `make eco` | the ECO revision from the base's final database, in `build/eco/` |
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
| `eco/` | the next stepping's constraint patches, repair margins and make rules |
| `scripts/`, `tests/` | own checks, their benches and bad cases |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the recorded sign-off figures |
