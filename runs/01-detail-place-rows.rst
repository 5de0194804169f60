Detailed placement stopped on taps in the corner keep-outs
==========================================================

Commit d24d567, ``make place NUM_CORES=8``.

Global placement finished, and detailed placement stopped in its legality
check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1357).
    TAP_TAPCELL_ROW_0_0
    TAP_TAPCELL_ROW_0_1
   ...
   [ERROR DPL-0033] detailed placement checks failed.

The failing taps were those of the rows that cross the four 300 um corner
keep-outs. The keep-outs are hard placement blockages, and ``tapcell`` places
its cells in every row regardless of blockages, while the legality check
counts a cell inside a hard blockage as outside the rows.

Fix (commit 063e130): the floorplan cuts the rows inside the corner boxes
before the taps are inserted, and keeps the blockages for global placement.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Rows
     - Taps
     - Placed-in-rows check
   * - d24d567
     - 2,184
     - 55,136
     - 1,357 taps fail
   * - 063e130
     - 214 rows cut at the corners
     - 53,806
     - passes

Utilization at the floorplan stays 46.0%.
