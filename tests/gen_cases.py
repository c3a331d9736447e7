#!/usr/bin/env python3
"""Directed stimulus and expected responses of the testbench runs"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import icc_ref as ref  # noqa: E402

# Case file layout, one 128-bit word per address. The testbench decodes the
# same layout, so both must change together.
STIM_BASE = 0x0000
EXPECT_BASE = 0x2000
REENC_BASE = 0x4000
CORRUPT_BASE = 0x7E00
PARAM_BASE = 0x7F00
MAX_REQUESTS = 0x2000
MAX_REENC = 0x400

P_COUNT = 0x00
P_REENC_COUNT = 0x01
P_CORRUPT_COUNT = 0x02
P_PHASES = 0x03
P_MAC_VECTOR = 0x04        # 0x04 to 0x0D
P_DRAM_BASE = 0x10         # one per phase
P_EXPECT = 0x20            # run-specific values read at sync points
P_RESET_AT = 0x30          # one per phase: request index at which the core reset hits

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def leaf_index(bank, set_index, tag):
    return (tag << 9) | (set_index << 3) | bank


def line_address(leaf, slot):
    return (leaf << 12) | (slot << 6)


class Case:
    def __init__(self, name, seed, dram_base):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ref.CounterModel()
        self.entries = []
        self.expected = []
        self.reenc = []
        self.corrupt = []
        self.params = {}
        self.bases = [dram_base]
        self.reset_at = {}
        self.last_of_leaf = {}
        self.pending_flags = {}
        self.written = {}

    # stream building

    def request(self, write, address, gap=0, drain=False, key=None, **flags):
        request_id = len(self.entries)
        assert request_id < MAX_REQUESTS - 1, "too many requests"
        if key is None:
            key = self.rng.randrange(64)
        word = ref.counter_request(write, key, request_id, address)
        word |= (gap & 0xFF) << 56
        word |= (1 if drain else 0) << 64
        merged = dict(self.pending_flags)
        merged.update(flags)
        self.pending_flags = {}
        if merged.get("phase_start"):
            word |= 1 << 66
        if merged.get("latency"):
            word |= 1 << 67
        if merged.get("sustained"):
            word |= 1 << 68
        word |= (merged.get("burst", 0) & 7) << 69
        word |= (merged.get("sync", 0) & 0xF) << 72
        self.entries.append(word)

        leaf, slot = ref.leaf_of(address)
        response, overflow = self.model.apply(write, key, request_id, address)
        expect = response | (1 << 84)
        if overflow is not None:
            assert len(self.reenc) < MAX_REENC
            expect |= (1 << 85) | (len(self.reenc) << 104)
            self.reenc.append(overflow)
        if leaf in self.last_of_leaf:
            expect |= (1 << 86) | (self.last_of_leaf[leaf] << 87)
        expect |= ref.bank_of(leaf) << 100
        self.last_of_leaf[leaf] = request_id
        self.expected.append(expect)
        if write:
            self.written[(leaf, slot)] = True
        return request_id

    def read(self, leaf, slot, **kwargs):
        return self.request(False, line_address(leaf, slot), **kwargs)

    def write(self, leaf, slot, **kwargs):
        return self.request(True, line_address(leaf, slot), **kwargs)

    def sync(self, code):
        self.pending_flags["sync"] = code

    def new_phase(self, dram_base):
        """Start the stream after a core reset, with the protected state lost."""
        self.bases.append(dram_base)
        self.model.reset()
        self.last_of_leaf = {}
        self.written = {}
        self.pending_flags["phase_start"] = True

    def reset_point(self):
        """The core reset of the current phase hits once this request is reached."""
        self.reset_at[len(self.bases) - 1] = len(self.entries)

    def corrupt_node(self, level, index, repair_sync=0):
        address = ref.node_address(self.bases[-1], level, index)
        self.corrupt.append(address | (repair_sync << 32))
        self.model.failing.add((level, index))

    def repair_node(self, level, index, sync):
        """The testbench restores the node when the driver reaches `sync`."""
        self.model.failing.discard((level, index))
        self.sync(sync)

    def readback(self, gap=0, limit=None):
        """Read every line written in this phase."""
        lines = sorted(self.written)
        self.rng.shuffle(lines)
        for leaf, slot in lines[:limit]:
            self.read(leaf, slot, gap=gap)

    # output

    def write_file(self, directory):
        words = {}
        for request_id, word in enumerate(self.entries):
            words[STIM_BASE + request_id] = word
            words[EXPECT_BASE + request_id] = self.expected[request_id]
        words[STIM_BASE + len(self.entries)] = 1 << 65
        for number, overflow in enumerate(self.reenc):
            for transfer, value in enumerate(overflow["transfers"]):
                words[REENC_BASE + 8 * number + transfer] = value
            words[REENC_BASE + 8 * number + 5] = overflow["id"]
        for number, value in enumerate(self.corrupt):
            words[CORRUPT_BASE + number] = value
        params = dict(self.params)
        params[P_COUNT] = len(self.entries)
        params[P_REENC_COUNT] = len(self.reenc)
        params[P_CORRUPT_COUNT] = len(self.corrupt)
        params[P_PHASES] = len(self.bases)
        for phase, base in enumerate(self.bases):
            params[P_DRAM_BASE + phase] = base
            params[P_RESET_AT + phase] = self.reset_at.get(phase, 0xFFFF)
        params.update(mac_vector(self.rng))
        for offset, value in params.items():
            words[PARAM_BASE + offset] = value

        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/gen_cases.py\n")
            handle.write("// run %s: %d requests, %d re-encryptions, %d phases\n"
                         % (self.name, len(self.entries), len(self.reenc), len(self.bases)))
            previous = None
            for address in sorted(words):
                if previous is None or address != previous + 1:
                    handle.write("@%04x\n" % address)
                handle.write("%032x\n" % words[address])
                previous = address
        return path


def mac_vector(rng):
    """A MAC input and result that the testbench checks its own MAC function against."""
    address = rng.getrandbits(32)
    parent_major = rng.getrandbits(64)
    parent_minor = rng.getrandbits(6)
    counters = rng.getrandbits(448)
    words = {P_MAC_VECTOR: address | (parent_minor << 32), P_MAC_VECTOR + 1: parent_major}
    for word in range(7):
        words[P_MAC_VECTOR + 2 + word] = (counters >> (64 * word)) & ref.MASK64
    words[P_MAC_VECTOR + 9] = ref.mac(address, parent_major, parent_minor, counters)
    return words


# runs

def run_workload():
    case = Case("workload", 11, 0x4A5C1230)
    rng = case.rng

    # warm up with misses and dirty evictions in sets 0 to 3
    pool_tags = [0x003, 0x215, 0x42A, 0x611, 0x1C07, 0x2E33]
    for _ in range(400):
        leaf = leaf_index(rng.randrange(8), rng.randrange(4), rng.choice(pool_tags))
        case.request(rng.random() < 0.5, line_address(leaf, rng.randrange(64)), gap=rng.choice([0, 0, 1, 2]))

    # install the hit working set, two leaves in each of sets 8 to 15 of every bank
    working = {bank: [] for bank in range(8)}
    for set_index in range(8, 16):
        for tag in (0x051, 0x0A2):
            for bank in range(8):
                leaf = leaf_index(bank, set_index, tag)
                working[bank].append(leaf)
                case.read(leaf, rng.randrange(64))

    # sustained hits, one per cycle, first in bank order, then in shuffled order
    case.sync(1)
    for group in range(3000 // 8):
        banks = list(range(8))
        shuffled = group >= 2200 // 8
        if shuffled:
            rng.shuffle(banks)
        for bank in banks:
            leaf = rng.choice(working[bank])
            case.request(rng.random() < 0.5, line_address(leaf, rng.randrange(64)), sustained=True,
                         latency=not shuffled)

    # isolated hits in every bank for the latency figure
    case.sync(2)
    for bank in range(8):
        for write in (False, True, False, True):
            leaf = rng.choice(working[bank])
            case.request(write, line_address(leaf, rng.randrange(64)), drain=True, gap=2, latency=True)

    # evict part of the working set, then read it back
    for set_index in (8, 9):
        for tag in (0x0F3, 0x114, 0x135):
            for bank in range(8):
                case.read(leaf_index(bank, set_index, tag), rng.randrange(64), gap=rng.choice([0, 1]))
    for bank in range(8):
        for leaf in working[bank][:4]:
            for slot in range(64):
                if (leaf, slot) in case.written:
                    case.read(leaf, slot)
                    break
    assert not case.reenc
    return case


def run_same_node():
    case = Case("same_node", 12, 0x01000000)
    rng = case.rng

    # back-to-back writes to one leaf
    leaf = leaf_index(3, 5, 0x11)
    case.read(leaf, 0, drain=True)
    for n in range(40):
        case.write(leaf, rng.randrange(64), drain=(n == 0), burst=1)
    for n in range(24):
        case.write(leaf, 7, drain=(n == 0), burst=2)
    for n in range(32):
        case.write(leaf, 1 + (n & 1), drain=(n == 0), burst=3)
    for n in range(16):
        case.request(n % 2 == 0, line_address(leaf, 9), drain=(n == 0), burst=4)

    # alternating writes to two leaves 32 KB apart, then 2 MB apart
    for first, second in ((leaf_index(2, 6, 0x21), leaf_index(2, 7, 0x21)),
                          (leaf_index(6, 20, 0x30), leaf_index(6, 20, 0x31))):
        case.read(first, 0, drain=True)
        case.read(second, 0, drain=True)
        for n in range(40):
            case.write(first if n % 2 == 0 else second, rng.randrange(8), drain=(n == 0))
        for n in range(40):
            target = first if (n // 2) % 2 == 0 else second
            case.request(n % 2 == 0, line_address(target, rng.randrange(4)))
        for n in range(24):
            case.write([first, second, leaf][n % 3], 11)

    # a write, reads of the other ways and a miss to the same set
    ways = [leaf_index(5, 33, 0x40 + n) for n in range(4)]
    for round_number in range(6):
        for other in ways:
            case.read(other, 0, drain=True)
        slot = rng.randrange(64)
        target = ways[round_number % 4]
        case.write(target, slot)
        for other in ways:
            if other != target:
                case.read(other, slot)
        case.read(leaf_index(5, 33, 0x60 + round_number), 0)
        case.read(target, slot)
        case.read(target, slot, drain=True, gap=4)

    # a write hit followed one cycle later by a miss to the same set
    ways = [leaf_index(7, 50, 0x70 + n) for n in range(4)]
    for round_number in range(4):
        for other in ways:
            case.read(other, 2, drain=True)
        slot = rng.randrange(64)
        target = ways[round_number]
        case.write(target, slot, drain=True)
        case.read(leaf_index(7, 50, 0x80 + round_number), 0)
        case.read(target, slot, drain=True)
        case.write(target, slot)

    # fill every way of sets that differ in one address bit, one line in each quarter
    for bank in range(8):
        for position, set_index in enumerate((0, 1, 2, 4, 8, 16, 32, 63)):
            for way in range(4):
                for quarter in range(4):
                    slot = 16 * quarter + (2 * position + way + bank) % 16
                    case.write(leaf_index(bank, set_index, 0x3A0 + way), slot)

    # back-to-back misses to pages 2 MB apart in one set
    for bank, set_index, count in ((1, 9, 6), (4, 60, 8)):
        leaves = [leaf_index(bank, set_index, 0x150 + n) for n in range(count)]
        for other in leaves:
            case.write(other, 3)
        for other in leaves:
            case.read(other, 3)
        for other in reversed(leaves):
            case.write(other, 4)
    case.readback()
    assert not case.reenc
    return case


def run_misses():
    case = Case("misses", 13, 0xFEE00001)
    rng = case.rng

    # walks to the root from an empty cache
    for top in range(8):
        case.read(leaf_index(top, top * 7, (top * 8 + 3) << 9 | top), top, drain=True)

    # chains of dirty evictions in one set
    chain = [leaf_index(0, 1, (n << 9) | 5) for n in range(6)]
    for _ in range(3):
        for leaf in chain:
            case.write(leaf, rng.randrange(64))

    # more misses in one bank than it has entries, with parents shared with a second bank
    for bank in (4, 5):
        for set_index in range(10, 17):
            case.write(leaf_index(bank, set_index, 0x70), rng.randrange(64))
    same_set = [leaf_index(4, 20, 0x71 + n) for n in range(6)]
    for n, leaf in enumerate(same_set):
        case.write(leaf, n)
        case.read(leaf_index(5, 20, 0x71 + n), n)

    # a just-evicted leaf read again at once
    for round_number in range(3):
        victim = leaf_index(6, 2 + round_number, 0x90)
        slot = 3 + round_number
        case.write(victim, slot, drain=True)
        for n in range(4):
            case.read(leaf_index(6, 2 + round_number, 0x91 + n), 0)
        case.read(victim, slot)
        case.write(victim, slot)

    # with the fills held back, waiting lists on two entries of every bank, then
    # more misses in one bank than it can hold
    case.sync(1)
    for bank in range(8):
        first = leaf_index(bank, 30, 0x330 + bank)
        second = leaf_index(bank, 31, 0x338 + bank)
        case.write(first, bank, drain=(bank == 0))
        case.write(second, bank)
        for n in range(9):
            case.request(n % 3 != 1, line_address(first if n == 3 else second, n))
    case.sync(2)
    for set_index in range(40, 54):
        case.write(leaf_index(3, set_index, 0x222), set_index % 64, drain=(set_index == 40))

    # random misses over a few sets
    tags = [0x0A0, 0x2A1, 0x4A2, 0x6A3, 0x8A4, 0xAA5]
    for _ in range(120):
        leaf = leaf_index(rng.randrange(8), rng.randrange(2), rng.choice(tags))
        case.request(rng.random() < 0.6, line_address(leaf, rng.randrange(64)), gap=rng.choice([0, 0, 3]))
    case.readback()
    assert not case.reenc
    return case


def run_overflow_leaf():
    case = Case("overflow_leaf", 14, 0x00000040)
    rng = case.rng
    page = leaf_index(2, 4, 0x12)
    x_slot, y_slot, z_slot = 5, 6, 7

    # spread the page's minors, then bring line X to 63
    for _ in range(40):
        case.write(page, rng.choice([s for s in range(64) if s != x_slot]))
    for _ in range(63):
        case.write(page, x_slot)

    # overflow X, read Y on the next cycle, write Z later
    case.sync(1)
    case.write(page, x_slot, drain=True)
    case.read(page, y_slot)
    case.read(leaf_index(0, 4, 0x12), 1)
    case.read(leaf_index(1, 4, 0x12), 1)
    case.write(page, z_slot, gap=3)
    case.read(leaf_index(2, 5, 0x12), 0)
    case.read(page, x_slot, gap=2)
    case.read(page, y_slot, drain=True)
    case.write(page, z_slot)

    # a second overflow of the same page
    for _ in range(63):
        case.write(page, x_slot)
    case.write(page, x_slot)
    case.write(page, x_slot)

    # two overflows in one bank back to back, and in three banks at once
    pages = [leaf_index(2, 9, 0x13), leaf_index(2, 17, 0x14)]
    others = [leaf_index(0, 3, 0x15), leaf_index(5, 3, 0x15), leaf_index(7, 3, 0x15)]
    for target in pages + others:
        for _ in range(5):
            case.write(target, rng.randrange(22, 64))
        for _ in range(63):
            case.write(target, 20)
    case.write(pages[0], 20, drain=True)
    case.read(leaf_index(2, 30, 0x16), 1)
    case.write(pages[1], 20)
    case.write(pages[0], 21)
    for target in others:
        case.write(target, 20)
    for target in others:
        case.read(target, 20)
        case.write(target, 21)

    # every minor of one page at 63, evicted, read back and overflowed
    full = leaf_index(4, 44, 0x55)
    for _ in range(63):
        for slot in range(64):
            case.write(full, slot)
    for n in range(5):
        case.read(leaf_index(4, 44, 0x56 + n), 0, drain=(n == 0))
    for slot in range(64):
        case.read(full, slot)
    case.write(full, 0)
    case.read(full, 1)

    # evict the page and read it back
    for n in range(5):
        case.read(leaf_index(2, 4, 0x20 + n), 0, drain=(n == 0))
    case.read(page, x_slot)
    case.read(page, y_slot)
    case.read(page, z_slot)
    case.readback(limit=80)
    assert len(case.reenc) == 8
    return case


def run_overflow_l1():
    case = Case("overflow_l1", 15, 0x00100000)
    rng = case.rng
    leaf = leaf_index(1, 3, 0x0A1)
    groups = [[leaf_index(1, 3, 0x0B0 + n) for n in range(5)],
              [leaf_index(1, 3, 0x0C0 + n) for n in range(5)]]

    # evict one dirty leaf 70 times
    for round_number in range(70):
        case.write(leaf, rng.randrange(64))
        for n, other in enumerate(groups[round_number % 2]):
            case.read(other, rng.randrange(64), drain=(n == 0))

    # read every child of its level-1 node
    case.sync(1)
    first_child = (leaf >> 6) << 6
    for child in range(64):
        case.read(first_child + child, child)
    case.readback()
    assert not case.reenc
    return case


def run_overflow_root():
    case = Case("overflow_root", 16, 0x02000000)
    rng = case.rng
    group_a = [leaf_index(3, 12, (5 << 9) | n) for n in range(4)]
    group_b = [leaf_index(3, 12, (9 << 9) | n) for n in range(4)]

    # evict dirty paths under two level-3 nodes in turn
    for _ in range(20):
        for leaf in group_a + group_b:
            case.write(leaf, rng.randrange(64))

    # fetch children of the root and re-read the paths
    case.sync(1)
    for top in range(64):
        if top in (5, 9):
            continue
        if top % 5 == 0 or top < 4:
            leaf = leaf_index(rng.randrange(8), rng.randrange(64), (top << 9) | rng.randrange(512))
            case.read(leaf, rng.randrange(64))
    case.readback()
    assert not case.reenc
    return case


def run_mac_error():
    case = Case("mac_error", 17, 0x03030303)
    healthy = [leaf_index(n, 7, 0x001 + n) for n in range(8)]
    bad_leaf = leaf_index(0, 7, 0x0400)
    bad_leaf_2 = leaf_index(4, 11, 0x0401)
    under_level1 = [leaf_index(1, 8, 0x0800), leaf_index(2, 8, 0x0800)]
    under_level2 = leaf_index(2, 9, 0x0C00)
    under_level3 = leaf_index(3, 10, 0x1000)
    case.corrupt_node(0, bad_leaf, repair_sync=2)
    case.corrupt_node(0, bad_leaf_2)
    case.corrupt_node(1, under_level1[0] >> 6)
    case.corrupt_node(2, under_level2 >> 12)
    case.corrupt_node(3, under_level3 >> 18)

    # one failed verification per request
    case.read(healthy[0], 1, drain=True)
    case.write(healthy[0], 1, drain=True)
    case.read(bad_leaf, 3, drain=True)
    case.write(bad_leaf, 3, drain=True)
    case.read(under_level1[0], 4, drain=True)
    case.write(under_level1[1], 4, drain=True)
    case.read(under_level2, 5, drain=True)
    case.write(under_level3, 6, drain=True)
    case.write(healthy[1], 2, drain=True)
    case.params[P_EXPECT + 1] = 6

    # the repaired leaf is fetched and checked again
    case.sync(1)
    case.read(healthy[2], 0, drain=True)
    case.repair_node(0, bad_leaf, 2)
    case.read(bad_leaf, 3, drain=True)
    case.write(bad_leaf, 3, drain=True)

    # errors mixed with hits and misses
    case.write(bad_leaf_2, 8, drain=True)
    case.read(bad_leaf_2, 8)
    case.read(healthy[3], 1)
    case.write(bad_leaf_2, 9)
    case.write(healthy[4], 1)
    case.read(under_level1[0], 4)
    case.write(healthy[0], 1)
    case.read(bad_leaf, 3)
    case.sync(3)
    case.read(healthy[5], 0, drain=True)
    case.params[P_EXPECT + 3] = 8

    # a failing leaf in every bank whose miss evicts a dirty leaf
    for bank in range(8):
        residents = [leaf_index(bank, 52, 0x0700 + way) for way in range(4)]
        for way, leaf in enumerate(residents):
            case.write(leaf, way + bank, drain=(way == 0))
        bad = leaf_index(bank, 52, 0x0708)
        case.corrupt_node(0, bad)
        case.write(bad, 1, drain=True)
        case.read(bad, 2)
        for way, leaf in enumerate(residents):
            case.read(leaf, way + bank)

    # a failing leaf in every bank, with requests waiting on it
    for bank in range(8):
        bad = leaf_index(bank, 50, 0x0500 + bank)
        case.corrupt_node(0, bad)
        case.write(bad, bank, drain=(bank == 0))
        case.read(leaf_index(bank, 51, 0x0600 + bank), bank)
        case.read(bad, bank + 1)
        case.write(bad, bank)
    case.readback()
    assert not case.reenc
    return case


def run_backpressure():
    case = Case("backpressure", 18, 0x12345678)
    rng = case.rng
    tags = [0x033, 0x244, 0x455, 0x666, 0x1877]
    hot = [(leaf_index(1, 0, tags[0]), 9), (leaf_index(6, 2, tags[2]), 40), (leaf_index(3, 1, tags[4]), 63)]
    hot_writes = [0, 0, 0]
    for _ in range(1500):
        if rng.random() < 0.16:
            n = rng.randrange(3)
            if hot_writes[n] < 70:
                hot_writes[n] += 1
                case.write(*hot[n], gap=rng.choice([0, 0, 0, 1, 4]))
                continue
        leaf = leaf_index(rng.randrange(8), rng.randrange(3), rng.choice(tags))
        case.request(rng.random() < 0.5, line_address(leaf, rng.randrange(64)), gap=rng.choice([0, 0, 0, 1, 4]))
    case.readback(limit=150)
    assert len(case.reenc) >= 2
    return case


def run_registers():
    case = Case("registers", 19, 0x00ABCDEF)
    rng = case.rng
    leaves = [leaf_index(n % 8, 20 + n // 8, 0x100 + n) for n in range(12)]
    for leaf in leaves:
        case.read(leaf, rng.randrange(64), drain=True)
    for leaf in leaves:
        case.read(leaf, rng.randrange(64), drain=True)
    for leaf in leaves[:4]:
        case.write(leaf, 0, drain=True)
    case.params[P_EXPECT + 1] = 12

    # a miss held in flight while STATUS is read
    case.sync(2)
    case.read(leaf_index(5, 40, 0x200), 0, drain=True)

    # a request offered while ENABLE is low
    case.sync(3)
    case.write(leaves[5], 1, drain=True)

    # an integrity error, its verify held in flight while STATUS is read
    bad = leaf_index(6, 41, 0x201)
    case.corrupt_node(0, bad)
    case.sync(4)
    case.read(bad, 0, drain=True)
    case.sync(5)
    case.read(leaves[0], 0, drain=True)
    case.params[P_EXPECT + 5] = 14
    return case


def random_traffic(case, count, tags, sets, gaps=(0, 0, 1, 2)):
    rng = case.rng
    for _ in range(count):
        leaf = leaf_index(rng.randrange(8), rng.choice(sets), rng.choice(tags))
        case.request(rng.random() < 0.6, line_address(leaf, rng.randrange(64)), gap=rng.choice(gaps))


def run_reset_core():
    case = Case("reset_core", 20, 0x00200000)
    tags = [0x011, 0x222, 0x433, 0x644, 0x855, 0xA66]
    for phase in range(4):
        if phase:
            case.new_phase([0x00200000, 0x31000000, 0x00000003, 0x7FFF0000][phase])
        random_traffic(case, 100, tags, (0, 1))
        if phase < 3:
            case.reset_point()
            random_traffic(case, 60, tags, (0, 1))
    case.readback(limit=60)
    assert not case.reenc
    return case


def run_reset_reg():
    case = Case("reset_reg", 21, 0x00300000)
    random_traffic(case, 1000, [0x012, 0x223, 0x434, 0x645], (0, 1, 2), gaps=(0, 1, 2, 3))
    random_traffic(case, 400, [0x012, 0x223, 0x434, 0x645, 0x856], (0, 1, 2), gaps=(0, 1, 2, 3))
    case.readback(limit=100)
    assert not case.reenc
    return case


def run_reset_both():
    case = Case("reset_both", 22, 0x00400000)
    tags = [0x013, 0x224, 0x435, 0x646]
    for phase in range(9):
        if phase:
            case.new_phase(0x00400000 + phase * 0x01010101)
        random_traffic(case, 50, tags, (0, 1))
        if phase < 8:
            case.reset_point()
            random_traffic(case, 40, tags, (0, 1))
    case.readback(limit=40)
    assert not case.reenc
    return case


RUNS = {
    "workload": run_workload,
    "same_node": run_same_node,
    "misses": run_misses,
    "overflow_leaf": run_overflow_leaf,
    "overflow_l1": run_overflow_l1,
    "overflow_root": run_overflow_root,
    "mac_error": run_mac_error,
    "backpressure": run_backpressure,
    "registers": run_registers,
    "reset_core": run_reset_core,
    "reset_reg": run_reset_reg,
    "reset_both": run_reset_both,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        case = RUNS[name]()
        path = case.write_file(args.out)
        print("%-14s %5d requests %3d re-encryptions %2d phases -> %s"
              % (name, len(case.entries), len(case.reenc), len(case.bases), os.path.relpath(path)))


if __name__ == "__main__":
    main()
