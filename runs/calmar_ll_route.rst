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
