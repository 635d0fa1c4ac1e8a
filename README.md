# Kettering-PYR pyramid engine

`pyr_top` is the multi-scale resampling pyramid engine of a machine-vision camera processor,
one hard block in IHP SG13G2 at 120 MHz. It takes 1024 x 1024 luma frames on a 32-bit
AXI4-Stream input at one pixel a cycle and returns six levels, each 1/1.26 the size of the
one above, on a 64-bit AXI4-Stream output. One shared 4-tap polyphase filter, vertical then
horizontal, makes every level from the level above it, with the rows it still needs kept in
eight two-port 512x32 SRAMs. An APB3 port programs the frame size and both coefficient
tables. The block also carries the fabric's 147-bit raw-frame write path from its west edge
to its east edge through two register stages on its own clock.

![Routed layout](runs/pyr_top_routed.png)

The picture is the final layout of stepping A from sign-off build 18 (runs/runs.csv), drawn
from its GDS: the two SRAM stacks (grey) at the
west and east, the engine between them, and the wiring by layer, with Metal5 (red) carrying the
line-buffer buses and the feedthrough over the SRAMs and TopMetal1 (violet) the supply straps.
The placed layout with the spare grid is in runs/pyr_top_placed.png.

## Status

Release 1.1 is commit d997271 (tag v1.1), and both steppings were signed off there, from
sign-off build 17 (runs/signoff_build_17.rst). Its layouts of both steppings break the antenna
rule at one SRAM input, which sign-off does not see: on their GDS a stricter copy of the kit's
antenna deck, run outside the project's builds, puts `B_ADDR[7]` of `g_sram[6]` (`net21500`) at
a cumulative ratio of 270 on Metal4 against 200. Sign-off's antenna check reads each SRAM through its abstract, which does
not show the SRAM's own metal. That layout is no longer built here, so the project's own
`antenna_gds` check has not been run on it. Release 1.0 (c8d1926, tag v1.0) signed off A
alone. Its B missed the antenna rule on one net.

Sign-off build 20 (runs/signoff_build_20.rst) is the last build, at 08c15f2. A first attempt
at 58f3599, in an empty build folder of a clean clone, built A and the speed grade from
synthesis to their routed layouts and stopped in A's ECO stage. `make signoff` at 08c15f2, which
changes only the ECO stage's scripts, then went on in the same folder from the ECO stages. It was
stopped once A had signed off, so that the rest could run side by side within the session: B's
sign-off run and the own checks of A and B (`make own-checks`) ran as their own commands, while
the grade's last ECO round went on; the grade's sign-off run started once its layout was written. The build is therefore neither one
`make signoff` nor a run from an empty folder, and the hand-off views were not built from it: the
hand-off records still give build 18.

The flow fixes each SRAM input's diode at the free site nearest its pin, in the rows just beyond
the halo. After detailed routing the ECO stage reads the layer at which a diode or driver first
joins each SRAM gate, and routes again each net whose gate is joined only above Metal3, with the
gate held below Metal4 between it and its nearest diode (*Pyramid engine integration notes*,
section Pin order). `antenna_gds` measures each final GDS with the SRAMs' own metal (*Own
checks*, section Antenna ratios on the GDS).

- Stepping A: `SIGNOFF PASS`, and every own check passes, `antenna_gds` with no marker. The
  routed layout had 9 SRAM gates joined only at Metal4; the first ECO round held and rerouted
  them, and the final layout has none above Metal3.
- Stepping B: `SIGNOFF PASS`, and every own check passes, `antenna_gds` with no marker. B's ECO routed
  its 14 changed nets alone, with every other net held, and its layout has no SRAM gate joined
  above Metal3.
- Speed grade: not signed off. Its three ECO rounds left no SRAM gate joined above Metal3, and
  its final layout was written, but its sign-off run and its own checks had not finished when
  this record was written (section Speed grade pyr_top_133).
- signoff/pending lists the grade as not judged, with the last grade layouts that were judged:
  build 18's fails `antenna_gds` and build 19's fails sign-off on one net's capacitance.
- No release has been declared from build 18 or build 20: release 1.1 stays the last release.

The hand-off copy of each GDS is written with fixed header times, so that a rebuild from the
same database repeats its SHA-256, and the hand-off records give that checksum beside the
database's (runs/handoff_a.rst, runs/handoff_b.rst, runs/handoff_133.rst). The engine's proof
that `frame_done` comes only with the arbiter idle discharges the assumption of the input
writer's proof (runs/formal_counters.rst).

## Speed grade pyr_top_133

The speed grade `pyr_top_133` is stepping A closed with `clk_core` at 7.5 ns (133.3 MHz) in A's
outline and pins, so that the chip can take it in A's place (*Pyramid engine specification*,
section Speed grade at 133 MHz). Its sources are A's RTL with the timing patches of `grade/`
applied to a copy, its constraints are in `flow/constraints/pyr_top_133`, its flow is A's with
`flow/config_133.mk`, and `signoff/pyr_top_133.toml` includes the specification's locked
limits for it. `make signoff` builds it beside A from the start.

The grade is not signed off, and release 1.2 is not declared. Its final layout of sign-off build
20 had not been through its sign-off run and its own checks when this record was written. The
table gives build 18's grade, the last whose sign-off run and own checks both finished: it
passed sign-off and failed the own antenna check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | passes, 31 checks | sign-off build 18 |
| Setup, slow corner, 5% OCV | >= 0 ns | +0.286 ns (the 7.0 ns handshake bound, `request_address[2]` to `response_rdata[5]`) | sign-off build 18 |
| Hold, every corner, both modes | >= 0 ns | +0.0364 ns (fast) | sign-off build 18 |
| Antennas on the GDS, the SRAMs' own metal included (own check) | every gate within 200, up to 220 listed | fails: one input inside `g_sram[2]` (nearest pin `B_ADDR[2]`, `net21146`) at 266.7 up to Metal3 | sign-off build 18, `scripts/checks/antenna_gds` |
| SRAM read slack and lead against their own capture registers (own check) | slack >= 0, lead >= 0.5 ns at slow | worst read slack 0.591 ns, lead 0.623 to 0.841 ns; failed in the build on 256 diode loads, passes since 79deefc on the same layout | sign-off build 18, `scripts/checks/sram_lead` |
| Other own checks | pass | clock slew 181.2 ps of 250 (typical 130.5); SRAM lead 0.847 to 1.022 ns at slow against the register mean (reported); spares 3.57%, worst 86.9 um; rounding hook +2.021 ns; 12 chains of 6,092 flops; no unknown control output; nothing on TopMetal2 | sign-off build 18 |
| Static IR drop | <= 3% | 0.43% VDD, 0.14% VSS | sign-off build 18 |
| Bench, every run of the bench list, on the grade's RTL | passes | 17 of 17 items pass; 1,054,665 frame cycles (7.9 ms at 133 MHz) | sign-off build 18 |
| Mutants caught | 85% and 70% | 29 of 30, 20 of 20 (A's survivor, which `tests/formal` shows unreachable) | sign-off build 18 |
| Line and branch coverage | 90% each | 99.58% and 99.39% | sign-off build 18 |
| Arbiter patch keeps every register | proved | proved register for register against A's arbiter at one, two and three lanes | `tests/grade/run.sh` |
| Cell area | | 884,081 um2, 60.8% of the core | sign-off build 18 |
| Power, typical corner, workload run | | 75.7 mW, an estimate (typical corner only, activity from a run without cell delays) | sign-off build 18 |

Build 18's miss was one SRAM input whose diode the router joined only through Metal4: the diode
had been legalized 11 um west of the pin, and the pin's Metal2 stub and a 10 um Metal3 wire rose
to a Metal4 wire that came down to the diode. Since then the input diodes stand fixed beside
their pins and the ECO stage holds such joins below Metal4 (section Status). In build 19 the
grade failed sign-off on one net at 317.1 fF against 300 (`place18573/X`) that its second and
last ECO round had left, and the grade now takes a third ECO round: in build 20 that round
started from the same net at 317 fF and split it (runs/signoff_build_20.rst).

The grade's earlier routing runs found three faults of its own steps, fixed in the flow since:
tree buffers fed beside the SRAM taps read up to 335 ps of clock slew, the SRAM feed nets
shared their names with their buffers and lost their parasitics in sign-off's SPEF, and one
spare flop's 343 um Metal2 clock wire kept an antenna ratio of 268 against 200
(runs/grade_first_placement.rst).

## Stepping A: targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV | >= 0 ns | +0.376 ns | sign-off build 20 |
| Setup, shift, slow corner | >= 0 ns | +0.891 ns | sign-off build 20 |
| Setup on the routed layout before the ECO stage | >= 0 ns | +0.378 ns (sign-off's parasitics, first ECO round's start) | sign-off build 20 |
| Hold, every corner, both modes | >= 0 ns | +0.0309 ns (fast); +0.027 ns before the ECO stage | sign-off build 20 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (worst capacitance 288.5 fF of 300) | sign-off build 20 |
| Clock slew at register pins, typical corner | <= 150 ps | 63.6 ps | sign-off build 20 |
| Clock slew at every tree pin, every corner (own check) | <= 250 ps | 150.1 ps on the final layout, 148.1 ps on the routed layout before the ECO stage | sign-off build 20, `scripts/checks/clock_slew` |
| SRAM clock lead over register leaves | 0.3 to 0.6 ns | 0.417 to 0.497 ns | sign-off build 20, `scripts/checks/clock_report` |
| Insertion delay and skew at the registers, slow / fast | for the top's balancing | clk_core 2.356 ns, 0.398 ns / 1.051 ns, 0.170 ns; clk_fab 2.090, 0.014 / 0.930, 0.011; pclk 0.487, 0.025 / 0.209, 0.026 | sign-off build 20, `scripts/checks/clock_report` |
| Static IR drop | <= 3% | 0.25% VDD, 0.13% VSS | sign-off build 20 |
| DRC, LVS, antennas, routing | clean | clean on the kit's main DRC deck; its extra rules and the density rules were not run (sign-off leaves them out above 10,000 cells) | sign-off build 20 |
| Antennas on the GDS, the SRAMs' own metal included (own check) | every gate within 200, up to 220 listed | no marker; 0 SRAM gates joined above Metal3 in the ECO's join report | sign-off build 20, `scripts/checks/antenna_gds` |
| Frame of 1024 x 1024, all six levels, two lanes | <= 1,200,000 cycles | 1,054,665 cycles | sign-off build 20, bench run `workload` |
| Input wait at one pixel a cycle, two lanes | one pixel a cycle sustained, with a few held cycles allowed | none at widths 40 to 1024, and up to 7 cycles a frame at widths 32 and 36 (runs of 1 to 3 cycles at 32 x 512), measured on the RTL. 0 cycles in bench runs `workload` and `sizes` and at every width in `python3 model/schedule.py` | bench runs `workload` and `sizes`; a simulation of the RTL outside the bench at widths 32 to 1024 (*Pyramid engine specification*, section Scheduling model results) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, shown unreachable by `tests/formal`) | sign-off build 20 |
| Line and branch coverage | 90% each | 99.58% and 99.39% | sign-off build 20 |
| Size | at most 1.5 times 38,500 logic cells | 38,126 logic cells, 48,507 cells with synthesis buffers (`synth_cells`) | sign-off build 20 |
| Die area | <= 3,483,000 um2 | 3,482,966 um2 (2350.56 x 1481.76 um, 1.59:1) | sign-off build 20 |
| Starting utilization | 52% | 52.1% (60.6% at sign-off, 875,862 um2 of cells) | sign-off build 20 |
| Spare cells | >= 2% of cell area, each kind within 100 um | 3.60%, worst 85.4 um | sign-off build 20, `scripts/checks/spares` |
| Other own checks | pass | rounding hook +2.746 ns with the tie cut; 12 scan chains of 6,092 flops shift intact; no unknown control output in the four-state netlist run; nothing on TopMetal2 | sign-off build 20 |
| Power, typical corner, workload run | | 67.1 mW, an estimate (typical corner only, activity from a run without cell delays) | sign-off build 20 |

## Stepping B: targets and results

Stepping B is A's final layout with two metal-only changes from spare cells: the lanes round
half to even, and `STATUS.INPUT_OVERRUN` is a sticky bit set while the input is held off with
data pending and cleared by writing 1 (*Pyramid engine specification*, section Stepping B).
Stepping B passes sign-off and every own check in sign-off build 20. It meets every target of
A (setup +0.376 ns, hold +0.0309 ns, IR drop 0.25%, the bench at 1,054,665 frame cycles, 29 of
30 and 20 of 20 mutants, no antenna marker on the GDS) and its own:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Antennas | every net within the rule | clean; ECO's own check finds 0 violations; no SRAM gate joined above Metal3; `antenna_gds` finds no marker with the SRAMs' own metal | sign-off build 20 |
| Gates for each change, from spares | <= 30 | rounding 0 gates (two spare tie-low nets), overrun 5 (four gates and one spare scan flop) | sign-off build 20 |
| Cells placed, moved or removed | none | none moved; the reused flop is counted once removed and once added for its rename (goals bound 1 each) | sign-off build 20, `frozen` and `goals` |
| Base layers against A | no change below Metal1 | sign-off's `frozen` passes; the own XOR finds 0 shapes differing on 256 layers | sign-off build 20, `scripts/checks/base_xor` |
| Routing limited to the changed nets | only the changed nets | 14 nets rerouted (`frozen`): the changed nets alone, with no held net released; the ECO stage proves every other net's wires equal to A's | sign-off build 20, runs/stepping_b_held_route.rst |
| Equivalence with the patched RTL | proved | `equiv` passes against the netlist synthesized from the patched RTL | sign-off build 20 |
| Bench with B's expected data | passes | every run passes on the RTL and both netlists | sign-off build 20 |
| B's two changes on their own benches | pass | 9,000 lane results and 53 overrun checks pass on B's and A's RTL | `tests/stepping_b/run.sh` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off build 20 |
| Spare cells | exempt | 3.59%, worst 108.2 um, 4 spares counted in use (reported, not judged) | sign-off build 20, `scripts/checks/spares --stepping b` |
| Scan shift, four-state check and base-layer XOR on B (own checks) | pass | 12 chains of 6,092 flops shift intact; no unknown control output; 0 shapes differ below Metal1 | sign-off build 20 |

## Open items and weaknesses

signoff/pending holds one row of the project's own: the speed grade's final layout of build 20
has not been judged. These are written down as left open or not done:

- The speed grade `pyr_top_133` is not signed off and release 1.2 is not declared (section Speed
  grade pyr_top_133).
- The ECO stage holds an SRAM gate below Metal4 only after the detailed router has joined it
  higher: the first detailed route does not know of the rule, and 9 gates in A and 9 in the
  grade were joined at Metal4 in build 20 before the ECO mended them. If the hold fails, the
  stage warns (FLW 937 or FLW 943) and goes on; `antenna_gds` then judges the GDS. The hold
  was tried on these two layouts and on the kit's small gcd example only. The join report
  counts a miss above Metal3 whether or not the ratio breaks the rule, so it asks for more than
  the rule does.
- Stepping B's ECO reports the SRAM joins and mends none, since it keeps A's wires: B's 14
  rerouted nets carry no SRAM gate joined above Metal3 in build 20, but nothing in B's flow
  would mend one.
- Sign-off's antenna check reads the SRAMs through their abstracts and cannot see their own
  metal, and the kit's antenna deck counts a diode joined on any layer as protecting them all.
  The own check `antenna_gds` stands in for both. It is no sign-off check, and its bound of 220
  against the limit of 200 is the project's choice (*Own checks*, section Antenna ratios on the
  GDS).
- Release 1.1's layouts break the antenna rule at one SRAM input, as measured on their GDS with
  a stricter copy of the kit's deck (section Status). No release has been declared since.
- Sign-off build 20 is no single `make signoff` from an empty folder: its stages up to the
  routed layouts were built by a first attempt at the commit before, and after A's sign-off the
  remaining runs were started by hand (section Status). The hand-off views were not built from
  it. No commit since 18b6807 has been shown to pass one whole `make signoff`.
- The kit's extra DRC rules, its density rules and metal fill were not run in sign-off, which
  leaves the extra rules out of a release of over 10,000 cells. One trial run of the extra
  rules on build 17's final GDS of A was stopped by its 3-hour time-out. By then five of their
  six decks had finished with no marker, and the latch-up deck had not finished
  (runs/signoff_build_17.rst). They have not been run on the layouts of builds 18 or 20.
- The proof that `frame_done` comes only with the arbiter idle (`tests/formal`, task
  `done_after_grants`) is an induction proof of safety at two lanes with `scan_en` at 0. It
  does not show that `frame_done` is ever reached (runs/formal_counters.rst).
- The input that a narrow frame takes with the output stalled is given in the interface as a
  lower bound of 4 rows plus the skid buffer. The counts for 32- and 64-pixel frames (54 and
  78 beats) are measured, not derived (runs/stepping_b_bench.rst).
- The scheduling model gives no input wait at any width, but the RTL holds frames 32 and 36
  pixels wide off for up to 7 cycles a frame, so the model does not reproduce the RTL there.
  No frame in which the bench checks for input wait shows it (*Pyramid engine
  specification*, section Scheduling model results).
- B's held route can release held neighbours of the changed nets and route them again. In
  builds 18 and 20 it released none; in build 17 it released 2.

## Cell count and outline

The cell count at the first synthesis was 38,478 logic cells at two lanes, against the
earlier estimate of 31,000, and the specification's planned size is now 38,500 cells. Sign-off
counts 38,126 logic cells in the netlist of sign-off build 20, and 48,507 with the synthesis
buffers (`synth_cells`), which the floorplan step removes. One lane (29,976 cells) would take
1.68 million cycles a frame and could not take one pixel a cycle, so the design stays at two
lanes (runs/synthesis_lanes.rst).

The RTL was frozen at 7708444, and the outline was fixed then from its synthesized area:
1,205,201 um2 of eight SRAMs and 576,907 um2 of standard cells without the synthesis buffers,
at 52% utilization and about 1.6:1. One change followed with a report as its reason: at c67af9d
the vertical filter registers the source words and the row set once more beside its column
sums, because the wire from the SRAM channels to the sums was the worst setup class of the
routed layout (runs/clock_branches.rst). The flow keeps the RTL-freeze core since then.

| Figure | Value |
|---|---|
| Die | 2350.56 x 1481.76 um, 3,482,966 um2 (`die_area_um2` of sign-off) |
| Core | 2341.92 x 1466.64 um, 3,434,754 um2 |
| Utilization at the start | 51.9% at RTL freeze, 52.1% with the filter's register stage |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pyr_coef_pkg.sv` is generated by `model/coefficients.py` |
| tb/ | The self-checking top-level testbench |
| tests/ | `cases/`, the testbench's expected data, generated by `tests/make_cases.py`; `xcheck/`, the four-state reset check; `counters/`, the counter-end run; `stepping_b/`, the benches of B's two changes on B's and A's RTL; `formal/`, the proofs of the arbiter branch, the counters, the input writer's frame start and the engine's frame end; `grade/`, the proof of the speed grade's arbiter patch against A's arbiter |
| eco/ | Stepping B's RTL and bench changes, as patches that `make stepping-b-rtl` applies to a copy |
| grade/ | The speed grade's timing patches, which `make grade-rtl` applies to a copy |
| model/ | The bit-exact reference model and the cycle-level scheduling model |
| doc/ | The specification (`plan.rst`), the interface, the integration notes and the design review |
| flow/ | Constraints by mode, the ORFS configuration, the project's Tcl hooks, A's ECO stage (`flow/scripts/eco.tcl`), B's metal-only ECO (`flow/scripts/eco_b.tcl`, with its held route in `flow/scripts/eco_b_route.tcl`), the hand-off scripts, and the pin order, supply pins and spare maps that the flow writes |
| scripts/ | The floorplan check and the project's own layout checks |
| signoff/ | The sign-off configurations of A (`pyr_top.toml`), B (`pyr_top_b.toml`) and the speed grade (`pyr_top_133.toml`), the specification's limits of A and of the grade, the IR feed points and the open items (`pending`) |
| runs/ | The runs table, one record for each run that decided something, the layout pictures, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's installed tools: the sign-off command `signoff`, which is
the project's sign-off and judges every result; OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys; Verilator; Icarus Verilog; KLayout; Python 3 with NumPy; SymbiYosys
with z3 and Yices for the proofs in tests/formal; and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the testbench with coverage and mutants under `signoff run --only`, the
testbench on stepping B's patched RTL, the four-state reset check, the counter-end run, the
benches of B's two changes (`tests/stepping_b/run.sh`, runs/stepping_b_bench.rst) and the proof
of the grade's arbiter patch (`tests/grade/run.sh`) on the RTL, A's flow through global
placement with its checks, and `signoff run --early` on the placed database. Beside them, on
four cores of its own, it runs the speed grade's bench and its flow through global placement
with the same checks and its own `--early` run. From a clean clone with an empty HOME it passed
at 68bc86c in 35 min 42 s, on 6 cores for A's part and 4 for the grade's, with a seven-thread
flow run of the grade beside it. The grade's part ended after 19 min. Before the grade was
added it passed in 24 min 27 s on 6 cores at f057ef5, with sign-off build 17 beside it. The
proofs (`tests/formal/run.sh`, four tasks, 33 min 47 s with flow runs beside them,
runs/formal_counters.rst) run outside CI.

`make signoff` builds stepping A from its sources to GDS in build/pyr_top and runs the ECO stage
on the routed layout (build/pyr_top/eco), with the speed grade's flow beside it from the start
on seven threads (build/pyr_top_133, `make grade`). Then come A's sign-off run, the grade's
sign-off run, stepping B's metal-only ECO (build/pyr_top_b) beside those two, B's sign-off run
with the grade's own checks (`make own-checks-133`) beside it, A's and B's own checks (`make
own-checks`) and the hand-off views of all three levels (`make handoff`, into build/handoff).
Without the grade it took 2 h 49 min on 8 cores for sign-off build 15, and 3 h 36 min for build
17, with CI and a trial of the kit's extra DRC rules beside it. With the grade, on 15 cores,
build 18 took 4 h 5 min from synthesis to the last hand-off view: 30 min to global routing, then
3 h 35 min of `make signoff` (runs/signoff_build_18.rst). `make place` stops at the placed design, and `make grade-place` and `make grade-stage
STAGE=global-route` stop the grade at placement and global routing. Every stage reruns when the
content of its inputs changes.
