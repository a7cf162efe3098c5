#!/usr/bin/env python3
"""LAIWU-IVE reference model."""

import os

import ive_tables

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
ONE_Q24 = 1 << 24
SQRT_TWO_PI_Q22 = 10513561
LN2_Q32 = 2977044472

STATUS_CONVERGED = 0
STATUS_PASS_LIMIT = 1
STATUS_BOUNDS = 2
STATUS_SUPERSEDED = 3

TYPE_QUOTE = 0
TYPE_FORWARD = 1

LIMIT_DEFAULTS = {
    "step_tol": 0x000008,
    "pass_limit": 12,
    "sigma_min": 0x0051EC,
    "sigma_max": 0x500000,
    "k_limit": 0x100000,
}


def leading_zeros(value, width):
    count = 0
    for bit in range(width - 1, -1, -1):
        if value >> bit & 1:
            break
        count += 1
    return count


def saturate(value, low, high):
    return min(max(value, low), high)


class Tables:
    """The contents of the eight table memories."""

    def __init__(self, folder=None):
        folder = folder or os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "tables")
        rcp = ive_tables.read_table(folder, "rcp")
        self.rcpi = list(rcp)
        self.rcpv = list(rcp)
        self.rcpg = list(rcp)
        self.log = ive_tables.read_table(folder, "log")
        self.cdfa = ive_tables.read_table(folder, "cdf")
        self.cdfb = list(self.cdfa)
        self.dens = ive_tables.read_table(folder, "dens")


def interpolate(table, position, fraction_bits):
    index = position >> fraction_bits & 0xFF
    fraction = position & ((1 << fraction_bits) - 1)
    value, slope = table[index]
    return value + (slope * fraction >> fraction_bits)


def reciprocal(table, mantissa):
    """1/m for m in [1, 2) as Q1.23, returned as Q1.31."""
    return interpolate(table, mantissa & 0x7FFFFF, 15)


def forward_word(tables, forward):
    """The FWD word that a forward update writes."""
    if forward == 0:
        return 0
    zeros = leading_zeros(forward, 32)
    position = 31 - zeros
    mantissa = (forward << zeros) >> 8 & MASK24
    inverse = reciprocal(tables.rcpi, mantissa)
    if inverse >> 31 & 1:
        inverse_mantissa = inverse >> 8 & MASK24
        shift = 48 - position
    else:
        inverse_mantissa = inverse >> 7 & MASK24
        shift = 47 - position
    return (forward << 32) | (shift << 24) | inverse_mantissa


def context_fields(word):
    return {
        "forward": word >> 56 & 0xFF,
        "k_exponent": word >> 51 & 0x1F,
        "k_fraction": word >> 34 & 0x1FFFF,
        "sqrt_t": word >> 22 & 0xFFF,
        "rsqrt_t": word & 0x3FFFFF,
    }


def context_word(forward, k_exponent, k_fraction, sqrt_t, rsqrt_t):
    return (forward << 56) | (k_exponent << 51) | (k_fraction << 34) | (sqrt_t << 22) | rsqrt_t


def intake(tables, limits, price, side, context, forward):
    """Normalized price, log-moneyness, e^k and the bounds check of one quote."""
    fields = context_fields(context)
    inverse_mantissa = forward & MASK24
    shift = forward >> 24 & 0x3F
    bounds = inverse_mantissa == 0

    # strike over forward
    strike_mantissa = (1 << 17) | fields["k_fraction"]
    product = strike_mantissa * inverse_mantissa
    if product >> 41 & 1:
        ratio_mantissa = product >> 18 & MASK24
        ratio_exponent = fields["k_exponent"] - 16 + shift - 32 + 1
    else:
        ratio_mantissa = product >> 17 & MASK24
        ratio_exponent = fields["k_exponent"] - 16 + shift - 32
    if ratio_exponent < -8 or ratio_exponent > 1:
        bounds = True
        ratio_exponent = 0

    # log-moneyness
    log_mantissa = interpolate(tables.log, ratio_mantissa & 0x7FFFFF, 15)
    k = (log_mantissa + ratio_exponent * LN2_Q32) >> 12
    if abs(k) > limits["k_limit"]:
        bounds = True

    # e^k as Q2.22
    if ratio_exponent >= 1:
        ratio = ratio_mantissa << (ratio_exponent - 1)
    else:
        ratio = ratio_mantissa >> (1 - ratio_exponent)
    ratio &= MASK24

    # normalized price and put-call parity
    call = (price * inverse_mantissa << 1) >> (48 - shift)
    if side:
        call = call + ONE_Q24 - (ratio << 2)
    lower = max(ONE_Q24 - (ratio << 2), 0)
    if not lower < call < ONE_Q24:
        bounds = True
    cstar = call & MASK24 if not bounds else 0
    return {"k": k & MASK24 if not bounds else 0, "ratio": ratio if not bounds else 0, "cstar": cstar,
            "bounds": bounds, "sqrt_t": fields["sqrt_t"], "rsqrt_t": fields["rsqrt_t"]}


def guess(tables, limits, quote):
    """Initial total volatility and bracket."""
    sqrt_t = quote["sqrt_t"]
    low = saturate(limits["sigma_min"] * sqrt_t >> 8, 1, MASK24)
    high = saturate(limits["sigma_max"] * sqrt_t >> 8, 0, MASK24)
    bounds = quote["bounds"] or high < low + 2
    if bounds:
        return {"v": 2, "lo": 1, "hi": 3, "bounds": True}

    ratio = quote["ratio"]
    numerator = 2 * quote["cstar"] - ONE_Q24 + (ratio << 2)
    denominator = ONE_Q24 + (ratio << 2)
    position = denominator.bit_length() - 1
    denominator_mantissa = denominator >> (position - 23) & MASK24
    inverse = reciprocal(tables.rcpi, denominator_mantissa)
    quotient = (numerator * inverse) >> (position + 7)
    v = (quotient * SQRT_TWO_PI_Q22) >> 24
    v = saturate(v, low + 1, high - 1)
    return {"v": v, "lo": low, "hi": high, "bounds": False}


def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value >> 23 else value


def normal_lookup(table, d):
    """Table function of |d| as Q0.24, with d signed Q4.19.

    Below 2 an interval is 1/64 wide (index |d| >> 13), from 2 to 6 it is 1/32 wide (index 128 + (|d| - 2) >> 14),
    and from 6 on the function is taken as 0.
    """
    magnitude = min(abs(d), (1 << 23) - 1)
    if magnitude >= 6 << 19:
        return 0
    if magnitude < 2 << 19:
        index = magnitude >> 13
        fraction = magnitude & 0x1FFF
        value, slope = table[index]
        result = value + (slope * fraction >> 13)
    else:
        offset = magnitude - (2 << 19)
        index = 128 + (offset >> 14)
        fraction = offset & 0x3FFF
        value, slope = table[index]
        result = value + (slope * fraction >> 14)
    return max(result, 0) >> 8


def normal(table, d):
    """N(d) as Q0.24, 0 to 2^24, from the tail table."""
    tail = normal_lookup(table, d)
    return tail if d < 0 else ONE_Q24 - tail


def density(table, d):
    return normal_lookup(table, d)


def loop_pass(tables, limits, token):
    """One Newton or bisection pass. Returns the new token and, when finished, the status."""
    v, low, high = token["v"], token["lo"], token["hi"]
    k = signed24(token["k"])
    ratio, cstar = token["ratio"], token["cstar"]
    passes = token["pass"] + 1

    # 1/v
    zeros_v = leading_zeros(v, 24)
    inverse_v = reciprocal(tables.rcpv, (v << zeros_v) & MASK24)

    # d1 and d2 as signed Q4.19
    k_over_v = (k * inverse_v) >> (33 - zeros_v)
    d1 = saturate((v >> 4) - k_over_v, -(1 << 23), (1 << 23) - 1)
    d2 = saturate(d1 - (v >> 3), -(1 << 23), (1 << 23) - 1)

    # price and vega
    n1 = normal(tables.cdfa, d1)
    n2 = normal(tables.cdfb, d2)
    vega = density(tables.dens, d1)
    price = n1 - ((ratio * n2) >> 22)
    difference = price - cstar

    # Newton step
    newton = vega != 0
    step = 0
    if newton:
        zeros_n = leading_zeros(vega, 24)
        inverse_n = reciprocal(tables.rcpg, (vega << zeros_n) & MASK24)
        step = (difference * inverse_n) >> (32 - zeros_n)

    # bracket
    if difference > 0:
        high = v
    else:
        low = v
    # a step that rounds to zero keeps v, although v is now a bracket end
    candidate = v - step
    if newton and (step == 0 or low < candidate < high):
        v_new = candidate
    else:
        v_new = (low + high) >> 1

    status = None
    if token["bounds"]:
        status = STATUS_BOUNDS
    elif abs(v_new - v) <= limits["step_tol"]:
        status = STATUS_CONVERGED
    elif passes >= max(limits["pass_limit"], 1):
        status = STATUS_PASS_LIMIT
    new_token = dict(token, v=v_new, lo=low, hi=high, **{"pass": passes})
    return new_token, status


def sigma(v, rsqrt_t, status):
    if status in (STATUS_BOUNDS, STATUS_SUPERSEDED):
        return 0
    return min((v * rsqrt_t) >> 14, MASK32)


class Engine:
    """Memories and limits of one block, and the result of each message in link order."""

    def __init__(self, tables=None):
        self.tables = tables or Tables()
        self.limits = dict(LIMIT_DEFAULTS)
        self.contexts = [0] * 2048
        self.forwards = [0] * 256

    def forward_update(self, number, forward):
        self.forwards[number] = forward_word(self.tables, forward)

    def solve(self, price, side, context_number):
        context = self.contexts[context_number]
        forward = self.forwards[context_fields(context)["forward"]]
        quote = intake(self.tables, self.limits, price, side, context, forward)
        start = guess(self.tables, self.limits, quote)
        token = {"v": start["v"], "lo": start["lo"], "hi": start["hi"], "k": quote["k"],
                 "ratio": quote["ratio"], "cstar": quote["cstar"], "pass": 0, "bounds": start["bounds"]}
        while True:
            token, status = loop_pass(self.tables, self.limits, token)
            if status is not None:
                break
        return status, sigma(token["v"], quote["rsqrt_t"], status), token["pass"], token

    def message(self, word):
        kind = word >> 94 & 3
        if kind == TYPE_FORWARD:
            self.forward_update(word >> 32 & 0xFF, word & MASK32)
            return None
        if kind != TYPE_QUOTE:
            return None
        sequence = word >> 62 & MASK32
        context_number = word >> 51 & 0x7FF
        side = word >> 50 & 1
        status, volatility, passes, _ = self.solve(word & MASK32, side, context_number)
        return result_word(sequence, volatility, status, passes, context_number, side)


def result_word(sequence, volatility, status, passes, context_number, side):
    return (sequence << 64) | (volatility << 32) | (status << 29) | (passes << 24) | (context_number << 13) | (side << 12)


def quote_word(sequence, context_number, side, price):
    return (TYPE_QUOTE << 94) | (sequence << 62) | (context_number << 51) | (side << 50) | price


def forward_update_word(number, forward):
    return (TYPE_FORWARD << 94) | (number << 32) | forward
