.. ============================================================================
.. trial_placement_parity.rst : parity part placed on its own outline
.. ============================================================================

Trial placement of the parity part
==================================

The parity part's netlist of commit 987fcbe was placed on its 2:1
outline of 459 rows (run ``first_synthesis_parity``) by the flow of commit
5a7583e, with the pins held to the committed abstract. The layout is built
with the grade's constraints, which bind it harder than the base part's,
and ``make placed-timing`` then timed the placed database at SS with each
grade's functional constraints: scan flops, clock gates, 5% OCV, the
SRAMs' 10% derate and the clock uncertainty in, ideal clocks and
placement wires.

======================  ================  =================
Figure                  Base, 941.176 ps  Grade, 833.333 ps
======================  ================  =================
Setup WNS, SS           +132.3 ps         +24.4 ps
Setup TNS, SS           0                 0
Share of the period     +14.1%            +2.9%
Worst parity path       +204.6 ps         +96.7 ps
======================  ================  =================

Both grades meet timing at placement, so no path needed an RTL change. The
worst ends are the pulse generators' partial products and the engine's
butterfly, as in release 4.0, for example at the grade:

.. code-block:: text

   gen_pulse[2].u_pulse_gen.partial_low[0][3][22]$_DFF_P_/D   774.04  749.63   24.42 (MET)
   gen_pulse[2].u_pulse_gen.partial_low[0][3][16]$_DFF_P_/D   775.64  750.49   25.15 (MET)
   u_engine.u_butterfly_1.real_high_q[24]$_DFF_P_/D           781.93  755.99   25.94 (MET)

The worst path into the parity logic runs from a spectrum bank's
registered check result to the capture register
(``u_engine.gen_spectrum_check[2].u_spectrum_check.fail_q[1]`` to
``u_config.parity_error[1]``), through the lowest-address selection of
the capture order, with +96.7 ps at the grade. The check result
registers themselves, which take each macro's read data, have more slack.

Arrangement
-----------

The floorplan script found the macros by master and instance name and
placed them as release 4.0's 2:1 arrangement. The four spectrum banks and
the twiddle table, 0.57 um wider than the IFFT buffers, stand in stacks of
their own, with the twiddle and gain tables back to back at the engine's
east end; the kernels face each other north of the generators and the
delay line lies in the south-east corner. The blocked engine channels are
9.7 um wide. Global placement ended at an overflow of 0.10, and the placed
design holds 15,193 um2 of cells (49% of the core).

Of the global route's first routes, 22,505 tracks on 8,090 gcell edges
overflowed, and rerouting left 2 tracks on 2 edges. After the stage's
repair, 11 gcell edges exceed the adjusted capacity by one track each, all
with free tracks. The detailed route that followed had 0 violations (run
``first_full_pass_parity``).

Not judged here: hold, which the tree and its repair decide, and the
parasitics of the routed block.
