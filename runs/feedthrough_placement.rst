Feedthrough registers: fences, then moves after global placement
================================================================

Bring-up runs of the placement step, on the full-size bring-up netlist of the block.

Fences diverged
---------------

We first held the feedthrough's first stage and its port buffers in an INCLUSIVE region over the west column,
and the second stage in one over the east column. The port buffers were made by our own buffer_ports call ahead
of the regions. Global placement gave the regions a negative target density and then diverged:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: west_feedthrough
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.2100.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

We did not find why the region's free area comes out negative, and dropped the regions. After global placement, feedthrough_place.tcl moves each port buffer and its register into
the column beside its pin, at the pin's height, and detailed placement legalizes them there. Global placement
sees the design without any region, and the stock port buffering and timing-driven mode stay on.

Pin heights read wrongly
------------------------

The first run with the moves placed the cells at the wrong height. The script read the pin's position from
getFirstPinLocation, whose second element is x and not y, so every east cell went to y = 2230 um, outside the
core, and repair then added buffers there:

.. code-block:: text

   max displacement          941.4 u

The pin's height now comes from its box.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Largest legalization move
   * - Fences
     - GPL-0305
     - not reached
   * - Moves, pin height from x
     - converged
     - 941.4 um
   * - Moves, pin height from the pin box
     - converged
     - 234.1 um (168.5 um on the engine RTL)

Not checked yet: whether the feedthrough's wires take the corridor on Metal5, which needs global routing.
