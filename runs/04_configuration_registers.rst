.. ============================================================================
.. 04_configuration_registers.rst: solver's configuration registers moved east
.. ============================================================================

=============================================
Run 04: Configuration Registers by the Solver
=============================================

1. Run
======

After run 03 the configuration unit had no region, yet global placement
left its thresholds and output scale at the west end (x = 12 to 887 um),
because the write bus and the tile counters pull the unit there. The solver
reads these registers every cycle at x = 3,190 um. The path from
``u_cfg/out_scale[3]`` spent 1.9 ns in wire and buffers before its first
gate::

     1    0.004    0.059    0.291    0.291 ^ u_cfg/out_scale[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     2    0.123    0.195    0.266    0.557 ^ fanout13153/X (sg13g2_buf_4)
     1    0.174    0.121    0.349    0.906 ^ u_solver/wire13155/X (sg13g2_buf_8)
     3    0.173    0.122    0.448    1.353 ^ u_solver/wire13154/X (sg13g2_buf_8)
     8    0.053    0.113    0.489    1.842 ^ u_solver/fanout13152/X (sg13g2_buf_4)
     8    0.039    0.255    0.314    2.156 ^ u_solver/fanout13150/X (sg13g2_buf_1)

2. Fix
======

``flow/floorplan.tcl`` now finds, by connectivity, each register of
``u_cfg`` whose output leaves the unit only for ``u_solver``, together with
the inverter that follows a register reset to one, and puts them in the
solver's region. It found all 24 bits of the thresholds and the output
scale and seven inverters. Only the configuration write bus now crosses the
die, and it has a whole cycle with no logic.

3. Before and after
===================

The following table compares run 03 after its fix with this run. Both ran
the same synthesized netlist.

============================  =========  =========
Figure (slow corner)          Run 03     Run 04
============================  =========  =========
Setup WNS                     -2.018 ns  -1.821 ns
Setup TNS                     -253 ns    -194 ns
Failing endpoints             238        230
u_cfg to u_solver, worst      -1.910 ns  -0.845 ns
Divider loop slack            +0.004 ns  +0.024 ns
Utilization                   52.5 %     52.8 %
============================  =========  =========

The paths left failing are all inside the RTL's pipeline stages (run 05).
