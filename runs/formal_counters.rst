Proofs of the counters and of the input writer's frame start
=============================================================

``FRAME_COUNT`` and ``STALL_COUNT`` live in ``pyr_core_regs``. The bench showed their ends
only from preset values, so we proved both on the RTL from a core reset, with no preset. In
the same way we proved the two frame assumptions of the arbiter proof on the input writer that
drives ``frame_start`` and ``frame_height``. ``tests/formal/run.sh`` now runs three tasks
(``row_middle``, ``counters`` and ``writer``) and prints one verdict line for each. All three
use sby with smtbmc on z3, k-induction and the latch models of the scan check for the clock
gates. They start in reset with ``scan_en`` at 0, and every other input is free.

Counters
--------

The ``counters`` task takes ``pyr_core_regs`` and ``pyr_input_writer`` wired as in the
design, so that the stall count can be followed back to the pixel input. The register request
(address, write flag, data), the APB reset, ``frame_done`` and the AXI4-Stream inputs are free.
One checker is bound into each module. An access counts as carried out at the edge where
the core's acknowledge rises.

===========================================  ==================================================
Assertion                                     Statement
===========================================  ==================================================
``frame_reset``, ``stall_reset``              Both counts are 0 from a core reset until the first edge after it
``frame_counted``                             Every edge adds ``frame_done`` to ``FRAME_COUNT`` modulo 2^16, so 0xFFFF goes to 0
``frame_flag_set``, ``frame_flag_counted``    The edge that counts a frame sets ``STATUS.FRAME_DONE``, and no other edge sets it
``stall_counted``                             ``STALL_COUNT`` adds one for each held cycle up to 0xFF_FFFF and stays there until a carried-out write to 0x014 clears it, which wins over a held cycle
``frame_read``, ``stall_read``                A read of 0x010 or 0x014 returns the count before that edge, with the upper bits 0
``held_from_port``                            The held input that the count adds is ``s_axis_tvalid`` high and ``s_axis_tready`` low in the cycle before, and 0 after a reset
===========================================  ==================================================

Writes to ``FRAME_COUNT`` are covered by ``frame_counted``, which leaves no room for them. The
properties are 1-inductive. The depth of 24 steps (12 ``clk_core`` cycles) is there for the base
case, which needs that long to carry out a write to ``STALL_COUNT`` while the input is held off.

Input writer
------------

The ``writer`` task takes ``pyr_core_regs``, ``pyr_input_writer`` and ``pyr_row_arbiter`` wired
as in ``pyr_engine``. It asserts ``frame_height_range`` and ``frame_start_idle`` with the same
expressions that the arbiter proof assumes, reading the arbiter's ``frame_active``,
``grant_valid`` and ``staged_valid`` by hierarchical reference. Four invariants make it
inductive: ``FRAME_SIZE`` holds a height of 32 to 1024, the writer's ``frame_height`` is 0 or in
that range, ``frame_start`` comes with ``busy``, and the arbiter is idle whenever ``busy`` is 0.

One assumption is not about the ports. The writer clears ``busy`` on ``frame_done``, which the
output packer raises after the last level-6 beat of a frame. The writer task assumes that the
arbiter is idle (no frame active, no grant, no staged row) and that ``frame_start`` is low
whenever ``frame_done`` is high. A one-off bench build with a checker for it bound into
``pyr_engine`` saw 46 ``frame_done`` pulses in smoke, back_to_back, sizes, core_reset,
backpressure, markers, workload, registers, coefficients, apb_reset and reset_minimum, all with
the arbiter idle. That build was not kept.

Frame done after the last grant
-------------------------------

The ``done_after_grants`` task now proves that assumption on the engine. It takes
``pyr_core_regs`` and ``pyr_engine`` at two lanes, wired as in ``pyr_top``, with ``scan_en`` at 0
and both resets free after the first step. The lanes and the SRAMs are read as port lists only,
and their outputs are cut free, which lets them do more than the real units and so can hide no
failure. The property is asserted, and so are the arbiter proof's two assumptions
(``frame_start_idle`` and ``frame_height_range``). It closes by induction at three steps with
these invariants:

- No row is granted during the seven sizing cycles, and the level sizes follow the 1.26 step.
- A level's last row has its source's last row as its bottom source row (checked for every
  source height from 1 to 1024), so in the arbiter's registered terms, at the grant and at the
  staged row, level L's last row goes ahead only once level L - 1, or the input for level 1,
  has finished.
- The packer's credits, its queue count and the beats in flight always add up to 4, so the
  output queue never overflows. Without this, one frame-end beat could be read out twice and
  give a second ``frame_done``.
- The last level-6 row is followed through its 15 stages from the grant to ``frame_done``. It is
  in at most one stage at a time, and while it exists ``busy`` is high, ``frame_start`` is low,
  the input is done and every level has finished.

The writer task keeps ``done_after_grants`` as an assumption, with a comment naming the task
that proves it. That is sound because the engine task uses nothing that the writer or arbiter
proofs establish, and the writer proof leaves ``frame_done`` free, which allows more than the
engine does. The task runs on Yices, since z3 had not finished after 15 minutes on an earlier,
slightly larger checker. It was also run on a copy with stepping B's ``eco/input_overrun.patch``
and passed in 343 s.

It was seen to fail on two RTL mutations in temporary copies, run through ``run.sh`` with
``FORMAL_SBY``. With ``active_last &&`` taken out of the vertical filter's ``issue_frame_end``,
the induction step failed on ``g_token[5].token_busy``. With the packer's ``frame_done`` raised
on every taken beat, ``done_after_grants`` itself failed. Both are failed induction steps, not
traces from reset, because reaching ``frame_done`` from reset takes a whole frame. Liveness is
not proved: nothing shows that ``frame_done`` ever comes, and no reachability check shows that
the engine can reach it within the proof.

Results
-------

``FORMAL_OUT=build/formal tests/formal/run.sh`` on the RTL of fee3d65, one task after the
other on one core each, with other proofs running on the machine:

.. code-block:: text

   FORMAL PASS row_middle: proved by induction in 1138 s
   FORMAL PASS counters: proved by induction in 54 s
   FORMAL PASS writer: proved by induction in 3 s

With the fourth task, ``tests/formal/run.sh`` on the RTL of release 1.1 passed all four in
33 min 47 s, with flow runs beside it: row_middle in 1599 s, counters in 64 s, writer in 3 s
and done_after_grants in 361 s.

Both new tasks closed at the first induction step:

.. code-block:: text

   engine_0.induction: ##   0:00:00  Trying induction in step 23..
   engine_0.induction: ##   0:00:00  Temporal induction successful.
   summary: successful proof by k-induction.

=============  ======================================  =====  ========  ========
Task           Model                                   Depth  Result    Time (s)
=============  ======================================  =====  ========  ========
row_middle     Arbiter                                 8      PASS      1138
counters       Register file and input writer          24     PASS      54
writer         Register file, input writer, arbiter    16     PASS      3
=============  ======================================  =====  ========  ========

Runs on bad inputs
------------------

Each new task was run through ``FORMAL_SBY`` on task files that read a changed copy of one RTL
module from a build folder, with the rest of the design as it is.

========================================================  ==========  =======================  ========
Changed copy                                              Task        Verdict                  Time (s)
========================================================  ==========  =======================  ========
``FRAME_COUNT`` stops at 0xFFFF                           counters    induction fails, exit 2  328
``STALL_COUNT`` wraps from 0xFF_FFFF to 0                 counters    induction fails, exit 2  776
Count wins over a write to ``STALL_COUNT``                counters    FAIL at step 23, exit 1  79
A frame starts while ``busy``                             writer      induction fails, exit 2  70
A frame starts on every TUSER beat, in a frame or not     writer      FAIL at step 11, exit 1  2
========================================================  ==========  =======================  ========

.. code-block:: text

   FORMAL FAIL counters_frame_saturates: undecided, induction step fails: failed assertion
     pyr_counters_top.regs.\u_counters_check.frame_counted at pyr_counters_check.sv:73.7-73.79
   FORMAL FAIL counters_stall_wraps: undecided, induction step fails: failed assertion
     pyr_counters_top.regs.\u_counters_check.stall_counted at pyr_counters_check.sv:84.7-84.62
   FORMAL FAIL counters_count_beats_clear: failed assertion
     pyr_counters_top.regs.\u_counters_check.stall_counted at pyr_counters_check.sv:84.7-84.62 step 23
   FORMAL FAIL writer_start_while_busy: undecided, induction step fails: failed assertion
     pyr_writer_top.check.frame_start_idle at pyr_writer_check.sv:153.7-153.48
   FORMAL FAIL writer_start_in_frame: failed assertion
     pyr_writer_top.check.frame_start_idle at pyr_writer_check.sv:153.7-153.48 step 11

The saturating and wrapping copies fail only in the induction step, from a count of 0xFFFE
and 0xFF_FFFF. Reaching those counts from reset takes 65,535 frames or 2^24 held cycles, far
beyond any base case, so sby reports UNKNOWN and the script exits 2, never 0. The same holds for
a start while ``busy``, because the frame before has to take all of its W x H pixels first. Its
induction trace shows ``frame_start`` with ``busy``, ``in_frame`` and the arbiter's
``frame_active`` all at 1. The other two copies give counterexamples from reset.

Not proved
----------

- That ``frame_done`` comes only with the arbiter idle, as above.
- That ``frame_done`` marks the last level-6 beat of a frame, which is the output packer's.
- The APB front end. The register request is free, which allows more than the front end can
  send, so the counter properties also hold for every request that it does send.
- Scan mode, and arbiters of one or three lanes (the arbiter is taken at two).

The count lags the pixel input by one cycle, because ``input_held`` comes from the port
capture flops. When a write to ``STALL_COUNT`` is carried out at a ``clk_core`` edge, a held
cycle that ends one edge earlier is lost with the clear, and the held cycle just before the
edge is counted after it. The proof runs showed this lag, which the register table of the
interface description (``STALL_COUNT``) now states beside the rule that the write wins.
