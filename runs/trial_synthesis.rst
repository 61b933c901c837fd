Trial synthesis and the parked-lookup count
===========================================

The partition was synthesized at the slow corner with the three parked-lookup
counts that the specification allows, to choose the one nearest the cell
estimate of about 24,000 per partition. The runs used the RTL of commit
``998282f`` and then of ``f5625ef`` after the command queue was added.

.. list-table::
   :header-rows: 1

   * - ``PARKED_LOOKUPS``
     - Cells (``998282f``)
     - Cells (``f5625ef``)
     - Registers (``f5625ef``)
   * - 16
     - 11,363
     - 11,909
     - 3,656
   * - 32
     - 13,300
     - 13,740
     - 4,514
   * - 48
     - 15,222
     - 15,719
     - 5,395

The flow's synthesis, which keeps every register (about 2% more here), gives
16,100 cells at 48. No legal value comes near 24,000, so 48 is taken as the
nearest. The functional minimum derived in the plan (Budgets) is 6, so every
legal value meets it. The estimate in the specification is missed by about a
third, and the miss stands in the pending list. Nothing was added to reach the
size.

The top synthesized to 27,313 cells of its own at commit ``c418ca0``, against
an estimate of 15,000. The two host response queues (about 7,700 cells) and
the 32 event counters (about 4,500) account for most of the difference.
