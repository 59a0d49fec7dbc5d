Run 003: placement with the core sized for scan flops
=====================================================

Run 002 showed that the scan swap took the design from 45.9% to 49.7% of a core sized from plain flops. ``floorplan.tcl`` now counts every flop at the size of its scan twin. This run repeats run 002 from the same netlist (commit 8f2fab0 RTL, H = 2) with the flow of commit f4868be: floorplan, scan swap, power grid, timing-driven global placement with repair, scan stitch and detailed placement, 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Die
     - 222.75 x 148.50 um
     - 231.228 x 154.170 um (35,648 um2)
   * - Core
     - 218.43 x 144.18 um
     - 226.908 x 149.850 um (34,002 um2)
   * - Utilization with scan flops, before placement
     - 49.66%
     - 46.03%
   * - Design area after placement and repair
     - 15,654 um2
     - 15,666 um2
   * - Setup WNS / TNS after global placement (slow corner, 5% OCV, ideal clocks)
     - +8.65 ps / 0
     - +50.30 ps / 0
   * - Setup WNS / TNS after detailed placement
     - +0.94 ps / 0
     - +40.69 ps / 0
   * - Worst fabric_clk path after detailed placement
     -
     - +1,092 ps
   * - Global route overflow
     - 0
     - 0
   * - SLVT share
     - 4.0%
     - 4.0% (3,155 of 79,801 cells)
   * - Scan chains
     - 10, 1,608 to 1,609 flops, 5 lockup latches
     - 10, 1,608 to 1,609 flops, 4 lockup latches

Congestion (global route at the end of placement)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              821678        261990           31.88%             0 /  0 /  0
   M3             1124130        258546           23.00%             0 /  0 /  0
   M4              864742        112790           13.04%             0 /  0 /  0
   M5              861140         11923            1.38%             0 /  0 /  0
   M6              580445         11390            1.96%             0 /  0 /  0
   M7              404858           204            0.05%             0 /  0 /  0

Worst core_clk path after detailed placement (front end, sine interpolation)::

   Startpoint: u_front_end.sine_magnitude[2]$_DFF_P_
   Endpoint: u_front_end.sine_low_i[18]$_DFF_P_
        9   13.4  170.7  128.8  128.8 ^ u_front_end.sine_magnitude[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       12   15.6   70.6   70.0  198.8 ^ place2746/Y (BUFx3_ASAP7_75t_L)
   ...
        1    0.7   12.1   32.1  906.6 v _076659_/Y (XNOR2x2_ASAP7_75t_SL)
                                   947.3   data required time
                                  -906.6   data arrival time
                                    40.7   slack (MET)

The floorplan check and the scan check both pass on this database.

Diagnosis
---------

- With 8% more room the traceback path of run 002 is no longer the worst, and the front end's multiply and round sets the margin at 40.7 ps, 4% of the period, with ideal clocks.
- The outline of this run is the one that the freeze will fix unless the RTL changes the area again.

Not run
-------

Clock tree, hold repair, routing, extraction and the fast corner.
