#!/usr/bin/env python3
"""Loop unit vectors."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ive_encode  # noqa: E402
import ive_model as model  # noqa: E402
import ive_tables  # noqa: E402

MASK24 = (1 << 24) - 1
EVENT_HEX = 68
EXIT_HEX = 40
RING_HEX = 17
LATENCY = 23
RING_SPACING = 18
BENCH_EVENTS = 262144
BENCH_EXITS = 262144
BENCH_RINGS = 8192

TARGET_RCPV = 4
TARGET_CDF = 5
TARGET_CDFB = 6
TARGET_DENS = 7
TARGET_RCPG = 8


def token_bits(token, slot):
    return ((token["v"] & MASK24)
            | (token["lo"] & MASK24) << 24
            | (token["hi"] & MASK24) << 48
            | (token["k"] & MASK24) << 72
            | (token["ratio"] & MASK24) << 96
            | (token["cstar"] & MASK24) << 120
            | (slot & 0x3F) << 144
            | (token["pass"] & 0x1F) << 150
            | (1 if token["bounds"] else 0) << 155)


def table_word(entry):
    value, slope = entry
    return ive_tables.word_bits(value, slope)


class Tables:
    """Table contents as the loop memories hold them."""

    def __init__(self):
        nominal = model.Tables()
        self.rcpv = list(nominal.rcpv)
        self.rcpg = list(nominal.rcpg)
        self.cdfa = list(nominal.cdfa)
        self.cdfb = list(nominal.cdfb)
        self.dens = list(nominal.dens)

    def write(self, target, address, entry):
        if target == TARGET_RCPV:
            self.rcpv[address] = entry
        elif target == TARGET_CDF:
            self.cdfa[address] = entry
            self.cdfb[address] = entry
        elif target == TARGET_DENS:
            self.dens[address] = entry
        elif target == TARGET_RCPG:
            self.rcpg[address] = entry

    def read(self, target, address):
        table = {TARGET_RCPV: self.rcpv, TARGET_CDF: self.cdfa, TARGET_CDFB: self.cdfb,
                 TARGET_DENS: self.dens, TARGET_RCPG: self.rcpg}[target]
        return table[address]


class Stream:
    """Cycle-by-cycle stimulus and the expected exits and ring results."""

    def __init__(self, tables):
        self.tables = tables
        self.limits = dict(model.LIMIT_DEFAULTS)
        self.events = []
        self.exits = []
        self.rings = []
        self.counts = {}
        self.next_ring = 0

    def _event(self, valid=0, token=0, bubble=0, write=0, target=0, address=0, data=0):
        word = (token
                | valid << 156
                | bubble << 157
                | write << 158
                | target << 159
                | address << 163
                | data << 171
                | self.limits["step_tol"] << 235
                | self.limits["pass_limit"] << 259)
        self.events.append(word)

    def idle(self, cycles):
        for _ in range(cycles):
            self._event()

    def token(self, token, kind, slot=None):
        # Expect exactly what the reference model gives for this token
        slot = random.randrange(48) if slot is None else slot
        new_token, status = model.loop_pass(self.tables, self.limits, token)
        done = status is not None
        exit_word = token_bits(new_token, slot) | (1 if done else 0) << 156 | ((status or 0) << 157)
        self._event(valid=1, token=token_bits(token, slot))
        self.exits.append(exit_word)
        self.counts[kind] = self.counts.get(kind, 0) + 1

    def ring(self, write, target, address, entry=(0, 0)):
        # Keep bubbles at least one ring round trip apart
        while len(self.events) < self.next_ring:
            self._event()
        data = table_word(entry) if write else 0
        self._event(bubble=1, write=write, target=target, address=address, data=data)
        if write:
            self.tables.write(target, address, entry)
            self.rings.append(0)
        else:
            self.rings.append(1 << 64 | table_word(self.tables.read(target, address)))
        self.next_ring = len(self.events) - 1 + RING_SPACING

    def ring_free(self):
        return len(self.events) >= self.next_ring

    def set_limits(self, step_tol, pass_limit):
        # Change limits only with the pipeline empty
        self.idle(LATENCY + 1)
        self.limits = {**self.limits, "step_tol": step_tol, "pass_limit": pass_limit}

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.idle(LATENCY + RING_SPACING + 4)
        self._event()
        self.events[-1] |= 1 << 271

        # Stay within the bench's arrays
        if len(self.events) > BENCH_EVENTS or len(self.exits) >= BENCH_EXITS or len(self.rings) >= BENCH_RINGS:
            raise SystemExit("loop vectors: more vectors than the bench holds")
        with open(os.path.join(folder, "loop_events.hex"), "w") as handle:
            for word in self.events:
                handle.write(f"{word:0{EVENT_HEX}x}\n")
        with open(os.path.join(folder, "loop_exits.hex"), "w") as handle:
            for word in self.exits:
                handle.write(f"{word:0{EXIT_HEX}x}\n")
            handle.write("f" * EXIT_HEX + "\n")
        with open(os.path.join(folder, "loop_rings.hex"), "w") as handle:
            for word in self.rings:
                handle.write(f"{word:0{RING_HEX}x}\n")
            handle.write("f" * RING_HEX + "\n")


def make_token(v, lo, hi, k, ratio, cstar, passes=0, bounds=False):
    return {"v": v & MASK24, "lo": lo & MASK24, "hi": hi & MASK24, "k": k & MASK24,
            "ratio": ratio & MASK24, "cstar": cstar & MASK24, "pass": passes, "bounds": bounds}


def probe(tables, token):
    """The intermediate values of loop_pass that the edge cases aim at."""
    v = token["v"]
    k = model.signed24(token["k"])
    zeros_v = model.leading_zeros(v, 24)
    inverse_v = model.reciprocal(tables.rcpv, (v << zeros_v) & MASK24)
    k_over_v = (k * inverse_v) >> (33 - zeros_v)
    d1 = model.saturate((v >> 4) - k_over_v, -(1 << 23), (1 << 23) - 1)
    d2 = model.saturate(d1 - (v >> 3), -(1 << 23), (1 << 23) - 1)
    n1 = model.normal(tables.cdfa, d1)
    n2 = model.normal(tables.cdfb, d2)
    vega = model.density(tables.dens, d1)
    price = n1 - ((token["ratio"] * n2) >> 22)
    difference = price - token["cstar"]
    step = 0
    if vega != 0:
        zeros_n = model.leading_zeros(vega, 24)
        inverse_n = model.reciprocal(tables.rcpg, (vega << zeros_n) & MASK24)
        step = (difference * inverse_n) >> (32 - zeros_n)
    return {"d1": d1, "d2": d2, "vega": vega, "price": price, "difference": difference, "step": step}


def k_for_d1(tables, v, target):
    """The largest k whose d1 is at least target, since d1 falls as k rises."""
    low, high = -(1 << 23), (1 << 23) - 1
    probe_token = make_token(v, 0, MASK24, 0, 0, 0)
    if probe(tables, dict(probe_token, k=low & MASK24))["d1"] < target:
        return low
    while low < high:
        middle = (low + high + 1) // 2
        if probe(tables, dict(probe_token, k=middle & MASK24))["d1"] >= target:
            low = middle
        else:
            high = middle - 1
    return low


def d1_tokens(tables, targets, count):
    """Tokens whose d1 sits on and beside each target."""
    tokens = []
    for _ in range(count):
        v = random.choice([random.randint(1, MASK24), random.randint(1 << 16, MASK24)])
        target = random.choice(targets)
        k = k_for_d1(tables, v, target)
        for offset in (-1, 0, 1, 2):
            if -(1 << 23) <= k + offset < (1 << 23):
                token = make_token(v, v // 2, min(2 * v, MASK24), k + offset, random_value(24), random_value(24))
                tokens.append(token)

                # Also price it exactly, so that a step of zero is taken
                price = probe(tables, token)["price"]
                if 0 <= price <= MASK24:
                    tokens.append(dict(token, cstar=price))
    return tokens


def quote_tokens(tables, count):
    """Tokens of every pass of quotes solved from made-up markets."""
    engine = model.Engine()
    engine.tables.rcpv = tables.rcpv
    engine.tables.rcpg = tables.rcpg
    engine.tables.cdfa = tables.cdfa
    engine.tables.cdfb = tables.cdfb
    engine.tables.dens = tables.dens
    tokens = []
    for number in range(256):
        engine.forward_update(number, ive_encode.money(random.uniform(5.0, 800.0)))
    while len(tokens) < count:
        forward_number = random.randrange(256)
        forward = engine.forwards[forward_number] >> 32
        forward_amount = forward / 65536.0
        strike_amount = forward_amount * math.exp(random.uniform(-1.1, 1.1))
        years = random.choice([random.uniform(0.003, 0.1), random.uniform(0.1, 3.0), random.uniform(3.0, 15.0)])
        sigma = random.uniform(0.03, 2.5)
        put = random.random() < 0.5
        k_exponent, k_fraction = ive_encode.strike(strike_amount)
        if not 0 <= k_exponent < 32:
            continue
        sqrt_t, rsqrt_t = ive_encode.expiry(years)
        context = model.context_word(forward_number, k_exponent, k_fraction, sqrt_t, rsqrt_t)
        pricer = ive_encode.black_put if put else ive_encode.black_call
        price = pricer(forward_amount, ive_encode.strike_value(k_exponent, k_fraction), sigma * math.sqrt(years))
        price_word = ive_encode.money(price * random.choice([1.0, 1.0, 1.0, 0.999, 1.001]))
        quote = model.intake(engine.tables, engine.limits, price_word, 1 if put else 0, context,
                             engine.forwards[forward_number])
        start = model.guess(engine.tables, engine.limits, quote)
        token = {"v": start["v"], "lo": start["lo"], "hi": start["hi"], "k": quote["k"],
                 "ratio": quote["ratio"], "cstar": quote["cstar"], "pass": 0, "bounds": start["bounds"]}
        while True:
            tokens.append(dict(token))
            token, status = model.loop_pass(engine.tables, engine.limits, token)
            if status is not None:
                break
    return tokens


def random_value(bits):
    choice = random.random()
    if choice < 0.1:
        return random.choice([0, 1, 2, (1 << bits) - 1, (1 << bits) - 2, 1 << (bits - 1), (1 << (bits - 1)) - 1])
    if choice < 0.4:
        return random.getrandbits(random.randint(1, bits))
    return random.getrandbits(bits)


def random_token():
    v = random_value(24)
    lo = random_value(24)
    hi = random_value(24)
    if random.random() < 0.7:
        lo, hi = sorted((lo, hi))
        v = random.randint(lo, hi)
    return make_token(v, lo, hi, random_value(24), random_value(24), random_value(24),
                      passes=random.randrange(32), bounds=random.random() < 0.05)


def edge_tokens(tables):
    """Tokens aimed at saturations, table ends, rounding and bracket edges."""
    tokens = []

    # Place cstar on the price and next to it, so that the step rounds to zero or one
    for _ in range(400):
        base = random_token()
        base["bounds"] = False
        base["lo"], base["hi"] = 0, MASK24
        price = probe(tables, base)["price"]
        for offset in (0, 1, -1, 2, -2, 5, -5, 40, -40):
            cstar = price + offset
            if 0 <= cstar <= MASK24:
                tokens.append(dict(base, cstar=cstar))

    # Put a bracket end exactly on the Newton candidate and one off it
    for _ in range(600):
        base = random_token()
        base["bounds"] = False
        values = probe(tables, base)
        candidate = base["v"] - values["step"]
        if values["vega"] == 0 or not 0 <= candidate <= MASK24:
            continue
        for offset in (-1, 0, 1):
            edge = candidate + offset
            if not 0 <= edge <= MASK24:
                continue
            if values["difference"] > 0:
                tokens.append(dict(base, lo=edge, hi=random.randint(base["v"], MASK24)))
            else:
                tokens.append(dict(base, hi=edge, lo=random.randint(0, base["v"])))

    # Aim d1 at the interval borders 2 and 6, at saturation and at zero
    borders = [2 << 19, 6 << 19, (6 << 19) - 1, (1 << 23) - 1, 1, 0]
    tokens += d1_tokens(tables, borders + [-border for border in borders] + [-(1 << 23)], 300)

    # Tiny and zero v, extreme k, with the decision steered by cstar
    for v in (0, 1, 2, 3, 7, 255, 4096):
        for k in (0, 1, -1, (1 << 23) - 1, -(1 << 23), 1 << 20, -(1 << 20)):
            for cstar in (0, 1 << 23, MASK24):
                tokens.append(make_token(v, 0, 2 * v + 2, k, 1 << 22, cstar))

    # Sweep the step across the tolerance
    for _ in range(300):
        base = random_token()
        base["bounds"] = False
        base["lo"], base["hi"] = 0, MASK24
        price = probe(tables, base)["price"]
        for offset in range(-12, 13):
            cstar = price + offset
            if 0 <= cstar <= MASK24:
                token = dict(base, cstar=cstar)
                if abs(probe(tables, token)["step"]) <= 20:
                    tokens.append(token)

    # Midpoint moves at the tolerances used below, mostly with the Newton step outside the bracket
    for _ in range(30):
        v = random.randint(1200, MASK24 - 1200)
        for tolerance in (0, 8, 256):
            for offset in range(2 * tolerance - 1, 2 * tolerance + 3):
                for other in (1, 2 * tolerance + 1, 1000):
                    token = make_token(v, v - offset, v + other, random_value(24), random_value(24), random_value(24))
                    tokens.append(token)
                    tokens.append(dict(token, lo=v - other, hi=v + offset))

    # Pass counts around every limit, and bounds tokens
    for passes in range(32):
        for _ in range(4):
            token = random_token()
            token["pass"] = passes
            tokens.append(token)
    for _ in range(100):
        token = random_token()
        token["bounds"] = True
        tokens.append(token)
    return tokens


def random_tables():
    """Tables with random words inside the ranges that the loop takes."""
    words = {}
    for target in (TARGET_RCPV, TARGET_RCPG):
        words[target] = [(random.randint(1 << 25, (1 << 31) - (1 << 25)), random.randint(-(1 << 25), (1 << 25) - 1))
                         for _ in range(256)]
    for target in (TARGET_CDF, TARGET_DENS):
        words[target] = [(random_value(32), random.randint(-(1 << 25), (1 << 25) - 1)) for _ in range(256)]

    # Let the density reach exactly 2^24 just above d1 = 0, where its low 24 bits are zero
    words[TARGET_DENS][0] = ((1 << 32) - 1, 1 << 15)
    return words


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/unit-loop/vectors"
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    random.seed(seed)
    tables = Tables()
    stream = Stream(tables)
    nominal = model.Tables()
    loads = [(TARGET_RCPV, nominal.rcpv), (TARGET_CDF, nominal.cdfa), (TARGET_DENS, nominal.dens),
             (TARGET_RCPG, nominal.rcpg)]

    # Load the tables through ring bubbles
    print("loop vectors: table load")
    stream.idle(4)
    for target, table in loads:
        for address in range(256):
            stream.ring(1, target, address, table[address])

    # Read every word back while quote tokens fill the other cycles
    print("loop vectors: read back under traffic")
    quotes = quote_tokens(tables, 12000)
    random.shuffle(quotes)
    reads = [(target, address) for target in (TARGET_RCPV, TARGET_CDF, TARGET_CDFB, TARGET_DENS, TARGET_RCPG)
             for address in range(256)]
    while reads or quotes:
        if reads and stream.ring_free():
            stream.ring(0, *reads.pop(0))
        elif quotes:
            stream.token(quotes.pop(), "quote")
        else:
            stream.idle(1)

    # Edge and random tokens under several limits
    print("loop vectors: edge and random tokens")
    edges = edge_tokens(tables)
    for step_tol, pass_limit in ((0x000008, 12), (0, 1), (0x000008, 0), (0xFFFFFF, 31), (0x000100, 5),
                                 (random.getrandbits(24), random.getrandbits(5))):
        stream.set_limits(step_tol, pass_limit)
        for token in edges:
            stream.token(token, "edge")
        for _ in range(1500):
            stream.token(random_token(), "random")
            if random.random() < 0.05:
                stream.idle(random.randint(1, 30))
    stream.set_limits(model.LIMIT_DEFAULTS["step_tol"], model.LIMIT_DEFAULTS["pass_limit"])

    # Change single words under traffic, CDF words in both copies at once, then restore them
    print("loop vectors: table writes under traffic")
    quotes = quote_tokens(tables, 2000)
    changes = []
    for _ in range(40):
        target = random.choice([TARGET_RCPV, TARGET_CDF, TARGET_DENS, TARGET_RCPG])
        address = random.choice([random.randrange(256), random.randrange(100, 140)])
        value, slope = tables.read(target, address)
        changed = (max(0, value - random.randint(1, 1 << 22)), slope + random.randint(-4096, 4096))
        changes.append((target, address, changed))
        changes.append((TARGET_CDFB if target == TARGET_CDF else target, address, None))
        changes.append((target, address, (value, slope)))
    for index, token in enumerate(quotes):
        if changes and stream.ring_free() and index % 3 == 0:
            target, address, entry = changes.pop(0)
            if entry is None:
                stream.ring(0, target, address)
            else:
                stream.ring(1, target, address, entry)
        else:
            stream.token(token, "quote")

    # Load random tables inside the taken ranges, with random tokens in every free cycle
    print("loop vectors: random tables")
    words = random_tables()
    pending = [(target, address, words[target][address]) for target in words for address in range(256)]
    random.shuffle(pending)
    while pending:
        if stream.ring_free():
            stream.ring(1, *pending.pop())
        else:
            stream.token(random_token(), "random table")
    for _ in range(6000):
        stream.token(random_token(), "random table")
    for token in d1_tokens(tables, list(range(-70, 70)), 200):
        stream.token(token, "random table")
    for token in edges[:3000]:
        stream.token(token, "random table")

    stream.write_files(folder)
    summary = ", ".join(f"{count} {kind}" for kind, count in stream.counts.items())
    print(f"loop vectors: {len(stream.events)} cycles, {len(stream.exits)} tokens ({summary}), "
          f"{len(stream.rings)} ring accesses, in {folder}")


if __name__ == "__main__":
    main()
