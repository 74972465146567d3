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

![Routed layout of the ECO revision, run r21](runs/r21_release/layout.png)

Both revisions are **signed off**, and release 1.1 is commit aaade45.
One `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` from a clean
checkout of that commit with an empty build folder (run r21) built both
revisions to GDS, wrote their hand-off views, and gave
`SIGNOFF PASS sooke_ft` and `SIGNOFF PASS sooke_ft_eco` under the release
bars, with every own check passing on both final databases. Release 1.1
draws 39.0 mW in the sustained workload against release 1.0's 42.9 mW: its
clock tree takes the standard cells from 29.46 to 25.50 mW, 13.4% less
(runs r17 to r19). Release 1.0 is commit 2282188 (run r16). `tb/pending`,
the open-items list, is empty. The base revision tapes out on the current
stepping's limits; the ECO revision, made from the base's routed database,
signs off against the next stepping's (hold uncertainty 10 ps, transition
90 ps).

## Targets and results

All figures come from run r21 (commit aaade45): the sign-off runs of
both configurations and the own checks on each final database. Paths
through the macros and the power and IR drop rest on the macros'
typical-only views and the specification's macro power, so those figures
are estimates.

| Target | Specification | Base revision, r21 |
|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup +4.0 ps at SS, +137.7 ps at TT, +193.1 ps at FF |
| Hold | 5 ps uncertainty, SS and FF | +21.7 ps at SS, +15.3 ps at TT, +6.5 ps at FF |
| Scan shift mode | 200 MHz | setup +2,384.9 ps at SS, hold as in the functional mode |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000), bench `test=workload` |
| Latency | at most 8 cycles | 6 cycles, bench `test=workload` |
| Placed instances | about 50,000 | 49,695 standard cells without taps and fill |
| Outline | 54% utilization, 1.5:1 | die 210.60 x 140.40 um (29,568 um2), core 206.28 x 136.08 um |
| Cell area | | 7,209 um2 of standard cells, 7,865 um2 of macros |
| Global-route overflow | none | total 0, maximum 0 |
| DRC | no marker | 0 router markers, 0 deck violations outside the stock rules |
| Maximum transition | 120 ps on signal nets | no pin over, worst 105.1 ps at SS |
| Clock transition | 60 ps at registers' clock pins, TT | 41.9 ps at worst |
| SLVT share | at most 32% of cells | 4.35%, `scripts/cell_mix.tcl` |
| Hold buffers | under 8% of cell area | 1.57% (1,546 buffers), `scripts/cell_mix.tcl` |
| Scan | full scan, chains of at most 1,000 flops | 16 chains of at most 539 flops, all 8,407 flops shift, `scripts/scan_shift.sh` |
| Idle power | at most 15% of full load | 4.8% (1.24 mW idle against 25.50 mW), `scripts/idle_power.sh` |
| Static IR drop | within 2% per rail | 1.02% on VDD, 1.01% on VSS |
| Power | release 1.1: at most 40.0 mW, standard cells at most 26.5 mW | 38.97 mW in the workload, 13.43 mW of it in the macros; standard cells 25.50 mW (release 1.0: 42.93 and 29.46) |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 |
| Clock trees | | `clk` at SS: insertion 335.7 ps mean, skew 54.9 ps, 12 buffer levels, 488 tree cells (release 1.0: 338.2 ps, 52.4 ps, 12, 1,497 with dummy loads), `scripts/clock_tree.tcl` |

The power target is the project's own, for this release; the locked
limits do not hold it. `make report-power-breakdown` splits the standard
cells' power by part (the record of run r21 compares the two releases part by part).

The ECO revision is made from the base's final database by `make eco` and
judged by `signoff run signoff/sooke_ft_eco.toml`. The table below gives
its figures where they differ from the base or have a limit of their own.

| Target | Next stepping | ECO revision, r21 |
|---|---|---|
| Core clock | 940 MHz at SS, as the base | setup +9.7 ps at SS, +139.7 ps at TT, +194.0 ps at FF |
| Hold | 10 ps uncertainty, SS and FF | +17.5 ps at SS, +9.4 ps at TT, +1.8 ps at FF |
| Scan shift mode | 200 MHz | setup +2,385.8 ps at SS, hold as in the functional mode |
| Maximum transition | 90 ps on signal nets | no pin over; worst 89.0 ps at SS, 78.7 ps at TT, 77.6 ps at FF |
| Clock transition | 60 ps at registers' clock pins, TT | 42.8 ps at worst |
| ECO size | at most 1,500 cells added or resized | 551 added, 22 resized (573), of the resized 4 threshold swaps |
| Frozen base | ports, pins, outline, logic, clock tree, placement | 0 changes in each; no start cell moved or removed |
| SLVT share, hold buffers | as the base | 4.39% of cells, 1.57% of cell area (1,551 buffers) |
| Idle power, scan, floorplan | as the base | own checks pass; idle power 4.8% of full load |
| Power | | 39.06 mW in the workload; standard cells 25.58 mW |
| Static IR drop | within 2% per rail | 1.02% on VDD, 1.01% on VSS |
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
  starts. The bench is locked from release 1.1 on.
- The base revision: flow from RTL to GDS, `SIGNOFF PASS` under the release
  bars (r21; before it r16, r13 and r11).
- The ECO revision of the next stepping: constraints (patches in `eco/`),
  its sign-off configuration with its own limits, a frozen base and a
  1,500-cell goal, and `make eco`, which repairs on extracted parasitics
  with wire estimates for the nets it makes, keeps every base cell in
  place and the clock nets' wires, routes the signal nets again, and then
  swaps the drivers of the last pins over 90 ps to faster threshold twins of
  the same outline. `SIGNOFF PASS` under the release bars (r21).
- Power recovery (release 1.1): the standard cells' workload power broken
  down by part (r17, `make report-power-breakdown`); the clock tree built
  with `BUFx6f` leaves on clusters of up to 24 registers within 40 um,
  `BUFx4` to `BUFx12` branches and no dummy loads, which took the tree from
  8.94 to 5.22 mW (r19). A first tree with `BUFx4` leaves on 60 um clusters
  saved 4.2 mW but left 33 clock pins over the 60 ps transition limit (r18).
- The request capacity under response back-pressure is stated exactly
  (17 requests) and checked by the bench.

Open:
- The ECO's routing (`make eco`, and `make post-route`) routes every signal
  net again from its guide, 49,991 nets in release 1.1, rather than only the
  nets that the repair touched. With the other wires kept (958 nets to
  route), the router again stopped on a scan-input pin without an access
  point (DRT-1231) after two of its passes, as in r11 and r14, and the
  trial of destroying the named nets too and routing again did not reach
  the end in this release's time (r20).
- The ECO revision's hold at FF is +1.8 ps against 10 ps of
  uncertainty, and the base's +6.5 ps against 5 ps. Timed inside a larger
  top, hold can read a few picoseconds worse than in the block alone; the
  margin left for that is thin (Sooke-FT Integration Notes, section 5.3).
- The power levers that release 1.1 left alone: finer clock gating (5,682 of
  the 8,407 registers have an enable, and the scoreboard's 3,307 registers
  draw 3.17 mW at their clock pins), the 9,706 repair buffers (6.17 mW, most
  of it the switching of the nets they drive), and sizing on paths with
  setup slack (r17).
- The tree's levels did not fall: 13 from the port to the deepest register
  with the gates counted, 10.3 on average, as in release 1.0; the larger
  clusters removed buffers, not levels.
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
hand-off views of both revisions, and then runs `signoff run` on
`signoff/sooke_ft.toml` and `signoff/sooke_ft_eco.toml` and the own checks on
both final databases side by side, each with its log in `build/signoff/`,
and fails if any part failed. `SIGNOFF_FLAGS=--release` applies the release
bars to both runs. From a clean checkout with an empty build folder it took
120.2 minutes on 8 threads on this machine (r21): the base flow to GDS about
57 minutes, the ECO revision 38, the hand-off views 2, and the sign-off runs
(18) and own checks (24) side by side. The CI run of the same commit shared
the machine for its first 13 minutes.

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
check and its bad case. From a clean clone of commit aaade45 with an empty
`HOME` it passed in 12.5 minutes while the release run shared the machine.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the base flow stages, each from the database of the one before, rerun when the content of their inputs or of their own settings group changes |
| `make post-route` | repair of the routed base database on its extracted parasitics (not part of the base, see r11) |
| `make eco` | the ECO revision from the base's final database, in `build/eco/`: repair and routing (`build/eco/repair/`), threshold swaps (`build/eco/swap/`), fill and views |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/base/` and `build/handoff/eco/` |
| `make signoff` | everything above, the sign-off command on both configurations and the own checks on both databases |
| `make report-clock-tree`, `report-power-breakdown`, `report-eco-plan` | clock insertion, skew, crossing gap and the tree's structure; standard-cell power by part in the workload; hold and transition counts under the next stepping's limits |
| `make congestion-map` | the global-route congestion picture of the clock-tree database |
| `make model` | the two Murphi models |
| `make check-floorplan`, `check-reset`, `check-scan`, `check-cells`, `check-power` | the project's own checks, each with a `-case` target that shows it failing on a bad input |

Build outputs go to `build/`, which is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `sim/` | simulation models of the two macros |
| `tb/`, `model/` | testbench (locked from release 1.1 on) and reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage; `flow/settings/` holds their settings by stage |
| `eco/` | the next stepping's constraint patches, repair margins, threshold-swap stage and make rules |
| `scripts/`, `tests/` | own checks, their benches and bad cases |
| `signoff/` | sign-off configuration and locked limits; the open-items list is `tb/pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the recorded sign-off figures |
