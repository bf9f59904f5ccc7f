cts-03: port registers moved on their own
=========================================

The fix of cts-02 ran on the same place-04 database, from a copy of the
scripts, with five threads (45 minutes):

.. code-block:: text

   balance round 1: port registers up to 57.4 ps from the mean, 19 changes, 0 without an earlier net
   balance round 2: port registers up to 37.8 ps from the mean, 15 changes, 0 without an earlier net
   balance round 3: port registers up to 27.8 ps from the mean, 2 changes, 0 without an earlier net
   balance round 4: port registers up to 19.6 ps from the mean, 0 changes, 0 without an earlier net
   worst slack max -135.88
   worst slack min -134.38
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 7560 hold buffers.
   worst slack max -31.35
   tns max -428.74
   worst slack min 10.81
   clock clk corner ss: 10730 sinks, mean 381.1 ps, from 319.2 to 471.3 ps
     port registers: 1100, furthest 18.1 ps from the mean (mig_out_data[166]_reg/CLK), 0 over 30 ps
   clock clk corner ff: 10730 sinks, mean 236.3 ps, from 185.5 to 312.4 ps
     port registers: 1100, furthest 18.3 ps from the mean (lanes[0].u_prefetcher.read_pointer[0]_reg/CLK), 0 over 30 ps
   SLVT share: 5.2%
   clock tree checks passed

The SRAM clock pins arrive 48 to 59 ps ahead of the register mean at FF.

What is left
------------

The balance now leaves the rest of the tree alone, but the tree that the
builder made still spreads the registers over 152 ps at SS. The worst setup
path (``u_thermostat.coupling_shift[15]_reg`` to
``u_thermostat.remainder[26]_reg``) launches 447 ps and captures 364 ps after
the clock edge, so 83 ps of skew stand against it. Setup repair took 35 of
the 45 minutes and stopped at -31.3 ps. Hold repair needed 7,560 buffers
(2.5% of the area), nearly all on SI pins whose chain neighbours lie in
branches that arrive apart.

Clock gates are timed too: the balance moved some gates to earlier nets, and
the gating check on their enables is then shorter. The worst endpoint before
repair was ``u_write_crossbar.staging[2].u_staging_gate.u_icg/ENA``.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-02
     - cts-03
   * - port registers from the mean, SS / FF (ps)
     - 22.4 / 17.6
     - 18.1 / 18.3
   * - register arrivals at SS (ps)
     - 311.8 to 505.1
     - 319.2 to 471.3
   * - setup WNS / TNS at SS after repair (ps)
     - -97.4 / -6,782
     - -31.3 / -429
   * - hold WNS at FF after repair (ps)
     - -46.2
     - +10.8
   * - hold buffers
     - 252
     - 7,560
   * - area with SRAM (um2)
     - 35,410
     - 35,403
