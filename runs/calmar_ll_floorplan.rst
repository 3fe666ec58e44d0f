Top floorplan
=============

The top's outline follows from its parts. The left arm is one column of
mirrored SRAM pairs (two 16.72 um banks and three 10 um halos, 63.44 um) plus a
partition's short side; the lower arm is the 10 um port band, the bank row
with its halos (104 um), 6 um of rows for the lane-side registers and a
partition's short side; the notch is two partitions' long sides and a 10 um
channel. A logic band of width b runs between the SRAMs and the partitions in
both arms, and b is chosen so that all instance area fills 52% of the L-shaped
core. The floorplan script computes it from the netlist after scan swap:

.. code-block:: text

   outline 311.09 x 368.01 um, notch 161.20 um, logic band 20.52 um,
   L-shaped core 88500.3 um2, instances 45593.0 um2
   utilization 51.9% of the L-shaped core (cells 9194.2 um2, blocks 36775.9 um2)

.. list-table::
   :header-rows: 1

   * - quantity
     - plan's first estimate
     - derived
   * - partition (lane_east)
     - 64 x 74 um
     - 65.88 x 75.60 um (2,690 um2 of cells at 58%)
   * - notch
     - 158 um
     - 161.20 um
   * - left arm, lower arm
     - 128 um, 184 um
     - 149.85 um, 206.55 um (band 20.52 um)
   * - bounding box
     - 286 x 342 um
     - 311.09 x 368.01 um
   * - top cells of its own
     - 17,000 cells, 2,120 um2
     - 64,154 cells, 9,194 um2 after scan swap
   * - utilization, all instances over the L
     - 52.0%
     - 51.9% at the floorplan, 52.0% placed

With the plan's 286 x 342 um outline the same instances would fill 61% of
the core, because the top's own logic is four times its estimate.

Four faults were met and fixed on the way:

- The pin placer does not follow an L-shaped edge. With
  ``-force_to_die_boundary``, place_pin moved tx_clk from the notch corner to
  x = 0 (``Pin tx_clk placed at (0.04um, 205.64um) instead of (147.96um,
  205.66um)``), and place_pins stopped with a vector range error. PHY ports
  are now placed exactly on the partitions' own pins, and the fabric, APB and
  scan ports are spread by the script along their stretch of edge.
- The partitions cover both notch edges up to M5, so a partition pin on its
  PHY face can be reached only by a top port placed on top of it. tx_clk,
  which the top also drives to tx_sequencer, was moved to the partitions'
  core face, and the top's tx_clk and tx_rst_n ports at the inner corner come
  in on M6 over u_lane1.
- With the core equal to the die, the first ground rail lay half outside it
  and pdngen left it unconnected (``PSM-0069 Check connectivity failed on
  VSS``). The core now starts one row up, and the row pieces inside the
  channels between partitions are removed, since those channels carry wires
  only.
- A hard blockage over those channels left taps and endcaps outside any
  usable row, and detailed placement failed its check (``DPL-0004 Placed in
  rows check failed (48)``). The rows are now cut at the channel edges instead.

Not checked yet: the power grid's static drop (no IR analysis has run), and
whether signoff's L-shaped die handling agrees with OpenROAD's polygon rows.
