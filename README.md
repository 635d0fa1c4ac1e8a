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

The picture is the final layout of sign-off build 12 (runs/runs.csv), drawn from its GDS: the two
SRAM stacks (grey) at the west and east, the engine between them, and the wiring by layer, with
Metal5 (red) carrying the line-buffer buses and the feedthrough over the SRAMs and TopMetal1
(violet) the supply straps. The placed layout with the spare grid is in runs/pyr_top_placed.png.

## Status

The RTL is frozen (see below). The design is routed and the sign-off command passes it:
`SIGNOFF PASS` on the final layout of sign-off build 12, in both modes and at every corner with
extracted parasitics, against the figures recorded in runs/signoff.csv. Every one of the
project's own checks passes on that layout too, and nothing stands in signoff/pending. Build 12
is the routed layout of sign-off build 9 (a clean checkout built with `make signoff`) with the
ECO stage, the sign-off run and the own checks run again by `make signoff` at commit 3cca3ff,
after the ECO stage changed. No build of this commit has started from an empty folder, so the
whole `make signoff` from a clean checkout has run only for build 9's inputs, whose stages
before the ECO are unchanged since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV | >= 0 ns | +0.034 ns (clk_core, capture register to vertical filter) | sign-off build 12 |
| Setup, shift, slow corner | >= 0 ns | +1.108 ns (reset recovery bound) | sign-off build 12 |
| Hold, fast corner, both modes | >= 0 ns | +0.029 ns | sign-off build 12 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no pin over | sign-off build 12 |
| Clock slew at register pins, typical corner | <= 150 ps | 99.6 ps | sign-off build 12 |
| Clock slew at every tree pin, every corner (own check) | <= 250 ps | 185.4 ps | sign-off build 12, `scripts/checks/clock_slew` |
| Clock slew at every tree pin, typical corner (own check) | 150 ps, the tree's target | 120.7 ps | sign-off build 12, `scripts/checks/clock_slew` |
| SRAM clock lead over register leaves | 0.3 to 0.6 ns | 0.411 to 0.508 ns | sign-off build 12, `scripts/checks/clock_report` |
| Static IR drop | <= 3% | 0.99% VDD, 0.19% VSS | sign-off build 12 |
| DRC, LVS, antennas, routing | clean | clean on the kit's main DRC deck; its extra rules and the density rules were not run (sign-off leaves them out above 10,000 cells) | sign-off build 12 |
| Frame of 1024 x 1024, all six levels, two lanes | <= 1,200,000 cycles | 1,054,664 cycles | bench run `workload` |
| Input wait at one pixel a cycle, two lanes | none | 0 cycles at every width from 32 to 1024 | `python3 model/schedule.py`; bench runs `workload` and `sizes` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, explained in the specification) | sign-off build 12 |
| Line and branch coverage | 90% each | 99.6% and 99.4% | sign-off build 12, and CI |
| Starting utilization | 52% | 51.9% (60.1% at sign-off) | sign-off build 12 |
| Outline | about 1.6:1, wide side north-south | die 2350.56 x 1481.76 um (1.59:1) | sign-off build 12 |
| Spare cells | >= 2% of cell area, each kind within 100 um | 3.67%, worst 85.2 um | sign-off build 12, `scripts/checks/spares` |
| Power, typical corner, workload run | | 64.3 mW, an estimate (typical corner only, activity from a run without cell delays) | sign-off build 12 |

The cell count at the first synthesis was 38,478 logic cells at two lanes, against the
planned 31,000. One lane (29,976 cells) would take 1.68 million cycles a frame and could not
take one pixel a cycle, so the design stays at two lanes (runs/synthesis_lanes.rst).

## RTL freeze

The RTL is frozen at commit 7708444. Its function last changed at f9777fd, and 7708444 only
rewords two file headers. From here on an RTL change needs a reason from a report, a review or
a failing test.

Synthesis of the frozen RTL gives 1,865,610 um2: 1,205,201 um2 of eight SRAMs and 660,409 um2
of standard cells. The floorplan step removes the synthesis buffers, since repair adds its own,
which leaves 576,907 um2 of standard cells. With the SRAMs that is 1,782,108 um2, and at 52%
utilization and about 1.6:1 it gives this outline:

| Figure | Value |
|---|---|
| Die | 2350.56 x 1481.76 um, 3,482,966 um2 (`die_area_um2` of sign-off) |
| Core | 2341.92 x 1466.64 um, 3,434,754 um2 |
| Utilization at the start | 51.9% |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pyr_coef_pkg.sv` is generated by `model/coefficients.py` |
| tb/ | The self-checking top-level testbench |
| tests/ | `cases/`, the testbench's expected data, generated by `tests/make_cases.py`; `xcheck/`, the four-state reset check |
| model/ | The bit-exact reference model and the cycle-level scheduling model |
| doc/ | The specification (`plan.rst`), the interface, the integration notes and the design review |
| flow/ | Constraints by mode, the ORFS configuration, the project's Tcl hooks and the ECO stage (`flow/scripts/eco.tcl`) |
| scripts/ | The floorplan check and the project's own layout checks |
| signoff/ | The sign-off configuration, the specification's limits, the IR feed points and the open items (`pending`) |
| runs/ | The runs table, one record for each run that decided something, the layout pictures, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's installed tools: the sign-off command `signoff`, which is
the project's sign-off and judges every result; OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys; Verilator; Icarus Verilog; KLayout; Python 3 with NumPy; and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the testbench with coverage and mutants under `signoff run --only`, the
four-state reset check on the RTL, the flow through global placement with its checks, and
`signoff run --early` on the placed database.

`make signoff` builds the design from its sources to GDS in build/pyr_top, runs the ECO stage
on the routed layout (build/pyr_top/eco), then the whole sign-off run and the project's own
checks (`make own-checks`). It took 1 hour 50 minutes on 8 cores for sign-off build 9, about an hour of it to the
routed layout.
`make place` stops at the placed design. Every stage reruns when the content of its inputs changes.
