==================================================
R46: the partition's late port register and ports
==================================================

R46 is ``make route-partition``, ``make abstract-partition-final``, ``make
gds-partition``, ``make clock-report-partition`` and ``make compare-views``
at 400a7a3 in a working checkout with its own build folder, seeded with
R44's results of both levels. Only the partition's ECO rounds and the
stages after them ran again; the models were compared against R44's top.
Its partition stages have the content key of R47's commit, which took them
as they stand.

Causes read on R44
------------------

The partition's clock report gave 0.183 ns for the port registers (limit
0.15). ``u_occupancy_report.fill_region[10]_reg`` hangs on
``clkbuf_leaf_124``, about 170 um from ``clkbuf_6_55_0`` on a 0.294 pF net.
The leaf buffer's input arrives at 2.632 ns against 2.452 ns at the near
load, and the register at 2.888 ns against a mean of 2.705 ns. The buffer
above was already ``sg13g2_buf_16`` after the ECO's first round, so its
sizing step had nothing left.

``make compare-views`` gave 23 to 25 ps at ``u_partition_2/slice_data[0]``
(limit 20). At the fast corner the flop's clock arrival, clock-to-output
and output buffer agree in both views, and the whole difference lies behind
the buffer. Flat, ``output6761`` (``sg13g2_buf_4``, 88 um from its pin)
drives 259 ohm of port net inside the partition in front of the top's load
of 0.174 pF, and the capture pin sees 0.104 ns of wire and a 0.221 ns slew.
The model tables the port's delay and slew into a lumped load at the pin,
so the top reads 0.091 ns and 0.164 ns: the data arrives 12 ps early, and
the setup or hold time differs by another 10 to 12 ps. On every
``slice_data`` pin the difference grew with the port net's resistance.

Change
------

``flow/toa_partition/eco_clock.tcl`` and ``flow/eco.tcl``:

- After the sizing step, a port register still more than 0.1 ns late moves
  to the nearest leaf net that comes from the same root through buffers
  alone, within the cluster diameter (60 um), under the fanout limit, and
  whose registers are clocked within 0.1 ns of the mean. Round 1 moved only
  ``fill_region[10]_reg``, to ``clknet_leaf_123`` 34.8 um away.
- In each ``func`` round, the buffer of an output port whose extracted port
  net has more than 150 ohm moves to its pin. 26 buffers moved in round 1,
  and 2 again in round 2. ``slice_data[0]``'s port net fell to 85 ohm.
- The ECO locks unchanged cells by master and location, so that a moved
  cell is legalized and its nets routed again.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R44
     - R46
   * - port registers, partition clock report (ns, at most 0.15)
     - 0.183
     - 0.095
   * - models against flat timing, worst pin (ps, at most 20)
     - 25 (``u_partition_2/slice_data[0]``)
     - 16 (``u_partition_2/slice_data[63]``, slow hold); ``slice_data[0]`` 5 to 7
   * - ``clk_core`` skew (ns, at most 0.6)
     - 0.470
     - 0.496
   * - banks early (ns, 0.8 to 1.0)
     - 0.896
     - 0.911
   * - port tree leaf reach (um, at most 150)
     - 303.6
     - 303.6
   * - setup, func slow (ns)
     - +0.041
     - +0.017
   * - hold, func fast (ns)
     - +0.052
     - +0.051
   * - hold cells
     - 354
     - 355

The ECO kept round 2. Setup lost 24 ps on the same worst path
(``hit_data[30]`` to ``count[75]``): the data arrives 16 ps later and the
capture clock 10 ps earlier. The port tree leaf reach is unchanged: the
four ``g_link[3]`` input registers sit behind a far-sink buffer 303.6 um
from their level-three net's driver, and no leaf of the link tree stands
near them, so a move to a nearer leaf cannot serve them.

``signoff run --only timing,layout`` on R46 passed its 15 checks (setup
+0.0166, hold +0.0507 ns), and LVS passed; its DRC was stopped from outside
before it ended and was not run again on R46. R47's sign-off ran every
check on the same partition stages.
