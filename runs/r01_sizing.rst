Run 1: trial synthesis and the number of planes
===============================================

The whole RTL was synthesized at each allowed ``NUM_PLANES`` with the project's
synthesis script at the slow corner (0.714 ns), before scan insertion. The
requirements plan about 85,000 instances.

.. list-table::
   :header-rows: 1

   * - ``NUM_PLANES``
     - cells
     - registers
     - cell area (um2)
   * - 2
     - 42,290
     - 8,909
     - 6,246
   * - 3
     - 50,791
     - 10,236
     - 7,500
   * - 4
     - 59,423
     - 11,558
     - 8,812
   * - 5
     - 67,444
     - 12,881
     - 9,986

No setting reaches 85,000 at synthesis. Five planes comes nearest, and the
clock tree, hold buffers, taps and repair add to the count in layout, so we set
``NUM_PLANES`` to 5. Throughput does not depend on it. With five planes a block
has four weight words, so the first-block work takes 9 cycles instead of 8, and
the lateness deadline in the specification moves with it.

The first placement (four planes, commit 64f1838) missed the period by 50.6 ps
with 619 failing endpoints. The worst paths were 17 to 20 cells deep inside the
MAC, interpolator and coefficient stages, and the output enables behind
``m_pix_tready``. They are RTL work, recorded in the next run.
