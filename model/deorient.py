# ============================================================================
# deorient.py: bit-exact deorientation unit and its real-valued reference
# ============================================================================
"""Deorientation of one window, as bpde_deorient computes it.

deorient() is the bit-exact fixed-point model and deorient_reference() the
double-precision rotation that it approximates. deorient_trace() returns the
intermediate values as well, named as in the RTL.
"""

import math

from model import coeffs as k

INPUT_BITS = 16
OUTPUT_BITS = 18

# Grids of the intermediate values (fraction bits)
NORM_FRAC = 16
ANGLE_FRAC = k.ATN_DATA_FRAC + 1
QUARTER_TURN_HALVED = 1 << (ANGLE_FRAC - 3)
Q_SHIFT = NORM_FRAC + k.REC_DATA_FRAC - k.Q_FRAC
G_SHIFT = ANGLE_FRAC - k.G_FRAC
C_SHIFT = 2 * k.SC_DATA_FRAC - k.CS_FRAC
S_SHIFT = C_SHIFT - 1
T12_HALF = 1 << (k.SC_DATA_FRAC - 1)


def _horner(entry, t_value, t_bits, guard):
    a2, a1, a0 = entry
    y1 = ((a2 * t_value) >> (t_bits - guard)) + (a1 << guard)
    y = ((y1 * t_value) >> t_bits) + (a0 << guard)
    return y1, y


def _check_input(name, value):
    if not -(1 << (INPUT_BITS - 1)) <= value < (1 << (INPUT_BITS - 1)):
        raise ValueError("%s = %d is not a 16-bit two's complement value" % (name, value))


# ============================================================================
# Steps of the angle and rotation
# ============================================================================

HALF_ANGLE_FIELDS = ("atn_index", "atn_t", "atn_y1", "alpha", "g", "sc_index",
                     "sc_t", "sin_y1", "cos_y1", "sin_g", "cos_g")


def reciprocal(major_norm):
    """Segment, local argument, first Horner step and 1 / major_norm."""
    fraction = major_norm & ((1 << NORM_FRAC) - 1)
    rec_index = fraction >> k.REC_T_BITS
    rec_t = fraction & ((1 << k.REC_T_BITS) - 1)
    entry = k.RECIP_TABLE[rec_index]
    rec_y1 = ((entry[0] * rec_t) >> (k.REC_T_BITS - k.REC_GUARD)) + (entry[1] << k.REC_GUARD)
    rec_step = (rec_y1 * rec_t) >> k.REC_T_BITS
    return rec_index, rec_t, rec_y1, rec_step + (entry[2] << k.REC_GUARD)


def quotient(minor_norm, recip):
    """The product minor_norm * recip and q, saturated below 1."""
    q_full = minor_norm * recip
    return q_full, min(q_full >> Q_SHIFT, (1 << k.Q_FRAC) - 1)


def half_angle(q, swap):
    """Arctangent of q, the half angle g and its sine and cosine, in the
    order of HALF_ANGLE_FIELDS."""
    # gen_coeffs.py checks that alpha lies within [0, 1/8] turn for every q,
    # so no clamp follows
    atn_index = q >> k.ATN_T_BITS
    atn_t = q & ((1 << k.ATN_T_BITS) - 1)
    atn_y1, alpha = _horner(k.ATAN_TABLE[atn_index], atn_t, k.ATN_T_BITS, k.ATN_GUARD)

    g_full = QUARTER_TURN_HALVED - alpha if swap else alpha
    g = g_full >> G_SHIFT
    sc_index = g >> k.SC_T_BITS
    sc_t = g & ((1 << k.SC_T_BITS) - 1)
    sin_y1, sin_g = _horner(k.SIN_TABLE[sc_index], sc_t, k.SC_T_BITS, k.SC_GUARD)
    cos_y1, cos_g = _horner(k.COS_TABLE[sc_index], sc_t, k.SC_T_BITS, k.SC_GUARD)
    return (atn_index, atn_t, atn_y1, alpha, g, sc_index, sc_t, sin_y1, cos_y1,
            sin_g, cos_g)


def rotation(sin_g, cos_g, negative_x):
    """c, s and the diagonal coefficients C and S. x < 0 exchanges sine and
    cosine."""
    c = sin_g if negative_x else cos_g
    s = cos_g if negative_x else sin_g
    cos_phi = ((c + s) * (c - s)) >> C_SHIFT
    sin_phi = (c * s) >> S_SHIFT
    return c, s, cos_phi, sin_phi


def deorient_trace(t11, t22, t33, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im):
    """Bit-exact evaluation with every named intermediate value."""
    for name, value in zip(("t11", "t22", "t33", "t12_re", "t12_im", "t13_re",
                            "t13_im", "t23_re", "t23_im"),
                           (t11, t22, t33, t12_re, t12_im, t13_re, t13_im,
                            t23_re, t23_im)):
        _check_input(name, value)
    trace = {}

    # Octant and normalization
    x = t22 - t33
    abs_x = abs(x)
    abs_y = 2 * abs(t23_re)
    trace_sum = t22 + t33
    swap = abs_y > abs_x
    major = abs_y if swap else abs_x
    minor = abs_x if swap else abs_y
    shift = min(17 - major.bit_length(), 16)
    major_norm = major << shift
    minor_norm = minor << shift
    trace.update(x=x, abs_y=abs_y, sum=trace_sum, swap=swap, major=major,
                 minor=minor, shift=shift, major_norm=major_norm,
                 minor_norm=minor_norm)

    # Reciprocal of the major operand, then q = minor / major
    rec_index, rec_t, rec_y1, recip = reciprocal(major_norm)
    q_full, q = quotient(minor_norm, recip)
    trace.update(rec_index=rec_index, rec_t=rec_t, rec_y1=rec_y1,
                 recip=recip, q_full=q_full, q=q)

    # Arctangent, half angle, sine and cosine
    angle = half_angle(q, swap)
    trace.update(zip(HALF_ANGLE_FIELDS, angle))

    # Diagonal: C = c^2 - s^2, S = 2 c |s|, d = C x + S |y|
    negative_x = x < 0
    negative_y = t23_re < 0
    c, s, cos_phi, sin_phi = rotation(trace["sin_g"], trace["cos_g"], negative_x)
    product = cos_phi * x + sin_phi * abs_y
    base = (trace_sum << k.CS_FRAC) + (1 << k.CS_FRAC)
    t22r = (base + product) >> (k.CS_FRAC + 1)
    t33r = (base - 1 - product) >> (k.CS_FRAC + 1)
    trace.update(c=c, s=s, cos_phi=cos_phi, sin_phi=sin_phi, d=product)

    # Off-diagonal: T12 c + T13 s, with the sign of s from t23_re
    if negative_y:
        t12r_re = (c * t12_re - s * t13_re + T12_HALF) >> k.SC_DATA_FRAC
        t12r_im = (c * t12_im - s * t13_im + T12_HALF) >> k.SC_DATA_FRAC
    else:
        t12r_re = (c * t12_re + s * t13_re + T12_HALF) >> k.SC_DATA_FRAC
        t12r_im = (c * t12_im + s * t13_im + T12_HALF) >> k.SC_DATA_FRAC

    outputs = (t11, t22r, t33r, t12r_re, t12r_im, t23_im)
    limit = 1 << (OUTPUT_BITS - 1)
    for value in outputs[1:5]:
        if not -limit <= value < limit:
            raise AssertionError("deorient output %d overflows 18 bits" % value)
    trace["outputs"] = outputs
    return trace


def deorient(t11, t22, t33, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im):
    """Bit-exact unit: (t11, t22r, t33r, t12r_re, t12r_im, t23_im)."""
    return deorient_trace(t11, t22, t33, t12_re, t12_im, t13_re, t13_im,
                          t23_re, t23_im)["outputs"]


def deorient_reference(t11, t22, t33, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im):
    """Exact rotation in double precision, same order as deorient()."""
    x = float(t22 - t33)
    y = 2.0 * t23_re
    phi = math.atan2(y, x) if (x != 0.0 or y != 0.0) else 0.0
    if phi == -math.pi:
        phi = math.pi
    c = math.cos(phi / 2)
    s = math.sin(phi / 2)
    t22r = c * c * t22 + 2 * c * s * t23_re + s * s * t33
    t33r = s * s * t22 - 2 * c * s * t23_re + c * c * t33
    return (float(t11), t22r, t33r, c * t12_re + s * t13_re,
            c * t12_im + s * t13_im, float(t23_im))
