# Sooke-FT

Sooke-FT is the flow-state exact-match table of one switch pipe. It holds
1,024 flows in four hashed ways of 256 entries, counts packets and bytes for
every flow that a request finds, learns flows that a LEARN request does not
find, and ages flows that stop. Requests arrive on a 152-bit valid/ready link
at up to one per cycle of the core clock, responses leave on a 64-bit link
six cycles later, and learn records go to the control plane on a 144-bit
stream. Software reads statistics and reads or writes single entries over
AXI4-Lite at half the core clock. The block is one flat level in ASAP7 with
12 SRAM macros (four `fakeram_256x128` key banks and eight
`fakeregfile_128x64` counter banks). It comes as the 940 MHz part, in two
steppings, and as the 1,000 MHz speed grade `sooke_ft_1000`.

![Routed layout of the changed base, run r41](runs/r41_release/layout.png)

Release 1.3 makes the hash's four way indexes independent. Way 3's rows
come from the seed 0xCC9E2D51 in place of 0xC2B2AE35, which gives the 32
index bits rank 32 over GF(2) where they had 31, so every combination of
four indexes is reached by some key (Sooke-FT Interface Specification,
section 4.2). Lookups were correct before, but half of the index
combinations never occurred, so the indexes were not independent as the
requirements ask. `make check-hash` computes the rank of the rows that the
RTL elaborates. The change is in the RTL, so the 940 MHz part was laid out
again: the base from RTL by the unchanged flow, the changed base by release
1.2's scripted change on it, and the next stepping's revision by its repair
on the changed base. Every ECO script of the earlier releases is still
used, so none was set aside.

Release 1.2 made `rsp_valid` and `lrn_valid` 0 at every edge after the
first edge of a core reset, from any state, as every other control output
of the block already was. In release 1.1 they cleared only from the second
edge and could show a stale 1 after power-up. The change is a functional
ECO on the signed-off base: an RTL patch and a bench patch in `eco/`, and
a script on the routed database that ORs the asserted reset into the
enables of the pipeline and learn clock gates (7 cells added, 11 nets
routed, every other wire kept). The current stepping tapes out on this
changed base, and the next stepping's revision is rebuilt from it.

Both revisions of the 940 MHz part that tape out are **signed off**, and
release 1.3 is commit a3fc03d. One `make -j2 signoff-940 NUM_THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty
build folder (run r41) built the base, the changed base and the next
stepping's revision, wrote the hand-off views of the two revisions, and
gave `SIGNOFF PASS` on `sooke_ft`, `sooke_ft_fix` and `sooke_ft_eco` under
the release bars, with every figure recorded by the development run r40
repeated, every own check passing on the three final databases, and the
hash and reset checks passing. Release 1.2 is commit bc284ec (run r26),
release 1.1 commit aaade45 (run r21) and release 1.0 commit 2282188 (run
r16). `tb/pending`, the open-items list, holds only the speed grade's power
goal.

The 1,000 MHz speed grade is **not signed off**, and release 2.0, which is
to hold it beside the 940 MHz part, has not been released. Its database of
run r43 is the layout of run r42, from release 1.3's RTL, with its last
transition misses mended on the routed database by the transition ECO and
a third post-route round, from commit 48b7d1e's sources. It meets setup
and hold at 1,000 MHz in every mode and corner, has no pin over the 90 ps
transition limit (worst 83.7 ps), keeps the changed base's outline, pins
and pin order, and passes every sign-off check but `goals`: its
standard-cell power in the workload, 29.41 mW, is over the 29.0 mW goal.
That item stands in `tb/pending`, so the grade's sign-off ends `SIGNOFF
OPEN`. Its own checks pass, idle power included (6.3% of full load). `make
-j2 signoff NUM_THREADS=8` of commit 047f56d, on r43's build folder, ran the
grade's last three stages again, since comments in their scripts had
changed, and passed in 39 minutes: `SIGNOFF PASS` on the three 940 MHz
configurations, `SIGNOFF OPEN` on the grade with `record` passing on all 22
items, and every own check passing. `make grade-finish NUM_THREADS=8` of
commit 5931b21, whose changes are comments, ran those three stages once
more on the same folder and wrote the same databases, DEF and netlist,
byte for byte.

## Speed grade of 1,000 MHz

`sooke_ft_1000` is a second part with release 1.3's function, closed at a
1,000 MHz core clock (500 MHz AXI4-Lite) and meant as a drop-in for the
940 MHz part. It is a new implementation from RTL, in `grade/` and
`build/grade/`, signed off on the next stepping's 10 ps hold uncertainty and
90 ps transition limit from the start (`signoff/sooke_ft_1000.toml`, with
the locked limits). Its constraints are the base's with both of the next
stepping's patches and then the new period. Timed at 1,000 ps, release
1.2's changed base failed 515 endpoints at SS in six classes, three of them
at ports (r27). The grade's RTL is release 1.3's with four patches and one
module of its own in `grade/rtl`: the learn output as two entries selected
by a head register, so that `lrn_ready` reaches two registers; the
response buffer written without `rsp_ready`; and a registered copy of
`rst_n` for each core unit, with the pin kept on the gate enables, the port
control registers, READY and the register block (r28). The pin joins the
pipeline and learn gate enables in `reset_enable`, which synthesis maps on
its own, so that it reaches each enable through one NAND2 (r42). The
locked bench passes on it at 1.000 ns with the same throughput and
latency, and so do coverage, the mutants and the reset check. Its clock trees are built by its own script
(`grade/clock_tree.tcl`): regions of at most 960 registers, halved where
their registers lie scattered, the gates copied into each region, branch
buffers under four centre buffers, and seven to nine cells from the port
to a register (r34 to r38). Its last misses are mended on the routed
database by two rounds of the next stepping's post-route repair, the
second on the first's extracted wires (r38). Neither mends a net that the
router took far round its pins, nor a clock net, whose wires both keep: on
r42's database their `repair_design` found the five misses on the
extracted wires and changed nothing (r43). The transition ECO
(`flow/slew_eco.tcl`) then takes every net with a pin over 84 ps on the
extracted wires: a data net gets a stronger size of its driver, or a
buffer beside it, and a clock net's driver moves, so that the global
router routes the net again. A third round of the repair takes the ECO's
extracted wires and mends the hold that the faster clock net moves (r43).
Repair alone kept the SLVT share at 4.17%, so no threshold swap was needed
for timing.

The table gives the latest database, run r43 (commit 48b7d1e's sources),
from its sign-off and own checks, against the changed base of release 1.3
from run r41.

| Target | Specification or plan | Speed grade, run r43 | Changed base, run r41 |
|---|---|---|---|
| Core clock | 1,000 MHz (1,000 ps), SS, 5% OCV, 30 ps setup uncertainty | setup +7.8 ps at SS, +152.0 ps at TT, +220.3 ps at FF | 940 MHz: +5.0 ps at SS |
| Hold | 10 ps uncertainty at SS and FF | +5.3 ps at SS, +5.7 ps at TT, +4.0 ps at FF | 5 ps: +21.2, +12.4, +4.5 ps |
| Scan shift mode | 200 MHz | setup +2,445.6 ps at SS | +2,378.8 ps |
| Maximum transition | 90 ps on signal nets | no pin over; worst 83.7 ps at SS, 75.4 ps at FF | 120 ps: worst 118.7 ps |
| Clock transition | 60 ps at registers' clock pins, TT | 40.2 ps at worst | 48.3 ps |
| Outline, pins, pin order | those of the changed base | unchanged (`frozen`) | 210.60 x 140.40 um |
| Clock tree, `clk` at SS | at most 8 levels, 250 ps mean insertion, 40 ps skew | 8 levels, **278.7 ps**, **46.2 ps** (`scripts/clock_tree.tcl`) | 12 levels, 333.9 ps, 54.5 ps |
| Standard-cell power | at most 29.0 mW in the workload | **29.41 mW** (43.75 mW with the macros), clock 6.41 mW | 25.65 mW at 940 MHz |
| Idle power | at most 15% of full load | 6.3% (`scripts/idle_power.sh`) | 4.8% |
| Static IR drop | within 2% per rail | 0.86% on VDD, 0.79% on VSS | 0.99%, 0.98% |
| SLVT share | at most 32% of cells | 4.17% (`scripts/cell_mix.tcl`) | 4.45% |
| Hold buffers | under 8% of cell area | 2.15% (2,233 buffers) | 1.57% |
| Throughput, latency | one lookup per cycle, 8 cycles | at least 1,000,000 ppm of slots, 6 cycles (bench at 1.000 ns) | the same at 1.064 ns |
| Cells | about 50,000 | 52,825 without taps and fill, 7,612.2 um2 | 49,950, 7,224 um2 |

Figures in bold miss their target. The power goal stands in `tb/pending`,
and the tree's insertion and skew are the plan's, not limits of the
sign-off.

## Targets and results of the 940 MHz part

All figures of release 1.3 come from run r41 (commit a3fc03d), which
repeated the development run r40 figure for figure: the sign-off runs of
the three configurations and the own checks on each final database.
Release 1.2's come from run r26. Paths through the macros and the power and
IR drop rest on the macros' typical-only views and the specification's
macro power, so those figures are estimates.

| Target | Specification | Changed base, release 1.3 | Changed base, release 1.2 |
|---|---|---|---|
| Core clock | 940 MHz (1,063.8 ps), SS 0.63 V 100 C, 5% OCV | setup +5.0 ps at SS, +132.2 ps at TT, +188.7 ps at FF | +3.9, +138.0, +193.1 ps |
| Hold | 5 ps uncertainty, SS and FF | +21.2 ps at SS, +12.4 ps at TT, +4.5 ps at FF | +21.6, +15.3, +6.4 ps |
| Scan shift mode | 200 MHz | setup +2,378.8 ps at SS, hold as in the functional mode | +2,365.6 ps |
| Hash | four independent H3 indexes | rank 32 of 32, `make check-hash` | rank 31 |
| Valids after a core reset | 0 from the first edge | 0 from the first edge, `make check-reset`, `check-reset-netlist` | the same |
| Throughput | one lookup per cycle, less one slot per insert | slot use 1,000,155 ppm (at least 1,000,000), bench `test=workload` | the same |
| Latency | at most 8 cycles | 6 cycles, bench `test=workload` | the same |
| Placed instances | about 50,000 | 49,950 standard cells without taps and fill | 49,702 |
| Outline | 54% utilization, 1.5:1 | die 210.60 x 140.40 um (29,568 um2), core 206.28 x 136.08 um | the same |
| Cell area | | 7,224 um2 of standard cells, 7,865 um2 of macros | 7,210 um2 |
| Change on the base | | 7 cells added, 0 removed, 0 resized; 11 nets routed, 67 rerouted with the neighbours that the router moved, every other wire kept; frozen ports, pins, pin order, outline, clock tree and placement unchanged | 7 added, 71 rerouted |
| DRC | no marker | 0 router markers, 0 deck violations outside the stock rules | the same |
| Maximum transition | 120 ps on signal nets | no pin over, worst 118.7 ps at SS | 105.1 ps at SS |
| Clock transition | 60 ps at registers' clock pins, TT | 48.3 ps at worst | 41.9 ps |
| Clock tree | | `clk` at SS: insertion 333.9 ps mean, skew 54.5 ps, 12 buffer levels, 495 tree cells, `scripts/clock_tree.tcl` | 335.7 ps, 54.7 ps, 12, 488 |
| SLVT share | at most 32% of cells | 4.45%, `scripts/cell_mix.tcl` | 4.35% |
| Hold buffers | under 8% of cell area | 1.57% (1,542 buffers), `scripts/cell_mix.tcl` | 1.57% (1,546) |
| Scan | full scan, chains of at most 1,000 flops | 16 chains of at most 539 flops, all 8,407 flops shift, `scripts/scan_shift.sh` | the same |
| Idle power | at most 15% of full load | 4.8% (1.24 mW idle against 25.61 mW), `scripts/idle_power.sh` | 4.8% |
| Static IR drop | within 2% per rail | 0.99% on VDD, 0.98% on VSS | 1.02%, 1.01% |
| Power | within 0.1 mW of release 1.1 (38.97 mW) | 39.06 mW in the workload | 38.97 mW |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | the same |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 19 of 20 | the same |

The table below gives the next stepping's revision where it differs from
the changed base or has a limit of its own.

| Target | Next stepping | Revision of release 1.3 | Release 1.2 |
|---|---|---|---|
| Core clock | 940 MHz at SS, as the base | setup +4.0 ps at SS, +132.1 ps at TT, +191.7 ps at FF | +2.3, +138.3, +193.5 ps |
| Hold | 10 ps uncertainty, SS and FF | +16.4 ps at SS, +7.4 ps at TT, +1.7 ps at FF | +12.0, +6.5, +0.6 ps |
| Scan shift mode | 200 MHz | setup +2,372.9 ps at SS | +2,366.0 ps |
| Maximum transition | 90 ps on signal nets | no pin over; worst 89.9 ps at SS, 76.6 ps at TT, 71.5 ps at FF | worst 88.2 ps at SS |
| ECO size | at most 1,500 cells added or resized | 540 added, 18 resized (558), of the resized 3 threshold swaps | 553 added, 20 resized |
| Nets rerouted | | 1,160 with only the changed nets routed (976 nets routed, the router moved the rest) | 1,193 |
| Frozen base | ports, pins, outline, logic, clock tree, placement of the changed base | 0 changes in each | 0 changes in each |
| Power | within 0.1 mW of release 1.1 (39.06 mW) | 39.15 mW in the workload | 39.07 mW |
| Static IR drop | within 2% per rail | 1.16% on VDD, 0.98% on VSS | 1.03%, 1.01% |

## Status

Closed:
- Specification, interface datasheet, review table and integration notes in
  `doc/`, which say for each item how releases 1.1 to 1.3 and the speed
  grade behave. The design is one flat level, so no flat timing across a
  hierarchy exists to run.
- Murphi models of the ordering rules (`make model`, about six minutes).
- The speed grade's baseline (r27), RTL (r28), constraints, settings, tree
  script and flow in `grade/`, run by the base flow's stages on
  `build/grade/`. Its database of r43, laid out from release 1.3's RTL,
  meets setup and hold at 1,000 MHz in both modes at SS, TT and FF, has no
  pin over the 90 ps transition limit, keeps the changed base's outline,
  pins and pin order, and passes every sign-off check but `goals`, among
  them `electrical`, equivalence, the `rtl` check, the bench on the
  netlist, DRC, LVS, IR drop, `clocks` and `power`.
  Its figures are recorded in `runs/signoff.csv`, so that later runs
  compare with them in `record`. Its own checks
  pass: scan shift, cell mix, idle power and the reset check on the grade's
  RTL and netlist. Its post-route repair reads the port budgets on the
  extracted wires, as sign-off measures them, which mended a 2.3 ps hold
  miss at FF behind the input ports (r34, r36).
- The idle-power check runs its activity dumps at the period of the
  workload run that sets its windows, and fails when a dump's period
  differs. The grade reads 6.3% at 1.000 ns (r43).
- The grade's transition limit: the transition ECO (`make slew-eco`,
  `flow/slew_eco.tcl`, under the speed grade above), whose rules name no
  net, mended 8 nets of r42's routed database, and the grade's
  `electrical` check passes (r43).
- RTL, frozen at commit 403716f and changed twice: at commit 08d7dae, to
  register the P5 loop's base selects at P4 after the setup miss of r06,
  and at commit 16cd370 (release 1.3) for the hash's way 3 seed.
  Release 1.2 changes it by `eco/sooke_ft.sv.patch`, which `make` applies to
  a copy in `build/fix/rtl/`. The bench is locked; its release 1.2 patch
  checks both valids from the first edge of every core reset and reaches
  a reset with a response and a learn record held by back-pressure. It
  passes all 12 runs on the patched RTL and on both netlists.
- The hash's rank check (`make check-hash`, `tests/hash_rank_tb.sv`), which
  elaborates the RTL, computes the rank of the 32 index bits over the 120
  single-bit keys and compares the specification's five check values. It
  runs in CI and in `make signoff`; `make check-hash-case` shows it failing
  with rank 31 on the old seed.
- The base (`make finish`), laid out from release 1.3's RTL by the
  unchanged flow, `SIGNOFF PASS` under the release bars with every figure
  of the development run r40 repeated (r41).
- The changed base (`make fix`, `eco/fix.tcl`): the reset term copied into
  the routed base as an inverter, three OR gates at the three gates' enable
  pins (the learn gate has a clone) and three buffers that design repair
  added, placed with every start cell locked and routed with every other
  wire kept. Its sign-off configuration `signoff/sooke_ft_fix.toml` holds
  the locked limits, a frozen table and goals on the change's cells and
  power. `SIGNOFF PASS` under the release bars (r41; development run r40).
- The four-state reset check's directed case, which sets both valids to 1
  behind both gates closed and needs both at 0 after the first edge, on the
  patched RTL and on the changed base's netlist; `make check-reset-case`
  shows it failing on release 1.1 (r22).
- The next stepping's revision, rebuilt from the changed base (`make eco`).
  Its routing keeps every wire but those of the nets whose pins changed
  and of the kept nets that the router could not rip up at their own pins
  (`eco/route_changed.tcl`). The cause of the router's stops on `SDFHx1`
  pins without an access point (DRT-1231 in r11, r14 and r20) was found:
  such a net's kept wire had been split by the base's router at a vertex
  inside the pin, on the edge between two router workers (r24).
  `SIGNOFF PASS` under the release bars with 1,160 nets rerouted (r41),
  against 1,193 in release 1.2 and 49,991 in release 1.1. In release 1.2,
  routing every signal net again also signed off, with 38,597 nets
  rerouted and one cell more (r25), so the changed-net routing is kept.

Open:
- The speed grade does not sign off (run r43). Its standard-cell power
  is 29.41 mW against the 29.0 mW goal: the designed tree draws 6.41 mW,
  and the base's 84 ps transition target in every repair gave back only
  0.21 mW of combinational power (r34). A larger gate cell driving the
  middle buffers directly would take a cell and a level out of every
  region; it has not been tried. The item stands in `tb/pending`.
- The grade's tree misses its plan's insertion and skew: 278.7 ps of mean
  insertion against 250 and 46.2 ps of skew against 40 at SS, with 8 levels
  as planned (r43), because every long hop is slowed by its wire and the
  regions' arrivals spread after the padding of whole regions. `axi_clk`
  has 11 levels with the crossing padding.
- Release 2.0 has not been released. No release run has built the grade of
  run r43, and the release bars cannot pass while its power item is open.
  `make signoff` of commit 047f56d ran on r43's build folder, whose stages
  before the transition ECO are r42's, and not from a clean clone.
- The grade's setup at SS has +7.8 ps (r43), against +14.0 ps in r42: the
  transition ECO's new route of a centre buffer's net brings the registers
  under it 5.7 to 8.5 ps earlier. The third post-route round repairs setup
  only below zero, since with the grade's 14 ps margin its setup repair
  stops on RSZ-0074 (OpenROAD's resizer, on the net of
  `match.p4_target[6]_reg/QN`, whose global route reaches one of its three
  loads). The grade's hold at SS and TT is +5.3 and +5.7 ps beyond its
  10 ps uncertainty, against +19.4 and +10.1 ps in r38.
- The transition ECO mends a clock net by moving its driver, which gets
  the net a new global route but need not shorten it: legalization put the
  grade's centre buffer 1.2 um from where it stood (r43). The stage runs
  once, so a net that its new route leaves over the target is seen only by
  the sign-off. Its report prints each clock driver's move after the list
  of nets.
- The flow's placement estimate times clock wires with M5's resistance,
  which read 69 ps where the routed wire gave 138.7 ps (r33); the grade's
  tree variants were judged on a second estimate with the kit's clock wire
  values, which read r32's routed misses at 1.3 to 2.7 times their value
  (r34). Double-width root and centre wires left 15 `Rect Only` violations
  that the router did not clear (r35).
- The grade's learn stream rate is not measured by the locked bench, which
  also passes with an entry freed one edge later. The Murphi pipeline model
  keeps release 1.2's credit timing. The later credit return was checked by
  the bench and by a random test of the learn unit that is not kept (r28).
- The next stepping's threshold-swap stage crashed on the grade's database
  inside OpenROAD (`GlobalRouter::addDirtyNet` during `repair_timing
  -sequence vt_swap`), so the grade ends with the post-route repair (r29).
- The grade's register block keeps a path from `rst_n` into its `ENTRY_*`
  load at the `axi_clk` edge one `clk` period after a reset edge, which the
  interface's command rules need (r28).
- The equivalence reference of the changed base is the base's synthesis
  with the patched enables (`scripts/fix_netlist.py`), not a full
  synthesis of the patched RTL. Against the full synthesis, whose flat
  mapping rebuilt the hash's XOR trees, 27 registers of the hash were left
  undecided (r23). That the changed base implements the patched RTL rests
  on the `rtl` check, in which 32 of 27,211 compare points of the hash rest
  on random cycles, as in release 1.1.
- The patched bench passes on release 1.1 too. Every state that traffic
  reaches keeps both gates open at the first edge of a reset, and the bench
  may not write into the design, so only the directed case of the reset
  check tells the two releases apart (r22).
- Margins are thin. The next stepping's hold at FF is +1.7 ps beyond its
  10 ps uncertainty (release 1.2: +0.6 ps), and the changed base's +4.5 ps
  beyond 5 ps (release 1.2: +6.4 ps). Timed inside a larger top, hold can
  read a few picoseconds worse than in the block alone (Sooke-FT
  Integration Notes, section 5.3). The changed base's worst data transition
  is 118.7 ps against 120 ps (release 1.2: 105.1 ps), and the next
  stepping's 89.9 ps against 90 ps; both power goals pass with 0.01 mW to
  spare (r41).
- The power levers that release 1.1 left alone: finer clock gating (5,682 of
  the 8,407 registers have an enable, and the scoreboard's 3,307 registers
  draw 3.17 mW at their clock pins), the 9,706 repair buffers (6.17 mW), and
  sizing on paths with setup slack (r17).
- The tree's levels did not fall: 13 from the port to the deepest register
  with the gates counted, 10.3 on average, as in release 1.0.
- Three mutants survive on the patched RTL. Two only keep a clock gate open
  while idle (`request.busy`, and `reset_registered` inverted in
  `learn_enable`); the bench may not reach inside the design, so only the
  idle-power check sees them. The third keeps a counter-bank read enable on,
  with no visible effect.
  On the grade's RTL, 27 of 30 mutants and 20 of 20 in control logic are
  caught. Its survivors are the `request.busy` and counter-bank mutants
  above and `rst_n` stuck at 0 in `reset_enable`. The bench cannot show the
  last, since traffic keeps both gates open while a valid is 1, and the
  reset check's directed case shows it (`make
  check-reset-grade-enable-case`).
- `lrn_ready` drives the learn output register's load select through two
  gates and is the worst setup path at TT and FF, and `s_axi_bready` and
  `s_axi_rready` go through one.
- `STATUS` statistics still read 0 only after the second `clk` edge of a
  core reset, since the statistics gate takes the reset through its
  register alone; the change did not ask for them.

## make signoff

`make signoff` rebuilds the base flow, makes the changed base and the next
stepping's revision from it, builds the speed grade from its RTL, writes
the hand-off views of the two revisions of the 940 MHz part and of the
grade, and then runs `signoff run` on `signoff/sooke_ft.toml` (the base), `signoff/sooke_ft_fix.toml` (the changed base),
`signoff/sooke_ft_eco.toml` (the next stepping's revision) and
`signoff/sooke_ft_1000.toml` (the speed grade), with the own checks on the
four final databases, the hash check, and the reset check on the patched
RTL, the grade's RTL and both netlists. Each part writes its log to `build/signoff/`, and the
target fails if any part failed. `SIGNOFF_FLAGS=--release` applies the
release bars. With `make -j2 signoff` the base's sign-off and the grade's
stages up to the clock tree run while the revisions are built. Every stage
that routes holds the build's routing lock for its whole session
(`scripts/route_session.sh`, log `build/route.lock.log`), and the grade's
routing starts once the next stepping's routing stage has ended. `make signoff-940`
does the same for the 940 MHz part alone, without the grade, which is how
release 1.3 was built, in 121 minutes (r41). Release 1.2's run took 120.4
minutes (r26). The release run r39 of commit 843f851,
with the grade, took 171.7 minutes on a machine shared with development
runs, which held its routing lock twice for about 12 minutes, and with CI;
its record gives each routing session's start and end. The grade's second
post-route round of later commits adds about 12 minutes, and its
transition ECO and third round about 17 more (r43).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
`tclsh`, `patch`, `flock`, Python 3, and the Debian package `rumur` for `make model`. Only `signoff` can
sign the design off, and only its SIGNOFF PASS does. Sign-off reads
run-time copies of the two macro Liberty views without their own power
tables (`make macro-views`), so that the macros draw exactly the
specification's 1.5 and 0.9 mW.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on
`signoff/sooke_ft.toml`, on `signoff/sooke_ft_fix.toml` (the patched RTL
and bench) and on `signoff/sooke_ft_1000.toml` (the grade's RTL at its
periods), the flow through global placement, the floorplan and scan check
and its bad case, `signoff run --early` on the placed database, the hash
check, and the four-state reset check on the patched RTL and on the
grade's RTL, each with its bad cases. From a clean clone of commit 047f56d
with an empty `HOME` it passed all 14 targets in 19 minutes, while `make
signoff` shared the machine. Later commits change only records, documents
and comments.

| Target | What it builds or checks |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `finish` | the base flow stages, each from the database of the one before, rerun when the content of their inputs or of their own settings group changes |
| `make post-route`, `post-route-2`, `slew-eco`, `post-route-3` | repair of the routed base database on its extracted parasitics (not part of the base, see r11), a second round on the first's result, the transition ECO on the second round's, and a third round on the ECO's |
| `make fix-sources`, `fix-synth`, `fix-reference` | the patched RTL, bench and `design.json` in `build/fix/`; a synthesis of the patched RTL; the equivalence reference |
| `make fix` | the changed base from the base's final database, in `build/fix/`: the change, repair and routing (`build/fix/change/`), fill and views |
| `make eco` | the next stepping's revision from the changed base, in `build/eco/`: repair and routing (`build/eco/repair/`, `ECO_ROUTE=changed` by default or `all`), threshold swaps (`build/eco/swap/`), fill and views |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of the changed base in `build/handoff/base/` and of the next stepping's revision in `build/handoff/eco/` |
| `make grade-sources`, `grade-synth` to `grade-finish`, `grade` | the grade's patched RTL, constraints and `design.json` in `build/grade/`, and its stages from synthesis to the post-route repair rounds and the transition ECO (`grade-post-route`, `grade-post-route-2`, `grade-slew-eco`, `grade-post-route-3`) and finish, each a stage of the base flow run with the grade's settings (`grade/settings/`) and tree script |
| `make grade-handoff` | the grade's views in `build/handoff/grade/` |
| `make report-grade-baseline` | failing endpoints by class of the changed base under the grade's constraints, one corner a session |
| `make signoff` | everything above, the sign-off command on the four configurations and the own checks (`signoff-base`, `signoff-revisions`, `signoff-grade`) |
| `make signoff-940` | the same for the 940 MHz part alone (`signoff-base`, `signoff-revisions`) |
| `make report-clock-tree`, `report-power-breakdown`, `report-eco-plan` | clock insertion, skew, crossing gap and the tree's structure; standard-cell power by part in the workload; hold and transition counts under the next stepping's limits |
| `make congestion-map` | the global-route congestion picture of the clock-tree database |
| `make model` | the two Murphi models |
| `make check-floorplan`, `check-hash`, `check-reset`, `check-reset-netlist`, `check-scan`, `check-cells`, `check-power` | the project's own checks, each with a `-case` target that shows it failing on a bad input (`check-reset-case` covers both reset targets) |
| `make check-reset-grade`, `check-reset-grade-netlist` | the reset check on the grade's RTL and netlist, with the grade's held registers; `check-reset-grade-case` and `check-reset-grade-enable-case` show it failing |

Build outputs go to `build/`, which is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `sim/` | simulation models of the two macros |
| `tb/`, `model/` | testbench (locked from release 1.1 on) and reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts by stage; `flow/settings/` holds their settings by stage |
| `grade/` | the speed grade: RTL patches, constraint patch, settings, clock tree script, held registers of the reset check, design description script and make rules |
| `eco/` | the functional ECO (RTL and bench patches, change script, settings, make rules) and the next stepping's constraint patches, repair margins, changed-net routing, threshold-swap stage and make rules |
| `scripts/`, `tests/` | own checks, their benches and bad cases, and the scripts that write the changed base's `design.json` and equivalence reference |
| `signoff/` | sign-off configuration and locked limits; the open-items list is `tb/pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the recorded sign-off figures |
