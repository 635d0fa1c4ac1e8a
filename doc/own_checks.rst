Own checks
==========

Sign-off judges timing, layout, DRC, LVS and the bench, but a few of the block's targets
are outside what it measures. Ten scripts in ``scripts/checks`` cover them on the final
layout. Each one runs from the project's root, prints one line ``CHECK <name> PASS|FAIL
<figure>`` at the end, and exits with 0 on a pass, 1 on a miss and 2 when it cannot run. A
missing file, an unread report line, a tool error or a time-out is never a pass.

The timing scripts read the parasitics that ``signoff run`` extracts for each corner into
``build/signoff/pyr_top/parasitics``, so they run after sign-off and before the next run
empties that folder. Every session loads the kit's Liberty of one corner only, reads the
committed SDC of one mode, and propagates the built tree.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Fails when
   * - ``clock_slew``
     - slew at every clock-network pin, func and shift, slow, typical and fast
     - a pin is over the SDC's ``set_max_transition -clock_path`` (250 ps)
   * - ``clock_report``
     - utilization, insertion delay and skew per clock at slow and fast, SRAM clock lead
     - an SRAM clock pin is not 0.3 to 0.6 ns ahead of the ``clk_core`` leaves at slow
   * - ``spares``
     - spare area share, distance from every logic cell to the nearest spare of each kind
     - the share is under 2%, or a distance is over 100 um
   * - ``rounding_hook``
     - slow-corner setup slack of the rounding stage with each lane's tie-high input cut
     - the slack is negative (a warning under 1 ns)
   * - ``gds_layers``
     - shapes on TopMetal2 and TopVia2, and whose shapes TopMetal1 and TopVia1 hold
     - any TopMetal2 shape, or a TopMetal1 shape that is not on a supply net
   * - ``scan_shift``
     - a shift simulation of the final netlist through all twelve chains
     - a chain's output is not its input delayed by exactly the chain's length
   * - ``xcheck_netlist``
     - a four-state simulation of the final netlist through reset and one 32 x 32 frame
     - a control output is unknown, or the frame does not give its 290 output beats
   * - ``base_xor``
     - stepping B's GDS against stepping A's, flattened, on every layer below Metal1
     - any shape differs
   * - ``sram_lead``
     - the speed grade's SRAM read slack and clock lead against each SRAM's own capture
       registers, derated, at slow and fast
     - a read slack is negative or a lead is under 0.5 ns at slow
   * - ``antenna_gds``
     - cumulative antenna ratios of every gate on the GDS, the SRAMs' own metal and gates
       included, a diode or driver counted only from the layer that joins it
     - a ratio is over 220 against the technology LEF's 200, or another antenna rule of the
       kit's deck has a marker

The command lines, with the defaults that point at ``build/pyr_top/results`` and at
sign-off's parasitics, are these::

    scripts/checks/clock_slew
    scripts/checks/clock_report
    scripts/checks/spares
    scripts/checks/rounding_hook
    scripts/checks/gds_layers
    scripts/checks/scan_shift
    scripts/checks/xcheck_netlist
    scripts/checks/base_xor
    scripts/checks/spares --stepping b
    scripts/checks/scan_shift --netlist build/pyr_top_b/final/6_final.v --chains build/pyr_top_b/final/scan_chains.csv
    scripts/checks/xcheck_netlist --netlist build/pyr_top_b/final/6_final.v
    scripts/checks/antenna_gds
    scripts/checks/antenna_gds --gds build/pyr_top_b/final/6_final.gds --odb build/pyr_top_b/final/6_final.odb
    make own-checks-133

Each takes ``--odb``, ``--gds``, ``--netlist``, ``--chains``, ``--parasitics`` or
``--constraints`` as its inputs need, and ``--out`` for its scratch folder under
``build/checks``. ``--stepping b`` points ``spares`` at stepping B's final layout in
``build/pyr_top_b/final``, and ``base_xor`` compares ``build/pyr_top_b/final/6_final.gds``
with ``build/pyr_top/eco/6_final.gds`` (``--gds`` and ``--reference``). ``clock_slew`` runs
four sessions at a time, and ``scan_shift`` builds with four jobs. ``xcheck_netlist`` reads
``build/pyr_top/eco/6_final.v`` and gives up after 900 s (``--timeout``).

``antenna_gds`` reads ``build/pyr_top/eco/6_final.gds`` and names its markers from the database
beside it (``--odb``); ``make own-checks`` runs it on both steppings beside the other checks.

``make own-checks-133`` runs every check but ``base_xor`` on the speed grade's final layout
(``build/pyr_top_133/eco``), with the parasitics of the grade's sign-off run and its
constraints in ``flow/constraints/pyr_top_133``. ``clock_slew`` runs there twice, on the final
layout and on the routed layout before the grade's ECO stage. ``clock_report`` gives the
grade's tree figures with ``--lead-window report``, which judges no lead window, because the
grade's lead is judged by ``sram_lead`` against each SRAM's own capture registers.

The last two lines run the shift and the four-state check on stepping B's final netlist (their
scratch folders are ``build/checks/scan_shift_b`` and ``build/checks/xcheck_netlist_b``). B's
ECO stage writes B's chain report: A's, with the reused spare flop under the register's name in
its old place. Run with A's chain report on build 13's B netlist, ``scan_shift`` failed as it
should, on the renamed flop:

.. code-block:: text

   FAIL scan flop u_core_regs.status_overrun$_DFF_PN0_ of the netlist is on no chain of the report
   FAIL chain flop g_spare[169].u_spare.u_flop is not a scan flop of the netlist

Clock slew
----------

The timer's own view of the clock network gives the pins: the clock ports, both pins of
every buffer, inverter, gate and mux on a tree, and every register and SRAM clock pin. We
read the larger of the rise and fall slew at each one and compare it with the SDC's
clock-path limit. A limit above the specification's 250 ps fails too. Every register clock
pin must be on a clock network, and every clock net with loads must carry parasitics, or
the check cannot vouch for it. Note that OpenSTA's own ``report_check_types -max_slew``
listed none of the pins that this check finds over the limit on the trial layout below.

The worst figure at the typical corner is printed against the 150 ps that the tree is built
for. It is not judged here, because sign-off already holds clock-pin slew at typical to
150 ps.

``make own-checks`` runs the check a second time on the routed layout before the ECO stage
(``build/pyr_top/results/6_final.odb``), with the parasitics that sign-off extracted from it
for the first ECO round (``build/signoff/eco_start1/parasitics``), into
``build/checks/clock_slew_routed``. The tree has to meet the limit by itself, so a miss there
fails ``make signoff`` even where the ECO stage has mended it.

Clock report
------------

Each arrival is the mean of the early and late rise arrival at the pin, so the 5% derates
cancel out. Insertion delay is that arrival at the register leaves of a clock, and skew is
its spread over them. Clock gates and SRAMs are not leaves. The SRAM clock lead is the mean
``clk_core`` leaf arrival minus the arrival at each ``A_CLK`` and ``B_CLK``. The 0.3 to
0.6 ns window is judged at the slow corner, where the plan derives it from the SRAM's
clock-to-output and hold, and the fast corner is reported. Utilization is given both ways:
cells and SRAMs over the core, as the floorplan counts it, and standard cells over the core
outside the SRAMs.

Spares
------

Spares are the cells inside ``g_spare[*].u_spare``. Their kinds are taken from the master
(inverter, NAND2, NOR2, AOI21, OAI21, MUX2 and scan flop), and a cluster cell of any other
kind but the tie cell fails. The area share counts the spare kinds only, against the area
of every standard cell except fill and decap. A logic cell is every other cell with a signal
output, tie cells and clock buffers included. For each one we take the straight-line
distance between cell centres to the nearest spare of each kind.

A spare is in use once a cell other than a tie cell drives one of its inputs (for the flop,
its ``D`` pin). It then counts as a logic cell, and the check lists it. The check also lists
every cluster cell that no longer has its spare name, such as the flop that stepping B
renames. The specification exempts stepping B from the spare-cell figures, so the result of
``--stepping b`` is reported with B and not held against it.

Stepping B rounding
-------------------

Every lane must have exactly one tie cell matching ``*g_lane*u_lane*u_round_tie*``, and it
must be a tie-high cell that drives a cell. In stepping A the OR that the tie feeds is a
constant, so no path runs through it. We set case analysis 0 on each tie output, as the
metal change of stepping B does, and report the worst setup slack of the paths through the
outputs of the cells that read the tie. The run uses the functional SDC at the slow corner
with that corner's SPEF.

Base layers of stepping B
-------------------------

Stepping B changes metal alone, so every layer below Metal1 must be the same in both GDS
files. The layers come from the kit's own files at run time. Every layer and datatype that
the KLayout layer properties (``libs.tech/klayout/tech/sg13g2.lyp``) name is compared, except
the layer numbers that the layer map (``sg13g2.map``) gives to Metal1 to Metal5, TopMetal1,
TopMetal2 and the vias above Contact. Their pin, label, fill and blockage datatypes go with
them. A layer that either GDS holds and the layer properties do not name is compared too.
MIM and Vmim are not in the map, so they are compared, and the block has no shapes there.

Both top cells are flattened and XORed in tiles of 400 um with four threads. Labels are text
without area and are not compared. The check cannot run without both GDS files and the
kit's two files, with more than one top cell, or when stepping A's GDS has no Activ shape.
On the trial of stepping B in *Stepping B on a trial layout* it passed in 1 min 41 s, with 10
of the 256 compared pairs holding shapes.

GDS layers
----------

Layer numbers come from the kit's layer map (``libs.tech/klayout/tech/sg13g2.map``). Any
shape or label on TopMetal2 or TopVia2 fails. On TopMetal1 and TopVia1, the drawn, pin and
via shapes of the GDS must lie inside the database's shapes of supply nets on those layers
(special wires, their vias and the block pins), and no signal wire of the database may use
TopMetal1. Fill on TopMetal1 is reported and allowed, since it belongs to no net. Sign-off's
routing check judges the database's layers, and this check judges the GDS against it.

Scan shift
----------

The chain lengths come from the flow's chain report (``scan_chains.csv``). Its flops must be
exactly the scan flops of the netlist, with twelve chains of one clock each. The cell models
are written by Yosys from the kit's typical Liberty. Liberty gives no function for the clock
gates, so ``scan_cells.v`` models ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` by hand (a latch
that is open while the clock is low), and the SRAMs are empty shells. Verilator builds the
netlist with ``scan_shift_tb.sv``, which holds ``scan_en`` and ``scan_mode`` at 1, the
resets released and the functional inputs low, and runs all three clocks from one 25 MHz
source. A random bit goes into every ``scan_in`` on each falling edge for twice the longest
chain plus 16 cycles, and bit n must come out of ``scan_out`` at cycle n plus the chain's
length. Initial flop states are random. Where a chain fails, the script also searches for
the delay at which the pattern does arrive, which tells a wrong length from a broken chain.

Four-state netlist simulation
-----------------------------

``xcheck_netlist`` runs the four-state reset testbench of the RTL (``tests/xcheck``) on the
final netlist, through ``tests/xcheck/run.sh`` with ``XCHECK_NETLIST`` set. Icarus simulates
the netlist on the kit's own cell and SRAM models, so every flop and every SRAM word starts
unknown. Fill, decap and antenna cells have empty models and add nothing. The testbench holds
``scan_en``, ``scan_mode`` and ``scan_in`` at 0 and holds all three resets for their minimum
length. It then reads ``ID``, ``CTRL``, ``FRAME_SIZE``, ``STATUS``, ``FRAME_COUNT`` and
``STALL_COUNT``, which must read their reset values, and programs a 32 x 32 frame. It sends
the first four rows with ``m_axis_tready`` low, waits until a beat stands at the output, and
applies ``rst_core_n`` alone for its minimum length. After that reset it reads the six
registers again, programs the frame once more and sends all of it. From 60 ns on, while the
resets are still low, it samples the control outputs at every falling edge of their clock:

- ``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``, ``fte_valid`` and ``ftw_credit``
  at every edge,
- ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tkeep`` and the kept bytes of
  ``m_axis_tdata`` while ``m_axis_tvalid`` is high,
- ``apb_pslverr`` and the read data when an access completes,
- ``fte_data``, ``fte_strb`` and ``fte_last`` while ``fte_valid`` is high.

In the core reset, from its first ``clk_core`` edge, ``m_axis_tvalid`` and ``s_axis_tready``
must be 0. The run passes when no sample is unknown or away from its reset value and the
second frame gives all 290 of its output beats within 100 us. It takes about 20 s on one core.

The kit's flop and latch models change Q in the same time step as their clock, and all their
specify delays are zero. Behind a clock tree of zero-delay buffers a flop at the end of a
longer buffer chain could then take the new Q of the flop that feeds it. We therefore compile
a copy of the models, made in the build folder, in which every flop and latch output has
50 ps of delay. The RTL run uses the same copy for the few kit cells that the RTL instantiates.

A missing reset is found only where the flop would keep its unknown value. A register that
loads a known value at every clock edge during reset is known by the first sample. The resets
therefore start unknown and fall at 0.1 ns, and the four outputs that an asynchronous reset
must clear (``s_axis_tready``, ``apb_pready``, ``fte_valid`` and ``ftw_credit``) are sampled
at 1.0 ns, before any clock edge. ``m_axis_tvalid`` is not sampled there, because *Pyramid
engine interface* (Clocks and resets) requires it low only from the first ``clk_core`` edge
of the reset. Its register loads 0 at that first edge even without a reset, as long as
``m_axis_tready`` is high. The core reset with a beat held at the output catches it instead,
because a register without its reset keeps a beat that was not taken. A register that only a
write loads, such as ``CTRL.ENABLE``, keeps its unknown value until software writes it, and
no control output shows it before then. The testbench therefore reads the six registers
back before it writes any of them. The coefficient tables are not read.

On the final netlist of sign-off build 8 after its ECO stage (52,102 instances with the eight
SRAMs, 5,918 scan flops and 75 clock gates among them) the check passed with 290 output beats, 21 APB accesses
and no unknown sample, in 20 s. It also passed with the unmodified cell models. The testbench
as it is now, with the register reads and the core reset in mid-traffic, passed on the RTL
(290 output beats, 35 APB accesses, 7 s), and on the synthesized and final netlists of a
flow run of the frozen RTL of commit 7708444 without the ECO stage. Both gave 290 output
beats and 34 APB accesses, the synthesized netlist (48,257 cells) in 14 s and the final one
(52,233 cells, 5,918 scan flops) in 26 s.

Results on the trial layout
---------------------------

These results came before the final layout. We routed the flow's first placement (made
with the interim engine RTL, before the horizontal lanes landed) through the flow's clock
tree and routing stages in ``build/checks``, with no timing repair after the tree, and had
sign-off extract its parasitics. Its routing keeps 81 router violations, which none of
these checks depends on.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``clock_slew``
     - FAIL
     - slow: ``clk_fab`` 488.6 ps at a leaf buffer input, ``clk_core`` 319.1 ps at an SRAM
       ``B_CLK``, ``pclk`` 97.2 ps, alike in both modes; typical worst 423.2 ps
   * - ``clock_report``
     - FAIL
     - SRAM lead -0.075 to 0.257 ns at slow (-0.006 to 0.120 at fast), so no advance is built
       yet. Utilization 58.6%.
   * - ``spares``
     - PASS
     - 5.36% of cell area, worst 85.2 um (AOI21 and OAI21) over 44,028 logic cells
   * - ``rounding_hook``
     - cannot run
     - the interim RTL has no ``u_round_tie``. With its own tie cells given by ``--ties``,
       lane 0 keeps 5.906 ns, and the tie of lane 1 drives nothing, which fails.
   * - ``gds_layers``
     - PASS
     - nothing on TopMetal2, 7,628 TopMetal1 and 14,896 TopVia1 shapes, all on VDD and VSS
   * - ``scan_shift``
     - PASS
     - 12 of 12 chains, 2,954 flops, 25 s in all

Insertion delay and skew of the trial tree at the two corners:

=========  ======  =====================  ===========  =====================  ===========
Clock      Leaves  Insertion, slow (ns)   Skew, slow   Insertion, fast (ns)   Skew, fast
=========  ======  =====================  ===========  =====================  ===========
clk_core   2,586   2.226                  0.256        0.989                  0.139
clk_fab    294     1.758                  0.447        0.844                  0.283
pclk       74      0.470                  0.020        0.200                  0.018
=========  ======  =====================  ===========  =====================  ===========

The ``clk_fab`` tree serves both edge columns, about 2.2 mm apart, from buffers in the centre
of the core. Its worst net runs about 1.2 mm east from a buffer at x = 1,023 um to three leaf
buffers and a register at x = 2,190 to 2,211 um, and that is what breaks the slew limit. The
final tree must buffer that span and build the SRAM clock advance.

Seen to fail
------------

Every check was run once on a bad input. The generators are in ``scripts/checks/faults``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``clock_slew``
     - the trial layout itself; and SDCs without ``set_max_transition``
     - FAIL at 488.6 ps; cannot run, no limit
   * - ``clock_report``
     - the trial layout itself; and a parasitics folder without the fast SPEF
     - FAIL on all 16 SRAM pins; cannot run
   * - ``spares``
     - ``remove_spares.tcl`` with ``KEEP='$index % 2 == 0'``, then ``% 10``
     - FAIL at 157.9 um; FAIL at 0.57% and 575.6 um
   * - ``rounding_hook``
     - functional SDC with the ``clk_core`` period at 3.0 ns, then 2.0 ns
     - WARN at 0.573 ns; FAIL at -0.427 ns
   * - ``gds_layers``
     - ``add_top_metal.py`` (a TopMetal2 box and a stray TopMetal1 box), and
       ``signal_on_top_metal.tcl`` (a signal wire on TopMetal1 in the database)
     - FAIL on both shapes; FAIL on the wire
   * - ``scan_shift``
     - ``break_chain.py`` with one flop's ``SCD`` tied low, then with the clock gate's
       ``SCE`` tied low
     - FAIL on chain 3; FAIL on chains 8 and 9, which hold the gated flops
   * - ``xcheck_netlist``
     - ``unknown_output.py`` with the reset of ``u_output_packer.queue_count[0]`` cut, then
       with the input of the ``s_axis_tready`` port buffer at ``1'bx``; and no
       ``build/pyr_top/eco``. On a synthesized and a final netlist, the reset of the
       ``m_axis_tvalid`` register cut, then that of ``u_core_regs.cfg_enable``
     - FAIL, ``m_axis_tvalid`` unknown from 188.8 ns; FAIL, ``s_axis_tready`` unknown from
       63.8 ns; cannot run. FAIL, ``m_axis_tvalid`` high in the core reset; FAIL, ``CTRL``
       reads unknown after reset
   * - ``base_xor``
     - ``move_cell.py`` (one ``sg13g2_inv_2`` of stepping A's GDS moved by one site), and no
       GDS of stepping B
     - FAIL on Activ, GatPoly, Cont and pSD; cannot run
   * - ``sram_lead``
     - stepping A's final layout with the grade's 7.5 ns constraints;
       ``sram_lead_constraints.py`` with a false path on ``capture[241]``, then without the
       derates; a parasitics folder without the fast SPEF; no grade layout
     - FAIL, two slacks negative and every lead under 0.5 ns; FAIL, one capture register
       untimed; cannot run; cannot run; cannot run
   * - all six
     - no ``build/pyr_top/results``
     - cannot run

Results on the final layouts of sign-off build 13 are in its run record
(runs/signoff_build_13.rst): every script passes on A's final layout, the clock-slew check
with 153.0 ps at worst and 101.0 ps at the typical corner, and ``base_xor`` finds no shape of
B differing from A below Metal1. The clock-slew check of the routed layout before the ECO
stage fails on one spare flop in the west column (315.2 ps), and B's spare figures (3.60%,
106.6 um) are exempt. Build 12's results are in the run record of the first full sign-off
run and the ECO stage. As a test of structure only, the rounding hook's session ran
on the real RTL's floorplan database with no parasitics and ideal clocks. It found the tie of
both lanes feeding ``u_round_any``, whose output is constant in stepping A. With the cut, the
path from the sticky bits (``total[0]``) to the lane's ``pixel`` register appeared in both
lanes.

Flat timing
-----------

The requirements ask for a script of flat timing across a hierarchy. It does not apply here,
because ``pyr_top`` is one flat level with no hardened partition. Sign-off times the whole
block flat from its own layout, so there is no second level whose Liberty view could hide a
path, and the whole IR-drop limit belongs to this one level.

Stepping B's wire checks
------------------------

Stepping B's ECO stage routes its changed nets in a second OpenROAD session, with every
other net held, and copies the new wires back (*Pyramid engine specification*, Stepping B).
Two checks in ``flow/scripts/eco_b_wires.tcl`` stop the stage. One refuses a copied wire whose opcodes and
data differ from the routed wire (FLW-0969). The other compares the wires of every net that
was not routed again with the stage's start, and stops on any difference (FLW-0972).
``scripts/checks/faults/eco_b_wires.tcl`` ran once on B's trial layout and its wires
(runs/stepping_b_held_route.rst). The good copy was taken. A copy with one point moved by
10 nm was refused. One other net that lost its wires was found, and no second net.

Stepping B's own benches
------------------------

``tests/stepping_b/run.sh`` checks B's two changes from *Pyramid engine interface* alone, on
B's RTL (every patch of ``eco/`` applied in name order to a copy) and on A's. A lane bench
drives ``pyr_horizontal_lane`` of each style with ties that round to even and to odd
results, sums one step either side of a half, each sticky bit alone and the clamp edges, and
compares every pixel with the rounding formula of its section "Levels and arithmetic". A
register-file bench places a held cycle at each edge from two before to two after a
write-one clear of ``STATUS.INPUT_OVERRUN``, and checks that the set wins in the same cycle,
that a write of 0 or to other bits leaves the bit alone, and that a core reset clears it. A
top-level bench holds the input of a 32 x 32 frame behind a stalled output and reads and
clears the bit over APB. On A, the benches expect bit 5 at 0 throughout. The script prints
``STEPPING_B PASS`` and exits with 0 on a pass, 1 on a failed check and 2 when it cannot
run. The run record *Stepping B's two changes on their own benches* gives its results, the
bad inputs it failed on, and the one miss of its first run. On a 32-pixel frame the input
took 54 beats with the output stalled, where the interface's section "Pixel input" gave
exactly 40. That section now gives the four rows and the skid buffer as a lower bound.

SRAM lead of the speed grade
----------------------------

At 7.5 ns the SRAM read (``B_CLK`` to ``B_DOUT`` and on to the line buffer's capture
registers) needs about 7.8 ns at the slow corner, so every SRAM clock must lead its own
capture registers by at least 0.5 ns there, with the derates on the unshared clock branches
counted (the specification, section Speed grade at 133 MHz, and the design review, finding
G1). ``clock_report`` measures the lead against the mean of all ``clk_core`` leaves, which
hides a capture register that sits early of the mean and cancels the derates. We therefore
time each SRAM against its own capture registers in ``scripts/checks/sram_lead``::

    scripts/checks/sram_lead

Its defaults are the grade's final layout (``build/pyr_top_133/eco/6_final.odb``), the
parasitics that sign-off extracts into ``build/signoff/pyr_top_133/parasitics`` and the
grade's constraints in ``flow/constraints/pyr_top_133`` (``--odb``, ``--parasitics`` and
``--constraints``). One session runs at the slow corner and one at the fast corner, with the
functional SDC, its 5% derates, propagated clocks and clock reconvergence pessimism removal
(CRPR) on. The table goes to ``build/checks/sram_lead/sram_lead.txt`` (``--out``).

For each of the eight SRAMs, OpenSTA reports the worst setup path from the SRAM's clock pins
to every endpoint. Those endpoints are the SRAM's own capture registers. They must be exactly
the register inputs in the fanout of its 32 ``B_DOUT`` pins, each reached from a different
bit, and each register must be named ``u_engine.u_line_buffer.capture[*]``. Between them the
eight SRAMs must reach every register of that name once. The antenna diodes beside the gates on
the read data (sg13g2_antennanp) have no timing arc and end no path, so they are counted and
printed apart; any other load in the fanout that no timed path ends at fails the check. The
figures per SRAM are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Taken as
   * - slack
     - the worst setup slack of the read over the SRAM's own capture registers
   * - lead
     - per capture register, the early arrival at its clock pin plus the path's CRPR, less the
       late arrival at the ``B_CLK`` that launches the read, and the smallest of these. This
       is the lead that the setup check sees.
   * - plain lead
     - the same without derates (each arrival midway between early and late, as
       ``clock_report`` takes it), to the earliest capture register and to their mean

The check fails when a slack is negative or a lead is under 0.5 ns at the slow corner. The
fast corner is reported. It cannot run when the layout does not hold eight SRAMs, when an
SRAM starts no timed path, when the SDC sets no early and late derate, when a corner's SPEF
is missing or a net of a read path has no parasitics, or when a line that it reads is
missing from a report.

The check confirms its own figures with the timer. It reads each path from OpenSTA's JSON
report, compares the clock arrivals with those at the pins, and reprints the worst path of
every SRAM with ``report_checks -format full_clock_expanded``. The launch and capture clock
times, CRPR, slack and lead read from that report must agree with the JSON within 1.5 ps,
which is the JSON's rounding, or the check cannot run. On stepping A's final layout of
sign-off build 17 with the grade's constraints, the worst path of ``g_sram[0]`` reads:

.. code-block:: text

   0.0007    2.0277 ^ u_engine.u_line_buffer.g_sram[0].g_group_a.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.0008    9.6632 ^ u_engine.u_line_buffer.capture[241]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    9.4132   clock uncertainty
   0.0401    9.4532   clock reconvergence pessimism
  -0.3505    9.1027   library setup time
            -0.0951   slack (VIOLATED)

The lead on that path is 9.6632 - 7.5 + 0.0401 - 2.0277 = 0.1756 ns. The smallest lead of
that SRAM is at another register (``capture[224]``). A separate ``report_checks`` session
to that register on the same inputs gave 9.6058 - 7.5 + 0.0627 - 2.0277 = 0.1408 ns, as the
check has it, and with CRPR off the slack of that path fell by exactly the 0.0627 ns.

Results on stepping A's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has no final layout yet. We ran the check twice on stepping A's final layout of
sign-off build 17 with that build's sign-off parasitics, once with the grade's constraints
(7.5 ns) and once with A's own (8.333 ns). The leads do not depend on the period and are the
same in both runs. Figures are at the slow corner, in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slack at 7.5 ns
     - Slack at 8.333 ns
     - Lead
     - CRPR
     - Plain lead, earliest
     - Plain lead, mean
   * - ``g_sram[0]``
     - -0.095
     - 0.738
     - 0.141
     - 0.063
     - 0.324
     - 0.409
   * - ``g_sram[1]``
     - -0.091
     - 0.742
     - 0.164
     - 0.040
     - 0.376
     - 0.413
   * - ``g_sram[2]``
     - 0.150
     - 0.983
     - 0.169
     - 0.040
     - 0.379
     - 0.417
   * - ``g_sram[3]``
     - 0.307
     - 1.140
     - 0.375
     - 0.211
     - 0.417
     - 0.419
   * - ``g_sram[4]``
     - 0.149
     - 0.982
     - 0.150
     - 0.040
     - 0.319
     - 0.326
   * - ``g_sram[5]``
     - 0.129
     - 0.962
     - 0.150
     - 0.040
     - 0.317
     - 0.325
   * - ``g_sram[6]``
     - 0.234
     - 1.066
     - 0.259
     - 0.040
     - 0.380
     - 0.417
   * - ``g_sram[7]``
     - 0.350
     - 1.183
     - 0.370
     - 0.207
     - 0.412
     - 0.417

Both runs fail. With the grade's constraints the reads of ``g_sram[0]`` and ``g_sram[1]``
miss setup and all eight leads are under 0.5 ns. With A's own constraints every read keeps
at least 0.738 ns and the leads still fail, which is expected, because A is held to the
0.3 to 0.6 ns window of ``clock_report`` (0.404 to 0.501 ns against the register mean in
sign-off build 17). The slacks differ by exactly the 0.833 ns of the period. Against its
own capture registers A's lead is 0.32 to 0.42 ns without derates and 0.14 to 0.38 ns as
the setup check sees it, so the derates on the unshared branches take up to 0.21 ns. At the
fast corner the reads keep at least 4.574 ns at 7.5 ns, with leads of 0.056 to 0.169 ns.
Each run took about 50 s with two threads.

The check was also seen to fail on bad inputs, all with A's layout and parasitics as above.
``scripts/checks/faults/sram_lead_constraints.py`` writes the bad constraints.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the grade's constraints, as above
     - FAIL on two slacks and eight leads
   * - the grade's constraints with ``set_false_path`` to the ``D`` pin of
       ``capture[241]$_DFF_P_``, the register of the worst read (``false_path``)
     - FAIL, ``g_sram[0]`` reaches the register untimed and has 31 timed capture registers,
       and the register is left without an SRAM. The false path hides the worst read of
       ``g_sram[0]`` (0.136 ns is left), and ``g_sram[1]`` still misses by 0.091 ns.
   * - the grade's constraints without ``set_timing_derate`` (``no_derate``)
     - cannot run, no early and late derate
   * - a parasitics folder without the fast SPEF
     - cannot run
   * - the defaults, before the grade has a final layout
     - cannot run, no layout

The check has not yet run on the grade's own layout, and it has not been seen to pass.

Antenna ratios on the GDS
-------------------------

Sign-off's antenna check and the router's ``check_antennas`` read each SRAM through its LEF
abstract. That gives each SRAM input its gate area and a cumulative ratio of 82.4 for the
SRAM's own wire up to the pin, and each output the area of its driver, but not the layers
inside the SRAM on which the wire joins its gate or driver. The kit's antenna deck measures
the GDS with the SRAMs' own metal, but counts a gate as protected on every layer once any
metal joins it to a diode or a driver. So a net into or out of an SRAM can break the rule in
the GDS while both pass.

``antenna_gds`` runs the kit's deck (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) from a
copy that it writes at run time into its output folder, with three changes: a driver's or
diode's diffusion of over 0.16 um2 sets a layer's ratio to 0 only when the metal up to that
layer joins it to the gate, the deck's flag for a protected gate is held at 0, and so the
diode-protected ratio of 20,000 is never used. Each change must match the kit's deck exactly
once, or the check cannot run. The cumulative metal ratio of a gate is the sum of its
layers' ratios from Metal1 up; each one at or over 200 is a marker. The check takes each
gate's worst step. A gate from 200 to 220 is listed and does not fail: the copy is stricter
than the kit's rule, which takes a gate with a diode anywhere on its net as protected on every
layer, and 10% is allowed for that. The technology LEF's limit itself is 200. Over 220 it
fails, and so does any marker of the deck's other antenna rules (poly, contact and via
ratios, diode size and wells). The markers are named from the database by the cell that holds
them, and a marker inside an SRAM also by the SRAM's nearest signal pin and that pin's net,
which is a guess by distance and not a trace.

On sign-off build 18 it found no marker on the final GDS of A or of B, and two on the speed
grade's: both gates of one input inside ``g_sram[2]`` at 266.7 up to Metal3, whose diode the
router had joined to the pin only through Metal4 (runs/signoff_build_18.rst). On sign-off
build 20, whose ECO stage holds such joins below Metal4, it found no marker on the final GDS of
A or of B (runs/signoff_build_20.rst). On build 18's A routed
layout it took 16 min 42 s with two threads, beside the flow runs. On a copy of that GDS with
every antenna diode taken out it failed on 78 transistor gates (runs/checks_on_bad_input.rst).

It was seen to fail on a small GDS that ``scripts/checks/faults/antenna_gates.py`` draws:
one gate of 0.2 um2 with a 300 um Metal1 wire and no diode, and one whose diode joins the
same wire only through Via1 and Metal2, which the kit's own deck passes. Exit status 1:

.. code-block:: text

   FAIL 300.0 on Metal1, against 200: unnamed at (1.00, 0.50)
   FAIL 300.0 on Metal1, against 200: unnamed at (1.00, 20.50)
   14 markers on 2 gates of b.gds
   CHECK antenna_gds FAIL 2 gates over 220 or over another rule, 0 from 200 to 220; worst 300.0 on Metal1

The kit's unchanged deck gives markers on the first gate only. On the drawing's good variant
(the 300 um wire with its diode joined on Metal1, a 20 um wire, and a 210 um wire) the check
passes and lists the 210:

.. code-block:: text

   STANDS 210.0 on Metal1, against 200: unnamed at (1.00, 40.50)
   CHECK antenna_gds PASS 0 gates over 220 or over another rule, 1 from 200 to 220; worst 210.0 on Metal1

Both ran with ``--odb none``, which leaves the markers unnamed, since the drawing has no
database. A missing GDS stops it with exit status 2 (cannot run).
