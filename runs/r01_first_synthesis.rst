==========================================
R01: first synthesis and the staging depth
==========================================

The first synthesis of the full RTL (commit af6c0b0, ``make synth``, Yosys
with ``flow/synth.tcl``, mapped to the slow Liberty) gave these counts. The top
is counted with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Flip-flops
     - Estimate
   * - ``toa_partition`` (``STAGE_DEPTH`` 16)
     - 18,145
     - 17,051
     - 5,358
     - 15,000
   * - ``toa_top``
     - 26,221
     - 24,615
     - 8,227
     - 15,000

The staging depth was then swept with the same script on copies of the
package. Depths that are not powers of two cost pointer logic, so 10 and 12
come out close together.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - 8
     - 10
     - 12
     - 14
     - 16
   * - Partition cells
     - 15,240
     - 16,561
     - 16,683
     - 18,278
     - 18,145
   * - Flip-flops
     - 4,066
     - 4,394
     - 4,714
     - 5,034
     - 5,358

``STAGE_DEPTH`` was set to 8, the count nearest 15,000, and every bench run
still passed with no hit lost (commit 39181cd). The bursts of closes that the
depth must absorb are covered by the ``close_race`` and ``backlog`` runs.

The top stays well above its estimate at the sizing parameter's setting. Its
own storage is fixed by the specification and its read multiplexers: four
slice FIFOs of 8 words of 66 bits, four spill queues of 4 entries of 76 bits,
16 pool regions of state, and 128 four-bit busy-group counters in the
predictor. The count is within the ceiling of 30,000 and is reported as it
is, with nothing padded or cut. At commit 28580c7 the partition has 15,296
cells (4,052 flip-flops) and the top 26,479 (8,304 flip-flops).
