.. ============================================================================
.. keepout_after_global_placement.rst : cells in the keep-out before legalizing
.. ============================================================================

Cells in the keep-out after global placement
============================================

The first run of ``make ci-flow`` on the full design (three generators, 21
macros) failed its floorplan check at the stitched stage. Global placement
had left five cells inside the PLL keep-out, whose placement blockage it
honours only up to its density overflow of 0.1:

.. code-block:: text

   FAIL gen_pulse\[2\].u_pulse_gen.kernel_wdata\[55\]$_DFF_P_ lies in the keep-out
   FAIL gen_pulse\[2\].u_pulse_gen.kernel_wdata\[60\]$_DFF_P_ lies in the keep-out
   FAIL rebuffer1050 lies in the keep-out
   check_floorplan: 5 failures in build/flow/scan_stitch.odb

The stitched stage is the last one that CI runs, so it must already meet the
keep-out. ``flow/global_place.tcl`` now ends with a detailed placement, and
the chains are stitched by the legal places of the flops.

The next run then failed the supply check. The lockup latches had been put
at their flops' places, and one of them (``scan_lockup_4_0``, at 141.399,
16.740 um) stood off the rails, so the grid check found its VDD and VSS pins
cut off:

.. code-block:: text

   check_stage: 2 failures in build/flow/scan_stitch.odb (func)

``flow/scan_stitch.tcl`` now legalizes after inserting the latches. Table 1
gives the checks before and after.

=================================  ==========  =========
Check at the stitched stage        Before      After
=================================  ==========  =========
Cells in the keep-out              5           0
Unconnected supply pins            2           0
check_placement                    not run     clean
``make ci-flow``                   failed      passed
=================================  ==========  =========

The legalization after global placement moves cells by 0.3 um on average
(47.7 um at most, the cells pushed out of the keep-out) and lengthens the
wires by 2.4%. The placed worst setup slack went from +38.9 ps to +44.4 ps,
since placement with repair now starts from legal places.
