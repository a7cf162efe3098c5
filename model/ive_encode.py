#!/usr/bin/env python3
"""Encoding of quotes, strikes and expiries."""

import math


def money(amount):
    """Q16.16 price or forward."""
    return max(0, min(round(amount * 65536.0), (1 << 32) - 1))


def strike(amount):
    """Strike as exponent and 17-bit fraction, rounded to nearest."""
    exponent = math.floor(math.log2(amount))
    fraction = round((amount / 2.0 ** exponent - 1.0) * 2 ** 17)
    if fraction == 1 << 17:
        fraction = 0
        exponent += 1
    return exponent + 16, fraction


def strike_value(k_exponent, k_fraction):
    return (1.0 + k_fraction / 2.0 ** 17) * 2.0 ** (k_exponent - 16)


def expiry(years):
    """Square root of expiry as Q2.10 and its reciprocal as Q6.16."""
    root = math.sqrt(years)
    return min(round(root * 1024), 4095), min(round(65536 / root), (1 << 22) - 1)


def normal_cdf(x):
    return 0.5 * math.erfc(-x / math.sqrt(2.0))


def black_call(forward, strike_amount, total_volatility):
    """Undiscounted Black call price."""
    if total_volatility <= 0:
        return max(forward - strike_amount, 0.0)
    d1 = math.log(forward / strike_amount) / total_volatility + 0.5 * total_volatility
    d2 = d1 - total_volatility
    return forward * normal_cdf(d1) - strike_amount * normal_cdf(d2)


def black_put(forward, strike_amount, total_volatility):
    return black_call(forward, strike_amount, total_volatility) - forward + strike_amount


def implied_total_volatility(forward, strike_amount, price, put=False):
    """Double-precision inversion by bisection, as the accuracy reference."""
    low, high = 1e-9, 8.0
    price_of = black_put if put else black_call
    for _ in range(200):
        middle = 0.5 * (low + high)
        if price_of(forward, strike_amount, middle) > price:
            high = middle
        else:
            low = middle
    return 0.5 * (low + high)
