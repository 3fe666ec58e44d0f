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

Functional-mode flat timing was not run again for this change, since its
constraints did not change. The top's own shift-mode timing in a whole
sign-off run waits for the next one.
