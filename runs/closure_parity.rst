.. ============================================================================
.. closure_parity.rst : parity part closed on its frozen outline
.. ============================================================================

Closure of the parity part
==========================

The part's locked limits now hold its frozen outline as a goal on
``die_area_um2`` (32,891 to 32,901 µm²). A clean clone of commit 842bf40
rebuilt the layout from its RTL and ran the three whole sign-off runs and
the own checks (``make signoff-layout``, 8 threads, 4,879 s beside two
bench jobs). No input of the layout had changed since the first full pass
but for the two report additions below, and the rebuild gave the same
final database byte for byte, so every figure of the first full pass
stands.

.. code-block:: text

   SIGNOFF PASS evansite_cfr_parity: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Each run judged the die goal (``die_area_um2/min`` and ``/max`` passed at
32,896.125 µm²), and ``rebuilt`` found the committed abstract and Liberty
views equal to the rebuild's. Nothing missed, so ``signoff/pending`` stays
empty.

Table 1 compares the closure with the first full pass.

===========================  ======================  ======================
Figure                       First full pass         Closure
===========================  ======================  ======================
Setup WNS, SS, base / grade  +128.1 / +22.1 ps       +128.1 / +22.1 ps
Hold WNS, FF                 +11.7 ps                +11.7 ps
Skew, SS / FF                58.6 / 32.9 ps          58.6 / 32.9 ps
Insertion, SS                300.4 ps                300.4 ps
Macro leads, SS              32.8 to 52.4 ps         32.8 to 52.4 ps
Macro leads, FF              13.7 to 27.8 ps         13.7 to 27.8 ps
Clock pin transition, SS     60.9 ps                 60.9 ps
Hold buffers                 3.40%                   3.40%
SLVT cells                   10.87%                  10.87%
IR drop, workload            1.10 / 1.24%            1.10 / 1.24%
IR drop, macro figures       1.79%                   1.79%
Die area                     not judged              32,896.125 µm², judged
===========================  ======================  ======================

Hold from global route to sign-off
----------------------------------

The flow repairs hold at the clock tree and again at global route, with a
margin of 15 ps over the estimate at flop and scan inputs and 26 ps at SRAM
inputs. The ECO repairs on sign-off's own parasitics with a margin of 1 ps.
``make hold-gap`` now sets each end class's worst hold at FF at each stage
side by side. The routed block's column is the ECO's view before it
repairs, the column after the ECO is the flow's own extraction of the final
block, and the gaps are those of the ends within 40 ps at sign-off.

.. code-block:: text

   class     margin  global_rt  routed_so  after_eco    signoff worst_gap  near_gap  covered_all covered_near
   data        15.0      +15.6       13.8       13.8      +13.9     -18.2      -6.2           no          yes
   scan        15.0      +14.3       11.6       11.6      +11.7     -18.9     -12.3           no          yes
   sram        26.0      +21.8       17.3       17.3      +17.3     -23.7     -10.6          yes          yes
   gate        15.0      +70.2       66.5       66.5      +66.5         -         -            -            -
   output      15.0      +33.7       34.0       34.0      +44.5         -         -            -            -

On the ends that repair left within 10 ps of its margin, the gap is at
most 6.2 ps at flop inputs, 12.3 ps at scan inputs and 10.6 ps at SRAM
inputs, so each margin covers it, with 2.7 ps left at the worst class
(scan). The largest gaps, 18.2 and 18.9 ps at flop and scan inputs, lie on
ends that the estimate puts at 53.8 and 46.6 ps, which sign-off reads at
35.6 and 27.6 ps, so they do not bind. The ECO added 0 cells, and the
routed and final columns agree, so the final hold of +11.7 ps comes from
the repair at global route and not from the ECO. The ECO's own margin
stands against a gap of 0.1 ps, the difference of the two timers on the
same parasitics.

A global-route margin of 20 ps, which would also cover the largest gap of
any end, was tried in the development build. The clock-tree stage's hold
repair then reached its cap of 10% new buffers (``RSZ-0060`` after 5,125
hold buffers, against 2,920 at 15 ps) and stopped, so the ends that the
stage estimates between 15 and 20 ps are too many to lift at that stage.
The margin stays at
15 ps.

Not run here: the parity mutants and the peak-missed flag's tests, which
``make signoff`` runs beside the layout and the release runs.
