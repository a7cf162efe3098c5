#!/usr/bin/env python3
"""Testbench cases for LAIWU-IVE."""

import argparse
import collections
import math
import os
import random

import ive_encode
import ive_model
import ive_tables

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# bench operations, as tb/laiwu_ive_tb.sv reads them
OP_END = 0x00
OP_MESSAGE = 0x01
OP_SYNC = 0x02
OP_WAIT = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_CANDIDATE = 0x06
OP_FRAME = 0x07
OP_RESET = 0x08
OP_SWEEP = 0x09
OP_READY = 0x0A
OP_FILL = 0x0B
OP_FIGURES = 0x0C
OP_SHADOW = 0x0D
OP_CUT = 0x0E
OP_PHASE = 0x0F
OP_COUNT = 0x10
OP_BUSY = 0x11
OP_STATUS = 0x12
OP_VERIFY = 0x13
OP_CLOCK = 0x14
OP_HELD = 0x15
OP_CORE_RESET = 0x16
OP_AT = 0x17
OP_HEADER = 0x20

# message flags
MESSAGE_MONOTONIC = 0x01
MESSAGE_SELECT = 0x02
MESSAGE_MEASURE = 0x04
MESSAGE_GATED = 0x08
MESSAGE_FIRST = 0x10
MESSAGE_STEP = 0x20
MESSAGE_INFO = 0x40

# supersede trial flags, in the byte above the message flags
TRIAL_ALONE = 0x01
TRIAL_TIMED = 0x02
TRIAL_PARKED = 0x04

# sync conditions
SYNC_LINK = 1
SYNC_RESULTS = 2

# write flags
WRITE_RETRY = 0x01
WRITE_GATE = 0x08
WRITE_SHADOW = 0x10
WRITE_NOW = 0x20
WRITE_STREAM = 0x40

# read flags
READ_COMPARE = 0x01
READ_SELECT = 0x02
READ_SHADOW = 0x04
READ_SET_SHADOW = 0x08
READ_RETRY = 0x10

# frame flags
FRAME_ANY = 0x01
FRAME_REFUSED = 0x02

# ready modes
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_PULSE = 3
READY_BURST = 4

# reset kinds
RESET_CORE = 1
RESET_RING = 2
RESET_BOTH = 3
RESET_ALIGN = 0x100

# sweep flags
SWEEP_FIRST = 0x10000
SWEEP_UNTIL_DONE = 0x20000

# bench counters
COUNT_DONE = 0
COUNT_DROPPED = 1
COUNT_REFUSED = 2
COUNT_RING_OLD = 4
COUNT_RING_NEW = 5
COUNT_HELD_BUSY = 10
COUNT_HELD_ACCEPTED = 11

# ring operations and status codes
RING_STATUS = 0
RING_WRITE = 1
RING_READ = 2
RING_FETCH = 3
STATUS_ACCEPTED = 0x01
STATUS_BUSY = 0x02
STATUS_IN_RESET = 0x03
STATUS_BAD_TARGET = 0x04
STATUS_OPEN = 0x10
STATUS_DONE = 0x11
STATUS_IDLE = 0x13

# ring targets
CTX, FWD, LOG, RCPI, RCPV, CDF, CDFB, DENS, RCPG, LIMITS = range(10)
TARGET_TABLES = {LOG: ("log",), RCPI: ("rcpi",), RCPV: ("rcpv",), CDF: ("cdfa", "cdfb"), DENS: ("dens",),
                 RCPG: ("rcpg",)}
TABLE_TARGET = {"log": LOG, "rcpi": RCPI, "rcpv": RCPV, "cdfa": CDF, "dens": DENS, "rcpg": RCPG}
TABLE_NAMES = ("log", "rcpi", "rcpv", "cdfa", "cdfb", "dens", "rcpg")
LIMIT_NAMES = ("step_tol", "pass_limit", "sigma_min", "sigma_max", "k_limit")
LIMIT_MASKS = (0xFFFFFF, 0x1F, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF)

# contexts at and above this number are kept for scratch words, up to the last scratch word
SCRATCH_CONTEXT = 2000
SCRATCH_END = 2024

# Core reset sweep over an access from its status byte: a step a little under the clk period puts a reset
# start in every core cycle, until the write is done before the reset, at most for the planned forward hold
# of an intake memory or bubble wait of a loop table.
SWEEP_START_NS = 1.8
SWEEP_STEP_NS = 0.9
SWEEP_WINDOW_NS = {"intake": 22.0, "loop": 30.0}

# strike over forward of the contexts drawn over the whole strike range
STRIKE_RATIO = (0.4, 2.5)

# Exits of a quote alone in the loop, in clk edges from the edge that takes it, and the supersede window, as the
# specification gives them in section Final revision. An exit at edge e sees a newer quote taken at edge a when
# e >= a + 2. The sweeps place their offsets around these edges, and the bench holds the same numbers.
FIRST_EXIT = 44
EXIT_STEP = 24
RESULT_AFTER_EXIT = 8
SUPERSEDE_SEEN_AFTER = 2

# bench counters of the supersede sweeps and the parked quotes, and count flags
COUNT_WINDOW_EDGE = 12
COUNT_PAST_EDGE = 13
COUNT_PARK_DELAYED = 21
COUNT_PARK_HELD = 22
COUNT_FINAL = 0x100
COUNT_CLEAR = 0x200

# Parked quotes. A train of tokens returns right behind the older one, its first quote taken this many edges
# after the older quote. The ring access frame's last byte leads the older token's exit by each of the leads,
# from each of two phases of clk against ring_clk (clk edges that a ring edge leads by 0 to 140 ps and by 560
# to 700 ps). The leads were placed from a measured run, in which the bubble reached the loop head 7 or 8
# cycles after the frame's last byte, and one of the two phases always has a ring edge in the clk cycle that
# a hit needs.
PARK_TRAIN = 6
PARK_TRAIN_AFTER = 22
PARK_LEADS = (5, 6, 7, 8)
PARK_PHASES_PS = (0, 560)
PARK_PHASE_WIDTH_PS = 140

# cycles that q_ready stays low after a forward update is taken, and the slots
FORWARD_HOLD = 14
SLOTS = 40

# Keys of each pool quote in the reset runs' traffic, its context and clones of it. With four pool quotes a key
# comes back only after twice the slots, so that a quote has nearly always finished before the next on its key.
TRAFFIC_KEYS = SLOTS

# A quote on a key that one of the last SLOTS quotes used may find the older one still in a slot, so a run that
# spreads its keys moves it to a clone. Each clone's 1/sqrt(T) is this many codes from the last one's, which
# changes sigma but no table read, so that a result taken from the wrong context differs from the base's word.
CLONE_RSQRT_STEP = 3

# Runs that spread their keys still repeat one quote in this many on a key of the last few, which the final
# revision may supersede.
REPEAT_EVERY = 8
REPEAT_FROM = 6


class ScratchConflict(Exception):
    """Scratch words that quotes read, to be moved on the next try."""

    def __init__(self, target, addresses):
        super().__init__(f"target {target} words {addresses}")
        self.target = target
        self.addresses = addresses


class Recorder(list):
    """A table that counts the reads of each word."""

    enabled = True

    def __init__(self, items, counts):
        super().__init__(items)
        self.counts = counts

    def __getitem__(self, index):
        if Recorder.enabled:
            self.counts[index] += 1
        return super().__getitem__(index)


def clone_tables(tables):
    copy = ive_model.Tables.__new__(ive_model.Tables)
    for name in TABLE_NAMES:
        original = getattr(tables, name)
        setattr(copy, name, Recorder(list.__iter__(original), original.counts))
    return copy


def quote_fields(word):
    return word >> 62 & MASK32, word >> 51 & 0x7FF, word >> 50 & 1, word & MASK32


def solve_switched(engine, word, old_tables, new_tables, switch):
    """Result of a quote whose passes up to switch read the old tables and the rest the new."""
    sequence, context_number, side, price = quote_fields(word)
    context = engine.contexts[context_number]
    forward = engine.forwards[ive_model.context_fields(context)["forward"]]
    intake_tables = old_tables if switch > 0 else new_tables
    quote = ive_model.intake(intake_tables, engine.limits, price, side, context, forward)
    start = ive_model.guess(intake_tables, engine.limits, quote)
    token = {"v": start["v"], "lo": start["lo"], "hi": start["hi"], "k": quote["k"], "ratio": quote["ratio"],
             "cstar": quote["cstar"], "pass": 0, "bounds": start["bounds"]}
    while True:
        tables = old_tables if token["pass"] < switch else new_tables
        token, status = ive_model.loop_pass(tables, engine.limits, token)
        if status is not None:
            break
    volatility = ive_model.sigma(token["v"], quote["rsqrt_t"], status)
    return ive_model.result_word(sequence, volatility, status, token["pass"], context_number, side)


def ascii_field(text):
    value = 0
    for character in text[:16].ljust(16):
        value = value << 8 | ord(character)
    return value


class Case:
    """One run of the bench: its program, its expected results and the model beside them."""

    def __init__(self, name, seed, ring_ns, avoid=None):
        self.avoid = avoid if avoid is not None else collections.defaultdict(set)
        self.name = name
        self.random = random.Random(seed)

        # draws of the later phases, which leave the earlier phases' draws as they were
        self.extra = random.Random(seed + 1000003)

        # draws of the spread clones, which leave the other draws as they were
        self.spread_random = random.Random(seed + 2000003)
        self.spread_keys = False
        self.recent = collections.deque(maxlen=SLOTS)
        self.variants = collections.Counter()
        self.spread_clones = collections.defaultdict(list)
        self.ring_ns = ring_ns
        self.engine = ive_model.Engine()
        self.counts = {name: collections.Counter() for name in TABLE_NAMES}
        for table in TABLE_NAMES:
            setattr(self.engine.tables, table, Recorder(getattr(self.engine.tables, table), self.counts[table]))
        self.initial_tables = {table: list(list.__iter__(getattr(self.engine.tables, table))) for table in TABLE_NAMES}
        self.ops = []
        self.expects = []
        self.quotes = 0
        self.setup_contexts = set()
        self.quoted_contexts = set()
        self.forward_values = {}
        self.written_forwards = set()
        self.read_forwards = set()
        self.meta = {}
        self.shadows = {}
        self.scratch_words = []
        self.scratch_tables = collections.defaultdict(set)
        self.setup_forward_words = {}
        self.watchdog_us = 250

    # program entries

    def op(self, code, a=0, b=0, d=0):
        self.ops.append((code, a & 0xFFFFFF, b & MASK32, d & MASK128))

    def phase(self, text):
        print(f"  {self.name}: {text}")
        self.op(OP_PHASE, d=ascii_field(text))

    def sync(self, what=SYNC_LINK | SYNC_RESULTS, timeout=50000):
        self.op(OP_SYNC, what, timeout)

        # every quote has its result, so none can be superseded
        if what & SYNC_RESULTS:
            self.recent.clear()

    def wait(self, cycles, ring=False):
        self.op(OP_WAIT, cycles, 1 if ring else 0)

    def align(self, lead_ps, width_ps):
        """Wait for a clk edge that a ring_clk edge leads by lead_ps to lead_ps + width_ps."""
        self.op(OP_WAIT, lead_ps, 2, width_ps)

    def ring_at(self, quote, cycles):
        """Send the next ring frame so that its last byte goes out cycles after the link took quote."""
        self.op(OP_AT, quote, cycles)

    def ready(self, mode, parameter=0):
        self.op(OP_READY, mode, parameter)

    @staticmethod
    def header(target, address, operation, hop=0):
        return hop << 24 | (operation << 6 | target) << 16 | address

    # model of the memories

    def apply_write(self, target, address, data):
        if target == CTX:
            self.engine.contexts[2 * address] = data & MASK64
            self.engine.contexts[2 * address + 1] = data >> 64 & MASK64
        elif target == FWD:
            self.engine.forwards[address] = data & MASK64
            self.written_forwards.add(address)
        elif target in TARGET_TABLES:
            for table in TARGET_TABLES[target]:
                getattr(self.engine.tables, table)[address] = ive_tables.split_word(data & MASK64)
        elif target == LIMITS:
            self.engine.limits[LIMIT_NAMES[address]] = data & LIMIT_MASKS[address]

    def word_of(self, target, address):
        if target == CTX:
            return self.engine.contexts[2 * address + 1] << 64 | self.engine.contexts[2 * address]
        if target == FWD:
            return self.engine.forwards[address]
        if target in (CDF, CDFB):
            return ive_tables.word_bits(*list.__getitem__(self.engine.tables.cdfa if target == CDF else
                                                          self.engine.tables.cdfb, address))
        if target in TARGET_TABLES:
            return ive_tables.word_bits(*list.__getitem__(getattr(self.engine.tables, TARGET_TABLES[target][0]),
                                                          address))
        return self.engine.limits[LIMIT_NAMES[address]]

    # ring operations

    def write(self, target, address, data, flags=0, shadow=0, poll_limit=0, gate_byte=0, apply=True):
        if flags & WRITE_GATE:
            shadow = gate_byte
        self.op(OP_WRITE, flags | shadow << 8 | poll_limit << 16, self.header(target, address, RING_WRITE), data)
        if apply:
            self.apply_write(target, address, data)

    def read(self, target, address, expected=None, flags=READ_COMPARE, index=0, candidates=()):
        if expected is None:
            expected = self.word_of(target, address)
        self.op(OP_READ, flags | index << 8 | len(candidates) << 16, self.header(target, address, RING_READ), expected)
        for candidate in candidates:
            self.op(OP_CANDIDATE, d=candidate)

    def frame(self, hop, command, address, data, length=21, status=0, flags=0):
        self.op(OP_FRAME, length | status << 8 | flags << 16, hop << 24 | command << 16 | address, data)

    def status(self, expected, poll=False):
        self.op(OP_STATUS, expected | (0x100 if poll else 0))

    def count(self, counter, low, high=MASK32, clear=False, final=False):
        self.op(OP_COUNT, counter | (COUNT_FINAL if final else 0) | (COUNT_CLEAR if clear else 0), low, high)

    def free_address(self, target, preferred):
        """The first of preferred table words that no earlier try found read."""
        for address in list(preferred) + list(range(255, -1, -1)):
            if address not in self.avoid[target] and address not in self.scratch_tables[target]:
                return address
        raise ValueError(f"{self.name}: no free word in target {target}")

    def scratch(self, target, address, value):
        """A ring word that no quote reads, written at setup and followed by the bench."""
        index = len(self.shadows) + 1
        self.shadows[index] = (target, address)
        self.scratch_words.append((target, address, value))
        if target == CTX:
            assert SCRATCH_CONTEXT <= 2 * address < SCRATCH_END or address == 0
        elif target in TARGET_TABLES:
            self.scratch_tables[target].add(address)
        return index

    def reset(self, kind, low_ns, delay_ns=0.0, ring_skew_ns=0.0, ring_low_ns=0.0, align=False):
        data = (round(delay_ns * 1000) & MASK32) | (round(ring_skew_ns * 1000) & MASK32) << 32
        data |= (round(ring_low_ns * 1000) & MASK32) << 64
        self.op(OP_RESET, kind | (RESET_ALIGN if align else 0), round(low_ns * 1000), data)
        if kind & RESET_CORE:
            self.engine.limits = dict(ive_model.LIMIT_DEFAULTS)

    def held(self, shadow, target, address, first, second, offset_ns, low_ns, hold_ns):
        self.op(OP_HELD, shadow << 8, self.header(target, address, RING_WRITE), first)
        self.op(OP_CANDIDATE, d=second)
        self.op(OP_CANDIDATE, d=round(offset_ns * 1000) | round(low_ns * 1000) << 32 | round(hold_ns * 1000) << 64)

    def core_reset(self, low):
        self.op(OP_CORE_RESET, 1 if low else 0)
        if low:
            self.engine.limits = dict(ive_model.LIMIT_DEFAULTS)

    def clock(self, held):
        self.op(OP_CLOCK, 1 if held else 0)

    def sweep(self, kind, shadow, target, address, new, offset_ns, low_ns, start_byte=16, flags=0):
        self.op(OP_SWEEP, kind | shadow << 8 | flags, self.header(target, address, RING_WRITE), new)
        self.op(OP_CANDIDATE, d=(round(offset_ns * 1000) & MASK32) | round(low_ns * 1000) << 32 | start_byte << 64)
        if kind & RESET_CORE:
            self.engine.limits = dict(ive_model.LIMIT_DEFAULTS)

    # link messages

    def message(self, word, gap=0, flags=0, group=0, alternatives=(), trial=0):
        first = len(self.expects)
        self.expects.extend(alternatives)
        data = word | len(alternatives) << 96 | group << 104 | flags << 112 | trial << 120
        self.op(OP_MESSAGE, gap, first, data)

    def next_sequence(self):
        index = self.quotes
        self.quotes += 1
        assert index <= MASK16
        return self.random.getrandbits(16) << 16 | index

    def quote_word(self, context, side, price):
        self.recent.append((context, side, price))
        word = ive_model.quote_word(self.next_sequence(), context, side, price)
        return word | self.random.getrandbits(10) << 40

    def note_quote(self, context):
        self.quoted_contexts.add(context)
        forward = ive_model.context_fields(self.engine.contexts[context])["forward"]
        if forward not in self.written_forwards:
            raise ValueError(f"{self.name}: context {context} reads forward {forward} before it is written")
        self.read_forwards.add(forward)

    def quote(self, context, side, price, gap=0, flags=0, group=0, repeat=False):
        """A quote whose result the model gives in link order."""
        if self.spread_keys and not repeat:
            context = self.spread(context, side)
        self.note_quote(context)
        word = self.quote_word(context, side, price)
        result = self.engine.message(word)
        self.message(word, gap, flags, group, [result])
        return word, result

    def quote_alternatives(self, context, side, price, results_of, gap=0, flags=0, group=0):
        """A quote that may see one of several memory states; results_of(word) lists their results."""
        self.note_quote(context)
        word = self.quote_word(context, side, price)
        alternatives = []
        for result in results_of(word):
            if flags & (MESSAGE_MONOTONIC | MESSAGE_SELECT) or result not in alternatives:
                alternatives.append(result)
        assert len(alternatives) < 256
        self.message(word, gap, flags, group, alternatives)
        return word, alternatives

    def older_quote(self, context, side, price, gap=0, timed=True, trial=None):
        """A quote alone in the loop: its normal result, then its result superseded at each of its exits."""
        self.note_quote(context)
        word = self.quote_word(context, side, price)
        result = self.engine.message(word)
        sequence = word >> 62 & MASK32
        passes = result >> 24 & 0x1F
        alternatives = [result]
        for exit_number in range(1, passes + 1):
            alternatives.append(ive_model.result_word(sequence, 0, ive_model.STATUS_SUPERSEDED, exit_number, context,
                                                      side))
        if trial is None:
            trial = TRIAL_ALONE | (TRIAL_TIMED if timed else 0)
        self.message(word, gap, 0, 0, alternatives, trial)
        return passes

    def forward_update(self, number, value, gap=0, flags=0):
        forward = ive_encode.money(value) if isinstance(value, float) else value
        word = ive_model.forward_update_word(number, forward)
        word |= self.random.getrandbits(54) << 40
        self.engine.message(word)
        self.written_forwards.add(number)
        if isinstance(value, float):
            self.forward_values[number] = value
        self.message(word, gap, flags)

    def reserved_message(self, gap=0):
        word = (2 + self.random.getrandbits(1)) << 94 | self.random.getrandbits(94)
        self.message(word, gap)

    # quotes drawn like the accuracy script's, around a forward

    def add_context(self, number, forward_number, years, strike, meta=None):
        exponent, fraction = ive_encode.strike(strike)
        sqrt_t, rsqrt_t = ive_encode.expiry(years)
        self.engine.contexts[number] = ive_model.context_word(forward_number, exponent, fraction, sqrt_t, rsqrt_t)
        self.setup_contexts.add(number)
        self.meta[number] = dict(meta or {}, forward=forward_number, years=years,
                                 strike=ive_encode.strike_value(exponent, fraction))

    def draw_context(self, number, forward_number, spread=1.0):
        forward = self.forward_values[forward_number]
        years = self.random.uniform(0.05, 2.0)
        volatility = self.random.uniform(0.08, 1.0)
        total = volatility * math.sqrt(years)
        moneyness = self.random.uniform(-1.0, 1.0) * min(1.0, spread * total)
        self.add_context(number, forward_number, years, forward * math.exp(moneyness), {"volatility": volatility})

    def price(self, context, volatility, side):
        meta = self.meta[context]
        forward = self.forward_values[meta["forward"]]
        total = volatility * math.sqrt(meta["years"])
        pricer = ive_encode.black_put if side else ive_encode.black_call
        return ive_encode.money(pricer(forward, meta["strike"], total))

    def drawn_quote(self, context, gap=0, flags=0, spread=0.15):
        volatility = self.meta[context]["volatility"] * self.random.uniform(1.0 - spread, 1.0 + spread)
        side = self.random.getrandbits(1)
        return self.quote(context, side, self.price(context, volatility, side), gap, flags)

    def context_pairs(self, count, forwards, low=2, high=SCRATCH_CONTEXT, whole=False, wide=False):
        """Context numbers in even pairs, spread over the four context memories."""
        if whole:
            pairs = self.free_pairs(count // 2)
        else:
            pairs = self.random.sample(range(low // 2, high // 2), count // 2)
        numbers = []
        for pair in pairs:
            for number in (2 * pair, 2 * pair + 1):
                if wide:
                    self.wide_context(number, self.random.choice(forwards))
                else:
                    self.draw_context(number, self.random.choice(forwards))
                numbers.append(number)
        return numbers

    def spread(self, context, side):
        """The context, or a clone of it when one of the last SLOTS quotes used its key."""
        used = {(number, quote_side) for number, quote_side, _ in self.recent}
        if (context, side) not in used:
            return context
        free = [clone for clone in self.spread_clones[context] if (clone, side) not in used]
        if not free:
            free = self.clone_contexts(context, 2, self.spread_random)
            self.spread_clones[context] += free
        return free[0]

    def variant(self, number):
        """The context word of number with 1/sqrt(T) moved by steps until no context holds the word."""
        word = self.engine.contexts[number]
        taken = set(self.engine.contexts)
        while True:
            self.variants[number] += 1
            rsqrt_t = (word & 0x3FFFFF) + CLONE_RSQRT_STEP * self.variants[number]
            assert rsqrt_t < 1 << 22, (number, rsqrt_t)
            if word & ~0x3FFFFF | rsqrt_t not in taken:
                return word & ~0x3FFFFF | rsqrt_t

    def clone_contexts(self, number, count, generator=None):
        """Unused context numbers, two to a pair, that hold the context word of number but its 1/sqrt(T).

        A quote on a clone reads the same table words as one on number and makes the same passes, so that
        quotes can go back to back on distinct keys without loading more tables. Its sigma and context field
        differ, so a result taken from another context does not match.
        """
        clones = []
        for pair in self.free_pairs((count + 1) // 2, generator):
            for clone in (2 * pair, 2 * pair + 1):
                self.engine.contexts[clone] = self.variant(number)
                self.setup_contexts.add(clone)
                self.meta[clone] = self.meta[number]
                clones.append(clone)

            # a pair cloned after the setup words were kept joins them
            if hasattr(self, "setup_context_words"):
                self.setup_context_words[pair] = (self.engine.contexts[2 * pair + 1] << 64 |
                                                  self.engine.contexts[2 * pair])
        return clones[:count]

    def free_pairs(self, count, generator=None):
        """Unused context pairs drawn over the whole range, outside the scratch words."""
        free = [pair for pair in range(1, 1024)
                if not SCRATCH_CONTEXT <= 2 * pair < SCRATCH_END
                and 2 * pair not in self.setup_contexts and 2 * pair + 1 not in self.setup_contexts]
        return (generator or self.random).sample(free, count)

    def wide_context(self, number, forward_number, generator=None):
        """A context whose strike is anywhere from 0.4 to 2.5 times the forward."""
        generator = generator or self.random
        forward = self.forward_values[forward_number]
        low, high = STRIKE_RATIO
        strike = forward * math.exp(generator.uniform(math.log(low), math.log(high)))
        strike = min(max(strike, 2.0 ** -16), 2.0 ** 16 * (1 - 2.0 ** -16))
        self.add_context(number, forward_number, generator.uniform(0.05, 2.0), strike,
                         {"volatility": generator.uniform(0.08, 1.0)})

    def boundary_context(self, number, forward_number, forward_raw, generator=None):
        """A context whose K/F product leaves every discarded bit one, or every one zero.

        A fault in a low column of the strike product then carries into the kept mantissa.
        """
        generator = generator or self.random
        Recorder.enabled = False
        inverse = ive_model.forward_word(self.engine.tables, forward_raw) & ive_model.MASK24
        Recorder.enabled = True
        forward = forward_raw / 65536.0
        for _ in range(1000):
            kept_from = 17 + generator.getrandbits(1)
            modulus = 1 << kept_from
            target = modulus - 1 - generator.randrange(2) if generator.getrandbits(1) else generator.randrange(2)

            # solve (2^17 + f) * inverse = target modulo 2^kept_from for a 17-bit f
            odd, twos = inverse, 0
            while odd and odd % 2 == 0:
                odd, twos = odd // 2, twos + 1
            want = (target - (1 << 17) * inverse) % modulus
            if not odd or want % (1 << twos):
                continue
            fraction = (want >> twos) * pow(odd, -1, modulus >> twos) % (modulus >> twos)
            product = ((1 << 17) | fraction) * inverse
            if fraction >> 17 or (18 if product >> 41 & 1 else 17) != kept_from:
                continue

            # an exponent that puts the strike within the ratio range
            mantissa = 1.0 + fraction / 2.0 ** 17
            exponents = [exponent for exponent in range(32)
                         if STRIKE_RATIO[0] <= mantissa * 2.0 ** (exponent - 16) / forward <= STRIKE_RATIO[1]]
            if not exponents:
                continue
            strike = mantissa * 2.0 ** (generator.choice(exponents) - 16)
            self.add_context(number, forward_number, generator.uniform(0.05, 2.0), strike,
                             {"volatility": generator.uniform(0.1, 0.8)})
            assert ive_model.context_fields(self.engine.contexts[number])["k_fraction"] == fraction
            return
        raise ValueError(f"{self.name}: no boundary strike for forward {forward_number}")

    def setup_forwards(self, count, first=0):
        for number in range(first, first + count):
            value = math.exp(self.random.uniform(math.log(5.0), math.log(4000.0)))
            self.forward_values[number] = value
            self.written_forwards.add(number)
        return list(range(first, first + count))

    def load_forwards(self, numbers):
        """Forward words that the setup writes over the ring, in the form a forward update gives."""
        Recorder.enabled = False
        for number in numbers:
            self.engine.forwards[number] = ive_model.forward_word(self.engine.tables,
                                                                  ive_encode.money(self.forward_values[number]))
            self.setup_forward_words[number] = self.engine.forwards[number]
        Recorder.enabled = True

    def move_forward(self, number, gap=0, flags=0):
        self.forward_values[number] *= 1.0 + self.random.uniform(-0.01, 0.01)
        self.forward_update(number, self.forward_values[number], gap, flags)

    # searches for quotes of a given behaviour

    def find_quote(self, predicate, contexts, tries=4000, volatility_range=(0.05, 1.5)):
        """A context, side and price whose model result satisfies predicate, without sending it."""
        Recorder.enabled = False
        try:
            return self.search(predicate, contexts, tries, volatility_range)
        finally:
            Recorder.enabled = True

    def search(self, predicate, contexts, tries, volatility_range):
        for _ in range(tries):
            context = self.random.choice(contexts)
            side = self.random.getrandbits(1)
            volatility = self.random.uniform(*volatility_range)
            price = self.price(context, volatility, side)
            status, _, passes, _ = self.engine.solve(price, side, context)
            if predicate(status, passes):
                return context, side, price
        raise ValueError(f"{self.name}: no quote found")

    # files

    def finish(self):
        """Prepend the table and context loads that the body needs, check the scratch words, write the files."""
        self.op(OP_END)
        body = self.ops
        self.ops = []
        self.op(OP_HEADER, self.quotes, self.watchdog_us, len(self.expects))
        self.phase("setup")
        self.status(STATUS_IDLE)

        # check that scratch words stay unread
        for target, addresses in self.scratch_tables.items():
            for table in TARGET_TABLES[target]:
                read = addresses & set(self.counts[table])
                if read:
                    raise ScratchConflict(target, sorted(self.counts[table]))
        for number in self.quoted_contexts:
            if SCRATCH_CONTEXT <= number < SCRATCH_END or number < 2:
                raise ValueError(f"{self.name}: quote on scratch context {number}")

        # load the table words that quotes read, each write sent as soon as the last is finished
        loads = 0
        for table in ("log", "rcpi", "rcpv", "cdfa", "dens", "rcpg"):
            target = TABLE_TARGET[table]
            used = set(self.counts[table])
            if table == "cdfa":
                used |= set(self.counts["cdfb"])
            for address in sorted(used - self.scratch_tables.get(target, set())):
                value, slope = self.initial_tables[table][address]
                self.op(OP_WRITE, WRITE_STREAM, self.header(target, address, RING_WRITE),
                        ive_tables.word_bits(value, slope))
                loads += 1

        # load the contexts, two to a word
        for address in sorted({number // 2 for number in self.setup_contexts}):
            word = self.setup_context_words[address]
            self.op(OP_WRITE, WRITE_STREAM, self.header(CTX, address, RING_WRITE), word)
            loads += 1

        # load the forwards
        for address, word in sorted(self.setup_forward_words.items()):
            self.op(OP_WRITE, WRITE_STREAM, self.header(FWD, address, RING_WRITE), word)
            loads += 1

        # write the scratch words and let the bench follow them
        for index, (target, address, value) in enumerate(self.scratch_words, start=1):
            self.op(OP_WRITE, WRITE_STREAM, self.header(target, address, RING_WRITE), value)
            self.op(OP_SHADOW, index, self.header(target, address, RING_READ), value)
            loads += 1

        # the last load must finish as done before the body starts
        if loads:
            self.status(STATUS_DONE, poll=True)
        self.ops.extend(body)
        print(f"  {self.name}: {loads} ring loads, {self.quotes} quotes, {len(self.expects)} expected words, "
              f"{len(self.ops)} entries")

        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "program.hex"), "w") as handle:
            handle.write(f"// Generated by model/ive_cases.py: bench program of run {self.name}\n")
            for code, a, b, d in self.ops:
                handle.write(f"{code:02x}{a:06x}{b:08x}{d:032x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(f"// Generated by model/ive_cases.py: expected result words of run {self.name}\n")
            for word in self.expects or [0]:
                handle.write(f"{word:024x}\n")

    def freeze_setup(self):
        """Keep the context words as they stand now for the setup load."""
        self.setup_context_words = {}
        for number in self.setup_contexts:
            address = number // 2
            self.setup_context_words[address] = (self.engine.contexts[2 * address + 1] << 64 |
                                                 self.engine.contexts[2 * address])


# runs

def pattern(generator, bits=128):
    return generator.getrandbits(bits) | 1 << (bits - 1) | 1


def workload(case):
    forwards = case.setup_forwards(8)
    contexts = case.context_pairs(384, forwards, whole=True)
    case.freeze_setup()
    case.phase("forwards")
    case.load_forwards(forwards)
    case.sync()

    # stream distinct quotes back to back with a forward update every 64
    case.phase("stream")
    total = 3072
    for number in range(total):
        if number % 64 == 63:
            case.move_forward(case.random.choice(forwards))
        context = case.random.choice(contexts)
        volatility = case.meta[context]["volatility"] * case.random.uniform(0.8, 1.2)
        side = case.random.getrandbits(1)
        case.quote(context, side, case.price(context, volatility, side), flags=MESSAGE_MEASURE)
    case.sync()
    case.op(OP_FIGURES, 1)


def latency(case):
    forwards = case.setup_forwards(2)
    contexts = case.context_pairs(16, forwards)
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()

    # one-pass bounds quotes, alone
    case.phase("first pass")
    for _ in range(3):
        context = case.random.choice(contexts)
        forward = case.forward_values[case.meta[context]["forward"]]
        case.quote(context, 0, ive_encode.money(forward * 1.5), gap=10, flags=MESSAGE_FIRST)
        case.sync()

    # quotes of several pass counts, alone
    case.phase("further passes")
    for passes in (2, 3, 4, 5, 6, 8, 12):
        status_wanted = ive_model.STATUS_PASS_LIMIT if passes == 12 else ive_model.STATUS_CONVERGED
        context, side, price = case.find_quote(lambda s, p: s == status_wanted and p == passes, contexts,
                                               volatility_range=(0.02, 2.5))
        case.quote(context, side, price, gap=10, flags=MESSAGE_STEP)
        case.sync()

    # a quote whose guess is within a wide step tolerance
    case.phase("wide tolerance")
    case.write(LIMITS, 0, 0xFFFFFF)
    context, side, price = case.find_quote(lambda s, p: s == ive_model.STATUS_CONVERGED and p == 1, contexts)
    case.quote(context, side, price, gap=10, flags=MESSAGE_INFO)
    case.sync()
    case.write(LIMITS, 0, ive_model.LIMIT_DEFAULTS["step_tol"])
    case.op(OP_FIGURES, 2)


def ring(case):
    forwards = case.setup_forwards(2)
    contexts = case.context_pairs(8, forwards)
    generator = case.random
    case.scratch(CTX, 0, pattern(generator))
    spare = [case.scratch(CTX, address, pattern(generator)) for address in range(1000, 1008)]
    spare_dens = case.scratch(DENS, 252, ive_tables.word_bits(*case.initial_tables["dens"][252]))
    sweep_contexts = list(range(1008, 1012))
    for address in sweep_contexts:
        case.scratch(CTX, address, pattern(generator))
    sweep_dens = []
    for preferred in (240, 241, 242, 243):
        address = case.free_address(DENS, [preferred])
        sweep_dens.append(address)
        case.scratch(DENS, address, ive_tables.word_bits(*case.initial_tables["dens"][address]))
    case.scratch_tables[CDF].add(251)
    read_words = {}
    for target in (LOG, RCPI, RCPV, CDF, DENS, RCPG):
        table = TARGET_TABLES[target][0]
        address = case.free_address(target, [generator.randrange(200)])
        read_words[target] = case.scratch(target, address, ive_tables.word_bits(*case.initial_tables[table][address]))
    read_words[FWD] = case.scratch(FWD, 250, pattern(case.extra, 64))
    read_words[CTX] = spare[7]
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()

    # Spread the keys, so that the final revision supersedes no quote and cuts the same quotes at each reset.
    case.spread_keys = True

    # every target read back
    case.phase("read targets")
    case.read(CTX, min(contexts) // 2)
    case.read(FWD, forwards[0])
    for target in (LOG, RCPI, RCPV, CDF, CDFB, DENS, RCPG):
        index = read_words[CDF if target == CDFB else target]
        case.read(target, case.shadows[index][1], flags=READ_SHADOW, index=index)
    for address in range(5):
        case.read(LIMITS, address)

    # frames for other nodes pass with the hop count reduced
    case.phase("pass frames")
    for hop in (1, 2, 3, 127, 128, 255):
        for operation in (RING_STATUS, RING_WRITE, RING_READ, RING_FETCH):
            case.frame(hop, operation << 6 | CTX, 1000, pattern(generator))
    case.read(CTX, 1000, flags=READ_SHADOW, index=spare[0])
    case.status(STATUS_DONE)

    # short frames are dropped
    case.phase("short frames")
    for length in (1, 2, 3, 4, 5, 12, 19, 20):
        case.frame(0, RING_WRITE << 6 | CTX, 1001, pattern(generator), length=length, flags=FRAME_ANY)
    case.status(STATUS_DONE)
    case.read(CTX, 1001, flags=READ_SHADOW, index=spare[1])

    # refused targets and addresses
    case.phase("bad targets")
    refused = [(CDFB, 5, RING_WRITE), (LIMITS, 5, RING_WRITE), (LIMITS, 255, RING_READ), (CTX, 1024, RING_WRITE),
               (CTX, 0xFFFF, RING_READ), (FWD, 256, RING_WRITE), (LOG, 0x100, RING_READ), (RCPG, 0x8000, RING_WRITE)]
    for target in range(10, 16):
        refused.append((target, 0, RING_WRITE))
        refused.append((target, 3, RING_READ))
    for target, address, operation in refused:
        case.frame(0, operation << 6 | target, address, pattern(generator), status=STATUS_BAD_TARGET)
    case.status(STATUS_DONE)
    case.read(CTX, 1002, flags=READ_SHADOW, index=spare[2])

    # limit registers keep their own bits
    case.phase("limits")
    for address, mask in enumerate(LIMIT_MASKS):
        value = generator.getrandbits(32) | ~mask & MASK32
        case.write(LIMITS, address, value)
        case.read(LIMITS, address, expected=value & mask)
    case.write(LIMITS, 1, 0)
    case.read(LIMITS, 1, expected=1, flags=READ_SET_SHADOW, index=0, candidates=[0])
    case.reset(RESET_CORE, 30.0, delay_ns=3.3)
    case.status(STATUS_DONE)
    for address in range(5):
        case.read(LIMITS, address, flags=READ_COMPARE | READ_RETRY)

    # a CDF write reaches both copies
    case.phase("cdf copies")
    address = 251
    value = ive_tables.word_bits(*case.initial_tables["cdfa"][address])
    case.write(CDF, address, value ^ 0x00F0F0F0_0000F0F0)
    case.read(CDF, address)
    case.read(CDFB, address)
    case.write(CDF, address, value)
    case.read(CDFB, address)

    # a second access while the first may still be open
    case.phase("busy")
    for index in spare[3:6]:
        case.op(OP_BUSY, index << 8, case.header(CTX, 1000 + spare.index(index), RING_WRITE), pattern(generator))
        case.op(OP_CANDIDATE, d=pattern(generator))
    case.op(OP_BUSY, spare_dens << 8, case.header(DENS, 252, RING_WRITE),
            ive_tables.word_bits(*case.initial_tables["dens"][252]) ^ 0x3000)
    case.op(OP_CANDIDATE, d=ive_tables.word_bits(*case.initial_tables["dens"][252]))

    # ring resets cut frames
    case.phase("cut frames")
    for index, mode, byte in ((spare[6], 1, 5), (spare[6], 1, 12), (spare[7], 1, 17), (spare[7], 0, 0)):
        target, address = case.shadows[index]
        case.op(OP_CUT, mode | byte << 8, case.header(target, address, RING_WRITE), pattern(generator))
        case.status(STATUS_IDLE)
        case.frame(0, RING_FETCH << 6, 0, 0, status=STATUS_IDLE)
        case.read(target, address, flags=READ_SHADOW, index=index)

    # resets across the handshake on a ring faster than clk, a fraction of a core cycle apart
    case.phase("fast sweeps")
    offsets = [3.0 + 0.3 * step for step in range(30)]
    for kind in (RESET_RING, RESET_CORE, RESET_BOTH):
        run_sweep(case, kind, CTX, sweep_contexts, contexts, 30.0, offsets)
        run_sweep(case, kind, DENS, sweep_dens, contexts, 30.0, offsets)

    # a context write that waits behind forward updates
    run_sweep(case, RESET_RING, CTX, sweep_contexts, contexts, 30.0, offsets, updates=forwards)

    # accesses while clk is held low, so that the first stays open
    case.phase("busy with clk held")
    extra = case.extra
    index = spare[3]
    target, address = case.shadows[index]
    first = pattern(extra)
    case.clock(True)
    case.wait(4, ring=True)
    case.frame(0, RING_WRITE << 6 | CTX, address, first, status=STATUS_ACCEPTED)
    case.frame(0, RING_WRITE << 6 | CTX, address, pattern(extra), status=STATUS_BUSY)
    case.frame(0, RING_READ << 6 | DENS, 7, pattern(extra), status=STATUS_BUSY)
    case.frame(0, RING_WRITE << 6 | LIMITS, 4, extra.getrandbits(24), status=STATUS_BUSY)
    case.frame(0, RING_WRITE << 6 | CDFB, 9, pattern(extra), flags=FRAME_REFUSED)
    case.frame(0, RING_READ << 6 | 12, 0, pattern(extra), flags=FRAME_REFUSED)
    case.frame(0, RING_FETCH << 6 | CTX, address, pattern(extra), status=STATUS_OPEN)
    case.status(STATUS_OPEN)
    case.clock(False)
    case.status(STATUS_DONE, poll=True)
    case.read(CTX, address, expected=first, flags=READ_SET_SHADOW, index=index)
    case.read(LIMITS, 4)

    # every access answers in reset while the core is in reset, whatever else would refuse it
    case.phase("core in reset")
    case.sync()
    case.core_reset(True)
    case.wait(8, ring=True)
    for target, address, operation in ((CTX, 1003, RING_WRITE), (CTX, 1024, RING_WRITE), (CDFB, 9, RING_WRITE),
                                       (13, 0, RING_READ), (LIMITS, 0, RING_WRITE), (DENS, 7, RING_READ)):
        case.frame(0, operation << 6 | target, address, pattern(extra), status=STATUS_IN_RESET)
    case.core_reset(False)
    case.status(STATUS_DONE)
    case.read(CTX, 1003, flags=READ_SHADOW, index=index)
    case.read(LIMITS, 0)

    # A ring reset while the core holds a write, at offsets across the write, then clk held. The next write
    # is either refused as busy or accepted and performed.
    case.phase("held clock")
    rcpg_words = [case.shadows[read_words[RCPG]][1]]
    for step in range(18):
        for target, addresses in ((RCPG, rcpg_words), (DENS, sweep_dens), (CTX, sweep_contexts)):
            if target == DENS and step > 12 or target == CTX and step % 3:
                continue
            address = addresses[step % len(addresses)]
            index = [key for key, value in case.shadows.items() if value == (target, address)][0]
            if target == CTX:
                first, second = pattern(extra), pattern(extra)
            else:
                first, second = extra.getrandbits(64), extra.getrandbits(64)
            case.held(index, target, address, first, second, 1.0 * step, 12.0, 8.0)
    case.count(COUNT_HELD_BUSY, 4)
    case.count(COUNT_HELD_ACCEPTED, 1)

    # a core reset of the shortest length in each core cycle of a write to each target
    case.phase("reset in each cycle")
    for target in (CTX, FWD, LOG, RCPI, RCPV, CDF, DENS, RCPG):
        index = read_words[target]
        address = case.shadows[index][1]
        window = SWEEP_WINDOW_NS["intake" if target <= RCPI else "loop"]
        for step in range(int((window - SWEEP_START_NS) / SWEEP_STEP_NS) + 1):
            new = pattern(extra) if target == CTX else extra.getrandbits(64)
            flags = SWEEP_UNTIL_DONE | (SWEEP_FIRST if step == 0 else 0)
            case.sweep(RESET_CORE, index, target, address, new, SWEEP_START_NS + SWEEP_STEP_NS * step,
                       3.2 * case.ring_ns, start_byte=20, flags=flags)
    case.count(COUNT_DONE, 8)
    case.count(COUNT_DROPPED, 8)

    # quotes while frames pass
    case.phase("quotes")
    traffic(case, contexts, 40, gap_high=3)
    for hop in (1, 5):
        case.frame(hop, RING_WRITE << 6 | LOG, 3, pattern(generator))
    case.sync()
    case.op(OP_VERIFY)


def sweep_offsets(ring_ns, period_ns=1.111):
    """Reset starts from the driving of byte 16 through the handshake.

    Byte 20 is driven 4 ring cycles after byte 16 and taken one later. The starts step by a ring cycle over the
    bytes before, by a core cycle from just before byte 20 until the core has finished, and by a ring cycle over
    the acknowledge's return.
    """
    bytes_before = [step * ring_ns for step in range(4)]
    core_part = [3.6 * ring_ns + step * period_ns for step in range(int(4.4 * ring_ns / period_ns))]
    acknowledge = [8.0 * ring_ns + step * ring_ns for step in range(4)]
    return [offset + 0.37 for offset in bytes_before + core_part + acknowledge]


def reset_setup(case, forwards_count=2, contexts_count=24):
    forwards = case.setup_forwards(forwards_count)
    contexts = case.context_pairs(contexts_count, forwards)
    rotating_pool(case, contexts)
    return forwards, contexts


def draw_pool(case, contexts, pool_size):
    case.pool = []
    for _ in range(pool_size):
        context = case.random.choice(contexts)
        volatility = case.meta[context]["volatility"] * case.random.uniform(0.85, 1.15)
        side = case.random.getrandbits(1)
        case.pool.append((context, side, case.price(context, volatility, side)))


def rotating_pool(case, contexts, pool_size=4, keys_each=TRAFFIC_KEYS):
    """A small pool whose quotes go out on clones of their contexts, in a rotation of distinct keys."""
    draw_pool(case, contexts, pool_size)
    case.pool_keys = []
    for context, side, price in case.pool:
        for number in [context] + case.clone_contexts(context, keys_each - 1):
            if (number, side) not in [(key[0], key[1]) for key in case.pool_keys]:
                case.pool_keys.append((number, side, price))
    case.random.shuffle(case.pool_keys)


def traffic(case, contexts, count, gap_high=2, pool_size=4, flags=0, repeat_every=0):
    """Quotes drawn from a small pool, so that few table words need loading."""
    if not hasattr(case, "pool"):
        draw_pool(case, contexts, pool_size)
    for _ in range(count):
        if hasattr(case, "pool_keys"):

            # take a key from the older half of the rotation, so that it comes back after half the keys at least
            key = case.pool_keys.pop(case.random.randrange(len(case.pool_keys) // 2))
            case.pool_keys.append(key)
            context, side, price = key
        else:
            context, side, price = case.random.choice(case.pool)

        # repeat a recent quote now and then
        repeat = repeat_every and case.quotes % repeat_every == 0 and len(case.recent) >= REPEAT_FROM
        if repeat:
            context, side, price = case.recent[-1 - case.spread_random.randrange(REPEAT_FROM)]
        case.quote(context, side, price, gap=case.random.randrange(gap_high + 1), flags=flags, repeat=repeat)


def distinct_keys(case, draws):
    """The draws, each repeat of a context and side moved to a clone of the context.

    A run keeps its clones, so that later streams on the same contexts need no more context words.
    """
    if not hasattr(case, "spare_clones"):
        case.spare_clones = collections.defaultdict(list)
    keys = set()
    moved = []
    for context, side, price in draws:
        number = context
        if (number, side) in keys:
            free = [clone for clone in case.spare_clones[context] if (clone, side) not in keys]
            if not free:
                free = case.clone_contexts(context, 2)
                case.spare_clones[context] += free
            number = free[0]
        keys.add((number, side))
        moved.append((number, side, price))
    return moved


def boundary_pairs(case, count, first_forward=128):
    """Context pairs with strikes at the carry boundary of K/F, each pair on a forward of its own."""
    numbers = []
    forwards = []
    for number, pair in enumerate(case.free_pairs(count, case.extra), start=first_forward):
        case.forward_values[number] = 2.0 ** case.extra.uniform(-10.0, 15.0)
        case.written_forwards.add(number)
        forwards.append(number)
        raw = ive_encode.money(case.forward_values[number])
        for context in (2 * pair, 2 * pair + 1):
            case.boundary_context(context, number, raw, case.extra)
            numbers.append(context)
    return numbers, forwards


def bound_quotes(case, contexts):
    """Prices across each no-arbitrage bound in steps of 2^-20 of the forward.

    Each quote of a context and side goes out on a clone of the context of its own, so that the final revision
    supersedes none of them.
    """
    case.phase("at the bounds")
    for number in contexts:
        meta = case.meta[number]
        forward_value = case.forward_values[meta["forward"]]
        step = max(1, round(forward_value * 2.0 ** -4))
        bounds = [(0, forward_value), (1, meta["strike"]), (0, max(forward_value - meta["strike"], 0.0)),
                  (1, max(meta["strike"] - forward_value, 0.0))]
        clones = [number] + case.clone_contexts(number, 2 * 17 - 1)
        sent = [0, 0]
        for side, value in bounds:
            for offset in range(-8, 9):
                price = ive_encode.money(value) + offset * step
                if 0 <= price <= MASK32:
                    case.quote(clones[sent[side]], side, price)
                    sent[side] += 1
    case.sync()


def normalized_price(case, context, price):
    """C/F or P/F as Q0.24, as the intake forms it from the forward word."""
    forward = case.engine.forwards[ive_model.context_fields(case.engine.contexts[context])["forward"]]
    return (price * (forward & ive_model.MASK24) << 1) >> (48 - (forward >> 24 & 0x3F))


def price_reaching(case, context, normalized):
    """The lowest price whose normalized price reaches normalized."""
    low, high = 0, MASK32 + 1
    while low < high:
        middle = (low + high) // 2
        if normalized_price(case, context, middle) >= normalized:
            high = middle
        else:
            low = middle + 1
    if low > MASK32:
        raise ValueError(f"{case.name}: no price on context {context} reaches {normalized:#x}")
    return low


def upper_bound_contexts(case, contexts, each=2):
    """Contexts whose r has bit 4 clear and set, each with 4r below 1 and at or above it."""
    groups = collections.defaultdict(list)
    Recorder.enabled = False
    try:
        for number in contexts:
            context = case.engine.contexts[number]
            forward = case.engine.forwards[ive_model.context_fields(context)["forward"]]
            price = case.price(number, case.meta[number]["volatility"], 1)
            quote = ive_model.intake(case.engine.tables, case.engine.limits, price, 1, context, forward)
            if quote["bounds"]:
                continue
            ratio = quote["ratio"]
            assert quote["cstar"] == normalized_price(case, number, price) + ive_model.ONE_Q24 - (ratio << 2)
            group = groups[ratio >> 4 & 1, ratio << 2 >= ive_model.ONE_Q24]
            if len(group) < each:
                group.append((number, ratio))
    finally:
        Recorder.enabled = True
    if len(groups) < 4 or min(len(group) for group in groups.values()) < each:
        raise ValueError(f"{case.name}: too few contexts for the upper bounds")
    return [chosen for key in sorted(groups) for chosen in groups[key]]


def upper_bound_quotes(case, contexts):
    """Puts at P/F = 4r and calls at C/F = 1, to the code, and calls at each value of C/F bits 25:24."""
    case.phase("upper bounds")
    rounds = collections.defaultdict(list)
    for number, ratio in upper_bound_contexts(case, contexts):
        bound = ratio << 2

        # Place puts next to 4r on each side and up to 64 codes away, where bit 4 of r decides the compare.
        puts = [price_reaching(case, number, bound - 64), price_reaching(case, number, bound) - 1,
                price_reaching(case, number, bound), price_reaching(case, number, bound + 64) - 1]

        # calls just under 1, at 1, at 2 and just under 4
        one = ive_model.ONE_Q24
        calls = [price_reaching(case, number, one) - 1, price_reaching(case, number, one),
                 price_reaching(case, number, 2 * one), price_reaching(case, number, 4 * one) - 1]
        for step, (put, call) in enumerate(zip(puts, calls)):
            rounds[step] += [(number, 1, put, step >= 2), (number, 0, call, step >= 1)]

    # Send one quote on each context and side in a round, then wait for the results. The final revision
    # supersedes an older quote on the same context and side, and its result then shows no bounds check.
    for step in sorted(rounds):
        for number, side, price, outside in rounds[step]:
            _, result = case.quote(number, side, price)
            assert (result >> 29 & 7 == ive_model.STATUS_BOUNDS) == outside, (number, side, price)
        case.sync()


def boundary_quotes(case, contexts):
    case.phase("boundary strikes")
    for context in contexts:
        for side in (0, 1):
            volatility = case.meta[context]["volatility"] * case.extra.uniform(0.7, 1.3)
            case.quote(context, side, case.price(context, volatility, side))
    case.sync()


def run_sweep(case, kind, target, addresses, contexts, low_ns, offsets=None, updates=()):
    generator = case.random
    offsets = offsets or sweep_offsets(case.ring_ns)
    for step, offset in enumerate(offsets):
        address = addresses[step % len(addresses)]
        index = [key for key, value in case.shadows.items() if value == (target, address)][0]
        if updates:
            for _ in range(3):
                case.move_forward(generator.choice(updates))
        elif step % 4 == 0:
            traffic(case, contexts, 24)
        new = pattern(generator) if target == CTX else generator.getrandbits(64)
        case.sweep(kind, index, target, address, new, offset, low_ns)
        if step % 8 == 7 and (CTX, 0) in case.shadows.values():
            case.read(CTX, 0, flags=READ_SHADOW | READ_RETRY, index=1)
    case.sync()


def reset_core(case):
    forwards, contexts = reset_setup(case)
    generator = case.random
    case.scratch(CTX, 0, pattern(generator))
    for address in range(1000, 1004):
        case.scratch(CTX, address, pattern(generator))
    for address in (250, 251, 252, 253):
        case.scratch(DENS, address, ive_tables.word_bits(*case.initial_tables["dens"][address]))
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()
    low = 3 * case.ring_ns

    # count the slots
    case.phase("slots")
    case.ready(READY_LOW)
    traffic(case, contexts, 80, gap_high=0)
    case.op(OP_FILL, 0, 300)
    case.ready(READY_HIGH)
    case.sync()

    # a done write keeps its outcome through a core reset
    case.phase("outcome kept")
    case.write(CTX, 1000, pattern(generator), flags=WRITE_SHADOW, shadow=2)
    case.reset(RESET_CORE, low, delay_ns=1.7)
    case.status(STATUS_DONE)

    # limits return to their reset values
    case.write(LIMITS, 0, 0x123456)
    case.write(LIMITS, 4, 0x080000)
    case.reset(RESET_CORE, low, delay_ns=0.9)
    for address in range(5):
        case.read(LIMITS, address, flags=READ_COMPARE | READ_RETRY)

    # core reset across the handshake of a context write and of a loop table write
    case.phase("sweep context")
    run_sweep(case, RESET_CORE, CTX, [1000, 1001, 1002, 1003], contexts, low)
    case.phase("sweep loop table")
    run_sweep(case, RESET_CORE, DENS, [250, 251, 252, 253], contexts, low)
    case.count(COUNT_DROPPED, 1)
    case.count(COUNT_DONE, 1)
    case.count(COUNT_REFUSED, 1)

    # repeated resets in mid-traffic, with a quote and a frame in the first cycle after each
    case.phase("repeated resets")
    for step in range(6):
        traffic(case, contexts, 200, gap_high=0)
        case.wait(60 + 37 * step)
        case.reset(RESET_CORE, low, delay_ns=0.13 * step, align=True)
        case.write(CTX, 1000 + step % 4, pattern(generator), flags=WRITE_RETRY | WRITE_NOW | WRITE_SHADOW,
                   shadow=2 + step % 4)
    case.sync()
    case.read(CTX, 0, flags=READ_SHADOW | READ_RETRY, index=1)

    # every slot comes back and the stream runs at full rate
    case.phase("after resets")
    case.ready(READY_LOW)
    traffic(case, contexts, 80, gap_high=0)
    case.op(OP_FILL, 1, 300)
    case.ready(READY_HIGH)
    case.sync()
    traffic(case, contexts, 400, gap_high=0, flags=MESSAGE_MEASURE)
    case.sync()
    case.op(OP_FIGURES, 3)
    case.op(OP_VERIFY)


def reset_ring(case):
    forwards, contexts = reset_setup(case)
    generator = case.random
    case.scratch(CTX, 0, pattern(generator))
    for address in range(1000, 1004):
        case.scratch(CTX, address, pattern(generator))
    loop_words = []
    for preferred in (0xA5, 0x17, 0xE3, 0x5C):
        address = case.free_address(RCPG, [preferred])
        loop_words.append(address)
        case.scratch(RCPG, address, ive_tables.word_bits(*case.initial_tables["rcpg"][address]))
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()
    low = 3 * case.ring_ns

    # an odd and an even number of finished accesses before a ring reset
    case.phase("parity")
    for accesses in (1, 2, 3):
        for step in range(accesses):
            case.write(CTX, 1000 + step, pattern(generator), flags=WRITE_SHADOW, shadow=2 + step)
        traffic(case, contexts, 30)
        case.reset(RESET_RING, low, delay_ns=2.1)
        case.status(STATUS_IDLE)
        case.wait(300)
        case.read(CTX, 0, flags=READ_SHADOW, index=1)
        for step in range(accesses):
            case.read(CTX, 1000 + step, flags=READ_SHADOW, index=2 + step)
    case.sync()

    # ring reset across the handshake, quotes unaffected
    case.phase("sweep context")
    run_sweep(case, RESET_RING, CTX, [1000, 1001, 1002, 1003], contexts, low)

    # A ring reset that the node sees just after it took a loop table write reaches the core in the bubble.
    case.phase("sweep loop table")
    offsets = [3.5 * case.ring_ns + step * 1.111 + 0.37 for step in range(int(2.5 * case.ring_ns / 1.111))]
    run_sweep(case, RESET_RING, RCPG, loop_words, contexts, low, offsets)
    case.count(COUNT_RING_OLD, 1)
    case.count(COUNT_RING_NEW, 1)

    # cut frames, and a frame and a quote in the first cycle after the reset
    case.phase("cut frames")
    for mode, byte in ((1, 3), (1, 11), (0, 0), (1, 17), (0, 0)):
        traffic(case, contexts, 20)
        case.op(OP_CUT, mode | byte << 8, case.header(CTX, 1001, RING_WRITE), pattern(generator))
        case.status(STATUS_IDLE)
        case.read(CTX, 1001, flags=READ_SHADOW, index=3)
    case.sync()
    case.op(OP_VERIFY)


def reset_both(case):
    forwards, contexts = reset_setup(case)
    generator = case.random
    case.scratch(CTX, 0, pattern(generator))
    for address in range(1000, 1004):
        case.scratch(CTX, address, pattern(generator))
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()
    low = 3 * case.ring_ns

    # slots after a start from random state
    case.phase("slots")
    case.ready(READY_LOW)
    traffic(case, contexts, 80, gap_high=0)
    case.op(OP_FILL, 0, 300)
    case.ready(READY_HIGH)
    case.sync()

    # both resets across the handshake
    case.phase("sweep both")
    run_sweep(case, RESET_BOTH, CTX, [1000, 1001, 1002, 1003], contexts, low)

    # both resets with either one first, in mid-traffic
    case.phase("skewed resets")
    for skew in (-25.0, -7.3, -1.1, 0.0, 0.6, 4.4, 19.0):
        traffic(case, contexts, 100, gap_high=0)
        case.wait(90)
        case.reset(RESET_BOTH, low, delay_ns=0.3, ring_skew_ns=skew, ring_low_ns=low)
        case.write(CTX, 1002, pattern(generator), flags=WRITE_RETRY | WRITE_SHADOW, shadow=4)
        case.status(STATUS_DONE)
    case.sync()
    case.read(CTX, 0, flags=READ_SHADOW | READ_RETRY, index=1)

    # every slot after the resets
    case.phase("slots again")
    case.ready(READY_LOW)
    traffic(case, contexts, 80, gap_high=0)
    case.op(OP_FILL, 1, 300)
    case.ready(READY_HIGH)
    case.sync()
    case.op(OP_VERIFY)


def forward(case):
    forwards = case.setup_forwards(6)
    generator = case.random
    contexts = case.context_pairs(12, forwards)

    # Give a pair of contexts to each forward that a phase quotes on by its number and that the draw left
    # without one. The fourth forward is only loaded, so it may stay bare.
    for number in forwards[:3] + forwards[4:]:
        if not any(case.meta[context]["forward"] == number for context in contexts):
            contexts += case.context_pairs(2, [number], whole=True)

    # forwards of every leading-zero count, with wide and boundary strikes on those from 2^-10 up
    extra = case.extra
    range_forwards = []
    range_contexts = collections.defaultdict(list)
    for zeros in range(32):
        number = 100 + zeros
        raw = 1 << (31 - zeros) | extra.getrandbits(31 - zeros)
        range_forwards.append((number, raw))
        case.forward_values[number] = raw / 65536.0
        if zeros > 25:
            continue
        wide, boundary = case.free_pairs(2, extra)
        for context in (2 * wide, 2 * wide + 1):
            case.wide_context(context, number, extra)
            range_contexts[number].append(context)
        for context in (2 * boundary, 2 * boundary + 1):
            case.boundary_context(context, number, raw, extra)
            range_contexts[number].append(context)
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()

    # spread the keys of the quotes that need no particular context number
    case.spread_keys = True
    by_forward = collections.defaultdict(list)
    for number in contexts:
        by_forward[case.meta[number]["forward"]].append(number)

    # an update at every offset after a quote, and before one
    case.phase("update offsets")
    for offset in range(25):
        number = forwards[offset % 3]
        context = generator.choice(by_forward[number])
        case.drawn_quote(context, gap=3)
        case.move_forward(number, gap=offset)
        case.drawn_quote(context)
        case.drawn_quote(generator.choice(by_forward[number]), gap=offset)
        case.move_forward(number, gap=offset)
        case.drawn_quote(context, gap=offset)
    case.sync()

    # updates back to back with quotes between
    case.phase("update stream")
    for step in range(200):
        number = generator.choice(forwards[:3])
        if step % 3 == 0:
            case.move_forward(number, gap=generator.randrange(3))
        else:
            case.drawn_quote(generator.choice(by_forward[number]), gap=generator.randrange(2))
    case.sync()

    # ring reads and same-word writes of FWD and RCPI during updates
    case.phase("ring in updates")
    rcpi_used = sorted(case.counts["rcpi"])
    for step in range(12):
        for _ in range(30):
            number = generator.choice(forwards[:3])
            if generator.random() < 0.5:
                case.move_forward(number)
            else:
                case.drawn_quote(generator.choice(by_forward[number]))
        if step % 3 == 0:
            case.read(FWD, forwards[5])
        elif step % 3 == 1:
            address = generator.choice(rcpi_used)
            case.read(RCPI, address)
        else:
            address = generator.choice(rcpi_used)
            case.write(RCPI, address, case.word_of(RCPI, address))
    case.sync()

    # a ring write to a forward against an update of the same forward
    case.phase("write against update")
    number = forwards[4]
    quoted = by_forward[number]
    for offset in range(0, 48, 2):
        ring_value = case.forward_values[number] * (1.0 + generator.uniform(0.02, 0.05))
        ring_word = ive_model.forward_word(case.engine.tables, ive_encode.money(ring_value))
        case.forward_values[number] *= 1.0 + generator.uniform(-0.05, -0.02)
        link_word = ive_model.forward_word(case.engine.tables, ive_encode.money(case.forward_values[number]))
        # the update waits for the gate, the quotes behind it see either word
        case.forward_update(number, case.forward_values[number], gap=offset, flags=MESSAGE_GATED)

        def both(word):
            results = []
            for candidate in (ring_word, link_word):
                case.engine.forwards[number] = candidate
                results.append(case.engine.message(word))
            case.engine.forwards[number] = link_word
            return results

        for _ in range(2):
            context = generator.choice(quoted)
            volatility = case.meta[context]["volatility"]
            side = generator.getrandbits(1)
            case.quote_alternatives(context, side, case.price(context, volatility, side), both)
        case.write(FWD, number, ring_word, flags=WRITE_GATE, gate_byte=4, apply=False)
        case.sync()

        # read the word back and hold later quotes to it
        group = 1 + offset // 2
        case.read(FWD, number, expected=ring_word, flags=READ_SELECT, index=group, candidates=[link_word])
        for _ in range(2):
            context = generator.choice(quoted)
            volatility = case.meta[context]["volatility"]
            side = generator.getrandbits(1)
            case.quote_alternatives(context, side, case.price(context, volatility, side), both,
                                    flags=MESSAGE_SELECT, group=group)
        case.sync()

        # settle on the link's word so that the model knows it
        case.write(FWD, number, link_word)
    case.sync()

    # A ring write to a context between quotes on it. The quotes stay on that context, so the final revision
    # supersedes most of them.
    case.phase("context write")
    case.spread_keys = False
    for step in range(4):
        context = by_forward[forwards[step % 3]][0]
        address = context // 2
        old_word = case.word_of(CTX, address)
        meta = case.meta[context]
        fields = ive_model.context_fields(case.engine.contexts[context])
        strike = meta["strike"] * (1.0 + generator.uniform(0.03, 0.08))
        exponent, fraction = ive_encode.strike(strike)
        new_context = ive_model.context_word(fields["forward"], exponent, fraction, fields["sqrt_t"], fields["rsqrt_t"])
        shift = 64 * (context & 1)
        new_word = old_word & ~(MASK64 << shift) | new_context << shift

        def old_and_new(word):
            results = []
            for value in (old_word, new_word):
                case.apply_write(CTX, address, value)
                results.append(case.engine.message(word))
            return results

        for _ in range(90):
            side = generator.getrandbits(1)
            price = case.price(context, meta["volatility"], side)
            case.quote_alternatives(context, side, price, old_and_new, gap=generator.randrange(3),
                                    flags=MESSAGE_MONOTONIC, group=100 + step)
        case.apply_write(CTX, address, old_word)
        case.wait(40)
        case.write(CTX, address, new_word)
        case.sync()
        meta["strike"] = strike
        for _ in range(3):
            case.drawn_quote(context)
        case.sync()

    # a zero forward puts its quotes out of bounds
    case.spread_keys = True
    case.phase("zero forward")
    number = forwards[5]
    case.forward_update(number, 0)
    for context in by_forward[number][:6]:
        case.quote(context, generator.getrandbits(1), ive_encode.money(1.0))
    case.forward_values[number] = 150.0
    case.forward_update(number, 150.0)
    for context in by_forward[number][:6]:
        case.drawn_quote(context)
    case.sync()

    # forward updates of every magnitude, each word read back, then quotes on it
    case.phase("forward range")
    for number, raw in range_forwards:
        case.forward_update(number, raw, gap=extra.randrange(3))
        case.sync(SYNC_LINK)
        case.read(FWD, number)
        for context in range_contexts[number]:
            for side in (0, 1):
                volatility = case.meta[context]["volatility"] * extra.uniform(0.7, 1.3)
                case.quote(context, side, case.price(context, volatility, side))
    case.sync()


def stress(case):
    forwards = case.setup_forwards(4)
    generator = case.random
    contexts = case.context_pairs(128, forwards, whole=True, wide=True)
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()

    # spread the keys, with one quote in REPEAT_EVERY on a recent key
    case.spread_keys = True

    # random back-pressure with updates and reserved words mixed in
    case.phase("back-pressure")
    case.ready(READY_RANDOM, 0x5000)
    for step in range(700):
        choice = generator.random()
        if choice < 0.03:
            case.reserved_message(gap=generator.randrange(3))
        elif choice < 0.06:
            case.move_forward(generator.choice(forwards), gap=generator.randrange(3))
        else:
            traffic(case, contexts, 1, gap_high=2, pool_size=96, repeat_every=REPEAT_EVERY)
    case.sync()

    # every slot taken, then one result at a time
    case.phase("slots full")
    case.ready(READY_LOW)
    traffic(case, contexts, 90, gap_high=0, repeat_every=REPEAT_EVERY)
    case.op(OP_FILL, 0, 400)
    for _ in range(4):
        case.ready(READY_PULSE)
        case.op(OP_FILL, 1, 200)
    case.ready(READY_HIGH)
    case.sync()

    # bursts of back-pressure on a full stream
    case.phase("bursts")
    case.ready(READY_BURST, 120)
    for step in range(700):
        if step % 50 == 10:
            case.reserved_message()
        traffic(case, contexts, 1, gap_high=0, repeat_every=REPEAT_EVERY)
    case.sync()
    case.ready(READY_HIGH)


def limits(case):
    forwards = case.setup_forwards(3)
    generator = case.random
    contexts = case.context_pairs(40, forwards)

    # a context for the low-vega quote, k = 0.2 and total volatility 0.06
    tiny = []
    for step, years in enumerate((0.25, 1.0)):
        number = 2 + step
        while number in contexts:
            number += 2
        forward_value = case.forward_values[forwards[0]]
        case.add_context(number, forwards[0], years, forward_value * math.exp(0.2),
                         {"volatility": 0.06 / math.sqrt(years)})
        tiny.append(number)
    zero_forward = 5
    case.written_forwards.add(zero_forward)
    case.forward_values[zero_forward] = 0.0
    zero_context = next(number for number in range(4, 100) if number not in contexts and number not in tiny)
    case.add_context(zero_context, zero_forward, 0.5, 100.0, {"volatility": 0.3})
    boundary, boundary_forwards = boundary_pairs(case, 48)
    case.freeze_setup()
    case.load_forwards(forwards + boundary_forwards)
    case.forward_update(zero_forward, 0)
    case.sync()

    # Low-vega quotes at and near k = 0.2 and total volatility 0.06. Each factor goes out on a clone of the
    # context, so that the final revision supersedes none of them.
    case.phase("low vega")
    for number in tiny:
        clones = [number] + case.clone_contexts(number, 4)
        for clone, factor in zip(clones, (1.0, 0.9, 0.8, 1.2, 0.7)):
            for side in (0, 1):
                volatility = case.meta[number]["volatility"] * factor
                case.quote(clone, side, case.price(number, volatility, side))
    case.sync()

    # quotes out of bounds, a call and a put on each clone of a context
    case.phase("bounds")
    for number in contexts[:8]:
        meta = case.meta[number]
        forward_value = case.forward_values[meta["forward"]]
        intrinsic_call = max(forward_value - meta["strike"], 0.0)
        intrinsic_put = max(meta["strike"] - forward_value, 0.0)
        clones = [number] + case.clone_contexts(number, 2)
        case.quote(clones[0], 0, ive_encode.money(forward_value * 1.01))
        case.quote(clones[1], 0, ive_encode.money(intrinsic_call * 0.99))
        case.quote(clones[0], 1, ive_encode.money(intrinsic_put * 0.99))
        case.quote(clones[1], 1, ive_encode.money(meta["strike"] * 1.01))
        case.quote(clones[2], 0, 0)
        case.quote(clones[2], 1, 0xFFFFFFFF)
    case.quote(zero_context, 0, ive_encode.money(10.0))
    case.quote(zero_context, 1, ive_encode.money(10.0))
    case.sync()

    # quotes at the pass limit with the default limits, a key found twice moved to a clone
    case.phase("pass limit")
    keys = set()
    for _ in range(6):
        context, side, price = case.find_quote(lambda s, p: s == ive_model.STATUS_PASS_LIMIT, contexts,
                                               volatility_range=(0.01, 3.0), tries=20000)
        if (context, side) in keys:
            context = case.clone_contexts(context, 1)[0]
        keys.add((context, side))
        case.quote(context, side, price)
    case.sync()

    # quotes under changed limits, written while idle
    settings = [
        {"pass_limit": 3},
        {"pass_limit": 0},
        {"pass_limit": 1},
        {"pass_limit": 31, "step_tol": 0},
        {"step_tol": 0x3FFF},
        {"sigma_min": 0x04CCCC, "sigma_max": 0x066666},
        {"sigma_max": 0x00CCCC},
        {"sigma_max": 0},
        {"sigma_min": 0xFFFFFF},
        {"k_limit": 0x00CCCC},
        {"k_limit": 0},
        {"k_limit": 0xFFFFFF, "sigma_max": 0xFFFFFF},
    ]
    # the same quotes under every setting, on distinct keys
    draws = []
    for _ in range(24):
        context = generator.choice(contexts)
        draws.append((context, generator.getrandbits(1), case.meta[context]["volatility"] * generator.uniform(0.4, 1.6)))
    for index, (context, side, volatility) in enumerate(draws):
        if (context, side) in [(draw[0], draw[1]) for draw in draws[:index]]:
            draws[index] = (case.clone_contexts(context, 1)[0], side, volatility)
    for number, setting in enumerate(settings):
        case.phase(f"limit set {number}")
        for name, value in setting.items():
            address = LIMIT_NAMES.index(name)
            junk = generator.getrandbits(32) & ~LIMIT_MASKS[address] & MASK32
            case.write(LIMITS, address, value | junk)

            # the pass limit 0 may read back as 0 or as 1
            if name == "pass_limit" and value == 0:
                case.read(LIMITS, address, expected=1, flags=READ_SET_SHADOW, candidates=[0])
            else:
                case.read(LIMITS, address)
        for context, side, volatility in draws:
            case.quote(context, side, case.price(context, volatility, side), gap=generator.randrange(3))
        for number in tiny:
            case.drawn_quote(number, spread=0.3)
        case.sync()
        for name in setting:
            address = LIMIT_NAMES.index(name)
            case.write(LIMITS, address, ive_model.LIMIT_DEFAULTS[name])
    case.sync()
    bound_quotes(case, contexts[8:14])
    boundary_quotes(case, boundary)
    upper_bound_quotes(case, contexts)


def table_writes(case):
    forwards = case.setup_forwards(3)
    generator = case.random
    contexts = case.context_pairs(96, forwards)
    spares = {}
    for target, table, preferred in ((RCPV, "rcpv", 0x3C), (CDF, "cdfa", 253), (DENS, "dens", 254),
                                     (RCPG, "rcpg", 0x9B)):
        address = case.free_address(target, [preferred])
        value = ive_tables.word_bits(*case.initial_tables[table][address])
        spares[target] = (address, value, case.scratch(target, address, value))
    boundary, boundary_forwards = boundary_pairs(case, 32)
    case.freeze_setup()
    case.load_forwards(forwards + boundary_forwards)
    case.sync()

    # find the loop table words that a stream reads most
    probe = ive_model.Engine(clone_tables(case.engine.tables))
    probe.contexts = list(case.engine.contexts)
    probe.forwards = list(case.engine.forwards)

    def hot_word(table, words):
        counter = collections.Counter()
        original = getattr(probe.tables, table)
        setattr(probe.tables, table, Recorder(list.__iter__(original), counter))
        for word in words:
            probe.message(word)
        setattr(probe.tables, table, original)
        return counter.most_common(1)[0][0]

    def switch_results(table, address, new_word):
        old_tables = case.engine.tables
        new_tables = clone_tables(old_tables)
        names = ("cdfa", "cdfb") if table == "cdfa" else (table,)
        for name in names:
            list.__setitem__(getattr(new_tables, name), address, ive_tables.split_word(new_word))

        def results(word):
            return [solve_switched(case.engine, word, old_tables, new_tables, switch) for switch in range(33)]

        return results, new_tables

    # a table word written during a stream, each quote on the old or new word pass by pass
    for table, target in (("cdfa", CDF), ("rcpv", RCPV), ("dens", DENS), ("rcpg", RCPG), ("log", LOG),
                          ("rcpi", RCPI)):
        case.phase(f"write {table} in stream")
        pool = []
        for _ in range(24):
            context = generator.choice(contexts)
            volatility = case.meta[context]["volatility"] * generator.uniform(0.85, 1.15)
            side = generator.getrandbits(1)
            pool.append((context, side, case.price(context, volatility, side)))
        draws = [generator.choice(pool) for _ in range(160)]
        address = hot_word(table, [ive_model.quote_word(0, *draw) for draw in draws])
        value, slope = list.__getitem__(getattr(case.engine.tables, table), address)
        new_word = ive_tables.word_bits(min(value + (3 << 22), MASK32), slope)
        results, new_tables = switch_results(table, address, new_word)

        # Clones keep the stream on the hot word while every quote has a key of its own, so that the final
        # revision supersedes none of them.
        for number, (context, side, price) in enumerate(distinct_keys(case, draws)):
            case.quote_alternatives(context, side, price, results, gap=0 if number < 120 else 2)
        case.wait(120)
        case.write(target, address, new_word, apply=False)
        case.engine.tables = new_tables
        case.sync()
        for context, side, price in distinct_keys(case, [generator.choice(pool) for _ in range(20)]):
            case.quote(context, side, price)
        case.sync()

    # the loop full of slow quotes while each loop table is written
    case.phase("loop full")
    case.write(LIMITS, 1, 31)
    case.write(LIMITS, 0, 0)
    slow = []
    while len(slow) < 16:
        context, side, price = case.find_quote(lambda s, p: p >= 9, contexts, volatility_range=(0.08, 1.5))
        slow.append((context, side, price))
    for context, side, price in distinct_keys(case, [generator.choice(slow) for _ in range(120)]):
        case.quote(context, side, price)
    case.wait(150)
    for target in (RCPV, CDF, DENS, RCPG):
        address, value, index = spares[target]
        case.write(target, address, value ^ 0x5A5A0000_00000A5A, flags=WRITE_SHADOW, shadow=index, poll_limit=4)
    case.sync()
    for target in (RCPV, CDF, DENS, RCPG):
        address, value, index = spares[target]
        case.read(target, address, flags=READ_SHADOW, index=index)
    case.read(CDFB, spares[CDF][0], expected=spares[CDF][1] ^ 0x5A5A0000_00000A5A)
    for name in ("pass_limit", "step_tol"):
        case.write(LIMITS, LIMIT_NAMES.index(name), ive_model.LIMIT_DEFAULTS[name])
    boundary_quotes(case, boundary)
    case.op(OP_VERIFY)


def priced(case, context, side, predicate, volatility_range=(0.02, 2.5), tries=20000):
    """A price on one context and side whose model status and pass count satisfy predicate."""
    Recorder.enabled = False
    try:
        for _ in range(tries):
            price = case.price(context, case.random.uniform(*volatility_range), side)
            status, _, passes, _ = case.engine.solve(price, side, context)
            if predicate(status, passes):
                return price
    finally:
        Recorder.enabled = True
    raise ValueError(f"{case.name}: no price on context {context} side {side}")


def window_edges(passes, offset):
    """Exits at which a newer quote taken offset cycles after the older one is seen last, and missed first."""
    edge = past = 0
    for exit_number in range(1, passes + 1):
        lead = FIRST_EXIT + EXIT_STEP * (exit_number - 1) - offset
        edge += lead == SUPERSEDE_SEEN_AFTER
        past += lead == SUPERSEDE_SEEN_AFTER - 1
    return edge, past


def around_exits(passes, reach):
    """Offsets from reach cycles before to reach cycles after the last offset that each exit sees."""
    offsets = set()
    for exit_number in range(1, passes + 1):
        edge = FIRST_EXIT + EXIT_STEP * (exit_number - 1) - SUPERSEDE_SEEN_AFTER
        offsets.update(range(edge - reach, edge + reach + 1))
    return sorted(offset for offset in offsets if offset >= 1)


def supersede(case):
    forwards = case.setup_forwards(2)
    generator = case.random

    # a context and every context one bit away from it
    while True:
        base = generator.randrange(2, SCRATCH_CONTEXT)
        neighbours = [base ^ 1 << bit for bit in range(11)]
        if all(2 <= number < SCRATCH_CONTEXT for number in neighbours):
            break
    for number in [base] + neighbours:
        case.draw_context(number, generator.choice(forwards))
    others = case.context_pairs(20, forwards, whole=True)
    spare_forward = 7
    spares = {}
    for target, table in ((RCPV, "rcpv"), (CDF, "cdfa"), (DENS, "dens"), (RCPG, "rcpg")):
        address = case.free_address(target, [generator.randrange(256)])
        value = ive_tables.word_bits(*case.initial_tables[table][address])
        spares[target] = (address, value, case.scratch(target, address, value))
    case.freeze_setup()
    case.load_forwards(forwards)
    case.sync()

    # older quotes of three and five passes, and one out of bounds
    side = generator.getrandbits(1)
    three = priced(case, base, side, lambda status, passes: (status, passes) == (ive_model.STATUS_CONVERGED, 3))
    five = priced(case, base, 1 - side, lambda status, passes: (status, passes) == (ive_model.STATUS_CONVERGED, 5))
    meta = case.meta[base]
    outside = ive_encode.money(max(case.forward_values[meta["forward"]], meta["strike"]) * 1.5)
    edges = [0, 0]
    prices = {}

    # One price for each context and side keeps the table words that the setup loads few.
    def newer(context, quote_side):
        if (context, quote_side) not in prices:
            volatility = case.meta[context]["volatility"] * generator.uniform(0.8, 1.2)
            prices[context, quote_side] = case.price(context, volatility, quote_side)
        return lambda gap: case.quote(context, quote_side, prices[context, quote_side], gap=gap)

    def trial(older, later, same_key=None, held=False):
        """The older quote alone, then each later message at its offset, counted from the older quote."""
        if held:
            case.ready(READY_LOW)
        context, older_side, price = older
        passes = case.older_quote(context, older_side, price, timed=not held)
        last = 0
        for offset, send in later:
            send(offset - last - 1)
            last = offset
        if same_key is not None:
            edge, past = window_edges(passes, same_key)
            edges[0] += edge
            edges[1] += past
        if held:
            case.wait(last + 150)
            case.ready(READY_HIGH)
        case.sync()

    # a newer quote on the same context and side at every offset through the three-pass quote's result
    case.phase("3 passes")
    last_offset = FIRST_EXIT + EXIT_STEP * 2 + RESULT_AFTER_EXIT + 4
    for offset in range(1, last_offset + 1):
        trial((base, side, three), [(offset, newer(base, side))], same_key=offset)

    # around each exit of a five-pass quote, and around its result
    case.phase("5 passes")
    result_offset = FIRST_EXIT + EXIT_STEP * 4 + RESULT_AFTER_EXIT
    offsets = sorted(set(around_exits(5, 4)) | set(range(result_offset - 3, result_offset + 4)))
    for offset in offsets:
        trial((base, 1 - side, five), [(offset, newer(base, 1 - side))], same_key=offset)

    # a bounds quote makes one pass
    case.phase("bounds")
    for offset in [1, 2, 3] + list(range(FIRST_EXIT - 6, FIRST_EXIT + RESULT_AFTER_EXIT + 5)):
        trial((base, side, outside), [(offset, newer(base, side))], same_key=offset)

    # the pass limit ends the quote at an exit where the flag may also be set
    case.phase("pass limit")
    case.write(LIMITS, 1, 4)
    limited = priced(case, base, 1 - side, lambda status, passes: (status, passes) == (ive_model.STATUS_PASS_LIMIT, 4))
    for offset in around_exits(4, 2):
        trial((base, 1 - side, limited), [(offset, newer(base, 1 - side))], same_key=offset)
    case.write(LIMITS, 1, ive_model.LIMIT_DEFAULTS["pass_limit"])

    # a newer quote that is out of bounds itself
    case.phase("newer bounds")
    for offset in (10, 41, 42, 43, 44):
        trial((base, side, three), [(offset, lambda gap: case.quote(base, side, outside, gap=gap))],
              same_key=offset)

    # the same context on the other side never supersedes
    case.phase("other side")
    for offset in [1, 2] + around_exits(3, 2):
        trial((base, side, three), [(offset, newer(base, 1 - side))])

    # nor a context one bit away
    case.phase("other contexts")
    for number in neighbours:
        for offset in (1, FIRST_EXIT - SUPERSEDE_SEEN_AFTER):
            trial((base, side, three), [(offset, newer(number, side))])

    # a forward update or a reserved word that carries the older quote's context and side
    case.phase("look-alikes")
    case.written_forwards.add(spare_forward)
    key = base << 51 | side << 50

    def update(gap):
        word = ive_model.forward_update_word(spare_forward, ive_encode.money(50.0)) | key
        case.engine.message(word)
        case.message(word, gap)

    def reserved(gap):
        case.message(2 << 94 | generator.getrandbits(32) << 62 | key | generator.getrandbits(32), gap)

    for offset in (10, FIRST_EXIT - SUPERSEDE_SEEN_AFTER):
        trial((base, side, three), [(offset, update)])
        trial((base, side, three), [(offset, reserved)])

    # a newer quote offered during a forward update's hold compares only once it is taken
    case.phase("behind update")

    def update_then_quote(gap):
        case.forward_update(spare_forward, ive_encode.money(generator.uniform(40.0, 60.0)), gap=gap)
        newer(base, side)(0)

    for offset in range(24, 32):
        trial((base, side, three), [(offset, update_then_quote)], same_key=offset + FORWARD_HOLD + 1)

    # results held on the link, so that a finished older quote waits in its slot when the newer one arrives
    case.phase("results held")
    for offset in (10, 43, 66, 91, 96, 130):
        trial((base, side, three), [(offset, newer(base, side))], same_key=offset, held=True)

    # With every slot taken and results held, one result leaves and the waiting quote takes its slot. The
    # newer quote on the same key must not flag its own slot, and a flag must not outlive its quote.
    case.phase("slot reuse")
    fillers = [(number, quote_side) for number in others for quote_side in (0, 1)]
    filler_prices = {key: priced(case, *key, lambda status, passes: passes >= 5) for key in fillers}

    def fill(count):
        for number, quote_side in fillers[:count]:
            case.quote(number, quote_side, filler_prices[number, quote_side])

    for superseded in (False, True):
        case.ready(READY_LOW)
        case.older_quote(base, side, three, timed=False)
        if superseded:
            newer(base, side)(9)
            fill(SLOTS - 2)
            newer(base, 1 - side)(0)
        else:
            fill(SLOTS - 1)
            newer(base, side)(0)
        case.op(OP_FILL, 0, 100)
        case.ready(READY_PULSE)
        case.wait(60)
        case.ready(READY_HIGH)
        case.sync()

    # three quotes on one key, the middle one in contention
    case.phase("three in a row")
    for offset in (5, 30, 60, 80):
        later = [(offset, newer(base, side)), (offset + 4, newer(base, side))]
        trial((base, side, three), later, same_key=offset)

    # streams on a few keys and on every key, with the result link stalling
    case.phase("streams")
    keys = [(base, side), (base, 1 - side), (neighbours[0], side), (neighbours[10], 1 - side)]
    case.ready(READY_RANDOM, 0xA000)
    for _ in range(150):
        context, quote_side = generator.choice(keys)
        newer(context, quote_side)(generator.randrange(4))
    keys = [(number, quote_side) for number in [base] + neighbours for quote_side in (0, 1)]
    for _ in range(300):
        context, quote_side = generator.choice(keys)
        newer(context, quote_side)(generator.randrange(8))
    case.sync()
    case.ready(READY_HIGH)

    # A ring access to a loop table parks the older quote's returning token when its bubble meets it, and a train
    # of tokens that return right behind it keeps it waiting until the train has passed. Every later exit is
    # then delayed by the park, and the window applies to those exits. The bench finds the park from the
    # result's edge. After each group, the counts show that the access parked the older quote at least once and,
    # one edge after its exit, that the newer quote came while it waited.
    case.phase("parked")
    loaded = {target: sorted(case.counts[TARGET_TABLES[target][0]]) for target in (RCPV, CDF, DENS, RCPG)}

    # short fillers for the train, so that each trial ends soon after the older quote
    Recorder.enabled = False
    train = [key for key in fillers if case.engine.solve(filler_prices[key], key[1], key[0])[2] <= 6]
    Recorder.enabled = True
    train = train[:PARK_TRAIN + 1]
    assert len(train) == PARK_TRAIN + 1
    park = PARK_TRAIN + 1
    step = 0
    for exit_number in (2, 4):
        exit_offset = FIRST_EXIT + EXIT_STEP * (exit_number - 1)
        groups = [(offset, True) for offset in (-1, 0, 1, park, park + 1, EXIT_STEP - 2 + park, EXIT_STEP - 1 + park)]
        for offset, same in groups + [(1, False)]:
            for phase, lead in [(phase, lead) for phase in PARK_PHASES_PS for lead in PARK_LEADS]:
                case.align(phase, PARK_PHASE_WIDTH_PS)
                older = case.quotes
                case.older_quote(base, 1 - side, five, trial=TRIAL_PARKED)

                # The first of a back-to-back burst enters the loop two cycles ahead of the rest (measured), so
                # the rest of this one follow the older token's return through the loop head.
                for number, (context, quote_side) in enumerate(train):
                    gap = PARK_TRAIN_AFTER - 1 if number == 0 else 0
                    case.quote(context, quote_side, filler_prices[context, quote_side], gap=gap)
                gap = exit_offset + offset - (PARK_TRAIN_AFTER + PARK_TRAIN) - 1
                if same:
                    newer(base, 1 - side)(gap)
                else:
                    case.quote(base, side, outside, gap=gap)

                # Alternate reads and writes of the word that is already there, so that no result changes. The
                # frame's last byte goes out lead cycles before the older token's exit.
                case.ring_at(older, exit_offset - lead)
                target = (RCPV, CDF, DENS, RCPG)[step % 4]
                address = loaded[target][step % len(loaded[target])]
                if step % 2:
                    case.write(target, address, case.word_of(target, address))
                else:
                    case.read(target, address)
                step += 1
                case.sync()
            case.count(COUNT_PARK_DELAYED, 1, clear=True)
            case.count(COUNT_PARK_HELD, 1 if same and offset == 1 else 0, clear=True, final=True)

    # slow quotes on distinct keys, as many as the loop's stages, fill it while each loop table is written
    case.phase("loop full")
    case.write(LIMITS, 1, 31)
    case.write(LIMITS, 0, 0)
    for number in [base] + neighbours:
        for quote_side in (0, 1):
            price = priced(case, number, quote_side, lambda status, passes: passes >= 9, volatility_range=(0.08, 1.5))
            case.quote(number, quote_side, price)
    case.wait(150)
    for target in (RCPV, CDF, DENS, RCPG):
        address, value, index = spares[target]
        case.write(target, address, value ^ 0x5A5A0000_00000A5A, flags=WRITE_SHADOW, shadow=index, poll_limit=4)
    case.sync()
    for target in (RCPV, CDF, DENS, RCPG):
        address, value, index = spares[target]
        case.read(target, address, flags=READ_SHADOW, index=index)
    for name in ("pass_limit", "step_tol"):
        case.write(LIMITS, LIMIT_NAMES.index(name), ive_model.LIMIT_DEFAULTS[name])

    # every exit's window edge was met
    case.count(COUNT_WINDOW_EDGE, edges[0], edges[0])
    case.count(COUNT_PAST_EDGE, edges[1], edges[1])


# builder, ring_clk period in ns, watchdog in us of simulated time (the workload's also covers the
# table load at the signed-off 10 ns ring period, which the power check runs)
RUNS = {
    "workload": (workload, 1.25, 500),
    "latency": (latency, 1.25, 100),
    "ring": (ring, 1.25, 250),
    "reset_core": (reset_core, 10.0, 400),
    "reset_ring": (reset_ring, 10.0, 400),
    "reset_both": (reset_both, 10.0, 300),
    "forward": (forward, 1.25, 350),
    "stress": (stress, 1.25, 250),
    "limits": (limits, 1.25, 250),
    "table_writes": (table_writes, 1.25, 250),
    "supersede": (supersede, 1.25, 200),
}


def main():
    global CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=CASES, help="folder that receives one folder a run")
    arguments = parser.parse_args()
    CASES = arguments.out
    for name in arguments.runs:
        offset = list(RUNS).index(name)
        builder, ring_ns, watchdog_us = RUNS[name]
        print(f"run {name}")
        avoid = collections.defaultdict(set)
        for attempt in range(8):
            case = Case(name, arguments.seed * 1000 + offset, ring_ns, avoid)
            case.watchdog_us = watchdog_us
            builder(case)
            try:
                case.finish()
                break
            except ScratchConflict as conflict:
                print(f"  {name}: scratch {conflict}, moved")
                avoid[conflict.target].update(conflict.addresses)
        else:
            raise ValueError(f"{name}: scratch words keep conflicting")


if __name__ == "__main__":
    main()
