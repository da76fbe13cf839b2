=========================================
R42: the partition's clock stage, mended
=========================================

R42 is ``make route-partition`` and ``make clock-report-partition`` on the
head's RTL (a6c292e) with a new clock stage, in a working checkout with its
own build folder, on R40's placement (rebuilt, with the same slack). It is
a trial: no sign-off ran on it. Its figures led to R43.

Causes read on R40
------------------

R40's routed partition missed ``clk_core`` skew (0.751 ns against 0.6), the
bank offset (1.029 ns, 0.8 to 1.0), the leaf reach (156.1 um) and the port
tree leaf reach (1,079.5 um). Its extracted database showed four causes:

- The tree builder moves a clock net's driver to its sinks' centre. The main
  core tap (``sg13g2_buf_16``) stood 680 um from the clock pin, and the root
  chain's last ``sg13g2_buf_2`` drove that trunk: 0.204 pF, 0.65 ns of slew
  and 0.48 ns of delay. The ECO's sizing of the bank branch on the same net
  moved every register, so its rounds added four chain buffers.
- The clock gates hang on a tree of their own beside the registers' tree.
  Gated registers came 2.54 to 2.96 ns, the ungated ones 2.46 to about
  2.75 ns.
- One gate (``u_spill_requester.u_queue.g_entry[4]``) stood more than 150 um
  from its leaf. The far-sink buffer hung it on a loaded level-two net
  (0.375 pF), and its 77 registers came at 3.19 ns.
- The link reset synchronizer, the link clock's only sinks in the north
  strip, hung on a southern leaf through a 1,080 um leg.

Change
------

``flow/toa_partition/clock.tcl``:

- Both clocks get a strip tap and a main tap at their pins, like the core
  clock had, and the taps are put back beside the pins after the tree is
  built. Each strip's tree is delayed to its main tree's mean.
- Chain buffers delay the main tree's early branch (the registers' tree) to
  the gates' branch, and then every clock gate whose registers' mean lies
  more than 0.08 ns before the tree's mean.
- Far-sink buffers of clock gates hang one level higher.
- Far sinks are split at 135 um (``clock_split_reach``), so that
  legalization and the ECO leave them within 150 um.

``flow/toa_partition/eco_clock.tcl`` trims the link strip's chain as it did
the core strip's.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R40
     - R42 at the clock tree (placement estimate)
     - R42 routed
   * - ``clk_core`` skew (ns, at most 0.6)
     - 0.751
     - 0.398
     - 0.706
   * - ``clk_link`` skew (ns)
     - 0.226
     - 0.157
     - 0.099
   * - banks early (ns, 0.8 to 1.0)
     - 1.029
     - 0.927
     - 0.925
   * - port registers (ns, at most 0.15)
     - 0.096
     - 0.185
     - 0.114
   * - leaf reach (um, at most 150)
     - 156.1
     - 137.7
     - 137.2
   * - port tree leaf reach (um, at most 150)
     - 1,079.5
     - 303.6
     - 303.6
   * - hold cells (% of cell area)
     - 2.34
     - 0.93
     - 1.20 (346 cells, 9 from the ECO)
   * - setup / hold (ns, func)
     - +0.057 / -0.065
     - -0.014 / -0.089
     - +0.001 / -0.007

The ECO no longer moved the core chain after its first round
(``clk_core_delay``: 2.620, then 2.720 ns against 2.700 with no change), and
the global route's repair ended at +0.012 ns (R40: -0.232 ns).

What R42 left
-------------

- ``clk_core`` skew 0.706 ns routed: about 90 registers of the bank write
  and capture stages (``u_sort_writer.even_write_data``,
  ``u_slice_reader.even_capture``) hang on leaves beside the banks whose
  feeding net (``clkbuf_6_61_0``, 0.373 pF) runs round them. They came
  2.95 to 3.24 ns, 0.3 ns later than at the clock tree.
- Hold -0.007 ns at ``g_link[2].u_link_input.valid_reg/SCD`` from
  ``scan_in[0]``: chain 0 holds the clk_link flops, and the scan inputs are
  timed on clk_core in func mode with the core ports' budget. Before the
  ECO's last rounds the path had 0.019 ns of setup and -0.012 ns of hold,
  so no delay fits.
- Port tree leaf reach 303.6 um: the tree builder hung four link 3 input
  registers on a far cluster, 226 to 304 um from their net's driver, and no
  near net of the link tree had room.
