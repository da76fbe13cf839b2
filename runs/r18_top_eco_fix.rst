========================================
R18: the top's ECO again, outputs mended
========================================

R17's top database from detailed route (``5_route.odb``) and R17's routed
partition, with the ECO of commit ce50deb: an output port that takes a hold
delay cell keeps its net, and its driver and other loads move to the new
net. The top's route stage and GDS ran by their scripts (``flow/route.sh``,
``flow/gds.sh``) in a copy of R17's build, two ECO rounds, eight threads.
This run is after the release and is not the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18
   * - ECO round 1, setup after (ns)
     - +0.054
     - +0.062
   * - Hold, fast (ns)
     - +0.013
     - +0.013
   * - Shift-mode hold, fast (ns)
     - +0.013
     - +0.013

``signoff run --only structure,equiv,rtl,gatesim,slack,electrical,clocks,
routing,lvs,parasitics,levels`` on R18's top (DRC, power, IR and the function
checks not run, for time):

::

  PASS  structure    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.66848 ns (at most 0.5),
                     u_uplink_framer.uplink_data[28]_reg/CLK at 5.61, mean 4.941

The loops at the 29 ``throttle_mask`` outputs are gone, and the netlist is
equal to the RTL. LVS passes, with the partition's R17 verdict in place
(R17's top LVS had found none). The levels check reads the partition OPEN. The port skew stays: the port-register step still delays
the uplink framer's output clock gate, which must be left out of that step.
