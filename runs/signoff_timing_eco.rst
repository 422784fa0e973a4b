.. ============================================================================
.. signoff_timing_eco.rst : sign-off timing of the routed block and its ECO
.. ============================================================================

Sign-off timing of the routed block and its ECO
===============================================

The routed and filled block (``make layout``) was given to sign-off's timing
groups (slack, clocks, electrical, parasitics, corners, sdc, constrained,
exceptions), which extract the layout afresh and time both modes at SS, TT
and FF.

First run: electrical
---------------------

Slack, clocks and the constraint checks passed, with +36.4 ps of setup and
+2.4 ps of hold. The electrical group failed twice:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold5732/Y 0.3302 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: frame_sync, ring_in_valid, ring_rst_n, rst_n, scan_out[1]

The slew came from an HB1 delay cell that hold repair had put on a long
net, and which the flow's own extraction read at 322.7 ps. Global routing
now runs slew and load repair after hold repair, with a tenth of each limit
in hand. The five ports had met their logic directly, since only ports that
repair happened to buffer had a buffer. Placement now buffers every input
and output port before its repair.

Second run: one hold miss
-------------------------

With both fixes electrical passed, and one endpoint missed hold at FF by
0.3 ps, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000334 ns (at least 0), u_engine.buffer_wdata_q[3]$_DFFE_PP_/QN to u_engine.u_buffer_b_0.u_macro/wd_in[3]; 1 of 16743 endpoints miss, by 0.000334 ns in all

The flow's extraction had read this path at +1.0 ps. The ECO stage
(``make eco``) reads the routed database with sign-off's own SPEF files,
repairs hold at the ends that miss a 3 ps margin, legalizes the new cells
with every other cell locked, routes incrementally, fills and extracts
again. A first version padded every end under the margin and added 787
buffers; with ``-hold_missed_only`` it added two, and routed with no
violation.

Results
-------

Table 1 gives sign-off's figures before and after the two fixes and the ECO.

=================================  ==========  ==========  ==========
Figure                             First run   Fixed flow  After ECO
=================================  ==========  ==========  ==========
Setup slack, func SS (ps)          +36.4       +39.8       +39.8
Hold slack, func FF (ps)           +2.4        -0.3        +3.5
Hold slack, func SS (ps)           +14.4       +13.6       +13.6
Setup slack, scan_shift SS (ps)    +4620       +4655       +4655
Slew and load violations           1           0           0
Ports without a buffer             5           0           0
Register skew (ps)                 19.4        not read    13.7
Clock slew at TT (ps)              22.8        not read    23.3
Verdict of the timing groups       FAIL        FAIL        PASS
=================================  ==========  ==========  ==========

The run after the ECO reads ``SIGNOFF PARTIAL`` with all eight groups
passing. Paths through the SRAMs are estimates, since their timing views are
typical only.
