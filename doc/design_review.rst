Pyramid engine design review
============================

The architecture was worked through concrete cases before design work started, covering
area and pins against the floorplan, budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault below was shown with its failing
case, and the specification carries each fix. R1 to R10 came from the first review, R11
to R14 from a later reading of the architecture, R15 from the first routed layout, and G1 to
G3 from the plan of the speed grade at 133 MHz.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Half-to-even rounding in B needs guard AND (last OR sticky), with sticky taken over
       the 8 bits below the guard. In A nothing reads those low bits, so synthesis removes
       them, and rebuilding them from spares takes more than 30 gates and about 1 ns on the
       filter's tightest path.
     - high
     - A forms guard, last and sticky in kept cells and increments by guard AND (last OR
       sticky OR ``halfup``), with ``halfup`` on a tie-high cell. B moves that input to
       tie-low. Rounding and clamping form their own stage with 1 ns of setup slack in A.
     - ``scripts/checks/rounding_hook``, which times A with ``halfup`` cut, was seen to fail
       on a bad input and passes on A's final layout of sign-off build 16 with 2.782 ns of
       setup slack. In the same build B's sign-off proves B's netlist equal to the patched RTL
       and passes B's bench with half-to-even expected data on the RTL and both netlists.
       ``tests/stepping_b`` checks the rounding of each lane style against the formula, with
       ties to even in B and up in A, from benches written from the interface alone.
   * - R2
     - ``rst_core_n`` asserted alone while software writes coefficients. The ``pclk`` side
       cannot see it, so PREADY hangs or the write is lost, and a reset that falls between
       request and acknowledge replays the write once the core is out of reset.
     - high
     - ``rst_core_n`` and ``presetn`` are each synchronized into the other domain and clear
       both ends of the handshake. An access while the core is seen in reset ends at once
       with PSLVERR. The minimum reset length covers both synchronizers and a round trip.
     - Bench runs core_reset, apb_reset and reset_minimum, which pass (run ``tests_bench``).
       The four-state check of ``tests/xcheck`` also applies ``rst_core_n`` alone while a beat
       waits at the output.
   * - R3
     - ``rst_fab_n`` released through a local two-stage synchronizer. A neighbour that
       leaves reset one edge earlier sends a beat or a credit that the first stage drops,
       and the neighbour stays one credit short.
     - high
     - ``rst_fab_n`` is taken directly by the valid and credit flops, as the fabric
       releases it synchronously to ``clk_fab``, and its release is timed as a ``clk_fab``
       input. Data, strobe and last have no reset.
     - Bench run feedthrough, which passes. Sign-off's recovery and removal checks on
       ``rst_fab_n`` pass on the final layout of sign-off build 16.
   * - R4
     - At 1024 input a level-1 row is 813 pixels, so its last 64-bit beat holds 5 pixels.
       With every byte taken as data, the DMA stores 816 pixels a row. Levels 2, 3, 5 and 6
       end their rows with 6, 1, 4 and 2 pixels in the last beat, and only level 4 comes out
       even.
     - high
     - ``m_axis_tkeep[7:0]`` is added and is low for the pad bytes of a row's last beat.
     - Bench run sizes, which checks TKEEP and the pixel count at every row end at widths that
       leave 1 to 7 pixels in the last beat, and run workload at 1024 x 1024. Both pass.
   * - R5
     - The widths chain as 1024, 813, 646, 513, 408, 324 and 258, so level 3 needs 129
       words a slot. With level 4 at base 290, the last word of level 3 from base 162
       overwrites word 0 of level 4.
     - high
     - The width rule is stated once, and group B's bases are 0, 162, 291 and 393, which
       uses 474 of 512 words.
     - Bench run workload, which compares every pixel of every level with the model and so
       covers level 3's last word and level 4's first. It passes.
   * - R6
     - At 812 of the 1,024 input row ends, the next level-0 row reuses the slot that the new
       level-1 row reads first. If the filter has just started a level-2 row, the input
       waits about 330 cycles. The architecture had accepted 120,000 cycles of wait a frame
       (0.9 pixel a cycle) against the required one pixel a cycle.
     - high
     - Zero input wait at two lanes is the target. Level 1 goes first whenever it is ready,
       and other rows must fit before the writer needs level 1 again. The policy was later
       changed for R11. The input skid buffer holds 8 beats.
     - ``python3 model/schedule.py``, with zero input wait and 1,054,663 frame cycles at
       1024 x 1024 before the vertical filter's extra register stage. Bench run workload,
       with zero refused input cycles and ``FIGURE frame_cycles 1054665`` on the current RTL
       (run ``tests_bench``).
   * - R7
     - Level-1 row 0 takes rows 0, 0, 1 and 2, so slot 3 has a zero coefficient but is still
       read while row 3 is being written into it from word 0. A read and a write of the same
       address can meet, and unwritten words (X) reach the multipliers. The bottom rows of a
       frame meet the next frame's first rows in the same way.
     - high
     - The per-row coefficient set gives each slot a read enable. A slot that carries no tap
       keeps ``B_MEN`` low and its capture register at zero.
     - Assertions in the SRAM wrapper, outside the core reset: no same-address read and write
       in a cycle, and no unknown word captured while enabled. They are part of the RTL that
       every bench run simulates, and every run that sends frames sends a first frame
       straight after reset. The bench is two-state, so the second assertion can never fire
       there. Unknown words are left to the four-state check of ``tests/xcheck``, in which
       every SRAM word starts unknown and the kept bytes of ``m_axis_tdata`` are sampled. It
       passes on the RTL and on a synthesized netlist, and the netlist run on A's final
       layout passes in sign-off build 16. Sign-off's gate-level runs from random memory
       contents pass there too, on the current RTL.
   * - R8
     - A clock tree built for 150 ps at the typical corner reads about 230 ps at the slow
       corner (buf_8 slows by 1.55), while the requirements hold an SDC clock-slew limit at
       every corner.
     - medium
     - The SDC limits clock-path transition to 250 ps, met at the slow corner. The tree is
       built for 150 ps at typical, the sign-off limit there.
     - ``scripts/checks/clock_slew``, which reads every clock-tree pin at every corner and
       mode and fails where one is over. On the final layout of sign-off build 16 it
       passes with 148.6 ps at worst and 99.8 ps at typical, and sign-off reads the register
       clock pins at 58.1 ps at typical. On that build's routed layout before the ECO stage
       it passes with 148.7 ps, with the edge pins one row apart (runs/pin_pitch.rst). Build
       14, with the pins at 2.52 um, read 382.3 ps there at the west column's halfway clock
       buffer. The SRAM clock lead, ``scripts/checks/clock_report``, is 0.404 to 0.501 ns in
       build 16.
   * - R9
     - On a 140 um grid, a cell in the middle of a square is 99 um from four clusters, so any
       legalization shift or the cluster's 33 um width breaks the 100 um rule. The budget of
       1,000 spare cells covered only about 160 clusters.
     - medium
     - The rule is measured as straight-line distance between cell centres on the final
       placement. The grid is at most 120 um, and clusters are added until every point is
       within 94 um. The RTL has 220 clusters of 11 cells.
     - ``scripts/checks/spares``, seen to fail on a bad input. On the final layout of
       sign-off build 16 it passes with 3.62% of cell area and 85.4 um at worst.
   * - R10
     - At 4,500 cells a lane, a first synthesis 6% over the estimate makes the sizing rule
       pick one lane, whose frame takes about 1.71 million cycles, above the 1.2 million
       stated for two lanes.
     - medium
     - None to the sizing rule, which the requirements fix. The first synthesis counted
       38,478 logic cells at two lanes and the rule picked one lane, so the goal was judged
       again. One lane takes 1,683,180 cycles a frame with 1,399,251 cycles of input wait in
       the model, which breaks the one-pixel-a-cycle requirement and the 1,200,000-cycle goal,
       so ``LANES`` stays 2.
     - Run synthesis (runs/synthesis_lanes.rst) at one to three lanes, and
       ``python3 model/schedule.py`` at each lane count.
   * - R11
     - Frames narrower than 1024 stall the input under the first arbiter start rule. At
       640 wide, rows of levels 1, 2 and 3 cost 264, 212 and 171 cycles with 10 cycles of
       overhead each, 647 against 640 cycles per input row. A level-2 row that the rule
       refuses is still pending when a later level-1 row needs its slot, and the input then
       waits.
     - high
     - A new arbiter policy, settled in the scheduling model and built in
       ``pyr_row_arbiter``. The rows that level 1 waits for go first whatever they cost, and
       other rows must fit before the writer's deadline with 10 cycles of slack.
     - ``python3 model/schedule.py``, whose model of the policy gives zero input wait at all
       249 widths from 32 to 1024 (the first rule waits 133,837 cycles at 640 wide). Bench run
       sizes, which fails on any input wait in its three frames sent at one pixel a cycle, and
       passes. On the RTL, frames 32 and 36 pixels wide are still held off for up to 7 cycles
       a frame, which the interface allows (*Pyramid engine specification*, section
       Scheduling model results).
   * - R12
     - Nothing defined how a new frame enters while the previous one is still being
       filtered. Its first rows would overwrite slots that the previous frame's bottom rows
       still need.
     - high
     - The first beat of a new frame waits in the input skid buffer until the previous
       frame's last level-6 beat has been sent.
     - Bench run back_to_back, which offers two frames with no gap, and passes. The model's
       tail gives the gap, 6,088 cycles at 1024 x 1024.
   * - R13
     - ``presetn`` asserted alone while the core is capturing a coefficient write could
       change the address or data under the core and corrupt the word.
     - high
     - The held address and data have no reset and stay stable through the minimum reset.
       The core sees ``presetn`` through its own two-stage synchronizer, counts the request
       only while it sees ``presetn`` high, and drops its acknowledge synchronously.
     - Bench run apb_reset, which applies ``presetn`` at every offset of a coefficient
       write, also with ``clk_core`` slower than ``pclk``, and passes. Run reset_minimum
       repeats it at the minimum length.
   * - R14
     - The plan starts a row of levels 2 to 6 only once all four source rows are complete.
       At narrow widths the row that frees level 1's next slot then waits for a whole source
       row to be written back, and the input waits behind it.
     - medium
     - A row of levels 2 to 6 may start once its bottom source row is granted and the rows
       above it are complete. Its reads of the bottom row wait word by word behind the
       write-back, and a word is readable from the cycle after it reaches the SRAM's write
       register. This changes the architecture, so it was worked through the same way as
       the rows above: in the scheduling model first, then in the RTL.
     - ``python3 model/schedule.py`` (no input wait at any width in the model) and bench runs
       sizes and workload, which compare every pixel or every row with the model. On the RTL,
       frames 32 and 36 pixels wide are held off for a few cycles, because a level-6 row's
       reads wait behind the write-back of its bottom source row and delay the next level-1
       row (*Pyramid engine specification*, section Scheduling model results). The SRAM
       wrapper's assertion against a read and a write of one word in one cycle is part of
       the simulated RTL in every run, outside the core reset.
   * - R15
     - On the routed layout of the frozen RTL, a line-buffer capture register in an SRAM
       channel drove about 250 fF of wire into the vertical filter's column sums, with the
       whole carry-save sum in the same cycle, and missed setup by 0.155 ns at sign-off's
       parasitics before the ECO stage.
     - high
     - The vertical filter registers the source words and the row's coefficient set once
       more beside its sums (RTL c67af9d), with its read pipeline one stage longer. The set
       is loaded from the delayed copy, so its timing against the arbiter is unchanged.
     - The bench passes on the new RTL with 1,054,665 frame cycles, and the scheduling model
       with the latency raised by one keeps zero input wait. Sign-off build 16 meets setup on
       the routed layout before any ECO with +0.448 ns at sign-off's parasitics, and the class
       is gone from the worst paths since build 13 (runs/clock_branches.rst,
       runs/signoff_build_16.rst).
   * - G1
     - A's placement with ideal clocks had +0.542 ns on the SRAM read to its capture register
       at 8.333 ns, so the read needs about 7.8 ns. At 7.5 ns and a 0.3 ns lead it is at about
       zero, and below once the 5% derates on the unshared SRAM and capture clock branches and
       a capture register early of the mean are counted. A lead check against the register
       mean cannot see that.
     - high
     - The SRAM clock leads its own capture registers by at least 0.5 ns at the slow corner.
       The grade's clock step moves each SRAM to an earlier tree net, through a buffer chain
       of its own, until its lead against its earliest own capture register is 0.6 ns or
       more, early derate against late (*Pyramid engine specification*, Speed grade at
       133 MHz). The grade's own check ``sram_lead`` fails on the read slack to each SRAM's
       own capture registers and on a derated lead under 0.5 ns.
     - ``sram_lead`` failed on stepping A's final layout of sign-off build 17 read with the
       grade's constraints (two slacks at -0.095 and -0.091 ns, leads 0.141 to 0.375 ns) and
       on the other bad inputs of *Own checks*. On the grade's tree the clock step gave leads
       of 0.653 to 0.785 ns (runs/grade_first_placement.rst). The check on the grade's final
       layout and sign-off's setup at the slow corner follow with the grade's sign-off build.
   * - G2
     - The plan said every stage loses about 0.4 ns at 7.5 ns. Uncertainty and derates do
       not scale, so every ``clk_core`` path loses exactly 0.833 ns. A's arbiter loop goes from
       +0.445 to about -0.39 ns.
     - high
     - 0.833 ns throughout. The work list is every ``clk_core`` endpoint under about 0.9 ns in
       A's sign-off setup report (21 endpoints), and the grade is synthesized and placed at
       7.5 ns from its first run. The arbiter's fit terms are computed for every chain head
       beside the slot terms (``grade/arbiter_room.patch``, proved equal to A's arbiter
       register for register by ``tests/grade/run.sh``).
     - Runs grade place 1 and grade place 3 record the worst path of each class at placement
       (runs/grade_first_placement.rst). The arbiter class went from +0.127 to +0.750 ns, and
       the only misses left were SRAM reads with ideal clocks. Sign-off's setup at the slow
       corner follows with the grade's sign-off build.
   * - G3
     - The first limits scaled the ``clk_core`` port budgets with the period, to 2.97 and
       3.375 ns. The grade keeps A's floorplan and pins, so the neighbours' wires do not get
       shorter, and an input stage signed off with 4.28 ns inside would get 3.95 ns on the
       chip.
     - medium
     - The limits keep 3.3 ns for the pixel input and 3.75 ns for the pyramid output. The path
       from ``m_axis_tready`` to the packer's clock gate is timed at the slow corner too.
     - The grade's SDC sets A's budgets, and its placed runs time ``m_axis_tready`` to
       ``u_out_gate`` at the slow corner (+1.900 ns in grade place 3). Sign-off's slack check
       with the port budgets follows with the grade's sign-off build, and the integration
       notes give the grade's budgets.
