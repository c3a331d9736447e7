"""Taurage-ICC reference model"""

LEVELS = 4
FANOUT = 64
LEAF_COUNT = 1 << 24
LEVEL_OFFSET = (0, 1 << 24, (1 << 24) + (1 << 18), (1 << 24) + (1 << 18) + (1 << 12))
LEVEL_SIZE = (1 << 24, 1 << 18, 1 << 12, 64)

MASK6 = 0x3F
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1

MAC_KEY = 0x5A17_C0DE_0BAD_F00D
MAC_MULT = 0x9E37_79B9_7F4A_7C15


# geometry

def leaf_of(byte_address):
    """Leaf index and slot of a channel byte address."""
    line = (byte_address >> 6) & ((1 << 30) - 1)
    return line >> 6, line & MASK6


def bank_of(leaf):
    return leaf & 7


def set_of(leaf):
    return (leaf >> 3) & MASK6


def tag_of(leaf):
    return leaf >> 9


def leaf_address(bank, set_index, tag, slot=0):
    """Byte address of line `slot` of the leaf at (bank, set, tag)."""
    leaf = (tag << 9) | (set_index << 3) | bank
    return (leaf << 12) | (slot << 6)


def parent(level, index):
    return level + 1, index >> 6


def ancestor(leaf, level):
    return leaf >> (6 * level)


def node_address(dram_base, level, index):
    return (dram_base + LEVEL_OFFSET[level] + index) & MASK32


def decode_address(dram_base, address):
    """(level, index) of a node line address, or None outside the tree."""
    offset = (address - dram_base) & MASK32
    for level in range(LEVELS - 1, -1, -1):
        if LEVEL_OFFSET[level] <= offset < LEVEL_OFFSET[level] + LEVEL_SIZE[level]:
            return level, offset - LEVEL_OFFSET[level]
    return None


# node layout

def pack_counters(major, minors):
    """448-bit counter field of a MAC request."""
    value = (major & MASK64) << 384
    for i, minor in enumerate(minors):
        value |= (minor & MASK6) << (6 * i)
    return value


def unpack_counters(value):
    major = (value >> 384) & MASK64
    minors = [(value >> (6 * i)) & MASK6 for i in range(FANOUT)]
    return major, minors


def pack_node(major, minors, mac):
    node = 0
    for q in range(4):
        for i in range(16):
            node |= (minors[16 * q + i] & MASK6) << (128 * q + 6 * i)
    node |= (major & MASK32) << 96
    node |= ((major >> 32) & MASK32) << 224
    node |= (mac & MASK32) << 352
    node |= ((mac >> 32) & MASK32) << 480
    return node


def unpack_node(node):
    minors = [(node >> (128 * (i // 16) + 6 * (i % 16))) & MASK6 for i in range(FANOUT)]
    major = ((node >> 96) & MASK32) | (((node >> 224) & MASK32) << 32)
    mac = ((node >> 352) & MASK32) | (((node >> 480) & MASK32) << 32)
    return major, minors, mac


# MAC engine function of the testbench

def _mix(value):
    value = (value * MAC_MULT) & MASK64
    return value ^ (value >> 29)


def mac(address, parent_major, parent_minor, counters):
    """Keyed 64-bit MAC of a node line address, parent counter and 448-bit counters."""
    value = _mix(MAC_KEY ^ (address & MASK32))
    value = _mix(value ^ (parent_major & MASK64))
    value = _mix(value ^ (parent_minor & MASK6))
    for word in range(7):
        value = _mix(value ^ ((counters >> (64 * word)) & MASK64))
    return value


def initial_node(address):
    """Node with zero counters, signed with a zero parent counter."""
    zeros = [0] * FANOUT
    return pack_node(0, zeros, mac(address, 0, 0, pack_counters(0, zeros)))


def mac_request(operation, tag, address, parent_major, parent_minor, counters):
    return ((operation & 3) << 558) | ((tag & 0xFF) << 550) | ((address & MASK32) << 518) \
        | ((parent_major & MASK64) << 454) | ((parent_minor & MASK6) << 448) | counters


# counter port

def counter_request(write, key, request_id, byte_address):
    return ((1 if write else 0) << 55) | ((key & MASK6) << 49) | ((request_id & 0x1FFF) << 36) \
        | (byte_address & ((1 << 36) - 1))


def counter_response(error, request_id, major, minor):
    if error:
        return (1 << 83) | ((request_id & 0x1FFF) << 70)
    return ((request_id & 0x1FFF) << 70) | ((major & MASK64) << 6) | (minor & MASK6)


def reenc_transfers(page, key, old_major, old_minors):
    """The five 100-bit transfers of one page re-encryption request."""
    transfers = [((page & 0xFFFFFF) << 73) | ((key & MASK6) << 67) | (old_major & MASK64)]
    for n in range(1, 5):
        beat = n << 97
        for i in range(16):
            beat |= (old_minors[16 * (n - 1) + i] & MASK6) << (6 * i)
        transfers.append(beat)
    return transfers


class Leaf:
    def __init__(self):
        self.major = 0
        self.minors = [0] * FANOUT


class CounterModel:
    """Counters of every leaf as seen at the counter port.

    Requests are applied in acceptance order, which is the order the
    testbench offers them. A request below a node in `failing` (a set of
    (level, index) pairs) answers with an integrity error and changes nothing.
    """

    def __init__(self):
        self.leaves = {}
        self.failing = set()
        self.overflows = []

    def reset(self):
        self.leaves = {}
        self.failing = set()

    def leaf(self, index):
        if index not in self.leaves:
            self.leaves[index] = Leaf()
        return self.leaves[index]

    def peek(self, byte_address):
        index, slot = leaf_of(byte_address)
        leaf = self.leaf(index)
        return leaf.major, leaf.minors[slot]

    def apply(self, write, key, request_id, byte_address):
        """Response word and overflow record (or None) of one request."""
        index, slot = leaf_of(byte_address)
        if any((index >> (6 * level)) == node for level, node in self.failing):
            return counter_response(True, request_id, 0, 0), None
        leaf = self.leaf(index)
        overflow = None
        if write:
            if leaf.minors[slot] == MASK6:
                overflow = {
                    "page": index,
                    "key": key,
                    "id": request_id,
                    "transfers": reenc_transfers(index, key, leaf.major, leaf.minors),
                }
                self.overflows.append(overflow)
                leaf.major = (leaf.major + 1) & MASK64
                leaf.minors = [0] * FANOUT
            else:
                leaf.minors[slot] += 1
        return counter_response(False, request_id, leaf.major, leaf.minors[slot]), overflow


class ReplacementModel:
    """Ways, dirty bits and pseudo-LRU tree of the bank sets, as the interface
    specification's section Replacement states them.

    Requests are applied in acceptance order. A miss claims its victim way
    until `install` is called for it, so misses whose fills are held can be
    modelled. A set starts empty, as after a core reset.
    """

    def __init__(self):
        self.sets = {}
        self.pending = []

    def state(self, leaf):
        key = (bank_of(leaf), set_of(leaf))
        if key not in self.sets:
            self.sets[key] = {"ways": [None] * 4, "dirty": [False] * 4, "tree": 0, "claimed": [False] * 4}
        return self.sets[key]

    @staticmethod
    def touch(state, way):
        tree = state["tree"] & ~1
        tree |= 0 if way & 2 else 1
        bit = 4 if way & 2 else 2
        tree = (tree & ~bit) | (0 if way & 1 else bit)
        state["tree"] = tree

    @staticmethod
    def victim(state):
        eligible = [not claimed for claimed in state["claimed"]]
        for way in range(4):
            if eligible[way] and state["ways"][way] is None:
                return way
        if not any(eligible):
            return None
        tree = state["tree"]
        left_ok, right_ok = eligible[0] or eligible[1], eligible[2] or eligible[3]
        go_right = right_ok if tree & 1 else not left_ok
        if go_right:
            return 3 if (eligible[3] if tree & 4 else not eligible[2]) else 2
        return 1 if (eligible[1] if tree & 2 else not eligible[0]) else 0

    def access(self, leaf, write):
        """'hit', 'join' or 'miss', with the victim leaf (or None) and its dirty bit."""
        state = self.state(leaf)
        for record in self.pending:
            if record["leaf"] == leaf:
                record["write"] |= write
                return "join", None, False
        for way in range(4):
            if state["ways"][way] == leaf:
                assert not state["claimed"][way]
                self.touch(state, way)
                state["dirty"][way] |= write
                return "hit", None, False
        way = self.victim(state)
        assert way is not None, "no eligible way"
        old, dirty = state["ways"][way], state["dirty"][way]
        self.touch(state, way)
        state["claimed"][way] = True
        state["ways"][way] = None
        state["dirty"][way] = False
        self.pending.append({"leaf": leaf, "way": way, "write": write})
        return "miss", old, dirty and old is not None

    def install(self):
        """Install every pending miss in order; each replay touches its way."""
        for record in self.pending:
            state = self.state(record["leaf"])
            way = record["way"]
            self.touch(state, way)
            state["claimed"][way] = False
            state["ways"][way] = record["leaf"]
            state["dirty"][way] = record["write"]
        self.pending = []


def _self_test():
    minors = [(7 * i + 3) & MASK6 for i in range(FANOUT)]
    node = pack_node(0x1122334455667788, minors, 0x99AABBCCDDEEFF00)
    assert unpack_node(node) == (0x1122334455667788, minors, 0x99AABBCCDDEEFF00)
    assert unpack_counters(pack_counters(5, minors)) == (5, minors)
    assert decode_address(100, node_address(100, 2, 77)) == (2, 77)
    assert decode_address(100, 99) is None
    model = CounterModel()
    address = leaf_address(2, 5, 3, 9)
    for n in range(63):
        response, overflow = model.apply(True, 1, n, address)
        assert overflow is None and response & MASK6 == n + 1
    response, overflow = model.apply(True, 4, 63, address)
    assert overflow is not None and response & MASK6 == 0 and (response >> 6) & MASK64 == 1
    assert overflow["transfers"][0] & MASK64 == 0
    plru = ReplacementModel()
    leaves = [leaf_address(0, 1, tag) >> 12 for tag in range(6)]
    for way, leaf in enumerate(leaves[:4]):
        assert plru.access(leaf, True)[:2] == ("miss", None)
        plru.install()
        assert plru.state(leaf)["ways"][way] == leaf
    for leaf in (leaves[2], leaves[0]):
        assert plru.access(leaf, False)[0] == "hit"
    assert plru.access(leaves[4], False) == ("miss", leaves[3], True)


if __name__ == "__main__":
    _self_test()
    print("icc_ref self-test passed")
