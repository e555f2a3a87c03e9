Slice, first synthesis
======================

The first synthesis of ``lvc_slice`` (``make slice-synth``, Yosys with ``read_slang``, ABC at
1,000 ps, LVT, RVT and SLVT) counted the cells by module:

.. code-block:: text

   module                       instances    cells   flops   area um2
   lvc_property_unit                    4    25281    3752     3068.5
   lvc_watchdog                         4    21077    3260     2860.9
   lvc_report_queue                     8     6731    2216     1040.3
   lvc_slice_regs                       1     2849     413      332.1
   lvc_sram_collar                      8     2448     384      294.2
   total                                     66378            13139.9
   standard cells 66370, flops 10987, clock gates 41

The plan estimated 26,000 cells. The count is 2.6 times that, more than a quarter off, so the
specification's section "Sizes" now gives the measured count and its reasons: eight watchdog
entries of about 600 cells in each unit, the 128-way pending, queued and live update, the report
queues, and ASAP7's small cells. Nothing was padded or cut. The locked ceiling of 52,000 cells
allows 78,000 at synthesis.

The same run fixed the scan plan. With 10,987 flops (11,140 after the queues changed), 16
chains would hold 697 flops each against the 400 limit, so the slice now has 32 chains of about
348 flops, and the top 256 slice chain ports plus 19 of its own.

The outline follows from the count: 9,680 um2 of cells, 94 um2 of taps and 4,598 um2 of
macros at 54% give 26,700 um2, a core of 233.28 x 114.48 um (2.04:1).
