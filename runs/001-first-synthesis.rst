Run 001: first synthesis and the choice of H
============================================

The first ORFS synthesis of the whole RTL ran on the working tree as it stood before commit bd885bc (the first complete RTL, never committed in that form), with ``FREQ_HYPOTHESES = 4``, the slow-corner libraries (``CORNER = WC``), LVT first with SLVT and RVT loaded, ``SYNTH_ARGS = -noabc``, an empty adder map and ``DFFHQx4`` barred. It took 11 min 52 s on 4 threads, of which ABC took 344 s.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 109,611
   * - Cell area
     - 18,371 um2
   * - Flip-flops (``DFFHQNx1``)
     - 23,179
   * - Inverters (``INVx1``), mostly on the QN outputs
     - 14,666
   * - Clock gates (``ICGx1``)
     - 376

From the yosys stat of the whole design::

   109611 1.84E+04 cells
   Chip area for module '\demod': 18371.325440

The units' own syntheses, with Yosys and ABC on the LVT slow-corner libraries and each unit alone, gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Correlator at H = 2
     - 19,165
     - 3,120
   * - Correlator at H = 4
     - 34,205
     - 5,122
   * - Correlator at H = 8
     - 117,801
     - 11,324
   * - Viterbi add-compare-select
     - 2,300
     - 185
   * - Traceback unit
     - 11,200
     - 3,811
   * - Frame assembler
     - 7,500
     - 2,639
   * - Output FIFO, 64 entries
     - 14,538
     - 4,964
   * - Configuration and counters
     - about 2,500
     - 892

Diagnosis
---------

The plan estimated 55,000 cells and 10,700 flops. Three parts account for most of the excess:

- The correlator at H = 4 needs eight pipeline stages to meet 1 GHz, and four of them sit where the data is 1,100 to 1,400 bits wide. Each of its 68 candidates has its own DFT, magnitude and share of the comparison tree.
- The output FIFO spent 4,964 flops on 64 entries, 48 of them reserved for closing beats.
- The traceback unit keeps a 34-bit pending survivor and request for each LE stream and a staged-byte request for each stream.

Decisions
---------

- The output FIFO became a 16-entry beat FIFO with a closing slot per stream (review item A1). Its own synthesis fell to 6,150 cells and 1,494 flops.
- ``FREQ_HYPOTHESES`` is set to 2. With the new FIFO the estimate is near 100,000 cells at H = 4 and near 85,000 at H = 2, so H = 2 comes nearest the planned 50,000. H = 8 misses 1 GHz in the correlator and is far larger. The acquisition range that follows is +/- 31.25 kHz for LE and +/- 62.5 kHz for 802.15.4, short of the Bluetooth allowance of +/- 150 kHz and of 40 ppm at 2480 MHz. The README lists the shortfall.
- No logic was removed to reach the figure, and none was added.

Not run
-------

No placement was run on this netlist, so no timing figure comes from it.
