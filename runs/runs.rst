Runs
====

Every run is of the full-size design at STREAMS 4 on 8 threads. Slack is read
at the slow corner with placement parasitics and ideal clocks, hold at the
worse of the two corners. Area is cells and macros over the core rectangle as
the flow reports it, with the notch counted in the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk / hclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `01 <01-first-placement.rst>`_
     - detailed placement
     - -9.92 / +1.99
     - -6818
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.771 mm2, 44% of the rectangle, 50% of the L
