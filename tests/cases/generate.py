#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = Path(__file__).resolve().parent
MASK64 = (1 << 64) - 1

# stimulus word: flags, then the input fields
RST_N = 1 << 0
LK_VALID = 1 << 1
RT_VALID = 1 << 2
FL_VALID = 1 << 3
RT_CONFIG = 1 << 4
RT_VALUE_FOLLOWS = 1 << 5
LOAD = 1 << 6
IDLE = 1 << 7
EXPECT_VALID = 1 << 8
EXPECT_INVALID = 1 << 9
STRICT = 1 << 10
INPUT_FIELDS = (
    ("lk_block_id", 12, 8),
    ("lk_addr", 20, 48),
    ("lk_slot_mask", 68, 8),
    ("lk_history", 76, 4),
    ("rt_block_id", 80, 8),
    ("rt_addr", 88, 48),
    ("rt_slot_mask", 136, 8),
    ("rt_history", 144, 4),
    ("fl_block_id", 148, 8),
    ("fl_history", 156, 64),
)

# expected word
CARE_READY = 1 << 0
CARE_VALID = 1 << 1
CARE_BLOCK_ID = 1 << 2
CARE_SLOT_VALID = 1 << 3
CARE_VALUE = 1 << 4
READY = 1 << 5
VALID = 1 << 6
VALUE_FOLLOWS = 1 << 7
BLOCK_ID_SHIFT = 8
SLOT_VALID_SHIFT = 16

# configuration packet fields
ENABLE = 1 << 0
BASE_DISABLE = 1 << 1
RESET_CONFIGURATION = ENABLE | (7 << 8) | (3 << 12)

MAX_EDGES = 16384
MAX_WORDS = 32768


def configuration(enable=1, base_disable=0, tagged_disable=0, base_threshold=7, tagged_threshold=3):
    return enable | (base_disable << 1) | (tagged_disable << 2) | (base_threshold << 8) | (tagged_threshold << 12)


def window_depth():
    text = (ROOT / "rtl" / "tennantite_vp.sv").read_text()
    match = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?WINDOW_DEPTH\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("generate.py: no default of WINDOW_DEPTH in rtl/tennantite_vp.sv")
    return int(match.group(1))


def join_slots(values):
    packed = 0
    for i, value in enumerate(values):
        packed |= (value & MASK64) << (64 * i)
    return packed


def split_slots(value):
    return [(value >> (64 * i)) & MASK64 for i in range(8)]


class GenerationError(Exception):
    pass


class Slot:
    def __init__(self, kind, first=0, second=0, seed=0, jump_at=None, steps=None):
        self.kind = kind
        self.first = first & MASK64
        self.second = second
        self.jump_at = jump_at
        self.steps = steps
        self.rng = random.Random(seed)

    def value(self, count):
        if self.kind == "constant":
            return self.first
        if self.kind == "stride":
            return (self.first + self.second * count) & MASK64
        if self.kind == "jump":
            jump = 400 if count >= self.jump_at else 0
            return (self.first + self.second * count + jump) & MASK64
        if self.kind == "alternate":
            return self.first if count % 2 == 0 else self.second & MASK64
        if self.kind == "steps":
            period = len(self.steps)
            total = self.first + (count // period) * sum(self.steps)
            total += sum(self.steps[j % period] for j in range(count - count % period + 1, count + 1))
            return total & MASK64
        if self.kind == "listed":
            return self.steps[count] & MASK64
        return self.rng.getrandbits(64)


def constant(value):
    return Slot("constant", value)


def stride(first, step):
    return Slot("stride", first, step)


def alternate(first, second):
    return Slot("alternate", first, second)


def noise(seed):
    return Slot("random", seed=seed)


# the step into instance n is steps[n % len(steps)], counted by instances of the block
def steps(first, values):
    return Slot("steps", first, steps=list(values))


class Instance:
    def __init__(self, block, mask, history, values):
        self.block = block
        self.mask = mask
        self.history = history
        self.values = values


class Block:
    def __init__(self, name, addr, slots, mask=0xFF, history=1, junk_seed=0, near_junk=False):
        self.name = name
        self.addr = addr
        self.slots = slots
        self.mask = mask
        self.near_junk = near_junk
        self.history = history if isinstance(history, tuple) else (history,)
        self.count = 0
        self.slot_counts = [0] * 8
        self.junk = random.Random(junk_seed)

    def execute(self, mask=None, history=None):
        mask = self.mask if mask is None else mask
        if history is None:
            history = self.history[self.count % len(self.history)]
        values = []
        for i in range(8):
            slot = self.slots[i]
            count = self.count if slot.kind == "steps" else self.slot_counts[i]
            if (mask >> i) & 1:
                values.append(slot.value(count))
                self.slot_counts[i] += 1
            elif self.near_junk and slot.kind != "random" and self.junk.random() < 0.6:
                # a slot that did not execute carries a value close to its own, so that its difference fits
                values.append((slot.value(count) + self.junk.randint(-40, 40)) & MASK64)
            else:
                values.append(self.junk.getrandbits(64))
        self.count += 1
        return Instance(self, mask, history, values)

    def true_strides(self):
        return [slot.second if slot.kind == "stride" else None for slot in self.slots]


class Trace:
    def __init__(self, stream):
        self.stream = iter(stream)
        self.instances = []

    def get(self, position):
        while len(self.instances) <= position:
            item = next(self.stream, None)
            if item is None:
                return None
            if isinstance(item, Block):
                item = (item,)
            block, mask, history = (tuple(item) + (None, None))[:3]
            self.instances.append(block.execute(mask, history))
        return self.instances[position]


class Lookup:
    def __init__(self, sequence, block_id, block, mask, history, instance, position, flags, trace=None):
        self.sequence = sequence
        self.trace = trace
        self.block_id = block_id
        self.block = block
        self.mask = mask
        self.history = history
        self.instance = instance
        self.position = position
        self.flags = flags
        self.wrong = instance is None
        self.edge = None
        self.hist_after = None
        self.returned = False
        self.squashed = False
        self.retired = False
        self.retire_edge = None
        self.slot_valid = None
        self.values = None


class Environment:
    def __init__(self, name, depth, seed, id_pool=256):
        from model.vp_model import TennantiteModel

        self.name = name
        self.depth = depth
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = TennantiteModel(window_depth=depth)
        self.edge = 0
        self.stimulus = []
        self.expected = []
        self.driven_value = 0
        self.expected_value = None
        self.held = {
            "rst_n": 0,
            "lk_valid": 0,
            "lk_block_id": 0,
            "lk_addr": 0,
            "lk_slot_mask": 0,
            "lk_history": 0,
            "rt_valid": 0,
            "rt_config": 0,
            "rt_block_id": 0,
            "rt_addr": 0,
            "rt_slot_mask": 0,
            "rt_history": 0,
            "rt_value": 0,
            "fl_valid": 0,
            "fl_block_id": 0,
            "fl_history": 0,
        }
        self.rst_n = 0
        self.rst_samples = []
        self.phase = 0
        self.junk = False
        self.ready = 0

        # fetch side
        self.trace = Trace(())
        self.fetch_position = 0
        self.sequence = 0
        self.id_pool = id_pool
        self.next_id = 0
        self.ids_in_use = set()
        self.recent_ids = deque(maxlen=depth)
        self.retired_id = None
        self.inflight = []
        self.by_edge = {}
        self.lookups = {}
        self.history = 0
        self.blocks = []

        # retire side
        self.retire_queue = deque()
        self.configs = deque()
        self.offer = None
        self.frontier = -1
        self.last_retired = None
        self.retire_hold = False
        self.retire_budget = None
        self.retire_gap = 0
        self.retire_delay = (2, 10)
        self.last_offer_edge = -1000
        self.config_accepts = []
        self.retire_accepts = []

        self.watchers = []
        self.counts = {"flush_in_window": 0, "flush_outside_window": 0, "responses": 0, "load_responses": 0,
                       "load_edges": 0, "strict": 0, "expect_valid": 0, "expect_invalid": 0, "stale_seen": 0,
                       "stale_groups": 0, "sweep_flush": 0}

    # program

    def program(self, stream, blocks=None):
        self.trace = Trace(stream)
        self.fetch_position = 0
        if blocks is not None:
            self.blocks = blocks

    def free_id(self):
        for offset in range(self.id_pool):
            block_id = (self.next_id + offset) % self.id_pool
            if block_id not in self.ids_in_use and block_id not in self.recent_ids and block_id != self.retired_id:
                return block_id
        return None

    def fetch(self, flags=0):
        block_id = self.free_id()
        if block_id is None:
            return None
        instance = self.trace.get(self.fetch_position)
        if instance is None:
            return None
        record = Lookup(self.sequence, block_id, instance.block, instance.mask, instance.history, instance,
                        self.fetch_position, flags, self.trace)
        self.fetch_position += 1
        self.claim(record)
        return record

    def wrong(self, block=None):
        block_id = self.free_id()
        if block_id is None:
            return None
        block = block or self.rng.choice(self.blocks)
        record = Lookup(self.sequence, block_id, block, block.mask, self.rng.randrange(16), None, None, 0)
        self.claim(record)
        return record

    def claim(self, record):
        self.sequence += 1
        self.ids_in_use.add(record.block_id)
        self.next_id = (record.block_id + 1) % self.id_pool

    def release(self, record):
        self.ids_in_use.discard(record.block_id)
        if record in self.inflight:
            self.inflight.remove(record)

    def configure(self, value):
        self.configs.append(value)

    # retire

    def next_offer(self):
        if self.configs:
            return ("config", self.configs.popleft())
        if self.retire_hold or self.retire_budget == 0 or not self.retire_queue:
            return None
        head = self.retire_queue[0]
        if head.retire_edge > self.edge or self.edge - self.last_offer_edge < self.retire_gap:
            return None
        self.retire_queue.popleft()
        self.last_offer_edge = self.edge
        if self.retire_budget is not None:
            self.retire_budget -= 1
        self.frontier = head.sequence
        if head.flags & STRICT:
            self.strict_check(head)
        return head

    def strict_check(self, record):
        if not record.returned:
            raise GenerationError(f"{self.name}: strict lookup at edge {record.edge} got no response")
        for i in range(8):
            if (record.slot_valid >> i) & 1 and record.values[i] != record.instance.values[i]:
                raise GenerationError(
                    f"{self.name}: lookup of {record.block.name} at edge {record.edge}: slot {i} valid with "
                    f"{record.values[i]:#x}, actual {record.instance.values[i]:#x}")
        self.counts["strict"] += 1

    # one edge

    def cycle(self, lookup=None, flush=None):
        edge = self.edge
        if edge >= MAX_EDGES:
            raise GenerationError(f"{self.name}: more than {MAX_EDGES} edges")
        ports = self.held
        ports["rst_n"] = self.rst_n
        self.rst_samples.append(self.rst_n)
        reset_applied = edge >= 3 and self.rst_samples[edge - 3] == 0
        if reset_applied:
            self.recent_ids.clear()
        elif lookup is not None:
            self.recent_ids.append(lookup.block_id)

        if lookup is not None:
            lookup.edge = edge
            ports["lk_valid"] = 1
            ports["lk_block_id"] = lookup.block_id
            ports["lk_addr"] = lookup.block.addr
            ports["lk_slot_mask"] = lookup.mask
            ports["lk_history"] = lookup.history
            self.inflight.append(lookup)
            self.by_edge[edge] = lookup
            self.lookups[edge] = lookup
            if not lookup.wrong:
                delay = self.rng.randint(*self.retire_delay)
                lookup.retire_edge = edge + 4 + delay
                self.retire_queue.append(lookup)
            if reset_applied:
                self.history = 0
            else:
                self.history = ((self.history << 4) | lookup.history) & MASK64
            lookup.hist_after = self.history
        else:
            ports["lk_valid"] = 0
            if reset_applied:
                self.history = 0
            if self.junk and self.rng.random() < 0.3:
                ports["lk_block_id"] = self.rng.randrange(256)
                ports["lk_addr"] = self.rng.getrandbits(48)
                ports["lk_slot_mask"] = self.rng.randrange(256)
                ports["lk_history"] = self.rng.randrange(16)

        if flush is not None:
            self.check_flush_target(flush, edge)
            ports["fl_valid"] = 1
            ports["fl_block_id"] = flush.block_id
            ports["fl_history"] = flush.hist_after
        else:
            ports["fl_valid"] = 0
            if self.junk and self.rng.random() < 0.2:
                ports["fl_block_id"] = self.rng.randrange(256)
                ports["fl_history"] = self.rng.getrandbits(64)

        if self.offer is None:
            self.offer = self.next_offer()
        if self.offer is None:
            ports["rt_valid"] = 0
            if self.junk and self.rng.random() < 0.2:
                ports["rt_block_id"] = self.rng.randrange(256)
                ports["rt_addr"] = self.rng.getrandbits(48)
                ports["rt_config"] = self.rng.randrange(2)
                ports["rt_value"] = self.rng.getrandbits(512)
        elif isinstance(self.offer, tuple):
            ports["rt_valid"] = 1
            ports["rt_config"] = 1
            ports["rt_value"] = self.offer[1]
        else:
            record = self.offer
            ports["rt_valid"] = 1
            ports["rt_config"] = 0
            ports["rt_block_id"] = record.block_id
            ports["rt_addr"] = record.block.addr
            ports["rt_slot_mask"] = record.mask
            ports["rt_history"] = record.history
            ports["rt_value"] = join_slots(record.instance.values)
        accepted = self.offer is not None and self.ready == 1

        out = self.model.step(dict(ports))
        self.record(ports, lookup.flags if lookup else 0, out)

        if accepted:
            if isinstance(self.offer, tuple):
                self.config_accepts.append(edge)
            else:
                self.retire_accepts.append(edge)
                self.offer.retired = True
                self.last_retired = self.offer
                self.retired_id = self.offer.block_id
                self.release(self.offer)
            self.offer = None

        if flush is not None and not reset_applied:
            self.squash(flush)
        self.respond(out, edge)
        self.ready = out["rt_ready"] or 0
        self.edge += 1
        for watcher in self.watchers:
            watcher(self)
        return out

    def check_flush_target(self, target, edge):
        if target.wrong or target.squashed or not target.returned:
            raise GenerationError(f"{self.name}: edge {edge}: flush names a block that is not a returned block")
        if target.sequence < self.frontier:
            raise GenerationError(f"{self.name}: edge {edge}: flush names a block older than the retire frontier")
        if self.offer is not None and not isinstance(self.offer, tuple) and self.offer.sequence > target.sequence:
            raise GenerationError(f"{self.name}: edge {edge}: flush squashes the offered retire packet")
        if any(entry.valid and entry.block_id == target.block_id for entry in self.model.window):
            self.counts["flush_in_window"] += 1
        else:
            self.counts["flush_outside_window"] += 1

    def squash(self, target):
        refetch = self.fetch_position
        for record in [record for record in self.inflight if record.sequence > target.sequence]:
            if not record.wrong and record.trace is self.trace:
                refetch = min(refetch, record.position)
            record.squashed = True
            if record.flags:
                raise GenerationError(f"{self.name}: flagged lookup at edge {record.edge} squashed by a flush")
            if record in self.retire_queue:
                self.retire_queue.remove(record)
            self.release(record)
        self.fetch_position = refetch
        self.history = target.hist_after

    def respond(self, out, edge):
        lookup = self.by_edge.pop(edge - 4, None)
        if out["pr_valid"] == 1:
            if lookup is None or lookup.block_id != out["pr_block_id"]:
                raise GenerationError(f"{self.name}: edge {edge}: response without a lookup four edges before")
            lookup.returned = True
            lookup.slot_valid = out["pr_slot_valid"]
            lookup.values = split_slots(out["pr_value"])
            self.counts["responses"] += 1
            if self.phase & LOAD:
                self.counts["load_responses"] += 1
            if lookup.flags & EXPECT_VALID:
                if lookup.slot_valid != lookup.mask:
                    raise GenerationError(f"{self.name}: lookup of {lookup.block.name} at edge {lookup.edge}: "
                                          f"slot valid {lookup.slot_valid:#04x}, mask {lookup.mask:#04x}")
                self.counts["expect_valid"] += 1
            if lookup.flags & EXPECT_INVALID:
                if lookup.slot_valid != 0:
                    raise GenerationError(f"{self.name}: lookup of {lookup.block.name} at edge {lookup.edge}: "
                                          f"slot valid {lookup.slot_valid:#04x}, none expected")
                self.counts["expect_invalid"] += 1
        elif lookup is not None and lookup.flags:
            raise GenerationError(f"{self.name}: flagged lookup at edge {lookup.edge} got no response")
        if self.phase & LOAD:
            self.counts["load_edges"] += 1

    def record(self, ports, flags, out):
        word = flags & (EXPECT_VALID | EXPECT_INVALID | STRICT)
        word |= self.phase
        word |= RST_N if ports["rst_n"] else 0
        word |= LK_VALID if ports["lk_valid"] else 0
        word |= RT_VALID if ports["rt_valid"] else 0
        word |= FL_VALID if ports["fl_valid"] else 0
        word |= RT_CONFIG if ports["rt_config"] else 0
        for name, offset, width in INPUT_FIELDS:
            word |= (ports[name] & ((1 << width) - 1)) << offset
        follows = ports["rt_value"] != self.driven_value
        if follows:
            word |= RT_VALUE_FOLLOWS
        self.stimulus.append(word)
        if follows:
            self.stimulus.append(ports["rt_value"])
            self.driven_value = ports["rt_value"]

        word = 0
        if out["rt_ready"] is not None:
            word |= CARE_READY | (READY if out["rt_ready"] else 0)
        if out["pr_valid"] is not None:
            word |= CARE_VALID | (VALID if out["pr_valid"] else 0)
        if out["pr_block_id"] is not None:
            word |= CARE_BLOCK_ID | (out["pr_block_id"] << BLOCK_ID_SHIFT)
        if out["pr_slot_valid"] is not None:
            word |= CARE_SLOT_VALID | (out["pr_slot_valid"] << SLOT_VALID_SHIFT)
        follows = False
        if out["pr_value"] is not None:
            word |= CARE_VALUE
            follows = out["pr_value"] != self.expected_value
            if follows:
                word |= VALUE_FOLLOWS
        self.expected.append(word)
        if follows:
            self.expected.append(out["pr_value"])
            self.expected_value = out["pr_value"]

    # files

    def write(self, directory):
        if len(self.stimulus) + 2 > MAX_WORDS or len(self.expected) + 2 > MAX_WORDS:
            raise GenerationError(f"{self.name}: more than {MAX_WORDS} words")
        header = (f"// generated by tests/cases/generate.py: run {self.name}, window depth {self.depth}, "
                  f"seed {self.seed}, {self.edge} edges; do not edit")
        for suffix, words in (("stimulus", self.stimulus), ("expected", self.expected)):
            lines = [header, f"{(self.depth << 32) | self.edge:x}", f"{len(words) + 2:x}"]
            lines.extend(f"{word:x}" for word in words)
            (directory / f"{self.name}_{suffix}.hex").write_text("\n".join(lines) + "\n")


# traffic patterns

def idle(env, edges):
    for _ in range(edges):
        env.cycle()


def reset(env, low=4, lookups=0.0):
    env.rst_n = 0
    for _ in range(low):
        env.cycle(env.fetch() if env.rng.random() < lookups else None)
    env.rst_n = 1


def finish_sweep(env, lookups=0.0):
    while not env.model.known or env.model.sweep_active or env.ready != 1:
        env.cycle(env.fetch() if env.rng.random() < lookups else None)


def traffic(env, edges, fetch=1.0, flush_rate=0.0, flags=0, configs=None):
    end = env.edge + edges
    while env.edge < end:
        if flush_rate and env.rng.random() < flush_rate:
            mispredict(env, env.rng.randint(1, 5), same_edge=fetch == 1.0 or env.rng.random() < 0.5)
            continue
        if configs and env.rng.random() < configs[0]:
            env.configure(configs[1](env))
        env.cycle(env.fetch(flags) if env.rng.random() < fetch else None)


def bursts(env, rounds, burst, pause, flags=0, hold=False):
    for _ in range(rounds):
        env.retire_hold = hold
        for _ in range(burst):
            env.cycle(env.fetch(flags))
        env.retire_hold = False
        idle(env, pause)


def youngest_correct(env):
    for record in reversed(env.inflight):
        if not record.wrong and not record.squashed:
            return record
    return None


def mispredict(env, wrong_count, same_edge=True):
    target = youngest_correct(env)
    if target is None or target.sequence < env.frontier:
        env.cycle(env.fetch())
        return None
    count = 0
    while not target.returned or count < wrong_count:
        if env.edge > target.edge + 5 and not target.returned:
            target = youngest_returned(env)
            if target is None:
                raise GenerationError(f"{env.name}: edge {env.edge}: no returned block to name in a flush")
            continue
        env.cycle(env.wrong())
        count += 1
    env.cycle(env.wrong() if same_edge else None, flush=target)
    return target


def drain(env, quiet=40):
    hold = env.retire_hold
    env.retire_hold = False
    env.retire_budget = None
    start = env.edge
    while env.retire_queue or env.offer is not None or env.configs:
        if env.edge - start > 2000:
            raise GenerationError(f"{env.name}: retire does not drain")
        env.cycle()
    idle(env, quiet)
    env.retire_hold = hold


def settle(env):
    for record in env.inflight:
        if record.wrong and not record.squashed:
            raise GenerationError(f"{env.name}: wrong-path lookup at edge {record.edge} never flushed")
    for record in env.inflight:
        if record.flags & STRICT and not record.retired:
            raise GenerationError(f"{env.name}: strict lookup at edge {record.edge} never retired")


# one lookup, then nothing until its update has been written
def alone(env, flags=0, block=None, mask=None):
    if block is not None:
        env.program(iter([(block, mask)]), env.blocks)
    record = env.fetch(flags)
    env.cycle(record)
    while env.retire_queue or env.offer is not None or env.model.accepting or env.model.queue_occupancy:
        if env.edge - record.edge > 200:
            raise GenerationError(f"{env.name}: update of the lookup at edge {record.edge} not written")
        env.cycle()
    env.cycle()
    return record


def make_address(rng, used):
    while True:
        addr = rng.getrandbits(42) << 6
        index = hashed(addr).I0
        if index not in used:
            used.add(index)
            return addr


def address_for(rng, index):
    address_bytes = [rng.getrandbits(8) for _ in range(5)]
    low = index
    for byte in address_bytes:
        low ^= byte
    addr = low
    for j, byte in enumerate(address_bytes):
        addr |= byte << (8 * (j + 1))
    return addr


# training events of the model, counted by kind
TRAINING = {}


def observe_training():
    import model.vp_model as vp

    original = vp.train

    def observed(words, packet):
        written = original(words, packet)
        tables = [vp.tagged_fields(words[name]) for name in vp.TAGGED_MACROS]
        hits = [k for k in range(1, 5) if tables[k - 1][0] == packet.hashes[5 + k]]
        training_mask = packet.slot_mask & ~packet.stale
        for k in range(1, 5):
            if f"u_tag{k}" not in written:
                continue
            tag, useful, strides, confidences = vp.tagged_fields(written[f"u_tag{k}"])
            if hits and k == hits[-1]:
                events = [f"provider{k}"]
                if any((training_mask >> i) & 1 and tables[k - 1][3][i] == 3 and confidences[i] == 3
                       for i in range(8)):
                    events.append(f"saturated{k}")
                if training_mask != 0xFF:
                    events.append(f"partial{k}")
            elif tag != packet.hashes[5 + k]:
                events = [f"decrement{k}"]
            else:
                events = [f"allocate{k}"] + ([f"partial_allocate{k}"] if training_mask != 0xFF else [])
            for event in events:
                TRAINING[event] = TRAINING.get(event, 0) + 1
        return written

    vp.train = observed


def hashed(addr, history=0):
    from model.vp_model import hashes

    return hashes(addr, history)


def make_slot(rng, kind):
    if kind == "stride":
        step = rng.choice([rng.randint(1, 200), -rng.randint(1, 200), rng.randint(-2047, 2047),
                           rng.randint(-30000, 30000)])
        return stride(rng.getrandbits(64), step)
    if kind == "small":
        return stride(rng.getrandbits(64), rng.choice([1, 2, 4, 8, -8, 16, 64, -1]))
    if kind == "large":
        return stride(rng.getrandbits(64), rng.choice([1 << 16, 1 << 20, -(1 << 33), 40000]))
    if kind == "carry":
        bit = rng.randint(12, 63)
        step = rng.choice([1, 3, 8, 100, 2047, 30000, rng.randint(1, 1 << 15)]) * rng.choice([1, -1])
        boundary = (rng.getrandbits(64) >> bit) << bit
        return stride(boundary - step * rng.randint(2, 10), step)
    if kind == "wide":
        return stride(rng.getrandbits(64), rng.getrandbits(64))
    if kind == "constant":
        return constant(rng.getrandbits(64))
    if kind == "alternate":
        first = rng.getrandbits(64)
        return alternate(first, (first + rng.randint(-1500, 1500)) & MASK64)
    return noise(rng.getrandbits(32))


def make_block(env, name, used, kinds, history=None, mask=0xFF):
    slots = [make_slot(env.rng, env.rng.choice(kinds)) for _ in range(8)]
    history = env.rng.randrange(16) if history is None else history
    block = Block(name, make_address(env.rng, used), slots, mask, history, env.rng.getrandbits(32))
    return block


def loop_stream(blocks):
    while True:
        for block in blocks:
            yield block


def program_stream(rng, loops):
    while True:
        body = rng.choice(loops)
        for iteration in range(rng.randint(2, 12)):
            for block in body:
                yield block


def trained(env, block, history=0, threshold=7):
    index = hashed(block.addr, history)
    word = env.model.word("u_bconf", index.I0)
    if word is None or (word >> 24) != index.T0:
        return False
    return all((word >> (3 * i)) & 7 >= threshold for i in range(8) if (block.mask >> i) & 1)


def train(env, blocks, burst, pause, limit, history=0, hold=False):
    start = env.edge
    while not all(trained(env, block, history) for block in blocks):
        if env.edge - start > limit:
            raise GenerationError(f"{env.name}: {[b.name for b in blocks]} not trained within {limit} edges")
        bursts(env, 1, burst, pause, hold=hold)


def stride_watch(blocks):
    def watch(env):
        configuration = env.model.configuration
        if configuration is None:
            return
        for block in blocks:
            index = hashed(block.addr)
            word = env.model.word("u_bconf", index.I0)
            strides = env.model.word("u_bstride", index.I0)
            if word is None or strides is None or (word >> 24) != index.T0:
                continue
            for i, true in enumerate(block.true_strides()):
                confidence = (word >> (3 * i)) & 7
                trained_stride = (strides >> (16 * i)) & 0xFFFF
                if trained_stride >> 15:
                    trained_stride -= 1 << 16
                if true is not None and confidence >= configuration.base_threshold and trained_stride != true:
                    raise GenerationError(f"{env.name}: edge {env.edge}: {block.name} slot {i} confident "
                                          f"stride {trained_stride}, true stride {true}")
    return watch


# runs

def run_workload(env):
    used = set()
    kinds = ("stride", "small", "constant", "alternate", "stride", "random", "large")
    blocks = [make_block(env, f"w{n}", used, kinds) for n in range(12)]
    blocks[3].history = (0x3, 0xC)
    blocks[7].history = (0x5, 0xA)
    loops = [blocks[0:1], blocks[1:3], blocks[3:6], blocks[6:10], blocks[10:12] + blocks[0:1]]
    env.program(program_stream(env.rng, loops), blocks)
    env.retire_delay = (6, 20)

    reset(env)
    finish_sweep(env, lookups=0.05)
    traffic(env, 1000, fetch=0.5, flush_rate=0.01)

    # sustained stretch: a lookup at every edge, retire busy, no flush
    # The measured window opens once the pipeline is full of back-to-back lookups.
    traffic(env, 8, fetch=1.0, flush_rate=0.0)
    env.phase = LOAD
    traffic(env, 2500, fetch=1.0, flush_rate=0.0)
    env.phase = 0
    traffic(env, 600, fetch=1.0, flush_rate=0.005)
    if env.counts["load_responses"] < 0.97 * env.counts["load_edges"]:
        raise GenerationError(f"workload: {env.counts['load_responses']} responses in "
                              f"{env.counts['load_edges']} load edges")

    drain(env, quiet=40)
    env.phase = IDLE
    idle(env, 600)
    env.phase = 0
    traffic(env, 700, fetch=0.7, flush_rate=0.01)
    drain(env)


def run_loops(env):
    used = set()
    kinds = ("small", "constant")
    env.retire_delay = (3, 8)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)
    for size in (1, 2, 3):
        blocks = [make_block(env, f"loop{size}_{n}", used, kinds) for n in range(size)]
        env.program(loop_stream(blocks), blocks)
        train(env, blocks, burst=6, pause=18, limit=1500)

        # Drain first, so that the loop restarts from the trained base entry. Values in flight still
        # derive from the instances that trained it, and the window passes them on for as long as an
        # instance is in flight.
        drain(env)
        bursts(env, 2, burst=6, pause=18)
        bursts(env, 3, burst=6, pause=18, flags=EXPECT_VALID | STRICT)
        drain(env)
    deep_loop(env, used)
    carry_sweep(env, used)


# Each slot of one block rises across a power of two at every bit in turn, then falls across one. Three
# instances make one crossing: a jump that leaves no usable stride, an instance that sets the stride, and
# the crossing itself. The crossing is predicted from the stride, so the prediction adders carry up to
# the crossed bit, and its update subtracts across it, so a difference that is wrongly taken not to fit
# loses the stride in the next prediction.
def carry_sweep(env, used):
    rng = env.rng
    env.retire_delay = (1, 1)
    env.retire_gap = 0
    env.retire_hold = False

    plans = []
    for sign in (1, -1):
        for turn in range(64):
            jump, start, crossing = [], [], []
            for i in range(8):
                bit = (turn + 8 * i) % 64
                step = sign * rng.randint(1, 2047)
                boundary = ((rng.getrandbits(63 - bit) << 1) | 1) << bit
                offset = rng.randint(1, abs(step)) if sign > 0 else rng.randint(0, abs(step) - 1)
                first = (boundary - offset if sign > 0 else boundary + offset) & MASK64
                start.append(first)
                crossing.append((first + step) & MASK64)
                jump.append((first - step) & MASK64)
            plans.append((jump, start, crossing))

    listed = [[values[i] for plan in plans for values in plan] for i in range(8)]
    block = Block("K", make_address(rng, used), [Slot("listed", steps=values) for values in listed], history=0x6)
    env.program(loop_stream([block]), [block])
    records = [alone(env) for _ in range(3 * len(plans))]

    # the crossing is predicted as start + step, and the next lookup as crossing + step
    for n in range(len(plans)):
        jump, start, crossing = plans[n]
        predicted = records[3 * n + 2].values
        for i in range(8):
            step = start[i] - jump[i]
            if predicted[i] != crossing[i]:
                raise GenerationError(f"loops: crossing {n} slot {i} predicted {predicted[i]:#x}, "
                                      f"not {crossing[i]:#x}")
            if n + 1 < len(plans) and records[3 * n + 3].values[i] != (crossing[i] + step) & MASK64:
                raise GenerationError(f"loops: lookup after crossing {n} slot {i} lost the stride")


# A loop of twelve blocks in which the strides depend on the history bits of P and R, which only the
# 64-bit history of table 4 reaches from X. Contexts A and B differ in P, so they take separate entries of
# table 4. Context C changes P and R by the same bits, so it folds onto the index of A with another tag,
# and it alternates two strides (C and D), so tables 1 to 3 never learn it. The useful counter of the
# entry of A then rises with A and is decremented by C and D.
def deep_loop(env, used):
    period = ("A", "A", "A", "C", "D", "C", "B")
    p_bits = {"A": 0x1, "B": 0x6, "C": 0x1 ^ 0x9, "D": 0x1 ^ 0x9}
    r_bits = {"A": 0x2, "B": 0x2, "C": 0x2 ^ 0x9, "D": 0x2 ^ 0x9}
    rng = env.rng

    def context_slots(count):
        slots = []
        for _ in range(count):
            step = {context: rng.randint(-2047, 2047) for context in "ABCD"}
            slots.append(steps(rng.getrandbits(64), [step[context] for context in period]))
        return slots

    r = Block("R", make_address(rng, used), [stride(rng.getrandbits(64), 4) for _ in range(8)],
              history=tuple(r_bits[context] for context in period), junk_seed=11)
    g = Block("G", make_address(rng, used), [constant(rng.getrandbits(64)) for _ in range(8)], history=0x5,
              junk_seed=12)
    p = Block("P", make_address(rng, used), [stride(rng.getrandbits(64), 1) for _ in range(8)],
              history=tuple(p_bits[context] for context in period), junk_seed=13)
    fillers = [Block(f"F{n}", make_address(rng, used), context_slots(8), history=0x3 + n, junk_seed=20 + n,
                     near_junk=True) for n in range(1, 9)]
    x = Block("X", make_address(rng, used), context_slots(8), history=0xA, junk_seed=14, near_junk=True)
    body = [r, g, p] + fillers + [x]

    # some slots of F1 (table 1), F3 and F4 (table 2) and F6 (table 3) miss their update once in a period
    partial = {fillers[0]: 0xFD, fillers[2]: 0xF7, fillers[3]: 0xD7, fillers[5]: 0x7F}

    def stream():
        iteration = 0
        while True:
            for block in body:
                mask = partial.get(block, 0xFF) if iteration % len(period) == 2 else 0xFF
                yield (block, mask)
            iteration += 1

    before = dict(TRAINING)
    env.program(stream(), body)
    env.retire_delay = (3, 8)
    env.retire_gap = 4
    for iteration in range(49):
        flags = STRICT if iteration >= 35 else 0
        if iteration >= 42 and period[iteration % len(period)] == "B":
            flags |= EXPECT_VALID
        for block in body:
            env.cycle(env.fetch(flags if block is x else 0))
        idle(env, 56)
    drain(env)

    seen = {key: TRAINING.get(key, 0) - before.get(key, 0) for key in TRAINING}
    for event in ("provider1", "provider2", "provider3", "provider4", "saturated4", "partial2", "partial3"):
        if not seen.get(event):
            raise GenerationError(f"loops: no {event} in the deep loop, events {seen}")
    if seen.get("decrement4", 0) < 8:
        raise GenerationError(f"loops: {seen.get('decrement4', 0)} decrements of table 4 in the deep loop")
    env.counts["deep_events"] = sum(seen.values())


def run_flush(env):
    used = set()
    kinds = ("stride", "small", "constant", "alternate")
    blocks = [make_block(env, f"f{n}", used, kinds) for n in range(6)]
    env.program(program_stream(env.rng, [blocks[0:3], blocks[3:4], blocks[4:6]]), blocks)
    env.retire_delay = (4, 12)
    reset(env)
    finish_sweep(env, lookups=0.1)
    traffic(env, 200, fetch=0.6)

    # named block in the window, lookups in every stage, lookup at the flush edge
    for round in range(4):
        traffic(env, 12)
        target = mispredict(env, env.rng.randint(1, 4), same_edge=True)
        traffic(env, 10, fetch=0.5)

    # back-to-back flushes
    for round in range(3):
        traffic(env, 12)
        older = youngest_correct(env)
        traffic(env, 3)
        target = mispredict(env, 2)
        if older.returned and not older.squashed and older.sequence >= env.frontier:
            second = older if round != 1 else target
            env.cycle(env.fetch(), flush=second)
        traffic(env, 6)
        for _ in range(2):
            target = youngest_returned(env)
            if target is None:
                raise GenerationError("flush: no returned block for back-to-back flushes")
            env.cycle(None, flush=target)
        traffic(env, 10, fetch=0.5)

    # named block evicted from the window
    for round in range(2):
        env.retire_hold = True
        traffic(env, env.depth + 6)
        idle(env, 6)
        target = oldest_evicted(env)
        if target is None:
            raise GenerationError("flush: no evicted block to name")
        env.cycle(None, flush=target)
        env.retire_hold = False
        traffic(env, 30, fetch=0.6)

    # named block already retired, so not in the window
    for round in range(2):
        traffic(env, 10, fetch=0.5)
        env.retire_hold = True
        idle(env, 30)
        target = env.last_retired
        if target is None or not target.returned:
            raise GenerationError("flush: no retired block to name")
        if any(entry.valid and entry.block_id == target.block_id for entry in env.model.window):
            raise GenerationError("flush: retired block still in the window")
        env.cycle(None, flush=target)
        env.retire_hold = False
        traffic(env, 30, fetch=0.6)

    # flush during a fetch pause, window entries younger than the named block
    for round in range(3):
        traffic(env, env.depth)
        idle(env, 8)
        younger = env.rng.randint(1, 3)
        candidates = [r for r in env.inflight if not r.wrong and r.returned and r.sequence >= env.frontier]
        if len(candidates) <= younger:
            raise GenerationError("flush: not enough returned blocks for a flush in a pause")
        target = candidates[-1 - younger]
        before = sum(entry.valid for entry in env.model.window)
        env.cycle(None, flush=target)
        idle(env, 6)
        after = sum(entry.valid for entry in env.model.window)
        if after >= before:
            raise GenerationError("flush: flush in a fetch pause trimmed nothing")
        traffic(env, 20, fetch=0.7)

    # flush naming the youngest block, and mixed traffic
    traffic(env, 6)
    idle(env, 6)
    env.cycle(None, flush=youngest_returned(env))
    traffic(env, 300, fetch=0.8, flush_rate=0.03)
    drain(env)
    if env.counts["flush_in_window"] < 10 or env.counts["flush_outside_window"] < 4:
        raise GenerationError(f"flush: flush cases {env.counts}")


def youngest_returned(env):
    for record in reversed(env.inflight):
        if not record.wrong and record.returned and record.sequence >= env.frontier:
            return record
    return None


def oldest_evicted(env):
    window_ids = {entry.block_id for entry in env.model.window if entry.valid}
    for record in env.inflight:
        if (not record.wrong and record.returned and record.sequence >= env.frontier
                and record.block_id not in window_ids):
            return record
    return None


def run_overflow(env):
    used = set()
    step = 8
    a = Block("A", make_address(env.rng, used), [stride(1000 + 64 * i, step * (i + 1)) for i in range(8)],
              history=1, junk_seed=1)
    b = make_block(env, "B", used, ("small", "constant"), history=2)
    c = make_block(env, "C", used, ("small", "constant"), history=3)
    env.watchers.append(stride_watch([a, b, c]))
    env.watchers.append(stale_watch)
    env.retire_delay = (1, 2)
    reset(env)
    finish_sweep(env)

    # retire bursts against a pause and against lookups
    def program_a():
        while True:
            yield a
    for round in range(3):
        env.program(program_a(), [a, b, c])
        env.retire_hold = True
        for _ in range(48 if round < 2 else 20):
            env.cycle(env.fetch())
        idle(env, 6)
        env.retire_hold = False
        env.retire_gap = 0
        if round < 2:
            idle(env, 60)
        else:
            env.program(filler(c, 24), [a, b, c])
            env.retire_budget = 20
            for _ in range(24):
                env.cycle(env.fetch())
            env.retire_budget = None
        drain(env, quiet=10)

    # an older queued update and a later drop of the same entry
    def pattern():
        while True:
            yield a
            yield b
            yield a
            for _ in range(10):
                yield c
            yield a
    env.program(pattern(), [a, b, c])
    for round in range(8):
        env.retire_hold = True
        for _ in range(3):
            env.cycle(env.fetch())
            idle(env, 1)
        idle(env, 6)
        env.retire_hold = False
        env.retire_gap = 0
        env.retire_budget = 3
        for _ in range(10):
            env.cycle(env.fetch())
        env.retire_budget = None
        env.retire_hold = True
        idle(env, 12)
        env.retire_hold = False
        env.retire_gap = 5
        env.cycle(env.fetch())
        drain(env, quiet=14)
        env.retire_gap = 0
    if not env.counts["stale_seen"]:
        raise GenerationError("overflow: no update was dropped")

    # slow loop: confident predictions must be right
    env.program(program_a(), [a, b, c])
    env.retire_delay = (1, 1)
    for round in range(14):
        env.cycle(env.fetch(STRICT))
        idle(env, 16)
    for round in range(4):
        env.cycle(env.fetch(STRICT | EXPECT_VALID))
        idle(env, 16)
    drain(env)
    stale_every_entry(env, c)
    dropped_loop(env, used, b, c)


# A trained loop loses one update to a full queue while no other instance of it is in flight. The next
# lookup reads the stale base entry and must not be predicted, nor may the forward and the window pass
# the stale values on. The update after the drop only rewrites the last values, so the loop is predicted
# again after it.
def dropped_loop(env, used, first, second):
    loop = Block("L", make_address(env.rng, used), [stride(100 + 1000 * i, 8 * (i + 1)) for i in range(8)],
                 history=5, junk_seed=17)
    blocks = [loop, first, second]
    index = hashed(loop.addr).I0
    env.retire_delay = (1, 1)
    env.retire_gap = 0
    env.program(loop_stream([loop]), blocks)
    start = env.edge
    while not trained(env, loop):
        if env.edge - start > 1500:
            raise GenerationError("overflow: loop L not trained")
        alone(env)
    alone(env, STRICT | EXPECT_VALID)

    def drop():
        env.program(iter([first, second, loop]), blocks)
        env.retire_hold = True
        for flags in (0, 0, STRICT | EXPECT_VALID):
            env.cycle(env.fetch(flags))
        idle(env, 6)
        env.retire_hold = False
        env.retire_gap = 0
        drain(env, quiet=10)
        if env.model.stale(index) != 0xFF:
            raise GenerationError(f"overflow: the retire of L was not dropped, stale bits "
                                  f"{env.model.stale(index):#04x}")

    # no instance in flight
    drop()
    alone(env, STRICT | EXPECT_INVALID, block=loop)
    alone(env, STRICT | EXPECT_VALID, block=loop)

    # through the forward and the window
    drop()
    env.program(iter([loop, loop, first, loop]), blocks)
    env.retire_hold = True
    for _ in range(4):
        record = env.fetch()
        if record.block is loop:
            record.flags |= STRICT | EXPECT_INVALID
        env.cycle(record)
    idle(env, 6)
    env.retire_hold = False
    env.retire_gap = 5
    drain(env, quiet=10)
    alone(env, STRICT | EXPECT_VALID, block=loop)


# One block on every base entry. Each is updated once, loses its next update to a full queue, is updated
# twice more from the stale entry and is looked up once more, so a stale bit set, cleared or kept in the
# wrong entry shows in the stride. Every slot crosses a power of two in the last two instances, so the
# carries of the subtractors and adders run across long spans.
def stale_every_entry(env, filler_block):
    rng = env.rng
    blocks = []
    for index in range(256):
        slots = []
        for _ in range(8):
            bit = rng.randint(12, 63)
            step = rng.choice([1, 5, 40, 300, 2047, rng.randint(1, 16000)]) * rng.choice([1, -1])
            boundary = (rng.getrandbits(64) >> bit) << bit
            slots.append(stride(boundary - step * rng.choice([3, 4]), step))
        blocks.append(Block(f"E{index}", address_for(rng, index), slots, history=rng.randrange(16),
                            junk_seed=rng.getrandbits(32)))
    rng.shuffle(blocks)
    env.retire_delay = (1, 2)

    def paced():
        env.retire_gap = 5
        env.program(iter(blocks), blocks)
        bursts(env, len(blocks) // 2, burst=2, pause=10)
        drain(env, quiet=10)

    # the queue stays full while a lookup takes every cycle, so all but the first two are dropped
    paced()
    env.retire_gap = 0
    env.program(iter([filler_block] * 2 + blocks + [filler_block] * 8), blocks)
    for _ in range(len(blocks) + 10):
        env.cycle(env.fetch())
    drain(env, quiet=10)
    # the trailing filler packets enter the queue once the lookups stop and clear the stale bits of their own entry
    filler_index = hashed(filler_block.addr).I0
    kept = [block for block in blocks
            if not env.model.stale(hashed(block.addr).I0) and hashed(block.addr).I0 != filler_index]
    if kept:
        raise GenerationError(f"overflow: base entries {[hashed(block.addr).I0 for block in kept]} kept no stale bit")
    paced()
    left = [block for block in blocks if env.model.stale(hashed(block.addr).I0)]
    if left:
        raise GenerationError(f"overflow: {len(left)} base entries still stale")
    paced()
    env.program(iter(blocks), blocks)
    for _ in range(len(blocks)):
        env.cycle(env.fetch())
    drain(env)


def filler(block, count):
    for _ in range(count):
        yield block


def stale_watch(env):
    if env.model.known and env.model.stale_bits:
        env.counts["stale_seen"] += 1


def run_masks(env):
    used = set()
    a = Block("A", make_address(env.rng, used), [stride(5000 * (i + 1), 8 * (i + 1)) for i in range(8)],
              history=4, junk_seed=2)
    b = make_block(env, "B", used, ("small", "constant"), history=6)
    env.retire_delay = (2, 6)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)
    env.program(loop_stream([a, b]), [a, b])
    train(env, [a, b], burst=6, pause=20, limit=1500)
    drain(env)

    # partial masks on a repeated block, from a base entry that holds the last instance
    for mask in (0xF0, 0x0F, 0x3C, 0x81, 0xF0):
        clean(env, a)
        sequence = [(a, 0xFF), (a, mask), (a, mask), (a, mask), (b,), (a, 0xFF)]
        env.program(iter(sequence), [a, b])
        for n in range(6):
            env.cycle(env.fetch(STRICT | EXPECT_VALID if n == 5 else 0))
        drain(env)
        env.program(loop_stream([a, b]), [a, b])
        train(env, [a, b], burst=4, pause=20, limit=800)
        drain(env)

    # a block split at a forward branch
    split = Block("S", make_address(env.rng, used), [stride(70000 + i, 3 * i - 9) for i in range(8)],
                  history=9, junk_seed=3)

    def halves():
        while True:
            yield (split, 0x0F)
            yield (split, 0xE0)
    env.program(halves(), [split])
    env.retire_gap = 5
    start = env.edge
    while not trained_split(env, split):
        if env.edge - start > 1500:
            raise GenerationError("masks: split block not trained")
        bursts(env, 1, burst=4, pause=24)
    bursts(env, 2, burst=4, pause=24)
    bursts(env, 3, burst=4, pause=24, flags=EXPECT_VALID)
    drain(env)


def clean(env, block):
    env.program(iter([block]), env.blocks)
    hold, gap = env.retire_hold, env.retire_gap
    env.retire_gap = 5
    env.cycle(env.fetch())
    drain(env, quiet=20)
    env.retire_hold, env.retire_gap = hold, gap


def trained_split(env, block):
    index = hashed(block.addr)
    word = env.model.word("u_bconf", index.I0)
    if word is None or (word >> 24) != index.T0:
        return False
    return all((word >> (3 * i)) & 7 == 7 for i in (0, 1, 2, 3, 5, 6, 7))


def alias_pair(env, used):
    while True:
        addr = env.rng.getrandbits(42) << 6
        other = (addr & ~0xFFFF) | ((addr & 0xFF) << 8) | ((addr >> 8) & 0xFF)
        first, second = hashed(addr), hashed(other)
        if first.I0 == second.I0 and first.T0 != second.T0 and first.I0 not in used:
            used.add(first.I0)
            return addr, other


def tagged_confident(env, block, history):
    index = hashed(block.addr, history)
    word = env.model.word("u_tag1", index.I1)
    if word is None or word & 0x3FFF != index.T1:
        return False
    return all((word >> (16 + 14 * i + 12)) & 3 == 3 for i in range(8))


def owner(env, block):
    index = hashed(block.addr)
    word = env.model.word("u_bconf", index.I0)
    return word is not None and (word >> 24) == index.T0


def run_alias(env):
    used = set()
    first, second = alias_pair(env, used)
    a = Block("A", first, [stride(300 + 100 * i, 4 * i + 4) for i in range(8)], history=5, junk_seed=4)
    b = Block("B", second, [constant(500 + i) for i in range(8)], history=5, junk_seed=5)
    c = make_block(env, "C", used, ("small", "constant"), history=5)
    d = make_block(env, "D", used, ("small", "constant"), history=5)
    steady = int("5" * 16, 16)
    env.retire_delay = (2, 6)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)
    env.program(loop_stream([c, d]), [a, b, c, d])
    bursts(env, 6, burst=6, pause=24)
    drain(env)

    for round in range(2):
        # A owns the base entry and a confident entry in tagged table 1
        env.program(loop_stream([a]), [a, b, c, d])
        start = env.edge
        while not (trained(env, a, steady) and tagged_confident(env, a, steady)):
            if env.edge - start > 2000:
                raise GenerationError("alias: A not trained")
            bursts(env, 1, burst=6, pause=20)
        drain(env)

        # B takes the base entry
        env.program(loop_stream([b]), [a, b, c, d])
        start = env.edge
        while not owner(env, b):
            if env.edge - start > 500:
                raise GenerationError("alias: B never owned the entry")
            bursts(env, 1, burst=4, pause=20)
        bursts(env, 3, burst=4, pause=20)
        drain(env)
        if not tagged_confident(env, a, steady):
            raise GenerationError("alias: A lost its tagged entry")

        # tight loop of A and B: A never owns the entry, so no slot of A is valid
        def tight():
            while True:
                yield a
                yield b
        env.program(tight(), [a, b, c, d])
        for n in range(40):
            record = env.fetch()
            if record.block is a:
                record.flags |= EXPECT_INVALID
            env.cycle(record)
            if owner(env, a):
                raise GenerationError("alias: A owned the entry in the tight loop")
        drain(env)
        bursts(env, 6, burst=8, pause=20)
        drain(env)

    # a stale update on a base miss gives the new block no stride or confidence
    for round in range(2):
        env.program(loop_stream([a]), [a, b, c, d])
        train(env, [a], burst=6, pause=20, limit=2000, history=steady)
        drain(env)

        def case():
            yield c
            yield c
            yield b
            for _ in range(12):
                yield d
            yield b
            for _ in range(4):
                yield c
            yield b
        env.program(case(), [a, b, c, d])
        env.retire_hold = True
        for _ in range(3):
            env.cycle(env.fetch())
            idle(env, 2)
        idle(env, 4)
        env.retire_hold = False
        env.retire_gap = 0
        env.retire_budget = 3
        for _ in range(12):
            env.cycle(env.fetch())
        env.retire_budget = None
        if not env.model.stale(hashed(b.addr).I0):
            raise GenerationError("alias: the drop of B did not mark the entry stale")
        env.retire_hold = True
        idle(env, 10)
        env.retire_hold = False
        env.retire_gap = 5
        env.cycle(env.fetch())
        drain(env, quiet=20)
        if not owner(env, b):
            raise GenerationError("alias: B does not own the entry after its stale update")
        for _ in range(4):
            env.cycle(env.fetch())
        idle(env, 4)
        env.cycle(env.fetch(EXPECT_INVALID))
        drain(env)
        env.retire_gap = 4

    # B owns the base entry and A has a confident entry in tagged table 1. A retires with mask 0x0F, and its
    # base miss leaves B's last values in slots 4 to 7, which a full-mask lookup of A must not predict.
    env.program(loop_stream([a]), [a, b, c, d])
    start = env.edge
    while not (trained(env, a, steady) and tagged_confident(env, a, steady)):
        if env.edge - start > 2000:
            raise GenerationError("alias: A not trained before the partial miss")
        bursts(env, 1, burst=6, pause=20)
    drain(env)
    env.program(loop_stream([b]), [a, b, c, d])
    while not owner(env, b):
        bursts(env, 1, burst=4, pause=20)
    drain(env)
    if not tagged_confident(env, a, steady):
        raise GenerationError("alias: A lost its tagged entry before the partial miss")
    alone(env, block=a, mask=0x0F)
    if not owner(env, a):
        raise GenerationError("alias: the partial retire of A did not take the base entry")
    record = alone(env, STRICT, block=a, mask=0xFF)
    if record.slot_valid != 0x0F:
        raise GenerationError(f"alias: full-mask lookup of A after a partial miss: slot valid "
                              f"{record.slot_valid:#04x}, not 0x0f")
    alone(env, STRICT, block=a, mask=0xFF)
    partial_misses(env, used)


# In each group of eight base entries, one clear entry, at every offset within the groups in turn, is
# taken by a block whose first retire misses with mask 0x0F. Slots 4 to 7 keep the zeros of the sweep and
# are stale, so the next full-mask update trains slots 0 to 3 alone, and the lookup after it adds no
# stride in slots 4 to 7. The other entries of the group are owned by blocks that train every slot after
# the miss, so a stale bit set in the wrong entry shows too. The values are small, so that every
# difference fits a stride.
def partial_misses(env, used):
    rng = env.rng
    env.retire_gap = 5

    def small_block(name, index):
        slots = [stride(rng.randint(1, 1000), rng.randint(1, 200)) for _ in range(8)]
        return Block(name, address_for(rng, index), slots, history=5)

    def paced(blocks):
        env.program(iter(blocks), env.blocks)
        records = [env.fetch() for _ in blocks]
        for record in records:
            env.cycle(record)
        drain(env, quiet=4)
        return records

    for group in range(32):
        index = next(8 * group + (group + k) % 8 for k in range(8) if 8 * group + (group + k) % 8 not in used)
        used.add(index)
        block = small_block(f"M{group}", index)
        if owner(env, block) or env.model.word("u_lv3", index):
            raise GenerationError(f"alias: base entry {index} is not clear")
        others = [small_block(f"N{entry}", entry) for entry in range(8 * group, 8 * group + 8)
                  if entry != index and entry not in used]
        paced(others)

        alone(env, block=block, mask=0x0F)
        if env.model.stale(index) != 0xF0:
            raise GenerationError(f"alias: partial miss on entry {index} left stale bits "
                                  f"{env.model.stale(index):#04x}")
        full = alone(env, block=block, mask=0xFF)
        record = alone(env, block=block, mask=0xFF)
        if record.values[4:] != full.instance.values[4:]:
            raise GenerationError(f"alias: entry {index} trained a stride in a stale slot")

        trained_values = [record.instance.values for record in paced(others)]
        for other, before, after in zip(others, trained_values, paced(others)):
            if any(after.values[i] == before[i] for i in range(4, 8)):
                raise GenerationError(f"alias: {other.name} trained no stride in slots 4 to 7")

    complementary_misses(env)


# Every base entry is taken by two blocks in turn, each missing with a partial mask, the second with the
# complement of the first, and every stale bit of every entry is raised by a miss once. With both thresholds
# at zero every slot with a last value is confident, and a full-mask lookup after each miss must be valid in
# exactly the slots of that miss's mask. A stale bit that the miss left clear shows as a valid slot.
def complementary_misses(env):
    rng = env.rng
    masks = (0x0F, 0xF0, 0x55, 0xAA, 0x33, 0xCC, 0x81, 0x7E)
    env.retire_gap = 5
    env.configure(configuration(base_threshold=0, tagged_threshold=0))
    drain(env, quiet=4)

    def newcomer(name, index, taken):
        while True:
            block = Block(name, address_for(rng, index), [stride(rng.randint(1, 1000), rng.randint(1, 200))
                                                          for _ in range(8)], history=5)
            tag = hashed(block.addr).T0
            if tag not in taken:
                taken.add(tag)
                return block

    def held(sequence):
        env.program(iter(sequence), env.blocks)
        env.retire_hold = True
        records = []
        for _ in sequence:
            records.append(env.fetch())
            env.cycle(records[-1])
        env.retire_hold = False
        drain(env, quiet=0)
        while env.model.accepting or env.model.queue_occupancy:
            env.cycle()
        idle(env, 2)
        return records

    def check_stale(index, expected):
        if env.model.stale(index) != expected:
            raise GenerationError(f"alias: miss on entry {index} left stale bits {env.model.stale(index):#04x}, "
                                  f"not {expected:#04x}")

    def check_valid(record, expected):
        if record.slot_valid != expected:
            raise GenerationError(f"alias: lookup of {record.block.name} after its miss: slot valid "
                                  f"{record.slot_valid:#04x}, not {expected:#04x}")

    for batch in range(4):
        entries = range(64 * batch, 64 * batch + 64)
        first, second, mask = {}, {}, {}
        for index in entries:
            word = env.model.word("u_bconf", index)
            taken = set() if word is None else {word >> 24}
            first[index] = newcomer(f"P{index}", index, taken)
            second[index] = newcomer(f"Q{index}", index, taken)
            mask[index] = masks[(index + index // 8) % len(masks)]

        held([(first[index], mask[index]) for index in entries])
        for index in entries:
            check_stale(index, ~mask[index] & 0xFF)

        sequence = []
        for index in entries:
            sequence += [(first[index], 0xFF), (second[index], ~mask[index] & 0xFF)]
        records = held(sequence)
        for index, record in zip(entries, records[0::2]):
            check_valid(record, mask[index])
            check_stale(index, mask[index])

        records = held([(second[index], 0xFF) for index in entries])
        for index, record in zip(entries, records):
            check_valid(record, ~mask[index] & 0xFF)
            check_stale(index, 0)

    env.configure(configuration())
    drain(env, quiet=4)


def run_config(env):
    used = set()
    a = make_block(env, "A", used, ("small", "constant", "stride"), history=(0x3, 0xC))
    a.slots[6] = alternate(0x1000, 0x1400)
    b = make_block(env, "B", used, ("small", "constant"), history=0x1)
    env.retire_delay = (2, 6)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)
    env.program(loop_stream([a, b]), [a, b])
    train(env, [b], burst=6, pause=20, limit=1500)
    bursts(env, 20, burst=6, pause=20)

    # the loop has been in flight since its first instances missed the base table, so it restarts from
    # its base entries
    drain(env)

    settings = [
        configuration(enable=0),
        configuration(),
        configuration(base_disable=1),
        configuration(),
        configuration(tagged_disable=0x1),
        configuration(tagged_disable=0x2),
        configuration(tagged_disable=0x4),
        configuration(tagged_disable=0x8),
        configuration(tagged_disable=0xF),
        configuration(base_threshold=3),
        configuration(base_threshold=0),
        configuration(tagged_threshold=1),
        configuration(tagged_threshold=0),
        configuration(tagged_threshold=2, base_threshold=5),
        configuration(enable=0, base_disable=1, tagged_disable=0xF, base_threshold=1, tagged_threshold=0),
        configuration(enable=1) | (0xFFFF << 16) | (3 << 14) | (1 << 11) | (3 << 6),
        configuration(),
    ]
    for value in settings:
        traffic(env, 10)
        env.configure(value)
        accepted = len(env.config_accepts)
        traffic(env, 12)
        if len(env.config_accepts) != accepted + 1:
            raise GenerationError("config: configuration packet not accepted")
        edge = env.config_accepts[-1]
        if value == configuration(enable=0):
            before = [env.lookups[t].slot_valid for t in range(edge - 5, edge - 1)]
            after = [env.lookups[t].slot_valid for t in range(edge - 1, edge + 8)]
            if not any(before) or any(after):
                raise GenerationError(f"config: enable 0 accepted at edge {edge}: slot valid {before} "
                                      f"before, {after} after")
        idle(env, 6)
        bursts(env, 2, burst=6, pause=20)

    # packets accepted three, two and one edges after a confident lookup of B, and at its own edge
    env.program(loop_stream([b]), [a, b])
    drain(env)
    for value in (configuration(enable=0), configuration(base_disable=1, tagged_disable=0xF)):
        for distance in (3, 2, 1, 0):
            env.retire_hold = True
            record = env.fetch(EXPECT_VALID if distance >= 2 else EXPECT_INVALID)
            if distance == 0:
                env.configure(value)
            env.cycle(record)
            if distance > 0:
                idle(env, distance - 1)
                env.configure(value)
                env.cycle()
            if env.config_accepts[-1] != record.edge + distance:
                raise GenerationError(f"config: packet accepted at edge {env.config_accepts[-1]}, not "
                                      f"{distance} edges after the lookup at {record.edge}")
            idle(env, 6)
            env.configure(configuration())
            env.retire_hold = False
            drain(env, quiet=4)

    # configuration while the update queue is full and during flushes
    for round in range(6):
        env.configure(configuration(base_threshold=env.rng.randint(0, 7),
                                    tagged_threshold=env.rng.randint(0, 3),
                                    tagged_disable=env.rng.randrange(16),
                                    enable=int(env.rng.random() < 0.8)))
        traffic(env, 40, fetch=0.9, flush_rate=0.03)
    env.configure(configuration())
    drain(env)


def run_reset_traffic(env):
    used = set()
    kinds = ("small", "constant", "stride")
    blocks = [make_block(env, f"r{n}", used, kinds) for n in range(4)]
    env.retire_delay = (6, 14)
    reset(env)
    finish_sweep(env)
    env.program(program_stream(env.rng, [blocks[0:3], blocks[3:4]]), blocks)
    traffic(env, 300, fetch=0.4)

    for low in (4, 1):
        traffic(env, 40, fetch=1.0, flush_rate=0.02)
        while len(env.retire_queue) < 4:
            env.cycle(env.fetch())

        # rst_n low from edge a for low edges; a configuration packet accepted at a+2 is discarded
        first = env.edge
        release = first + low
        for offset in range(low + 3):
            env.rst_n = 0 if offset < low else 1
            if offset == 2:
                env.configure(configuration(enable=0, base_threshold=2))
            env.cycle(env.fetch())
        if env.config_accepts[-1] != first + 2:
            raise GenerationError(f"reset_traffic: configuration accepted at {env.config_accepts[-1]}, "
                                  f"not at a+2 = {first + 2}")

        # lookups at b+3 and around the end of the sweep, retire held valid throughout
        lookups = {}
        while env.edge <= release + 262:
            near = env.edge - release in (3, 4, 255, 256, 257, 258, 259)
            record = env.fetch() if near or env.rng.random() < 0.3 else None
            if record is not None:
                lookups[env.edge] = record
            if env.offer is None and env.edge < release + 259:
                raise GenerationError(f"reset_traffic: retire not offered at edge {env.edge}")
            env.cycle(record)
        after = [edge for edge in env.retire_accepts if edge > first + 2]
        if not after or after[0] != release + 259:
            raise GenerationError(f"reset_traffic: first retire after the reset at {after[:1]}, "
                                  f"expected b+259 = {release + 259}")
        for offset in (3, 256, 257):
            record = lookups.get(release + offset)
            if record is None or not record.returned:
                raise GenerationError(f"reset_traffic: lookup at b+{offset} missing or unanswered")
        traffic(env, 300, fetch=0.7, flush_rate=0.01)
        drain(env)
    env.program(loop_stream(blocks[3:4]), blocks)
    env.retire_gap = 4
    train(env, blocks[3:4], burst=6, pause=20, limit=1500)
    clean(env, blocks[3])
    env.program(loop_stream(blocks[3:4]), blocks)
    bursts(env, 2, burst=6, pause=20, flags=EXPECT_VALID | STRICT)
    drain(env)
    reset_in_engine(env, used)


# R's retire packet is accepted alone at edge r, and the update engine reads R's entries at r+2, so it is
# in compute 1 in the cycle after r+2, in compute 2 after r+3 and waits to write after r+4. rst_n is
# sampled low from edge r+k, so the internal reset acts at r+k+3, in compute 1 for k = 0, compute 2 for
# k = 1 and the write step for k = 2. The reset abandons the update: after the sweep R's base entry is
# still empty, and the lookup of R finds no last value and responds with the swept values, zero, with no
# slot valid. An engine that left the reset in any of the three steps would write R's packet after the
# sweep, and the response would carry R's values.
def reset_in_engine(env, used):
    for lead, step in enumerate(("compute1", "compute2", "write")):
        block = make_block(env, f"R{lead}", used, ("small", "constant"))
        while hashed(block.addr).T0 == 0 or any(slot.value(0) == 0 for slot in block.slots):
            block = make_block(env, f"R{lead}", used, ("small", "constant"))
        env.blocks = env.blocks + [block]
        env.program(iter([block]), env.blocks)
        env.retire_hold = True
        record = env.fetch()
        env.cycle(record)
        while not record.returned or env.edge <= record.retire_edge:
            env.cycle()
        idle(env, 4)

        first = env.edge
        env.retire_hold = False
        for offset in range(lead + 4):
            env.rst_n = 0 if offset >= lead else 1
            env.cycle()
            if offset == 0 and env.retire_accepts[-1:] != [first]:
                raise GenerationError(f"reset_traffic: {block.name}'s packet not accepted at r = {first}")
            if env.model.in_reset != (offset >= lead + 2):
                raise GenerationError(f"reset_traffic: internal reset {env.model.in_reset} after r+{offset}")
            if offset == lead + 2 and env.model.engine_step != step:
                raise GenerationError(f"reset_traffic: the reset acts at r+{lead + 3} in engine step "
                                      f"{env.model.engine_step}, not {step}")
        env.rst_n = 1
        finish_sweep(env)
        idle(env, 8)

        check = alone(env, EXPECT_INVALID, block=block)
        if list(check.values) != [0] * 8 or check.slot_valid != 0:
            raise GenerationError(f"reset_traffic: lookup of {block.name} after the reset in {step} found "
                                  f"values {check.values}")
        drain(env)


def run_reset_idle(env):
    used = set()
    a = make_block(env, "A", used, ("small", "constant"), history=0x2)
    b = make_block(env, "B", used, ("small", "constant"), history=0x7)
    env.retire_delay = (2, 6)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)
    env.program(loop_stream([a, b]), [a, b])
    train(env, [a, b], burst=6, pause=20, limit=1500)
    drain(env)
    bursts(env, 2, burst=6, pause=20, flags=EXPECT_VALID | STRICT)

    env.configure(configuration(enable=0, base_disable=1, tagged_disable=0xF, base_threshold=1,
                                tagged_threshold=0))
    idle(env, 4)
    bursts(env, 2, burst=6, pause=20, flags=EXPECT_INVALID)
    drain(env)
    idle(env, 50)
    reset(env, low=3)
    finish_sweep(env)
    idle(env, 20)

    # base confidence above zero, below the reset threshold, tagged entries not yet at theirs
    env.program(loop_stream([a]), [a, b])
    env.retire_gap = 5
    for round in range(4):
        env.cycle(env.fetch(EXPECT_INVALID))
        idle(env, 20)
    index = hashed(a.addr)
    word = env.model.word("u_bconf", index.I0) or 0
    if not any((word >> (3 * i)) & 7 for i in range(8)):
        raise GenerationError("reset_idle: no base confidence trained before the threshold check")
    env.program(loop_stream([a, b]), [a, b])
    train(env, [a, b], burst=6, pause=20, limit=1500)
    drain(env)
    bursts(env, 2, burst=6, pause=20, flags=EXPECT_VALID | STRICT)
    drain(env)
    sweep_lookups(env, used)
    sweep_neighbours(env, used)


# Block Z is the last block read before a reset. It is looked up at each of the last eleven edges of the
# sweep, one of them in the cycle in which the sweep clears its base entry (I0 is 246 or more). Its A14 is
# zero, so after the sweep every tagged table hits it with tag 0, and at a tagged threshold of 0 it is
# confident. Its base entry is zero and misses, so the lookups after the sweep have no valid last value
# unless a sweep lookup of Z was written into the window or served as a forward.
def sweep_lookups(env, used):
    rng = env.rng
    while True:
        addr = rng.getrandbits(34) << 14
        addr |= ((addr >> 14) ^ (addr >> 28) ^ (addr >> 42)) & 0x3FFF
        index = hashed(addr)
        if index.T0 != 0 and index.I0 >= 246 and index.I0 not in used and index[6:] == (0, 0, 0, 0):
            used.add(index.I0)
            break
    z = Block("Z", addr, [stride(rng.getrandbits(64), 8 * i + 8) for i in range(8)], history=0, junk_seed=16)
    env.program(loop_stream([z]), [z])
    env.retire_gap = 5
    for _ in range(3):
        alone(env)
    if not owner(env, z):
        raise GenerationError("reset_idle: Z does not own its base entry before the reset")

    env.retire_hold = True
    env.cycle(env.fetch())
    idle(env, 8)
    reset(env, low=3)
    release = env.edge
    swept = []
    idle(env, 246)
    for _ in range(11):
        swept.append(env.fetch())
        env.cycle(swept[-1])
    finish_sweep(env)
    env.configure(configuration(tagged_threshold=0))
    env.cycle()
    if env.config_accepts[-1] != release + 259:
        raise GenerationError(f"reset_idle: configuration accepted at b+{env.config_accepts[-1] - release}")
    idle(env, 2)
    env.cycle(env.fetch(EXPECT_INVALID))
    idle(env, 8)
    env.cycle(env.fetch(EXPECT_INVALID))
    idle(env, 8)
    if any(record.slot_valid or any(record.values) for record in swept):
        raise GenerationError("reset_idle: a sweep lookup of Z was predicted")
    env.configure(configuration())
    env.retire_hold = False
    drain(env)



# Block Y has tag 0 in every table, so after the sweep every table hits it, and at a tagged threshold of
# 0 its lookups are confident. A lookup of Y that met the sweep has no last value. Directly ahead of the
# first lookup after the sweep it marks every slot of that lookup, and through its window entry the
# lookups after it. Two edges ahead it marks nothing, because a lookup that met the sweep is not written
# into the window.
def sweep_neighbours(env, used):
    rng = env.rng
    while True:
        addr = rng.getrandbits(34) << 14
        addr |= ((addr >> 14) ^ (addr >> 28) ^ (addr >> 42)) & 0x3FFF
        index = hashed(addr)
        if index.T0 == 0 and index.I0 not in used and index[6:] == (0, 0, 0, 0):
            used.add(index.I0)
            break
    y = Block("Y", addr, [constant(0) for _ in range(8)], history=0, junk_seed=18)
    env.program(loop_stream([y]), [y])
    for distance in (1, 2):
        env.retire_hold = True
        reset(env, low=3)
        release = env.edge
        idle(env, 257 - distance)
        env.cycle(env.fetch())
        idle(env, distance - 1)
        first = env.fetch()
        env.cycle(first)
        finish_sweep(env)
        env.configure(configuration(tagged_threshold=0))
        env.cycle()
        if first.edge != release + 257 or env.config_accepts[-1] != release + 259:
            raise GenerationError(f"reset_idle: Y looked up at b+{first.edge - release}, configuration "
                                  f"accepted at b+{env.config_accepts[-1] - release}")
        idle(env, 2)
        marks = [entry.stale_marks for entry in env.model.window
                 if entry.valid and entry.block_id == first.block_id]
        if marks != [0xFF if distance == 1 else 0]:
            raise GenerationError(f"reset_idle: window entry of Y after the sweep marked {marks}")
        env.cycle(env.fetch(STRICT | (EXPECT_INVALID if distance == 1 else EXPECT_VALID)))
        idle(env, 6)
        env.configure(configuration())
        env.retire_hold = False
        drain(env)


def run_retire_window(env):
    used = set()
    kinds = ("small", "constant")
    env.retire_delay = (2, 6)
    env.retire_gap = 4
    reset(env)
    finish_sweep(env)

    # short loops right after the sweep; each burst retires in the pause after the next one, so that the
    # loop always has an instance in flight, and never during a burst, so that no update is dropped
    # The instances that missed the base table keep every slot of the loop marked while the loop stays in
    # flight, so the loop is drained after training and restarts from its base entries.
    env.retire_gap = 4
    for size in (1, 5, 8):
        blocks = [make_block(env, f"s{size}_{n}", used, kinds) for n in range(size)]
        env.program(loop_stream(blocks), blocks)
        env.retire_delay = (10 * size + 8, 10 * size + 8)
        train(env, blocks, burst=2 * size, pause=8 * size + 8, limit=1500, hold=True)
        drain(env)
        bursts(env, 1, burst=2 * size, pause=8 * size + 8, hold=True)
        bursts(env, 2, burst=2 * size, pause=8 * size + 8, flags=EXPECT_VALID | STRICT, hold=True)
        drain(env)
    env.retire_delay = (2, 6)

    # a retired block's window entry no longer supplies values
    a = Block("A", make_address(env.rng, used), [Slot("jump", 100 + i, 8, jump_at=4) for i in range(8)],
              history=3, junk_seed=6)
    others = [make_block(env, f"o{n}", used, kinds) for n in range(5)]
    env.program(loop_stream([a] + others), [a] + others)
    env.retire_gap = 5
    for iteration in range(18):
        flags = 0 if iteration < 6 else STRICT | (EXPECT_VALID if iteration >= 14 else 0)
        for n in range(6):
            env.cycle(env.fetch(flags if n == 0 else 0))
        drain(env, quiet=12)


# A's base entry holds B's tag, so A1, A2 and A3 miss it and enter the window without a last value. A1
# trains the entry while A2 and A3 are in flight, and from A4 on the oldest instance retires between
# lookups, so each lookup of A meets two earlier instances in flight. The base entry then lags the
# lookup by three strides, and no lookup of A may be predicted until no instance of A is in flight.
def run_inflight_no_last(env):
    first, second = alias_pair(env, set())
    a = Block("A", first, [stride(0x7000 * (i + 1), 16 * i + 24) for i in range(8)], history=6, junk_seed=31)
    b = Block("B", second, [constant(0x6100 + i) for i in range(8)], history=6, junk_seed=32)
    env.blocks = [a, b]
    env.retire_delay = (1, 1)
    env.retire_gap = 0
    alone(env, block=b)
    if not owner(env, b):
        raise GenerationError("inflight_no_last: B does not own the base entry")

    count = 16
    lookups = {0: 1, 2: 2, 4: 3}
    accepts = {11: 1}
    for n in range(4, count + 1):
        lookups[19 + 13 * (n - 4)] = n
    for n in range(4, count):
        accepts[25 + 13 * (n - 4)] = n - 2
    index = hashed(a.addr).I0
    start = env.edge
    records = {}
    env.program(loop_stream([a]), env.blocks)
    for offset in range(max(lookups) + 1):
        env.retire_hold = offset not in accepts
        env.retire_budget = 1 if offset in accepts else None
        record = None
        if offset in lookups:
            n = lookups[offset]
            if n >= 4:
                held = [k for k in range(1, n) if window_holds(env, records[k])]
                if held != [n - 2, n - 1]:
                    raise GenerationError(f"inflight_no_last: A{n} meets A{held} in the window")
            if n == 4:
                last = []
                for k in range(4):
                    word = env.model.word(f"u_lv{k}", index)
                    last += [word & MASK64, word >> 64]
                confidence = env.model.word("u_bconf", index) & 0xFFFFFF
                strides = env.model.word("u_bstride", index)
                if not owner(env, a) or last != records[1].instance.values or confidence or strides:
                    raise GenerationError("inflight_no_last: A1 did not train the base entry before A4")
            record = env.fetch(STRICT | EXPECT_INVALID)
            records[n] = record
        env.cycle(record)
        if offset == 9:
            entries = [entry for entry in env.model.window if entry.valid and entry.addr == a.addr]
            if len(entries) != 3 or any(entry.last_valid for entry in entries):
                raise GenerationError("inflight_no_last: A1 to A3 are not in the window without a last value")
    taken = [edge - start for edge in env.retire_accepts if edge >= start]
    if taken != sorted(accepts):
        raise GenerationError(f"inflight_no_last: packets accepted at {taken}, not {sorted(accepts)}")
    env.retire_hold = False
    env.retire_budget = None
    paced_drain(env)
    if any(not records[n].returned or records[n].slot_valid for n in records):
        raise GenerationError("inflight_no_last: a lookup of A in flight was predicted")
    final = alone(env, STRICT | EXPECT_VALID, block=a)
    check_right(env, final)


# the case of a block in flight without a last value follows the retire window run, since the bench
# holds at most twelve runs
def run_retire_window_and_inflight(env):
    run_retire_window(env)
    drain(env)
    run_inflight_no_last(env)


def run_random(env):
    rng = env.rng

    # three blocks in each group of eight base entries, over the whole address
    kinds = ("stride", "small", "constant", "alternate", "random", "large", "carry", "carry", "wide", "steps")
    blocks = []
    for group in range(32):
        for entry in rng.sample(range(8), 3):
            history = tuple(rng.randrange(16) for _ in range(rng.choice([1, 2, 2, 3])))
            slots = []
            for _ in range(8):
                kind = rng.choice(kinds)
                if kind == "steps":
                    slots.append(steps(rng.getrandbits(64), [rng.randint(-2047, 2047) for _ in history]))
                else:
                    slots.append(make_slot(rng, kind))
            block = Block(f"x{len(blocks)}", address_for(rng, 8 * group + entry), slots, history=history,
                          junk_seed=rng.getrandbits(32), near_junk=True)
            block.masks = rng.choice([(0xFF,), (0xFF,), (0xFF, 0x0F, 0xF0), (0x7F, 0xFF, 0x3C), (0xFF, 0xFE, 0xEF)])
            blocks.append(block)
    first, second = alias_pair(env, set())
    blocks.append(Block("a0", first, [stride(9 + i, 3) for i in range(8)], history=(1, 2), junk_seed=7))
    blocks.append(Block("a1", second, [constant(77 + i) for i in range(8)], history=(2, 1), junk_seed=8))
    for block in blocks[-2:]:
        block.masks = (0xFF,)
    order = blocks[:]
    rng.shuffle(order)
    loops = []
    while order:
        size = rng.choice([1, 1, 2, 3, 4, 6])
        loops.append(order[:size])
        order = order[size:]
    loops.append(blocks[-2:])

    def stream():
        while True:
            body = rng.choice(loops)
            for iteration in range(rng.randint(3, 14)):
                for block in body:
                    yield (block, rng.choice(block.masks))

    groups = set()

    def stale_groups(env):
        bits = env.model.stale_bits if env.model.known else 0
        if bits:
            groups.update(group for group in range(32) if (bits >> (64 * group)) & MASK64)
            env.counts["stale_groups"] = len(groups)

    env.watchers.append(stale_groups)
    env.program(stream(), blocks)
    env.id_pool = 40
    env.junk = True
    reset(env)
    finish_sweep(env, lookups=0.3)
    sweep_flush(env)

    def random_configuration(env):
        if rng.random() < 0.3:
            return configuration()
        return configuration(enable=int(rng.random() < 0.8), base_disable=int(rng.random() < 0.2),
                             tagged_disable=rng.choice([0, 0, 1, 2, 4, 8, 5]),
                             base_threshold=rng.choice([0, 1, 2, 3, 7]), tagged_threshold=rng.randint(0, 3))

    for phase in range(36):
        env.retire_delay = rng.choice([(1, 4), (4, 16), (10, 30)])
        env.retire_gap = rng.choice([0, 0, 2, 4, 5])
        env.retire_hold = rng.random() < 0.1
        fetch = rng.choice([0.3, 0.5, 0.6, 0.9, 1.0])
        traffic(env, rng.randint(100, 220), fetch=fetch, flush_rate=0.02, configs=(0.01, random_configuration))
        env.retire_hold = False
        if phase == 18:
            reset(env, low=rng.randint(1, 5), lookups=0.5)
            finish_sweep(env, lookups=0.3)
            sweep_flush(env)
        if phase % 4 == 3:
            idle(env, rng.randint(5, 40))
    env.configure(configuration())
    drain(env)
    if env.counts["stale_groups"] < 32:
        raise GenerationError(f"random: drops reached {env.counts['stale_groups']} of 32 stale groups")


# a flush naming a lookup that met the sweep, with lookups after it
def sweep_flush(env):
    swept = [record for record in env.inflight if not record.wrong and record.returned]
    for _ in range(3):
        env.cycle(env.fetch())
    idle(env, 4)
    if swept and swept[-1].sequence >= env.frontier and not swept[-1].squashed:
        env.cycle(None, flush=swept[-1])
        env.counts["sweep_flush"] += 1
    for _ in range(6):
        env.cycle(env.fetch())


def run_split_overflow(env):
    used = set()
    split = Block("S", make_address(env.rng, used), [stride(70000 + 1000 * i, 4 * i + 4) for i in range(8)],
                  history=9, junk_seed=9)
    f = make_block(env, "F", used, ("small", "constant"), history=3)
    env.watchers.append(stride_watch([split]))
    env.retire_delay = (1, 2)
    reset(env)
    finish_sweep(env)

    # the low half is dropped, the high half takes the stale bit, the next low half trains
    def rounds():
        while True:
            yield (split, 0x0F)
            yield (split, 0xE0)
            yield (split, 0x0F)
            yield (split, 0xE0)
            for _ in range(6):
                yield f
    env.program(rounds(), [split, f])
    for round in range(14):
        env.retire_hold = True
        for _ in range(4):
            env.cycle(env.fetch())
            idle(env, 1)
        idle(env, 6)
        env.retire_hold = False
        env.retire_gap = 0
        env.retire_budget = 3
        for _ in range(6):
            env.cycle(env.fetch())
        env.retire_budget = None
        env.retire_hold = True
        idle(env, 6)
        env.retire_hold = False
        env.retire_budget = 1
        idle(env, 3)
        env.retire_budget = None
        env.retire_gap = 5
        drain(env, quiet=10)

    # slow loop of both halves: confident predictions must be right
    def halves():
        while True:
            yield (split, 0x0F)
            yield (split, 0xE0)
    env.program(halves(), [split, f])
    for round in range(8):
        env.cycle(env.fetch(STRICT))
        idle(env, 16)
    drain(env)


# A bad input for the bench: the case of a flush that names a reused identifier, with the duty broken.
# Fetch gives W's identifier to V while W is among the last WINDOW_DEPTH lookups, and the flush that
# names W finds V. The vectors follow the model, so only the bench's check of the duty fails.
def run_identifier_reuse(env):
    used = set()
    w, b, c, v = blocks = [make_block(env, name, used, ("small", "constant"), history=0x3) for name in "WBCV"]
    env.retire_delay = (1, 1)
    reset(env)
    finish_sweep(env)
    env.program(iter([w, b, c]), blocks)
    env.retire_hold = True
    env.next_id = 7
    records = []
    for _ in range(3):
        records.append(env.fetch())
        env.cycle(records[-1])
    idle(env, 6)
    env.retire_hold = False
    env.retire_budget = 1
    idle(env, 4)
    if not records[0].retired:
        raise GenerationError("checks/identifier_reuse: W did not retire")

    env.program(iter([v]), blocks)
    env.recent_ids.clear()
    env.retired_id = None
    env.next_id = records[0].block_id
    reused = env.fetch()
    if reused.block_id != records[0].block_id:
        raise GenerationError("checks/identifier_reuse: V did not get the identifier of W")
    env.cycle(reused)
    idle(env, 6)
    env.cycle(None, flush=records[0])
    env.retire_budget = None
    drain(env)


# Block A owns its base entry with an exact stride in every slot at full confidence, trained one instance
# at a time with each update written before the next lookup. B shares A's base index with another tag,
# and the other blocks all have base indices of their own.
def stale_setup(env):
    used = set()
    first, second = alias_pair(env, used)
    a = Block("A", first, [stride(0x4000 * (i + 1), 8 * i + 8) for i in range(8)], history=1, junk_seed=21)
    b = Block("B", second, [stride(0x9000 + i, 3) for i in range(8)], history=2, junk_seed=22)
    others = [make_block(env, name, used, ("small", "constant"), history=3) for name in ("P1", "P2")]
    fillers = [make_block(env, f"F{n}", used, ("small", "constant"), history=4 + n) for n in range(3)]
    env.blocks = [a, b] + others + fillers
    env.retire_delay = (1, 1)
    env.retire_gap = 0
    reset(env)
    finish_sweep(env)
    start = env.edge
    while not trained(env, a):
        if env.edge - start > 2000:
            raise GenerationError(f"{env.name}: A not trained")
        alone(env, block=a)
    alone(env, STRICT | EXPECT_VALID, block=a)
    return a, b, others, fillers


# Lookups of the filler blocks at every edge, with block in place of the filler at position critical.
# Retire offers the next offers[k] packets from position k on, one an edge, and nothing else.
def every_edge(env, fillers, count, block=None, critical=None, flags=0, offers=None):
    sequence = [fillers[k % len(fillers)] for k in range(count)]
    if block is not None:
        sequence[critical] = block
    env.program(iter(sequence), env.blocks)
    records = []
    for k in range(count):
        if offers and k in offers:
            env.retire_budget = offers[k]
        record = env.fetch(flags if k == critical else 0)
        records.append(record)
        env.cycle(record)
    return records


def held_lookups(env, blocks):
    env.program(iter(blocks), env.blocks)
    env.retire_budget = 0
    records = []
    for _ in blocks:
        records.append(env.fetch())
        env.cycle(records[-1])
    idle(env, 6)
    for record in records:
        if not record.returned:
            raise GenerationError(f"{env.name}: lookup of {record.block.name} got no response")
    return records


# retire drains at one packet in five edges, so that no packet is dropped
def paced_drain(env):
    env.retire_gap = 5
    drain(env, quiet=10)
    env.retire_gap = 0


def check_right(env, record):
    if record.slot_valid != 0xFF or record.values != record.instance.values:
        raise GenerationError(f"{env.name}: lookup of {record.block.name} at edge {record.edge} not right and "
                              f"valid: slot valid {record.slot_valid:#04x}")


def window_holds(env, record):
    return any(entry.valid and entry.block_id == record.block_id for entry in env.model.window)


# P1's and P2's packets fill the queue behind lookups at every edge from edge e, and X's packet is
# dropped at t+1, one edge after the lookup of A at t = e+5. The drop invalidates X's window entry at
# t+2, before the window search of the lookup at t. Lookups of A at t-1 and t+1 are run too.
def run_late_drop(env):
    a, _, others, fillers = stale_setup(env)
    index = hashed(a.addr).I0
    for offset in (0, -1, 1):
        p1, p2, x = held_lookups(env, others + [a])
        check_right(env, x)
        e = env.edge
        every_edge(env, fillers, 10, block=a, critical=5 + offset, flags=STRICT, offers={0: 2, 6: 1})
        if env.retire_accepts[-3:] != [e, e + 1, e + 6] or not x.retired:
            raise GenerationError(f"late_drop: packets accepted at {env.retire_accepts[-3:]}, not e, e+1, e+6 "
                                  f"with e = {e}")
        if env.model.stale(index) != 0xFF or window_holds(env, x):
            raise GenerationError(f"late_drop: X was not dropped, stale bits {env.model.stale(index):#04x}")
        paced_drain(env)
        alone(env, STRICT | EXPECT_VALID, block=a)


# X is dropped behind P1 and P2, both are written in a pause, and Y of block B, with A's base index,
# takes the stale bits at edge u while lookups at every edge keep its write out. The entry keeps A's tag
# and the last values from before X until Y's write, so the lookup of A at u+4 must not be predicted.
def run_alias_take(env):
    a, b, others, fillers = stale_setup(env)
    index = hashed(a.addr).I0
    p1, p2, x, y = held_lookups(env, others + [a, b])
    check_right(env, x)
    every_edge(env, fillers, 6, offers={0: 3})
    if env.model.stale(index) != 0xFF or window_holds(env, x):
        raise GenerationError(f"alias_take: X was not dropped, stale bits {env.model.stale(index):#04x}")
    idle(env, 14)
    if env.model.queue_occupancy or env.model.accepting:
        raise GenerationError("alias_take: P1 and P2 not written in the pause")
    u = env.edge
    every_edge(env, fillers, 9, block=a, critical=4, flags=STRICT | EXPECT_INVALID, offers={0: 1})
    if env.retire_accepts[-1] != u or not y.retired:
        raise GenerationError(f"alias_take: Y accepted at {env.retire_accepts[-1]}, not u = {u}")
    if env.model.stale(index) != 0 or env.model.queue_occupancy != 1 or not owner(env, a):
        raise GenerationError("alias_take: Y did not take the stale bits or was written")
    paced_drain(env)


# X's packet enters the empty queue at edge v and waits behind lookups at every edge, while
# WINDOW_DEPTH + 2 more lookups overwrite X's window entry. The lookup of A at v + WINDOW_DEPTH + 3 then
# finds only the base entry from before X.
def run_waiting_update(env):
    a, _, _, fillers = stale_setup(env)
    for round in range(2):
        x = held_lookups(env, [a])[0]
        check_right(env, x)
        v = env.edge
        critical = env.depth + 3
        every_edge(env, fillers, critical + 5, block=a, critical=critical, flags=STRICT | EXPECT_INVALID,
                   offers={0: 1})
        if env.retire_accepts[-1] != v or not x.retired:
            raise GenerationError(f"waiting_update: X accepted at {env.retire_accepts[-1]}, not v = {v}")
        if env.model.queue_occupancy != 1 or env.model.queue[0].block_id != x.block_id or window_holds(env, x):
            raise GenerationError("waiting_update: X was read, or its window entry was not overwritten")
        paced_drain(env)
        alone(env, STRICT | EXPECT_VALID, block=a)


# A bad input for the bench: the case of a flush that names the youngest retired block while a block in
# flight holds its identifier, with the duty broken. W retires and is written, and WINDOW_DEPTH lookups
# later V gets W's identifier on the path that the flush removes. The flush that names W finds V and
# keeps the flushed instance of A, so the next lookup of A is predicted two strides ahead. The vectors
# follow the model, so only the bench's check of the duty fails.
def run_retired_reuse(env):
    a, _, others, fillers = stale_setup(env)
    used = {hashed(block.addr).I0 for block in env.blocks}
    w = make_block(env, "W", used, ("small", "constant"), history=0x3)
    v = make_block(env, "V", used, ("small", "constant"), history=0x3)
    env.blocks += [w, v]
    retired = alone(env, block=w)
    if env.retired_id != retired.block_id:
        raise GenerationError("checks/retired_reuse: W is not the youngest retired block")

    flushed = [fillers[k % len(fillers)] for k in range(env.depth - 1)] + [a, v]
    records = []
    for block in flushed:
        if block is v:
            env.retired_id = None
            env.next_id = retired.block_id
        records.append(env.wrong(block))
        env.cycle(records[-1])
    if records[-1].block_id != retired.block_id:
        raise GenerationError("checks/retired_reuse: V did not get the identifier of W")
    idle(env, 6)
    env.cycle(None, flush=retired)
    if not window_holds(env, records[-2]):
        raise GenerationError("checks/retired_reuse: the flush removed the flushed instance of A")
    idle(env, 2)
    record = alone(env, block=a)
    if record.slot_valid != 0xFF or record.values == record.instance.values:
        raise GenerationError("checks/retired_reuse: A was not predicted from its flushed instance")
    drain(env)


# the cases of retire packets that are accepted and not yet written follow the overflow run, since the
# bench holds at most twelve runs
def run_overflow_and_unwritten(env):
    run_overflow(env)
    run_late_drop(env)
    run_alias_take(env)
    run_waiting_update(env)


RUNS = {
    "workload": run_workload,
    "loops": run_loops,
    "flush": run_flush,
    "overflow": run_overflow_and_unwritten,
    "masks": run_masks,
    "alias": run_alias,
    "config": run_config,
    "reset_traffic": run_reset_traffic,
    "reset_idle": run_reset_idle,
    "retire_window": run_retire_window_and_inflight,
    "random": run_random,
    "split_overflow": run_split_overflow,
    "checks/identifier_reuse": run_identifier_reuse,
    "checks/retired_reuse": run_retired_reuse,
}


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected vectors of the testbench runs")
    parser.add_argument("runs", nargs="*", default=[])
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--model", type=Path, default=ROOT, help="directory holding the model package")
    parser.add_argument("--seed", type=int, default=20241)
    arguments = parser.parse_args()

    unknown = set(arguments.runs) - set(RUNS)
    if unknown:
        parser.error(f"unknown runs {sorted(unknown)}; runs are {', '.join(RUNS)}")
    sys.path.insert(0, str(arguments.model))
    observe_training()
    depth = window_depth()
    failed = False
    for name in arguments.runs or list(RUNS):
        env = Environment(name, depth, arguments.seed + list(RUNS).index(name))
        try:
            RUNS[name](env)
            settle(env)
        except GenerationError as error:
            print(f"generate.py: {error}", file=sys.stderr)
            failed = True
            continue
        (arguments.out / name).parent.mkdir(parents=True, exist_ok=True)
        env.write(arguments.out)
        counts = ", ".join(f"{key} {value}" for key, value in env.counts.items() if value)
        print(f"{name}: {env.edge} edges, {len(env.stimulus) + len(env.expected)} words, {counts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
