Post-route ECO: routing only the nets that a repair touched
===========================================================

Before
------

The eco stage repaired setup and hold on a partition, but at the top it was
run with its repairs switched off (``FLOW_ECO_REPAIR=0``), because its reroute
ran the detailed router's first two passes over the whole die: an hour on
lane_north with four threads; at the top the full route's first two
iterations took 43 and 64 minutes on ten threads (the fifth route's log). The router
read the untouched nets back with the spacing markers that it sees between
them and does not mend, and every pass worked through every tile. The top's
second whole sign-off run therefore kept the routed layout's misses: setup
-34.3 ps, hold -28.3 / -26.2 / -24.7 ps at SS / TT / FF and five pins over
the 0.32 ns slew limit.

Change
------

``flow/tcl/eco_route.tcl`` (sourced by the eco stage at both levels):

- Every net that the repair did not touch is held while the router runs: its
  wire is copied shape for shape (segments, vias and the router's patches)
  into special wiring of the same net, the net is marked special, which the
  router reads as fixed metal and does not route, and the net's own wire is
  detached. After routing, the copies go, the nets are regular again and
  their wires are attached unchanged. A net without a wire that was not
  touched (one pin, or pins that meet) is held as it is.
- Pin access runs first (``pin_access``), while every net is still regular;
  the router then runs with ``-no_pin_access`` and reads the access points
  from the database.
- A partition's master is taken again only where its LEF differs from the
  master in the database (size, pins and obstructions), since a new master
  loses the access points found on its pins.

The eco stage also repairs slew (``repair_design``, 10 ps margin) where a pin
is over the kit's limit, and setup and hold with 10 ps margins.

Crash modes met on the way, each now avoided by the change above:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - held nets keep their wires, router runs its own pin access
     - segmentation fault at the end of routing, in the writer's update of
       access points (``dbITerm::setAccessPoint``), on lane_north
   * - held nets keep their wires, ``-no_pin_access``
     - the router's writer destroys the held nets' regular wires (the first
       held net is found without a wire after routing)
   * - wires detached, router's own pin access
     - the same segmentation fault in the writer (lane_north)
   * - wires detached, ``-no_pin_access``, 30 nets of lane_north rerouted
     - routed, 0 violations after four iterations, 13.5 minutes on two
       threads; every held net's wire is bit for bit the one before (a dump
       of every net's wire opcodes and data compared against the routed
       database: only the 26 rerouted nets differ)
   * - the same on the fifth top route after a repair, untouched nets
       without wires routed
     - the router stops on the PHY nets of the fifth route, which have no
       wire (DRT-0218, guide not connected)
   * - unwired untouched nets held too; partitions' masters taken again
     - the router stops on nets to the partitions' pins (DRT-0218): the
       eco's refresh of the partitions' masters had dropped their access
       points
   * - partitions' masters kept; new cells
     - the router stops in its guide processing on a pin without access
       data (``frPinAccess`` index), the repair's new buffers having none
   * - ``pin_access`` first, then held routing with ``-no_pin_access``
     - routes; measured below

Runs
----

On cores of their own beside the sixth build's detailed route, four threads
unless said, wall clock.

.. list-table::
   :header-rows: 1

   * - database
     - repair
     - touched
     - pin access
     - router iteration 0
   * - lane_north, routed (``detail_route.odb``), 30 nets' wires destroyed
     - none
     - 30 nets
     - not run (``-no_pin_access``)
     - 5 min 48 s on two threads (3 min 9 s on four in an attempt before
       the wires were detached), 13 markers; clean after four iterations,
       13 min 29 s for the whole route on two threads
   * - lane_north, the same, hold repair forced with a 25 ps margin
     - 1,763 hold buffers, one port buffer
     - 1,764 cells, 3,481 nets
     - 7 min
     - 38 min 50 s, 3,962 markers (the partition's own full route: 20 min
       28 s and 7,591 markers); iteration 1 had reached half after 22 min
       when it was stopped (the full route's: 4 min 40 s)
   * - the fifth top route (``detail_route.odb``), flow SDC, extracted
       parasitics
     - slew on 4 nets; setup from -22.5 to -14.6 ps (33 resized, the rest
       is the fabric input path that the RTL of ``2330951`` removes); 184
       hold buffers, hold from -41.5 to +11.1 ps at slow and -4.6 ps at
       fast (one endpoint)
     - 1,004 cells, 2,031 nets
     - 10 min 47 s
     - stopped after 15 min without reaching its first tenth, at 16.7 GB,
       to keep the machine's memory for the sixth build's route (its
       estimates for the repair are placement estimates: ``EST-0027``)

Holding the untouched nets cuts the router's work when few nets change, but
not when thousands do: with the held nets fixed, each touched net is harder
to route, and an iteration over the die took longer than the full route's.
The top's eco stage therefore keeps its repairs off (``FLOW_ECO_REPAIR=0``
in its make rule) until the held routing is measured there; class 7 stays
open. What is left to try: routing only the tiles around the touched nets
(the router has no option for that), or keeping the number of touched nets
small by repairing hold before routing with the margin that the extracted
parasitics need.

Threshold swaps at the top
--------------------------

Since routing touched nets is slow, the top's eco stage now repairs setup
with the resizer's threshold-voltage swap alone (``FLOW_ECO_REPAIR=vt``,
``6b4133f`` and ``def228c``): a swap keeps the cell's footprint and pins, so
no net is routed again, and the stage stops if any cell changed more than
its flavour or if a net lost its wire.

- The first attempt stopped in the global router's callback on the swap
  (``GlobalRouter::addDirtyNet``): the router needs its incremental mode.
- With the incremental mode on (``6b4133f``), the router destroyed the
  detailed wire of every net on a swapped cell: 167 nets for 54 swaps. The
  finishing stage's own report then read +5.4 ps, on nets that had no
  parasitics, and only sign-off's parasitics check showed the open nets (a
  whole run on that layout was stopped once it had; its figures are not
  used). Not ending the incremental mode did not help: the guard added then
  found the same 167 nets unwired.
- The wires are now detached while the repair runs and attached again
  after it (``def228c``).

On the sixth build's routed top (runs/calmar_ll_gr6.rst), on four threads:

.. code-block:: text

   eco: setup -30.6 ps, hold -1.3 ps, 1 pins over their slew limit
   [INFO RSZ-0051] Resized 54 instances: 0 up, 0 up match, 0 down, 54 VT
   eco: setup repaired by 54 threshold-voltage swaps
   final: slow     setup         5.0          0.0         0      (re-extracted, every wire in place)

The stage took about 10 minutes on four threads, and finishing about 5.
Hold (-1.3 ps at fast, two endpoints in the flow's view) and the one slew
pin are left: their repair adds cells and so needs routing.
