.. ============================================================================
.. 18_capture_flops.rst: SRAM capture flops beside their output pins
.. ============================================================================

=============================================
Run 18p: SRAM Capture Flops beside Their Pins
=============================================

1. Run
======

Run 16 left one SRAM output over the macro's 64 fF limit (u_slice_t12_im
read_data[23], 69.35 fF at sign-off), because global placement had put its
capture flop 246 um from the pin and the resizer does not buffer SRAM
outputs. On run 16's final database, 50 of the 576 SRAM outputs ran more
than 150 um to their capture flop, and the longest 262 um. After global
placement, ``flow/global_place.tcl`` now moves each flop that an SRAM
output drives alone to the row beside that pin, before the scan chains are
stitched, and legalization settles it there. Run 18p placed run 16's
floorplan again with this change at four threads and was judged at
placement only.

2. Outcome
==========

The hook printed::

    [INFO FLW-0903] SRAM capture flops moved beside their output pins: 576.

The following table compares the two placements (``make timing``, slow
corner, ideal clocks).

===============================  ==========================  ==========================
Figure                           Run 15 (same floorplan)     Run 18p
===============================  ==========================  ==========================
Longest SRAM output to flop      262 um (run 16, final)      34 um
SRAM outputs over 150 um         50                          0
Setup WNS, slow                  +0.008 ns                   -0.004 ns (1 endpoint)
Hold WNS, slow / fast            -0.638 / -0.263 ns          -0.655 / -0.270 ns
===============================  ==========================  ==========================

The one failing endpoint lies in the transport (gather[49] to
broadcast[0][109]), outside the slices, which repair after the tree takes.

3. Not Checked
==============

Run 18p was not taken past placement. The change is not in run 17, whose
sign-off is the design's current result.
