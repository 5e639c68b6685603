.. ============================================================================
.. 07_deorient_restructured.rst: placement after the deorientation rework
.. ============================================================================

============================================
Run 07: Placement, Deorientation Unit Rework
============================================

1. Run
======

Run 05 missed setup in two single stages of the deorientation unit. The unit
was rebuilt with carry-save multiplier trees, Kogge-Stone adders whose span
terms are kept from ABC, a registered input stage and separate stages for
the quotient saturation, the arctangent table and the sine/cosine table.
Its latency went from 22 to 24 cycles and the engine's to 56, the limit. The
result FIFO's rows were clock-gated in the same RTL (commit 8648fd5, with
6871555 before it). The flow ran from synthesis to placement with
``make synth floorplan place`` at eight threads, and timing was read with
``make timing``.

2. Outcome
==========

The sign-off command's size check on the new netlist printed::

    pass cells: 58276 cells (at most 96000), buffers and ties aside; 64000 planned

The deorientation unit grew from 21,836 to 32,201 cells with ABC's buffers
(synthesis statistics), and the FIFO fell from 7,191 to 4,031. The timing
summary printed::

    slow   setup WNS   -0.471 ns  TNS     -1.499 ns  hold WNS   -0.685 ns
    fast   setup WNS    3.199 ns  TNS      0.000 ns  hold WNS   -0.284 ns
    divider: worst setup slack 0.005 ns (slow)

    6 endpoints with negative setup slack (slow)
    -0.471   3         14     u_slice_t13_re -> top              u_slice_t13_re/wsum[4]$_DFF_P_/Q to gather[63]$_DFF_P_/D
    -0.323   2         16     u_slice_t12_im -> top              u_slice_t12_im/wsum[4]$_DFF_P_/Q to gather[79]$_DFF_P_/D
    -0.015   1         24     u_deorient -> u_deorient           u_deorient/pass_3[1]$_DFFE_PP_/Q to u_deorient/sc_addend[0]$_DFF_P_/D

Every path inside the deorientation unit but one now meets 7.04 ns. The
worst path spends 2 ns in two buf_16 repeaters on the wire across the
channel and then 4.5 ns in the carry chain of the rounding adder
(wsum + 16) >> 5 ahead of the gather register::

     1    0.350    0.105    0.412    1.028 ^ wire10737/X (sg13g2_buf_16)
     2    0.123    0.100    0.964    1.992 ^ wire10734/X (sg13g2_buf_16)
     3    0.056    0.290    0.411    2.403 v _433_/Y (sg13g2_nand2_2)
     ...
     1    0.065    0.328    0.344    6.819 v _511_/Y (sg13g2_nand2_2)
                                     6.846 v gather[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)

``make check-floorplan`` on this database passed 17 checks and skipped the
scan chain trace (chains not yet stitched). Utilization was 53.6 %
(standard cells and macros over the core area).

3. Fix
======

The gather registers now take the 21-bit sums as they are, and the rounding
adder moves into the broadcast stage, which lies beside the deorientation
unit (commit after 8648fd5, 45 more flops, latency unchanged). Run 08
checks the result.

4. Before and after
===================

The following table compares run 05 with this run.

============================  =========  =========
Figure (slow corner)          Run 05     Run 07
============================  =========  =========
Logic cells (signoff size)    57,121     58,276
Setup WNS                     -1.984 ns  -0.471 ns
Setup TNS                     -137 ns    -1.5 ns
Failing endpoints             147        6
Divider loop slack            +0.056 ns  +0.005 ns
Utilization                   53.3 %     53.6 %
Placed instances              72,181     72,859
============================  =========  =========

Hold was not repaired, since it waits for the clock tree. No routing was
run.
