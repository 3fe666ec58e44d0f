calmar_ll routing
=================

Global routing of the top (``flow/tcl/global_route_top.tcl``, M2 to M7) on the
clock tree database of ``calmar_ll_cts.rst`` ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1303038        202369           15.53%             0 /  0 /  0
   M3             1668451        389654           23.35%             0 /  0 /  0
   M7             1391880         28622            2.06%             0 /  0 /  0
   Total          8256931       1079627           13.08%             0 /  0 /  0

Repair on the routed estimates took setup from -134.0 ps (532 endpoints) to
-68.4 ps (185 endpoints). Hold stayed at -103.3 ps on the 128 partition
``phy_rx_data`` pins, which the top cannot buffer (see ``calmar_ll_cts.rst``).

Detailed routing stopped in its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net fab_out_data[1] in worker of routeBox ( 151620 0 ) ( 155610 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net scan_in[13] in worker of routeBox ( 0 15960 ) ( 3990 19950 ).
   Error: detail_route_top.tcl, 7 DRT-0255

43 nets failed, all of them ports on the three outer edges (fabric and APB on
M5, scan on M4), spread about every seventh pin. The floorplan places these
pins with ``place_pin`` at exact positions on the edge, as 24 x 84 nm shapes
centred on the die boundary. Some landed on the ends of the M5 straps, which
run out to the edges, so a second attempt moved every such pin just past its
strap on the global-route database (46 pins, by a scratch script that
``flow/tcl/pdn_top.tcl`` now repeats after the grid). The same error came back
on 43 nets, among them neighbours of pins that route, so the straps are not
the whole cause. A third attempt unplaced the edge pins on the global-route
database and gave them to the pin placer, each group restricted to its stretch
of edge with the PHY and clock pins held; ``place_pins`` stopped at once with
``vector::_M_range_check`` on this L-shaped die. The next run places the edge
pins with the pin placer from the floorplan on, as the partitions' pins are
placed, or snaps each pin to a routing track and gives it the length of a
track's minimum area.
Nothing after global routing exists for the top, so it has no DRC count, GDS
or whole sign-off run.

Second pass
-----------

The router's warnings named the cause: 235 edge pins had no routing track
through their centre (DRT-0422), and the 43 that failed were among them. The
floorplan now places every edge pin with ``-force_to_die_boundary``, which
snaps it to the nearest track inside the die, and the two tx_clk pins inside
the die go onto an M6 track (``place_pin_on_track`` in
``flow/tcl/setup.tcl``). The top was synthesized again from the current RTL
(49,723 cells) and taken through floorplan, placement, tree, global and
detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (slow / fast)
     - notes
   * - placement, ideal clocks
     - -3.4 ps (3 endpoints)
     - not read
     - 51.9% of the L-shaped core at the floorplan
   * - tree, repaired
     - -74.0 ps (184)
     - -103.1 / -75.0 ps
     - partition views of the first pass
   * - global route, repaired
     - -102.3 ps (162)
     - -103.2 / -75.0 ps
     - no overflow (M3 24.0%, M2 16.0% of resources)
   * - global route, partitions' final views
     - -88.9 ps (155)
     - +4.6 / -6.7 ps (4)
     - the same database, timed again

The last row comes from a timing session on the global-route database with
the partitions' views of this pass read in place of the first ones (the
flow's ``setup.tcl``, the flow SDC, ``estimate_parasitics -global_routing``
and ``report_checks``). The PHY receive pins, which missed hold by 103 ps,
now meet it with 138 ps to spare at the slow corner (``u_lane0/phy_rx_data[4]``
is the closest).

Of the 162 setup endpoints at global routing, 128 are the fab_out data
registers of rx_buffer, fed from the receive banks, whose clock pins are the
latest of the tree (see ``calmar_ll_cts.rst``); 8 are partition ``scan_in``
pins, 5 SRAM write-data pins and 5 bits of ``fab_in_space``.

Detailed routing found every pin this time (no DRT-0422 or DRT-0255). Its
first iteration took 1 h 20 min on eight threads, which shared the cores with
both partitions' runs, and left 19,303 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    983      0    232      0     90      0     18
   Metal Spacing       22    432      0    990      0    289      0    176
   Short                0   1814     73    609     17    197     24    106
   eolKeepOut           0   5787      0    781      0    397      0     65

The second iteration brought the count to 2,797 (in 72 minutes) and the
third to 1,949 (in 45 minutes); the fourth was running when the pass ended,
so the top has no routed database yet.
The partitions took three to five more iterations from a count of that size
to reach zero.

Third pass
----------

Detailed routing was run again on the same global-route database, on eleven
threads with the cores to itself, and ran to its last iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - time
   * - 0
     - 19,303
     - 45 min
   * - 1
     - 2,797
     - 42 min
   * - 2
     - 1,949
     - 33 min
   * - 3
     - 126
     - 21 min
   * - 4
     - 13
     - 14 min
   * - 5 to 64
     - 6 to 8 (7 at the end)
     - 2 min or less each

The seven markers left all lie on lane_north's edge at y = 136.4 um, at its M5
pins beside the ends of its supply straps:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:txl_block\[161\] net:VSS
        bbox = (196.6320, 136.3500) - (196.6560, 136.4340) on Layer M5
   violation type: Short
        srcs: inst:u_lane2 net:txl_block\[172\]
        bbox = (196.0320, 136.4340) - (196.0560, 136.4910) on Layer M5

These are the abstract's view of the fault that lane_north's own sign-off
found (pins touching or closer than 0.072 um to the strap ends), and no route
could clear them. The stage then stopped on its test for unrouted nets before
saving, and the routed database was lost. The stage now saves first and warns,
and the top's routing reads the partitions' current LEFs, in which
lane_north's straps stop 0.12 um short of its edge pins.

Fourth route
------------

The fourth route started from the third route's global-route database (the
third tree, flow of ``938fda9``), with the partitions' current LEFs and the
six SRAM clock pins moved to free leaves first (``runs/calmar_ll_cts.rst``).
``make route-calmar_ll`` ran on eleven threads for 4 hours 4 minutes (peak
30.8 GB); the machine showed about a quarter of its time stolen by the host
while it ran. Markers after each iteration:

.. code-block:: text

   19626 2624 1956 69 13 13 1 1 ... (1 to 5 up to the 51st iteration) ... 1

The router stopped after 51 iterations with one marker, no antenna violation
and a warning that nets remain unrouted:

.. code-block:: text

   violation type: Short
        srcs: net:txl_block\[141\] net:VDD
        bbox = (190.6560, 136.2130) - (190.6800, 136.2540) on Layer M5

The short lies between lane_north's edge pin ``u_lane2/txl_block[7]`` (M5,
x 190.656 to 190.680 um, at the partition's lower edge y = 136.35 um) and the
top's own M5 VDD strap at x 190.632 to 190.752 um, which runs up to
y = 136.254 um, 0.1 um short of the partition, right under the pin. The
route can reach that pin only along the strap. The partitions' straps were cut
back from their own edge pins; the top's straps beside the partitions' pins
are not yet, and the next route needs that cut at the top's grid stage.

The 264 nets without wires are the PHY ports, whose top pins lie on the
partitions' edge pins and join them without a route.

Read in the eco stage against the extracted layout (``reports/eco_before.rpt``):

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     setup       -33.8      -1087.6       136
   slow     hold        -18.7        -40.1         3
   fast     setup       138.3          0.0         0
   fast     hold        -37.5      -1286.7       112

   corner   clock     shortest  insertion     skew
   slow     core_clk     288.8      647.8    359.0
   slow     tx_clk       134.4      331.7    197.2

The eco stage left timing and the marker unrepaired (``FLOW_ECO_REPAIR=0``),
as planned for this pass: the fourth tree removes most of the hold misses
and the late branches at their source.

The eco stage stopped once on its first try, since the routed database already
held a library named after the partitions' LEF files from the routing stage:

.. code-block:: text

   [WARNING ODB-0229] Error: library (lane_east.lef) already exists
   Error: eco.tcl, 9 refresh_block_masters: /work/main/build/lane_east/lane_east.lef could not be read

``refresh_block_masters`` now reads a renamed copy of a LEF whose library the
database already holds.

``clear_straps_at_pins`` now takes an optional clearance for the signal pins
of hardened blocks; the top's routing and eco stages cut its straps 1 um
short of every partition pin that lies within 1 um of a strap end on the same
layer. On the fourth route's database, in a session whose database was not
kept, it cut 25 M5 straps under lane_north's lower edge (13 VDD, 12 VSS),
among them the VDD strap at x = 190.632 um of the short, each to end at
y = 135.35 um, and removed 20 vias at their ends. The fourth route's layout
does not have that cut: it reaches the next route.

Fifth route
-----------

The fifth route takes the fourth clock tree (``runs/calmar_ll_cts.rst``),
built and routed globally by the committed tree and global-route scripts of
``48a1b95`` on the same placed database as the fourth route. Its tree and
global-route databases were copied into the top's build folder and their
stage hashes written by the flow's own rule; detailed routing, eco, finishing
and the GDS then ran by ``make`` (``be666aa`` for routing).

Before detailed routing the stage now repairs what the first whole sign-off
run found at the top's constants and long nets. Synthesis had left one TIEHI
and one TIELO, wired across 120 to 200 um to 13 and 8 pins, among them the D
and SETN pins of the reset synchronizers (0.46 ns of slew against 0.32):

.. code-block:: text

   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0039] Resized 19 instances.
   [INFO RSZ-0038] Inserted 11 buffers in 18 nets.
   [INFO RSZ-0042] Inserted 13 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 8 tie TIELOx1_ASAP7_75t_L instances.
   detail_route: 0 SRAM clock pins moved, 19 tie cells added

Slew is repaired there to 80% of the limit, since sign-off's extraction read
up to 10% more than the global route's estimate on long nets. A first try
repaired inside the incremental routing round and stopped (``RSZ-0074 Failed
to build tree from global routes``); the repair now runs on the routes read
back by an empty round, and the ties follow in a round of their own.

Detailed routing took 3 h 17 min on eleven threads and ended clean after
seven iterations, against 51 iterations and one short for the fourth route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18937.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 66.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   [INFO DRT-0267] cpu time = 31:25:56, elapsed time = 03:17:22, memory = 26322.59 (MB), peak = 30839.88 (MB)
   Total wire length = 618092 um.

Read in the eco stage against the extracted layout (``reports/eco_before.rpt``):

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     setup       -22.5       -181.1        33
   slow     hold        -41.5       -108.2        16
   fast     setup       132.9          0.0         0
   fast     hold        -31.7       -586.3        74

   corner   clock     shortest  insertion     skew
   slow     core_clk     380.6      522.2    141.6
   slow     tx_clk       186.1      318.9    132.8

The latency figures stop at the top's clock pins, the partitions' own tree
not included. The eco stage left timing unrepaired again
(``FLOW_ECO_REPAIR=0``), since its reroute costs two full passes of the router.
It grew the die by 0.042 um to the right and 0.006 um upwards, to the edges
of u_lane3 and u_lane0, drew the 83 APB ports on the top edge out to it, and
added the M8 and M9 straps at 12.5 um (52 straps, 1,431 vias).

A first eco stage also drew a stub on each of the 264 PHY nets, along the
shape that the port shares with its partition pin. The finishing stage's
extraction then stopped:

.. code-block:: text

   [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
   Error: finish.tcl, 24 ODB-0420

OpenRCX refuses a wired net whose port lies inside an instance pin, so the
stubs were taken out and the PHY nets stay without a wire in this layout. The
cure is in the floorplan: the partitions set back from the notch edge, so
that each port has its own shape at the edge and the router draws the wire.
