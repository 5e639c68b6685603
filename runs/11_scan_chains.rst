.. ============================================================================
.. 11_scan_chains.rst: stitched scan chains through global route
.. ============================================================================

=================================================
Run 11: Scan Chains, Clock Tree and Global Route
=================================================

1. Run
======

Run 11 is the first full pass with the reset change of commit f472a58 and
the eight scan chains, built from an empty build folder on a clean checkout
of commit bd5dbf0 with ``make global-route`` at eight threads
(``NUM_CORES = 8``). The chains are stitched by location right after global
placement (``flow/scan_stitch.tcl``), so design repair, detailed placement
and the hold repair after the tree all see them. After the tree the branch
register and its two neighbours move to a leaf of their own
(``clkbuf_late_change``). Timing was read with ``make timing`` on each
stage's database.

2. Outcome
==========

The stitching script printed::

    [INFO FLW-0921] Stitched 8 scan chains: 7368 clk_core and 95 clk_fmt flops.
    [INFO FLW-0941] Late change leaf clkbuf_late_change: 3 sinks from clknet_leaf_271_clk_core_regs.

The chains hold 1,052 or 1,053 clk_core flops each (chains 0 to 6) and 95
clk_fmt flops (chain 7). ``make check-floorplan`` traced all eight from
``scan_in`` to ``scan_out`` through the repair buffers, with every scan flop
on exactly one chain and every chain end in the west tenth of the core.

The timing summaries printed the following figures.

============  ==========  ==========  ================  ===========  ======
Stage         WNS (ns)    TNS (ns)    Hold (ns)         Divider      Time
============  ==========  ==========  ================  ===========  ======
placement     -0.231      -0.420      -0.649 / -0.268   -0.008 ns    18 min
clock tree    +0.010      0           +0.065 / +0.045   +0.036 ns    3 min
global route  +0.031      0           +0.098 / +0.045   +0.263 ns    7 min
============  ==========  ==========  ================  ===========  ======

Hold is given at the slow and the fast corner; at placement it is before any
hold repair. Against run 08 the placed WNS fell from +0.006 to -0.231 ns.
The worst path (gather to broadcast, 14 levels) now also drives a scan
input on the next flop of its chain, and the transport registers' outputs
carry that extra load across the channel. Repair after the tree closed it.
The tree builder's hold repair inserted 1,879 buffers for 1,457 endpoints,
against 1,536 in run 09, since the chains add a short shift path to every
flop.

The router's congestion report printed::

    Metal2          247055        120752           48.88%             0 /  0 /  0
    Metal3          432232        231505           53.56%             0 /  0 /  0
    Metal4          602754         58672            9.73%             0 /  0 /  0
    Metal5          730506        134879           18.46%             0 /  0 /  0
    Total          2012547        545808           27.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5172357 um

Antenna repair after global routing went from 107 violations to 0 in five
rounds. The wirelength rose 9 % over run 10 with the chains. The standard
cells take 1,082,777 um2 after placement, a utilization of 53.7 % with the
macros, and 58 % after the tree and the hold buffers. The database holds
78,069 instances after global routing.

.. image:: img/run11_grt.png
   :width: 100%

3. Not checked
==============

This record ends at global routing, so the slack rests on the router's
estimate. The clock tree is the tree builder's own: it does not yet follow
the planned trunk along the channel, and the westmost slice is clocked
about 3 ns after the transport's clock gate, as in run 09.
