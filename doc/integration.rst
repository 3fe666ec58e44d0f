Integration notes
=================

calmar_ll is delivered as one hard macro in ASAP7. It contains four lane
partitions (``lane_east`` as ``u_lane0`` and ``u_lane1``, ``lane_north`` as
``u_lane2`` and ``u_lane3``), 12 SRAMs of ``fakeram_256x128`` and the link
layer logic. The chip places it whole. The partitions are delivered as
separate views as well, so that their timing and layout can be checked on
their own, but they are never placed outside the macro.

The floorplan is still changing. Since the sixth route the partitions are
set back from the notch edges by a strip of PHY port buffers, and every
``fab_`` port meets one port register. Dimensions, pin positions and timing
must therefore be read from the generated views of the release at hand. Each
figure quoted here names the layout or run that it was read from. The current
layout is the fifteenth build: the RTL with the receive, arbitration,
rotation and crossing mends, both partitions laid out from an empty
build folder on it, and the top on those partitions with its wires repaired
and its tx_clk arrivals balanced again in the global-route stage, all made
through make from an empty build folder. Its figures below come from its
whole sign-off run (started at ``53f5cbc``), the project's own checks on
that run's extraction, and ``make handoff`` and ``make gray-report`` on that
build.

Views
-----

``make handoff`` writes every view under ``build/handoff/LEVEL/`` for
``calmar_ll``, ``lane_east`` and ``lane_north``, and then the Gray bus report.
It reads the final database of each level (``build/LEVEL/final.odb``) and its
GDS, and rebuilds no flow stage.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout; the macro's GDS holds both partitions' layouts
   * - ``LEVEL.lef``
     - abstract: pins, supply pins, obstructions and the outline
   * - ``LEVEL_pins.txt``
     - pin order: name, direction, side, layer, offset along the edge, order
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - functional timing views at SS, TT and FF
   * - ``LEVEL_shift_slow.lib`` and the like
     - scan shift timing views at the same corners
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist, and the netlist with supply connections that LVS reads
   * - ``spef/LEVEL_CORNER.spef``
     - extracted parasitics at each corner
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner
   * - ``build/handoff/gray/gray_bus_report.txt``
     - Gray pointer buses of the whole macro, flat, at SS and FF in both modes

The macro's netlist instantiates the two partition modules, whose netlists
are the partitions' own ``.v`` files. The SRAM cells have no layout in the
kit, so ``fakeram_256x128`` stays empty in the GDS and its layout comes from
the memory's own delivery.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The corners differ only in their cell views.

On the fifteenth build (``make handoff`` and ``make gray-report`` at
``118e7f8``), all 18 SDC files of the three levels read cleanly with no
unconstrained endpoint, the top's pin table and LEF agree on 727 signal pins
and 2 supply pins, the GDS holds 244 cells over 305.694 x 362.633 um, and
the 16 Gray pointer buses are within their limits in both modes at SS and
FF.

Every SDC stands alone. It sources no file, and each port budget is a number
against the ideal clock edge (see Port budgets). ``make handoff`` reads each
one in OpenSTA against the level's netlist and timing views, and fails on a
warning while it is read or on an unconstrained endpoint. It also fails where
a pin of ``LEVEL_pins.txt`` differs from the LEF in side, layer, offset or
order. ``make handoff-pins-bad`` and ``make handoff-sdc-bad`` show both checks
refusing a bad input.

The kit's views of its clock gates give the gated clock only a falling edge
once ``SE`` is held at 1, as it is in shift, in OpenSTA. The hand-off reads a
copy of the kit's sequential views without that arc condition, as sign-off
does. A chip that times the macro's shift mode from the netlist must do the
same, or every gated register loses its clock.

Outline and placement
---------------------

The macro is an L: its bounding box less the upper right corner, where the
SerDes quad sits. The second line of ``calmar_ll_pins.txt`` gives the outline
as a polygon. In the fifteenth build the box is 305.694 x 362.610 um and the
notch spans x from 144.450 to 305.694 um and y from 201.150 to 362.610 um
(``calmar_ll_pins.txt`` of ``make handoff`` on that build; the GDS extent is
305.694 x 362.633 um).
The kit's technology has no OVERLAP layer, so the LEF states the L as the
polygon of its obstructions.

A FinFET macro cannot be turned by 90 degrees. The macro may be placed as
R0, MX, MY or R180 (LEF symmetry X Y), and the quad must then sit in the
notch as mirrored.

The partitions line the notch's two inner edges, two on each, and their PHY
pins face the quad. ``u_lane0`` and ``u_lane1`` stand against the vertical
edge, ``u_lane1`` nearer the inner corner, and ``u_lane2`` and ``u_lane3``
against the horizontal edge, ``u_lane2`` nearer the corner.

Keep-outs around the macro:

- Routing layers M1 to M7 are obstructed over the whole L. M8 and M9 carry
  the macro's power mesh, whose straps are its supply pins.
- The notch is left to the quad and its wiring. The PHY pins on both notch
  edges are reached from inside the notch.

Pins
----

Sides in the pin table are named by the direction the edge faces. The outer
edges are ``south``, ``west``, ``north`` (the short top edge of the left arm)
and ``east`` (the short right edge of the lower arm). The notch edges are
``notch_east`` (the vertical edge, facing the quad) and ``notch_north`` (the
horizontal edge). Offsets are in um from the lower or left end of each edge,
to the centre of the pin. The sides and layers below are those of the
fifteenth build's pin table (727 signal pins: 296 on ``south``, 132 on
``notch_east`` at M4 and 2 at M6, 132 on ``notch_north``, 83 on ``north``,
82 on ``west``).

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
   * - ``phy_rx0_``, ``phy_rx1_``, ``phy_tx0_``, ``phy_tx1_``, ``rx_rclk0``, ``rx_rclk1``, their resets
     - ``notch_east``
     - M4
   * - ``phy_rx2_``, ``phy_rx3_``, ``phy_tx2_``, ``phy_tx3_``, ``rx_rclk2``, ``rx_rclk3``, their resets
     - ``notch_north``
     - M5
   * - ``tx_clk``, ``tx_rst_n``
     - ``notch_east``, at the inner corner
     - M6
   * - ``fab_in_`` (left half), ``fab_out_`` (right half), ``core_clk``, ``core_rst_n``
     - ``south``
     - M5
   * - ``apb_``, ``pclk``, ``presetn``
     - ``north``
     - M5
   * - ``scan_``, ``test_mode``
     - ``west``
     - M4

Power
-----

The macro has one supply, ``VDD``, and its ground ``VSS``, at 0.7 V nominal
(0.63 V at SS). Their pins in the LEF are the M8 and M9 straps of the mesh as
built. The mesh runs M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at
10.8 um, and M8 and M9 at 12.5 um for each rail, in the current power grid
script; the fifteenth build's LEF holds 24 VDD and 25 VSS straps on M9, 1.6 um
wide at that 12.5 um pitch. The straps' positions must be read from the LEF.

Static IR drop was analysed with the supply fed from the switch's bump array
straight above the macro:

- each rail has a bump every 50 um in both directions, VDD at
  (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the
  macro's origin, so the two rails are staggered by half a pitch
- a bump is a 16 um pad, and counts only where the whole pad lies on the L
- each pad feeds the M9 straps of its rail under it, at a point every 2 um
  along each strap

The chip's bump array must give at least this pattern over the macro, or the
drop must be analysed again. The limit of 3% per rail is shared out as 1.0%
inside a partition and 2.0% at the top. Each SRAM is taken at 3.5 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - top, whole sign-off run of the fifteenth build
     - top and partition summed (``make ir-sum``)
   * - VDD
     - 1.248%
     - 1.486%
   * - VSS
     - 1.437%
     - 1.636%

Clocks
------

Each clock enters at one pin and drives its own tree inside the macro. The
chip's trees must match the insertion delay of ``core_clk`` to the fabric's
tree, because the fabric ports are timed against the mean arrival at the
macro's registers. Each SDC lists that mean arrival for each clock in its
header, and that is the figure to match. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the timing views are written by OpenSTA's
timing model writer. In the fifteenth build's slow view (``make handoff``
at ``118e7f8``) the rising arcs of ``core_clk`` read 123.7 ps minimum and
418.3 ps maximum, and the falling ones 126.8 ps and 443.6 ps, where the
earliest register flat reads 367.1 ps, so they are no measure of insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - insertion limit
     - measured, flat on the fifteenth build at SS func (FF)
   * - ``core_clk``
     - ``south``, below the hub
     - 595 ps
     - 462.1 ps, skew 95.0 ps (FF: 293.8 ps, 71.1 ps)
   * - ``tx_clk``
     - ``notch_east``, inner corner
     - 595 ps
     - 330.1 ps, skew 82.3 ps (FF: 205.8 ps, 59.0 ps)
   * - ``rx_rclk0`` to ``rx_rclk3``
     - PHY edge of each partition
     - 350 ps
     - 226.3 and 226.4 ps (``u_lane0``, ``u_lane1``), 224.6 ps (``u_lane2``, ``u_lane3``)
   * - ``pclk``
     - ``north``
     - none
     - 121.2 ps, skew 1.9 ps

The figures come from the project's clock tree script (``make
clock-tree-calmar_ll``) on the extraction of the fifteenth build's whole
sign-off run, with both partitions' own extractions. Every clock is within
its limits at SS and FF in both modes. ``tx_clk`` reaches ``u_lane0`` last
(325.4 to 330.1 ps, behind the longest of the repeated tx_clk wires); the
other partitions' tx_clk pins are padded towards it, and the top's tx reset
synchronizer is earliest (247.9 ps). The registers on the fabric
ports, and every other port register of each clock, lie within 5% of the
period of their mean arrival at SS, TT and FF (sign-off's port skew check).

Port budgets
------------

Budgets count from the mean clock arrival at the macro's registers. The
hand-off SDC writes that arrival into each delay as a number, so that a
budget of 480 ps on ``fab_in_`` at a mean arrival of 500 ps reads as an
input delay of 980 ps. An output budget is reduced by the same amount. The
views are therefore valid only for the layout whose mean arrivals their
headers list. The top has no register of its own on ``rx_rclk0`` to
``rx_rclk3``, so their mean arrival is 0 and the PHY receive budgets count
from the clock edge at the port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``phy_rxN_``
     - ``rx_rclkN``
     - input valid 1.40 ns after the clock
     - half the 10 ns period
   * - ``phy_txN_``
     - ``tx_clk``
     - output delay 1.24 ns
     - half the period
   * - ``fab_in_`` inputs
     - ``core_clk``
     - input delay 480 ps
     - half the period
   * - ``fab_out_`` outputs, ``fab_in_ready``, ``fab_in_space``
     - ``core_clk``
     - output delay 445 ps
     - half the period
   * - ``apb_``
     - ``pclk``
     - 4.0 ns each way
     - half the period
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - half the period
     - half the period
   * - resets
     - none
     - 0.7 ns to the first synchronizer stage, no input delay
     - as in func

The hold side of every budget is 0 ps from the mean arrival. The
uncertainties are those of the specification (27 ps on ``core_clk``, 90 ps on
the lane and transmit clocks, 300 ps on ``pclk``, 10 ps hold).

Every ``fab_`` input meets exactly one register and every ``fab_`` output
comes from one, placed along the bottom edge. ``fab_out`` therefore has a
ready latency of one: the macro raises ``fab_out_valid`` in a cycle only if
``fab_out_ready`` was 1 in the cycle before, and every beat that it offers
moves. A sink that lowers ``fab_out_ready`` must still take the beat offered
in the next cycle. ``fab_in`` keeps a ready latency of zero. The interface
specification gives both handshakes cycle by cycle.

Resets and test
---------------

Each domain has its own asynchronous reset, released through a
synchronizer in its own clock, and any reset may be asserted alone. The
interface specification requires no order between them. The macro
synchronizes ``core_rst_n`` and ``tx_rst_n`` once and distributes them, so
the four lanes leave reset in the same cycle. Each reset must be held for its
minimum length with its clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 64 core_clk cycles (56.9 ns)
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - 16 rx_rclk cycles (49.6 ns)
   * - ``tx_rst_n``
     - 16 tx_clk cycles (49.6 ns)
   * - ``presetn``
     - 8 pclk cycles (80 ns)

What a reset of one domain alone does is given in the interface
specification (Interface, Clocks and resets).

The macro has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains 6N to 6N+5 run through lane N (three on ``core_clk``, two on
``rx_rclkN``, one on ``tx_clk``), and chains 24 to 39 are the top's own (14 on
``core_clk``, one on ``tx_clk``, one on ``pclk``). No chain mixes clocks or
holds more than 1,000 flops. Shift runs at 10 ns on every clock with
``scan_en`` and ``test_mode`` high. In functional operation the chip must tie
both low. ``test_mode`` bypasses the reset synchronizers and enables every
clock gate.

SRAM model and open items
-------------------------

The SRAMs have a typical view only. It is used at every corner with its
delays derated by 10% each way. In the timing views of ``calmar_ll`` every port
whose arcs start or end at an SRAM, or whose clock reaches one, is marked as
an estimate, and the library's comment says so. In the fifteenth build's
views (``make handoff`` on that build, func at SS) that is ``core_clk``
alone, because every other port meets a register first. Timing and power
figures that rest on the SRAMs are estimates.

The macro is not signed off. The whole sign-off run of the fifteenth build
ends SIGNOFF OPEN with 28 checks passed, open only the
replay-latency goal.
The items still open, each with its best figure:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup over both levels, flat
     - -2.6 ps at SS func on one path, from the port ``scan_in[19]`` into
       ``u_lane3``'s ``scan_in[1]`` over two long wires, where the
       partition's view reads 26.5 ps; shift mode and hold are met
       (+1.7 ps of hold at FF); the flat clock trees meet their limits
   * - replay latency
     - 31 core cycles worst against 14 when the partner skews its lanes
       with the refusal's lane leading by 1 to 8 codewords (``make
       replay-latency``, 680 rounds over ten seeds, 124 over 14); 14
       without lane skew and 13 with the refusal's lane trailing. A refusal
       on a leading lane waits for the rest of its column, up to the skew
       plus any skip sequences that the other lanes delete, and the
       pipeline from the column's release to the replayed codeword is a
       fixed 10 cycles. The sign-off bench cannot print the figure, which
       counts cycles inside the macro.

Both partitions are signed off (SIGNOFF PASS in whole runs). The Gray
pointer buses of the whole macro are measured by ``make gray-report``
against 150 ps of spread and 700 ps from launch to the first synchronizer,
the limits of the specification.
