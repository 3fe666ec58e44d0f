Receive resets in shift mode
============================

Flat timing of the fifth route (both levels' final netlists, each partition's
SPEF and its own exceptions, ``make flat-timing``) failed in shift mode only:

.. code-block:: text

   setup slow/shift: worst slack -4607.0 ps
   setup fast/shift: worst slack -4469.0 ps

Every failing path ran from ``rx_rst0_n`` to ``rx_rst3_n`` into the first stage
of a partition's receive reset synchronizer. The top's shift constraints gave
every input half the 10 ns shift period as input delay, the receive resets
included, while the partitions bound the same paths by the 0.7 ns crossing
limit and give them no input delay in either mode. Flat timing applies both,
so 5 ns of input delay met a 0.7 ns bound. In functional mode the top already
treated the receive resets as the partitions do.

The top's shift constraints now give ``rx_rst0_n`` to ``rx_rst3_n`` the same
treatment as in functional mode (no input delay, ``set_max_delay 700
-ignore_clock_latency`` from the port, no hold check), as they already did for
``core_rst_n``, ``tx_rst_n`` and ``presetn``. Every asynchronous reset is now
constrained the same way in both modes at both levels.

.. list-table::
   :header-rows: 1

   * - check, fifth route
     - before
     - after
   * - flat timing, setup slow/shift
     - -4607.0 ps
     - +201.7 ps
   * - flat timing, setup fast/shift
     - -4469.0 ps
     - +446.5 ps
   * - flat timing, hold slow/shift
     - met
     - +13.9 ps
   * - flat timing, hold fast/shift
     - met
     - +1.8 ps
   * - signoff ``sdc`` and ``constrained`` (``--only``)
     - pass
     - pass

These figures were read with the kit's clock-gate views. Those views pass no
rising edge through a gate whose SE is held at 1, so in shift mode they left
every gated register unclocked; the flat checks now read run-time copies
without that condition, as sign-off does. The top resets were then settled as
asynchronous inputs in shift too (no input delay, a 0.7 ns bound only to the
registers that a reset port alone feeds in shift, no hold check), after a
shift budget on them broke the crossings' 0.7 ns bounds by 5.2 ns and a bound
on every path from them failed the synchronous-reset distribution by
108.8 ps. With the constraints of ``6daeca2`` and the corrected views, flat
shift timing on the fifth route gives setup +126.8 ps at slow and +343.5 ps
at fast, and hold -11.5 ps and -23.9 ps at scan inputs fed from flop outputs,
the same misses as in functional mode (pending).

Functional-mode flat timing was not run again for this change, since its
constraints did not change. The top's own shift-mode timing in a whole
sign-off run waits for the next one.
