#!/usr/bin/env python3
# ============================================================================
# ece_model.py
# Reference model of the parity update engine
# ============================================================================
"""Completions, flushed parity and version records for a stimulus.

The engine's result does not depend on timing: chunks are decided in arrival
order by version, and each granted chunk XORs its parity deltas into the
stripe's four parity chunks. The model therefore works chunk by chunk.
"""

MASK64 = (1 << 64) - 1
MASK40 = (1 << 40) - 1
BEATS = 128


# ----------------------------------------------------------------------------
# Patterns shared with the testbench (splitmix64)
# ----------------------------------------------------------------------------

def mix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def pattern(key):
    value = 0
    x = key & MASK64
    for k in range(4):
        x = mix64(x)
        value |= x << (64 * k)
    return value


def case_data(seed, beat, is_new):
    return pattern((0xCA5E << 40) | (seed << 8) | ((beat & 0x7F) << 1) | is_new)


# ----------------------------------------------------------------------------
# Addresses and the schedule product
# ----------------------------------------------------------------------------

def parity_addr(parity_base, stripe, parity, beat):
    offset = (stripe << 14) | (parity << 12) | (beat << 5)
    return (parity_base + offset) & MASK40


def record_addr(record_base, stripe):
    return (record_base + (stripe << 5)) & MASK40


def initial_value(addr):
    return pattern((0x00D7A5 << 40) | addr)


def initial_record(stripe, version):
    return (pattern((0x00BEEF << 40) | stripe) & ~0xFFFF) | version


def delta(word, parity, change):
    block = (word >> (64 * parity)) & MASK64
    result = 0
    for j in range(8):
        packet = 0
        for i in range(8):
            if (block >> (8 * j + i)) & 1:
                packet ^= (change >> (32 * i)) & 0xFFFFFFFF
        result |= packet << (32 * j)
    return result


def descriptor(tag, column, profile, version, stripe):
    return tag | (column << 16) | (profile << 20) | (version << 24) | (stripe << 40)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """Stripes, schedule and DRAM as software and the engine leave them."""

    def __init__(self, parity_base, record_base):
        self.parity_base = parity_base
        self.record_base = record_base
        self.schedule = {}
        self.initial_version = {}
        self.version = {}
        self.updated = set()
        self.change = {}

    def load_schedule(self, entry, word):
        self.schedule[entry] = word

    def create_stripe(self, stripe, version):
        self.initial_version[stripe] = version
        self.version[stripe] = version

    def chunk(self, desc, old_beats, new_beats):
        """One chunk in arrival order; returns (tag, error)."""
        tag = desc & 0xFFFF
        entry = (desc >> 16) & 0x3F
        version = (desc >> 24) & 0xFFFF
        stripe = (desc >> 40) & 0xFFFFFF
        if version != self.version[stripe]:
            return tag, 1
        self.version[stripe] = (version + 1) & 0xFFFF
        self.updated.add(stripe)
        word = self.schedule[entry]
        for beat in range(BEATS):
            change = old_beats[beat] ^ new_beats[beat]
            for parity in range(4):
                addr = parity_addr(self.parity_base, stripe, parity, beat)
                self.change[addr] = self.change.get(addr, 0) ^ delta(word, parity, change)
        return tag, 0

    def record(self, stripe):
        """The version record in DRAM after a drain."""
        if stripe in self.updated:
            return self.version[stripe]
        return initial_record(stripe, self.initial_version[stripe])

    def parity(self, stripe, parity, beat):
        """One parity beat in DRAM after a drain."""
        addr = parity_addr(self.parity_base, stripe, parity, beat)
        return initial_value(addr) ^ self.change.get(addr, 0)


# ----------------------------------------------------------------------------
# Checks of the model itself
# ----------------------------------------------------------------------------

def self_test():
    """Known values; a wrong product or pattern makes this fail."""
    assert mix64(0) == 0xE220A8397B1DCDAF
    identity = 0
    for j in range(8):
        identity |= 1 << (8 * j + j)
    change = pattern(1)
    assert delta(identity, 0, change) == change
    swap = 1 << (8 * 0 + 1)
    assert delta(swap, 0, change) == (change >> 32) & 0xFFFFFFFF
    engine = Engine(0xC543210000, 0x3ABCDEF0E0)
    engine.create_stripe(5, 0xFFFF)
    engine.load_schedule(0, identity)
    old = [pattern(b) for b in range(BEATS)]
    new = [pattern(b + 1000) for b in range(BEATS)]
    assert engine.chunk(descriptor(7, 0, 0, 0xFFFF, 5), old, new) == (7, 0)
    assert engine.chunk(descriptor(8, 0, 0, 0xFFFF, 5), old, new) == (8, 1)
    assert engine.record(5) == 0
    addr = parity_addr(0xC543210000, 5, 0, 3)
    assert engine.parity(5, 0, 3) == initial_value(addr) ^ old[3] ^ new[3]
    assert parity_addr(0xC543210000, 0xFFFFFF, 3, 127) == 0x054320FFE0


if __name__ == "__main__":
    self_test()
    print("ece_model self test passed")
