First synthesis of the engine RTL, at one, two and three lanes
==============================================================

RTL at commit e06976f, synthesized with ``make synth LANES=n`` (ABC area script, flat, typical Liberty).

Arrays that yosys could not map
-------------------------------

The first attempt on the engine RTL stopped at the end of synthesis:

.. code-block:: text

   Not mapping memory \u_engine.u_input_writer.entry in module \pyr_top (write clock 1 is incompatible with other clocks).
   Warning: Cell pyr_top.u_engine.u_input_writer.entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 3 problems in 'check -assert'.

slang turns every unpacked array into a memory. The input writer's skid entries, the packer's queue and the
vertical filter's buffer are written on one gated clock per entry, and a yosys memory has a single write clock.
The block's only RAMs are the SRAM macros, so slang now infers no memories (``--no-implicit-memories``) and
every array stays flops.

Cell counts
-----------

Logic cells are all cells less synthesis buffers, tie cells and the eight SRAMs. Area is the standard cells
without buffers.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Buffers
     - Flops
     - Cell area (um2)
   * - 1
     - 29,976
     - 7,853
     - 5,422
     - 485,954
   * - 2
     - 38,478
     - 10,551
     - 5,829
     - 578,024
   * - 3
     - 43,454
     - 11,899
     - 6,096
     - 632,194

The count nearest 31,000 is the one-lane one, and two lanes at 38,478 lie outside the band of 28,800 to 33,200
in which the plan keeps two lanes. The second lane adds 8,500 cells and the third 5,000, against the 4,500 a
lane planned. So the sizing rule picks one lane, and the throughput goal, stated at two lanes, has to be judged
again before LANES is fixed. The runs that follow are at two lanes, the RTL's default.
