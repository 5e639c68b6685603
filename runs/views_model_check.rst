.. ============================================================================
.. views_model_check.rst: timing models against the flat block
.. ============================================================================

====================================
Timing Models Against the Flat Block
====================================

1. Method
=========

Each timing model of the views is held against the block's own timing at
its ports by ``make views-compare`` (``tools/compare_model.py``, which runs
``tools/compare_model.tcl``). For every corner and mode, two OpenROAD
sessions read the same constraints. The flat session reads the corner's
standard-cell and SRAM Liberty, the final database and the corner's SPEF of
the views. The model session reads the model in a generated wrapper that
connects every model pin to a top port of the same name. Both sessions
write the figures in the following table, which must agree port by port.
The largest differences of each corner and mode go to
``build/views/<variant>/model_check/model_check.txt``.

=============  ===========================================================
Ports          Figures
=============  ===========================================================
Inputs         Worst setup and hold slack, one pair for each capture clock
Outputs        Earliest and latest arrival, one pair for each launch clock
Clocks         Earliest and latest insertion, rising and falling edge
=============  ===========================================================

The constraints are the mode's model SDC with the changes below, made
alike on both sides. The figures are therefore those of the comparison and
not sign-off slacks.

=================================  ==========================================
Change                             Reason
=================================  ==========================================
set_timing_derate left out         write_timing_model sets the derates aside,
                                   so the model holds nominal delays
-reference_pin left out            The reference register is not in the
                                   wrapper. Port delays count from the clock
                                   edge at the port.
-ignore_clock_latency left out of  The model refers a reset port's check to
the reset bound                    its clock pin, with the insertion taken off
Output loads of the resolved SDC   The model must give the block's delays at
added if the model SDC has none    the 20 fF that the block was signed off with
=================================  ==========================================

A missing port, a figure on one side only, an unparsed line or a failed
session fails the check, and so does any warning of either session.
``make views-compare-case`` moves the setup arc of in_valid by 10 ps in a
copy of the base revision's slow functional model, and the check must fail
on that arc. On the release 1.0 model it failed there and on every output (section
4)::

    FAIL slack in_valid setup clk_core: block 4.9294, model 4.9194 ns
    views-compare-case: the moved arc fails the check, as it must

On a copy of a committed model the moved arc was the only failure::

    in_valid        setup slack, clk_core                   4.9294      4.9194     -10.00
    FAIL slack in_valid setup clk_core: block 4.9294, model 4.9194 ns
    compare_model: FAIL

2. Tolerance
============

Slacks and insertion delays must agree to 0.5 ps, because the model's
checks and clock tree paths are scalars written to 0.01 ps. An output
arrival may differ by 0.5 ps or 1 % of its value, whichever is larger, as
the sign-off's check of a rebuilt Liberty view allows. The model's
clock-to-output arcs are tables of the driver's delay along the load alone,
interpolated at the port's load, and they leave out the resistance of the
route in front of the pin. scan_out[7] is driven from the east end of the
block across about 4 mm of route (0.45 pF) to its west-edge pin, so its model
arrival is about 25 ps early at 20 fF, and 30 ps is allowed on that port.

3. Results
==========

The views were built by ``make views`` from run 20's final database (base
revision) and run 21's (changed revision), first at commit 5559d3e with the
models of release 1.0, and then with the models written as section 4
describes, which are the committed ones. ``make views`` runs the comparison
after its own view check. The largest difference of each corner and mode is
given in the following table, model minus block.

=======  ======  ========================  ========================  ========================
Mode     Corner  Release 1.0 models        Base, committed models    Changed, committed models
=======  ======  ========================  ========================  ========================
func     slow    +93.1 ps, out_data[21]    -23.65 ps, scan_out[7]    -23.63 ps, scan_out[7]
func     typ     +59.6 ps, out_data[21]    -25.45 ps, scan_out[7]    -25.46 ps, scan_out[7]
func     fast    +38.7 ps, out_data[21]    -26.31 ps, scan_out[7]    -26.31 ps, scan_out[7]
shift    slow    +93.1 ps, out_data[21]    -23.65 ps, scan_out[7]    -23.64 ps, scan_out[7]
shift    typ     +59.7 ps, out_data[21]    -25.45 ps, scan_out[7]    -25.46 ps, scan_out[7]
shift    fast    +38.7 ps, out_data[21]    -26.31 ps, scan_out[7]    -26.31 ps, scan_out[7]
=======  ======  ========================  ========================  ========================

The release 1.0 models fail every corner and mode of both revisions, on
every output (the shift models were written by hand with the views' model
step for that column, since release 1.0 had none). The committed models
pass all twelve pairs. Every slack and insertion delay agrees to 0.01 ps,
and every arrival other than scan_out[7]'s to 3.0 ps. The next largest are
given in the following table.

=======  ======  =================================  =========  =========
Mode     Corner  Port and figure                    Base       Changed
=======  ======  =================================  =========  =========
both     slow    in_ready, latest arrival           -2.76 ps   -2.96 ps
both     typ     in_ready, latest arrival           -2.89 ps   -2.88 ps
both     fast    in_ready, latest arrival           -2.65 ps   -2.64 ps
=======  ======  =================================  =========  =========

Each pair compares 331 figures in functional mode and 332 in shift over 166
ports. scan_en and test_mode carry no figure on either side, being held by
case analysis.

The full comparison of one revision (six pairs, twelve sessions, two at a
time with two threads each) took 78 to 97 s, and ``make views`` with it
3 min 0 s (base) and 3 min 2 s (changed) with ``make -j3``, both revisions
side by side. A flat session takes 21 to 33 s, most of it in reading the
database and the SPEF, and a model session 1 s.

4. Output Load Counted Twice
============================

The release 1.0 model of out_data[21] gives 1.6976 ns at the slow corner where the
block gives 1.6045 ns, and 1.6046 ns when the wrapper's load is set to zero.
write_timing_model sets the port loads aside before it measures the
clock-to-output delay, but the delay it writes still holds the 20 fF of the
model SDC. It then writes the table around the pin's own 3.8 fF, so the
chip's load is added a second time. The error is the driver's delay for
20 fF (93 ps for out_data[21]'s sg13g2_buf_1 at the slow corner).

The models are therefore written from a model SDC without set_load as well
as without set_driving_cell (``build/views/<variant>/model_MODE.sdc``).

5. Limitations and What Was Not Run
===================================

The models hold nominal delays. With the 5 % derates of the SDC kept in both
sessions (functional mode, slow corner, committed model of the base), the
derate on the model instance scales its clock-to-output arcs, and those
still agree, but not its checks or clock tree paths. Slacks then differ by
up to 235 ps (out_ready, setup) and the insertion by 146 ps (clk_core, latest
falling edge). The block's 5 % OCV is therefore not in the models, and the
chip must allow for it on the block's checks and insertion.

A reset port's check is referred to the clock pin with the clock insertion
taken off. A chip-level bound on rst_core_n or rst_fmt_n that ignores clock
latency, as the block's own does, would be optimistic by the insertion
(up to 2.9 ns at the slow corner for clk_core). The reset bound also ends at
pins that no clock checks (an antenna diode and a synchronizer's bypass
input). The model holds checks against a clock only, so those ends are
listed in the report and not compared.

The model's checks are scalars taken with an ideal input transition,
because the model SDC has no driving cell. The effect of the chip's own
input slew on the block's first stage was not measured. The model holds
the latest clock-to-output of each output edge only. The earliest arrivals
agreed within the tolerance here. The check does not cover the
timing of the GDS or the netlist against the abstract.
