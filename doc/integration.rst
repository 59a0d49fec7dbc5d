Dittany-DEMOD integration
=========================

``demod`` is handed to chip integration as one flat hard macro on ASAP7. It uses M1 to M7, brings its supplies up on M7 straps and leaves M8 and M9 to the top's power grid. Every third M7 track over the block belongs to the SoC's north-south buses. The ports, registers and resets are defined in the interface note (Dittany-DEMOD interface). The floorplan and the clocking are in the specification (Dittany-DEMOD specification, sections Floorplan, and Clocks and resets). This note gives what the top needs beyond those two documents.

Views
-----

``flow/views.mk`` adds the targets that build the views. All views are built from one database by ``make views``, into ``build/demod/views``. The database is ``build/demod/final.odb`` unless ``DB`` names another one, and ``VIEWS_DIR`` moves the output. A view is rebuilt only when the content of its database, script or constraints changes. ``make check_views`` then reads the LEF back and holds the Liberty to the flat timing (see Checks).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Script
     - Contents
   * - ``demod.lef``
     - ``flow/views_lef.tcl``
     - Abstract with the outline, the signal pins, the supply pins on M7 and the obstructions
   * - ``demod.pins``
     - ``flow/views_pins.tcl``
     - Pin order (format below)
   * - ``demod.v``, ``demod_physical.v``
     - ``flow/views_netlist.tcl``
     - Final netlist without physical-only cells (taps and fillers), and one with them and the supply connections
   * - ``demod_slow.spef``, ``demod_fast.spef``
     - ``flow/views_spef.tcl``
     - Parasitics extracted with the kit's rules (``rcx_patterns.rules``)
   * - ``demod_ss.lib``, ``demod_ff.lib``
     - ``flow/views_liberty.tcl``
     - Timing model of the functional mode at SS and FF
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - ``flow/views_sdc.tcl``
     - Constraints of each mode as OpenSTA reads them on the final layout, clocks propagated

The kit has a single RC set, and extraction does not depend on the Liberty corner. ``demod_slow.spef`` and ``demod_fast.spef`` therefore hold the same parasitics and differ only in their ``*DATE`` line. Both are kept so that each Liberty corner reads the SPEF of its own name.

With ``DB_STAGE=placed`` the same targets build the views of a placed database with ideal clocks and placement estimates, and without SPEF. Those views only try out the flow before routing (see Timing model).

Outline and pins
----------------

The die is 229.608 x 153.090 um with its origin at the south-west corner. The core sits 2.16 um inside every edge (225.288 x 148.770 um). The LEF is ``CLASS BLOCK`` with that size.

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 at the west and east edges and on M5 at the south edge. No pin is on the north edge. Buses keep their bit order along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins, in order
     - Span (um)
   * - West
     - ``core_clk``, ``core_rst_n``, ``sample_tvalid``, ``sample_tready``, ``sample_tdata[0]`` to ``[31]``
     - y 71.532 to 74.892
   * - East
     - ``frame_tvalid``, ``frame_tready``, ``frame_tlast``, ``frame_tid``, ``frame_tuser``, ``frame_tkeep``, ``frame_tdata[0]`` to ``[63]``
     - y 72.876 to 80.748
   * - South
     - ``fabric_clk``, ``fabric_rst_n``, the AHB-Lite pins and ``irq``, then ``scan_en``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to ``[9]``
     - x 99.564 to 108.012, then 115.692 to 117.612

The pin file ``demod.pins`` gives every signal pin exactly. Lines that start with ``#`` are comments. Every other line holds six fields separated by single spaces:

.. code-block:: text

   edge order pin layer x_um y_um
   west 1 core_clk M4 0.042 71.532

``edge`` is ``west``, ``south``, ``east`` or ``north``. ``order`` counts from 1 on each edge, from west to east along the south and north edges and from south to north along the west and east edges. ``x_um`` and ``y_um`` are the centre of the pin shape in um from the die's south-west corner, with three decimals. Supply pins are not in the file.

Supply pins
-----------

``VDD`` and ``VSS`` are 40 M7 straps each, one track (0.032 um) wide, running north-south from y 2.151 to 150.939 um. A VDD and a VSS strap fill the two free tracks between two reserved ones, and each pair repeats every 5.76 um, the first VDD strap centred at x 2.192 um. In the LEF they are the ports of ``PIN VDD`` (``USE POWER``) and ``PIN VSS`` (``USE GROUND``).

The top's M8 straps run east-west across the block and reach the straps of their own net with V7 cuts. A strap is one track wide, so each connection is a single column of 0.032 um cuts.

Inside the block, M7 joins M6 straps (0.288 um, pitch 5.4 um) through V6 arrays at 0.078 um cut pitch, M6 joins M5, and M5 reaches the M1 and M2 rails. The macros' own M4 supply stripes are picked up by M5 straps over each macro.

IR drop
-------

Static drop is limited to 2% of the supply on each rail, from the top's supply down to the cells. The block's share is its drop from its M7 straps to the cells at the workload's power, which the block's sign-off run measures with the straps as ideal supplies. The SRAM macros have no power view of their own beyond their typical Liberty and the specification's estimates for the drop (3 mW per 128x64, 2 mW per 64x64 and 4 mW for the 256x64 macro), so the block's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD
     - VSS
   * - Block, M7 straps to cells (run 006 sign-off)
     - 1.14% (8.0 mV), worst at ``u_context.u_back_ram.u_macro``
     - 1.09% (7.6 mV), worst at ``u_context.u_front_ram1.u_macro``
   * - Top, supply to the M7 straps
     - at most 0.86%
     - at most 0.91%

The worst drop of both rails lies at the context macros in the north-west corner. The block's power in the same run is 112.3 mW at the workload (typical corner), 80.5 mW of it in the SRAM macros as their Liberty gives it.

Reserved M7 tracks
------------------

Every third M7 track, counted from the die's first M7 track at x 0.016 um, is reserved for the SoC's north-south buses. With a track pitch of 0.064 um that is one track in 0.192 um, 1,196 tracks across the die. The block places no shape on them.

The layout database blocks each reserved track with a routing obstruction over the full die height, which keeps our own router off it. Those obstructions are not obstructions for the top, so the LEF leaves them out. Its obstructions are:

- M1 to M6 are obstructed over the whole core, and by every shape of the block outside the core (rail and strap ends, and the wires to the pins once routed).
- M7 is obstructed only by the block's own shapes, which are its signal wires and any M7 shape outside the supply pins. The straps themselves are pins.
- Nothing above M7 is obstructed.

The 2.16 um ring between the core and the die edge is therefore open on M1 to M6 except for those shapes. ``write_abstract_lef`` on its own blocks M7 over the whole die because of the track obstructions, so its obstruction section is replaced in ``flow/views_lef.tcl``.

Clocks and port budgets
-----------------------

The SDC of each mode is ``flow/demod_func.sdc`` and ``flow/demod_shift.sdc``. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Period
     - Uncertainty and domain
   * - ``core_clk``
     - 1000 ps
     - 30 ps setup, 10 ps hold. Everything but the configuration unit.
   * - ``fabric_clk``
     - 2500 ps
     - 75 ps setup, 10 ps hold. Configuration unit and AHB-Lite slave.

The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a held word behind a synchronized handshake, so the crossings carry a 1000 ps maximum delay without clock latency and no hold check. On-chip variation is 5% on cells and nets, and 10% on the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
     - Load
   * - ``sample_*``, ``core_rst_n``
     - core_clk
     - 400
     - 400
     - 4 fF on ``sample_tready``
   * - ``frame_*``
     - core_clk
     - 500
     - 500
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 400
     - 400
     - 4 fF
   * - ``ahb_*``, ``fabric_rst_n``, ``irq``
     - fabric_clk
     - 1100
     - 1000
     - 10 fF

Every input is driven by ``BUFx2_ASAP7_75t_R``, and every minimum delay is 0. Once the clock tree is built, a budget counts from the mean clock arrival at the block's registers, not from the clock pin. The SDC names the register closest to that mean as the reference pin of each port delay, and the views' ``demod_func.sdc`` carries those pins as ``-reference_pin``.

In the shift mode both clocks run at 100 MHz in phase from the tester, ``scan_en`` is held at 1 and every port gets 4000 ps, 40% of the period, on the clock of its own domain.

Clock skew
~~~~~~~~~~

In run 011 core_clk reaches 15,635 register clock pins through a tree of ``BUFx12`` and ``BUFx8`` buffers and 328 clock gates, with a mean arrival of 317.9 ps and a skew of 79.7 ps at SS (37.7 ps at FF). The sign-off command takes each register's arrival at its active edge and leaves the SRAM clock pins out. Only the port skew has a limit (30.7 ps against 50 ps). We timed the routed database of run 011 again in OpenROAD with the sign-off command's own arrival procedure, which gave the same figures, and grouped the sinks by the gates above them.

Neither the SRAM clock pins nor the traceback corner sets an extreme. The SRAM pins are outside the figure and arrive at 325.0 to 369.6 ps, inside the register range. The north-east third of the die holds 705 ungated registers within 6.8 ps of each other, the tightest region. Distance on the die is not the cause either, because the 9,576 ungated registers spread 33.8 ps in all.

The spread comes from two places:

- The latest sink is the lockup latch ``scan_lockup_5_1`` (374.2 ps), which is transparent low and is timed at its falling edge. Among the flops alone the spread is 57.2 ps.
- The tree builder put 16 delay buffers (28.1 ps each at SS, 16.0 ps at FF) on the branches above the clock gates, and the number above a gate sets where its registers land:

.. list-table::
   :header-rows: 1

   * - Delay buffers above the gate
     - Gates
     - Sinks
     - Sink arrival at SS (earliest, mean, latest)
   * - 0 (the 16 output FIFO entry gates among them)
     - 18
     - 1,233
     - 294.5, 310.2, 322.9 ps
   * - 1
     - 232
     - 3,006
     - 298.5, 320.4, 333.7 ps
   * - 2 (43 of the 48 frame gates among them)
     - 78
     - 1,818
     - 326.2, 342.9, 374.2 ps

The earliest sink is a FIFO entry flop (``u_output_fifo.g_entry[8].stored[28]``, 294.5 ps) and the latest flop a frame CRC flop (``u_frame.g_stream[12].crc[10]``, 351.7 ps). We estimated the changes that the tree plan could make by shifting the measured arrivals of a group by one delay buffer. No tree was rebuilt for this, and the change in common-path pessimism was not modelled.

.. list-table::
   :header-rows: 1

   * - Change
     - Skew at SS
     - Port skew at SS
     - Hold endpoints at FF below 0 / below 5 ps
   * - As built (run 011)
     - 79.7 ps
     - 30.7 ps
     - none
   * - One delay buffer off the 78 doubly delayed gates
     - 51.6 ps
     - 13.5 ps
     - 131 / 276
   * - One delay buffer above the 16 FIFO entry gates
     - 75.6 ps
     - 28.6 ps
     - 27 / 92

Only the first change pays. Its 1,818 sinks would launch 16 ps earlier at FF into 437 endpoints outside the group, all of them scan-in paths (120 between traceback stage slots), and hold repair would need about 276 more buffers. The delay buffers are the tree builder's own balancing, so the change needs a different balance of the gate branches or an ECO on the built tree. The port skew, the only judged figure, already passes with 19 ps to spare, so we leave the tree as it is. Moving the lockup latch to an ungated leaf would bring the skew to the 57.2 ps of the flops, by our reasoning. It was not tried, and shift mode, where the latch works, was not timed for it.

Resets
------

Each domain has one synchronous, active-low reset, and either may be asserted alone while the other domain keeps running. The top can therefore reset the core without touching the AHB-Lite side, and the reverse. A core reset that ends while ``fabric_rst_n`` is still low keeps ``sample_tready`` low until the fabric has been released and a configuration transfer has completed. The effect of each reset, alone and in mid-traffic, is given in the interface note (Dittany-DEMOD interface, Resets, and Resets of one domain under Requests that meet).

Scan
----

The block has ten scan chains from ``scan_in[k]`` to ``scan_out[k]``, all shifted by the one ``scan_en``. They are stitched after placement in placement order, and hold 1,633 to 1,634 flops each, 16,336 in all (run 025). Four of them change clock domain once and carry a lockup latch at the change. Chain 4 starts on a ``fabric_clk`` flop (``u_config.u_ahb_slave.register_address[5]``), and chains 2, 3 and 5 end on one (``u_config.u_config_crossing.held_settings[72]``, ``u_config.u_registers.previous_frames[9]`` and ``u_config.u_config_crossing.held_settings[51]``); the shift-mode constraints time ``scan_in[4]``, ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[5]`` on ``fabric_clk`` and the other scan ports on ``core_clk``. The chain ends follow the placement, so a new layout can move them; the shift-mode constraints and the crossing list then name the new ends.

- Shift runs at 100 MHz with ``core_clk`` and ``fabric_clk`` in phase. The clock gates are open while ``scan_en`` is high.
- The ASAP7 scan flop has only a QN output, so every flop inverts the data that passes it. The pattern generator must take the inversion of each chain from the stitched netlist.
- In the functional mode ``scan_en`` must be held at 0. The scan ports then share the sample stream's budgets.

Spare cells
-----------

Spare cells are placed for later changes in the metal layers only. They stand in clusters on a grid of 8 columns and 5 rows over the core, one cluster at the centre of each grid square, and a square whose centre lies within 6 um of a macro or a macro channel has none. Each cluster holds the following LVT cells, 27 in all:

.. list-table::
   :header-rows: 1

   * - Cells
     - In each cluster
   * - ``INVx1``, ``INVx2``, ``INVx4``
     - 2, 2, 1
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
   * - ``NAND2x1``, ``NOR2x1``, ``NAND3x1``, ``NOR3x1``
     - 2, 2, 1, 1
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2, 2, 1, 1
   * - ``AO22x1`` (a 2:1 multiplexer with one of the inverters, since the kit has no multiplexer cell)
     - 1
   * - ``SDFHx1`` scan flop
     - 2
   * - ``TIELOx1``, each holding up to 13 spare inputs low
     - 4

Every input is tied low and every output is open. The gates and ties are ``dont_touch``, and so are the tie nets. The flops take ``core_clk`` from the tree, with D, SI and SE tied low, and are on no scan chain. Their instance names start with ``spare_c`` and the cluster number. The clusters are created after global placement and legalised with the rest, so a cluster spreads over a few rows. Release 1.2 used 68 of the gates and one buffer (Revision 1.2 below), and releases 1.3 and 1.4, laid out again from the RTL, use none. The table below gives each cluster's extent in the final database of run 013, as ``make spare-report`` prints it (32 clusters, 864 cells, 1.0% of the block's cells).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells (flops)
     - Lower left (um)
     - Upper right (um)
   * - ``spare_c0``
     - 27 (2)
     - 16.04, 16.74
     - 24.57, 17.82
   * - ``spare_c1``
     - 27 (2)
     - 44.17, 16.74
     - 52.81, 17.82
   * - ``spare_c2``
     - 27 (2)
     - 72.36, 16.20
     - 80.78, 18.09
   * - ``spare_c3``
     - 27 (2)
     - 100.06, 16.20
     - 109.03, 18.09
   * - ``spare_c4``
     - 27 (2)
     - 128.20, 15.66
     - 137.21, 19.17
   * - ``spare_c5``
     - 27 (2)
     - 155.79, 14.31
     - 165.40, 19.44
   * - ``spare_c6``
     - 27 (2)
     - 185.17, 15.39
     - 193.59, 18.36
   * - ``spare_c7``
     - 27 (2)
     - 213.30, 16.74
     - 221.72, 17.82
   * - ``spare_c8``
     - 27 (2)
     - 15.88, 45.90
     - 24.57, 47.79
   * - ``spare_c9``
     - 27 (2)
     - 43.58, 45.09
     - 52.81, 48.60
   * - ``spare_c10``
     - 27 (2)
     - 71.39, 45.90
     - 80.89, 48.87
   * - ``spare_c11``
     - 27 (2)
     - 99.14, 43.47
     - 109.24, 49.14
   * - ``spare_c12``
     - 27 (2)
     - 128.57, 45.90
     - 137.27, 47.79
   * - ``spare_c13``
     - 27 (2)
     - 156.92, 44.82
     - 165.40, 48.33
   * - ``spare_c14``
     - 27 (2)
     - 184.95, 45.90
     - 193.59, 48.06
   * - ``spare_c15``
     - 27 (2)
     - 212.81, 46.17
     - 221.67, 47.79
   * - ``spare_c16``
     - 27 (2)
     - 15.66, 75.06
     - 24.62, 78.03
   * - ``spare_c17``
     - 27 (2)
     - 44.12, 75.60
     - 52.70, 77.49
   * - ``spare_c18``
     - 27 (2)
     - 72.20, 75.33
     - 80.89, 77.76
   * - ``spare_c19``
     - 27 (2)
     - 100.39, 74.25
     - 109.03, 77.76
   * - ``spare_c20``
     - 27 (2)
     - 128.47, 75.33
     - 137.21, 77.49
   * - ``spare_c21``
     - 27 (2)
     - 156.76, 75.60
     - 165.40, 78.57
   * - ``spare_c22``
     - 27 (2)
     - 184.90, 74.52
     - 193.59, 79.11
   * - ``spare_c23``
     - 27 (2)
     - 212.11, 72.90
     - 221.89, 78.03
   * - ``spare_c24``
     - 27 (2)
     - 15.82, 104.76
     - 24.03, 107.73
   * - ``spare_c25``
     - 27 (2)
     - 43.85, 105.30
     - 52.81, 107.73
   * - ``spare_c26``
     - 27 (2)
     - 72.04, 105.30
     - 80.89, 108.54
   * - ``spare_c27``
     - 27 (2)
     - 100.60, 105.30
     - 108.86, 107.73
   * - ``spare_c28``
     - 27 (2)
     - 128.90, 105.30
     - 137.38, 107.46
   * - ``spare_c29``
     - 27 (2)
     - 156.55, 105.03
     - 165.35, 107.19
   * - ``spare_c30``
     - 27 (2)
     - 185.17, 105.03
     - 193.54, 107.73
   * - ``spare_c31``
     - 27 (2)
     - 185.17, 135.54
     - 193.59, 136.62

A metal-only change connects a spare by cutting its input from the tie net and routing the new nets. Only the gates' inputs and outputs and the flops' D, SI, SE and QN may be used that way. A spare flop's clock is already on the tree.

Revision 1.2
~~~~~~~~~~~~

Release 1.2 (commit b098068, with the same sources as b69f110) is the first change carried by the spares. Releases 1.3 and 1.4 are laid out again from the RTL, which now holds this change, so their spares are all free. The revision's scripts stay in ``eco/`` as the record of release 1.2 and run at b098068. ``eco/revision.tcl`` takes 68 gates and one buffer from 11 clusters in the two southern rows of clusters, nearest the configuration unit, and no flop. In the clean builds of runs 019 and 020 it used these cells, the same ones as on the base of run 016:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
   * - ``spare_c0``, ``spare_c1``, ``spare_c4``
     - 6, 7 and 5 (NAND2, OAI21 and OAI22 as two-input NANDs, NOR2)
   * - ``spare_c2``
     - 10 (all its NAND2, OAI21, OAI22, NOR2 and NOR3, and two AOI21)
   * - ``spare_c3``
     - 13 (all its NAND2, OAI21, OAI22, NOR2 and NOR3, the NAND3, three inverters and a BUFx4)
   * - ``spare_c9`` to ``spare_c12``
     - 6, 7, 8 and 4
   * - ``spare_c5``, ``spare_c8``
     - 1 and 2

The four nonzero detects are trees of two-input gates, so they use up the NAND-type gates first. An OAI21 or OAI22 with its other inputs left on the tie net serves as a NAND2, and a NOR3 or an AOI21 with joined inputs as a NOR2. Each detect ends in an OAI21 beside its counter's snapshot bits, and these four gates take the strobe term, which the base drove to the four cause gates from one NOR2x1. That NOR2x1 cannot drive the four spread gates within the slew limit (0.394 ns at SS in the first routed trial, run record 019), so the BUFx4 in ``spare_c3`` drives them. The stage lists every spare it used and every one left in ``reports/revision_spares.txt``. Left for a later change are 603 gates (44 NAND2, 31 NAND3, 51 NOR2, 30 NOR3, 62 AOI21, 46 OAI21, 32 AOI22, 25 OAI22, 32 AO22, 155 inverters, 64 BUFx2 and 31 BUFx4) and all 64 flops. The other 21 clusters are untouched.

The revision is routed by one detailed route of the whole block (``ECO_ROUTE=full``). Every cell keeps its place, but the router also rewires about a thousand untouched nets while it clears the markers that any second route finds on this block's finished wiring, so M1 to M7 and V1 to V6 change (run record 019). A later change made the same way will change the same layers.

Timing model
------------

Each Liberty view is written by ``write_timing_model`` in a session that loads only that corner's Liberty. ``demod_ss.lib`` uses the slow corner of the cells of the flow (``SLOW_LIB_FILES``), ``demod_ff.lib`` the FF files of the same cells. It models the functional mode and has these properties:

- It is written from a copy of ``demod_func.sdc`` without ``set_driving_cell`` and ``set_load``. The tool otherwise adds the driving cell of the clock port to every arc, and adds the SDC load to the clock-to-output tables a second time.
- Its arcs carry no on-chip variation. A top derate reaches the clock-to-output arcs but not the setup and hold values, so the 5% of the block's internal input paths must be left as margin at the top. On the ports we compared this is up to 14 ps at SS (``frame_tready``).
- Each output has one clock-to-output table, the latest arrival. Hold at the receiving register of the top is therefore seen late by the spread between the earliest and latest path to the port. On the ports we compared the spread was under 10 ps at SS and about 5 ps at FF.
- ``VDD`` and ``VSS`` are ``pg_pin`` groups, as in the kit's cells, and the cell area is the die area.
- The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``. With ideal clocks at the top, OpenSTA takes ``max_clock_tree_path`` off every clock-to-output arc. On the routed database the arcs contain the tree's latency, so that is right. On a placed database the arcs contain none, while ``max_clock_tree_path`` still holds the delay through the clock gates (231 ps for ``core_clk`` at SS), so views of a placed database must not be used for the top's timing.

Decoupling
----------

The block carries its own decoupling for the charge of one core_clk cycle. The top supplies the average current through the M7 straps, and we take it to supply no more than that within a cycle. The rest of the charge drawn right after a clock edge must then come from capacitance between VDD and VSS inside the block. The SRAM macros are left out, because their views give neither their current profile nor their own decoupling.

The figures come from the workload power of run 011 (typical corner, 0.7 V, 1.0 GHz):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell power
     - 31.8 mW
     - 112.3 mW in all, less 80.5 mW in the SRAM macros
   * - Charge of one cycle
     - 45.5 pC
     - 31.8 mW / (0.7 V x 1.0 GHz)
   * - Drawn at the clock edge
     - 33.0 pC
     - clock tree (7.7 mW) and registers (15.4 mW), within 0.3 ns of the edge (the tree's insertion delay at SS is 318 ps)
   * - Drawn over the cycle
     - 12.5 pC
     - combinational logic (8.8 mW), 3.8 pC of it within the same 0.3 ns
   * - Supplied by the top within 0.3 ns
     - 13.6 pC
     - the cycle's average, 45.5 mA
   * - Charge from inside the block
     - 23.1 pC
     - 33.0 + 3.8 - 13.6 pC
   * - Capacitance for 10% droop
     - 330 pF
     - 23.1 pC / 70 mV
   * - Quiet load capacitance
     - 204 pF
     - 225 pF of pins (155.6 pF from Liberty) and wires (69.4 pF extracted, run 011), less the 21 pF that switches in a cycle (10.3 mW of switching power)
   * - Decap needed
     - 126 pF
     - 330 - 204 pF, placed as 150 pF

The budget for the droop of one cycle is 10% of VDD (70 mV). A quiet net holds its load between the rails through the driver that holds it, so the load capacitance of the nets that do not switch counts as decoupling. The supply grid and the wells are not counted. Every figure is an estimate: the charge profile is assumed, not simulated, and the decap cells have no Liberty or SPICE view on this kit. A decap cell's capacitance is taken as its active gate count (twice its drive number, from the gate shapes of its layout) times the input capacitance of ``INVx1_ASAP7_75t_L`` (0.643 fF at TT), so ``DECAPx4``, ``DECAPx6`` and ``DECAPx10`` count 5.1, 7.7 and 12.9 fF.

The decaps are placed at the end of global routing, in the free sites that the placement leaves, with the worst static drop of VDD filled first (``insert_decap`` after ``analyze_power_grid``, default activities, SS). The macro channels stay free. The detailed router sees the decaps' M1 shapes. Dynamic drop is not judged by the sign-off command, so this derivation stands in for it.

The stage prints the decaps of each region. A 10.8 um square of the core belongs to the SRAM band if it lies within 10.8 um of a macro, and otherwise to the unit that owns most of its registers. A decap counts as beside a clock leaf if a clock buffer stands in the same 2.16 um square. In run 013:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Area (um2)
     - Capacitance (pF)
     - Cells beside a clock leaf
   * - Within 10.8 um of an SRAM macro
     - 2,169
     - 466.8
     - 17.8
     - 272
   * - Correlator (under the window band)
     - 6,725
     - 1,425.9
     - 54.2
     - 673
   * - Chip matcher
     - 2,092
     - 434.3
     - 16.4
     - 465
   * - Front end
     - 1,891
     - 407.3
     - 15.5
     - 204
   * - Traceback
     - 1,784
     - 379.7
     - 14.4
     - 312
   * - Frame assembler
     - 1,337
     - 278.7
     - 10.6
     - 173
   * - Detector
     - 1,097
     - 240.3
     - 9.2
     - 277
   * - Output FIFO
     - 328
     - 66.2
     - 2.5
     - 49
   * - Loops
     - 327
     - 74.0
     - 2.8
     - 30
   * - Window store
     - 314
     - 62.0
     - 2.3
     - 100
   * - Viterbi
     - 169
     - 33.9
     - 1.3
     - 12
   * - Configuration
     - 42
     - 9.2
     - 0.3
     - 17
   * - Ingress
     - 10
     - 2.0
     - 0.1
     - 0
   * - No unit (bins without registers)
     - 266
     - 67.1
     - 2.6
     - 7
   * - All
     - 18,551
     - 3,947.1
     - 150.0
     - 2,591

Hold margin
-----------

Hold inside the block is met with margin at every corner, so that a top-level session, whose flat timing can read hold a few picoseconds worse inside a block, still meets it. The ECO stage gives the launching cells of short paths their RVT twins until each endpoint has 8 ps of hold on the stage's own extraction, wherever 30 ps of setup stays. In run 011 the sign-off timing gave these worst hold slacks, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack
     - Endpoint
   * - SS
     - +21.6 ps
     - ``u_traceback.g_stage_slot[15].stage_data[14]``
   * - TT
     - +12.1 ps
     - ``u_config.u_registers.settings[90]`` from ``ahb_hwdata[24]``
   * - FF
     - +6.9 ps
     - ``u_config.u_registers.settings[90]`` from ``ahb_hwdata[24]``

The worst endpoint at TT and FF is an AHB input register. Its hold is timed with the minimum input delay of 0 from the mean clock arrival (see Clocks and port budgets), so an AHB-Lite master at the top must not change its outputs earlier than that.

Where a top needs more hold margin inside the block, ``make signoff ECO_HOLD_MARGIN=9`` adds a hold repair to 9 ps on the stage's extraction and routes it with the rest of the block. In run 015 this added 341 hold buffers and raised the worst hold at FF from +6.7 ps (run 014, the same routed database with the swaps alone) to +8.1 ps (``ahb_hwdata[23]`` to ``u_config.u_registers.settings[23]``), with setup at SS at +22.8 ps, and the block signed off; it costs about an hour of routing.

SRAM views
----------

The three SRAM masters (``fakeregfile_64x64``, ``fakeregfile_128x64``, ``fakeram_256x64``) have a typical Liberty view only, and both block corners use it. The SDC derates their delays by 10% instead of 5%. Every figure that rests on a path through an SRAM, in the block's timing and in both Liberty views, is therefore an estimate, and so is the SRAM power behind the IR figure.

Checks
------

``make check_views`` runs two checks on the views as they stand. Both fail when a file is missing or a value cannot be found.

``scripts/check_views_lef.tcl`` reads the platform's technology LEF and ``demod.lef`` into a fresh session and compares them with the database. It requires the macro to be ``CLASS BLOCK`` with the die's size, every port to be a pin of the same direction, use and shapes, both supplies to be on M7 only, M1 to M6 to be obstructed over the core, no obstruction above M7, and no M7 shape of the LEF overlapping a reserved track. The layout checks' reserved-track counter (``scripts/check_m7_tracks.py``) also reads the LEF, with ``LEF`` set to the view, and counts a shape that comes within the M7 spacing of a reserved track. On the LEF of the placed database of run 003 it found 80 M7 rectangles, all of them supply pins, and none on a reserved track.

``scripts/check_views_liberty.tcl`` times the block flat at the corner of each Liberty view, from the same constraints and parasitics as the model, and compares each value with the model within 2 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Interface
     - Ports
     - Values
   * - Sample stream
     - ``sample_tdata[0]``, ``sample_tvalid``, ``core_rst_n`` (in), ``sample_tready`` (out)
     - Setup and hold of each input and clock-to-output of each output, rise and fall
   * - Frame stream
     - ``frame_tready`` (in), ``frame_tdata[0]``, ``frame_tvalid``, ``frame_tlast`` (out)
     - as above
   * - AHB-Lite
     - ``ahb_haddr[2]``, ``ahb_hwdata[0]``, ``ahb_hsel`` (in), ``ahb_hrdata[0]``, ``ahb_hreadyout``, ``irq`` (out)
     - as above
   * - Clocks
     - ``core_clk``, ``fabric_clk``
     - Clock tree path, minimum and maximum, against the flat clock latency

An output's clock-to-output table is read at the output pin's own capacitance, which the model sets to the wire of the port's net inside the block. A timing session at the top adds that capacitance to the load of the net the pin drives: with the slow view of run 006 as the only instance of a small top and no external load, OpenSTA timed ``frame_tdata[0]`` into 1.25 fF, the pin's capacitance, and gave the flat arrival to 0.01 ps once the clock tree path was added back. Read at zero load, as the first version of the check did, the table is early by the pin's capacitance times the driver's slope (about 3 ps/fF at SS), which is why that version reported the frame outputs 2.3 to 3.8 ps early.

On the database of run 003 after detailed placement (``DB_STAGE=placed``) all 46 values agreed within 0.01 ps at both corners. On the views of the routed database of run 006 all 46 values agree within 0.01 ps at SS and at FF. Fed a copy of the SS view with the rising clock-to-output of ``frame_tdata[0]`` raised by 5 ps (``CHECKED_LIB``), the check fails on that value. The check also prints the flat value with the derate and the clock-to-output spread quoted above.

Not checked
-----------

- The Liberty views are compared with flat timing on 23 ports (Checks), not on every port.
- The obstructions that routed wires give on M7 and at the edge have only been tried on wires added by hand to a copy of the placed database.
- The LEF has not been used by a top-level router, so pin access through the obstructions at the edge is not proven.
- The LEF is compared with the database, not with the GDS.
- The Liberty models the functional mode only. Shift-mode timing at the top must use ``demod_shift.sdc`` with the netlist and SPEF.
- Hold at FF through the SRAMs rests on their typical view.
- Dynamic drop is not judged by the sign-off command. The decap cells rest on the derivation in Decoupling, whose charge profile and decap capacitance are estimates.
- A spare cell has not been used in a metal-only change yet, so the procedure in Spare cells is not proven on this block.
