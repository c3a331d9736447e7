#!/usr/bin/env python3
"""Directed stimulus and expected responses of the testbench runs"""

import argparse
import itertools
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

# events a request can wait for (bits 79:76 of a request word)
EVENT_LEAF_VERIFY = 1      # verify result of a leaf transferred
EVENT_LEAF_FILL = 2        # fill of a leaf transferred
EVENT_WRITE_BACK = 3       # sign-and-write-back result transferred
EVENT_REENC_DONE = 4       # fifth re-encryption transfer accepted
EVENT_LEAF_SIGN = 5        # sign-and-write-back request of a leaf accepted

# holds a request starts when it is accepted (bits 90:88 of a request word)
HOLD_FILLS = 1
HOLD_MAC = 2
HOLD_REENC = 4

# directed cases, numbered as in the testbench's progress report
CASE_REPLAY_OVERTAKEN = 1
CASE_SIDE_REGISTER = 2
CASE_CLAIMED_HIT = 3
CASE_STALE_DIRTY = 4
CASE_CLAIM_REPLAY = 5
CASE_REMAC_CORRUPT = 6
CASE_WRITE_BACK_FIRST = 7
CASE_BUSY_OVERFLOW = 8
CASE_HELD_RESPONSES = 9
CASE_WAITING_LISTS = 10
CASE_REPLACEMENT = 11
CASE_FIVE_ENTRIES = 12
CASE_NODE_CHANGE = 13
CASE_WRITE_BACK_LOADED = 14
CASE_JOIN_IN_FLIGHT = 15
CASE_SIBLING_EVICTION = 16
CASE_L1_OVERFLOW_IN_FLIGHT = 17
CASE_RESET_IN_FLIGHT = 18
CASE_FORTY_FILLS = 19
CASE_OUTSTANDING = 20
CASE_PARKED_WRITE = 21

FILL_ENTRIES = 5

# The final revision numbers its own cases 22 to 26.
CASE_ENABLE_CLEARED = 27
CASE_QUEUED_BEHIND_PARKED = 28
CASE_IDLE_STATUS = 29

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
        self.used_ids = set()
        self.stream_ids = set()
        self.next_id = 0
        self.misses_predicted = 0
        self.used_sets = set()

    # stream building

    def take_id(self, request_id=None):
        """A request ID not used yet in this run, the next free one by default."""
        if request_id is None:
            while self.next_id in self.used_ids:
                self.next_id += 1
            request_id = self.next_id
            assert request_id < MAX_REQUESTS
            self.used_ids.add(request_id)
        assert request_id in self.used_ids
        return request_id

    def request(self, write, address, gap=0, drain=False, key=None, request_id=None,
                trigger=0, hold=0, hold_cycles=0, mark=0, outcome=0, **flags):
        assert len(self.entries) < MAX_REQUESTS - 1, "too many requests"
        request_id = self.take_id(request_id)
        assert request_id not in self.stream_ids, request_id
        self.stream_ids.add(request_id)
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
        word |= (trigger & 0xF) << 76
        assert hold_cycles <= 4 * 255
        word |= ((hold_cycles + 3) // 4 & 0xFF) << 80
        word |= (hold & 7) << 88
        word |= (mark & 0xFF) << 96
        word |= (1 if merged.get("rate") else 0) << 95
        word |= outcome
        self.entries.append(word)

        leaf, slot = ref.leaf_of(address)
        self.used_sets.add((ref.bank_of(leaf), ref.set_of(leaf)))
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

    def predicted(self, plru, write, leaf, slot, install=True, **kwargs):
        """A request alone in flight whose hit or miss and victim the testbench checks."""
        kind, victim, dirty = plru.access(leaf, write)
        assert kind != "join"
        if install:
            plru.install()
        outcome = (1 << 91) | (1 << 93)
        if kind == "miss":
            outcome |= 1 << 92
            self.misses_predicted += 1
            if dirty:
                outcome |= (1 << 94) | ((victim & 0xFFFFFF) << 104)
        return self.request(write, line_address(leaf, slot), drain=True, outcome=outcome, **kwargs)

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


# directed cases of the protocol models

def case_replay_overtaken(case, first_set):
    """A write to B misses, a second write to B reads the tags near the install."""
    for variant in range(3):
        for spacing in range(21):
            number = 21 * variant + spacing
            bank, set_index = number % 8, first_set + (number // 8) % 8
            target = leaf_index(bank, set_index, 0x500 + number)
            case.write(target, spacing, drain=True, mark=CASE_REPLAY_OVERTAKEN if number == 0 else 0)
            if variant == 1:
                case.read(target, spacing)
                case.write(target, 63 - spacing)
            if variant == 2:
                case.read(leaf_index(bank, (set_index + 9) % 64, 0x540 + number), 1)
            case.write(target, spacing, trigger=EVENT_LEAF_VERIFY, gap=spacing)
            case.read(target, spacing, drain=True)
            case.read(target, 63 - spacing)


def case_claimed_hit(case, first_set):
    """A miss claims dirty A's way while a write to A reads the old tags."""
    orders = ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0))
    number = 0
    for spill in (True, False):
        for spacing in (0, 1):
            for order in orders:
                bank, set_index = number % 8, first_set + number // 8
                tag = 0x600 + 8 * number
                own, others = leaf_index(bank, set_index, tag), [leaf_index(bank, set_index, tag + 1 + n) for n in range(3)]
                for n, leaf in enumerate([own] + others):
                    case.read(leaf, 0, drain=True, mark=CASE_CLAIMED_HIT if number == 0 and n == 0 else 0)
                case.write(own, 7, drain=True)
                for n in order:
                    case.read(others[n], 1)
                if spill:
                    case.write(leaf_index(bank, (set_index + 17) % 64, 0x610), 2)
                case.read(leaf_index(bank, set_index, tag + 4), 0, gap=2)
                case.write(own, 7, gap=spacing)
                for n in range(4):
                    case.read(leaf_index(bank, set_index, tag + 5 + n), 0, drain=(n == 0))
                case.read(own, 7, drain=True)
                number += 1


def case_stale_dirty(case, first_set):
    """A drains from the write-back register as a miss chooses its way."""
    number = 0
    for displace_gap in range(3):
        for miss_gap in range(6):
            bank, set_index = number % 8, first_set + number // 8
            tag = 0x700 + 8 * number
            own, other = leaf_index(bank, set_index, tag), leaf_index(bank, (set_index + 23) % 64, tag)
            case.read(own, 0, drain=True, mark=CASE_STALE_DIRTY if number == 0 else 0)
            case.read(other, 0, drain=True)
            case.read(own, 1, drain=True)
            case.read(leaf_index(bank, set_index, tag + 1), 0, hold=HOLD_FILLS, hold_cycles=160)
            case.read(leaf_index(bank, set_index, tag + 2), 0)
            case.read(leaf_index(bank, set_index, tag + 3), 0)
            case.write(own, 9, gap=2)
            case.write(other, 9, gap=displace_gap)
            case.read(leaf_index(bank, set_index, tag + 4), 0, gap=miss_gap)
            case.read(own, 9, drain=True)
            case.read(other, 9)
            number += 1


def case_claim_replay(case, first_set):
    """A miss to A's set while A's replays are still pending."""
    for spacing in range(21):
        bank, set_index = spacing % 8, first_set + spacing // 8
        tag = 0x780 + 8 * spacing
        own = leaf_index(bank, set_index, tag)
        case.write(own, 3, drain=True, mark=CASE_CLAIM_REPLAY if spacing == 0 else 0)
        case.read(own, 3)
        case.write(own, 4)
        for n in range(3):
            case.read(leaf_index(bank, set_index, tag + 1 + n), 0)
        case.read(leaf_index(bank, set_index, tag + 4), 0, trigger=EVENT_LEAF_VERIFY, gap=spacing)
        case.read(own, 3, drain=True)
        case.read(own, 4)
        for n in range(4):
            case.read(leaf_index(bank, set_index, tag + 1 + n), 0)


def case_side_register(case, first_set):
    """Every entry busy, then two more misses to the same set on consecutive cycles."""
    for bank in range(8):
        tag = 0x800 + 16 * bank
        set_index = first_set + bank % 2
        spare = (set_index + 31) % 64
        blocked = [leaf_index(bank, set_index, tag + 4 + n) for n in range(2)]
        case.read(leaf_index(bank, set_index, tag), 0, drain=True, hold=HOLD_FILLS, hold_cycles=600,
                  mark=CASE_SIDE_REGISTER if bank == 0 else 0)
        for n in range(1, 4):
            case.read(leaf_index(bank, set_index, tag + n), 0)
        case.read(leaf_index(bank, spare, tag), 0)
        case.write(blocked[0], 5)
        case.write(blocked[1], 6, gap=bank % 3)
        case.read(blocked[0], 5)
        case.read(blocked[1], 6)
        case.write(blocked[0], 5)
        case.read(leaf_index(bank, set_index, tag), 0)

    # a full waiting list, then a write and a read of the same node back to back
    for bank in range(8):
        node = leaf_index(bank, first_set + 2, 0x880 + bank)
        case.read(node, 1, drain=True, hold=HOLD_FILLS, hold_cycles=400)
        for n in range(4):
            case.request(n % 2 == 0, line_address(node, 1 + n))
        case.write(node, 1)
        case.read(node, 1)
        case.write(node, 2, gap=1)
        case.read(node, 2)

    # seven misses to seven sets of one bank at once
    for bank in range(8):
        for n in range(7):
            case.write(leaf_index(bank, (first_set + 3 + n) % 64, 0x8C0 + bank), n, drain=(n == 0),
                       hold=HOLD_FILLS if n == 0 else 0, hold_cycles=300)
        for n in range(7):
            case.read(leaf_index(bank, (first_set + 3 + n) % 64, 0x8C0 + bank), n)


def case_write_back_first(case, first_set):
    """A dirty leaf is evicted and missed on again while the write-back result is held."""
    for number in range(16):
        bank, set_index = number % 8, first_set + number // 8
        tag = 0x900 + 8 * number
        own = leaf_index(bank, set_index, tag)
        case.write(own, 11, drain=True, mark=CASE_WRITE_BACK_FIRST if number == 0 else 0)
        case.write(own, 12, drain=True)
        for n in range(4):
            case.read(leaf_index(bank, set_index, tag + 1 + n), 0,
                      hold=HOLD_MAC if n == 0 else 0, hold_cycles=240)
        if number < 8:
            case.read(own, 11, gap=number)
        else:
            case.read(own, 11, trigger=EVENT_LEAF_SIGN, gap=number - 8)
        case.write(own, 12)
        case.read(own, 12, drain=True)


def case_parked_write(case, bank, first_set):
    """Replays to B move the line register to B while requests wait in the side register."""
    third = leaf_index(bank, first_set - 1, 0x9C0)
    for set_index in range(first_set - 1, first_set + 4):
        assert (bank, set_index) not in case.used_sets, (bank, set_index)
    for variant in range(2):
        own = leaf_index(bank, first_set + 2 * variant, 0x9C0)
        other = leaf_index(bank, first_set + 2 * variant + 1, 0x9C0)
        if variant == 1:
            case.read(third, 0, drain=True)
        case.write(other, 0, drain=True, mark=CASE_PARKED_WRITE if variant == 0 else 0)

        # fill the waiting list with writes and park a fifth
        if variant == 0:
            case.write(own, 0, drain=True, hold=HOLD_FILLS, hold_cycles=120, burst=7)
            for n in range(1, 5):
                case.write(own, n, burst=7)

        # write only in the last replay and park a write to C behind a read
        else:
            case.read(own, 0, drain=True, hold=HOLD_FILLS, hold_cycles=120)
            case.read(own, 1)
            case.read(own, 2)
            case.write(own, 3)
            case.read(own, 4)
            case.write(third, 5)

        case.read(other, 0, drain=True)
        for n in range(5):
            case.read(own, n)
    case.read(third, 5)


def case_queued_behind_parked(case, set_index):
    """Requests queued in the FIFO behind a parked write go ahead of the drain.

    In every bank a write puts X in the line register. A read of M misses
    with the fills held, three reads join it and a write to M is parked in
    the side register. Eight requests to M follow 3 cycles later and queue
    in the FIFO and at the port. After the replays the parked write issues
    and moves X to the write-back register while the FIFO still holds
    requests, which must issue one per cycle ahead of the drain.
    """
    for bank in range(8):
        line, own = leaf_index(bank, set_index, 0xA80), leaf_index(bank, set_index + 1, 0xA80)
        assert_fresh(case, [(bank, set_index), (bank, set_index + 1)])
        case.write(line, 1, drain=True, mark=CASE_QUEUED_BEHIND_PARKED if bank == 0 else 0)
        case.read(own, 0, drain=True, hold=HOLD_FILLS, hold_cycles=120)
        for slot in range(1, 4):
            case.read(own, slot)
        case.write(own, 4)
        for n in range(8):
            case.request(n % 2 == 0, line_address(own, 8 + n), gap=3 if n == 0 else 0, burst=1)


def bring_to_63(case, leaf, slot, key=None):
    for _ in range(63):
        case.write(leaf, slot, key=key)


def case_held_responses(case, bank, first_set):
    """An overflow with the re-encryption port held, then reads of the same bank."""
    page = leaf_index(bank, first_set, 0xA00)
    neighbours = [leaf_index(bank, first_set + 1 + n, 0xA01) for n in range(3)]
    for leaf in neighbours:
        case.write(leaf, 4)
    for number, hold_cycles in enumerate((0, 24, 80, 200)):
        bring_to_63(case, page, 30)
        case.write(page, 30, drain=True, hold=HOLD_REENC, hold_cycles=hold_cycles,
                   mark=CASE_HELD_RESPONSES if number == 0 else 0)
        for leaf in neighbours:
            case.read(leaf, 4)
        case.read(leaf_index(bank, first_set + 5, 0xA10 + number), 0)
        case.read(leaf_index((bank + 1) % 8, first_set, 0xA01), 0)
        case.read(page, 30)
        case.write(neighbours[0], 4)


def case_busy_overflow(case, bank, first_set):
    """A second overflowing write in the bank while a re-encryption is pending."""
    first, second = leaf_index(bank, first_set, 0xB00), leaf_index(bank, first_set + 1, 0xB01)
    bring_to_63(case, first, 8)
    bring_to_63(case, second, 9)
    # the second page cached: its write waits behind the busy overflow buffer
    case.write(first, 8, drain=True, hold=HOLD_REENC, hold_cycles=120, mark=CASE_BUSY_OVERFLOW)
    case.write(second, 9)
    case.read(second, 9)
    case.read(first, 8)
    case.write(second, 10)
    # the second page evicted: its overflowing write waits on its miss
    bring_to_63(case, first, 8)
    bring_to_63(case, second, 9)
    for n in range(5):
        case.read(leaf_index(bank, first_set + 1, 0xB10 + n), 0, drain=(n == 0))
    for gap in (0, 3):
        case.write(first, 8, drain=True, hold=HOLD_REENC, hold_cycles=120)
        case.read(second, 1, gap=gap)
        case.write(second, 9)
        case.read(second, 9)
        case.write(second, 10)
        bring_to_63(case, first, 8)
        bring_to_63(case, second, 9)
        for n in range(5):
            case.read(leaf_index(bank, first_set + 1, 0xB18 + 5 * gap + n), 0, drain=(n == 0))


def pattern_ids(case, base):
    """Two unused request IDs x and ~x, x near `base`."""
    for change in range(1 << 12):
        first = (base ^ change) & 0x1FFF
        ids = [first, first ^ 0x1FFF]
        if not any(n in case.used_ids for n in ids):
            for n in ids:
                case.used_ids.add(n)
            return ids
    raise AssertionError("no free request IDs")


def case_waiting_lists(case, key, id_mask, first_set, tag):
    """Requests wait in every entry of every bank, with an overflowing write among them.

    Each block sends one miss to each of five pages of a bank with the fills
    held, then four waiting requests per page, grouped by page. Waiting
    requests carry request IDs x and ~x, slots 21 and 42 and both write flags,
    and one page's waiting write overflows with `key`, so every bit of a waiting
    request is seen both ways at the ports. Only one page of a block overflows,
    and it is the last page answered before the requests behind it, so no
    response of another page is due before the overflow.
    """
    patterns = [[[pattern_ids(case, id_mask ^ (200 * bank + 40 * block + 5 * entry)) for entry in range(5)]
                 for block in range(5)] for bank in range(8)]
    for bank in range(8):
        pages = [leaf_index(bank, first_set, tag + n) for n in range(4)]
        pages.append(leaf_index(bank, first_set + 1, tag + 4))
        evictors = [leaf_index(bank, first_set, tag + 8 + n) for n in range(5)]
        evictors += [leaf_index(bank, first_set + 1, tag + 16 + n) for n in range(5)]
        for block in range(5):
            overflowing = pages[block]
            position = (bank + block) % 4

            # the overflowing page at 63 on line 63, every page with lines 21 and 42 apart
            bring_to_63(case, overflowing, 63)
            for page in pages:
                case.write(page, 21)
                case.write(page, 42)
                case.write(page, 42)
            for n, leaf in enumerate(evictors):
                case.read(leaf, 0, drain=(n in (0, 5)))

            # one miss per entry, then waiting requests page by page
            for entry, page in enumerate(pages):
                case.read(page, 21, drain=(entry == 0),
                          hold=HOLD_FILLS if entry == 0 else 0, hold_cycles=300,
                          mark=CASE_WAITING_LISTS if bank == 0 and block == 0 and entry == 0 else 0)
            for entry, page in enumerate(pages):
                ids = list(patterns[bank][block][entry])
                for slot_position in range(4):
                    if page == overflowing and slot_position == position:
                        case.write(page, 63, key=key)
                        continue
                    request_id = ids.pop(0) if ids else None
                    kind = (slot_position + entry + block) % 3
                    if kind == 0:
                        case.write(page, 21, key=key ^ 0x3F, request_id=request_id)
                    elif kind == 1:
                        case.write(page, 42, key=key, request_id=request_id)
                    else:
                        case.read(page, 42, key=key ^ 0x3F, request_id=request_id)
            # past the waiting list of the last entry, into the side register
            case.write(pages[4], 21)
            case.read(pages[4], 21)
            for page in pages:
                case.read(page, 21, drain=(page == pages[0]))
                case.read(page, 42)


def case_replacement(case, sets):
    """Victim choice in fresh sets of every bank, each request alone in flight."""
    plru = ref.ReplacementModel()
    orders = list(itertools.permutations(range(4)))
    for bank in range(8):
        for set_index in sets:
            assert (bank, set_index) not in case.used_sets, (bank, set_index)
    for bank in range(8):
        rng = random.Random(100 + bank)
        fills, stale, joined, walk = [[leaf_index(bank, s, 0x3C0 + 8 * n + bank) for n in range(7)] for s in sets]

        # empty ways first, then every touch order before a miss
        for way, leaf in enumerate(fills[:4]):
            case.predicted(plru, (way + bank) % 2 == 0, leaf, way + 1,
                           mark=CASE_REPLACEMENT if bank == 0 and way == 0 else 0)
        for leaf in fills[:4]:
            case.predicted(plru, False, leaf, 1)
        for number in range(3):
            for way in orders[(7 * bank + 5 * number) % 24]:
                case.predicted(plru, (way + number) % 3 == 0, plru.state(fills[0])["ways"][way], 9)
            case.predicted(plru, number % 2 == 1, fills[4 + number], 2)
        for leaf in fills:
            case.predicted(plru, False, leaf, 9)

        # the way of the last free entry is the victim
        for leaf in stale[:4]:
            case.predicted(plru, True, leaf, 3)
        case.predicted(plru, False, stale[2], 3)
        case.predicted(plru, False, stale[0], 3)
        case.predicted(plru, True, stale[4], 4)
        for leaf in (stale[3], stale[1], stale[5], stale[2]):
            case.predicted(plru, False, leaf, 3)

        # requests that join a miss leave the tree alone
        for leaf in joined[:4]:
            case.predicted(plru, bank % 2 == 1, leaf, 5)
        case.predicted(plru, False, joined[2], 5)
        case.predicted(plru, True, joined[4], 5, install=False)
        for n in range(2 + bank % 2):
            assert plru.access(joined[4], n == 0)[0] == "join"
            case.misses_predicted += 1
            case.request(n == 0, line_address(joined[4], 6 + n))
        plru.install()
        for leaf in (joined[5], joined[6], joined[3], joined[1]):
            case.predicted(plru, True, leaf, 5)

        # a random walk over six leaves of one set
        for _ in range(24):
            case.predicted(plru, rng.random() < 0.5, rng.choice(walk[:6]), rng.randrange(64))


def case_five_entries(case, sets):
    """Five misses of one bank outstanding, with dirty or clean victims, then one more miss.

    Four misses to set A and one to set B take the five entries while the
    fills or the verify results are held. After the first leaf's fill or
    verify result, a miss with a dirty victim in set C takes the entry that
    freed while the later entries still hold their victims. Every leaf
    carries its own written lines, so a node that lands in the wrong entry
    or buffer reads back wrong.
    """
    patterns = ((True, True, HOLD_FILLS, EVENT_LEAF_FILL), (False, True, HOLD_MAC, EVENT_LEAF_VERIFY),
                (True, False, HOLD_FILLS, EVENT_LEAF_VERIFY), (False, False, HOLD_MAC, EVENT_LEAF_FILL))
    for number, (dirty_a, dirty_b, hold, event) in enumerate(patterns):
        set_a, set_b, set_c = sets[3 * number:3 * number + 3]
        for bank in range(8):
            tag = 0xE00 + 0x40 * number + 8 * bank
            residents_a = [leaf_index(bank, set_a, tag + n) for n in range(4)]
            residents_b = [leaf_index(bank, set_b, tag + n) for n in range(4)]
            residents_c = [leaf_index(bank, set_c, tag + n) for n in range(4)]
            newcomers = [leaf_index(bank, set_a, tag + 4 + n) for n in range(4)]
            newcomers.append(leaf_index(bank, set_b, tag + 4))
            late = leaf_index(bank, set_c, tag + 4)
            everything = residents_a + residents_b + residents_c + newcomers + [late]
            slots = {leaf: (5 * n + bank + number) % 64 for n, leaf in enumerate(everything)}
            for n, leaf in enumerate(residents_a + residents_b + residents_c):
                dirty = dirty_a if n < 4 else dirty_b if n < 8 else True
                case.request(dirty, line_address(leaf, slots[leaf]), drain=(n == 0))
            for n, leaf in enumerate(newcomers):
                case.request(n % 2 == 0, line_address(leaf, slots[leaf]), drain=(n == 0),
                             hold=hold if n == 0 else 0, hold_cycles=240,
                             mark=CASE_FIVE_ENTRIES if number == 0 and bank == 0 and n == 0 else 0)
            case.request(True, line_address(newcomers[4], slots[newcomers[4]]))
            case.write(late, slots[late], trigger=event, gap=(5 * bank + 3 * number) % 24)
            for leaf in everything:
                case.read(leaf, slots[leaf], drain=(leaf == everything[0]))


# misses kept in flight together

def modelled(case, plru, write, leaf, slot, **kwargs):
    """A request whose effect on the victim choice the generator follows; (kind, victim, dirty)."""
    outcome = plru.access(leaf, write)
    case.request(write, line_address(leaf, slot), **kwargs)
    return outcome


def assert_fresh(case, places):
    for place in places:
        assert place not in case.used_sets, place


def give_counters(case, plru, targets, reader_tag):
    """Write each target on a line of its own, then evict it dirty with clean reads.

    `targets` maps (bank, set) to at most three leaves, with at most five sets
    in a bank. DRAM then holds a distinct counter for every target, and each
    set holds four clean leaves, so a later miss to a target has a clean
    victim and a fill that lands in the wrong entry reads back wrong. Returns
    the written line of each target.
    """
    slots, count = {}, {}
    depth = max(len(leaves) for leaves in targets.values())
    for level in range(depth):
        first = True
        for (bank, set_index), leaves in sorted(targets.items()):
            if level < len(leaves):
                slot = (7 * count.get(bank, 0) + 3 * bank + 1) % 64
                count[bank] = count.get(bank, 0) + 1
                slots[leaves[level]] = slot
                modelled(case, plru, True, leaves[level], slot, drain=first)
                first = False
        plru.install()

    # four reads per set sent back to back claim every way, so all residents leave
    by_bank = {}
    for bank, set_index in sorted(targets):
        by_bank.setdefault(bank, []).append(set_index)
    for position in range(max(len(sets) for sets in by_bank.values())):
        first = True
        for bank, sets in sorted(by_bank.items()):
            if position < len(sets):
                for n in range(4):
                    modelled(case, plru, False, leaf_index(bank, sets[position], reader_tag + n), 0, drain=first)
                    first = False
        plru.install()
    for (bank, set_index), leaves in targets.items():
        state = plru.state(leaf_index(bank, set_index, 0))
        assert not any(state["dirty"]) and not set(leaves) & set(state["ways"]), (bank, set_index)
    return slots


def miss_block(case, plru, order, slots, holds=(), mark=0, rate=False, gap=None):
    """Misses with clean or invalid victims sent back to back; holds[n] is the hold of request n.

    The first request waits until nothing is in flight, or `gap` cycles when given.
    """
    for n, leaf in enumerate(order):
        kind, _, dirty = plru.access(leaf, False)
        assert kind == "miss" and not dirty, (hex(leaf), kind)
        hold, hold_cycles = holds[n] if n < len(holds) else (0, 0)
        case.read(leaf, slots.get(leaf, 0), drain=(n == 0 and gap is None), gap=gap if n == 0 and gap else 0,
                  hold=hold, hold_cycles=hold_cycles, mark=mark if n == 0 else 0, rate=rate)


def warm_path(case, plru, leaf):
    """A miss alone in flight that leaves the leaf's ancestors in the slots."""
    kind, _, dirty = modelled(case, plru, False, leaf, 0, drain=True)
    assert kind == "miss" and not dirty
    plru.install()


def block_order(tag, sets_of_bank, banks=range(8)):
    """Leaves of every bank's sets, entry by entry, so every bank fills its entries at the same pace."""
    order = []
    for position in range(FILL_ENTRIES):
        for bank in banks:
            order.append(leaf_index(bank, sets_of_bank(bank)[position], tag))
    return order


def case_write_back_loaded(case, first_set):
    """A dirty leaf evicted and requested again at once while fetches of other banks are in flight.

    The other banks miss under the same level-1 node with their fills or
    their MAC results held, then four misses to the leaf's set evict it, and
    the leaf is requested again 0 to 3 cycles later or after its
    sign-and-write-back request.
    """
    for number in range(16):
        bank, row = number % 8, number // 8
        tag = 0x3A0 + 8 * number
        own_set, load_set = first_set + row, first_set + 2 + row
        own = leaf_index(bank, own_set, tag)
        assert_fresh(case, [(bank, own_set)])
        case.write(own, 13, drain=True, mark=CASE_WRITE_BACK_LOADED if number == 0 else 0)
        case.write(own, 14, drain=True)
        others = [(bank + 1 + n) % 8 for n in range(5)]
        for n, other in enumerate(others):
            case.read(leaf_index(other, load_set, tag), 2,
                      hold=(HOLD_FILLS if number % 2 == 0 else HOLD_MAC) if n == 0 else 0, hold_cycles=160)
        for n in range(4):
            case.read(leaf_index(bank, own_set, tag + 1 + n), 0)
        if row == 0:
            case.read(own, 13, gap=number % 4)
        else:
            case.read(own, 13, trigger=EVENT_LEAF_SIGN, gap=number % 4)
        case.write(own, 14)
        case.read(own, 13, drain=True)


def case_join_in_flight(case, tag, group):
    """Requests to leaves whose fetches are in flight, while every entry of every bank is busy."""
    plru = ref.ReplacementModel()
    base = 8 * group
    free = {bank: [set_index for set_index in range(base, base + 8) if (bank, set_index) not in case.used_sets]
            for bank in range(8)}
    assert all(len(free[bank]) >= FILL_ENTRIES for bank in range(8)) and len(free[1]) > FILL_ENTRIES, free
    sets = lambda bank: free[bank][:FILL_ENTRIES]
    rng = random.Random(tag)

    # the fills held while two or three requests join each fetch
    warm_path(case, plru, leaf_index(1, free[1][FILL_ENTRIES], tag))
    order = block_order(tag, sets)
    miss_block(case, plru, order, {}, holds=[(HOLD_FILLS, 300)], mark=CASE_JOIN_IN_FLIGHT)
    joiners = [(leaf, n) for leaf in order for n in range(2 + (leaf >> 3) % 2)]
    rng.shuffle(joiners)
    for leaf, n in joiners:
        kind, _, _ = modelled(case, plru, n != 1, leaf, 10 + (n % 2))
        assert kind == "join"
    plru.install()
    for leaf in order:
        case.read(leaf, 10, drain=(leaf == order[0]))
        case.read(leaf, 11)

    # one request to each leaf near the fill of some leaf of the block, with dirty victims
    case.read(leaf_index(1, free[1][FILL_ENTRIES], tag + 1), 0, drain=True)
    order = block_order(tag + 1, sets)
    for leaf in order:
        case.read(leaf, 12, drain=(leaf == order[0]))
    for n, leaf in enumerate(order):
        case.write(leaf, 12, trigger=EVENT_LEAF_FILL, gap=n % 6)
    for leaf in order:
        case.read(leaf, 12, drain=(leaf == order[0]))


def case_sibling_eviction(case, plru, bank, tag, group, spacing, mark):
    """A sibling of leaves being fetched is evicted dirty, and slot 1 moves on while they are in flight.

    Leaves under one level-1 node in the seven other banks miss with their
    fills held. Then a miss evicts a dirty leaf under the same node, which
    increments its minor in slot 1, and the miss itself takes a leaf under
    another node into slot 1. The held leaves must verify with their own
    counters, and the evicted leaf with its new one.
    """
    base = 8 * group
    targets = {(other, base + 2 + n): [leaf_index(other, base + 2 + n, tag)]
               for other in range(8) if other != bank for n in range(2)}
    slots = give_counters(case, plru, targets, tag + 0x40)
    sibling = leaf_index(bank, base + 1, tag)
    modelled(case, plru, True, sibling, 20, drain=True)
    plru.install()
    filler = tag + 0x50
    state = plru.state(sibling)
    while plru.victim(state) != state["ways"].index(sibling):
        modelled(case, plru, False, leaf_index(bank, base + 1, filler), 0, drain=True)
        plru.install()
        filler += 1
    warm_path(case, plru, leaf_index(bank, base + 4, tag))
    order = [leaf_index(other, base + 2 + n, tag) for n in range(2) for other in range(8) if other != bank]
    miss_block(case, plru, order, slots, holds=[(HOLD_FILLS, 300)], mark=mark)
    kind, victim, dirty = modelled(case, plru, False, leaf_index(bank, base + 1, filler), 0, gap=spacing)
    assert kind == "miss" and victim == sibling and dirty
    plru.install()
    modelled(case, plru, False, sibling, 20, drain=True)
    for leaf in order:
        modelled(case, plru, False, leaf, slots[leaf])
    plru.install()


def case_level1_overflow(case, plru, bank, tag, group):
    """A level-1 minor overflows while leaf fetches under the same node are in flight.

    One leaf is evicted dirty 64 times, each request alone. Before the last
    eviction, leaves under the same node in the other banks miss with their
    fills held, so the re-MAC of the node's children is due while their
    fetches are outstanding. Every child of the node is read afterwards,
    with slot 1 moving to a node of another major while half of them are
    being fetched.
    """
    base = 8 * group
    child = leaf_index(bank, base + 1, tag)
    filler = tag + 0x40
    order = [leaf_index(other, base + 2 + n, tag) for n in range(2) for other in range(8) if other != bank]
    for eviction in range(64):
        modelled(case, plru, True, child, eviction % 64, drain=True)
        plru.install()
        state = plru.state(child)
        while plru.victim(state) != state["ways"].index(child):
            modelled(case, plru, False, leaf_index(bank, base + 1, filler), 0, drain=True)
            plru.install()
            filler += 1
        last = eviction == 63
        if last:
            warm_path(case, plru, leaf_index(bank, base + 4, tag))
            miss_block(case, plru, order, {}, holds=[(HOLD_FILLS, 400)], mark=CASE_L1_OVERFLOW_IN_FLIGHT)
        kind, victim, dirty = modelled(case, plru, False, leaf_index(bank, base + 1, filler), 0, drain=not last)
        assert kind == "miss" and victim == child and dirty
        plru.install()
        filler += 1

    # Half the children, whose parent now has major 1, with their fills held,
    # then misses under another node of major 0, so slot 1 changes under them.
    children = [((child >> 6) << 6) | n for n in range(64)]
    for n, leaf in enumerate(children[:32]):
        case.read(leaf, n, drain=(n == 0), hold=HOLD_FILLS if n == 0 else 0, hold_cycles=300)
    for other in range(8):
        case.read(leaf_index(other, base + 5, tag + 1), 0)
    for n, leaf in enumerate(children[32:]):
        case.read(leaf, 32 + n)


def case_enable_cleared(case, tag, group):
    """ENABLE cleared while every entry of every bank fetches, and set again once all is answered.

    Forty misses, with their fills and then their MAC results held, and a
    write joining each of them are accepted before sync point 3, where the
    testbench clears ENABLE. The requests from sync point 3 on are offered
    while ENABLE is low and taken once it is set again, and sync point 4
    follows them.
    """
    plru = ref.ReplacementModel()
    base = 8 * group
    free = {bank: [set_index for set_index in range(base, base + 8) if (bank, set_index) not in case.used_sets]
            for bank in range(8)}
    assert all(len(free[bank]) >= FILL_ENTRIES for bank in range(8)), free
    spare = min(bank for bank in range(8) if len(free[bank]) > FILL_ENTRIES)
    sets = lambda bank: free[bank][:FILL_ENTRIES]

    # forty misses held in flight, each joined by a write to another line
    warm_path(case, plru, leaf_index(spare, free[spare][FILL_ENTRIES], tag))
    order = block_order(tag, sets)
    slots = {leaf: (3 * n + 1) % 64 for n, leaf in enumerate(order)}
    holds = [(HOLD_FILLS, 600)] + [(0, 0)] * (len(order) - 2) + [(HOLD_MAC, 800)]
    miss_block(case, plru, order, slots, holds=holds, mark=CASE_ENABLE_CLEARED)
    for leaf in order:
        kind, _, _ = modelled(case, plru, True, leaf, (slots[leaf] + 32) % 64)
        assert kind == "join"
    plru.install()

    # after ENABLE is set again: hits on every leaf, then misses under another level-1 node
    case.sync(3)
    first = len(case.entries)
    for leaf in order:
        case.read(leaf, (slots[leaf] + 32) % 64)
        case.read(leaf, slots[leaf])
    for n, leaf in enumerate(block_order(tag + 1, sets)):
        case.write(leaf, (5 * n + 2) % 64)
    case.params[P_EXPECT + 3] = len(case.entries) - first
    case.sync(4)


def case_idle_status(case, set_index, tag):
    """Requests in flight with the fetch and MAC ports quiet, for reads of STATUS.IDLE.

    Eight leaves under one level-1 node, one in each bank, miss alone and
    leave that node in slot 1. From sync point 2 each is read again while the
    testbench holds cnt_rsp_ready low, so the hits wait at the port. From
    sync point 3 a sibling misses alone while the testbench holds the fills,
    so its leaf fetch is the only request at the ports.
    """
    leaves = [leaf_index(bank, set_index, tag) for bank in range(8)]
    sibling = leaf_index(3, set_index + 1, tag)
    assert sibling >> 6 == leaves[0] >> 6
    assert_fresh(case, [(bank, set_index) for bank in range(8)] + [(3, set_index + 1)])
    for n, leaf in enumerate(leaves):
        case.read(leaf, n, drain=True, mark=CASE_IDLE_STATUS if n == 0 else 0)
    case.sync(2)
    for n, leaf in enumerate(leaves):
        case.read(leaf, n, drain=(n == 0))
    case.sync(3)
    case.read(sibling, 0, drain=True)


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

    # requests queued in the FIFO behind a parked write
    case_queued_behind_parked(case, 40)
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

    # back-to-back writes to one leaf just after the line register took another leaf
    for n in range(2):
        other = leaf_index(3, 21 + 8 * n, 0x12 + n)
        case.write(other, n, drain=True, mark=CASE_NODE_CHANGE if n == 0 else 0)
        for m in range(12):
            case.write(leaf, 30 + m % 4, drain=(m == 0), burst=5 + n)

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

    # directed cases of the bank pipeline model
    case_replay_overtaken(case, 36)
    case_claimed_hit(case, 20)
    case_stale_dirty(case, 24)
    case_claim_replay(case, 44)
    case_parked_write(case, 2, 28)

    # victim choice, with MISS_COUNT read before and after
    case.sync(1)
    before = case.misses_predicted
    case_replacement(case, (54, 55, 56, 57))
    case.params[P_EXPECT + 2] = case.misses_predicted - before
    case.sync(2)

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

    # every entry busy and the side register full, and write-backs ahead of fetches
    case_side_register(case, 56)
    case_write_back_first(case, 4)

    # write-back before fetch and requests joining fetches, with many fetches in flight
    case_write_back_loaded(case, 36)
    case_join_in_flight(case, 0x3D0, 2)

    # random misses over a few sets
    tags = [0x0A0, 0x2A1, 0x4A2, 0x6A3, 0x8A4, 0xAA5]
    for _ in range(120):
        leaf = leaf_index(rng.randrange(8), rng.randrange(2), rng.choice(tags))
        case.request(rng.random() < 0.6, line_address(leaf, rng.randrange(64)), gap=rng.choice([0, 0, 3]))

    # ENABLE cleared with every entry of every bank fetching
    case_enable_cleared(case, 0x5C8, 3)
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
    # held responses, a busy overflow buffer and overflows waiting in every entry
    case_held_responses(case, 6, 10)
    case_busy_overflow(case, 1, 20)
    case_five_entries(case, tuple(range(32, 44)))
    case.readback(limit=80)

    # STATUS.IDLE with responses held at the port, then with a leaf fetch held
    case_idle_status(case, 48, 0x5A0)
    assert len(case.reenc) == 8 + 4 + 6, len(case.reenc)
    return case


def run_overflow_l1():
    case = Case("overflow_l1", 15, 0x00100000)
    rng = case.rng
    leaf = leaf_index(1, 3, 0x0A1)
    first_child = (leaf >> 6) << 6
    # a corrupt sibling fails in the re-MAC and stays failing
    corrupt_child = first_child + ((leaf + 17) & 63)
    case.corrupt_node(0, corrupt_child)
    groups = [[leaf_index(1, 3, 0x0B0 + n) for n in range(5)],
              [leaf_index(1, 3, 0x0C0 + n) for n in range(5)]]

    # evict one dirty leaf 70 times
    for round_number in range(70):
        case.write(leaf, rng.randrange(64))
        for n, other in enumerate(groups[round_number % 2]):
            case.read(other, rng.randrange(64), drain=(n == 0))

    # read every child of its level-1 node
    case.sync(1)
    for child in range(64):
        case.read(first_child + child, child, mark=CASE_REMAC_CORRUPT if child == 0 else 0)
    case.readback()

    # changes of the parent counter while leaf fetches are in flight
    plru = ref.ReplacementModel()
    assert_fresh(case, [(bank, set_index) for bank in range(8) for set_index in range(8, 32)])
    case_sibling_eviction(case, plru, 5, 0x1C7, 2, 0, CASE_SIBLING_EVICTION)
    case_sibling_eviction(case, plru, 2, 0x1CB, 3, 30, 0)
    case_level1_overflow(case, plru, 6, 0x1E3, 1)
    case.sync(2)
    case.read(leaf, 0, drain=True)
    assert not case.reenc
    return case


def run_overflow_root():
    case = Case("overflow_root", 16, 0x02000000)
    rng = case.rng
    group_a = [leaf_index(3, 12, (5 << 9) | n) for n in range(4)]
    group_b = [leaf_index(3, 12, (9 << 9) | n) for n in range(4)]

    # corrupt siblings at levels 1 to 3 of group A's path
    level2 = group_a[0] >> 12
    level1 = group_a[0] >> 6
    case.corrupt_node(3, 7)
    case.corrupt_node(2, (level2 & ~63) | ((level2 + 7) & 63))
    case.corrupt_node(1, (level1 & ~63) | ((level1 + 2) & 63))

    # evict dirty paths under two level-3 nodes in turn
    for _ in range(20):
        for leaf in group_a + group_b:
            case.write(leaf, rng.randrange(64))

    # read under every child of the root and every sibling of the path's nodes
    case.sync(1)
    for top in range(64):
        case.read((top << 18) | (top << 3) | (top % 8), top, mark=CASE_REMAC_CORRUPT if top == 0 else 0)
    for child in range(64):
        case.read((((level2 & ~63) | child) << 12) | (child << 3) | 2, child)
    for child in range(64):
        case.read((((level1 & ~63) | child) << 6) | child, child)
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

    # overflowing writes waiting in every entry of every bank
    case_waiting_lists(case, 0x15, 0x0AAA, 24, 0xD00)
    case.readback()
    assert len(case.reenc) == 40, len(case.reenc)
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
    case_waiting_lists(case, 0x2A, 0x1555, 24, 0xC00)

    # forty fills held, then let in while the MAC results are still held
    plru = ref.ReplacementModel()
    tag, sets = 0x3E5, [40 + n for n in range(FILL_ENTRIES)]
    assert_fresh(case, [(bank, set_index) for bank in range(8) for set_index in range(40, 48)])
    slots = give_counters(case, plru, {(bank, set_index): [leaf_index(bank, set_index, tag)]
                                       for bank in range(8) for set_index in sets}, 0x3F0)
    case.sync(1)
    warm_path(case, plru, leaf_index(0, 47, tag))
    miss_block(case, plru, block_order(tag, lambda bank: sets), slots,
               holds=[(HOLD_FILLS, 400), (HOLD_MAC, 1000)], mark=CASE_FORTY_FILLS)
    case.sync(2)
    case.readback(limit=150)
    assert len(case.reenc) >= 42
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
    sets = [16 + n for n in range(FILL_ENTRIES)]
    for phase in range(4):
        if phase:
            case.new_phase([0x00200000, 0x31000000, 0x00000003, 0x7FFF0000][phase])
        if phase == 3:
            # the same banks and entries again, so the tags of the lost fetches come back
            plru = ref.ReplacementModel()
            warm_path(case, plru, leaf_index(0, 23, 0x3C1))
            for leaf in block_order(0x3C1, lambda bank: sets):
                case.write(leaf, (leaf >> 3) % 64)
        random_traffic(case, 100, tags, (0, 1))
        if phase == 2:
            # every entry of every bank fetching when the reset hits, with long latencies
            case.sync(1)
            plru = ref.ReplacementModel()
            warm_path(case, plru, leaf_index(0, 23, 0x3C1))
            miss_block(case, plru, block_order(0x3C1, lambda bank: sets), {}, mark=CASE_RESET_IN_FLIGHT)
            case.params[P_EXPECT + 4] = phase + 1
        if phase < 3:
            case.reset_point()
            random_traffic(case, 60, tags, (0, 1))
    case.readback(limit=100)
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

    # traffic that runs across the register resets of the last phase
    random_traffic(case, 700, tags + [0x857], (0, 1, 2), gaps=(0, 1, 2, 3))
    case.readback(limit=40)
    assert not case.reenc
    return case


def run_outstanding():
    case = Case("outstanding", 23, 0x00C00000)
    plru = ref.ReplacementModel()
    rounds = 3
    tags = [0x2C1 + 2 * number for number in range(rounds)]

    # Banks 0 to 3 miss under level-1 node (tag, sets 0 to 7) and banks 4 to 7
    # under (tag, sets 8 to 15). Four sets of each bank hold clean leaves, and
    # the fifth set of a round is empty.
    def prepared(bank):
        return [(0 if bank < 4 else 8) + n for n in range(4)]

    def round_sets(number):
        return lambda bank: prepared(bank) + [(4 if bank < 4 else 12) + number]

    assert_fresh(case, [(bank, set_index) for bank in range(8) for set_index in range(16)])
    slots = give_counters(case, plru, {(bank, set_index): [leaf_index(bank, set_index, tag) for tag in tags]
                                       for bank in range(8) for set_index in prepared(bank)}, 0x6E0)

    # Every bank's entries busy at once, three times. The top grants the
    # banks' jobs round robin, so the second node's misses come 120 cycles
    # later, when the first node's leaf fetches have been issued. Otherwise
    # slot 1 would change between the misses of one bank, each change costing
    # a DRAM and a MAC latency.
    case.sync(1)
    measured = 0
    for number, tag in enumerate(tags):
        warm_path(case, plru, leaf_index(0, 7, tag))
        for half, banks in enumerate((range(4), range(4, 8))):
            order = block_order(tag, round_sets(number), banks)
            miss_block(case, plru, order, slots, mark=CASE_OUTSTANDING if number + half == 0 else 0, rate=True,
                       gap=120 if half else None)
            measured += len(order)
        plru.install()
        measured += 1
    case.params[P_EXPECT + 1] = measured
    case.sync(2)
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
    "outstanding": run_outstanding,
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
