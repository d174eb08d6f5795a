"""Reference model of the Perlite-ACL lookup and its register interface."""

LANES = 3
SUBTABLES = 32
BUCKETS = 256
WAYS = 2
CONTEXTS = 8

KEY_MASK = (1 << 160) - 1
WORD_MASK = 0xFFFF_FFFF

OKAY = 0
SLVERR = 2
DECERR = 3

OPCODE_RULE = 0
OPCODE_DESCRIPTOR = 1
OPCODE_COMMIT = 2
OPCODE_CLEAR = 3

# revision field of the ID register, bits 15:8
REVISIONS = {"1.0": 1, "1.1": 2}

ADDRESS_ID = 0x0000
ADDRESS_STATUS = 0x0004
ADDRESS_COMMAND = 0x0008
ADDRESS_LIST_COUNT = 0x000C
ADDRESS_RULE_KEY = 0x0040
ADDRESS_RULE_META = 0x0054
ADDRESS_DESC = 0x0080
ADDRESS_KEYS = 0x0100
ADDRESS_HITS = 0x0104
ADDRESS_MISSES = 0x0108
ADDRESS_PROBES = 0x0110
ADDRESS_WASTED = 0x0114

# staging registers in the order RULE_KEY0..4, RULE_META, DESC0..7
STAGING_ADDRESSES = [ADDRESS_RULE_KEY + 4 * n for n in range(5)] + [ADDRESS_RULE_META] + \
                    [ADDRESS_DESC + 4 * n for n in range(8)]


def rotate_left(value, amount):
    amount &= 31
    return ((value << amount) | (value >> (32 - amount))) & WORD_MASK if amount else value


class Descriptor:
    def __init__(self, mask=0, seed=0, base=0, size=0, max_prio=0, valid=False, reserved=0):
        self.mask = mask & KEY_MASK
        self.seed = seed & WORD_MASK
        self.base = base & 0xFF
        self.size = size & 0xF
        self.max_prio = max_prio & 0xFFFF
        self.valid = bool(valid)
        self.reserved = reserved & ((1 << 35) - 1)

    def pack(self):
        return (self.mask | (self.seed << 160) | (self.base << 192) | (self.size << 200) |
                (self.max_prio << 204) | (int(self.valid) << 220) | (self.reserved << 221))

    @classmethod
    def unpack(cls, word):
        return cls(mask=word & KEY_MASK, seed=(word >> 160) & WORD_MASK, base=(word >> 192) & 0xFF,
                   size=(word >> 200) & 0xF, max_prio=(word >> 204) & 0xFFFF, valid=(word >> 220) & 1,
                   reserved=word >> 221)

    def bucket_count(self):
        return 1 << min(self.size, 8)

    def buckets(self):
        return [(self.base + offset) % BUCKETS for offset in range(self.bucket_count())]


class Rule:
    def __init__(self, key=0, prio=0, rule=0, valid=True):
        self.key = key & KEY_MASK
        self.prio = prio & 0xFFFF
        self.rule = rule & 0x7FFF
        self.valid = bool(valid)

    def key_word(self):
        return self.key & ((1 << 128) - 1)

    def rest_word(self):
        return (self.key >> 128) | (self.prio << 32) | (self.rule << 48) | (int(self.valid) << 63)

    @classmethod
    def from_words(cls, key_word, rest_word):
        key = key_word | ((rest_word & WORD_MASK) << 128)
        return cls(key=key, prio=(rest_word >> 32) & 0xFFFF, rule=(rest_word >> 48) & 0x7FFF,
                   valid=(rest_word >> 63) & 1)


class Result:
    def __init__(self, hit=False, rule=0, prio=0):
        self.hit = bool(hit)
        self.rule = rule if hit else 0
        self.prio = prio if hit else 0

    def encode(self):
        return (int(self.hit) << 31) | (self.rule << 16) | self.prio

    def outranks(self, other):
        if not self.hit:
            return False
        if not other.hit:
            return True
        if self.prio != other.prio:
            return self.prio > other.prio
        return self.rule < other.rule

    def __eq__(self, other):
        return self.encode() == other.encode()

    def __hash__(self):
        return self.encode()

    def __repr__(self):
        return f"Result(hit={int(self.hit)}, rule={self.rule}, prio={self.prio})"


MISS = Result()


def bucket_index(key, descriptor):
    masked = key & descriptor.mask
    folded = 0
    for word in range(5):
        folded ^= (masked >> (32 * word)) & WORD_MASK
    rotated = rotate_left(folded, descriptor.seed & 31) ^ descriptor.seed
    hashed = 0
    for byte in range(4):
        hashed ^= (rotated >> (8 * byte)) & 0xFF
    size = min(descriptor.size, 8)
    return (descriptor.base + (hashed & ((1 << size) - 1))) % BUCKETS


def sort_list(descriptors):
    """Valid subtables of one copy in probe order: max_prio descending, then subtable ascending."""
    entries = [(number, d) for number, d in enumerate(descriptors) if d is not None and d.valid]
    entries.sort(key=lambda item: (-item[1].max_prio, item[0]))
    return entries


class LookupTrace:
    """Result of one key with the probe counts that the scheduling rules allow in each lane."""

    def __init__(self, result, low, high, violation):
        self.result = result
        self.low = low
        self.high = high
        self.violation = violation


def lookup(key, lane_lists, read_entry):
    """Best match of a key.

    lane_lists holds each lane's sorted list (from sort_list), read_entry(lane, way, bucket) returns a
    Rule or None.  The probe bounds follow the eligibility rules: a lane must complete every subtable
    whose max_prio is not below the result, and a third probe is issued only once the best match
    already has the final priority, provided that priority is found in the first two subtables of
    some lane.
    """
    best = MISS
    found = []
    violation = False
    for lane, entries in enumerate(lane_lists):
        for position, (number, descriptor) in enumerate(entries):
            masked = key & descriptor.mask
            index = bucket_index(key, descriptor)
            for way in range(WAYS):
                entry = read_entry(lane, way, index)
                if entry is None or not entry.valid or entry.key != masked:
                    continue
                if entry.prio > descriptor.max_prio:
                    violation = True
                candidate = Result(True, entry.rule, entry.prio)
                found.append((lane, position, candidate))
                if candidate.outranks(best):
                    best = candidate
    low = []
    high = []
    early = best.hit and any(position <= 1 and match.prio == best.prio for _, position, match in found)
    for entries in lane_lists:
        length = len(entries)
        if best.hit:
            needed = sum(1 for _, d in entries if d.max_prio >= best.prio)
        else:
            needed = length
        low.append(needed)
        high.append(max(min(2, length), needed) if early else length)
    return LookupTrace(best, low, high, violation)


class Perlite:
    """Architectural state: SRAM contents, active copies, sorted lists, staging registers."""

    def __init__(self, lanes=LANES, revision="1.0"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.lanes = lanes
        self.revision = revision
        self.descriptors = [[[None] * SUBTABLES for _ in range(2)] for _ in range(lanes)]
        self.entries = [[[None] * BUCKETS for _ in range(WAYS)] for _ in range(lanes)]
        self.active = [0] * lanes
        self.lists = [[] for _ in range(lanes)]
        self.busy = [False] * lanes
        self.staging = [0] * len(STAGING_ADDRESSES)

    # core reset
    def core_reset(self):
        self.active = [0] * self.lanes
        self.lists = [[] for _ in range(self.lanes)]
        self.busy = [False] * self.lanes
        self.staging = [0] * len(STAGING_ADDRESSES)

    # staged values
    def staged_key(self):
        value = 0
        for n in range(5):
            value |= self.staging[n] << (32 * n)
        return value

    def staged_rule(self):
        meta = self.staging[5]
        return Rule(key=self.staged_key(), prio=meta & 0xFFFF, rule=(meta >> 16) & 0x7FFF, valid=meta >> 31)

    def staged_descriptor(self):
        value = 0
        for n in range(8):
            value |= self.staging[6 + n] << (32 * n)
        return Descriptor.unpack(value)

    # register map
    def decode(self, address):
        """Name and index of the register at an address, or None outside the map."""
        if address & 3:
            return None
        if address == ADDRESS_ID:
            return ("id", 0)
        if address == ADDRESS_STATUS:
            return ("status", 0)
        if address == ADDRESS_COMMAND:
            return ("command", 0)
        if address == ADDRESS_LIST_COUNT:
            return ("list_count", 0)
        if address in STAGING_ADDRESSES:
            return ("staging", STAGING_ADDRESSES.index(address))
        if address == ADDRESS_KEYS:
            return ("keys", 0)
        if address == ADDRESS_HITS:
            return ("hits", 0)
        if address == ADDRESS_MISSES:
            return ("misses", 0)
        for lane in range(self.lanes):
            if address == ADDRESS_PROBES + 8 * lane:
                return ("probes", lane)
            if address == ADDRESS_WASTED + 8 * lane:
                return ("wasted", lane)
        return None

    def read(self, address):
        """(data, response); data is None for counters, which the testbench tallies itself."""
        register = self.decode(address)
        if register is None:
            return 0, DECERR
        name, index = register
        if name == "id":
            return 0x5041_0000 + (REVISIONS[self.revision] << 8) + self.lanes, OKAY
        if name == "status":
            busy = sum(1 << lane for lane in range(self.lanes) if self.busy[lane])
            active = sum(self.active[lane] << (4 + lane) for lane in range(self.lanes))
            return busy | active, OKAY
        if name == "command":
            return 0, OKAY
        if name == "list_count":
            return sum(len(self.lists[lane]) << (8 * lane) for lane in range(self.lanes)), OKAY
        if name == "staging":
            return self.staging[index], OKAY
        return None, OKAY

    def write(self, address, data, strobe=0xF):
        """Executes a register write and returns the response."""
        register = self.decode(address)
        if register is None:
            return DECERR
        name, index = register
        if name == "staging":
            value = self.staging[index]
            for byte in range(4):
                if strobe >> byte & 1:
                    value = (value & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
            self.staging[index] = value & WORD_MASK
            return OKAY
        if name != "command":
            return OKAY
        if strobe != 0xF:
            return SLVERR
        return self.command(data)

    def command(self, data):
        opcode = data & 3
        lane = (data >> 2) & 3
        way = (data >> 4) & 1
        bucket = (data >> 8) & 0xFF
        subtable = (data >> 16) & 0x1F

        # counter clear, revision 1.1 only; the counters are the bench's own tallies
        if opcode == OPCODE_CLEAR and self.revision != "1.0":
            return OKAY
        if opcode == OPCODE_CLEAR or lane >= self.lanes:
            return SLVERR
        if self.busy[lane]:
            return SLVERR
        if opcode == OPCODE_RULE:
            self.entries[lane][way][bucket] = self.staged_rule()
        elif opcode == OPCODE_DESCRIPTOR:
            self.descriptors[lane][1 - self.active[lane]][subtable] = self.staged_descriptor()
        else:
            self.active[lane] ^= 1
            copy = self.descriptors[lane][self.active[lane]]
            if any(d is None for d in copy):
                raise ValueError(f"commit of lane {lane} activates a copy with unwritten descriptors")
            self.lists[lane] = sort_list(copy)
        return OKAY

    def start_held_commit(self, lane):
        """A commit that cannot finish yet because contexts are held: busy, copy not yet flipped."""
        self.busy[lane] = True

    def finish_held_commit(self, lane):
        self.busy[lane] = False
        self.command(OPCODE_COMMIT | (lane << 2))

    # lookup in the present state
    def read_entry(self, lane, way, bucket):
        return self.entries[lane][way][bucket]

    def lookup(self, key):
        return lookup(key, self.lists, self.read_entry)


def command_word(opcode, lane=0, way=0, bucket=0, subtable=0):
    return (opcode & 3) | ((lane & 3) << 2) | ((way & 1) << 4) | ((bucket & 0xFF) << 8) | ((subtable & 0x1F) << 16)


def rule_staging(rule):
    """Staging register values (RULE_KEY0..4, RULE_META) for a rule."""
    words = [(rule.key >> (32 * n)) & WORD_MASK for n in range(5)]
    words.append(rule.prio | (rule.rule << 16) | (int(rule.valid) << 31))
    return words


def descriptor_staging(descriptor):
    word = descriptor.pack()
    return [(word >> (32 * n)) & WORD_MASK for n in range(8)]


if __name__ == "__main__":
    sample = Descriptor(mask=KEY_MASK, seed=0x1234_5678, base=0xF8, size=3, max_prio=7, valid=True)
    print(hex(sample.pack()), bucket_index(0x0123_4567_89AB_CDEF, sample))
