==============================
R02: first partition placement
==============================

The first placement of the partition (commit af6c0b0, ``STAGE_DEPTH`` 16,
``make place-partition``) used the plan's outline corrected for the first
synthesis, 968.64 x 1,534.68 um at a starting utilization of 51.9%.

::

   setup_wns_ns -0.606
   setup_tns_ns -16.136
   hold_wns_ns -0.581
   Startpoint: u_bank_even.u_macro
   Endpoint: u_slice_reader.even_capture[27]_reg
     ^ u_bank_even.u_macro/B_DOUT[27] (RM_IHPSG13_2P_512x32_c2_bm_bist)  7.015

The worst path was the bank read into its capture register, at the macro's
clock-to-output of 7.0 ns. Global routing overflowed over the banks, where
only Metal5 crosses a macro, because the north pins spread over the whole edge
and their wires ran over the bank stack.

The floorplan was changed in three ways. The west column beside the banks was
widened from about 164 um to 280 um (overflow 2,457 before, 1,080 after, in
the flow's global route at the time), the north pins were confined to x 0 to
480 um so that their wires rise through the column rather than over the
banks (overflow about 5,800 before, 834 after, on a run with the pins spread),
and the outline height follows from the 52% target. With ``STAGE_DEPTH`` 8 the
outline is 968.64 x 1,334.34 um. The read path then met with 0.755 ns to
spare in R05, after ``repair_timing`` sized the capture path.

These overflow figures come from intermediate flow runs whose logs were
overwritten; R05 holds the current figures.
