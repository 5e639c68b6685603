.. ============================================================================
.. deorient_error.rst: deorientation model error against the exact rotation
.. ============================================================================

==============================================
Deorientation Error Against the Exact Rotation
==============================================

1. Run
======

The bit-exact deorientation model (``deorient()`` in ``model/deorient.py``)
was compared with the exact rotation in double precision
(``deorient_reference()``) on two sets of 100,000 windows. The first set holds
the engine's windows from ``model/sweeps.py``, scene windows with every fourth
one bright and every eighth made of uniform random pixels, taken through
element scaling, window sums and the transport rounding. The second set holds
coherency matrices of one to six random looks, scaled so that the largest
diagonal element lies between 1/16 of full scale and full scale (25,575). It
reaches the corners of the range that the error budget of the specification's
section 7.3 assumes, which scene windows rarely do. The power sweep of
``model/sweeps.py`` measures the four powers rather than the rotated elements,
so it was not used here.

The command was::

    python3 tools/poly/deorient_error.py --windows 100000 --seed 1

It exits with a failure when any output is more than 1 LSB from the exact
rotation. A run with ``--target 0.5`` on 2,000 windows was made to see it fail
(33 outputs beyond 0.5 LSB, exit status 1).

2. Results
==========

The tool printed the following lines.

::

    engine windows (model/sweeps.py): 100000 windows, seed 1
      output    max LSB  mean LSB  inputs at max
      t22r        0.512     0.223  2748 9891 2922 4049 3284 2007 2000 5348 548
      t33r        0.512     0.223  2748 9891 2922 4049 3284 2007 2000 5348 548
      t12r_re     0.506     0.217  11873 11911 1693 -11570 1068 -3846 1163 4024 -878
      t12r_im     0.507     0.218  12335 7916 3623 8683 -4147 -2584 -5802 133 -5074
      outputs beyond 1 LSB: 0
    full-scale coherency matrices: 100000 windows, seed 2
      output    max LSB  mean LSB  inputs at max
      t22r        0.533     0.248  15313 20670 20084 -1544 -7227 2394 -8127 16943 -3498
      t33r        0.533     0.248  15313 20670 20084 -1544 -7227 2394 -8127 16943 -3498
      t12r_re     0.518     0.249  19206 13243 24274 10488 5975 -4615 -6161 -2790 -4965
      t12r_im     0.516     0.250  18173 22955 21113 -3618 -6687 2832 11829 599 -3933
      outputs beyond 1 LSB: 0

The measured errors are set against the specification's bound in the
following table, in output LSB.

=========  ==============  ==================  ==================
Output     Bound from the  Engine windows      Full-scale windows
           error budget    max, mean           max, mean
=========  ==============  ==================  ==================
t22r       0.672           0.512, 0.223        0.533, 0.248
t33r       0.672           0.512, 0.223        0.533, 0.248
t12r_re    0.792           0.506, 0.217        0.518, 0.249
t12r_im    0.792           0.507, 0.218        0.516, 0.250
=========  ==============  ==================  ==================

3. Notes
========

No output is more than 1 LSB from the exact rotation. The largest error
exceeds the final rounding's 1/2 LSB by 0.033 LSB, against the 0.172 LSB
(diagonal) and 0.292 LSB (off-diagonal) that the budget allows the
polynomials. The means near 1/4 LSB are those of the final rounding alone.

Not checked here:

* Windows that are not physically consistent, such as the uniform random
  16-bit inputs of the unit testbench, have no error target. They are only
  checked bit-exact against the model.
* The Gappa proofs take Sollya's enclosure of each segment's approximation
  error as a hypothesis, so that part of the bound rests on Sollya's infnorm.
* The off-diagonal bound assumes that no off-diagonal element exceeds the
  geometric mean of its diagonal elements. The rounding of element and window
  sums can break this by a few LSB. The measured margin covers it, but it is
  not proved.
