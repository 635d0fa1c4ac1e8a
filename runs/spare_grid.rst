Spare grid on the engine's outline
==================================

Floorplan step at two lanes, RTL e06976f, core 2342.40 x 1466.64 um.

The spare script lays a 120 um grid over every row, through the edge columns and channels, and then adds a
cluster at the worst point until every point of every row is within the reach of each kind of spare. With a
12 um sample lattice and a reach of 88 um (100 um less the lattice's 8.5 um error and some room for
legalization), the grid needed one cluster more than the netlist has:

.. code-block:: text

   Spare grid at 120 um: 168 clusters on the grid, 201 needed for 88 um reach
   [ERROR FLW-0911] The spare grid needs 201 clusters and the netlist has 200

Spare cells are fixed before global placement and never move, so legalization needs no room. We made the
lattice 8 um, whose worst error is 5.7 um, and raised the reach to 94 um:

.. code-block:: text

   Spare grid at 120 um: 180 clusters on the grid, 199 needed for 94 um reach
   Spare clusters placed: 200, worst distance to a spare of each kind 91.6 um

.. list-table::
   :header-rows: 1

   * - Lattice
     - Reach
     - Clusters needed
     - Worst distance, placed design
   * - 12 um
     - 88 um
     - 201
     - not placed
   * - 8 um
     - 94 um
     - 199
     - 91.6 um from a logic cell centre (check_floorplan)

The 200 clusters of the RTL are just enough for this outline, with one to spare. The outline is set again at
RTL freeze and grows with the cell count, so the count should go up to 220 before then. The 200 clusters are
4.04% of the placed cell area.
