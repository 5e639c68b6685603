.. ============================================================================
.. integration.rst: notes for placing the block in the chip
.. ============================================================================

==============================
Bedstraw-PDE Integration Notes
==============================

1. Block
========

Bedstraw-PDE is a hardened block of 4,063.20 x 892.08 um with its origin at
the south-west corner. Its long north and south edges abut the neighbouring
blocks and carry no pins. The outline, the macro rows and the pin orders are
given in the specification, section 12.

2. Pins
=======

Signal pins are on Metal3 and Metal5, within the height of the channel
between the macro rows. The table lists the sides.

=======  ==============================================================
Side     Pins
=======  ==============================================================
West     in_valid, in_ready, in_data, clk_core, rst_core_n, rst_fmt_n,
         test_mode, scan_en, scan_in, scan_out
East     out_valid, out_ready, out_data, clk_fmt
=======  ==============================================================

Signals route on Metal1 to Metal5 inside the block. The chip may route over
the block on TopMetal2 only.

3. Power
========

The block's supply pins are its vertical TopMetal1 straps, 2.20 um wide, VDD
and VSS alternating at a pitch of 75.60 um for each net (53 VDD and 54 VSS
straps). The block draws nothing on TopMetal2 and has no ring.

The chip feeds the block from horizontal TopMetal2 straps that cross the
TopMetal1 pins and drop a via stack at every crossing. The block's static
drop analysis assumes the following strap positions, measured from the
block's origin.

====  ==============  ========================  =====================
Net   First strap     Pitch                     Crossings
====  ==============  ========================  =====================
VDD   y = 45 um       180 um                    265 (5 per strap)
VSS   y = 135 um      180 um                    270 (5 per strap)
====  ==============  ========================  =====================

Each crossing is taken as an ideal source, so the drop in the chip's
TopMetal2 grid comes on top of the block's own. The block's share of the
3 % limit per rail is its own drop from the crossings to the cells. The feed
points are written by ``tools/power_sources.tcl`` (``make power-sources``)
into the sign-off configuration.

4. Clocks and Resets
====================

``clk_core`` runs at 142 MHz and ``clk_fmt`` at 100 MHz, asynchronous to each
other. In scan shift both run at 25 MHz. Both resets are asynchronous and
active low, and each must be held for the minimum length that the
specification gives in section 10.

5. Test
=======

Eight scan chains run from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 6
are clocked by ``clk_core`` and chain 7 by ``clk_fmt``. Shift mode holds
``test_mode`` and ``scan_en`` at 1, which bypasses the reset synchronizers
and forces every clock gate on.
