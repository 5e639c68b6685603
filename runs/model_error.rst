.. ============================================================================
.. model_error.rst: reference model against a double-precision decomposition
.. ============================================================================

==========================================
Model Error Against Double Precision
==========================================

1. Run
======

The bit-exact model was compared with the same decomposition carried out in
double precision from the raw 5x5 window sums, with no rounding of elements,
window sums or the transport, an exact rotation and a real quotient. The
100,000 windows are scene windows (every fourth one bright) and, for every
eighth, uniform random pixels. Windows where the model and the reference pick
a different volume model, branch or divider case are counted and left out of
the error figures, since their outputs follow different formulas. The command
was::

    python3 -m model.sweeps --windows 100000 --skip-search

It ran in 65 s at commit c092f9f.

2. Results
==========

The sweep printed the following lines.

::

    Model against double precision: 100000 windows
      left out for another volume model 3043, branch 1449, divider case 477 (largest trace 29117)
      steady: q <= divisor and hypot(T22 - T33, 2 Re T23) >= 64
      output  max LSB  99.9% LSB  99% LSB  max LSB, steady  divisor, q at max
      ps        50.02       4.50     2.68             5.66  (20, 1421)
      pd      3718.26      41.00     5.06             5.34  (22, 46614)
      pv         7.47       5.80     4.65             7.47  (2357, 466)
      pc         1.78       1.64     1.31             1.78  (427, 187)

The largest errors come with small divisors (20 and 22) and quotients far
above the divisor. There the quotient n / d amplifies the 16-bit rounding of
the window sums, which the transport needs (design review item R1), so a
rounding error of a fraction of an LSB in cre or cim moves ps or pd by up to
thousands of LSB. Where the quotient is no larger than the divisor and the
orientation is well defined (the steady column), every output is within
7.5 LSB of double precision.

The same run gives the R1 window (k1 = 900, k2 = 1500, k3 = 0) a quotient of
2,472 and ps = 0, against a real-quotient ps of -0.24, while 21-bit sums
saturate the quotient at 65,535 and give ps = 13,565. Over 100,000 bright
random windows no quotient of the 16-bit sums saturates (largest 15,652),
while 93,950 of the 21-bit ones would.

3. Not covered
==============

The error of windows that change volume model, branch or divider case
between the model and double precision (4,969 of 100,000) is not measured,
since no output figure is comparable there. The deorientation unit's own
error is in ``deorient_error.rst``.
