cts-02: clock tree on place-04, port registers balanced at a cost
=================================================================

The clock tree stage ran from a copy of the scripts on the database of
place-04 (a90eed9), with six threads. It passed its own checks:

.. code-block:: text

   SRAM clock sram_clock_2 was 21.6 ps early, moved to clknet_leaf_10_clk
   balance round 1: port registers up to 57.4 ps from the mean, 19 changes
   balance round 4: port registers up to 20.2 ps from the mean, 0 changes
   worst slack max -209.10
   worst slack min -174.75
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -97.36
   tns max -6781.73
   worst slack min -46.21
   clock clk corner ss: 10730 sinks, mean 370.6 ps, from 311.8 to 505.1 ps
     port registers: 1100, furthest 22.4 ps from the mean (lanes[1].u_prefetcher.read_pointer[1]_reg/CLK), 0 over 30 ps
   clock clk corner ff: 10730 sinks, mean 233.3 ps, from 185.5 to 331.3 ps
     port registers: 1100, furthest 17.6 ps from the mean (lanes[1].u_prefetcher.read_pointer[1]_reg/CLK), 0 over 30 ps
   SLVT share: 5.7%
   clock tree checks passed

The port registers ended within 22.4 ps of the mean at SS and 17.6 ps at FF,
and the SRAM clock pins 50 to 60 ps ahead of it at FF. Timing did not follow.

Diagnosis
---------

The worst path, from ``u_migration_in.read_pointer[0]_reg`` to
``u_step_control.drop_count[14]_reg``, launched 158 ps later than it
captured:

.. code-block:: text

     1    2.4   53.1   69.1  360.5 ^ clock_delay_4/Y (HB3xp67_ASAP7_75t_L)
     8   37.4   45.7   37.4  397.9 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     1   25.9   23.4   45.7  443.6 ^ max_length12977/Y (BUFx12f_ASAP7_75t_SL)
     4    3.1   17.8   76.6  520.2 ^ clkbuf_leaf_38_clk_regs/Y (BUFx8_ASAP7_75t_L)

The balance had put a delay cell of 69 ps ahead of ``clkbuf_2_2_0_clk_regs``,
because one port register hung on that buffer's net beside seven more
buffers. The whole branch below it moved with the one register, and the
register arrivals spread over 193 ps at SS. Re-taps also lengthened some free
tree nets.

Fix
---

A buffer that drives other buffers is no longer moved or delayed. Its port
registers move on their own instead: early ones go behind a delay cell of
their own, late ones to an earlier net within 50 um. Leaf buffers that drive
registers only, and clock gates, are handled as before. This goes to cts-03.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01
     - cts-02
   * - port registers from the mean, SS / FF (ps)
     - 28.4 before repair
     - 22.4 / 17.6
   * - register arrivals at SS (ps)
     - not reported
     - 311.8 to 505.1
   * - setup WNS at SS after repair (ps)
     - -1.9
     - -97.4
   * - hold WNS at FF after repair (ps)
     - +12.0
     - -46.2
   * - hold buffers
     - 876
     - 252
   * - SLVT share
     - 4.2%
     - 5.7%
