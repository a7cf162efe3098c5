#!/usr/bin/env python3
"""Intake and initial guess vectors from the reference model."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ive_encode  # noqa: E402
import ive_model  # noqa: E402
import ive_tables  # noqa: E402

MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1

# record codes, as the bench reads them
CODE_QUOTE = 0
CODE_UPDATE = 1
CODE_RING = 2
CODE_RESERVED = 3
CODE_LIMITS = 8
CODE_END = 15

TARGET_CONTEXT = 0
TARGET_FORWARD = 1
TARGET_LOG = 2
TARGET_RCPI = 3


def pack_message(code, gap=0, slot=0, side=0, context=0, forward=0, write=0, target=0, address=0, value=0, data=0):
    return ((code << 252) | (gap << 244) | (slot << 238) | (side << 237) | (context << 226) | (forward << 218)
            | (write << 217) | (target << 213) | (address << 203) | (value << 171) | data)


def pack_token(token, rsqrt_t):
    bits = token["v"] | token["lo"] << 24 | token["hi"] << 48 | token["k"] << 72 | token["ratio"] << 96
    bits |= token["cstar"] << 120 | token["slot"] << 144 | token["pass"] << 150 | int(token["bounds"]) << 155
    return rsqrt_t << 156 | bits


class Vectors:
    """Messages in link order and what the intake and guess must produce for them."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.tables = ive_model.Tables()
        self.limits = dict(ive_model.LIMIT_DEFAULTS)
        self.contexts = [0] * 2048
        self.forwards = [0] * 256
        self.messages = []
        self.tokens = []
        self.forward_writes = []
        self.ring = []
        self.counts = {"quote": 0, "bounds": 0, "update": 0, "ring": 0, "limits": 0}

    # message builders

    def junk(self, bits):
        return self.random.getrandbits(bits)

    def quote(self, context_number, side, price, gap=0):
        context = self.contexts[context_number]
        forward = self.forwards[context >> 56 & 0xFF]
        intake = ive_model.intake(self.tables, self.limits, price, side, context, forward)
        start = ive_model.guess(self.tables, self.limits, intake)
        slot = self.random.randrange(64)
        token = {"v": start["v"], "lo": start["lo"], "hi": start["hi"], "k": intake["k"], "ratio": intake["ratio"],
                 "cstar": intake["cstar"], "slot": slot, "pass": 0, "bounds": start["bounds"]}
        self.tokens.append(pack_token(token, intake["rsqrt_t"]))
        self.messages.append(pack_message(CODE_QUOTE, gap=gap, slot=slot, side=side, context=context_number,
                                          forward=self.junk(8), write=self.junk(1), target=self.junk(4),
                                          address=self.junk(10), value=price, data=self.junk(128)))
        self.counts["quote"] += 1
        self.counts["bounds"] += int(start["bounds"])

    def update(self, number, forward, gap=0):
        word = ive_model.forward_word(self.tables, forward)
        self.forwards[number] = word
        self.forward_writes.append(number << 64 | word)
        self.messages.append(pack_message(CODE_UPDATE, gap=gap, slot=self.junk(6), side=self.junk(1),
                                          context=self.junk(11), forward=number, write=self.junk(1),
                                          target=self.junk(4), address=self.junk(10), value=forward,
                                          data=self.junk(128)))
        self.counts["update"] += 1

    def ring_access(self, target, address, write, data=0, gap=0):
        if target > TARGET_RCPI:
            old = None
        elif target == TARGET_CONTEXT:
            low = self.contexts[2 * address]
            high = self.contexts[2 * address + 1]
            old = high << 64 | low
            if write:
                self.contexts[2 * address] = data & MASK64
                self.contexts[2 * address + 1] = data >> 64
        else:
            data &= MASK64
            if target == TARGET_FORWARD:
                old = self.forwards[address]
                if write:
                    self.forwards[address] = data
                    self.forward_writes.append(address << 64 | data)
            else:
                table = self.tables.log if target == TARGET_LOG else self.tables.rcpi
                old = ive_tables.word_bits(*table[address])
                if write:
                    table[address] = ive_tables.split_word(data)
        checked = not write and old is not None
        self.ring.append(checked << 128 | (old if checked else 0))
        self.messages.append(pack_message(CODE_RING, gap=gap, slot=self.junk(6), side=self.junk(1),
                                          context=self.junk(11), forward=self.junk(8), write=write, target=target,
                                          address=address, value=self.junk(32), data=data))
        self.counts["ring"] += 1

    def reserved(self, gap=0):
        self.messages.append(pack_message(CODE_RESERVED, gap=gap, slot=self.junk(6), context=self.junk(11),
                                          value=self.junk(32), data=self.junk(128)))

    def set_limits(self, sigma_min, sigma_max, k_limit):
        self.limits["sigma_min"] = sigma_min
        self.limits["sigma_max"] = sigma_max
        self.limits["k_limit"] = k_limit
        self.messages.append(pack_message(CODE_LIMITS, data=sigma_min << 48 | sigma_max << 24 | k_limit))
        self.counts["limits"] += 1

    def default_limits(self):
        defaults = ive_model.LIMIT_DEFAULTS
        self.set_limits(defaults["sigma_min"], defaults["sigma_max"], defaults["k_limit"])

    # domain draws

    def money_amount(self):
        return math.exp(self.random.uniform(math.log(0.05), math.log(20000.0)))

    def forward_value(self, number):
        return (self.forwards[number] >> 32) / 65536.0

    def context_for(self, forward_number, forward_amount, low=0.37, high=2.7):
        strike_amount = forward_amount * self.random.uniform(low, high)
        strike_amount = min(max(strike_amount, 2.0 ** -15), 65000.0)
        exponent, fraction = ive_encode.strike(strike_amount)
        years = self.random.uniform(0.01, 4.0)
        sqrt_t, rsqrt_t = ive_encode.expiry(years)
        return ive_model.context_word(forward_number, exponent, fraction, sqrt_t, rsqrt_t)

    def write_context_pair(self, word_address, low_context, high_context, gap=0):
        self.ring_access(TARGET_CONTEXT, word_address, 1, high_context << 64 | low_context, gap)

    def black_price(self, context_number, side):
        fields = ive_model.context_fields(self.contexts[context_number])
        forward_amount = self.forward_value(fields["forward"])
        strike_amount = ive_encode.strike_value(fields["k_exponent"], fields["k_fraction"])
        years = (fields["sqrt_t"] / 1024.0) ** 2
        if forward_amount <= 0 or years <= 0:
            return self.junk(32)
        volatility = self.random.uniform(0.03, 2.0)
        total = volatility * math.sqrt(years)
        if side:
            price = ive_encode.black_put(forward_amount, strike_amount, total)
        else:
            price = ive_encode.black_call(forward_amount, strike_amount, total)
        return ive_encode.money(price)

    def random_price(self, context_number, side):
        draw = self.random.random()
        if draw < 0.8:
            return self.black_price(context_number, side)
        if draw < 0.9:
            fields = ive_model.context_fields(self.contexts[context_number])
            return self.random.randrange(0, min(max(2, (self.forwards[fields["forward"]] >> 32) * 3), 1 << 32))
        return self.junk(32)

    def random_quote(self, gap=0, context_number=None):
        if context_number is None:
            context_number = self.random.randrange(2048)
        side = self.random.randrange(2)
        self.quote(context_number, side, self.random_price(context_number, side), gap)

    def contexts_on(self, forward_number):
        return [number for number in range(2048) if self.contexts[number] >> 56 & 0xFF == forward_number]

    def random_gap(self):
        draw = self.random.random()
        if draw < 0.6:
            return 0
        if draw < 0.9:
            return self.random.randrange(1, 4)
        return self.random.randrange(4, 30)

    def random_forward_word(self):
        """A forward word in the stated form, with any mantissa, as the ring may write it."""
        forward = self.junk(32)
        shift = self.random.randrange(0, 49)
        mantissa = self.junk(24) if self.random.random() < 0.8 else 0
        return forward << 32 | shift << 24 | mantissa

    # phases

    def load(self):
        print("load: tables, forwards, contexts")
        for index in range(256):
            self.ring_access(TARGET_LOG, index, 1, ive_tables.word_bits(*self.tables.log[index]))
            self.ring_access(TARGET_RCPI, index, 1, ive_tables.word_bits(*self.tables.rcpi[index]))
        specials = [1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x10000, 0xFFFF, 0x10001, 3]
        for number in range(256):
            if number < len(specials):
                forward = specials[number]
            else:
                forward = ive_encode.money(self.money_amount())
            self.update(number, forward, gap=self.random.randrange(3))
        for address in range(1024):
            pair = []
            for half in range(2):
                forward_number = self.random.randrange(256)
                pair.append(self.context_for(forward_number, self.forward_value(forward_number)))
            self.write_context_pair(address, pair[0], pair[1])
        for address in range(1024):
            if self.random.random() < 0.05:
                self.ring_access(TARGET_CONTEXT, address, 0)

    def traffic(self, count):
        print(f"traffic: {count} messages")
        for _ in range(count):
            draw = self.random.random()
            gap = self.random_gap()
            if draw < 0.85:
                self.random_quote(gap)
            elif draw < 0.90:
                number = self.random.randrange(256)
                amount = self.forward_value(number) * self.random.uniform(0.9, 1.1)
                if amount <= 0:
                    amount = self.money_amount()
                self.update(number, ive_encode.money(amount), gap)
            elif draw < 0.99:
                target = self.random.randrange(4)
                address = self.random.randrange(1024 if target == TARGET_CONTEXT else 256)
                self.ring_access(target, address, 0, gap=gap)
            else:
                self.reserved(gap)

    def update_offsets(self):
        print("offsets: forward updates 0 to 24 cycles after a quote on the same forward")
        for repeat in range(4):
            for gap in range(25):
                context_number = self.random.randrange(2048)
                forward_number = self.contexts[context_number] >> 56 & 0xFF
                side = self.random.randrange(2)
                self.quote(context_number, side, self.black_price(context_number, side))
                amount = self.forward_value(forward_number) * self.random.uniform(0.8, 1.25)
                self.update(forward_number, ive_encode.money(max(amount, 0.01)), gap=gap)

                # the next messages wait for the hold and must see the new word
                follower = self.random.randrange(6)
                if follower == 0:
                    self.ring_access(TARGET_FORWARD, forward_number, 0)
                elif follower == 1:
                    self.ring_access(TARGET_RCPI, self.random.randrange(256), 0)
                elif follower == 2:
                    address = self.random.randrange(256)
                    self.ring_access(TARGET_RCPI, address, 1, ive_tables.word_bits(*self.tables.rcpi[address]))
                elif follower == 3:
                    self.update(forward_number, ive_encode.money(max(amount * 1.01, 0.01)))
                self.quote(context_number, side, self.black_price(context_number, side))
                for _ in range(self.random.randrange(3)):
                    self.random_quote(self.random.randrange(2), self.random.choice(self.contexts_on(forward_number)))
            for gap in range(25):
                context_number = self.random.randrange(2048)
                forward_number = self.contexts[context_number] >> 56 & 0xFF
                side = self.random.randrange(2)
                amount = self.forward_value(forward_number) * self.random.uniform(0.8, 1.25)
                self.update(forward_number, ive_encode.money(max(amount, 0.01)))
                self.quote(context_number, side, self.black_price(context_number, side), gap=gap)

    def ring_between_quotes(self):
        print("ring: writes and reads of every intake memory between quotes")
        for _ in range(400):
            target = self.random.randrange(4)
            if target == TARGET_CONTEXT:
                address = self.random.randrange(1024)
                pair = []
                for half in range(2):
                    forward_number = self.random.randrange(256)
                    pair.append(self.context_for(forward_number, self.forward_value(forward_number)))
                data = pair[1] << 64 | pair[0]
            elif target == TARGET_FORWARD:
                address = self.random.randrange(256)
                amount = max(self.forward_value(address), 0.05) * self.random.uniform(0.9, 1.1)
                data = ive_model.forward_word(self.tables, ive_encode.money(amount))
            else:
                address = self.random.randrange(256)
                table = self.tables.log if target == TARGET_LOG else self.tables.rcpi
                data = ive_tables.word_bits(*table[address])
                if self.random.random() < 0.3:
                    data ^= 1 << self.random.randrange(32)
            self.random_quote(self.random.randrange(3))
            self.ring_access(target, address, 1, data, gap=self.random.randrange(3))
            if target == TARGET_CONTEXT:
                self.random_quote(0, 2 * address + self.random.randrange(2))
            self.ring_access(target, address, 0, gap=self.random.randrange(3))
            if target == TARGET_FORWARD:
                for number in self.contexts_on(address)[:2]:
                    self.random_quote(0, number)
            for _ in range(self.random.randrange(4)):
                self.random_quote(self.random.randrange(3))

        # a target without an intake memory still completes, and changes nothing
        for target in range(TARGET_RCPI + 1, 16):
            self.ring_access(target, self.random.randrange(1024), self.random.randrange(2), self.junk(128))
            self.random_quote()
        self.restore_tables()

    def restore_tables(self):
        clean = ive_model.Tables()
        for index in range(256):
            if self.tables.log[index] != clean.log[index]:
                self.ring_access(TARGET_LOG, index, 1, ive_tables.word_bits(*clean.log[index]))
            if self.tables.rcpi[index] != clean.rcpi[index]:
                self.ring_access(TARGET_RCPI, index, 1, ive_tables.word_bits(*clean.rcpi[index]))

    def edge_cases(self):
        print("edges: zero forward, bounds, moneyness, exponent range, brackets")
        spare = 1023

        # zero forward
        for _ in range(20):
            number = self.random.randrange(256)
            saved = self.forward_value(number)
            self.update(number, 0)
            for context_number in self.contexts_on(number)[:3]:
                self.random_quote(0, context_number)
            self.update(number, ive_encode.money(max(saved, 0.01)))

        # prices at and outside the no-arbitrage bounds
        for _ in range(600):
            context_number = self.random.randrange(2048)
            fields = ive_model.context_fields(self.contexts[context_number])
            forward = self.forwards[fields["forward"]] >> 32
            strike_amount = ive_encode.strike_value(fields["k_exponent"], fields["k_fraction"])
            strike_money = ive_encode.money(strike_amount)
            intrinsic_call = max(forward - strike_money, 0)
            intrinsic_put = max(strike_money - forward, 0)
            side = self.random.randrange(2)
            choices = [0, 1, forward, forward - 1, forward + 1, strike_money, strike_money - 1, 0xFFFFFFFF,
                       intrinsic_put if side else intrinsic_call, (intrinsic_put if side else intrinsic_call) + 1,
                       max((intrinsic_put if side else intrinsic_call) - 1, 0)]
            price = self.random.choice(choices) & 0xFFFFFFFF
            self.quote(context_number, side, max(price, 0), self.random.randrange(2))

        # moneyness near and over the limit, exponent range, degenerate expiry
        for _ in range(300):
            forward_number = self.random.randrange(256)
            forward_amount = self.forward_value(forward_number)
            if forward_amount <= 0:
                continue
            kind = self.random.randrange(5)
            if kind == 0:
                low, high = 0.25, 0.38
            elif kind == 1:
                low, high = 2.6, 3.2
            elif kind == 2:
                low, high = 3.9, 12.0
            elif kind == 3:
                low, high = 0.0005, 0.0045
            else:
                low, high = 0.9, 1.1
            words = [self.context_for(forward_number, forward_amount, low, high) for _ in range(2)]
            if self.random.random() < 0.3:
                root = self.random.choice([0, 1, 2, 3, 4095])
                words[0] = words[0] & ~(0xFFF << 22) | root << 22
            self.write_context_pair(spare, words[0], words[1])
            for half in range(2):
                self.random_quote(self.random.randrange(2), 2 * spare + half)

        # any context word and any forward word in the stated form
        saved = [word >> 32 for word in self.forwards]
        for _ in range(400):
            number = self.random.randrange(256)
            self.ring_access(TARGET_FORWARD, number, 1, self.random_forward_word())
            word = self.junk(64)
            self.write_context_pair(spare, word & ~(0xFF << 56) | number << 56, self.junk(64))
            for _ in range(2):
                self.random_quote(self.random.randrange(2), 2 * spare + self.random.randrange(2))
            forward_amount = max(saved[number], 1) / 65536.0
            self.update(number, max(saved[number], 1))
            self.write_context_pair(spare, self.context_for(number, forward_amount),
                                    self.context_for(number, forward_amount))
            self.random_quote(0, 2 * spare)

    def limit_phases(self):
        print("limits: moneyness limit and degenerate brackets")
        settings = [
            (0x0051EC, 0x500000, 0x080000),
            (0x0051EC, 0x500000, 0x000000),
            (0x0051EC, 0x500000, 0xFFFFFF),
            (0x100000, 0x100000, 0x100000),
            (0x100000, 0x100001, 0x100000),
            (0x100000, 0x100200, 0x100000),
            (0xFFFFFF, 0xFFFFFF, 0x100000),
            (0x000000, 0x000000, 0x100000),
            (0x000000, 0xFFFFFF, 0x100000),
        ]
        for _ in range(8):
            settings.append((self.junk(24), self.junk(24), self.junk(24)))
        for sigma_min, sigma_max, k_limit in settings:
            self.set_limits(sigma_min, sigma_max, k_limit)
            for _ in range(150):
                self.random_quote(self.random.randrange(3))

        # strikes far from the forward, inside a wide moneyness limit
        spare = 1022
        self.set_limits(0x0051EC, 0x500000, 0xFFFFFF)
        for _ in range(300):
            forward_number = self.random.randrange(256)
            forward_amount = self.forward_value(forward_number)
            low, high = self.random.choice([(2.7, 4.3), (0.0035, 0.37)])
            words = [self.context_for(forward_number, forward_amount, low, high) for _ in range(2)]
            self.write_context_pair(spare, words[0], words[1])
            for half in range(2):
                for _ in range(2):
                    self.random_quote(self.random.randrange(2), 2 * spare + half)
        self.default_limits()

    def bracket_edges(self):
        print("edges: initial guess on and next to each end of the bracket")
        spare = 1021

        # With sqrt(T) = 1/4 the bracket ends equal the sigma limits
        sqrt_t, rsqrt_t = ive_encode.expiry(1 / 16)
        for _ in range(60):
            forward_number = self.random.randrange(256)
            forward_amount = self.forward_value(forward_number)
            if forward_amount <= 0:
                continue
            exponent, fraction = ive_encode.strike(forward_amount * self.random.uniform(0.7, 1.4))
            word = ive_model.context_word(forward_number, exponent, fraction, sqrt_t, rsqrt_t)
            self.write_context_pair(spare, word, word)
            side = self.random.randrange(2)
            price = self.black_price(2 * spare, side)

            # Find the guess inside the widest bracket, then move each end onto it and next to it
            wide = dict(self.limits, sigma_min=1, sigma_max=MASK24)
            intake = ive_model.intake(self.tables, wide, price, side, word, self.forwards[forward_number])
            start = ive_model.guess(self.tables, wide, intake)
            if start["bounds"]:
                continue
            v = start["v"]
            for sigma_min, sigma_max in ((1, v), (1, v + 1), (v, MASK24), (v - 1, MASK24)):
                self.set_limits(sigma_min, sigma_max, self.limits["k_limit"])
                self.quote(2 * spare, side, price)
        self.default_limits()

    def random_tables(self):
        print("tables: any LOG and RCPI words")
        saved = [word >> 32 for word in self.forwards]
        for index in range(256):
            self.ring_access(TARGET_LOG, index, 1, self.junk(64))
            self.ring_access(TARGET_RCPI, index, 1, self.junk(64))
        for _ in range(1500):
            draw = self.random.random()
            if draw < 0.85:
                self.random_quote(self.random_gap())
            else:
                number = self.random.randrange(256)
                self.update(number, self.junk(32) >> self.random.randrange(32), self.random_gap())
        self.restore_tables()
        for number in range(256):
            self.update(number, saved[number])

    def end(self):
        self.messages.append(pack_message(CODE_END))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        files = {
            "messages.hex": (self.messages, 64),
            "tokens.hex": (self.tokens, 48),
            "forwards.hex": (self.forward_writes, 18),
            "ring.hex": (self.ring, 33),
        }
        for name, (items, digits) in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                for item in items:
                    handle.write(f"{item:0{digits}x}\n")
        with open(os.path.join(folder, "counts.hex"), "w") as handle:
            for items in (self.messages, self.tokens, self.forward_writes, self.ring):
                handle.write(f"{len(items):08x}\n")
        print(f"wrote {len(self.messages)} messages, {len(self.tokens)} tokens "
              f"({self.counts['bounds']} bounds), {len(self.forward_writes)} FWD writes, "
              f"{len(self.ring)} ring accesses to {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--traffic", type=int, default=40000)
    arguments = parser.parse_args()

    vectors = Vectors(arguments.seed)
    vectors.load()
    vectors.traffic(arguments.traffic // 2)
    vectors.update_offsets()
    vectors.ring_between_quotes()
    vectors.edge_cases()
    vectors.limit_phases()
    vectors.bracket_edges()
    vectors.random_tables()
    vectors.traffic(arguments.traffic // 2)
    vectors.end()
    vectors.write(arguments.folder)


if __name__ == "__main__":
    main()
