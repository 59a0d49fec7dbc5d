Run 002: first placement at H = 2, with scan
============================================

The RTL of commit 8f2fab0 (H = 2, 16-entry beat FIFO) was synthesized and placed with the flow of commit f4868be, except that ``floorplan.tcl`` was still that of commit 8f2fab0 and sized the core from the plain flops: synthesis, floorplan, scan swap, power grid, timing-driven global placement with repair, scan stitch and detailed placement, 8 threads, in a build folder of its own. A second run with the same netlist and scripts on 6 threads gave the same figures to the last digit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 81,277 (14,286 um2)
   * - Die and core
     - 222.75 x 148.50 um, core 218.43 x 144.18 um
   * - Utilization at the floorplan (plain flops)
     - 45.94%
   * - Utilization after the scan swap
     - 49.66%
   * - Design area after placement and repair
     - 15,654 um2, 50%
   * - Setup WNS / TNS, slow corner, 5% OCV, ideal clocks, after global placement
     - +8.65 ps / 0
   * - Setup WNS / TNS after scan stitch and detailed placement
     - +0.94 ps / 0
   * - Global route overflow
     - 0 on every layer
   * - SLVT share
     - 3,156 of 79,788 cells (4.0%)
   * - Scan chains
     - 10 chains of 1,608 and 1,609 flops, 5 lockup latches
   * - Runtime
     - synthesis 7 min 17 s, global placement and repair about 21 min, detailed placement 2.4 min

Congestion (global route at the end of placement)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748165        259412           34.67%             0 /  0 /  0
   M3             1034614        264440           25.56%             0 /  0 /  0
   M4              795118        110841           13.94%             0 /  0 /  0
   M5              794483         11202            1.41%             0 /  0 /  0
   M6              538180         11137            2.07%             0 /  0 /  0
   M7              375555           484            0.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 501185 um

Worst core_clk path after detailed placement::

   Startpoint: u_traceback.load_stream[1]$_SDFFE_PP0P_
   Endpoint: u_traceback.svc_stage_byte[2]$_DFFE_PP_
        6    9.8  129.2  110.0  110.0 ^ u_traceback.load_stream[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       56   51.5  141.6   93.0  203.0 ^ place2570/Y (BUFx5_ASAP7_75t_L)
       76   65.8  148.3  107.6  310.6 ^ place2569/Y (BUFx6f_ASAP7_75t_L)
       58   52.5  138.6  119.4  430.0 ^ place2568/Y (BUFx5_ASAP7_75t_L)
       64   54.5  147.0  107.0  537.0 ^ place2567/Y (BUFx5_ASAP7_75t_L)
       68   57.1  133.7   96.8  633.7 ^ place2566/Y (BUFx5_ASAP7_75t_SL)
       24   20.3  128.2   98.3  732.0 ^ place2565/Y (BUFx2_ASAP7_75t_L)
                                   945.7   data arrival time
                                     0.9   slack (MET)

Diagnosis
---------

- The scan swap adds about 8% of cell area, because the floorplan counted plain flops. The plan sizes the core with scan flops, so the 46% was not held for the design as placed. The floorplan now counts each flop at the size of its scan twin (run 003).
- Timing met, but the worst path is a stream index in the traceback unit that selects among per-stream registers and drives about 600 loads through six buffers. With scan the margin fell from +61 ps (same netlist without scan) to +0.9 ps, so this is the first path to fix when the clock tree and wires are in. Replicating the register per group of streams is the planned RTL fix.
- The correlator's wide fan-out did not show as congestion: M5 carries 1.4% of its capacity and nothing overflows.

Not run
-------

Clock tree, hold repair, routing, extraction and the fast corner. Timing here uses ideal clocks and placement-estimated wires.
