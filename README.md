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

The picture is the final layout of stepping A from sign-off build 14 (runs/runs.csv), drawn from
its GDS: the two SRAM stacks (grey) at the west and east, the engine between them, and the wiring
by layer, with Metal5 (red) carrying the line-buffer buses and the feedthrough over the SRAMs and
TopMetal1 (violet) the supply straps. The placed layout with the spare grid is in
runs/pyr_top_placed.png.

## Status

Neither stepping is signed off yet, because the clock tree of A's routed layout still misses
the clock-path slew limit at one west-column buffer before the ECO stage, which the project's
own check holds it to. Sign-off itself passes on both steppings' final layouts.

Sign-off build 14 is one `make signoff` from an empty build folder on a clean clone of fee3d65
(runs/signoff_build_14.rst). Its first sign-off run failed on a loop that the ECO stage's
scan-port buffer made through `scan_out[10]`. The stage was mended at 3d05daa and the same
folder was run again from the ECO stage on, with every earlier stage unchanged by its content
stamps. The two stale capacitance rows then left the open items at 87a6546, and sign-off ran
once more on the same build at that commit.

- Stepping A: `SIGNOFF PASS` at 87a6546, 29 checks passing on the build's final layout. At
  3d05daa the only failing item was the stale pending row.
- Stepping B: `SIGNOFF PASS` at 87a6546, 30 checks passing, among them equivalence with the
  patched RTL, the frozen placement and base layers, and B's bench.
- Own checks: all pass on A's final layout (clock slew 152.7 ps worst), and B's scan shift,
  four-state check and base-layer XOR pass on B's. The clock-slew check
  of A's routed layout before the ECO stage fails at 382.3 ps, at the routing stage's halfway
  buffer on the west column's `clk_core` branch.
- The pre-ECO clock miss stands in signoff/pending. It is in the west edge column, where the
  `ftw_data` port nets use up the vertical tracks and the clock branch detours past the SRAM
  stack (runs/long_wires.rst). Three attempts moved it along the branch. Edge pins one row apart
  (f6d76b4) read 148.7 ps before any ECO in a scratch build (runs/pin_pitch.rst). That change
  moves the west and east pins, and it is the one difference in build inputs between build 14
  and HEAD; no clean build of it has been made yet.
- Release 1.0 is not declared. The pin change alters the interface, so the release waits for
  one clean build of it.

What changed in this build: the ECO stage reads its slew and capacitance misses from the full
check list, because the timer's violator list compares with a tolerance and left out build
13's 300.3 fF pin; the routing stage mends long clock and signal wires after its hold repair;
B's ECO writes B's chain report, and B's final netlist gets the scan shift and the four-state
check.

## Stepping A: targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV | >= 0 ns | +0.501 ns | sign-off build 14 |
| Setup, shift, slow corner | >= 0 ns | +0.668 ns | sign-off build 14 |
| Setup on the routed layout before the ECO stage | >= 0 ns | +0.513 ns (sign-off's parasitics, first ECO round's start) | sign-off build 14 |
| Hold, every corner, both modes | >= 0 ns | +0.0326 ns (fast) | sign-off build 14 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over | sign-off build 14 |
| Clock slew at register pins, typical corner | <= 150 ps | 59.8 ps | sign-off build 14 |
| Clock slew at every tree pin, every corner (own check) | <= 250 ps | 152.7 ps on the final layout; 382.3 ps at the west column's halfway clock buffer on the routed layout before the ECO stage (listed) | sign-off build 14, `scripts/checks/clock_slew` |
| SRAM clock lead over register leaves | 0.3 to 0.6 ns | 0.425 to 0.495 ns | sign-off build 14, `scripts/checks/clock_report` |
| Insertion delay and skew at the registers, slow / fast | for the top's balancing | clk_core 2.438 ns, 0.519 ns / 1.090 ns, 0.243 ns; clk_fab 2.058, 0.051 / 0.912, 0.023; pclk 0.486, 0.014 / 0.208, 0.015 | sign-off build 14, `scripts/checks/clock_report` |
| Static IR drop | <= 3% | 0.27% VDD, 0.12% VSS | sign-off build 14 |
| DRC, LVS, antennas, routing | clean | clean on the kit's main DRC deck; its extra rules and the density rules were not run (sign-off leaves them out above 10,000 cells) | sign-off build 14 |
| Frame of 1024 x 1024, all six levels, two lanes | <= 1,200,000 cycles | 1,054,665 cycles | sign-off build 14, bench run `workload` |
| Input wait at one pixel a cycle, two lanes | none | 0 cycles | bench runs `workload` and `sizes`; `python3 model/schedule.py` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, shown unreachable by `tests/formal`) | sign-off build 14 |
| Line and branch coverage | 90% each | 99.58% and 99.39% | sign-off build 14 |
| Size | at most 1.5 times 38,500 logic cells | 38,126 logic cells, 48,507 cells with synthesis buffers (`synth_cells`) | sign-off build 14 |
| Die area | <= 3,483,000 um2 | 3,482,966 um2 (2350.56 x 1481.76 um, 1.59:1) | sign-off build 14 |
| Starting utilization | 52% | 52.1% (60.5% at sign-off, 872,676 um2 of cells) | sign-off build 14 |
| Spare cells | >= 2% of cell area, each kind within 100 um | 3.61%, worst 88.5 um | sign-off build 14, `scripts/checks/spares` |
| Other own checks | pass | rounding hook +2.595 ns with the tie cut; 12 scan chains of 6,092 flops shift intact; no unknown control output in the four-state netlist run; nothing on TopMetal2 | sign-off build 14 |
| Power, typical corner, workload run | | 67.6 mW, an estimate (typical corner only, activity from a run without cell delays) | sign-off build 14 |

## Stepping B: targets and results

Stepping B is A's final layout with two metal-only changes from spare cells: the lanes round
half to even, and `STATUS.INPUT_OVERRUN` is a sticky bit set while the input is held off with
data pending and cleared by writing 1 (doc/plan.rst, Stepping B). It meets every target of A
above (setup +0.493 ns, hold +0.0326 ns, IR drop 0.27%, the bench at 1,054,665 frame
cycles, 29 of 30 and 20 of 20 mutants). It is built on A's final layout, so
A's pre-ECO clock miss stands for it too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Gates for each change, from spares | <= 30 | rounding 0 gates (two spare tie-low nets), overrun 5 (four gates and one spare scan flop) | sign-off build 14, runs/signoff_build_14.rst |
| Cells placed, moved or removed | none | none moved; the reused flop is counted once removed and once added for its rename (goals bound 1 each) | sign-off build 14, `frozen` and `goals` |
| Base layers against A | no change below Metal1 | sign-off's `frozen` passes; the own XOR finds 0 shapes differing on 256 layers | sign-off build 14, `scripts/checks/base_xor` |
| Equivalence with the patched RTL | proved | `equiv` passes against the netlist synthesized from the patched RTL | sign-off build 14 |
| Bench with B's expected data | passes | 12 runs pass on the RTL and both netlists | sign-off build 14 |
| Spare cells | exempt | 3.60%, worst 106.6 um, 4 spares counted in use (reported, not judged) | sign-off build 14, `scripts/checks/spares --stepping b` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off build 14 |
| Scan shift and four-state check on B's netlist (own checks) | pass | 12 chains of 6,092 flops shift intact; no unknown control output | sign-off build 14 |

## Cell count and outline

The cell count at the first synthesis was 38,478 logic cells at two lanes, against the
earlier estimate of 31,000, and the specification's planned size is now 38,500 cells. Sign-off
counts 38,126 logic cells in the netlist of sign-off build 14, and 48,507 with the synthesis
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
| tests/ | `cases/`, the testbench's expected data, generated by `tests/make_cases.py`; `xcheck/`, the four-state reset check; `counters/`, the counter-end run; `formal/`, the proofs of the arbiter branch, the counters and the input writer's frame start |
| eco/ | Stepping B's RTL and bench changes, as patches that `make stepping-b-rtl` applies to a copy |
| model/ | The bit-exact reference model and the cycle-level scheduling model |
| doc/ | The specification (`plan.rst`), the interface, the integration notes and the design review |
| flow/ | Constraints by mode, the ORFS configuration, the project's Tcl hooks, A's ECO stage (`flow/scripts/eco.tcl`), B's metal-only ECO (`flow/scripts/eco_b.tcl`), the hand-off scripts, and the pin order, supply pins and spare maps that the flow writes |
| scripts/ | The floorplan check and the project's own layout checks |
| signoff/ | The sign-off configurations of A (`pyr_top.toml`) and B (`pyr_top_b.toml`), the specification's limits, the IR feed points and the open items (`pending`) |
| runs/ | The runs table, one record for each run that decided something, the layout pictures, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's installed tools: the sign-off command `signoff`, which is
the project's sign-off and judges every result; OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys; Verilator; Icarus Verilog; KLayout; Python 3 with NumPy; SymbiYosys
with z3 for the proofs in tests/formal; and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the testbench with coverage and mutants under `signoff run --only`, the
testbench on stepping B's patched RTL, the four-state reset check and the counter-end run on
the RTL, the flow through global placement with its checks, and `signoff run --early` on the
placed database. From a clean clone with an empty HOME it passed in 26 min 43 s on 4 cores at
b6ec295, with the last stages of sign-off build 14 running beside it (17 min 21 s on 5 cores at
8a50a1a, with the machine free). The commits after b6ec295 change only records and documents. The proofs (`tests/formal/run.sh`, three tasks, about 20 minutes on the RTL of
fee3d65, runs/formal_counters.rst) run outside CI.

`make signoff` builds stepping A from its sources to GDS in build/pyr_top, runs the ECO stage
on the routed layout (build/pyr_top/eco), then stepping B's metal-only ECO (build/pyr_top_b)
beside A's sign-off run, B's sign-off run, the project's own checks (`make own-checks`) and
the hand-off views of both steppings (`make handoff`, into build/handoff). It took 2 hours 25 minutes on 8
cores for sign-off build 13; build 14 ran in two parts, 2 h 36 min to A's first sign-off run and
2 h 5 min from the ECO stage on. `make place` stops at the placed design. Every stage reruns when
the content of its inputs changes.
