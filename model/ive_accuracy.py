#!/usr/bin/env python3
"""Accuracy of sigma against double precision."""

import argparse
import math
import random

import ive_encode
import ive_model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quotes", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=float, default=None, help="fail if the relative sigma error exceeds this")
    parser.add_argument("--spread", type=float, default=2.0, help="largest |k| in units of total volatility")
    parser.add_argument("--step-tol", type=int, default=ive_model.LIMIT_DEFAULTS["step_tol"])
    parser.add_argument("--years", type=float, nargs=2, default=[0.05, 2.0], help="range of expiries drawn")
    parser.add_argument("--volatility", type=float, nargs=2, default=[0.08, 1.0], help="range of sigma drawn")
    parser.add_argument("--moneyness", type=float, nargs=2, default=None,
                        help="range of |k| drawn, as fractions of its bound, with either sign")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    engine = ive_model.Engine()
    engine.limits["step_tol"] = arguments.step_tol
    forward = 100.0
    engine.forward_update(0, ive_encode.money(forward))
    worst = {"relative": 0.0}
    passes_total = 0
    statuses = {}
    counted = 0
    over = {5e-4: 0, 1e-3: 0}
    for number in range(arguments.quotes):

        # draw a quote inside the specified domain
        years = generator.uniform(*arguments.years)
        volatility = generator.uniform(*arguments.volatility)
        total = volatility * math.sqrt(years)
        bound = min(1.0, arguments.spread * total)
        if arguments.moneyness is None:
            moneyness = generator.uniform(-1.0, 1.0) * bound
        else:
            moneyness = generator.uniform(*arguments.moneyness) * bound
            moneyness = -moneyness if generator.random() < 0.5 else moneyness
        put = generator.random() < 0.5
        exponent, fraction = ive_encode.strike(forward * math.exp(moneyness))
        strike = ive_encode.strike_value(exponent, fraction)
        sqrt_t, rsqrt_t = ive_encode.expiry(years)
        context = number % 2048
        engine.contexts[context] = ive_model.context_word(0, exponent, fraction, sqrt_t, rsqrt_t)
        pricer = ive_encode.black_put if put else ive_encode.black_call
        price = ive_encode.money(pricer(forward, strike, total))

        # invert in double precision from the encoded price
        reference = ive_encode.implied_total_volatility(forward, strike, price / 65536.0, put) * rsqrt_t / 65536.0
        status, sigma, passes, _ = engine.solve(price, int(put), context)
        statuses[status] = statuses.get(status, 0) + 1
        passes_total += passes
        if status != ive_model.STATUS_CONVERGED:
            continue

        # compare where the price moves enough with sigma to define it
        vega = forward * math.exp(-0.5 * (math.log(forward / strike) / total + 0.5 * total) ** 2) / math.sqrt(2 * math.pi)
        if vega * math.sqrt(years) < 1e-2:
            continue
        counted += 1
        relative = abs(sigma / 2 ** 24 - reference) / reference
        for threshold in over:
            over[threshold] += relative > threshold
        if relative > worst["relative"]:
            worst = {"relative": relative, "sigma": sigma / 2 ** 24, "reference": reference, "k": moneyness,
                     "years": years, "put": put, "passes": passes}

    print(f"quotes {arguments.quotes}, statuses {dict(sorted(statuses.items()))}")
    print(f"mean passes {passes_total / arguments.quotes:.3f}")
    print(f"compared {counted}, worst relative sigma error {worst['relative']:.3e}")
    print(f"worst case {worst}")
    print("over " + ", ".join(f"{threshold:g}: {count}" for threshold, count in over.items()))
    if arguments.bound is not None and worst["relative"] > arguments.bound:
        print(f"ACCURACY FAIL: {worst['relative']:.3e} exceeds {arguments.bound:.3e}")
        raise SystemExit(1)
    print("ACCURACY PASS" if arguments.bound is not None else "ACCURACY REPORTED")


if __name__ == "__main__":
    main()
