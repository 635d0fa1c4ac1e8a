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

The picture is the final layout of stepping A from sign-off build 16 (runs/runs.csv), whose
database build 17 repeats byte for byte, drawn from its GDS: the two SRAM stacks (grey) at the
west and east, the engine between them, and the wiring by layer, with Metal5 (red) carrying the
line-buffer buses and the feedthrough over the SRAMs and TopMetal1 (violet) the supply straps.
The placed layout with the spare grid is in runs/pyr_top_placed.png.

## Status

Release 1.1 is commit d997271 (tag v1.1), and both steppings are signed off there. `make
signoff` from an empty build folder on a clean clone of f057ef5 (sign-off build 17) gave
`SIGNOFF PASS` for stepping A and for stepping B. `signoff run --release` at d997271, which
adds only build 17's recorded figures and documents, passes on both. Release 1.0 (c8d1926,
tag v1.0) signed off A alone. Its B missed the antenna rule on one net.

Sign-off build 17 is one `make signoff` from an empty build folder on a clean clone of f057ef5
(runs/signoff_build_17.rst). It built stepping A from its sources to GDS with its ECO stage,
stepping B's metal-only ECO, both sign-off runs, every own check and the hand-off views of
both steppings:

- Stepping A: `SIGNOFF PASS`, and every own check passes. A's inputs have not changed since
  build 15, and A gave build 15's and 16's figures again.
- Stepping B: `SIGNOFF PASS`, and every own check passes. B's ECO now routes only its changed
  nets. A second router session holds every other net, with its patch rectangles, as fixed
  wiring, and B's wires are copied back from it. Where a held net blocks the route at a pin,
  that net is released and routed with them (runs/stepping_b_held_route.rst). Sign-off counts
  16 nets rerouted: the 14 changed nets and 2 released neighbours. Build 16 rerouted 204 nets
  for the same 14 changes and left `net17503` over the antenna rule.
- signoff/pending is empty.

Since release 1.1, the hand-off copy of each GDS is written with fixed header times, so that a
rebuild from the same database repeats its SHA-256, and the hand-off records give that checksum
beside the database's (runs/handoff_gds_checksum.rst; A e1a5032c1f376417, B fcdf4baf2dec1123).
The engine's proof that `frame_done` comes only with the arbiter idle now discharges the
assumption of the input writer's proof (runs/formal_counters.rst). The speed grade
`pyr_top_133` is in progress and not signed off (below).

## Speed grade pyr_top_133

The speed grade `pyr_top_133` is stepping A closed with `clk_core` at 7.5 ns (133.3 MHz) in A's
outline and pins, so that the chip can take it in A's place (*Pyramid engine specification*,
section Speed grade at 133 MHz). Its sources are A's RTL with the timing patches of `grade/`
applied to a copy, its constraints are in `flow/constraints/pyr_top_133`, its flow is A's with
`flow/config_133.mk`, and `signoff/pyr_top_133.toml` includes the specification's locked
limits for it. `make signoff` builds it beside A from the start.

The grade is not signed off and release 1.2 is not declared. No routed layout of the grade has
yet passed sign-off, and one `make signoff` from an empty build folder on a clean clone, which
builds A, B and the grade, has not been run. What stands so far:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every run of the bench list, on the grade's RTL | passes | 17 of 17 items pass; 1,054,665 frame cycles | grade rtl checks (`signoff run --only lock,design,bench,mutants,coverage`) |
| Frame at two lanes, input wait | <= 1,200,000 cycles, none | 1,054,665 cycles (9.0 ms at 133 MHz); 0 cycles of input wait in `python3 model/schedule.py`, whose policy the patch does not change | grade rtl checks |
| Mutants caught | 85% and 70% | 29 of 30, 20 of 20 (A's survivor, which `tests/formal` shows unreachable) | grade rtl checks |
| Line and branch coverage | 90% each | 99.58% and 99.39% | grade rtl checks |
| Arbiter patch keeps every register | proved | proved register for register against A's arbiter at one, two and three lanes | `tests/grade/run.sh` |
| Worst path of each class at placement | recorded | arbiter loop +0.750 ns, SRAM read -0.015 ns with ideal clocks (the lead comes with the tree), vertical filter +1.062 ns, `m_axis_tready` to the packer's gate +1.900 ns (estimates) | grade place 3, runs/grade_first_placement.rst |
| Setup and hold on the routed layout before the ECO stage, sign-off's parasitics | >= 0 ns | setup +0.264 ns (the 7.0 ns handshake bound), clk_core +0.630 ns; hold -0.006 ns at one SRAM data input, left to the ECO stage; antenna clean | grade route 3 sign-off trial (`--only parasitics,slack,antenna`) |
| SRAM lead against its own capture registers, slow | >= 0.5 ns with derates | 0.660 to 0.785 ns at the clock step, early derate against late (estimate, placement parasitics) | grade route 1 |

The grade's routing runs found three faults of its own steps, now fixed in the flow: tree buffers
fed beside the SRAM taps read up to 335 ps of clock slew, the SRAM feed nets shared their names
with their buffers and lost their parasitics in sign-off's SPEF, and one spare flop's 343 um
Metal2 clock wire kept an antenna ratio of 268 against 200 (runs/grade_first_placement.rst).
The third routing run (grade route 3) routed with no violation and no antenna violation
after two rounds of diode repair. Sign-off's parasitics, slack and antenna checks on that layout,
before any ECO, met setup at every corner and missed hold by 6 ps at one endpoint. Its ECO stage
and full sign-off have not been run.

## Stepping A: targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV | >= 0 ns | +0.445 ns | sign-off build 17 |
| Setup, shift, slow corner | >= 0 ns | +0.946 ns | sign-off build 17 |
| Setup on the routed layout before the ECO stage | >= 0 ns | +0.448 ns (sign-off's parasitics, first ECO round's start) | sign-off build 17 |
| Hold, every corner, both modes | >= 0 ns | +0.0344 ns (fast); +0.006 ns before the ECO stage | sign-off build 17 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over | sign-off build 17 |
| Clock slew at register pins, typical corner | <= 150 ps | 58.1 ps | sign-off build 17 |
| Clock slew at every tree pin, every corner (own check) | <= 250 ps | 148.6 ps on the final layout, 148.7 ps on the routed layout before the ECO stage | sign-off build 17, `scripts/checks/clock_slew` |
| SRAM clock lead over register leaves | 0.3 to 0.6 ns | 0.404 to 0.501 ns | sign-off build 17, `scripts/checks/clock_report` |
| Insertion delay and skew at the registers, slow / fast | for the top's balancing | clk_core 2.358 ns, 0.407 ns / 1.051 ns, 0.166 ns; clk_fab 2.088, 0.040 / 0.928, 0.023; pclk 0.486, 0.027 / 0.209, 0.026 | sign-off build 17, `scripts/checks/clock_report` |
| Static IR drop | <= 3% | 0.25% VDD, 0.13% VSS | sign-off build 17 |
| DRC, LVS, antennas, routing | clean | clean on the kit's main DRC deck; its extra rules and the density rules were not run (sign-off leaves them out above 10,000 cells) | sign-off build 17 |
| Frame of 1024 x 1024, all six levels, two lanes | <= 1,200,000 cycles | 1,054,665 cycles | sign-off build 17, bench run `workload` |
| Input wait at one pixel a cycle, two lanes | one pixel a cycle sustained, with a few held cycles allowed | none at widths 40 to 1024, and up to 7 cycles a frame at widths 32 and 36 (runs of 1 to 3 cycles at 32 x 512), measured on the RTL. 0 cycles in bench runs `workload` and `sizes` and at every width in `python3 model/schedule.py` | bench runs `workload` and `sizes`; a simulation of the RTL outside the bench at widths 32 to 1024 (*Pyramid engine specification*, section Scheduling model results) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, shown unreachable by `tests/formal`) | sign-off build 17 |
| Line and branch coverage | 90% each | 99.58% and 99.39% | sign-off build 17 |
| Size | at most 1.5 times 38,500 logic cells | 38,126 logic cells, 48,507 cells with synthesis buffers (`synth_cells`) | sign-off build 17 |
| Die area | <= 3,483,000 um2 | 3,482,966 um2 (2350.56 x 1481.76 um, 1.59:1) | sign-off build 17 |
| Starting utilization | 52% | 52.1% (60.4% at sign-off, 870,832 um2 of cells) | sign-off build 17 |
| Spare cells | >= 2% of cell area, each kind within 100 um | 3.62%, worst 85.4 um | sign-off build 17, `scripts/checks/spares` |
| Other own checks | pass | rounding hook +2.782 ns with the tie cut; 12 scan chains of 6,092 flops shift intact; no unknown control output in the four-state netlist run; nothing on TopMetal2 | sign-off build 17 |
| Power, typical corner, workload run | | 67.1 mW, an estimate (typical corner only, activity from a run without cell delays) | sign-off build 17 |

## Stepping B: targets and results

Stepping B is A's final layout with two metal-only changes from spare cells: the lanes round
half to even, and `STATUS.INPUT_OVERRUN` is a sticky bit set while the input is held off with
data pending and cleared by writing 1 (*Pyramid engine specification*, section Stepping B).
Stepping B is signed off in sign-off build 17. It meets every target of A (setup +0.445 ns,
hold +0.0344 ns, IR drop 0.25%, the bench at 1,054,665 frame cycles, 29 of 30 and 20 of 20
mutants) and its own:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Antennas | every net within the rule | clean; ECO's own check finds 0 violations | sign-off build 17 |
| Gates for each change, from spares | <= 30 | rounding 0 gates (two spare tie-low nets), overrun 5 (four gates and one spare scan flop) | sign-off build 17 |
| Cells placed, moved or removed | none | none moved; the reused flop is counted once removed and once added for its rename (goals bound 1 each) | sign-off build 17, `frozen` and `goals` |
| Base layers against A | no change below Metal1 | sign-off's `frozen` passes; the own XOR finds 0 shapes differing on 256 layers | sign-off build 17, `scripts/checks/base_xor` |
| Routing limited to the changed nets | only the changed nets | 16 nets rerouted (`frozen`): the 14 changed nets and 2 neighbours released at router markers; the ECO stage proves every other net's wires equal to A's | sign-off build 17, runs/stepping_b_held_route.rst |
| Equivalence with the patched RTL | proved | `equiv` passes against the netlist synthesized from the patched RTL | sign-off build 17 |
| Bench with B's expected data | passes | every run passes on the RTL and both netlists | sign-off build 17 |
| B's two changes on their own benches | pass | 9,000 lane results and 53 overrun checks pass on B's and A's RTL | `tests/stepping_b/run.sh` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off build 17 |
| Spare cells | exempt | 3.61%, worst 108.2 um, 4 spares counted in use (reported, not judged) | sign-off build 17, `scripts/checks/spares --stepping b` |
| Scan shift, four-state check and base-layer XOR on B (own checks) | pass | 12 chains of 6,092 flops shift intact; no unknown control output; 0 shapes differ below Metal1 | sign-off build 17 |

## Open items and weaknesses

Nothing stands in signoff/pending. These are written down as left open or not done:

- The speed grade `pyr_top_133` has no signed-off layout and no `make signoff` of all three
  levels from a clean clone, so release 1.2 is not declared (section Speed grade pyr_top_133).

- The kit's extra DRC rules, its density rules and metal fill were not run in sign-off, which
  leaves the extra rules out of a release of over 10,000 cells. One trial run of the extra
  rules on A's final GDS was stopped by its 3-hour time-out. By then five of their six decks
  had finished with no marker, and the latch-up deck had not finished (runs/signoff_build_17.rst).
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
- B's held route released 2 neighbours of the changed nets and routed them again, so 16 nets
  differ from A's wiring where 14 changed.
- In A's first ECO round, the legalizer moved one split buffer (`eco1_buffer_1`, on `net17623`)
  243 um. Its net runs up the west SRAM stack from y = 480 to 1002 um. The halfway point
  (y = 741 um) falls in the 20 um gap between two SRAMs, which has no rows. The nearest rows lie
  about 240 um away, beside the load, so the buffer went there. Timing and the capacitance
  limits pass on the final layout, and round 2 had nothing to mend.

## Cell count and outline

The cell count at the first synthesis was 38,478 logic cells at two lanes, against the
earlier estimate of 31,000, and the specification's planned size is now 38,500 cells. Sign-off
counts 38,126 logic cells in the netlist of sign-off build 17, and 48,507 with the synthesis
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
17, with CI and a trial of the kit's extra DRC rules beside it. With the grade it has not been
run yet. `make place` stops at the placed design, and `make grade-place` and `make grade-stage
STAGE=global-route` stop the grade at placement and global routing. Every stage reruns when the
content of its inputs changes.
