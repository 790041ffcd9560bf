First synthesis and the choice of P
===================================

The first synthesis of the full-size RTL (RTL of commit b45b3d1, P = 32, ORFS with
Yosys at the SS corner, ``-noabc`` and an empty adder map, LVT with SLVT
allowed) gave these counts from ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, all
     - 46,393
   * - buffers
     - 2,916
   * - ties
     - 2
   * - cells, buffers and ties aside
     - 43,475
   * - flip-flops
     - 10,509
   * - clock gates (ICGx1, SLVT)
     - 157
   * - area, with the 12 macros
     - 23,143.5 um2
   * - standard-cell area
     - 6,632 um2

::

       46393 2.31E+04 cells
       10505 3.06E+03   DFFHQNx1_ASAP7_75t_L
         157   41.203   ICGx1_ASAP7_75t_SL
          12 1.65E+04   fakeram_256x128
   Chip area for module '\polar_decoder': 23143.500720

Decision
--------

The sizing rule takes P = 16 or 32, whichever synthesizes nearer 50,000
cells. P = 32 gives 43,475, which is 6,525 short. A generic synthesis of the
decoder core alone gave 40,925 cells at P = 32 and 31,996 at P = 16, so
P = 16 would land near 34,500 mapped cells, about 15,500 short. P therefore
stays at 32, and the iteration goal stays at the 324 cycles of the locked
limits. At P = 32 the bench's ``bench_iteration_cycles`` is 269: the interval
per code word at a cap of 4, over 4, rounded up. An iteration itself takes 268
cycles (specification, "Iteration time and size").

The count lies well under the size check's bar of 1.5 x 100,000 cells. The
estimate of about 11,000 flops and 39,000 other cells was close: synthesis
gave 10,509 flops and 33,000 other cells before scan.

Floorplan from this area
------------------------

The floorplan script sizes the core so that 6,632 um2 of cells plus 16,854
um2 of macros is 48% of it, at a width-to-height ratio of 1.5. That gives a
core of 270.9 x 180.6 um (48,937 um2) and a die of 275.2 x 185.0 um (50,905
um2), with the core 2.16 um inside the die.
