#!/usr/bin/env python3
"""Writes the testbench programs and key expectations to tests/cases/ (see tests/cases/README.rst).

Revision 1.1's cases go to tests/cases/rev1_1/, and those of the four-lane part (revision 1.1 at four lanes) to
tests/cases/perlite4/.
"""

import argparse
import copy
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from perlite_model import (  # noqa: E402
    ADDRESS_COMMAND, ADDRESS_ID, ADDRESS_KEYS, ADDRESS_LIST_COUNT, ADDRESS_PROBES, ADDRESS_STATUS, ADDRESS_WASTED,
    BUCKETS, CONTEXTS, DECERR, KEY_MASK, MISS, OKAY, OPCODE_CLEAR, OPCODE_COMMIT, OPCODE_DESCRIPTOR, OPCODE_RULE,
    REVISIONS, SLVERR, STAGING_ADDRESSES, SUBTABLES, WAYS, Descriptor, Perlite, Result, Rule, bucket_index,
    command_word, descriptor_staging, lookup, rule_staging, sort_list)

# program operations
OP_END = 0x00
OP_WRITE = 0x01
OP_WAIT_WRITE = 0x02
OP_WAIT_WRITE_ACCEPTED = 0x03
OP_READ = 0x04
OP_WAIT_READ = 0x05
OP_KEYS = 0x06
OP_WAIT_KEYS = 0x07
OP_WAIT_IDLE = 0x08
OP_RESULT_READY = 0x09
OP_WAIT_CYCLES = 0x0A
OP_CORE_RESET = 0x0B
OP_AXI_RESET = 0x0C
OP_CHECK_COUNTERS = 0x0D
OP_MEASURE_START = 0x0E
OP_MEASURE_STOP = 0x0F
OP_WAIT_KEY_STALL = 0x10
OP_FLOOD_START = 0x11
OP_FLOOD_STOP = 0x12
OP_FLOOD_READBACK = 0x13
OP_WAIT_STATUS_IDLE = 0x14
OP_WATCHDOG = 0x15
OP_LONE_KEY = 0x16
OP_PROBES_DONE = 0x17
OP_TIMED = 0x18
OP_HEADER = 0xA5

MAGIC = 0x5045_524C
PROGRAM_LIMIT = 16384
KEY_LIMIT = 8192
COMMAND_LIMIT = 4096
NONE = 0xFFFF

# outcomes of an AXI transfer, as a mask of the allowed ones
OUT_OKAY = 1
OUT_SLVERR = 2
OUT_DECERR = 4
OUT_LOST = 8
OUT_DROPPED = 16
RESPONSE_OUTCOME = {OKAY: OUT_OKAY, SLVERR: OUT_SLVERR, DECERR: OUT_DECERR}

# read checks
CHECK_NONE = 0
CHECK_EXACT = 1
CHECK_EITHER = 2
CHECK_TRACKER = 3
CHECK_KEYS_RANGE = 4

# result port modes
READY_ALWAYS = 0
READY_RANDOM = 1
READY_BURSTS = 2
READY_LOW = 3

# reset alignment against aclk
ALIGN_ANY = 0
ALIGN_ACLK = 1
ALIGN_BETWEEN = 2
ALIGN_ON_HANDSHAKE = 3
ALIGN_BEFORE_HANDSHAKE = 4

FIELDS = [(0, 32), (32, 32), (64, 16), (80, 16), (96, 8), (104, 16), (120, 40)]

# lanes of the part under test, set by --lanes
LANES = 3

# pipeline stages after a probe's issue (I0) at which its result is merged (U6) and its stop decision made (S7)
MERGE_STAGE = 6
STOP_STAGE = 7
INGRESS_ENTRIES = 2


class Definition:
    """One subtable: a descriptor and the rules stored in its bucket range."""

    def __init__(self, lane, descriptor):
        self.lane = lane
        self.descriptor = descriptor
        self.rules = []

    def finish(self, slack=0):
        top = max([rule.prio for _, _, rule in self.rules if rule.valid], default=0)
        self.descriptor.max_prio = min(0xFFFF, top + slack)


class Batch:
    def __init__(self, placeholder, lists, uncertain):
        self.placeholder = placeholder
        self.lane_sequences = [[(list(entries), None)] for entries in lists]
        self.entry_sequences = {}
        for entry, (command, old, new) in uncertain.items():
            self.entry_sequences[entry] = [(old, None), (new, command)]
        self.reset_command = None
        self.commands = 0


class Scenario:
    revision = "1.0"

    def __init__(self, name, seed, watchdog=400_000):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = Perlite(lanes=LANES, revision=self.revision)
        self.ops = []
        self.keys = []
        self.next_command = 0
        self.staging_known = [True] * len(STAGING_ADDRESSES)
        self.flooding = False
        self.batch = None
        self.uncertain = {}
        self.occupied = [[[None] * BUCKETS for _ in range(WAYS)] for _ in range(LANES)]
        self.range_used = [[False] * BUCKETS for _ in range(LANES)]
        self.copies = [[{} for _ in range(2)] for _ in range(LANES)]
        self.emit(OP_WATCHDOG, a=watchdog)

    # encoding
    def emit(self, code, flags=0, ident=NONE, a=0, b=0, c=0):
        self.ops.append((code << 120) | (flags << 112) | (ident << 96) | (a << 64) | (b << 32) | c)
        return len(self.ops) - 1

    def bits(self, width):
        return self.rng.getrandbits(width)

    # plain register access
    def write(self, address, data, strobe=0xF, outcome=None, order=0, gap=0, nonblocking=False, latency=None,
              ident=NONE, response_stall=False):
        if outcome is None:
            outcome = RESPONSE_OUTCOME[self.model.write(address, data, strobe)]
            if address in STAGING_ADDRESSES:
                self.staging_known[STAGING_ADDRESSES.index(address)] = True
        word = strobe | (outcome << 4) | (order << 9) | (gap << 12) | (int(nonblocking) << 20)
        if latency is not None:
            kind, check = latency
            word |= (1 << 22 if check else 1 << 21) | (kind << 23)
        word |= int(response_stall) << 24
        self.emit(OP_WRITE, ident=ident, a=address, b=data, c=word)

    def read(self, address, check=CHECK_EXACT, expected=None, alternative=0, outcome=None, nonblocking=False,
             response_stall=False):
        data, response = self.model.read(address)
        if expected is None:
            expected = data if data is not None else 0
        if outcome is None:
            outcome = RESPONSE_OUTCOME[response]
        flags = check | (int(nonblocking) << 3) | (int(response_stall) << 4)
        self.emit(OP_READ, flags=flags, ident=outcome, a=address, b=expected & 0xFFFF_FFFF, c=alternative)

    def wait_cycles(self, cycles):
        self.emit(OP_WAIT_CYCLES, a=cycles)

    def result_ready(self, mode, parameter=0):
        self.emit(OP_RESULT_READY, a=mode, b=parameter)

    # staging and table commands
    def stage(self, first, values, force=False):
        for offset, value in enumerate(values):
            index = first + offset
            if force or not self.staging_known[index] or self.model.staging[index] != value:
                self.write(STAGING_ADDRESSES[index], value)

    def command(self, word, outcome=None, nonblocking=False, latency=None, held=False, uncertain=False, order=0,
                gap=0, response_stall=False):
        """Emits a table command; an uncertain one (cut by a reset) may or may not take effect."""
        ident = self.next_command
        self.next_command += 1
        opcode = word & 3
        lane = (word >> 2) & 3
        way = (word >> 4) & 1
        bucket = (word >> 8) & 0xFF
        present = lane < LANES
        old_entry = self.model.entries[lane][way][bucket] if present else None
        old_list = list(self.model.lists[lane]) if present else []
        new_list = old_list
        if held:
            assert opcode == OPCODE_COMMIT and not self.model.busy[lane]
            new_list = sort_list(self.model.descriptors[lane][1 - self.model.active[lane]])
            self.model.start_held_commit(lane)
            response = OKAY
        elif uncertain:
            assert outcome is not None and not self.model.busy[lane]
            response = None
            if opcode == OPCODE_RULE:
                self.model.entries[lane][way][bucket] = self.model.staged_rule()
                self.occupied[lane][way][bucket] = self.model.entries[lane][way][bucket]
            elif opcode == OPCODE_COMMIT:
                new_list = sort_list(self.model.descriptors[lane][1 - self.model.active[lane]])
        elif outcome is None:
            response = self.model.command(word)
            new_list = list(self.model.lists[lane]) if present else []
        else:
            response = None
        if outcome is None:
            outcome = RESPONSE_OUTCOME[response]
        self.write(ADDRESS_COMMAND, word, outcome=outcome, nonblocking=nonblocking, latency=latency, ident=ident,
                   order=order, gap=gap, response_stall=response_stall)
        if (response == OKAY or uncertain) and self.batch is not None:
            if opcode == OPCODE_RULE:
                new_entry = self.model.entries[lane][way][bucket]
                sequence = self.batch.entry_sequences.setdefault((lane, way, bucket), [(old_entry, None)])
                sequence.append((new_entry, ident))
            elif opcode == OPCODE_COMMIT:
                assert self.batch.reset_command is None
                if new_list != old_list:
                    self.batch.lane_sequences[lane].append((new_list, ident))
            self.batch.commands += 1
        return ident

    def write_rule(self, lane, way, bucket, rule, **options):
        self.stage(0, rule_staging(rule))
        self.occupied[lane][way][bucket] = rule
        self.uncertain.pop((lane, way, bucket), None)
        return self.command(command_word(OPCODE_RULE, lane=lane, way=way, bucket=bucket), **options)

    def write_descriptor(self, lane, subtable, descriptor, **options):
        if descriptor is None or not descriptor.valid:
            known = self.staging_known[12] and not (self.model.staging[12] >> 28) & 1
            if not known:
                self.write(STAGING_ADDRESSES[12], 0)
        else:
            self.stage(6, descriptor_staging(descriptor))
        return self.command(command_word(OPCODE_DESCRIPTOR, lane=lane, subtable=subtable), **options)

    def commit(self, lane, wait=True, **options):
        ident = self.command(command_word(OPCODE_COMMIT, lane=lane), **options)
        if wait and not options.get("held"):
            self.emit(OP_WAIT_STATUS_IDLE, a=20_000)
        return ident

    def commit_all(self):
        for lane in range(LANES):
            self.commit(lane)

    def core_reset(self, cycles=3, align=ALIGN_ANY, overlap=False):
        """Core reset; with overlap the program goes on during it, so the transfers after it are offered inside."""
        ident = self.next_command
        self.next_command += 1
        self.emit(OP_CORE_RESET, flags=int(overlap), ident=ident, a=cycles, b=align)
        was_listed = any(self.model.lists)
        self.model.core_reset()
        self.staging_known = [not self.flooding] * len(STAGING_ADDRESSES)
        if self.batch is not None and self.batch.reset_command is None and was_listed:
            self.batch.reset_command = ident
        return ident

    def axi_reset(self, cycles=2, at_handshake=False, on_response=False):
        self.emit(OP_AXI_RESET, a=cycles, b=int(at_handshake) | (int(on_response) << 1))

    def clear_word(self, lane):
        return command_word(OPCODE_CLEAR, lane=lane) | (self.bits(28) << 4)

    def clear(self, lane=0, **options):
        """Counter clear (revision 1.1), with random bits in the fields that it ignores."""
        return self.command(self.clear_word(lane), **options)

    def flood_start(self, writes=True, reads=True):
        self.flooding = True
        self.emit(OP_FLOOD_START, a=int(writes) | (int(reads) << 1))

    def flood_stop(self):
        self.emit(OP_FLOOD_STOP, a=20_000)
        self.emit(OP_FLOOD_READBACK)
        self.flooding = False
        self.staging_known = [False] * len(STAGING_ADDRESSES)

    # table construction
    def structured_mask(self):
        while True:
            mask = 0
            for offset, width in FIELDS:
                if width == 32:
                    prefix = self.rng.choice([0, 8, 16, 24, 32])
                    field = ((1 << prefix) - 1) << (32 - prefix)
                elif width == 40:
                    field = self.rng.choice([0, 0, 0xFF, (1 << 40) - 1, self.bits(40)])
                else:
                    field = self.rng.choice([0, (1 << width) - 1])
                mask |= field << offset
            if self.rng.random() < 0.1:
                mask = self.bits(160)
            if mask:
                return mask

    def distinct_masks(self, count):
        masks = []
        while len(masks) < count:
            mask = self.structured_mask()
            if mask not in masks:
                masks.append(mask)
        return masks

    def allocate(self, lane, size, base=None, aligned=True, packed=False):
        count = 1 << min(size, 8)
        candidates = [base] if base is not None else list(range(0, BUCKETS, count if aligned else 1))
        if base is None and not packed:
            self.rng.shuffle(candidates)
        for start in candidates:
            buckets = [(start + n) % BUCKETS for n in range(count)]
            if not any(self.range_used[lane][b] for b in buckets):
                for b in buckets:
                    self.range_used[lane][b] = True
                return start
        raise ValueError(f"no free bucket range of size {size} in lane {lane}")

    def definition(self, lane, size, mask=None, base=None, aligned=True, seed=None, packed=False):
        start = self.allocate(lane, size, base, aligned, packed)
        descriptor = Descriptor(mask=mask if mask is not None else self.structured_mask(),
                                seed=self.bits(32) if seed is None else seed, base=start, size=size,
                                valid=True, reserved=self.bits(35))
        return Definition(lane, descriptor)

    def release(self, definition):
        """Frees the bucket range of a subtable that neither copy lists any more."""
        for bucket in definition.descriptor.buckets():
            self.range_used[definition.lane][bucket] = False
            for way in range(WAYS):
                self.occupied[definition.lane][way][bucket] = None

    def place(self, definition, key, prio, rule_id, valid=True, way=None):
        masked = key & definition.descriptor.mask
        bucket = bucket_index(masked, definition.descriptor)
        ways = [way] if way is not None else [w for w in range(WAYS)]
        for w in ways:
            if self.occupied[definition.lane][w][bucket] is None:
                rule = Rule(key=masked, prio=prio, rule=rule_id, valid=valid)
                self.occupied[definition.lane][w][bucket] = rule
                definition.rules.append((w, bucket, rule))
                return w, bucket, rule
        return None

    def fill(self, definition, count, low, high):
        placed = 0
        attempts = 0
        while placed < count and attempts < count * 8:
            attempts += 1
            if self.place(definition, self.bits(160), self.rng.randint(low, high), self.bits(15)):
                placed += 1

    def load_rules(self, definition):
        for way, bucket, rule in definition.rules:
            self.write_rule(definition.lane, way, bucket, rule)

    def load_copy(self, lane, slots):
        copy = 1 - self.model.active[lane]
        assert not self.model.busy[lane]
        for subtable in range(SUBTABLES):
            definition = slots.get(subtable)
            self.write_descriptor(lane, subtable, definition.descriptor if definition else None)
        self.copies[lane][copy] = dict(slots)

    def spread(self, definitions):
        numbers = self.rng.sample(range(SUBTABLES), len(definitions))
        return dict(zip(numbers, definitions))

    # keys
    def listed_definitions(self, lane):
        if not self.model.lists[lane]:
            return []
        slots = self.copies[lane][self.model.active[lane]]
        return [slots[n] for n, _ in self.model.lists[lane] if n in slots]

    def hit_key(self, lanes=None, positions=None):
        choices = []
        for lane in (lanes if lanes is not None else range(LANES)):
            listed = self.listed_definitions(lane)
            for position, definition in enumerate(listed):
                if positions is not None and position not in positions:
                    continue
                choices.extend((definition, rule) for _, _, rule in definition.rules if rule.valid)
        if not choices:
            return self.bits(160)
        definition, rule = self.rng.choice(choices)
        return self.key_for(definition, rule)

    def key_for(self, definition, rule):
        return rule.key | (self.bits(160) & ~definition.descriptor.mask & KEY_MASK)

    def near_key(self):
        key = self.hit_key()
        return key ^ (1 << self.rng.randrange(160))

    def mixed_key(self):
        choice = self.rng.random()
        if choice < 0.6:
            return self.hit_key()
        if choice < 0.75:
            return self.near_key()
        return self.bits(160)

    # batches of keys overlapping commands
    def open_batch(self, rate=255):
        assert self.batch is None
        placeholder = self.emit(OP_KEYS, c=rate)
        self.batch = Batch(placeholder, self.model.lists, self.uncertain)

    def close_batch(self, count, source, accept=None, timeout=60_000, wait=True):
        batch = self.batch
        records = []
        attempts = 0
        while len(records) < count and attempts < count * 40:
            attempts += 1
            key = source()
            record = self.analyse(key, batch)
            if record is None or (accept is not None and not accept(record)):
                continue
            records.append(record)
        if len(records) < count:
            raise ValueError(f"{self.name}: only {len(records)} of {count} keys fit the batch")
        first = len(self.keys)
        for record in records:
            tag = (len(self.keys) * 0x9E37 + 0x5A5B) & 0xFFFF
            self.keys.append((tag,) + record)
        code = self.ops[batch.placeholder]
        self.ops[batch.placeholder] = code | (first << 64) | (len(records) << 32)
        self.batch = None
        if wait:
            self.emit(OP_WAIT_IDLE, a=timeout)

    def analyse(self, key, batch):
        """Allowed results of a key: one result, or two that one command decides."""
        components = []
        probed = [set() for _ in range(LANES)]
        for lane, sequence in enumerate(batch.lane_sequences):
            for entries, _ in sequence:
                for _, descriptor in entries:
                    probed[lane].add(bucket_index(key, descriptor))
            if len(sequence) > 1:
                components.append(("lane", lane, sequence))
        for (lane, way, bucket), sequence in batch.entry_sequences.items():
            if len(sequence) > 1 and bucket in probed[lane]:
                components.append(("entry", (lane, way, bucket), sequence))
        if batch.reset_command is not None:
            components.append(("epoch", 0, [(0, None), (1, batch.reset_command)]))
        sizes = [len(sequence) for _, _, sequence in components]
        total = 1
        for size in sizes:
            total *= size
        if total > 4096:
            return None
        outcomes = []
        for choice in itertools.product(*[range(size) for size in sizes]):
            lists = [sequence[0][0] for sequence in batch.lane_sequences]
            overrides = {}
            epoch = 0
            for (kind, identity, sequence), index in zip(components, choice):
                if kind == "lane":
                    lists[identity] = sequence[index][0]
                elif kind == "entry":
                    overrides[identity] = sequence[index][0]
                else:
                    epoch = sequence[index][0]
            if epoch:
                outcomes.append((choice, MISS, [0] * LANES, [0] * LANES))
                continue

            def read_entry(lane, way, bucket, overrides=overrides):
                if (lane, way, bucket) in overrides:
                    return overrides[(lane, way, bucket)]
                return self.model.entries[lane][way][bucket]

            trace = lookup(key, lists, read_entry)
            if trace.violation:
                return None
            outcomes.append((choice, trace.result, trace.low, trace.high))
        results = []
        for _, result, _, _ in outcomes:
            if result not in results:
                results.append(result)
        if len(results) == 1:
            low, high = self.bounds(outcomes)
            return (key, NONE, results[0], results[0], low, high, low, high)
        if len(results) > 2:
            return None
        for position, (_, _, sequence) in enumerate(components):
            for step in range(1, len(sequence)):
                command = sequence[step][1]
                before = [o for o in outcomes if o[0][position] < step]
                after = [o for o in outcomes if o[0][position] >= step]
                before_results = {o[1] for o in before}
                after_results = {o[1] for o in after}
                if len(before_results) == 1 and len(after_results) == 1 and before_results != after_results:
                    result_a = before[0][1]
                    result_b = after[0][1]
                    low_a, high_a = self.bounds(before)
                    low_b, high_b = self.bounds(after)
                    return (key, command, result_a, result_b, low_a, high_a, low_b, high_b)
        return None

    @staticmethod
    def bounds(outcomes):
        low = [min(o[2][lane] for o in outcomes) for lane in range(LANES)]
        high = [max(o[3][lane] for o in outcomes) for lane in range(LANES)]
        return low, high

    def keys_now(self, count, source, rate=255, accept=None, timeout=60_000):
        self.open_batch(rate)
        self.close_batch(count, source, accept=accept, timeout=timeout)

    def lone_key(self, probes, source, check=True, behind=False):
        """One key needing exactly the given probes in every lane, timed to its result."""
        self.emit(OP_LONE_KEY, flags=int(check) | (int(behind) << 1), a=probes)
        self.keys_now(1, source, accept=lambda record: record[4] == [probes] * LANES and record[5] == [probes] * LANES)

    def key_behind(self, waiting, probes, filler, source):
        """A timed key taken after keys that have finished their probes and wait for the result port.

        Five keys taken first fill the result register and queue, so the waiting keys cannot retire and the
        timed key meets no other probe.  The result port opens when the timed key is taken."""
        self.result_ready(READY_LOW)
        for count in (5, waiting):
            if count:
                self.open_batch(255)
                self.close_batch(count, filler, wait=False)
                self.emit(OP_WAIT_KEYS)
                self.wait_cycles(60)
        self.lone_key(probes, source, behind=True)
        self.result_ready(READY_ALWAYS)

    def check_counters(self, lockstep=False, wasted=None):
        """Counter check; lockstep asks for equal PROBESn, and wasted gives the least WASTEDn of each lane."""
        least = sum(count << (8 * lane) for lane, count in enumerate(wasted or []))
        self.emit(OP_CHECK_COUNTERS, flags=int(lockstep), a=least)

    def registers(self):
        self.read(ADDRESS_ID)
        self.read(ADDRESS_STATUS)
        self.read(ADDRESS_LIST_COUNT)

    # output
    def save(self, directory):
        self.emit(OP_END)
        if len(self.ops) >= PROGRAM_LIMIT or len(self.keys) > KEY_LIMIT or self.next_command > COMMAND_LIMIT:
            raise ValueError(f"{self.name} exceeds the testbench's memories")
        header = (OP_HEADER << 120) | (MAGIC << 64) | (len(self.ops) << 32) | len(self.keys)
        program_path = os.path.join(directory, f"{self.name}.prog.hex")
        keys_path = os.path.join(directory, f"{self.name}.keys.hex")
        origin = f"{self.name}, seed {self.seed}"
        if self.revision != "1.0":
            origin += f", revision {self.revision}"
        if LANES != 3:
            origin += f", {LANES} lanes"
        with open(program_path, "w") as handle:
            handle.write(f"// generated by model/gen_cases.py ({origin}); do not edit, run make model\n")
            handle.write(f"{header:032x}\n")
            for op in self.ops:
                handle.write(f"{op:032x}\n")
        with open(keys_path, "w") as handle:
            handle.write(f"// generated by model/gen_cases.py ({origin}); do not edit, run make model\n")
            for tag, key, dep, result_a, result_b, low_a, high_a, low_b, high_b in self.keys:
                word = key << 224
                word |= tag << 208
                word |= dep << 192
                word |= result_a.encode() << 160
                word |= result_b.encode() << 128
                for offset, bounds in ((96, low_a), (64, high_a), (32, low_b), (0, high_b)):
                    for lane in range(LANES):
                        word |= bounds[lane] << (offset + 8 * lane)
                handle.write(f"{word:096x}\n")
        return len(self.ops), len(self.keys)


# tables shared by several runs

def two_probe_tables(s):
    """Four subtables per lane; max_prio 180, 180, 120, 60, and every rule of the first two is above 120."""
    layout = []
    for lane in range(LANES):
        masks = s.distinct_masks(4)
        definitions = [s.definition(lane, size, mask=mask) for size, mask in zip((5, 5, 4, 4), masks)]
        for definition, (count, low, high) in zip(definitions, ((14, 121, 179), (14, 121, 179), (4, 61, 119),
                                                                 (4, 0, 59))):
            s.fill(definition, count, low, high)
            top = {121: 180, 61: 120, 0: 60}[low]
            while not s.place(definition, s.bits(160), top, s.bits(15)):
                pass
            definition.finish()
        layout.append(definitions)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    return layout


def two_probe_key(s):
    return s.hit_key(positions=(0, 1))


def exactly_two(record):
    return record[4] == [2] * LANES and record[5] == [2] * LANES


def random_tables(s, lane_plan):
    """Builds every lane from a plan and returns its definitions; shared seed keys give multiple matches."""
    layout = []
    for lane, plan in enumerate(lane_plan):
        definitions = []
        masks = s.distinct_masks(len(plan))
        for (size, base, aligned), mask in zip(plan, masks):
            definitions.append(s.definition(lane, size, mask=mask, base=base, aligned=aligned))
        layout.append(definitions)
    flat = [d for definitions in layout for d in definitions]
    seeds = []
    for _ in range(24):
        key = s.bits(160)
        chosen = s.rng.sample(flat, min(len(flat), s.rng.randint(2, 5)))
        prio = s.rng.randint(1, 0xFFFE)
        for definition in chosen:
            tie = s.rng.random() < 0.5
            s.place(definition, key, prio if tie else s.rng.randint(0, 0xFFFF), s.bits(15))
        seeds.append(key)
    for definition in flat:
        s.fill(definition, s.rng.randint(2, 6), 0, 0xFFFF)
        if definition.rules and s.rng.random() < 0.4:
            way, bucket, rule = definition.rules[0]
            other = 1 - way
            if s.occupied[definition.lane][other][bucket] is None:
                twin = Rule(key=rule.key, prio=s.rng.choice([rule.prio, s.rng.randint(0, 0xFFFF)]),
                            rule=s.bits(15))
                s.occupied[definition.lane][other][bucket] = twin
                definition.rules.append((other, bucket, twin))
        if definition.rules and s.rng.random() < 0.3:
            key = definition.rules[-1][2].key
            s.place(definition, key, 0xFFFF, s.bits(15), valid=False)
        definition.finish(slack=s.rng.choice([0, 0, 0, 5]))
    return layout, seeds


def seed_key(s, seeds):
    return lambda: s.rng.choice(seeds) if s.rng.random() < 0.3 else s.mixed_key()


# cycle timing of a key stream

def probe_results(model, key):
    """Best way match of a key in every listed subtable of the active copies, by lane and list position."""
    results = []
    for lane in range(LANES):
        row = []
        for _, descriptor in model.lists[lane]:
            bucket = bucket_index(key, descriptor)
            best = MISS
            for way in range(WAYS):
                entry = model.entries[lane][way][bucket]
                if entry is not None and entry.valid and entry.key == key & descriptor.mask:
                    match = Result(True, entry.rule, entry.prio)
                    if match.outranks(best):
                        best = match
            row.append(best)
        results.append(row)
    return results


class TimedContext:
    def __init__(self):
        self.busy = False
        self.live = False
        self.age = 0
        self.key = 0
        self.issued = [0] * LANES
        self.completed = [0] * LANES
        self.wanted = [False] * LANES
        self.flight = [[] for _ in range(LANES)]
        self.best = MISS
        self.ready = False
        self.settled = False

    def allocate(self, key, age, lengths):
        self.busy = True
        self.live = True
        self.age = age
        self.key = key
        self.issued = [0] * LANES
        self.completed = [0] * LANES
        self.wanted = [length > 0 for length in lengths]
        self.flight = [[] for _ in range(LANES)]
        self.best = MISS
        self.ready = False
        self.settled = False


def stream_timing(limits, probes, settle_sees_issue=False, allocations=1, crowded=None):
    """Acceptance and result cycles of keys offered back to back to an idle block whose result port is always ready.

    limits holds each lane's max_prio by list position and probes each key's results from probe_results. Both
    cycles are counted in clk edges from the edge that accepts the first key, and a result's is the edge at which
    it is delivered, one after res_valid rises. The rules are the specification's contexts, eligibility, issue,
    retirement and pipeline stages. The flags registered in a cycle take the completed counts and best match that
    the cycle starts with and the probes still in flight after its stop decisions. The wants flag counts the
    cycle's grant. The settled flag leaves out a probe issued in the same cycle and one waiting key is allocated a
    context per cycle. settle_sees_issue counts that probe and allocations allocates more keys a cycle, the other
    readings of those two rules. crowded, where given, collects the cycles that start with two free contexts and
    two waiting keys.
    """
    contexts = [TimedContext() for _ in range(CONTEXTS)]
    lengths = [len(values) for values in limits]
    buffer = []
    accepted = []
    delivered = [None] * len(probes)
    ages = itertools.count(1)
    cycle = 0
    while None in delivered:
        if cycle > 100 * len(probes) + 1000:
            raise ValueError("a timed stream does not finish")

        # decisions of the cycle, from the state that it starts with
        take = len(accepted) < len(probes) and len(buffer) < INGRESS_ENTRIES
        idle = [c for c in contexts if not c.busy]
        if crowded is not None and len(idle) >= 2 and len(buffer) >= 2:
            crowded.append(cycle)
        free = idle[:min(allocations, len(buffer))]
        live = sorted((c for c in contexts if c.live), key=lambda c: c.age)
        granted = {}
        for lane in range(LANES):
            for c in live:
                if c.wanted[lane] and len(c.flight[lane]) < 2 and (c.issued[lane] < 2 or c.settled):
                    granted[lane] = c
                    break
        retiring = next((c for c in live if c.ready), None)

        # state at the end of the cycle
        for c in contexts:
            if not c.busy:
                continue
            grants = [granted.get(lane) is c for lane in range(LANES)]
            issued = [c.issued[lane] + int(grants[lane]) for lane in range(LANES)]
            returning = [cycle - MERGE_STAGE in c.flight[lane] for lane in range(LANES)]
            staying = [[issue for issue in c.flight[lane] if issue > cycle - STOP_STAGE] for lane in range(LANES)]
            flight = [staying[lane] + [cycle] * grants[lane] for lane in range(LANES)]

            def wants(lane, count):
                return count < lengths[lane] and (not c.best.hit or c.best.prio <= limits[lane][count])

            c.wanted = [wants(lane, issued[lane]) for lane in range(LANES)]
            if settle_sees_issue:
                c.settled = all(c.completed[lane] >= 2 or (not flight[lane] and not c.wanted[lane])
                                for lane in range(LANES))
            else:
                c.settled = all(c.completed[lane] >= 2 or (not staying[lane] and not wants(lane, c.issued[lane]))
                                for lane in range(LANES))
            finished = all(c.completed[lane] == lengths[lane] or
                           (c.best.hit and c.best.prio > limits[lane][c.completed[lane]]) for lane in range(LANES))
            if c.live:
                for lane in range(LANES):
                    if returning[lane] and probes[c.key][lane][c.completed[lane]].outranks(c.best):
                        c.best = probes[c.key][lane][c.completed[lane]]
            c.ready = c.live and finished
            if c is retiring:
                delivered[c.key] = cycle + 1
                c.live = False
            if not c.live and not any(flight):
                c.busy = False
            c.issued = issued
            c.completed = [c.completed[lane] + int(returning[lane]) for lane in range(LANES)]
            c.flight = flight
        for c in free:
            c.allocate(buffer.pop(0), next(ages), lengths)
        if take:
            buffer.append(len(accepted))
            accepted.append(cycle)
        cycle += 1
    start = accepted[0]
    return [cycle - start for cycle in accepted], [cycle - start for cycle in delivered]


# runs

def scenario_workload():
    s = Scenario("workload", seed=11)
    s.registers()
    two_probe_tables(s)
    s.registers()
    s.emit(OP_MEASURE_START)
    s.keys_now(800, lambda: two_probe_key(s), accept=exactly_two)
    s.emit(OP_MEASURE_STOP, flags=1, a=2000)
    s.check_counters()
    return s


def ranked_values(s):
    """Pairs of {prio, inverted rule ID} as 31-bit values, the better one first, apart in one bit or won at one bit
    and lost at the next lower one, so that every node of a comparator tree decides some pair."""
    pairs = []
    for high in range(31):
        value = s.bits(31)
        pairs.append((value | 1 << high, value & ~(1 << high)))
        if high:
            value = s.bits(31)
            pairs.append(((value | 1 << high) & ~(1 << high - 1), (value & ~(1 << high)) | 1 << high - 1))
    return pairs


def ranked_rule(value):
    return value >> 15, ~value & 0x7FFF


def basic_plan(s):
    wide = [(3, None, True)] * 32
    empty = []
    odd = [(3, 0xFC, False), (0, None, False), (2, 0x41, False), (4, None, False), (1, 0x13, False),
           (3, None, True), (5, None, True)]
    whole = [(12, 0x37, False)]
    plans = [wide, empty, odd, whole]

    # with three lanes the empty lane goes, since the empty run covers lanes without subtables
    if LANES < len(plans):
        plans.remove(empty)
    return plans[:LANES], plans.index(odd)


def scenario_basic():
    s = Scenario("basic", seed=23)
    s.registers()
    plan, odd_lane = basic_plan(s)
    layout, seeds = random_tables(s, plan)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)

    # rules that no listed subtable reaches, and an invalid descriptor, both in the lane of odd sizes and bases
    stale = s.definition(odd_lane, 4)
    s.fill(stale, 6, 0, 0xFFFF)
    s.load_rules(stale)
    hidden = s.definition(odd_lane, 2)
    s.fill(hidden, 4, 0, 0xFFFF)
    hidden.finish()
    hidden.descriptor.valid = False
    s.load_rules(hidden)
    for lane in range(LANES):
        slots = s.spread(layout[lane])
        if lane == odd_lane:
            free = [n for n in range(SUBTABLES) if n not in slots]
            slots[free[0]] = hidden
        s.load_copy(lane, slots)
    s.commit_all()
    s.registers()
    source = seed_key(s, seeds)
    s.result_ready(READY_RANDOM, 230)
    s.keys_now(500, source, rate=200)
    s.result_ready(READY_ALWAYS)
    s.keys_now(200, source, rate=255)
    s.check_counters()

    # all eight contexts busy
    s.result_ready(READY_LOW)
    s.wait_cycles(20)
    s.open_batch(255)
    s.emit(OP_WAIT_KEY_STALL, a=60, b=10)
    s.result_ready(READY_ALWAYS)
    s.close_batch(40, source)
    s.check_counters()
    s.registers()

    # both ways matching in every lane, each way holding the better rule in turn. Only the four-lane cases hold this
    # and the merge of lanes below, so that the three-lane ones stay as released.
    if LANES == 4:
        for definition in [d for definitions in layout for d in definitions] + [stale, hidden]:
            s.release(definition)
        pairs = []
        tables = [s.definition(lane, 8) for lane in range(LANES)]
        for lane, table in enumerate(tables):
            for better, worse in ranked_values(s):
                for first_way in range(WAYS):
                    while True:
                        key = s.bits(160) & table.descriptor.mask
                        bucket = bucket_index(key, table.descriptor)
                        if all(s.occupied[lane][way][bucket] is None for way in range(WAYS)):
                            break
                    for way, value in ((first_way, better), (1 - first_way, worse)):
                        placed = s.place(table, key, *ranked_rule(value), way=way)
                    pairs.append((table, placed[2]))
            table.finish()
            s.load_rules(table)
            s.load_copy(lane, {s.rng.randrange(SUBTABLES): table})
        s.commit_all()
        every = iter(pairs)
        s.keys_now(len(pairs), lambda: s.key_for(*next(every)))
        s.check_counters()

        # two lanes matching in their first subtables, whose results meet in one cycle, each lane of every pair
        # holding the better rule in turn; one mask in every lane lets a key's two rules share their staged key
        for table in tables:
            s.release(table)
        mask = s.structured_mask()
        tables = [s.definition(lane, 8, mask=mask) for lane in range(LANES)]
        keys = []
        for first, second in itertools.combinations(range(LANES), 2):
            for better, worse in ranked_values(s):
                for winner in (first, second):
                    while True:
                        key = s.bits(160)
                        if all(any(s.occupied[lane][way][bucket_index(key, tables[lane].descriptor)] is None
                                   for way in range(WAYS)) for lane in (first, second)):
                            break
                    for lane in (first, second):
                        value = better if lane == winner else worse
                        way, bucket, rule = s.place(tables[lane], key, *ranked_rule(value))
                        s.write_rule(lane, way, bucket, rule)
                    keys.append(key)
        for lane, table in enumerate(tables):
            table.finish()
            s.load_copy(lane, {s.rng.randrange(SUBTABLES): table})
        s.commit_all()
        every = iter(keys)
        s.keys_now(len(keys), lambda: next(every))
        s.check_counters()
    return s


def scenario_backpressure():
    s = Scenario("backpressure", seed=37)
    plan = [[(3, None, True)] * 32, [(3, None, True)] * 30, [(3, None, True)] * 28 + [(1, None, True)] * 4,
            [(3, None, True)] * 26 + [(2, None, False)] * 2][:LANES]
    layout, seeds = random_tables(s, plan)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    def source():
        return s.rng.choice(seeds) if s.rng.random() < 0.2 else s.hit_key()

    s.result_ready(READY_RANDOM, 128)
    s.keys_now(400, source)
    s.result_ready(READY_BURSTS, 300)
    s.keys_now(300, source)
    s.result_ready(READY_RANDOM, 16)
    s.keys_now(150, source, rate=128)
    s.result_ready(READY_ALWAYS)
    s.check_counters()

    # response channels held back
    for index in range(6):
        value = s.bits(32)
        s.write(STAGING_ADDRESSES[index], value, response_stall=True)
        s.read(STAGING_ADDRESSES[index], response_stall=True)
    s.read(ADDRESS_ID, response_stall=True)

    # a second match in one lane, compared with the context's best match from the subtable before it, the later
    # one better or worse in turn; each key goes eight times back to back after an idle block, so that every
    # context takes it. Only the four-lane cases hold this, so that the three-lane ones stay as released.
    if LANES == 4:
        for definition in [d for definitions in layout for d in definitions]:
            s.release(definition)
        mask = s.structured_mask()
        columns = []
        cases = []
        for lane in range(LANES):
            first, later = (s.definition(lane, 7, mask=mask) for _ in range(2))
            for better, worse in ranked_values(s):
                for values in ((better, worse), (worse, better)):
                    while True:
                        key = s.bits(160)
                        if all(any(s.occupied[lane][way][bucket_index(key, table.descriptor)] is None
                                   for way in range(WAYS)) for table in (first, later)):
                            break
                    for table, value in zip((first, later), values):
                        way, bucket, rule = s.place(table, key, *ranked_rule(value))
                        s.write_rule(lane, way, bucket, rule)
                    cases.append(key)
            for table in (first, later):
                table.descriptor.max_prio = 0xFFFF
            columns.append((first, later))
        for lane, (first, later) in enumerate(columns):
            s.load_copy(lane, {0: first, 1: later})
        s.commit_all()
        for key in cases:
            s.keys_now(8, lambda: key)
        s.check_counters()
    return s


def scenario_updates():
    s = Scenario("updates", seed=41)
    plan = [[(3, None, True)] * 6, [(3, None, True)] * 5, [(4, None, True)] * 4, [(2, None, True)] * 8][:LANES]
    layout, seeds = random_tables(s, plan)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    source = seed_key(s, seeds)

    # write latency without traffic
    spare = [s.definition(lane, 3) for lane in range(LANES)]
    for lane in range(LANES):
        s.fill(spare[lane], 4, 0, 0xFFFF)
        spare[lane].finish()
    way, bucket, rule = spare[0].rules[0]
    s.write_rule(0, way, bucket, rule, latency=(0, False))
    s.write_descriptor(0, 0, spare[0].descriptor, latency=(1, False))

    # rule writes colliding with probes of the same bucket
    for lane in present_lanes(0, 2, 3, 1, 0, 2, 1, 3, 0, 2):
        definition = s.rng.choice([d for d in s.listed_definitions(lane) if d.rules])
        way, bucket, old = s.rng.choice(definition.rules)
        new = Rule(key=old.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15),
                   valid=s.rng.random() < 0.8)
        s.stage(0, rule_staging(new))
        s.open_batch(255)
        s.wait_cycles(30 + lane)
        s.write_rule(lane, way, bucket, new, latency=(0, True))
        s.close_batch(60, lambda: s.key_for(definition, s.rng.choice((old, new))) if s.rng.random() < 0.8
                      else source())
        definition.rules = [(w, b, new if (w, b) == (way, bucket) else r) for w, b, r in definition.rules]
    s.check_counters()

    # descriptor writes and rule loads under full traffic
    s.open_batch(255)
    for lane in range(LANES):
        s.write_descriptor(lane, 1 + lane, spare[lane].descriptor, latency=(1, True))
        for way, bucket, rule in spare[lane].rules[1 if lane == 0 else 0:]:
            s.write_rule(lane, way, bucket, rule, latency=(0, True))
    s.wait_cycles(40)
    s.close_batch(700, source)
    s.check_counters()

    # commits in mid-traffic, one lane at a time
    for lane in present_lanes(2, 0, 3, 1):
        slots = dict(s.copies[lane][s.model.active[lane]])
        victim = s.rng.choice(sorted(slots))
        del slots[victim]
        slots[s.rng.choice([n for n in range(SUBTABLES) if n not in slots])] = spare[lane]
        s.load_copy(lane, slots)
        s.open_batch(255)
        s.wait_cycles(60)
        s.commit(lane)
        s.close_batch(250, source)
        s.registers()
    s.check_counters()

    # a full table reload into the inactive copies while keys run, then commit everything
    s.open_batch(200)
    fresh = []
    for lane in range(LANES):
        definition = s.definition(lane, 3)
        s.fill(definition, 5, 0, 0xFFFF)
        definition.finish()
        s.load_rules(definition)
        slots = dict(s.copies[lane][s.model.active[lane]])
        slots[s.rng.choice([n for n in range(SUBTABLES) if n not in slots])] = definition
        s.load_copy(lane, slots)
        fresh.append(definition)
    s.close_batch(1200, source)
    for lane in range(LANES):
        s.commit(lane)
    s.keys_now(300, source)
    s.check_counters()
    return s


def reset_tables(s):
    """Both copies of every lane written; copy 1 becomes active after each reset and commit."""
    corners = []
    for lane in range(LANES):
        corner = s.definition(lane, 3, base=0)
        while True:
            key = s.bits(160) & corner.descriptor.mask
            if bucket_index(key, corner.descriptor) == 0:
                break
        way, bucket, rule = s.place(corner, key, s.rng.randint(0, 0xFFFF), s.bits(15), way=0)
        s.fill(corner, 3, 0, 0xFFFF)
        corner.finish()
        corners.append((corner, rule))
    s.corners = corners
    plan = [[(3, None, True)] * 5, [(3, None, True)] * 4, [(4, None, True)] * 3, [(3, None, True)] * 6][:LANES]
    layout, seeds = random_tables(s, plan)
    alternates = []
    for lane in range(LANES):
        layout[lane].append(corners[lane][0])
        for definition in layout[lane]:
            s.load_rules(definition)
        extra = s.definition(lane, 3)
        s.fill(extra, 5, 0, 0xFFFF)
        extra.finish()
        s.load_rules(extra)
        primary = s.spread(layout[lane])
        alternate = dict(primary)
        del alternate[s.rng.choice(sorted(n for n in alternate if alternate[n] is not corners[lane][0]))]
        alternate[s.rng.choice([n for n in range(SUBTABLES) if n not in alternate])] = extra
        s.load_copy(lane, primary)
        alternates.append(alternate)
    s.commit_all()
    for lane in range(LANES):
        s.load_copy(lane, alternates[lane])
    return layout, seeds


def relist(s):
    """After a core reset copy 0 is active and the lists are empty; a commit makes copy 1 active."""
    for lane in range(LANES):
        assert s.model.active[lane] == 0
        s.commit(lane)


def present_lanes(*lanes):
    return [lane for lane in lanes if lane < LANES]


def pick_entry(s, lane):
    definition = s.rng.choice([d for d in s.listed_definitions(lane) if d.rules])
    way, bucket, rule = s.rng.choice(definition.rules)
    return definition, way, bucket, rule


def scenario_core_reset():
    s = Scenario("core_reset", seed=53, watchdog=600_000)
    layout, seeds = reset_tables(s)
    source = seed_key(s, seeds)
    s.registers()

    # reset right after a commit's response, and after a finished commit
    for wait in (False, True):
        s.open_batch(255)
        s.wait_cycles(30)
        s.commit(2, wait=wait)
        s.core_reset(3)
        s.close_batch(150, source)
        s.registers()
        s.keys_now(30, source)
        s.check_counters()
        relist(s)
        s.keys_now(60, source)

    # reset right after a rule write's response
    definition, way, bucket, rule = pick_entry(s, 1)
    new = Rule(key=rule.key, prio=min(0xFFFF, rule.prio), rule=s.bits(15))
    s.open_batch(255)
    s.wait_cycles(20)
    s.write_rule(1, way, bucket, new)
    s.core_reset(2)
    s.close_batch(120, source)
    relist(s)
    s.keys_now(60, lambda: s.key_for(definition, new) if s.rng.random() < 0.5 else source())
    s.check_counters()

    # reset swept across a rule write, after which the entry holds the old or the new rule
    for delay in range(14):
        definition, way, bucket, rule = pick_entry(s, delay % LANES)
        lane = definition.lane
        new = Rule(key=rule.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15))
        s.stage(0, rule_staging(new))
        s.open_batch(180)
        s.wait_cycles(16)
        ident = s.command(command_word(OPCODE_RULE, lane=lane, way=way, bucket=bucket), uncertain=True,
                          outcome=OUT_SLVERR if delay == 0 else OUT_OKAY | OUT_SLVERR, nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.core_reset(1 + delay % 2)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.close_batch(60, source)
        s.uncertain[(lane, way, bucket)] = (ident, rule, new)
        relist(s)
        s.keys_now(24, lambda: s.key_for(definition, s.rng.choice((rule, new))) if s.rng.random() < 0.6
                   else source())
        s.write_rule(lane, way, bucket, new)
        definition.rules = [(w, b, new if (w, b) == (way, bucket) else r) for w, b, r in definition.rules]

    # reset swept across a commit and its list rebuild, which must leave nothing flipped or listed
    for step, delay in enumerate(list(range(10)) + [13, 17, 22, 27, 33, 39, 46, 54]):
        lane = step % LANES
        traffic = step % 3 != 0
        if traffic:
            s.open_batch(200)
            s.wait_cycles(10)
        s.command(command_word(OPCODE_COMMIT, lane=lane), uncertain=True,
                  outcome=OUT_SLVERR if delay == 0 else OUT_OKAY | OUT_SLVERR, nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.core_reset(1, align=ALIGN_ACLK if delay % 2 else ALIGN_BETWEEN)
        s.emit(OP_WAIT_WRITE, a=5000)
        if traffic:
            s.close_batch(40, source)
        s.wait_cycles(60)
        s.registers()
        relist(s)
        s.registers()

    # every port held valid through resets of one and of several cycles
    s.check_counters()
    s.result_ready(READY_ALWAYS)
    s.open_batch(255)
    s.flood_start()
    s.wait_cycles(41)
    s.core_reset(1, align=ALIGN_ACLK)
    s.wait_cycles(37)
    s.core_reset(1, align=ALIGN_BETWEEN)
    s.wait_cycles(44)
    s.core_reset(4, align=ALIGN_ACLK)
    s.wait_cycles(39)
    s.core_reset(5, align=ALIGN_BETWEEN)
    for cycles, align in ((1, ALIGN_ON_HANDSHAKE), (2, ALIGN_BEFORE_HANDSHAKE), (3, ALIGN_ON_HANDSHAKE),
                          (2, ALIGN_BEFORE_HANDSHAKE), (1, ALIGN_BEFORE_HANDSHAKE), (4, ALIGN_BEFORE_HANDSHAKE)):
        s.wait_cycles(29 + cycles)
        s.core_reset(cycles, align=align)
    s.wait_cycles(50)
    s.flood_stop()
    s.close_batch(500, source)
    s.check_counters()
    relist(s)
    s.keys_now(100, source)
    s.check_counters()
    return s


def scenario_axi_reset():
    s = Scenario("axi_reset", seed=61, watchdog=500_000)
    layout, seeds = reset_tables(s)
    source = seed_key(s, seeds)

    # reset after a commit's response, with lookups running
    s.open_batch(255)
    s.wait_cycles(24)
    s.commit(1, wait=False)
    s.axi_reset(2)
    s.write(STAGING_ADDRESSES[9], s.bits(32))
    s.read(STAGING_ADDRESSES[9])
    s.emit(OP_WAIT_STATUS_IDLE, a=20_000)
    s.close_batch(200, source)
    s.registers()
    s.keys_now(80, source)

    # reset after a rule write's response, with other values staged since
    definition, way, bucket, rule = pick_entry(s, LANES - 1)
    new = Rule(key=rule.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15))
    s.open_batch(255)
    s.wait_cycles(24)
    s.write_rule(LANES - 1, way, bucket, new)
    s.stage(0, rule_staging(Rule(key=s.bits(160), prio=0xFFFF, rule=s.bits(15))))
    s.axi_reset(3)
    s.close_batch(200, lambda: s.key_for(definition, s.rng.choice((rule, new))) if s.rng.random() < 0.5
                  else source())
    s.keys_now(40, lambda: s.key_for(definition, new))
    s.check_counters()

    # reset swept across a rule write, from the handshake to after the response
    for delay in range(14):
        definition, way, bucket, rule = pick_entry(s, delay % LANES)
        lane = definition.lane
        new = Rule(key=rule.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15))
        s.stage(0, rule_staging(new))
        ident = s.command(command_word(OPCODE_RULE, lane=lane, way=way, bucket=bucket), uncertain=True,
                          outcome=OUT_OKAY | OUT_LOST, nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.axi_reset(1 + delay % 2)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.uncertain[(lane, way, bucket)] = (ident, rule, new)
        s.wait_cycles(20)
        s.write(STAGING_ADDRESSES[4], s.bits(32))
        s.read(STAGING_ADDRESSES[4])
        s.read(ADDRESS_ID)
        s.read(ADDRESS_STATUS)
        s.read(ADDRESS_LIST_COUNT)
        s.wait_cycles(30)
        s.keys_now(32, lambda: s.key_for(definition, s.rng.choice((rule, new))) if s.rng.random() < 0.5
                   else s.key_for(*s.corners[s.rng.randrange(LANES)]) if s.rng.random() < 0.5 else source())
        s.write_rule(lane, way, bucket, new)
        definition.rules = [(w, b, new if (w, b) == (way, bucket) else r) for w, b, r in definition.rules]

    # a command whose handshake falls on the first reset edge is dropped
    definition, way, bucket, rule = pick_entry(s, 2)
    new = Rule(key=rule.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15))
    s.stage(0, rule_staging(new))
    s.command(command_word(OPCODE_RULE, lane=2, way=way, bucket=bucket), outcome=OUT_DROPPED, nonblocking=True)
    s.axi_reset(2, at_handshake=True)
    s.emit(OP_WAIT_WRITE, a=5000)
    s.keys_now(30, lambda: s.key_for(definition, s.rng.choice((rule, new))))
    s.read(ADDRESS_STATUS)

    # every port held valid through resets of one and of several cycles
    s.open_batch(255)
    s.flood_start()
    s.wait_cycles(33)
    s.axi_reset(1)
    s.wait_cycles(40)
    s.axi_reset(4)
    s.wait_cycles(29)
    s.axi_reset(1, at_handshake=True)
    s.wait_cycles(36)
    s.flood_stop()
    s.close_batch(300, source)
    s.check_counters()
    s.registers()
    return s


def scenario_reset_ready():
    s = Scenario("reset_ready", seed=89)
    s.registers()

    # a write and a read offered from the first aclk edge of a core reset wait for its end and are executed
    for cycles, align in ((3, ALIGN_ACLK), (4, ALIGN_ACLK), (6, ALIGN_ACLK), (4, ALIGN_BETWEEN), (3, ALIGN_ACLK)):
        written, read = s.rng.sample(STAGING_ADDRESSES, 2)
        s.write(written, s.bits(32) | 1)
        s.write(read, s.bits(32) | 1)
        s.read(read)
        s.core_reset(cycles, align=align, overlap=True)
        s.write(written, s.bits(32), nonblocking=True)
        s.read(read, nonblocking=True)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.emit(OP_WAIT_READ, a=5000)
        s.read(written)
        s.read(read)
    s.registers()
    return s


def scenario_empty():
    s = Scenario("empty", seed=71)

    # keys held through a reset before any commit
    s.open_batch(255)
    s.wait_cycles(6)
    s.core_reset(4)
    s.close_batch(40, lambda: s.bits(160))
    s.registers()
    s.lone_key(0, lambda: s.bits(160))
    s.check_counters()

    plan = [[(3, None, True)] * 4, [(3, None, True)] * 3, [(4, None, True)] * 3, [(2, None, True)] * 5][:LANES]
    layout, seeds = random_tables(s, plan)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, {})
    s.keys_now(40, lambda: s.rng.choice(seeds))

    # a committed copy with no valid descriptor
    s.commit_all()
    s.registers()
    s.keys_now(60, lambda: s.rng.choice(seeds))
    s.check_counters()
    for lane in range(LANES):
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    s.registers()
    source = seed_key(s, seeds)
    s.keys_now(120, source)
    s.check_counters()

    # keys in the first cycle after a reset, then lanes listed one by one
    s.open_batch(255)
    s.wait_cycles(30)
    s.core_reset(2, align=ALIGN_BETWEEN)
    s.close_batch(120, source)
    s.registers()
    s.check_counters()
    for lane in range(LANES):
        s.load_copy(lane, s.spread(layout[lane]))
    for lane in present_lanes(1, 3, 0, 2):
        s.commit(lane)
        s.registers()
        s.keys_now(40, source)
    s.check_counters()
    s.core_reset(1)
    s.commit(0)
    s.commit(0)
    s.registers()
    s.keys_now(40, source)
    s.check_counters()
    return s


def scenario_axi():
    s = Scenario("axi", seed=83)
    s.registers()

    # register map edges
    for address in (0x0010, 0x003C, 0x0058, 0x007C, 0x00A0, 0x00FC, 0x010C, 0x0130, 0x0200, 0x0FFC, 0x8000, 0xFFFC):
        s.read(address)
        s.write(address, s.bits(32))
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_LIST_COUNT, ADDRESS_KEYS, 0x0110, 0x012C):
        s.write(address, s.bits(32))
        s.read(address, check=CHECK_EXACT if address < 0x0100 else CHECK_NONE)
    s.read(ADDRESS_COMMAND)

    # counters of lane 3, which the three-lane part lacks, and at four lanes also those past the last lane
    for lane in range(min(LANES, 3), LANES + 1):
        for address in (ADDRESS_PROBES + 8 * lane, ADDRESS_WASTED + 8 * lane):
            s.read(address)
            s.write(address, s.bits(32))
            s.read(address)

    # strobes and channel order on the staging registers
    for index, address in enumerate(STAGING_ADDRESSES):
        s.write(address, s.bits(32), order=index % 3, gap=index % 4)
        s.write(address, s.bits(32), strobe=[0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x3, 0xC, 0x0, 0xE, 0x7, 0x9, 0x6,
                                              0xB][index])
        s.read(address)

    # a write and a read together
    for address in STAGING_ADDRESSES[:4]:
        value = s.bits(32)
        s.write(address, value, nonblocking=True)
        s.read(address, nonblocking=True)
        s.emit(OP_WAIT_WRITE, a=2000)
        s.emit(OP_WAIT_READ, a=2000)
    address = STAGING_ADDRESSES[7]
    old = s.model.staging[7]
    value = s.bits(32)
    s.write(address, value, order=1, gap=6, nonblocking=True)
    s.read(address, check=CHECK_EITHER, expected=old, alternative=value, nonblocking=True)
    s.emit(OP_WAIT_WRITE, a=2000)
    s.emit(OP_WAIT_READ, a=2000)

    # tables
    plan = [[(3, None, True)] * 5, [(3, None, True)] * 4, [(4, None, True)] * 3, [(3, None, True)] * 5][:LANES]
    layout, seeds = random_tables(s, plan)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    s.registers()
    source = seed_key(s, seeds)

    # command errors without effect
    definition, way, bucket, rule = pick_entry(s, 0)
    other = Rule(key=rule.key, prio=s.rng.randint(0, definition.descriptor.max_prio), rule=s.bits(15))
    s.stage(0, rule_staging(other))
    for strobe in (0x7, 0x1, 0xE, 0x0, 0xB):
        s.write(ADDRESS_COMMAND, command_word(OPCODE_RULE, lane=0, way=way, bucket=bucket), strobe=strobe)
    s.write(ADDRESS_COMMAND, command_word(3, lane=0, way=way, bucket=bucket))
    s.write(ADDRESS_COMMAND, command_word(3, lane=2))
    s.keys_now(30, lambda: s.key_for(definition, rule))
    s.registers()

    # rule writes aimed at the way and bucket of a live entry of every lane, for a lane that the design lacks, or
    # at four lanes for every other lane where that entry is free, which must change no other lane
    entries = [pick_entry(s, lane) for lane in range(LANES)]
    for target in range(LANES, 4) if LANES < 4 else range(LANES):
        for definition, way, bucket, rule in entries:
            if target == definition.lane or (target < LANES and s.occupied[target][way][bucket] is not None):
                continue
            prio = s.rng.choice([p for p in range(definition.descriptor.max_prio + 1) if p != rule.prio] or [0])
            s.stage(0, rule_staging(Rule(key=rule.key, prio=prio, rule=rule.rule ^ 0x2AAA)))
            s.command(command_word(OPCODE_RULE, lane=target, way=way, bucket=bucket))
            if target < LANES:
                s.occupied[target][way][bucket] = s.model.entries[target][way][bucket]

    def entry_key():
        definition, _, _, rule = s.rng.choice(entries)
        return s.key_for(definition, rule)

    s.keys_now(8 * LANES, entry_key)

    # descriptor writes and commits for a lane that the design lacks, then every present lane committed; at four
    # lanes lane 3 alone lists the descriptor for 40 keys
    for lane in range(LANES):
        s.load_copy(lane, dict(s.copies[lane][s.model.active[lane]]))
    free = [n for n in range(SUBTABLES)
            if all(n not in s.copies[lane][1 - s.model.active[lane]] for lane in range(LANES))]
    intruder = Descriptor(mask=s.bits(160), seed=s.bits(32), base=0, size=0, max_prio=0xFFFF, valid=True)
    for missing in range(LANES, 4):
        s.write_descriptor(missing, free[0], intruder)
        s.commit(missing, wait=False)
        s.registers()
    if LANES == 4:
        s.write_descriptor(3, free[0], intruder)
        s.commit(3)
        s.registers()
        s.keys_now(40, entry_key)
    s.commit_all()
    s.registers()
    s.keys_now(30, source)

    # counters read while they count
    s.open_batch(180)
    for _ in range(6):
        s.wait_cycles(37)
        s.read(ADDRESS_KEYS, check=CHECK_KEYS_RANGE)
    s.close_batch(200, source)
    s.check_counters()

    # commands against a commit held by back-pressure
    for lane in range(LANES):
        slots = dict(s.copies[lane][s.model.active[lane]])
        del slots[s.rng.choice(sorted(slots))]
        s.load_copy(lane, slots)
    target_definition, target_way, target_bucket, target_rule = pick_entry(s, 2)
    target_new = Rule(key=target_rule.key, prio=s.rng.randint(0, target_definition.descriptor.max_prio),
                      rule=s.bits(15))
    s.result_ready(READY_LOW)
    s.open_batch(255)
    s.emit(OP_WAIT_KEY_STALL, a=40, b=10)
    s.commit(1, held=True)
    s.read(ADDRESS_STATUS)
    spare_descriptor = Descriptor(mask=s.bits(160), seed=s.bits(32), base=0, size=2, max_prio=0xFFFF, valid=True)
    s.write_descriptor(1, 30, spare_descriptor)
    s.write_rule(1, 0, 0, Rule(key=s.bits(160), prio=0xFFFF, rule=1))
    s.occupied[1][0][0] = s.model.entries[1][0][0]
    s.commit(1, wait=False)
    s.read(ADDRESS_STATUS)
    s.write_rule(2, target_way, target_bucket, target_new)
    second = LANES - 1 if LANES > 3 else 0
    s.commit(second, held=True)
    s.read(ADDRESS_STATUS)
    s.read(ADDRESS_LIST_COUNT)
    s.result_ready(READY_ALWAYS)
    s.model.finish_held_commit(1)
    s.model.finish_held_commit(second)
    s.emit(OP_WAIT_STATUS_IDLE, a=20_000)
    s.close_batch(120, lambda: s.key_for(target_definition, s.rng.choice((target_rule, target_new)))
                  if s.rng.random() < 0.3 else source())
    s.registers()
    s.keys_now(100, source)
    s.check_counters()
    return s


def scenario_ranking():
    s = Scenario("ranking", seed=101)
    anchors = [0x6D5A, 0x6D5A ^ 0x0010, 0x6D5A ^ 0x0100, 0x6D5A ^ 0x1000][:LANES]
    identity = 0x2B6D

    # every lane holds subtables whose max_prio is its anchor, the anchor with one bit flipped, or a close value
    layout = []
    for lane, anchor in enumerate(anchors):
        mask = s.bits(64) | 1
        near = [anchor - 1, anchor - 2, anchor + 1, anchor ^ 3, anchor ^ 5, anchor ^ 6, anchor ^ 9, anchor ^ 0x11,
                anchor ^ 0x101, anchor ^ 0x1001, anchor ^ 0x8001]
        tops = sorted([anchor] * 3 + [anchor ^ (1 << k) for k in range(16)] + near, reverse=True)
        definitions = []
        for top in tops:
            definition = s.definition(lane, 5 if top == tops[0] else 2, mask=mask, packed=True)
            s.place(definition, s.bits(160), top, identity ^ (1 << s.rng.randrange(15)))
            prio = min(top, s.rng.choice([top, top - 1, anchor, anchor ^ (1 << s.rng.randrange(16))]))
            s.place(definition, s.bits(160), prio, identity ^ (1 << s.rng.randrange(15)))
            definition.finish()
            definitions.append(definition)
        layout.append(definitions)

    # a tie at each subtable's max_prio that only that subtable resolves, so it must be probed in order
    ladders = []
    for lane in range(LANES):
        highest = layout[lane][0]
        for definition in layout[lane][1:]:
            prio = definition.descriptor.max_prio
            base = s.bits(15)
            bit = 1 << s.rng.randrange(15)
            key = s.bits(160)
            if s.place(definition, key, prio, base & ~bit) and s.place(highest, key, prio, base | bit):
                ladders.append(key)

    # keys that match in several subtables, with equal and nearly equal priorities and rule IDs
    seeds = []
    for _ in range(40):
        key = s.bits(160)
        lanes = [s.rng.randrange(LANES)] if s.rng.random() < 0.6 else s.rng.sample(range(LANES), 2)
        for lane in lanes:
            for definition in s.rng.sample(layout[lane], s.rng.randint(2, 5)):
                top = definition.descriptor.max_prio
                prio = min(top, s.rng.choice([top, top, anchors[lane], anchors[lane] - 1,
                                              anchors[lane] ^ (1 << s.rng.randrange(16))]))
                s.place(definition, key, prio, identity ^ (1 << s.rng.randrange(15)))
        seeds.append(key)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)

    # each commit builds the lists in a new fill order
    def choice():
        if s.rng.random() < 0.4:
            return s.rng.choice(ladders)
        return s.rng.choice(seeds) if s.rng.random() < 0.6 else s.hit_key()

    for arrangement in range(4):
        for lane in range(LANES):
            s.load_copy(lane, s.spread(layout[lane]))
        s.commit_all()
        s.registers()
        if arrangement == 0:
            s.keys_now(300, choice)
        every = itertools.cycle(ladders)
        s.keys_now(len(ladders), lambda: next(every))
        s.check_counters()

    # a one-cycle core reset inside each lane's list rebuild, without traffic
    for lane in range(LANES):
        for delay in range(6, 42, 4):
            s.command(command_word(OPCODE_COMMIT, lane=lane), uncertain=True, outcome=OUT_OKAY | OUT_SLVERR,
                      nonblocking=True)
            s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
            s.wait_cycles(delay)
            s.core_reset(1)
            s.emit(OP_WAIT_WRITE, a=5000)
            s.wait_cycles(40)
            s.registers()
            relist(s)
    s.keys_now(200, choice)
    s.check_counters()

    # full lists whose last subtable, filled last, belongs just above the lowest (max_prio 1 << k against 0)
    tails = []
    for lane in range(LANES):
        mask = s.bits(64) | 1
        highest = s.definition(lane, 4, mask=mask, packed=True)
        s.place(highest, s.bits(160), 0xFFF0, s.bits(15))
        highest.finish()
        others = [highest]
        for n in range(29):
            definition = s.definition(lane, 0, mask=mask, packed=True)
            s.place(definition, s.bits(160), 0xFF00 + n, s.bits(15))
            definition.finish()
            others.append(definition)
        lowest = s.definition(lane, 0, mask=mask, packed=True)
        s.place(lowest, s.bits(160), 0, s.bits(15))
        lowest.finish()
        others.append(lowest)
        last = s.definition(lane, 1, mask=mask, packed=True)
        for definition in others:
            s.load_rules(definition)
        tails.append((others, last, highest))
    for step, bit in enumerate(range(16)):
        ladder = []
        for lane, (others, last, highest) in enumerate(tails):
            base = s.bits(15)
            flip = 1 << s.rng.randrange(15)
            for way, bucket, rule in last.rules:
                s.occupied[lane][way][bucket] = None
            last.rules = []
            while True:
                key = s.bits(160)
                placed = s.place(highest, key, 1 << bit, base | flip)
                if placed:
                    break
            s.place(last, key, 1 << bit, base & ~flip)
            last.finish()
            s.load_rules(last)
            s.write_rule(lane, *placed)
            slots = dict(zip(range(31), s.rng.sample(others, 31)))
            slots[31] = last
            if step < 2:
                s.load_copy(lane, slots)
            else:
                s.write_descriptor(lane, 31, last.descriptor)
                s.copies[lane][1 - s.model.active[lane]][31] = last
            ladder.append(key)
        s.commit_all()
        s.keys_now(8, lambda: s.rng.choice(ladder))
    s.check_counters()

    # pairs of max_prio one apart, the lower one filled later, so that every list slot compares values whose
    # bits differ from one bit down to bit 0
    for definition in [d for definitions in layout for d in definitions]:
        s.release(definition)
    previous = []
    for arrangement in range(3):
        ladder = []
        current = []
        for lane in range(LANES):
            mask = s.bits(64) | 1
            top = s.definition(lane, 5, mask=mask, packed=True)
            s.place(top, s.bits(160), 0xFFF0, s.bits(15))
            numbers = s.rng.sample(range(SUBTABLES), 31)
            slots = {numbers[0]: top}
            values = set()
            members = []
            for j in range(15):
                bit = (j + 5 * lane + 7 * arrangement) % 16
                while True:
                    high = (s.bits(16) & ~((2 << bit) - 1) & 0xFFFF) | (1 << bit)
                    if high < 0xFFE0 and high - 1 not in values and high not in values:
                        break
                values.update((high, high - 1))
                first, second = sorted(numbers[1 + 2 * j:3 + 2 * j])
                for number, prio in ((first, high), (second, high - 1)):
                    definition = s.definition(lane, 0, mask=mask, packed=True)
                    slots[number] = definition
                    members.append((definition, prio))
            for definition, prio in members:
                for _ in range(16):
                    base = s.bits(15)
                    flip = 1 << s.rng.randrange(15)
                    key = s.bits(160)
                    if not s.place(definition, key, prio, base & ~flip):
                        continue
                    if s.place(top, key, prio, base | flip):
                        ladder.append(key)
                        break
                if not definition.rules:
                    s.place(definition, s.bits(160), prio, s.bits(15))
                definition.finish()
            top.finish()
            for definition in slots.values():
                s.load_rules(definition)
            s.load_copy(lane, slots)
            current.extend(slots.values())
        s.commit_all()
        for definition in previous:
            s.release(definition)
        previous = current
        every = itertools.cycle(ladder)
        s.keys_now(len(ladder), lambda: next(every))
        s.check_counters()

    # 31 subtables of one max_prio and a last one filled above them, equal down to one bit, so that the comparator
    # of every list slot decides at that bit. Each of the 31 holds the rule of a key of its own, which misses if
    # the subtable drops out of the list. Only the four-lane cases hold this, so that the three-lane ones stay as
    # released.
    if LANES == 4:
        for definition in previous:
            s.release(definition)
        columns = []
        for lane in range(LANES):
            mask = s.bits(64) | 1
            seed = s.bits(32)
            members = [s.definition(lane, 0, mask=mask, seed=seed, packed=True) for _ in range(SUBTABLES)]
            for member in members:
                member.descriptor.reserved = 0
            for member in members[:-1]:
                s.place(member, s.bits(160), 0, s.bits(15))
                s.load_rules(member)
            columns.append(members)
        owned = [(member, member.rules[0][2]) for members in columns for member in members[:-1]]

        # every even bit is clear in the common max_prio, so only the last subtable is written again for each bit
        below = s.bits(16) & 0xAAAA
        for members in columns:
            for member in members:
                member.descriptor.max_prio = below
        for lane, members in enumerate(columns):
            s.load_copy(lane, dict(enumerate(members)))
        s.commit_all()
        for lane, members in enumerate(columns):
            s.load_copy(lane, dict(enumerate(members)))
        for bit in range(0, 16, 2):
            for lane, members in enumerate(columns):
                last = members[-1]
                last.descriptor.max_prio = below | 1 << bit
                s.write_descriptor(lane, SUBTABLES - 1, last.descriptor)
                s.copies[lane][1 - s.model.active[lane]][SUBTABLES - 1] = last
            s.commit_all()
            every = itertools.cycle(owned)
            s.keys_now(len(owned), lambda: s.key_for(*next(every)))
        s.check_counters()
    return s


def scenario_skew():
    s = Scenario("skew", seed=97)
    first_layout = two_probe_tables(s)
    for _ in range(4):
        s.lone_key(2, lambda: two_probe_key(s))
    unused = [b for b in range(BUCKETS) if not s.range_used[0][b]]
    s.open_batch(255)
    s.wait_cycles(200)
    rule = Rule(key=s.bits(160), prio=1, rule=s.bits(15))
    for bucket in unused[:12]:
        s.write_rule(0, s.rng.randrange(2), bucket, rule)
    s.wait_cycles(100)
    s.emit(OP_MEASURE_START)
    s.close_batch(1100, lambda: two_probe_key(s), accept=exactly_two)
    s.emit(OP_MEASURE_STOP, a=2000)
    s.check_counters()

    # keys needing six probes in lane 2 hold it back for the keys behind them, whose match is in lane 2
    layout = []
    for lane in range(LANES):
        tops = (250, 250, 190, 190, 190, 190, 100) if lane == 2 else (250, 250, 120)
        definitions = []
        for position, top in enumerate(tops):
            definition = s.definition(lane, 3)
            if position < 2:
                s.fill(definition, 5, 191, 249)
                if lane != 2:
                    s.fill(definition, 5, 121, 189)
            else:
                s.fill(definition, 3, 0, top - 1)
            while not s.place(definition, s.bits(160) & definition.descriptor.mask, top, s.bits(15)):
                pass
            definition.finish()
            s.load_rules(definition)
            definitions.append(definition)
        layout.append(definitions)
    for lane in range(LANES):
        s.load_copy(lane, s.spread(layout[lane]))
        s.commit(lane)

    quick = [lane for lane in range(LANES) if lane != 2]

    def uneven():
        if s.rng.random() < 0.35:
            lane = s.rng.choice(quick)
            choices = [(d, r) for d in layout[lane][:2] for _, _, r in d.rules if 120 < r.prio <= 190]
        else:
            lane = 2 if s.rng.random() < 0.6 else s.rng.choice(quick)
            choices = [(d, r) for d in layout[lane][:2] for _, _, r in d.rules if r.prio > 190]
        return s.key_for(*s.rng.choice(choices))

    s.keys_now(600, uneven, accept=lambda record: record[4] == record[5])
    s.check_counters()

    # a table write placed against each issue slot of a lone key in lane 0
    top = s.definition(0, 2)
    way, bucket, rule = s.place(top, s.bits(160), 0xF000, s.bits(15))
    top.finish()
    s.write_rule(0, way, bucket, rule)
    slots = dict(s.copies[0][s.model.active[0]])
    slots[s.rng.choice([n for n in range(SUBTABLES) if n not in slots])] = top
    s.load_copy(0, slots)
    s.commit(0)
    filler = Rule(key=s.bits(160), prio=1, rule=s.bits(15))
    unused = [b for b in range(BUCKETS) if not s.range_used[0][b]]
    for delay in range(16):
        s.stage(0, rule_staging(filler))
        s.command(command_word(OPCODE_RULE, lane=0, way=delay % 2, bucket=unused[delay]), nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.keys_now(1, lambda: s.key_for(top, rule))
        s.emit(OP_WAIT_WRITE, a=5000)
    s.check_counters()

    # lone keys with one subtable listed in every lane
    for lane in range(LANES):
        s.load_copy(lane, {s.rng.randrange(SUBTABLES): layout[lane][0]})
    s.commit_all()
    for _ in range(4):
        s.lone_key(1, s.hit_key)
    s.lone_key(1, lambda: s.bits(160))
    s.check_counters()

    # every lane lists a top subtable and a chain of subtables without rules; a key matches in one top at a
    # priority just above one chain value, differing from it first at a chosen bit, so that each lane needs
    # exactly the chain down to that value
    for definition in [d for definitions in first_layout for d in definitions]:
        s.release(definition)
    chain = sorted(s.rng.sample(range(0x0800, 0xF000), 9), reverse=True)
    tops = []
    for lane in range(LANES):
        top = s.definition(lane, 5)
        s.place(top, s.bits(160), 0xFFF0, s.bits(15))
        links = []
        for value in chain:
            link = s.definition(lane, 0)
            link.descriptor.max_prio = value
            links.append(link)
        tops.append((top, links))
    patterns = []
    for needed, bit in [(3, None), (4, None), (6, None)] + [(None, bit) for bit in list(range(16)) * 3]:
        for _ in range(1000):
            count = needed or s.rng.randint(3, len(chain))
            place = s.rng.randrange(16) if bit is None else bit
            below = chain[count - 1]
            if below >> place & 1:
                continue
            prio = (below & ~((2 << place) - 1)) | (1 << place) | (s.bits(16) & ((1 << place) - 1))
            if prio <= chain[count - 2]:
                patterns.append((count, prio))
                break
    rules = {}
    for needed, prio in patterns:
        top = tops[s.rng.randrange(LANES)][0]
        placed = None
        while not placed:
            placed = s.place(top, s.bits(160), prio, s.bits(15))
        rules.setdefault(needed, []).append((top, placed[2]))
    for lane, (top, links) in enumerate(tops):
        top.finish()
        s.load_rules(top)
        s.load_copy(lane, dict(zip(s.rng.sample(range(SUBTABLES), len(links) + 1), [top] + links)))
    s.commit_all()
    for needed in (3, 4, 6):
        s.lone_key(needed, lambda: s.key_for(*s.rng.choice(rules[needed])), check=needed < 5)
    flat = [pair for pairs in rules.values() for pair in pairs]
    s.keys_now(450, lambda: s.key_for(*s.rng.choice(flat)))
    s.check_counters()

    # timed keys behind up to seven waiting ones; the first list makes a key need its third probe and not the
    # fourth (zero), with the priority's top bit at each place, and the second makes it need the fourth
    for values, needed in (((0xFFE0, 0xFFD0, 0x0000), 3), ((0xFFE0, 0xFFD0, 0xFFC0, 0x0000), 4)):
        timed = []
        for bit in range(16):
            prio = min((1 << bit) | (s.bits(16) & ((1 << bit) - 1)), values[-2])
            top = tops[bit % LANES][0]
            placed = None
            while not placed:
                placed = s.place(top, s.bits(160), prio, s.bits(15))
            timed.append((top, placed[2]))
        for lane, (top, _) in enumerate(tops):
            links = []
            for value in values:
                link = s.definition(lane, 0)
                link.descriptor.max_prio = value
                links.append(link)
            top.finish()
            s.load_rules(top)
            s.load_copy(lane, dict(zip(s.rng.sample(range(SUBTABLES), len(links) + 1), [top] + links)))
        s.commit_all()
        for waiting in range(8):
            for top, rule in timed:
                s.key_behind(waiting, needed, lambda: s.key_for(*s.rng.choice(timed)), lambda: s.key_for(top, rule))
        s.check_counters()

    # streams of keys whose probe counts differ between lanes, offered back to back, with every acceptance and
    # result timed. Only the four-lane cases hold this, so that the three-lane ones stay as released.
    if LANES == 4:
        for lengths, misses, count in (((5, 1, 15, 3), 0.5, 400), ((5, 2, 3, 1), 0.2, 400), ((7, 2, 13, 1), 0.5, 400),
                                       ((6, 1, 11, 2), 0.5, 300)):
            timed_stream(s, lengths, misses, count)
    return s


def timed_stream(s, lengths, misses, count):
    """Lists of the given lengths with distinct max_prio values, keys that match in up to three subtables or
    miss, and the cycle of every acceptance and result from stream_timing."""
    layout = []
    for lane, length in enumerate(lengths):
        definitions = []
        for value in sorted(s.rng.sample(range(0x0100, 0xFF00), length), reverse=True):
            definition = s.definition(lane, 2)
            definition.descriptor.max_prio = value
            definitions.append(definition)
        layout.append(definitions)
    flat = [d for definitions in layout for d in definitions]
    families = []
    for _ in range(48):
        key = s.bits(160)
        for definition in s.rng.sample(flat, s.rng.randint(1, 3)):
            s.place(definition, key, s.rng.randint(1, definition.descriptor.max_prio), s.bits(15))
        families.append(key)
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    s.wait_cycles(20)

    # a stream whose cycles depend on the settle or allocation rule is drawn again, so neither is checked here
    limits = [[d.max_prio for _, d in s.model.lists[lane]] for lane in range(LANES)]
    while True:
        keys = [s.bits(160) if s.rng.random() < misses else s.rng.choice(families) for _ in range(count)]
        probes = [probe_results(s.model, key) for key in keys]
        timings = [stream_timing(limits, probes, settle_sees_issue, allocations)
                   for settle_sees_issue in (True, False) for allocations in (1, 2)]
        if all(timing == timings[0] for timing in timings):
            break
    accepted, delivered = timings[0]
    first = len(s.keys)
    for index, key in enumerate(keys):
        s.emit(OP_TIMED, flags=int(index == 0), a=first + index, b=accepted[index], c=delivered[index])
    source = iter(keys)
    s.keys_now(count, lambda: next(source))
    assert [record[1] for record in s.keys[first:]] == keys
    s.check_counters()
    for definition in flat:
        s.release(definition)


# streams whose cycles the settle and allocation rules decide

def rule_tables(s, plan, placed):
    """Subtables of the given max_prio values in every lane, loaded and committed, and a key for each rule.

    placed maps a lane and list position to a count of rules and the range of their priorities."""
    layout = []
    for lane, values in enumerate(plan):
        definitions = []
        for position, value in enumerate(sorted(values, reverse=True)):
            definition = s.definition(lane, 4 if (lane, position) in placed else 2)
            definition.descriptor.max_prio = value
            definitions.append(definition)
        layout.append(definitions)
    hits = []
    for (lane, position), (count, low, high) in placed.items():
        definition = layout[lane][position]
        for _ in range(count):
            placed_rule = None
            while not placed_rule:
                placed_rule = s.place(definition, s.bits(160), s.rng.randint(low, high), s.bits(15))
            hits.append(s.key_for(definition, placed_rule[2]))
    for lane in range(LANES):
        for definition in layout[lane]:
            s.load_rules(definition)
        s.load_copy(lane, s.spread(layout[lane]))
    s.commit_all()
    s.wait_cycles(20)
    return hits


def rule_stream(s, hits, chance, count, accept):
    """Draws streams of keys until accept takes one, and times it by the stated rules.

    accept gets the stated rules' cycles, those of the other settle and allocation readings, and the cycles that
    start with two free contexts and two waiting keys. Returns the other readings' cycles by timed operation."""
    limits = [[d.max_prio for _, d in s.model.lists[lane]] for lane in range(LANES)]
    while True:
        keys = [s.rng.choice(hits) if s.rng.random() < chance else s.bits(160) for _ in range(count)]
        probes = [probe_results(s.model, key) for key in keys]
        crowded = []
        stated = stream_timing(limits, probes, crowded=crowded)
        others = {"settle": stream_timing(limits, probes, settle_sees_issue=True),
                  "allocation": stream_timing(limits, probes, allocations=2)}
        if accept(stated, others, crowded):
            break
    first = len(s.keys)
    retimed = {rule: {} for rule in others}
    for index in range(count):
        operation = s.emit(OP_TIMED, flags=int(index == 0), a=first + index, b=stated[0][index], c=stated[1][index])
        for rule, timing in others.items():
            retimed[rule][operation] = (timing[0][index], timing[1][index])
    source = iter(keys)
    s.keys_now(count, lambda: next(source))
    assert [record[1] for record in s.keys[first:]] == keys
    s.check_counters()

    moved = []
    for rule, timing in others.items():
        edges = [(stated[0][k] != timing[0][k]) + (stated[1][k] != timing[1][k]) for k in range(count)]
        moved.append(f"the other {rule} reading moves {sum(1 for e in edges if e)} keys and {sum(edges)} edges")
    print(f"{s.name}: {count} keys, {2 * count} edges, {len(crowded)} cycles start with two free contexts and two "
          f"waiting keys; {', '.join(moved)}")
    return retimed


def retimed_copy(s, name, retimed):
    """The same run with other cycles for its timed keys, which the bench must fail."""
    other = copy.copy(s)
    other.name = name
    other.ops = list(s.ops)
    for operation, (accepted, delivered) in retimed.items():
        other.ops[operation] = other.ops[operation] & ~((1 << 64) - 1) | (accepted << 32) | delivered
    return other


def scenario_settle(late):
    """A stream that the settle flag's rule decides, with the late probe in the given lane.

    The late lane lists ten subtables below every hit, and a hit key matches in the second subtable of the next
    lane, whose third subtable lies above the hit. A key whose first probe in the crowded late lane is granted in
    the cycle after its hit merges may then take its third probe while that probe is in flight."""
    s = Scenario(f"settle{late}", seed=131 + late)
    third = (late + 1) % LANES
    plan = []
    for lane in range(LANES):
        if lane == late:
            plan.append(s.rng.sample(range(0x1000, 0x4000), 10))
        elif lane == third:
            plan.append([s.rng.randrange(0xE000, 0xF000), s.rng.randrange(0xD000, 0xE000),
                         s.rng.randrange(0xC000, 0xD000), s.rng.randrange(0x1000, 0x4000)])
        else:
            plan.append(s.rng.sample(range(0x5000, 0x7000), 1 + (lane + LANES - late) % 2))
    hits = rule_tables(s, plan, {(third, 1): (12, 0x8000, plan[third][2])})
    retimed = rule_stream(s, hits, 0.6, 100, lambda stated, others, crowded:
                          stated != others["settle"] and stated == others["allocation"])
    return [s, retimed_copy(s, f"settle{late}_other", retimed["settle"])]


def scenario_allocation():
    """A stream in which contexts are often freed two at once while two keys wait.

    A quick key matches in the first subtable of lane 0, above every other subtable, so that it retires with
    probes of the other lanes still in flight. The other keys miss and hold their contexts."""
    s = Scenario("allocation", seed=137)
    plan = [s.rng.sample(range(0x1000, 0x8000), 4) for _ in range(LANES)]
    plan[0][0] = 0xF000
    hits = rule_tables(s, plan, {(0, 0): (12, 0x9000, 0xF000)})
    rule_stream(s, hits, 0.6, 300, lambda stated, others, crowded:
                len(crowded) >= 30 and stated == others["settle"])
    return [s]


def scenario_clear():
    s = Scenario("clear", seed=113)
    s.registers()
    two_probe_tables(s)

    def two():
        return two_probe_key(s)

    s.keys_now(120, two, accept=exactly_two)
    s.check_counters(lockstep=True)

    # at idle, with every lane field
    for lane in range(4):
        s.clear(lane)
        s.check_counters()
        s.keys_now(12, two, accept=exactly_two)

    # partial strobes leave the counts
    for strobe in (0x7, 0xE, 0xB, 0xD, 0x1, 0x0):
        s.write(ADDRESS_COMMAND, s.clear_word(s.rng.randrange(4)), strobe=strobe)
    s.check_counters(lockstep=True)

    # in full two-probe traffic, where every lane issues in every cycle
    for delay in (40, 61, 87, 122, 203, 260):
        s.open_batch(255)
        s.wait_cycles(delay)
        s.clear(s.rng.randrange(4), nonblocking=True)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.close_batch(200, two, accept=exactly_two)
        s.check_counters(lockstep=True)

    # KEYS read while it counts after a clear
    s.open_batch(255)
    s.wait_cycles(30)
    s.clear(nonblocking=True)
    for _ in range(4):
        s.wait_cycles(17)
        s.read(ADDRESS_KEYS, check=CHECK_KEYS_RANGE)
    s.close_batch(150, two, accept=exactly_two)
    s.check_counters(lockstep=True)

    # keys whose results wait at the result port, so that HITS plus MISSES exceed KEYS
    s.result_ready(READY_LOW)
    s.open_batch(255)
    s.close_batch(8, two, accept=exactly_two, wait=False)
    s.emit(OP_WAIT_KEYS)
    s.wait_cycles(150)
    s.emit(OP_PROBES_DONE)
    s.clear()
    s.result_ready(READY_ALWAYS)
    s.emit(OP_WAIT_IDLE, a=20_000)
    s.check_counters(lockstep=True)

    # a commit held by back-pressure neither blocks the clear nor is changed by it
    slots = dict(s.copies[1][s.model.active[1]])
    del slots[max(slots, key=lambda number: slots[number].descriptor.max_prio)]
    s.load_copy(1, slots)
    s.result_ready(READY_LOW)
    s.open_batch(255)
    s.emit(OP_WAIT_KEY_STALL, a=40, b=10)
    s.commit(1, held=True)
    s.read(ADDRESS_STATUS)
    s.clear(1)
    s.read(ADDRESS_STATUS)
    s.clear(2)
    s.result_ready(READY_ALWAYS)
    s.model.finish_held_commit(1)
    s.emit(OP_WAIT_STATUS_IDLE, a=20_000)
    s.close_batch(60, two)
    s.registers()
    s.keys_now(100, two)
    s.check_counters()

    # an AXI reset while the clear's response is held: the clear is done
    s.open_batch(255)
    s.wait_cycles(30)
    s.clear(outcome=OUT_LOST, nonblocking=True, response_stall=True)
    s.axi_reset(2, on_response=True)
    s.emit(OP_WAIT_WRITE, a=5000)
    s.close_batch(100, two)
    s.check_counters()

    # an AXI reset swept across a clear
    for delay in range(12):
        s.keys_now(16, two)
        s.clear(outcome=OUT_OKAY | OUT_LOST, nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.axi_reset(1 + delay % 2)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.keys_now(16, two)
        s.check_counters()

    # a clear whose handshake falls on the first AXI reset edge is dropped
    s.keys_now(20, two)
    s.clear(outcome=OUT_DROPPED, nonblocking=True)
    s.axi_reset(2, at_handshake=True)
    s.emit(OP_WAIT_WRITE, a=5000)
    s.check_counters()

    # a core reset swept across a clear, with keys running, from an edge before its handshake on
    for align in (ALIGN_BEFORE_HANDSHAKE, ALIGN_ON_HANDSHAKE):
        s.open_batch(200)
        s.wait_cycles(10)
        s.clear(outcome=OUT_SLVERR, nonblocking=True)
        s.core_reset(2, align=align)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.close_batch(40, two)
        s.check_counters()
    for delay in range(14):
        s.open_batch(200)
        s.wait_cycles(10)
        s.clear(outcome=OUT_SLVERR if delay == 0 else OUT_OKAY | OUT_SLVERR, nonblocking=True)
        s.emit(OP_WAIT_WRITE_ACCEPTED, a=5000)
        if delay:
            s.wait_cycles(delay)
        s.core_reset(1 + delay % 2, align=ALIGN_ACLK if delay % 2 else ALIGN_BETWEEN)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.close_batch(40, two)
        s.check_counters()

    # the first transfer after a core reset is a clear
    s.keys_now(20, two)
    s.core_reset(2)
    s.clear()
    s.check_counters()

    # with empty lists every key misses without a probe, so keys are taken and results sent in every cycle
    for delay in (20, 21, 34, 47, 58, 73):
        s.open_batch(255)
        s.wait_cycles(delay)
        s.clear(nonblocking=True)
        s.emit(OP_WAIT_WRITE, a=5000)
        s.close_batch(80, lambda: s.bits(160))
        s.check_counters()
    relist(s)
    s.keys_now(100, two)
    s.check_counters()

    # wasted probes: a slow key needs four probes in the long lanes, and a quick key decided in the short lane
    # starts when the slow key's third and fourth probes take the long lanes, eight and nine cycles after the
    # slow key's first. The quick key's second probe there then trails its first in the short lane by three
    # cycles, and merges after the quick key has retired.
    def subtable(lane, prio):
        definition = s.definition(lane, 0)
        definition.descriptor.max_prio = prio
        return definition

    def pair(slow, quick, offset, delay=None):
        s.open_batch(255)
        s.close_batch(1, lambda: slow, wait=False)
        s.wait_cycles(offset)
        s.open_batch(255)
        s.close_batch(1, lambda: quick, wait=False)
        if delay is not None:
            s.wait_cycles(delay)
            s.clear()
        s.emit(OP_WAIT_IDLE, a=2000)

    for short in (1, 0):
        lists = [[subtable(lane, prio) for prio in ((0xFFF0, 50) if lane == short else (900, 800, 700, 100))]
                 for lane in range(LANES)]
        slow = s.bits(160)
        s.place(lists[1 - short][3], slow, 100, s.bits(15))
        quick = s.bits(160)
        s.place(lists[short][0], quick, 0xFFF0, s.bits(15))
        for lane in range(LANES):
            for definition in lists[lane]:
                s.load_rules(definition)
            s.load_copy(lane, s.spread(lists[lane]))
        s.commit_all()
        for offset in (8, 9):
            s.clear()
            pair(slow, quick, offset)
            s.check_counters(wasted=[int(lane != short) for lane in range(LANES)])

        # the clear swept over the quick key's last probes, so that WASTEDn can exceed PROBESn
        if short:
            for offset in range(6, 11):
                for delay in range(9):
                    pair(slow, quick, offset, delay)
                    s.check_counters()

    # PROBESn on both sides of 65,535. Every lane lists subtables without rules, so every key misses after one
    # probe per listed subtable. 2,047 keys with 32 listed and one more with 31, 32, 1 and 0 bring the lanes to
    # 65,535, 65,536, 65,505 and 65,504, and the clear then meets lane 0 at 65,535. Only the four-lane cases hold
    # this, so that the three-lane ones stay as released.
    if LANES == 4:
        full = [{n: s.definition(lane, 0) for n in range(SUBTABLES)} for lane in range(LANES)]
        for lane in range(LANES):
            s.load_copy(lane, full[lane])
        s.commit_all()
        s.clear()
        s.keys_now(2047, lambda: s.bits(160), timeout=200_000)
        for lane, length in enumerate((31, 32, 1, 0)):
            s.load_copy(lane, {n: full[lane][n] for n in range(length)})
        s.commit_all()
        s.keys_now(1, lambda: s.bits(160))
        s.check_counters()
        s.clear()
        s.keys_now(2, lambda: s.bits(160))
        s.check_counters()
    s.registers()
    return s


SCENARIOS = [scenario_workload, scenario_basic, scenario_backpressure, scenario_updates, scenario_core_reset,
             scenario_axi_reset, scenario_empty, scenario_axi, scenario_skew, scenario_ranking]


def main():
    global LANES
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="1.0", choices=sorted(REVISIONS), help="design revision (default 1.0)")
    parser.add_argument("--lanes", type=int, default=3, choices=(3, 4), help="probe lanes (default 3)")
    parser.add_argument("--rules", action="store_true", help="the streams of the settle and allocation rules, "
                                                                 "at four lanes (default folder tests/cases/rules)")
    parser.add_argument("--out", help="output folder (default tests/cases, tests/cases/rev1_1 for 1.1, or "
                                      "tests/cases/perlite4 for 1.1 at four lanes)")
    arguments = parser.parse_args()
    if arguments.lanes != 3 and arguments.revision == "1.0":
        parser.error("the four-lane part has revision 1.1's function")
    if arguments.rules and arguments.lanes != 4:
        parser.error("only the four-lane bench times a stream")
    LANES = arguments.lanes
    Scenario.revision = arguments.revision
    scenarios = SCENARIOS
    out = arguments.out or cases
    if arguments.revision != "1.0":
        scenarios = SCENARIOS + [scenario_clear, scenario_reset_ready]
        out = arguments.out or os.path.join(cases, "rev" + arguments.revision.replace(".", "_"))
    if LANES != 3:
        out = arguments.out or os.path.join(cases, "perlite4")
    if arguments.rules:
        scenarios = [lambda late=late: scenario_settle(late) for late in range(LANES)] + [scenario_allocation]
        out = arguments.out or os.path.join(cases, "rules")
    os.makedirs(out, exist_ok=True)
    for scenario in scenarios:
        made = scenario()
        for s in made if isinstance(made, list) else [made]:
            ops, keys = s.save(out)
            print(f"{s.name}: {ops} operations, {keys} keys")


if __name__ == "__main__":
    main()
