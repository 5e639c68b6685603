// ============================================================================
// segment_fit.sol: segment minimax fits with rounded coefficients
// ============================================================================
//
// Every segment is fitted on the local variable t in [0, 1], with
// x = x0 + w t. The caller sets f as an expression in _x_.

prec = 160!;
verbosity = 0!;
display = decimal!;

// Largest degree-2 minimax error over 2^k segments of [lo, lo + 2^k w]
procedure minimax_error(f, lo, w, k) {
  var i, g, p, e, worst;
  worst = 0;
  for i from 0 to 2^k - 1 do {
    g = f(lo + i * w + w * _x_);
    p = remez(g, 2, [0; 1]);
    e = dirtyinfnorm(p - g, [0; 1]);
    if (e > worst) then worst = e;
  };
  print("MINIMAX", k, ceil(worst * 2^64));
};

// Degree-2 fit with coefficients on the grid 2^-n. Each coefficient of the
// minimax polynomial is rounded down or up, all eight choices are tried and
// the one with the smallest error is kept. The printed bound is the upper end
// of infnorm's safe enclosure of |p - f|, scaled by 2^64 and rounded up.
// supnorm is not used because it gives no enclosure on some atan segments.
procedure fit_segment(f, x0, w, n) {
  var g, p, c, i, combo, rounded, best, choice, e, q, bound;
  g = f(x0 + w * _x_);
  p = remez(g, 2, [0; 1]);
  best = 1;
  choice = [||];
  for combo from 0 to 7 do {
    rounded = [||];
    for i from 0 to 2 do {
      c = coeff(p, i) * 2^n;
      if (mod(floor(combo / 2^i), 2) == 0) then rounded = rounded :. floor(c) else rounded = rounded :. ceil(c);
    };
    q = (rounded[0] + rounded[1] * _x_ + rounded[2] * _x_^2) / 2^n;
    e = dirtyinfnorm(q - g, [0; 1]);
    if (e < best) then {
      best = e;
      choice = rounded;
    };
  };
  q = (choice[0] + choice[1] * _x_ + choice[2] * _x_^2) / 2^n;
  bound = sup(infnorm(q - g, [0; 1]));
  print("SEGMENT", choice[0], choice[1], choice[2], ceil(bound * 2^64));
};

// Constant entry for the single point x0 (domain end)
procedure fit_point(f, x0, n) {
  var c, bound;
  c = nearestint(f(x0) * 2^n);
  bound = sup(evaluate(abs(c / 2^n - f(_x_)), [x0; x0]));
  print("SEGMENT", c, 0, 0, ceil(bound * 2^64));
};
