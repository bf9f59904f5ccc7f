synth-03: the one-pass ABC script through placement and the clock tree
======================================================================

synth-02 found that cutting the ABC script to ``&get -n; &st; &nf; &put``
and the sizing commands gave 8% fewer cells and 105 ps more ideal slack
without wires. This trial took it through the flow of af29968 (the
floorplan, density and tree of full-03) at 4 threads, beside full-03's
detailed route, with the script changed in a scratch checkout only.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-03 (committed script)
     - synth-03 (one ``&nf``)
   * - synthesis time
     - 479 s (full-02's synthesis, same netlist)
     - 280 s
   * - cells after synthesis
     - 82,371
     - 75,597
   * - SLVT share after synthesis
     - 12.2%
     - 16.6%
   * - global placement time
     - 1,594 s at 8 threads
     - 897 s at 4 threads
   * - WNS after global placement, ideal clocks
     - -79.9 ps
     - +13.6 ps
   * - WNS after placement, ideal clocks
     - -0.8 ps
     - +13.5 ps
   * - design area after placement
     - 34,347 um2
     - 34,122 um2
   * - WNS after the tree and repair
     - -12.8 ps
     - -46.4 ps
   * - register spread at SS, 5th to 95th percentile
     - 27.2 ps
     - 42.4 ps
   * - port registers from the mean, SS and FF
     - 21.6 and 29.8 ps
     - 36.2 and 25.6 ps
   * - clock tree stage checks
     - passed
     - failed (a port register 36.2 ps from the mean at SS)

The new netlist placed with positive slack and in about half the time, but
its clock tree came out worse: the trim ended at 25.1 ps, and after repair
56 of the migration-out port registers lay more than 30 ps from the mean at
SS, with a register spread of 42 ps. What moved them between the trim and
the final measurement was not traced. One trial does not separate the
netlist's effect from the tree's, so the script stays as it is, and the
tree's behaviour after the trim is an open item.

What moved the tree
-------------------

The trial's stage was repeated with a measurement after every step from the
trim to the final check. Nothing moved until setup repair:

.. list-table::
   :header-rows: 1

   * - After
     - Mean SS / FF (ps)
     - Worst port register SS / FF (ps)
     - Over 30 ps at SS
   * - the trim, the driver copies, legalisation, the SDC and repair_design
     - 469.1 / 274.5
     - 16.3 / 25.1
     - 0
   * - ``repair_timing -setup``
     - 458.5 / 271.2
     - 36.1 / 25.7
     - 56
   * - hold repair and the final estimate
     - 458.6 / 271.2
     - 36.2 / 25.6
     - 56

Its last pass swaps the cells in the fan-in of the worst endpoints to the
fastest Vt. The worst endpoint was the enable of lane 1's head gate, and from
a clock gate's setup check the fan-in runs through the gate's clock pin and up
the tree, so five free-tree buffers in one chain (``clkbuf_0_clk`` to
``clock_split_2``) went from LVT to SLVT. The gated branches below them came
up to 30.5 ps earlier at SS and the register mean 10.6 ps earlier.

With the tree's buffers, inverters and delay cells marked dont_touch before
repair, the same placement's tree passed its checks: port registers 16.4 ps
at SS and 25.0 ps at FF from the mean, spread 26.5 ps at SS, WNS -17.6 ps
instead of -46.4 ps, and 1,152 hold buffers instead of 4,841. full-03's tree
has no SLVT cell on the clk tree, so the swap did not happen there.

The one-pass script was taken into the flow with the clock gate copies of
cts-05, whose trial on this placement met setup after the tree within
0.5 ps and reached -12.3 ps after global routing and repair.
