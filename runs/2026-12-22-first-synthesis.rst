First synthesis and window depth
================================

Run: ``make NAME-synth`` for each level, flow of commit ``fd555bf``, RTL
of commit ``119c04e``, ASAP7 RVT SS mapping with clock gates from
synthesis. The top was then counted again at three window depths with the
RTL of commit ``a34f78e``.

Cell counts
-----------

From ``build/NAME/reports/synth_stat.txt``::

       13678 1.81E+03 cells          (queue_tile)
       16822  2535.71 cells          (retire_unit)
       20749 2.85E+03 cells          (scheduler_top, WINDOW_DEPTH 8, 5 blocks included)

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - area (um2, no macros)
     - flops
     - clock gates
   * - ``queue_tile``
     - 20,000
     - 13,678
     - 1,812
     - 2,831
     - 17
   * - ``retire_unit``
     - 18,000
     - 16,822
     - 2,536
     - 4,510
     - 49
   * - ``scheduler_top`` (own logic, depth 8)
     - 15,000
     - 20,744
     - 2,851
     - 3,532
     - 25

The tile is 32% under its estimate and the retire unit 7% under. Both are
mostly flop arrays (the dispatch buffers hold 2,048 flops per tile) with
little logic around them; nothing was padded.

Window depth
------------

The top's own logic at each allowed depth, counted with the same mapping
after the timing fixes of commit ``a34f78e``:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
   * - 4
     - 18,268
   * - 8
     - 20,148
   * - 16
     - 23,937

No allowed depth reaches 15,000. Depth 4 is the nearest and is now the
default. The bench's rate stays at 1.0 descriptor per cycle at depth 4,
and ``make model-check`` agrees with the reference model at that depth.
The rest of the excess is in the per-cluster counters (19-bit work totals
in carry-save form), the tree comparators of the select and the steal
arbiter's two-candidate picks, all added for timing.
