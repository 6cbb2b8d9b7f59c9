First synthesis and cell count
==============================

The first synthesis of the full-size design (8 lanes of 32 taps, 2
gradient engines, all 11 SRAM macros) ran on the RTL of commit ``4ae51c8``
with the slow corner library (ss, 1.60 V, 100 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - Synthesis of ``9c411dd``
     - Placement of ``9c411dd``
   * - Cells
     - 74,057
     - 81,276
     - 89,724 (taps, fill and macros not counted)
   * - Registers
     - 22,741
     - 25,156
     - 25,156
   * - Area with macros (um2)
     - 3,242,407
     - 3,325,147
     - 3,594,051

The plan's estimate was about 90,000 placed cells. The placed design of
``9c411dd`` has 89,724 standard cells besides 48,218 tap cells, so it
lies 0.3% under the estimate. Nothing was added to reach it. The growth
from the first synthesis comes from the scan flops, the repair buffers of
placement and the pipeline registers added for timing (see
*RTL timing rounds*). ``NUM_LANES`` stays at 8: 12 lanes need 16 macros
and would break the 7 mm2 outline.

Of the 2.38 mm2 of macros and about 0.94 mm2 of synthesized cells, the
trial outline of 2,930 by 2,095 um holds 57% after synthesis and 59% after
placement, above the 55% target. The outline is fixed at RTL freeze from
the measured cell area.
