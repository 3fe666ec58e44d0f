calmar_ll sixth build, to GDS
=============================

The first top built from synthesis with the RTL of ``2330951`` (fabric port
registers, replay latency of 14) and the flow of ``158c6d0`` to ``6daeca2``:
the set-back floorplan with its port buffer strips, fabric port registers in
the port band, scan chains taken one clock-gate branch at a time, wide clock
gates cloned by place, tree buffers at most 40 um apart, single-cut supply
stacks under the M5 straps and double spacing on the clock trunks only. It
ran in a build folder of its own on eight threads; the stage times are wall
clock on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 4 min
     - 48,989 cells (49,777 before the RTL change), 8,467 registers, 187
       clock gates
   * - floorplan
     - 1 min
     - 305.69 x 362.61 um, notch 161.20 um, band 14.04 um, 52.4% with
       taps; 598 east strip rows, 2 north strip rows
   * - power grid
     - 3 min
     - M5 offset 3.462 um, M6 offset 0.204 um, 13 M5 pieces removed beside
       north PHY pins, 43 edge pins moved off M5 straps, both rails connected
   * - global placement
     - 11 min
     - 260 PHY port buffers, all within 1 um of their ports; 294 fabric port
       registers moved into the port band (median 48 um, up to 206 um from
       their pins before)
   * - detailed placement
     - 2 min
     - setup -4.3 ps (ideal clocks)
   * - clock tree and repair
     - 25 min
     - ten gates cloned into 26; core_clk flat arrivals 423.9 to 513.8 ps
       (placement estimates, partitions' internal latency added); setup
       -35.6 ps (16 endpoints), hold -0.8 ps slow and -5.1 ps fast after
       1,212 hold buffers
   * - global routing and repair
     - 17 min
     - no overflow (M2 17.2%, M3 23.7%); setup -14.3 ps (8 endpoints),
       hold +11.5 ps slow and +5.0 ps fast after 135 hold buffers

For comparison, the fifth route's global routing (RTL of ``3016b45``, its
log in the build folder) gave setup -28.9 ps over 97 endpoints with hold
+9.1 ps slow and +5.0 ps fast, and the build of the flow at ``d3b3b9c`` setup
-44.6 ps with one hold endpoint at -17.9 ps. The worst setup path at the tree stage no longer starts at a
fabric input.

The routing stage first stopped in its strap clearing, which gave a
partition's PHY pins a reach of 1 um across the strap as well as along it and
so wanted to cut whole M5 pieces in the north strip and the landing shapes of
the supply stacks in the east strip (``would leave nothing of a VDD strap``).
A block pin's wider reach now runs along a strap only, and holds against
straps of 1 um or longer; the routing stage then cleared no strap and mended
one hold endpoint (``u_rx_buffer.stage_data_q[128]`` SI, -2.7 ps).

Hold buffers rose against the fifth route's build (401 at the tree stage and
171 at global routing there): the relaxed trim pads early branches, and the
fabric port registers now sit apart from their logic. This was not traced
further.

Detailed routing was started on ten threads and its first iteration ended
before the session did (the run itself was then stopped with the session):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17878.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1650     89    490      4    202     24    156
   eolKeepOut           0   5310      0    796      0    361      0     48
   [INFO DRT-0267] cpu time = 06:50:07, elapsed time = 00:42:58

against 18,937 markers in 43:32 on eleven threads for the fifth route. The
single-cut supply stacks and the trunk-only double spacing took about 6% of
the first iteration's markers and none of its time, so the router's load on
M2 (5,310 end-of-line keep-outs, 1,650 shorts) does not come from them; the
log study's third cause, dense flop arrays placed without routability, is
left for the next run.

That run was stopped with its session. Its stage hashes had been brought up
to the flow of the routing stage's strap fix (``8d45afe``), whose only change
before routing is a procedure that the top calls from the routing stage on.

Detailed routing to the end
---------------------------

The global-route database was routed again from the start by the flow of
``8d45afe``, on eleven threads (cores of their own; four other cores ran the
eco experiments of ``runs/calmar_ll_eco.rst`` beside it):

.. list-table::
   :header-rows: 1

   * - router step
     - wall time
     - markers after it
   * - pin access
     - 4 min 19 s
     -
   * - iteration 0
     - 44 min 47 s
     - 17,878
   * - iteration 1
     - 56 min 14 s
     - 2,469
   * - iteration 2
     - 31 min 54 s
     - 1,458
   * - iteration 3
     - 19 min 32 s
     - 37
   * - iterations 4 and 5
     - 5 min 13 s
     - 12
   * - iteration 6
     - 14 min 37 s
     - 0

2 h 52 min in the router (3 h 1 min for the stage, 3 h 17 min for the fifth
route's), 644,774 um of wire and 612,328 vias, no antenna violation, peak
memory 29.7 GB. The eco stage of ``86dde40`` (repairs off at the top) found
the partitions' masters unchanged and nothing to add, and the finishing and
GDS stages followed: 3, 8, 3 and 1 minutes for extraction, eco, finishing
and GDS on fourteen threads. The finishing stage's own report on that
extracted layout (flow SDC, slow and fast corners, 5% derates):

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     setup       -30.6       -873.7        86
   slow     hold          8.0          0.0         0
   fast     setup       150.4          0.0         0
   fast     hold         -1.3         -1.4         2

The worst setup paths run inside ``u_replay_queue``, from the ``vc_blocked``
flops into ``send_end_q`` (-30.6 ps) and from ``u_rx_control.rx_ack_vc`` into
``send_position_q`` (-28.1 ps): the replay pipeline that the RTL of
``2330951`` shortened to 14 cycles. Global routing had read -14.3 ps. Hold
stands at -1.3 ps at fast on two endpoints, against -41.5 ps that the eco
stage read on the fifth route (runs/calmar_ll_eco.rst).

The eco stage of ``def228c`` then repaired setup on the same routed
database by threshold-voltage swaps alone (``runs/calmar_ll_eco.rst``): 54
cells took a faster flavour of the same footprint, so no net was routed
again, and its finishing stage read on the new extraction:

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     setup         5.0          0.0         0
   slow     hold          8.0          0.0         0
   fast     setup       150.4          0.0         0
   fast     hold         -1.3         -1.4         2

This is the layout of the sixth build's sign-off run (``eco.odb`` and the
finished database, DEF, netlist, SPEF and GDS from it); the picture
``runs/calmar_ll_routed.png`` shows it.
