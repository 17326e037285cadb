Sizing of the front end's lanes
===============================

The plan sets LANES from the placed cells of every level, with the hold buffers that the macro
inputs and scan will take added, so that the total comes nearest the planned 112,000 cells.

The first placement ran every level at LANES = 8 (commit c8312cc, ``make place``, 4 threads a level,
SS corner). Its detailed-placement reports gave these counts.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - copies
     - placed cells, all copies
   * - rfc_coder
     - 17,305
     - 17,351
     - 4
     - 69,404
   * - rfc_frontend (LANES 8)
     - 27,513
     - 27,156
     - 1
     - 27,156
   * - rfc_top, own logic
     - 21,364
     - 21,677
     - 1
     - 21,677
   * - total
     -
     -
     -
     - 118,237

The hold buffers expected at the macro inputs (about five an input, as the design review's finding
R12 estimates) add about 3,300 a coder and 2,900 in the front end, about 16,100 in all, so the
expected total at 8 lanes is about 134,300. Each lane removed takes about 900 cells out of the
front end (the flow's synthesis gave 27,513 cells at 8 lanes and 23,920 at 4), so no lane count
reaches 112,000 and 4 lanes comes nearest it.

LANES is therefore 4. The front end's outline was recomputed from its synthesized area at 4 lanes
(8,924 um2 of core at 53%), and its height kept at 97.2 um so that the top stays near 1.6:1.

.. list-table::
   :header-rows: 1

   * - level
     - cells at 8 lanes
     - cells at 4 lanes
   * - rfc_frontend, synthesized
     - 27,513
     - 23,920
   * - rfc_frontend, placed
     - 27,156
     - 23,597

The counts lie above the plan because the top's own logic is about twice its 10,000-cell estimate
(its receive buffers, the crossing FIFO and the port registers alone hold 6,600 flops) and the front
end's beat buffer holds 11 beats of 161 bits. Both are within the size check's ceiling (1.5 times
the locked 20,000 and 36,000). The hold-buffer figures are estimates until the clock tree is built.
