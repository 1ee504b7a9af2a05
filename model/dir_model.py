#!/usr/bin/env python3

import argparse
import contextlib
import copy
import os
import random
import sys

# MESSAGE CODES
GETS, GETX, UPGRADE = 0, 1, 2
GRANTS, GRANTX, UPGRADEACK, RETRY = 0, 1, 2, 3
PUTS, PUTX, DOWNDONE, BACKINVACK = 0, 1, 2, 3
INV, BACKINV, RECALL, FWDGETS, FWDGETX, PUTACK = 0, 1, 2, 3, 4, 5

# SIZES
CORES = 48
BANKS = 4
SETS = 256
WAYS = 8
VECTOR_ENTRIES = 1024
WINDOW = 16
WORD_BITS = 64              # stored word of an entry or a vector
VECTOR_CODE_BITS = 55       # bits of a vector's stored word that the code sees
AHEAD_LIMIT = 256           # records that the testbench's request stream may pass
PENDING_REQUESTS = 40       # later requests of its bank after which a lookup has made its vector free
ALL_CORES = (1 << CORES) - 1

# REGISTERS
REG_ID, REG_STATUS, REG_CONTROL, REG_INJECT = 0x00, 0x01, 0x02, 0x03
REG_ENTRY_CORRECTED, REG_ENTRY_UNCORRECTABLE = 0x04, 0x05
REG_VECTOR_CORRECTED, REG_VECTOR_UNCORRECTABLE = 0x06, 0x07

# Lines of this slice are SLICE + 48 k, and the ring node number is the same strap value.
SLICE = 21

# Latency classes written with each request
UNMEASURED, PLAIN, VECTOR = 0, 1, 2


def bank_of(line):
    return (line & 3) ^ ((line >> 10) & 3)


def set_of(line):
    return ((line >> 2) & 0xFF) ^ ((line >> 12) & 0xFF)


def tag_of(line):
    return line >> 10


def popcount(mask):
    return bin(mask).count("1")


def cores_of(mask):
    return [core for core in range(CORES) if mask >> core & 1]


def fits_window(mask):
    members = cores_of(mask)
    for base in members:
        if all((core - base) % CORES < WINDOW for core in members):
            return True
    return False


def needs_vector(mask):
    return popcount(mask) > 3 and not fits_window(mask)


def slice_line(k):
    return SLICE + CORES * k


def lines_in(bank, set_index, count, start=0):
    """The first `count` lines of this slice with k >= start that map to one bank and set."""
    found = []
    k = start
    while len(found) < count:
        line = slice_line(k)
        if bank_of(line) == bank and set_of(line) == set_index:
            found.append(line)
        k += 1
    return found


class Entry:
    __slots__ = ("line", "state", "sharers", "used", "vector", "error")

    def __init__(self):
        self.line = 0
        self.state = "I"
        self.sharers = 0
        self.used = 0
        self.vector = False
        self.error = None

    def snapshot(self):
        return (self.line, self.state, self.sharers, self.used, self.vector)

    def copy(self):
        other = Entry.__new__(Entry)
        other.line = self.line
        other.state = self.state
        other.sharers = self.sharers
        other.used = self.used
        other.vector = self.vector
        other.error = self.error
        return other


class Outcome:
    def __init__(self):
        self.response = None            # (opcode, acks, owner, source)
        self.snoops = []                # (opcode, targets, requester, line)
        self.latency_class = PLAIN
        self.lookup = True              # served by a bank lookup, not answered Retry ahead of it
        self.grow = None                # a sharer add that needs a vector: True when it got one


# The model serves requests and notices in the order in which the slice accepts them. Where a notice may be served ahead of
# an earlier request of its set, the case works out both orders (see Case.notice). A grow that may be served ahead of an
# older vector free of another set is worked out both ways too (see Case.request), and every other race for the last
# vector slot is avoided by the cases.
class Directory:

    def __init__(self):
        self.vector_enable = True
        self.reset()

    def clone(self):
        other = copy.copy(self)
        other.banks = [[[entry.copy() for entry in ways] for ways in bank] for bank in self.banks]
        other.busy = dict(self.busy)
        other.vector_errors = dict(self.vector_errors)
        other.counters = dict(self.counters)
        return other

    def reset(self):
        self.banks = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.busy = {}
        self.vectors_used = 0
        self.vector_errors = {}
        self.armed = None
        self.counters = {REG_ENTRY_CORRECTED: 0, REG_ENTRY_UNCORRECTABLE: 0,
                         REG_VECTOR_CORRECTED: 0, REG_VECTOR_UNCORRECTABLE: 0}

    # ERROR INJECTION

    def arm(self, target, kind, bank=0, position=0):
        """A vector error counts only the inverted bits that its code sees, so it may be smaller than armed, or none."""
        if target == "vector":
            inverted = [position, (position + 1) % WORD_BITS][:1 if kind == "single" else 2]
            seen = len([bit for bit in inverted if bit < VECTOR_CODE_BITS])
            kind = (None, "single", "double")[seen]
        self.armed = (target, kind, bank)

    def count(self, register):
        self.counters[register] = (self.counters[register] + 1) & 0xFFFF

    def read_set(self, ways):
        for entry in ways:
            if entry.error == "single":
                self.count(REG_ENTRY_CORRECTED)
                entry.error = None
            elif entry.error == "double":
                self.count(REG_ENTRY_UNCORRECTABLE)
                entry.error = None
                entry.state = "I"
                entry.sharers = 0
                entry.vector = False

    def read_vector(self, line):
        """Returns True when the vector read finds a double-bit error."""
        error = self.vector_errors.pop(line, None)
        if error == "single":
            self.count(REG_VECTOR_CORRECTED)
        elif error == "double":
            self.count(REG_VECTOR_UNCORRECTABLE)
            self.vector_errors[line] = "double"
            return True
        return False

    def note_writes(self, bank, ways, before):
        changed = [way for way in range(WAYS) if ways[way].snapshot() != before[way]]
        if self.armed and self.armed[0] == "entry" and self.armed[2] == bank and changed:
            if len(changed) != 1:
                raise ValueError("an armed entry injection meets a write of several ways")
            ways[changed[0]].error = self.armed[1]
            self.armed = None
        for way in changed:
            entry = ways[way]
            if entry.vector and self.armed and self.armed[0] == "vector":
                if self.armed[1]:
                    self.vector_errors[entry.line] = self.armed[1]
                self.armed = None

    # SHARER FORMATS

    def free_vector(self, entry):
        if entry.vector:
            entry.vector = False
            self.vectors_used -= 1
            self.vector_errors.pop(entry.line, None)

    def set_sharers(self, entry, sharers):
        """Stores a sharer set whose vector, if it needs one, is already held."""
        entry.sharers = sharers
        if entry.vector and not needs_vector(sharers):
            self.free_vector(entry)

    def make_busy(self, line, count):
        self.busy[line] = self.busy.get(line, 0) + count

    # REQUESTS

    def request(self, op, core, line):
        outcome = Outcome()
        if op > UPGRADE or core >= CORES:
            outcome.response = (RETRY, 0, 0, 0)
            outcome.lookup = False
            return outcome
        if line in self.busy:
            outcome.response = (RETRY, 0, 0, 0)
            outcome.latency_class = UNMEASURED
            outcome.lookup = False
            return outcome

        bank, set_index = bank_of(line), set_of(line)
        ways = self.banks[bank][set_index]
        before = [entry.snapshot() for entry in ways]
        self.read_set(ways)
        self.serve(op, core, line, ways, outcome)
        self.note_writes(bank, ways, before)
        return outcome

    def serve(self, op, core, line, ways, outcome):
        hit = next((way for way in range(WAYS) if ways[way].state != "I" and ways[way].line == line), None)
        if hit is None:
            self.allocate(op, core, line, ways, outcome)
            return

        entry = ways[hit]
        if entry.vector:
            outcome.latency_class = VECTOR
            if self.read_vector(line):
                outcome.snoops.append((BACKINV, ALL_CORES, 0, line))
                self.free_vector(entry)
                entry.state = "I"
                entry.sharers = 0
                self.make_busy(line, CORES)
                outcome.response = (RETRY, 0, 0, 0)
                return

        listed = entry.sharers >> core & 1
        if listed and not (op == UPGRADE and entry.state == "S"):
            outcome.response = (RETRY, 0, 0, 0)
            return

        if entry.state == "X":
            owner = cores_of(entry.sharers)[0]
            if op == GETS:
                outcome.snoops.append((FWDGETS, 1 << owner, core, line))
                entry.state = "S"
                entry.sharers = (1 << owner) | (1 << core)
                self.make_busy(line, 1)
                outcome.response = (GRANTS, 0, 1, owner)
            else:
                outcome.snoops.append((FWDGETX, 1 << owner, core, line))
                entry.sharers = 1 << core
                outcome.response = (GRANTX, 0, 1, owner)
        elif op == GETS:
            self.add_sharer(core, line, entry, outcome)
        else:
            others = entry.sharers & ~(1 << core)
            if others:
                outcome.snoops.append((INV, others, core, line))
            self.free_vector(entry)
            entry.state = "X"
            entry.sharers = 1 << core
            if listed:
                outcome.response = (UPGRADEACK, popcount(others), 0, 0)
            else:
                outcome.response = (GRANTX, popcount(others), 0, 0)
        self.touch(ways, hit)

    def add_sharer(self, core, line, entry, outcome):
        grown = entry.sharers | (1 << core)
        if needs_vector(grown) and not entry.vector:
            outcome.latency_class = VECTOR
            if self.vector_enable:
                outcome.grow = self.vectors_used < VECTOR_ENTRIES
            if outcome.grow:
                self.vectors_used += 1
                entry.vector = True
                entry.sharers = grown
            else:
                outcome.snoops.append((BACKINV, entry.sharers, 0, line))
                self.make_busy(line, popcount(entry.sharers))
                entry.sharers = 1 << core
        else:
            self.set_sharers(entry, grown)
        outcome.response = (GRANTS, 0, 0, 0)

    def allocate(self, op, core, line, ways, outcome):
        way = next((way for way in range(WAYS) if ways[way].state == "I"), None)
        if way is None:
            way = self.victim(ways)
            self.evict(ways[way], outcome)
        entry = ways[way]
        entry.line = line
        entry.state = "S" if op == GETS else "X"
        entry.sharers = 1 << core
        entry.vector = False
        if op == GETS:
            outcome.response = (GRANTS, 0, 0, 0)
        else:
            outcome.response = (GRANTX, 0, 0, 0)
        self.touch(ways, way)

    @staticmethod
    def victim(ways):
        for state, need_clear in (("S", True), ("S", False), ("X", True)):
            for way in range(WAYS):
                if ways[way].state == state and (not need_clear or not ways[way].used):
                    return way
        return 0

    def evict(self, entry, outcome):
        line = entry.line
        targets = entry.sharers
        if entry.vector:
            outcome.latency_class = VECTOR
            if self.read_vector(line):
                targets = ALL_CORES
            self.free_vector(entry)
        if entry.state == "X":
            outcome.snoops.append((RECALL, targets, 0, line))
        else:
            outcome.snoops.append((BACKINV, targets, 0, line))
        self.make_busy(line, popcount(targets))
        entry.state = "I"
        entry.sharers = 0

    @staticmethod
    def touch(ways, way):
        ways[way].used = 1
        if all(entry.used for entry in ways):
            for other in range(WAYS):
                if other != way:
                    ways[other].used = 0

    # NOTICES

    def notice(self, kind, core, line):
        """Returns the snoops (a PutAck at most) that a notice produces."""
        if core >= CORES:
            return []
        if kind in (DOWNDONE, BACKINVACK):
            if line in self.busy:
                self.busy[line] -= 1
                if self.busy[line] == 0:
                    del self.busy[line]
            return []

        bank, set_index = bank_of(line), set_of(line)
        ways = self.banks[bank][set_index]
        before = [entry.snapshot() for entry in ways]
        self.read_set(ways)
        hit = next((way for way in range(WAYS) if ways[way].state != "I" and ways[way].line == line), None)
        if hit is not None:
            entry = ways[hit]
            damaged = entry.vector and self.read_vector(line)
            if not damaged and entry.sharers >> core & 1:
                remaining = entry.sharers & ~(1 << core)
                if remaining:
                    self.set_sharers(entry, remaining)
                else:
                    self.free_vector(entry)
                    entry.state = "I"
                    entry.sharers = 0
        self.note_writes(bank, ways, before)
        return [(PUTACK, 1 << core, 0, 0)]

    def lookup(self, line):
        ways = self.banks[bank_of(line)][set_of(line)]
        return next((entry for entry in ways if entry.state != "I" and entry.line == line), None)

    # SET STATE

    def capture(self, bank, set_index):
        """The state that a request or notice for this set can change."""
        local = (bank, set_index)
        ways = tuple(entry.snapshot() + (entry.error,) for entry in self.banks[bank][set_index])
        busy = tuple(sorted(item for item in self.busy.items() if (bank_of(item[0]), set_of(item[0])) == local))
        errors = tuple(sorted(item for item in self.vector_errors.items()
                              if (bank_of(item[0]), set_of(item[0])) == local))
        counters = tuple(self.counters[register] for register in sorted(self.counters))
        return SetState(ways, busy, errors, self.vectors_used, counters, self.armed, self.vector_enable)

    def restore(self, bank, set_index, state):
        local = (bank, set_index)
        for entry, fields in zip(self.banks[bank][set_index], state.ways):
            entry.line, entry.state, entry.sharers, entry.used, entry.vector, entry.error = fields
        for line in [line for line in self.busy if (bank_of(line), set_of(line)) == local]:
            del self.busy[line]
        self.busy.update(state.busy)
        for line in [line for line in self.vector_errors if (bank_of(line), set_of(line)) == local]:
            del self.vector_errors[line]
        self.vector_errors.update(state.errors)
        self.vectors_used = state.vectors_used
        for register, value in zip(sorted(self.counters), state.counters):
            self.counters[register] = value
        self.armed = state.armed
        self.vector_enable = state.vector_enable

    def same_as(self, other):
        for bank in range(BANKS):
            for set_index in range(SETS):
                if self.capture(bank, set_index) != other.capture(bank, set_index):
                    return False
        return self.busy == other.busy


class SetState:
    __slots__ = ("ways", "busy", "errors", "vectors_used", "counters", "armed", "vector_enable")

    def __init__(self, ways, busy, errors, vectors_used, counters, armed, vector_enable):
        self.ways = ways
        self.busy = busy
        self.errors = errors
        self.vectors_used = vectors_used
        self.counters = counters
        self.armed = armed
        self.vector_enable = vector_enable

    def fields(self):
        return (self.ways, self.busy, self.errors, self.vectors_used, self.counters, self.armed, self.vector_enable)

    def __eq__(self, other):
        return self.fields() == other.fields()

    def before(self, request_before, request_after):
        """This state with the global effects of one request of the set taken out again."""
        counters = tuple((now - (after - was)) & 0xFFFF for now, was, after
                         in zip(self.counters, request_before.counters, request_after.counters))
        return SetState(request_before.ways, request_before.busy, request_before.errors,
                        self.vectors_used - (request_after.vectors_used - request_before.vectors_used), counters,
                        self.armed, self.vector_enable)


class OpenRequest:
    """The latest request of a set, which a later notice of the set may still pass in the slice."""
    __slots__ = ("rid", "op", "core", "line", "before", "after", "outcome", "snoop_records", "snoop_ids")

    def __init__(self, rid, op, core, line, before, after, outcome):
        self.rid = rid
        self.op = op
        self.core = core
        self.line = line
        self.before = before
        self.after = after
        self.outcome = outcome
        self.snoop_records = []
        self.snoop_ids = []


class VectorEvent:
    """A lookup that freed a vector or grew into one, with its worlds' counts and outcomes."""
    __slots__ = ("key", "position", "outputs", "freed", "grew")

    def __init__(self, key, position, outputs, freed, grew):
        self.key = key
        self.position = position    # requests of its bank so far
        self.outputs = outputs
        self.freed = freed          # world -> vectors freed
        self.grew = grew            # world -> grow outcome, None for no grow


class Case:
    """An ordered list of testbench events with the outputs that the model expects for each.

    A request and a notice that the slice accepts after it, or in the same cycle, for lines of one set may be served in
    either order. For every such pair the case works out both orders. When both leave the directory in one state, the
    notice carries a decision number and the request's outputs under the other order are listed too, so that the
    testbench takes whichever order the slice's outputs show. When the states differ, the notice has no decision and
    the testbench holds it until the request has been served. A race section can instead keep both directories until
    it joins them again, with records that apply to one order only. A cut keeps one directory for each place that a
    DownDone or BackInvAck can take among several waiting requests for its line. Each directory is a world of the
    decision, and records name the worlds that they apply to by a mask. A grow race is a decision of two worlds
    without a notice. World 0 serves the grow after the older vector frees of other sets, and world 1 ahead of them,
    with no free vector.
    """

    def __init__(self, name, seed=0, command=None):
        self.name = name
        self.seed = seed
        self.command = command or "model/dir_model.py --case %s" % name
        self.model = Directory()
        self.records = []
        self.next_id = 0
        self.transaction = [0] * 64
        self.requests = 0
        self.open_requests = {}     # (bank, set) -> OpenRequest
        self.decisions = 0
        self.fork = None            # (decision, [directory of each world]); world 0 has the case's own order
        self.vectors_ample = False  # every line that the traffic reaches can hold a vector at once
        self.only = None            # mask of the worlds of a fork that the next records apply to alone
        self.snoop_order = {}       # snoop id -> mask of the worlds that make it
        self.race_snoops = []       # snoops of the passed request under the notice-first order
        self.history = {}           # request id -> OpenRequest, for the requests that a cut may pass
        self.set_log = {}           # (bank, set) -> [(request id or None, line)] of its requests and Puts
        self.vector_events = []     # recent lookups that freed or grew into a vector, see pending_vectors()
        self.bank_requests = [0] * BANKS
        self.retried_sets = set()   # (bank, set) of requests that may be answered Retry and sent again

    def new_id(self):
        self.next_id += 1
        return self.next_id - 1

    @staticmethod
    def dependencies(deps):
        deps = [dep for dep in deps if dep is not None and dep >= 0]
        if len(deps) > 3:
            raise ValueError("at most three dependencies")
        return deps + [-1] * (3 - len(deps))

    def models(self):
        if self.fork is None:
            return [(None, self.model)]
        return [(world, model) for world, model in enumerate(self.fork[1]) if self.only is None or self.only >> world & 1]

    def everywhere(self):
        return (1 << len(self.fork[1])) - 1

    def tag(self):
        return "" if self.only is None else " %d %d" % (self.fork[0], self.only)

    def keep_order(self):
        """The testbench sends requests ahead of records of other sets that cannot go yet. While an injection is armed or
        the overflow may run full within that reach, an outcome can depend on records of other sets, so every request
        and notice is placed behind a record that the request stream does not pass."""
        for _, model in self.models():
            crowded = model.vectors_used > VECTOR_ENTRIES - AHEAD_LIMIT and not self.vectors_ample
            if model.armed is not None or crowded:
                self.records.append("W 0")
                return

    def log(self, line, rid):
        self.set_log.setdefault((bank_of(line), set_of(line)), []).append((rid, line))

    def request(self, op, core, line, deps=(), measure=False, race=False, retry=False):
        """Adds a request; returns (response id, response, [(snoop id, snoop)]).

        With race set, a grow that may be served ahead of an older vector free of another set starts a fork, which
        join() ends. World 1 serves the grow with no free vector.

        With retry set, the slice may answer the request Retry, and the testbench then sends it again until it gets
        the response that the model gives. No other record may reach its set before the next sync, so that the
        request has the same outcome whenever it is served."""
        self.keep_order()
        key = (bank_of(line), set_of(line))
        if key in self.retried_sets:
            raise ValueError("a request for line %010x meets a request of its set that may be sent again" % line)
        before = self.model.capture(*key) if self.fork is None else None
        pending = self.pending_vectors(key, deps)
        if race:
            if self.fork is not None or self.model.armed is not None:
                raise ValueError("a grow race needs a single directory and no armed injection")
            starved = self.model.clone()
        used = {world: model.vectors_used for world, model in self.models()}
        outcomes = [(world, model.request(op, core, line)) for world, model in self.models()]
        racing = self.vector_hazards(key, pending, used, outcomes)
        if racing and not race:
            raise ValueError("a grow of line %010x may be served ahead of an older vector free of another set, so it "
                             "needs race or a sync in between" % line)
        if race:
            if not racing:
                raise ValueError("a grow race whose grow finds a free vector in every order")
            starved.vectors_used = VECTOR_ENTRIES
            outcomes.append((1, starved.request(op, core, line)))
            starved.vectors_used = used[None]
            outcomes[0] = (0, outcomes[0][1])
            used = {0: used[None], 1: used[None]}
            self.fork = (self.decisions, [self.model, starved])
            self.decisions += 1
        rid = self.new_id()
        transaction = self.transaction[core]
        self.transaction[core] = (transaction + 1) % 512
        d1, d2, d3 = self.dependencies(deps)
        first_world, outcome = outcomes[0]
        latency_class = outcome.latency_class if measure else UNMEASURED
        opcode, acks, owner, source = outcome.response
        self.records.append("Q %d %d %d %d %010x %d %d %d %d %d %d %d %d%s" % (
            rid, op, core, transaction, line, opcode, acks, owner, source, latency_class, d1, d2, d3, self.tag()))
        self.requests += 1
        self.log(line, rid)
        if len(outcomes) == 1:
            snoops = self.snoops(outcome.snoops, rid)
            if first_world is not None:
                for sid, _ in snoops:
                    self.snoop_order[sid] = 1 << first_world
        else:
            snoops = self.alternatives(rid, outcomes, self.fork[0])

        self.note_vectors(key, outcome.lookup, used, [(world, outcome.grow) for world, outcome in outcomes],
                          {rid} | {sid for sid, _ in snoops})
        self.open_requests.pop(key, None)
        if retry:
            if self.fork is not None or outcome.response[0] == RETRY or snoops:
                raise ValueError("a request that may be sent again needs one directory, a grant and no snoops")
            self.records.append("K %d" % rid)
            self.retried_sets.add(key)
            return rid, outcome.response, snoops
        if self.fork is None and op <= UPGRADE and core < CORES:
            opened = OpenRequest(rid, op, core, line, before, self.model.capture(*key), outcome)
            opened.snoop_records = list(range(len(self.records) - len(snoops), len(self.records)))
            opened.snoop_ids = [sid for sid, _ in snoops]
            self.open_requests[key] = opened
            self.history[rid] = opened
        return rid, outcome.response, snoops

    # VECTOR RACES
    # A lookup frees a vector at its protocol action, which can come after the allocation of a later lookup of another
    # set, also in its own bank, since later lookups pass one that waits for its vector. The model takes the free as
    # made once PENDING_REQUESTS later requests of its bank are in. Until a request's result is sent, the later
    # requests of its bank wait for their results in the in-flight table or the request buffer, and a notice never
    # waits for requests.

    def pending_vectors(self, key, deps):
        """The recent vector events of other sets that a lookup of this set with these dependencies may pass."""
        ordered = {dep for dep in deps if dep is not None}
        return [event for event in self.vector_events if event.key != key and not event.outputs & ordered and
                self.bank_requests[event.key[0]] - event.position < PENDING_REQUESTS]

    @staticmethod
    def world_value(values, world, default=None):
        return values[world] if world in values else values.get(None, default)

    def vector_hazards(self, key, pending, used, outcomes):
        """Returns True when a grow that gets a vector in the case's order may find none, because older frees of
        other sets can come after it. Any other race for the last vector slot is an error of the case."""
        racing = False
        models = dict(self.models())
        for world, outcome in outcomes:
            frees = sum(self.world_value(event.freed, world, 0) for event in pending)
            grows = [self.world_value(event.grew, world) for event in pending]
            freed = used[world] - models[world].vectors_used + (1 if outcome.grow else 0)
            if outcome.grow and VECTOR_ENTRIES - used[world] <= frees:
                racing = True
            if outcome.grow is False and True in grows:
                raise ValueError("two grows of different sets may take the last vector slot in either order")
            if freed and False in grows:
                raise ValueError("a vector free may be served ahead of an older grow of another set that found no "
                                 "free vector")
        return racing

    def note_vectors(self, key, lookup, used, grown, outputs, request=True):
        """Records a lookup that frees or grows into a vector in some world, with its grows given as [(world, grow)]
        and the ids of its outputs."""
        if not lookup:
            return
        if request:
            self.bank_requests[key[0]] += 1
        models = dict(self.models())
        freed = {}
        grew = {}
        for world, grow in grown:
            freed[world] = used[world] - models[world].vectors_used + (1 if grow else 0)
            grew[world] = grow
        self.vector_events = [event for event in self.vector_events
                              if self.bank_requests[event.key[0]] - event.position < PENDING_REQUESTS]
        if any(freed.values()) or any(grow is not None for grow in grew.values()):
            self.vector_events.append(VectorEvent(key, self.bank_requests[key[0]], outputs, freed, grew))

    def alternatives(self, rid, outcomes, decision, listed=None):
        """Lists a request's outputs under every world of a decision, given as [(world, outcome)] with the world of the
        request's own record first. Listed gives the records and ids of the snoops already written for that first
        world, which are tagged with the worlds that share them. Returns the snoops written."""
        first = outcomes[0][1]
        responses = {}
        for world, outcome in outcomes[1:]:
            if outcome.response != first.response:
                responses[outcome.response] = responses.get(outcome.response, 0) | 1 << world
        for response, mask in responses.items():
            self.records.append("A %d %d %d %d %d %d %d" % ((rid, decision, mask) + response))

        groups = []
        for world, outcome in outcomes:
            for group in groups:
                if group[1] == outcome.snoops:
                    group[0] |= 1 << world
                    break
            else:
                groups.append([1 << world, outcome.snoops])
        if len(groups) == 1:
            return [] if listed else self.snoops(first.snoops, rid)
        snoops = []
        for index, (mask, produced) in enumerate(groups):
            if index == 0 and listed:
                records, ids = listed
                for position in records:
                    self.records[position] += " %d %d" % (decision, mask)
                for sid in ids:
                    self.snoop_order[sid] = mask
                continue
            start = len(self.records)
            written = self.snoops(produced, rid)
            for position in range(start, len(self.records)):
                self.records[position] += " %d %d" % (decision, mask)
            for sid, _ in written:
                self.snoop_order[sid] = mask
            snoops += written
        return snoops

    def notice(self, kind, core, line, deps=(), race=False):
        """Adds a notice; returns [(snoop id, snoop)].

        With race set, a notice that may pass the set's latest request while the two orders leave different states
        starts a fork, which join() ends."""
        key = (bank_of(line), set_of(line))
        if key in self.retried_sets:
            raise ValueError("a notice for line %010x meets a request of its set that may be sent again" % line)
        pending = self.pending_vectors(key, deps)
        used = {world: model.vectors_used for world, model in self.models()}
        snoops = self.place_notice(kind, core, line, deps, race)
        if self.fork is not None and None in used:
            used = {world: used[None] for world in range(len(self.fork[1]))}
        worlds = [world for world, _ in self.models()]
        self.vector_hazards(key, pending, used, [(world, Outcome()) for world in worlds])
        self.note_vectors(key, kind in (PUTS, PUTX) and core < CORES, used, [(world, None) for world in worlds],
                          {sid for sid, _ in snoops}, request=False)
        return snoops

    def place_notice(self, kind, core, line, deps, race):
        self.keep_order()
        key = (bank_of(line), set_of(line))
        opened = self.open_requests.pop(key, None)
        ordered = [dep for dep in deps if dep is not None]
        if opened and (core >= CORES or opened.rid in ordered or set(opened.snoop_ids) & set(ordered)):
            opened = None
        if kind in (PUTS, PUTX):
            self.log(line, None)
        if opened and self.fork is None:
            return self.free_notice(kind, core, line, deps, opened, race)
        if race:
            raise ValueError("a race notice needs an earlier request of its set that it does not wait for")

        d1, d2, d3 = self.dependencies(deps)
        self.records.append("N %d %d %010x %d %d %d -1 -1%s" % (kind, core, line, d1, d2, d3, self.tag()))
        produced = [model.notice(kind, core, line) for _, model in self.models()][0]
        snoops = []
        for snoop in produced:
            sid = self.new_id()
            self.records.append("P %d %d %010x" % (sid, core, line))
            snoops.append((sid, snoop))
        return snoops

    def free_notice(self, kind, core, line, deps, opened, race):
        """A notice that the slice may serve before or after the set's latest request."""
        model = self.model
        key = (bank_of(line), set_of(line))
        current = model.capture(*key)
        produced = model.notice(kind, core, line)
        notice_first = None
        if current.armed is None and opened.before.armed is None and current.vector_enable == opened.before.vector_enable:
            first_state = model.capture(*key)
            model.restore(bank_of(line), set_of(line), current.before(opened.before, opened.after))
            model.notice(kind, core, line)
            notice_first = model.request(opened.op, opened.core, opened.line)
            second_state = model.capture(*key)
            if second_state != first_state:
                if race:
                    second = model.clone()
                model.restore(bank_of(line), set_of(line), first_state)
                if not race:
                    notice_first = None
            else:
                race = False
            if notice_first is not None and not race and notice_first.response == opened.outcome.response and \
                    notice_first.snoops != opened.outcome.snoops:
                notice_first = None
        if notice_first is None:
            if race:
                raise ValueError("a race notice whose orders cannot be told apart")
            d1, d2, d3 = self.dependencies(deps)
            self.records.append("N %d %d %010x %d %d %d -1 -1" % (kind, core, line, d1, d2, d3))
        else:
            decision = self.decisions
            self.decisions += 1
            d1, d2, d3 = self.dependencies(deps)
            self.records.append("N %d %d %010x %d %d %d %d %d" % (kind, core, line, d1, d2, d3, opened.rid, decision))
        snoops = []
        for snoop in produced:
            sid = self.new_id()
            self.records.append("P %d %d %010x" % (sid, core, line))
            snoops.append((sid, snoop))
        if notice_first is not None:
            if race and notice_first.response == opened.outcome.response:
                raise ValueError("a race whose request gets one response under both orders")
            self.race_snoops = self.alternatives(opened.rid, [(0, opened.outcome), (1, notice_first)], decision,
                                                 (opened.snoop_records, opened.snoop_ids))
            if race:
                self.fork = (decision, [self.model, second])
        return snoops

    def cut(self, kind, core, line, passed, deps=()):
        """A DownDone or BackInvAck that ends the busy state of its line while the requests `passed`, the set's latest
        records and all for this line, may still wait in the slice. They are served in the order of acceptance, and
        the notice may be applied before any of them, so the case keeps one directory for each place of the notice:
        world w has it ahead of the last w requests. Worlds that give the same outputs are kept once. Returns the
        snoops that the passed requests make in the worlds in which they follow the notice."""
        key = (bank_of(line), set_of(line))
        if self.fork is not None or self.model.armed is not None:
            raise ValueError("a cut needs a single directory and no armed injection")
        if key in self.retried_sets:
            raise ValueError("a notice for line %010x meets a request of its set that may be sent again" % line)
        if [rid for rid, _ in self.set_log.get(key, [])[-len(passed):]] != list(passed):
            raise ValueError("the requests that a cut passes must be the latest records of their set")
        history = [self.history[rid] for rid in passed]
        if any(opened.line != line for opened in history):
            raise ValueError("a cut passes requests for its own line only")
        self.keep_order()
        current = self.model.capture(*key)
        base = self.model.clone()
        self.model.notice(kind, core, line)

        # Each world from the state before the first request that it passes, with the global counts taken back
        worlds = [(self.model, [opened.outcome for opened in history])]
        for count in range(1, len(passed) + 1):
            later = history[len(passed) - count:]
            vectors = current.vectors_used - sum(opened.after.vectors_used - opened.before.vectors_used
                                                 for opened in later)
            counters = tuple((now - sum(opened.after.counters[index] - opened.before.counters[index]
                                        for opened in later)) & 0xFFFF for index, now in enumerate(current.counters))
            first = later[0].before
            model = base.clone() if count < len(passed) else base
            model.restore(key[0], key[1], SetState(first.ways, first.busy, first.errors, vectors, counters,
                                                   current.armed, current.vector_enable))
            model.notice(kind, core, line)
            outcomes = [opened.outcome for opened in history[:len(passed) - count]]
            outcomes += [model.request(opened.op, opened.core, opened.line) for opened in later]
            worlds.append((model, outcomes))

        # A world that gives the outputs of a nearer place of the notice is that world again
        kept = []
        for count, (model, outcomes) in enumerate(worlds):
            same = next((entry for entry in kept if [(outcome.response, outcome.snoops) for outcome in entry[2]] ==
                         [(outcome.response, outcome.snoops) for outcome in outcomes]), None)
            if same is None:
                kept.append((count, model, outcomes))
            elif not same[1].same_as(model):
                raise ValueError("two places of a notice give the same outputs and different directories")

        decision = self.decisions
        self.decisions += 1
        d1, d2, d3 = self.dependencies(deps)
        for world, (count, _, _) in enumerate(kept[1:], 1):
            self.records.append("D %d %d %d" % (decision, world, passed[len(passed) - count]))
        self.records.append("N %d %d %010x %d %d %d %d %d" % (kind, core, line, d1, d2, d3, passed[-1], decision))
        self.log(line, None)
        self.open_requests.pop(key, None)
        snoops = []
        for index, rid in enumerate(passed):
            outcomes = [(world, entry[2][index]) for world, entry in enumerate(kept)]
            snoops += self.alternatives(rid, outcomes, decision, (history[index].snoop_records,
                                                                  history[index].snoop_ids))
        self.fork = (decision, [model for _, model, _ in kept])
        return snoops

    @contextlib.contextmanager
    def order(self, which=None, mask=None):
        """Records added inside apply under one order of the open fork alone (0 request first, 1 notice first, or a
        world of a cut), or under the worlds of a mask."""
        outer = self.only
        self.only = mask if which is None else 1 << which
        try:
            yield
        finally:
            self.only = outer

    def join(self):
        """Ends a fork; every world must have left the directory in one state."""
        first = self.fork[1][0]
        if not all(first.same_as(other) for other in self.fork[1][1:]):
            raise ValueError("the worlds of decision %d do not meet again" % self.fork[0])
        self.fork = None
        self.open_requests = {}
        for event in self.vector_events:
            event.freed = {None: self.world_value(event.freed, 0, 0)}
            event.grew = {None: self.world_value(event.grew, 0)}

    def snoops(self, produced, origin):
        snoops = []
        for snoop in produced:
            sid = self.new_id()
            opcode, targets, requester, line = snoop
            self.records.append("S %d %d %012x %d %010x %d%s" % (sid, opcode, targets, requester, line, origin,
                                                                  self.tag()))
            snoops.append((sid, snoop))
        return snoops

    def answer(self, snoops, deferred=()):
        """Notices that the targets send for BackInv, Recall and FwdGetS snoops."""
        for sid, (opcode, targets, requester, line) in snoops:
            mask = self.snoop_order.get(sid)
            if mask is not None and self.fork is not None:
                inner = mask & (self.everywhere() if self.only is None else self.only)
                if inner != (self.everywhere() if self.only is None else self.only):
                    with self.order(mask=inner):
                        self.answer([(sid, (opcode, targets, requester, line))], deferred)
                    continue
            if opcode in (BACKINV, RECALL):
                for core in cores_of(targets):
                    self.notice(BACKINVACK, core, line, [sid] + list(deferred))
            elif opcode == FWDGETS:
                self.notice(DOWNDONE, cores_of(targets)[0], line, [sid] + list(deferred))

    def sync(self, idle=16):
        self.records.append("Y %d" % idle)
        self.open_requests = {}
        self.vector_events = []
        self.retried_sets = set()

    def wait(self, cycles):
        self.records.append("W %d" % cycles)

    def hold_credits(self, response, snoop, cycles):
        """The mesh stop keeps its response and snoop credits for a number of cycles, while the case goes on."""
        self.records.append("H %d %d %d" % (int(response), int(snoop), cycles))

    def next_cycle(self):
        self.records.append("W 0")

    def exact(self, rid, cycles):
        """The next request is sampled exactly this many cycles after request rid, or the testbench fails."""
        self.records.append("E %d %d" % (rid, cycles))

    def not_before(self, rid, cycles):
        """The records that follow wait until this many cycles after request rid was sampled."""
        self.records.append("G %d %d" % (rid, cycles))

    def allow_passing(self, on):
        """While on, the testbench sends a request although an earlier request of its set may wait for its own line, so
        the slice may serve it first. The case makes both orders give the same outputs."""
        self.records.append("L %d" % int(on))

    def overtake(self, on):
        """While on, a notice may be sent ahead of requests that wait for a request credit. The case keeps such notices
        away from the banks of those requests, so that their order of service does not matter."""
        self.records.append("O %d" % int(on))

    def ring_write(self, address, data):
        self.records.append("RW %02x %08x" % (address, data))
        if address == REG_CONTROL:
            self.model.vector_enable = bool(data & 1)
        elif address == REG_INJECT and (data & 3) in (1, 2):
            kind = "single" if data & 3 == 1 else "double"
            target = "vector" if data >> 2 & 1 else "entry"
            self.model.arm(target, kind, data >> 3 & 3, data >> 5 & 63)

    def ring_read(self, address, expect, mask=0xFFFFFFFF):
        self.records.append("RR %02x %08x %08x" % (address, expect, mask))

    def ring_poll(self, address, expect, mask=0xFFFFFFFF, tries=20):
        self.records.append("RP %02x %08x %08x %d" % (address, expect, mask, tries))

    def ring_foreign(self, node, address):
        self.records.append("RF %02x %02x" % (node, address))

    def counters(self):
        for register in sorted(self.model.counters):
            self.ring_poll(register, self.model.counters[register], 0xFFFF)

    def core_reset(self, low_cycles=6, phase=None):
        """With a phase, the testbench drives core_rst_n low at that core_clk edge after a ring_clk edge (1 to 8)."""
        if phase is None:
            self.records.append("X 1 %d" % low_cycles)
        else:
            self.records.append("X 1 %d %d" % (low_cycles, phase))

    def core_release(self):
        self.records.append("X 0 0")
        self.model.reset()
        self.open_requests = {}
        self.vector_events = []
        self.retried_sets = set()
        self.transaction = [0] * 64

    def ring_reset(self, low_cycles=6, cut_frame=True):
        self.records.append("Z %d %d" % (low_cycles, int(cut_frame)))
        self.model.vector_enable = True

    def scan_mode(self, on):
        """Sets scan_mode, under which each reset synchronizer passes its reset pin straight through."""
        self.records.append("T %d" % int(on))

    def window(self, name, warmup, length, held):
        """The requests that follow are measured for `length` cycles after `warmup` cycles, and the testbench prints
        FIGURE name. A held window fails the testbench below the throughput goal."""
        self.records.append("M %s %d %d %d" % (name, warmup, length, int(held)))

    def write(self, path):
        with open(path, "w") as out:
            out.write("# generated by %s\n" % self.command)
            for record in self.records:
                out.write(record + "\n")


class Agents:
    """The 48 cores behind the mesh stop, following the core's rules of the interface note.

    Each core keeps its belief of the lines that it holds and of the outputs that it waits for. A notice or request that
    acts on an output depends on it, so the testbench never sends it early, and the generator places it some steps
    later so that the dependency rarely stalls the stream.
    """

    def __init__(self, case, rng, lines, gap=24, avoid_grow=False, spacing=None, ops=(GETS, GETS, GETS, GETX),
                 strangers=False, puts=True, pools=None):
        self.case = case
        self.rng = rng
        self.lines = lines
        self.gap = gap
        self.spacing = gap // 2 if spacing is None else spacing
        self.avoid_grow = avoid_grow
        self.ops = ops
        self.strangers = strangers      # requests only from cores that hold nothing of the line
        self.puts = puts                # notices other than the answers to snoops
        self.pools = pools              # [(share of the requests, lines, mix)] in place of lines and ops
        self.line_ops = {line: mix for _, group, mix in pools or [] for line in group}
        self.step = 0
        self.reset()

    def reset(self):
        self.held = [dict() for _ in range(CORES)]
        self.last_request = [dict() for _ in range(CORES)]  # line -> response id of the latest request
        self.deferring = [dict() for _ in range(CORES)]     # line -> request that a Recall or forward waits for
        self.put = [None] * CORES                           # (line, PutAck id, step)
        self.last_putack = [None] * CORES
        self.blocked = [dict() for _ in range(CORES)]       # line -> (id, step) of the latest output for the core
        self.recent = {}                                    # line -> step of its latest request
        self.pending = []                                   # (ready step, kind, core, line, deps)
        self.retries = []                                   # (ready step, core, line, deps)
        self.grants = [dict() for _ in range(CORES)]        # line -> response id of the latest GrantS
        self.used_once = []                                 # (ready step, core, line, deps) of PutS owed

    def block(self, core, line, output):
        self.blocked[core][line] = (output, self.step)

    def fresh(self, core, line):
        """True while the core's latest output for the line may not have reached it."""
        blocked = self.blocked[core].get(line)
        return blocked is not None and self.step - blocked[1] < self.gap

    def dependency(self, core, line):
        blocked = self.blocked[core].get(line)
        return blocked[0] if blocked else None

    def learn(self, core, line, rid, response, snoops):
        if core < CORES:
            if response[0] == RETRY:
                self.retries.append((self.step + self.gap, core, line, [rid]))
            elif response[0] == GRANTS:
                self.held[core][line] = "S"
                self.grants[core][line] = rid
            else:
                self.held[core][line] = "X"
            self.block(core, line, rid)
        for sid, (op, targets, requester, snoop_line) in snoops:
            for target in cores_of(targets):
                deferred = [sid]
                if target != core and snoop_line in self.last_request[target]:
                    deferred.append(self.last_request[target][snoop_line])

                # A core takes the snoops of a line in order, so a BackInv behind a Recall or forward that waits for
                # the core's own request waits for that request too
                if op in (RECALL, FWDGETS, FWDGETX) and len(deferred) > 1:
                    self.deferring[target][snoop_line] = deferred[1]

                # An Inv or BackInv may reach the core ahead of its latest output for the line, a GrantS. The core
                # then uses that data once and, when both are in, sends PutS in case the entry still lists it.
                grant = self.grants[target].pop(snoop_line, None)
                if op in (INV, BACKINV) and grant is not None and self.dependency(target, snoop_line) == grant and \
                        self.fresh(target, snoop_line):
                    self.used_once.append((self.step + self.gap, target, snoop_line, [grant, sid]))
                behind = [sid]
                if snoop_line in self.deferring[target]:
                    behind.append(self.deferring[target][snoop_line])
                if op == INV:
                    self.held[target].pop(snoop_line, None)
                elif op == BACKINV:
                    self.held[target].pop(snoop_line, None)
                    self.pending.append((self.step + self.gap, BACKINVACK, target, snoop_line, behind))
                elif op == RECALL:
                    self.held[target].pop(snoop_line, None)
                    self.pending.append((self.step + self.gap, BACKINVACK, target, snoop_line, deferred))
                elif op == FWDGETS:
                    if self.held[target].get(snoop_line) == "X":
                        self.held[target][snoop_line] = "S"
                    self.pending.append((self.step + self.gap, DOWNDONE, target, snoop_line, deferred))
                elif op == FWDGETX:
                    self.held[target].pop(snoop_line, None)
                self.block(target, snoop_line, sid)

    def allowed(self, core, line):
        if self.held[core].get(line) == "X" or self.fresh(core, line):
            return False
        if line in self.held[core] and (self.strangers or GETX not in self.line_ops.get(line, self.ops)):
            return False
        if self.put[core] and self.put[core][0] == line:
            return False
        if any(entry[1] == core and entry[2] == line for entry in self.used_once):
            return False
        if line in self.recent and self.step - self.recent[line] < self.spacing:
            return False
        return not any(entry[2] == core and entry[3] == line for entry in self.pending)

    def choose_op(self, core, line):
        if self.held[core].get(line) == "S":
            return UPGRADE
        op = self.rng.choice(self.line_ops.get(line, self.ops))
        if op == GETS and self.avoid_grow:
            entry = self.case.model.lookup(line)
            if entry and entry.state == "S" and not entry.vector and needs_vector(entry.sharers | 1 << core):
                op = GETX
        return op

    def issue_request(self):
        """Issues one request, a due retry first; returns False when no core can make one."""
        for entry in [entry for entry in self.retries if entry[0] <= self.step]:
            _, core, line, deps = entry
            if self.allowed(core, line):
                self.retries.remove(entry)
                return self.send_request(self.choose_op(core, line), core, line, deps)
        for _ in range(40):
            core = self.rng.randrange(CORES)
            line = self.rng.choice(self.lines if self.pools is None else self.pool())
            if self.allowed(core, line):
                return self.send_request(self.choose_op(core, line), core, line, [self.dependency(core, line)])
        return False

    def pool(self):
        draw = self.rng.random()
        for share, group, _ in self.pools:
            if draw < share:
                return group
            draw -= share
        return self.pools[-1][1]

    def send_request(self, op, core, line, deps):
        rid, response, snoops = self.case.request(op, core, line, deps)
        self.last_request[core][line] = rid
        self.recent[line] = self.step
        self.learn(core, line, rid, response, snoops)
        return True

    def issue_notice(self):
        """Issues one notice, a due answer first, else a PutS or PutX; returns False when none is possible."""
        ready = [entry for entry in self.pending if entry[0] <= self.step]
        if ready:
            entry = ready[0]
            self.pending.remove(entry)
            _, kind, core, line, deps = entry
            self.case.notice(kind, core, line, deps)
            return True
        for entry in [entry for entry in self.used_once if entry[0] <= self.step]:
            _, core, line, deps = entry
            if self.put[core] is None:
                self.used_once.remove(entry)
                self.send_put(PUTS, core, line, deps)
                return True
        if not self.puts:
            return False
        for _ in range(40):
            core = self.rng.randrange(CORES)
            if not self.held[core] or self.put[core] is not None:
                continue
            line = self.rng.choice(sorted(self.held[core]))
            if self.fresh(core, line):
                continue
            state = self.held[core].pop(line)
            self.send_put(PUTX if state == "X" else PUTS, core, line, [self.dependency(core, line)])
            return True
        return False

    def answer_overdue(self):
        for entry in [entry for entry in self.pending if entry[0] + self.gap <= self.step]:
            self.pending.remove(entry)
            _, kind, core, line, deps = entry
            self.case.notice(kind, core, line, deps)

    def send_put(self, kind, core, line, deps):
        snoops = self.case.notice(kind, core, line, deps + [self.last_putack[core]])
        self.put[core] = (line, snoops[0][0], self.step)
        self.last_putack[core] = snoops[0][0]
        self.block(core, line, snoops[0][0])

    def settle_puts(self):
        """A core sends its next PutS or PutX only once the last PutAck has had time to arrive."""
        for core in range(CORES):
            if self.put[core] is not None and self.step - self.put[core][2] >= self.gap:
                self.put[core] = None

    def drain(self):
        """Answers every snoop still owed, so that the case ends with no busy line."""
        for entry in sorted(self.pending, key=lambda entry: entry[0]):
            _, kind, core, line, deps = entry
            self.case.notice(kind, core, line, deps)
        for _, core, line, deps in self.used_once:
            self.send_put(PUTS, core, line, deps)
        self.pending = []
        self.retries = []
        self.used_once = []


# CASES

def lines_in_bank(bank, count, start):
    """The first `count` lines of this slice with k >= start in one bank, each in a set of its own."""
    found = []
    sets = set()
    k = start
    while len(found) < count:
        line = slice_line(k)
        if bank_of(line) == bank and set_of(line) not in sets:
            found.append(line)
            sets.add(set_of(line))
        k += 1
    return found


def spread_lines(count, rng, first_k=0):
    return [slice_line(first_k + k * 7 + rng.randrange(7)) for k in range(count)]


def traffic(case, agents, requests, notice_rate=0.5, prompt=False):
    """Interleaves requests and notices in one stream, a request at every step. With prompt set, an answer to a snoop
    that has waited another gap for a notice slot is sent at once."""
    for _ in range(requests):
        agents.step += 1
        agents.issue_request()
        if agents.rng.random() < notice_rate:
            agents.issue_notice()
        if prompt:
            agents.answer_overdue()
        agents.settle_puts()


def fill_sharers(case, line, cores, deps=()):
    return [case.request(GETS, core, line, deps) for core in cores]


def case_workload(seed):
    rng = random.Random(seed)
    case = Case("workload", seed)
    vector_traffic(case, rng)
    agents, warm, cold = replacement_traffic(case, rng)
    mixed_traffic(case, agents, warm, cold)
    return case


def mixed_traffic(case, agents, warm, cold):
    """The throughput workload on the full sets that the replacement window leaves: GetS, GetX, Upgrade, PutS and PutX
    from every core, a request offered in every cycle and a notice at half of them. A fifth of the requests are GetS
    for 256 code lines, one in each of 256 sets, which their readers share in vectors. The others go to the lines of
    the replacement window, and every miss among them replaces a victim."""
    code = [line for bank in range(BANKS) for line in lines_in_bank(bank, 64, 400000)]
    for position in range(4):
        for index, line in enumerate(code):
            core = index % 12 + 12 * position
            agents.step += 1
            agents.send_request(GETS, core, line, [agents.dependency(core, line)])
            agents.issue_notice()
    agents.drain()
    case.sync()
    if sum(1 for line in code if case.model.lookup(line) and case.model.lookup(line).vector) < len(code) * 3 // 4:
        raise ValueError("too few code lines hold vectors")

    mix = (GETS, GETS, GETS, GETX)
    agents.pools = [(0.2, code, (GETS,)), (0.68, warm, mix), (0.12, cold, mix)]
    agents.line_ops.update({line: (GETS,) for line in code})
    agents.strangers = False
    agents.avoid_grow = False
    agents.puts = True
    case.window("requests_per_cycle", 1000, 4000, False)
    traffic(case, agents, 5400, notice_rate=0.5, prompt=True)
    agents.drain()
    case.sync()


def replacement_traffic(case, rng):
    """GetS and GetX from every core to 60,000 lines, seven times the entries, so that every set is full and every miss
    replaces a victim. Four lines of each set are warm and take 85% of the requests, so that the misses, and with them
    the BackInv and Recall answers, stay within the one notice a cycle that the slice takes. The cores answer each
    snoop a few cycles after it, and a GetS that would need a vector is sent as GetX instead."""
    lines = [slice_line(300000 + k) for k in range(60000)]
    groups = {}
    for line in lines:
        groups.setdefault((bank_of(line), set_of(line)), []).append(line)
    warm = [line for _, group in sorted(groups.items()) for line in group[:4]]
    cold = [line for _, group in sorted(groups.items()) for line in group[4:]]
    mix = (GETS, GETS, GETS, GETX)
    agents = Agents(case, rng, lines, gap=12, spacing=16, avoid_grow=True, strangers=True, puts=False,
                    pools=[(0.85, warm, mix), (0.15, cold, mix)])

    # Every set filled from the pool, warm lines first, the sets in turn
    fill = []
    for (bank, set_index), group in sorted(groups.items()):
        free = sum(1 for entry in case.model.banks[bank][set_index] if entry.state == "I")
        fill.append(group[:free])
    for way in range(WAYS):
        for group in fill:
            if way < len(group):
                agents.step += 1
                agents.send_request(rng.choice((GETS, GETX)), rng.randrange(CORES), group[way], [])
    case.sync()
    if any(entry.state == "I" for bank in case.model.banks for ways in bank for entry in ways):
        raise ValueError("a set is not full before the replacement traffic")

    case.window("replacement_requests_per_cycle", 1000, 4000, True)
    traffic(case, agents, 5400, notice_rate=1.0)
    agents.drain()
    case.sync()
    return agents, warm, cold


def vector_traffic(case, rng):
    """Vector-heavy traffic with each request's bank drawn at random. 1,000 lines, 250 in each bank and each in a set of
    its own, are first read by four cores 12 apart, so that every entry holds a vector. Then every request comes from a
    core and a line of the 1,000 drawn at random. A core that holds nothing of the line sends GetS. A core that holds
    it in S sends PutS one time in three, and another pair is drawn either way. Every GetS adds a sharer to a vector,
    and a PutS can shrink an entry so that a later GetS allocates a vector again. A core never requests a line while
    an output for it may still be on its way, and sends PutS only after its last PutAck, so a drawn pair that breaks
    these rules is drawn again."""
    lines = [line for group in zip(*(lines_in_bank(bank, 250, 200000) for bank in range(BANKS))) for line in group]
    if case.model.vectors_used + len(lines) > VECTOR_ENTRIES:
        raise ValueError("the vector traffic could run the overflow full")
    case.vectors_ample = True
    agents = Agents(case, rng, lines, spacing=0, ops=(GETS,), strangers=True, puts=False)
    for position in range(4):
        for index, line in enumerate(lines):
            agents.send_request(GETS, index % 12 + 12 * position, line, [])
    case.sync()
    if not all(case.model.lookup(line).vector for line in lines):
        raise ValueError("a line of the vector traffic holds no vector")

    # The window opens once the drawn sharers have built up in every vector and PutS comes often. In the first
    # thousands of cycles the traffic is lighter on the request buffer, and a hold at its arrival barely shows.
    case.window("vector_requests_per_cycle", 12000, 4000, True)
    for _ in range(16400):
        agents.step += 1
        shared_request(agents)
        agents.issue_notice()
        agents.settle_puts()
    agents.drain()
    case.sync()

    # A GetX from an outsider frees each vector, and its PutX the entry
    acknowledged = [None] * CORES
    for index, line in enumerate(lines):
        sharers = case.model.lookup(line).sharers
        outsider = next(core % CORES for core in range(index, index + CORES) if not sharers >> core % CORES & 1)
        rid, response, snoops = case.request(GETX, outsider, line, [acknowledged[outsider]])
        acknowledged[outsider] = case.notice(PUTX, outsider, line, [rid, acknowledged[outsider]])[0][0]
    case.sync()
    case.vectors_ample = False


def shared_request(agents):
    """Draws core and line pairs until one gives a GetS, with a PutS one time in three from a pair whose core holds
    the line in S."""
    for _ in range(1000):
        core = agents.rng.randrange(CORES)
        line = agents.rng.choice(agents.lines)
        if agents.held[core].get(line) == "S":
            if agents.rng.randrange(3) == 0 and agents.put[core] is None and not agents.fresh(core, line):
                del agents.held[core][line]
                agents.send_put(PUTS, core, line, [agents.dependency(core, line)])
        elif agents.allowed(core, line):
            agents.send_request(GETS, core, line, [agents.dependency(core, line)])
            return
    raise ValueError("no core can send a GetS")


def case_random(seed):
    """Two rounds of traffic, from generator seeds seed and seed + 1, with a core reset between them."""
    case = Case("random_%d" % seed, seed, "model/dir_model.py --case random --seed %d" % seed)
    for round_seed in (seed, seed + 1):
        if round_seed != seed:
            case.core_reset()
            case.core_release()
        rng = random.Random(round_seed)

        # A few crowded sets force replacement, and a small line pool lets sharer lists grow into vectors
        crowded = []
        for bank in range(BANKS):
            crowded += lines_in(bank, rng.randrange(SETS), 12, start=rng.randrange(1000))
        lines = crowded + spread_lines(40, rng, first_k=5000)
        agents = Agents(case, rng, lines, gap=rng.choice((12, 16, 24)), spacing=rng.choice((0, 2)))
        traffic(case, agents, 2500, notice_rate=0.6)
        agents.drain()
        case.sync()
        case.counters()
    return case


def case_latency(seed):
    case = Case("latency", seed)
    line = lines_in(0, 3, 12)
    other = lines_in(2, 77, 4)
    scattered = [0, 16, 32, 40, 47, 8]

    def measured(op, core, target):
        case.sync(8)
        rid, response, snoops = case.request(op, core, target, measure=True)
        case.sync(8)
        case.answer(snoops)

    # Pointer format: misses, hits, forwards, invalidations
    measured(GETS, 1, line[0])
    measured(GETS, 2, line[0])
    measured(GETS, 3, line[0])
    measured(UPGRADE, 1, line[0])
    measured(GETS, 4, line[0])
    measured(GETX, 5, line[0])
    measured(GETX, 6, other[0])
    measured(GETS, 7, other[0])
    measured(GETS, 6, other[1])
    measured(GETS, 1, other[1])
    measured(UPGRADE, 9, other[1])

    # Delta mask format
    for core in range(10, 16):
        measured(GETS, core, other[2])
    measured(GETX, 20, other[2])

    # Vector format: grow, hit, upgrade, invalidate
    for core in scattered[:4]:
        measured(GETS, core, line[1])
    measured(GETS, scattered[4], line[1])
    measured(GETS, scattered[5], line[1])
    measured(UPGRADE, 0, line[1])
    for core in scattered[:5]:
        measured(GETS, core, line[2])
    measured(GETX, 33, line[2])

    # Retry of a listed requester and of reserved codes
    measured(GETS, 33, line[2])
    measured(GETS, 7, line[3])
    measured(5, 7, line[3])
    measured(GETS, 50, line[3])

    # Replacement of S and X victims
    for index in range(4, 12):
        measured(GETX if index % 2 else GETS, 9, line[index])
    case.sync()
    case.ring_read(REG_ID, 0x100 | SLICE)

    # Delta windows at their limits in every way: the largest gap between sharers is 33 (fits) or 32 (needs a vector)
    # and lies between each pair of neighbours, also across core 47. A wrong format choice shows as a vector latency
    # on a plain line, or as lost sharers.
    patterns = [([0, 5, 38], 45), ([0, 5, 37], 45), ([0, 33, 40], 45), ([0, 32, 40], 45),
                ([2, 10, 17], 5), ([2, 10, 18], 5), ([10, 12, 14], 47), ([10, 12, 14], 46)]
    for group in range(WAYS):
        lines = lines_in(group % BANKS, 120 + group, WAYS, start=40000)
        chosen = []
        for way, target in enumerate(lines):
            first, last = patterns[(way + group) % len(patterns)]
            turn = (5 * group + 3 * way) % CORES
            cores = [(core + turn) % CORES for core in first + [last]]
            chosen.append((target, cores))
            case.request(GETS, cores[0], target)
        case.sync()
        for target, cores in chosen:
            case.request(GETS, cores[1], target)
            case.request(GETS, cores[2], target)
            measured(GETS, cores[3], target)
            outsider = next(core for core in range(20, CORES) if core not in cores)
            measured(GETX, outsider, target)

    # Last free in-flight table entry
    # While 31 lines wait for their DownDone, a miss of another set takes the one entry of the 32 that is left and is
    # still uncontended. The DownDones follow 40 cycles later, well past the limit.
    waiting = [line for bank in range(BANKS) for line in lines_in_bank(bank, 8, 24000)][:31]
    fresh = lines_in_bank(0, 9, 24000)[8]
    for target in waiting:
        case.request(GETX, 2, target)
    case.sync()
    forwards = []
    for target in waiting:
        rid, response, forward = case.request(GETS, 3, target)
        forwards += forward
    case.sync(8)
    case.request(GETS, 4, fresh, measure=True)
    case.wait(40)
    case.answer(forwards)
    case.sync()
    return case


def case_races(seed):
    case = Case("races", seed)
    upgrades_on_busy_lines(case, False)
    upgrades_on_busy_lines(case, True)

    # Same-set misses in consecutive cycles, then same-set hits
    same_set = lines_in(1, 40, 6)
    for index, line in enumerate(same_set):
        case.request(GETS, index, line)
    for index, line in enumerate(same_set):
        case.request(GETS, 10 + index, line)
    case.request(GETX, 20, same_set[0])
    case.request(GETS, 21, same_set[1])
    case.request(GETS, 22, same_set[0])
    case.sync()

    # A request and a notice one cycle behind a request that makes the line busy
    line = lines_in(2, 9, 1)[0]
    case.request(GETX, 4, line)
    case.sync()
    rid, response, forward = case.request(GETS, 9, line)
    case.next_cycle()
    case.request(GETS, 11, line)
    case.notice(PUTX, 4, line)
    case.answer(forward)
    case.sync()
    case.request(GETS, 11, line)
    case.sync()

    # The same with the notice in the cycle after the request
    line = lines_in(2, 10, 1)[0]
    case.request(GETX, 4, line)
    case.sync()
    rid, response, forward = case.request(GETS, 9, line)
    case.next_cycle()
    case.notice(PUTX, 4, line)
    case.request(GETX, 12, line)
    case.answer(forward)
    case.sync()

    # Two Upgrades to one line in consecutive cycles
    line = lines_in(3, 200, 1)[0]
    fill_sharers(case, line, [3, 7])
    case.sync()
    case.request(UPGRADE, 3, line)
    case.request(UPGRADE, 7, line)
    case.sync()

    # Three requests for one line in consecutive cycles
    line = lines_in(0, 201, 1)[0]
    case.request(GETS, 1, line)
    case.request(GETX, 2, line)
    case.request(GETS, 3, line)
    case.sync()
    case.answer([])

    # PutX from the owner in the same cycle as another core's GetS: a forward, or a grant from memory
    line = lines_in(0, 128, 1)[0]
    case.request(GETX, 3, line)
    case.sync()
    rid, response, forward = case.request(GETS, 7, line)
    case.notice(PUTX, 3, line, race=True)
    case.answer(forward)
    case.sync()
    case.join()
    case.request(GETX, 12, line)
    case.sync()

    replay_pass(case)
    result_place_pass(case)
    notice_before_request(case)
    table_victims(case)

    # A request and a notice for one line in the same cycle, in either order
    line = lines_in(1, 41, 1)[0]
    case.request(GETS, 30, line)
    case.sync()
    case.request(GETS, 31, line)
    case.notice(PUTS, 30, line)
    case.sync()
    case.request(GETS, 30, line)
    case.sync()

    # A notice one cycle ahead of a request for the same line
    case.notice(PUTS, 31, line)
    case.request(GETX, 32, line)
    case.sync()

    # The last awaited DownDone in the same cycle as a request: Retry, or served after the DownDone
    line = lines_in(3, 77, 1)[0]
    case.request(GETX, 4, line)
    case.sync()
    rid, response, forward = case.request(GETS, 9, line)
    case.sync()
    case.request(GETS, 12, line)
    case.notice(DOWNDONE, 4, line, [forward[0][0]], race=True)
    case.sync()
    with case.order(0):
        case.request(GETS, 12, line)
    case.sync()
    case.join()

    # The same for a victim line in a full set, which the request evicts another line to allocate
    def victim_race(requester, victim, acks):
        case.request(GETS, requester, victim)
        for index, (sid, core) in enumerate(acks):
            case.notice(BACKINVACK, core, victim, [sid], race=index == len(acks) - 1)
        case.answer(case.race_snoops)
        case.sync()
        with case.order(0):
            rid, response, snoops = case.request(GETS, requester, victim)
            case.answer(snoops)
        case.sync()
        case.join()

    victims = lines_in(3, 78, 9)
    for core, victim in enumerate(victims[:8]):
        case.request(GETS, core, victim)
    case.sync()
    rid, response, backinv = case.request(GETS, 20, victims[8])
    case.sync()
    sid, (opcode, targets, requester, victim) = backinv[0]
    victim_race(21, victim, [(sid, core) for core in cores_of(targets)])

    # The same with three awaited BackInvAcks a few cycles apart
    victims = lines_in(3, 79, 9)
    fill_sharers(case, victims[0], [0, 1, 2])
    for core, victim in enumerate(victims[1:8]):
        case.request(GETS, 10 + core, victim)
    case.sync()
    rid, response, backinv = case.request(GETS, 20, victims[8])
    case.sync()
    sid = backinv[0][0]
    case.notice(BACKINVACK, 0, victims[0], [sid])
    case.wait(3)
    case.notice(BACKINVACK, 1, victims[0], [sid])
    case.wait(3)
    victim_race(21, victims[0], [(sid, 2)])

    # A request for a busy line that waits in the request buffer, and the last awaited notice a few cycles later
    victims = lines_in(2, 80, 9)
    for core, victim in enumerate(victims[:8]):
        case.request(GETS, core, victim)
    case.sync()
    rid, response, backinv = case.request(GETS, 20, victims[8])
    case.sync()
    case.hold_credits(True, False, 300)
    for index, line in enumerate([line for line in (slice_line(50000 + k) for k in range(200)) if bank_of(line) == 0][:12]):
        case.request(GETS, 30 + index, line)
    sid, (opcode, targets, requester, victim) = backinv[0]
    case.request(GETS, 21, victim)
    case.wait(5)
    for index, core in enumerate(cores_of(targets)):
        case.notice(BACKINVACK, core, victim, [sid], race=index == popcount(targets) - 1)
    case.answer(case.race_snoops)
    case.sync()
    with case.order(0):
        rid, response, snoops = case.request(GETS, 21, victim)
        case.answer(snoops)
    case.sync()
    case.join()

    # Busy lines fill the in-flight table; a request for one of them waits, and its DownDone comes in the same cycle
    owned = [slice_line(60000 + 5 * k) for k in range(34)]
    for index, line in enumerate(owned):
        case.request(GETX, index % CORES, line)
    case.sync()
    forwards = []
    for index, line in enumerate(owned):
        rid, response, forward = case.request(GETS, (index + 1) % CORES, line)
        forwards.append(forward)
    case.request(GETS, 47, owned[0])
    case.notice(DOWNDONE, 0, owned[0], [forwards[0][0][0]], race=True)
    for forward in forwards[1:]:
        case.answer(forward)
    case.sync()
    with case.order(0):
        case.request(GETS, 47, owned[0])
    case.sync()
    case.join()

    # Requests and notices in one bank, alternating between two sets
    group = lines_in(2, 50, 3) + lines_in(2, 51, 3)
    for core, line in enumerate(group):
        case.request(GETX, 40 + core, line)
    case.sync()
    for core, line in enumerate(group):
        case.notice(PUTX, 40 + core, line)
        case.request(GETS, core, line)
    case.sync()

    # Upgrade from the owner of an X line is answered Retry, from another core it acts as GetX
    line = lines_in(1, 61, 1)[0]
    case.request(GETX, 4, line)
    case.sync()
    case.request(UPGRADE, 4, line)
    case.sync()
    case.request(UPGRADE, 5, line)
    case.sync()
    case.request(UPGRADE, 5, line)
    case.sync()

    # DownDone and BackInvAck for lines that are not busy are dropped
    case.notice(DOWNDONE, 1, group[0])
    case.notice(BACKINVACK, 2, group[1])
    case.request(GETX, 9, group[0])
    case.sync()

    busy_line_order(case)
    busy_line_bursts(case, seed)
    return case


def answer_forwards(case, snoops, requested):
    """DownDone for each FwdGetS, sent by its target once the target's own request for the line is done."""
    for sid, snoop in snoops:
        if snoop[0] == FWDGETS:
            owner = cores_of(snoop[1])[0]
            case.answer([(sid, snoop)], [requested[owner]] if owner in requested else [])


def settle_line(case, line, core):
    """A GetX and PutX from an outside core leave the line invalid in every world of the cut, which is then joined."""
    rid, response, snoops = case.request(GETX, core, line)
    case.notice(PUTX, core, line, [rid])
    case.sync()
    case.join()


def busy_line_order(case):
    """Ten requests for one line in consecutive cycles, the third of which makes it busy with a FwdGetS to the second
    requester. That core answers with DownDone as soon as its own GrantX has come, so the DownDone can be applied at
    any place among the seven later requests, which must be served in the order of acceptance on both sides of it."""
    line = lines_in(0, 0, 1)[0]
    case.request(GETX, 3, line)
    case.sync()
    burst = [(GETX, 4), (GETX, 5), (GETS, 6), (GETX, 7), (GETS, 8), (GETX, 9), (GETX, 10), (GETX, 11), (GETX, 12),
             (GETS, 13)]
    requested = {}
    forward = None
    for op, core in burst:
        if requested:
            case.exact(rid, 1)
        rid, response, snoops = case.request(op, core, line)
        requested[core] = rid
        if snoops and snoops[0][1][0] == FWDGETS:
            forward = snoops[0]
    owner = cores_of(forward[1][1])[0]
    passed = [requested[core] for _, core in burst[3:]]
    answer_forwards(case, case.cut(DOWNDONE, owner, line, passed, [forward[0], requested[owner]]), requested)
    settle_line(case, line, 20)


def busy_line_bursts(case, seed):
    """Bursts of requests for one line from several cores, amid requests and notices of other sets. A GetS in each
    burst meets the line in X and makes it busy, and the DownDone that ends the busy state may be applied among the
    requests behind it. The bursts differ in length, in their mix, in the gaps between their requests and in how long
    the owner takes to answer."""
    rng = random.Random(seed + 100)
    background = spread_lines(160, rng, first_k=110000)
    taken = {(bank_of(line), set_of(line)) for line in background}
    bursts = [line for line in (slice_line(130000 + 3 * k) for k in range(400))
              if (bank_of(line), set_of(line)) not in taken][:24]
    agents = Agents(case, rng, background, gap=16, spacing=2)

    def steps(count):
        for _ in range(count):
            agents.step += 1
            agents.issue_request()
            if rng.random() < 0.5:
                agents.issue_notice()
            agents.settle_puts()

    for index, line in enumerate(bursts):
        cores = rng.sample(range(CORES), 12)
        owner = cores[0]
        prepared, response, _ = case.request(GETX, owner, line)
        requested = {owner: prepared}
        steps(rng.randrange(4))
        forward = None
        passed = []
        busy_at = rng.randrange(3)
        for position, core in enumerate(cores[1:rng.randrange(5, 11)]):
            if position < busy_at:
                op = GETX
            elif position == busy_at:
                op = GETS
            else:
                op = rng.choice((GETS, GETX))
            rid, response, snoops = case.request(op, core, line)
            requested[core] = rid
            if forward is not None:
                passed.append(rid)
            elif snoops and snoops[0][1][0] == FWDGETS:
                forward = snoops[0]
            if index % 3:
                steps(rng.choice((0, 0, 1, 2)))
        if index % 4 == 1:
            case.hold_credits(True, False, rng.randrange(1, 30))
        steps(rng.randrange(3))
        owner = cores_of(forward[1][1])[0]
        answer_forwards(case, case.cut(DOWNDONE, owner, line, passed, [forward[0], requested[owner]]), requested)
        steps(rng.randrange(6))
        settle_line(case, line, cores[11])
        steps(20)
    agents.drain()
    case.sync()


def upgrades_on_busy_lines(case, same_set):
    """All 32 in-flight table entries hold lines in X that wait for their owner's DownDone, and a GetX for another
    line waits for an entry. The owner holds the lines in S and sent an Upgrade for each before the FwdGetS reached
    it, so it defers every forward until its Upgrade is answered. The slice must answer the Upgrades Retry, which
    needs no entry, although the older GetX waits, so that the DownDones come and the GetX is served. With same_set,
    seven of the lines share a set with the GetX's line and their Upgrades come first, so that they alone fill the
    request buffer behind the GetX."""
    if case.model.busy:
        raise ValueError("the forwards must take every in-flight table entry")
    owner, reader, writer = 5, 6, 7
    if same_set:
        crowded = lines_in(0, 90, WAYS, start=150000)
        owned = crowded[:WAYS - 1] + [line for bank in range(1, BANKS) for line in lines_in_bank(bank, 9, 150000)][:25]
        idle = crowded[WAYS - 1]
    else:
        owned = [line for bank in range(BANKS) for line in lines_in_bank(bank, 8, 140000)]
        idle = lines_in_bank(0, 9, 140000)[8]
    for line in owned:
        case.request(GETX, owner, line)
    case.sync()
    forwards = []
    for line in owned:
        rid, response, forward = case.request(GETS, reader, line)
        forwards.append(forward)
    case.sync()
    rid, response, snoops = case.request(GETX, writer, idle)
    if response != (GRANTX, 0, 0, 0) or snoops:
        raise ValueError("the waiting GetX must find an invalid way")
    upgrades = [case.request(UPGRADE, owner, line) for line in owned]
    if any(response[0] != RETRY for _, response, _ in upgrades):
        raise ValueError("an Upgrade for a busy line is not answered Retry")
    for forward, (rid, _, _) in zip(forwards, upgrades):
        case.answer(forward, [rid])
    case.sync()


def case_buffer_full(seed):
    """Seven GetX leave the Upgrades one place of the request buffer, and eight fill it."""
    case = Case("buffer_full", seed)
    lines = [lines_in_bank(bank, 2 * WAYS + 4, 170000) for bank in range(BANKS)]
    for phase, writers in enumerate((7, 8)):
        owned = [line for group in lines for line in group[phase * WAYS:(phase + 1) * WAYS]]
        idle = [lines[index % BANKS][2 * WAYS + 2 * phase + index // BANKS] for index in range(writers)]
        full_buffer(case, owned, idle)
    return case


def full_buffer(case, owned, idle):
    """All 32 in-flight entries hold lines that wait for the owner's DownDone, and GetX for idle lines of other sets
    wait in the request buffer. The owner has silently dropped each line to S and sent an Upgrade for it, which stays
    in the mesh stop while the buffer is full, and it defers every FwdGetS until that Upgrade is answered. Cycles count
    from the first GetS: the snoop credits are held until cycle 300, and the forwards reach the owner then. With seven
    GetX the Upgrades pass through the last place of the buffer. With eight, only a Retry of some GetX lets them in.
    The GetX may be answered Retry and are sent again until they are granted."""
    owner, reader = 5, 6
    if case.model.busy or len(owned) != 32:
        raise ValueError("the forwards must take every in-flight table entry")
    for line in owned:
        case.request(GETX, owner, line)
    case.sync()

    case.hold_credits(False, True, 300)
    forwards = []
    for line in owned:
        rid, response, forward = case.request(GETS, reader, line)
        if response != (GRANTS, 0, 1, owner) or [snoop[0] for _, snoop in forward] != [FWDGETS]:
            raise ValueError("each GetS must be forwarded to the owner")
        if not forwards:
            first = rid
        forwards.append(forward)

    case.not_before(first, 120)
    for core, line in enumerate(idle, 8):
        rid, response, snoops = case.request(GETX, core, line, retry=True)
        if response != (GRANTX, 0, 0, 0):
            raise ValueError("the waiting GetX must find an invalid way")

    case.not_before(first, 160)
    upgrades = [case.request(UPGRADE, owner, line) for line in owned]
    if any(response[0] != RETRY for _, response, _ in upgrades):
        raise ValueError("an Upgrade for a busy line is not answered Retry")

    case.not_before(first, 300)
    for forward, (rid, _, _) in zip(forwards, upgrades):
        case.answer(forward, [rid])
    case.sync()


def replay_pass(case):
    """A request for another line of the set passes one that waits in the replay queue, but never the request that it
    waits for: the miss must find the set full and replace way 0."""
    for delay in (1, 2, 3):
        lines = lines_in(1, 170 + delay, WAYS + 1, start=56000)
        for way, line in enumerate(lines[:WAYS - 1]):
            case.request(GETS, way, line)
        case.sync()
        case.allow_passing(True)
        case.request(GETS, 10, lines[WAYS - 1])
        case.wait(delay)
        case.request(GETS, 11, lines[WAYS - 1])
        rid, response, snoops = case.request(GETS, 12, lines[WAYS])
        case.allow_passing(False)
        case.answer(snoops)
        case.sync()


def result_place_pass(case):
    """With response credits held, a GetX waits in the request buffer for a result place, and a PutS for its line
    accepted later may be served first: Inv to both sharers and a stale PutS, or Inv to the other sharer alone."""
    line = lines_in(2, 172, 1, start=56000)[0]
    fill_sharers(case, line, [1, 2])
    case.sync()
    fillers = [other for other in lines_in_bank(2, 40, 58000) if set_of(other) != set_of(line)][:32]
    case.hold_credits(True, False, 400)
    for index, filler in enumerate(fillers):
        case.request(GETS, 20 + index % 24, filler)
    case.request(GETX, 3, line)
    case.notice(PUTS, 1, line)
    case.sync()


def notice_before_request(case):
    """A PutS that empties a way and a miss of its set one cycle later, while a replayed request of the bank is
    dispatched: the PutS is served first, so the miss takes the freed way and evicts nothing."""
    for delay in range(10):
        bank = delay % BANKS
        lines = lines_in(bank, 180 + delay, WAYS + 1, start=57000)
        replayed = lines_in(bank, 200 + delay, 1, start=57000)[0]
        case.request(GETS, 5, lines[0])
        for way, line in enumerate(lines[1:WAYS]):
            case.request(GETS, 10 + way, line)
        case.sync()
        case.request(GETS, 20, replayed)
        case.request(GETS, 21, replayed)
        if delay:
            case.wait(delay)
        case.notice(PUTS, 5, lines[0])
        case.request(GETS, 22, lines[WAYS])
        case.sync()


def table_victims(case):
    """Replacements while 24 lines wait for their DownDone, so that victims take the upper in-flight table entries. Each
    victim is busy, then free once its BackInvAck has arrived."""
    owned = [slice_line(66000 + 5 * k) for k in range(24)]
    groups = [lines_in(index % BANKS, 220 + index, WAYS + 1, start=67000) for index in range(8)]
    for index, line in enumerate(owned):
        case.request(GETX, index % CORES, line)
    for group in groups:
        for way, line in enumerate(group[:WAYS]):
            case.request(GETS, 20 + way, line)
    case.sync()
    forwards = []
    for index, line in enumerate(owned):
        rid, response, forward = case.request(GETS, (index + 1) % CORES, line)
        forwards.append(forward)
    evictions = []
    for group in groups:
        rid, response, backinv = case.request(GETS, 40, group[WAYS])
        evictions.append(backinv)
    for backinv in evictions:
        case.request(GETS, 41, backinv[0][1][3])
    for forward in forwards:
        case.answer(forward)
    for backinv in evictions:
        case.answer(backinv)
    case.sync()
    for backinv in evictions:
        rid, response, snoops = case.request(GETS, 41, backinv[0][1][3])
        case.answer(snoops)
    case.sync()


def case_replacement(seed):
    case = Case("replacement", seed)

    # S victims by used bit; requests for the victim in the next cycles are answered Retry
    lines = lines_in(0, 17, 10)
    for way in range(8):
        case.request(GETS, way, lines[way])
    case.sync()
    for way in (0, 1, 2):
        case.request(GETS, 20 + way, lines[way])
    case.sync()
    rid, response, snoops = case.request(GETS, 30, lines[8])
    victim = snoops[0][1][3]
    case.request(GETS, 31, victim)
    case.request(GETX, 32, victim)
    case.sync()
    case.answer(snoops)
    case.sync()
    rid, response, snoops = case.request(GETS, 31, victim)
    case.sync()
    case.answer(snoops)
    case.sync()

    # X victims: the new owner of a line is recalled while its GrantX is held back, so it defers the Recall
    lines = lines_in(3, 99, 16)
    for way in range(8):
        case.request(GETX, way, lines[way])
    case.sync()
    case.hold_credits(True, False, 2000)
    owed = []
    first, response, snoops = case.request(GETX, 40, lines[8])
    owed += snoops
    for index in range(9, 16):
        rid, response, snoops = case.request(GETX, 32 + index, lines[index])
        owed += snoops
    for sid, snoop in owed:
        recalled = cores_of(snoop[1])[0]
        case.answer([(sid, snoop)], deferred=[first] if recalled == 40 else [])
    case.sync()
    case.request(GETS, 20, lines[8])
    case.sync()

    # A busy line chosen as victim: its count of awaited notices adds up
    lines = lines_in(1, 5, 10)
    case.request(GETX, 0, lines[0])
    for way in range(1, 8):
        case.request(GETS, way, lines[way])
    case.sync()
    rid, response, forward = case.request(GETS, 9, lines[0])
    for way in range(1, 8):
        case.request(GETS, 10 + way, lines[way])
    rid, response, snoops = case.request(GETS, 20, lines[8])
    case.sync()
    case.answer(forward)
    case.request(GETS, 21, lines[0])
    case.answer(snoops)
    case.sync()
    rid, response, snoops = case.request(GETS, 21, lines[0])
    case.sync()
    case.answer(snoops)
    case.sync()
    used_bits(case)
    victim_window(case)
    victim_escape(case)
    victim_release(case)
    deferred_forward(case)
    write_queues(case)
    victim_offsets(case)
    for lead in (1, 2, 3):
        victim_offsets(case, lead)

    # Hits, notices and replacements in a few crowded sets of every bank
    rng = random.Random(seed)
    crowded = []
    for bank in range(BANKS):
        for set_index in (140, 141):
            crowded += lines_in(bank, set_index, 11, start=54000)
    agents = Agents(case, rng, crowded, gap=12, spacing=1)
    traffic(case, agents, 1500, notice_rate=0.4)
    agents.drain()
    case.sync()
    full_write_queue(case)
    return case


def write_queues(case):
    """Changes to every way of many sets of one bank, one lookup a cycle, so that the write queues fill while every
    cycle has a read, and then every entry read back."""
    sets = [lines_in(0, 200 + index, WAYS, start=52000) for index in range(12)]
    for lines in sets:
        for way, line in enumerate(lines):
            case.request(GETS, way, line)
    case.sync()
    for way in (6, 7, 0, 1, 2, 3, 4, 5):
        for lines in sets:
            case.request(GETS, 10 + way, lines[way])
    for lines in sets:
        for way, line in enumerate(lines):
            case.request(GETX, 20 + way, line)
    case.sync()

    # Once the queues have drained, the SRAMs hold the same entries
    for lines in sets:
        for way, line in enumerate(lines):
            case.request(GETX, 30 + way, line)
    case.sync()


def full_write_queue(case):
    """A write queue that is full of words of other sets cannot drain while another queue's head carries an injection,
    which drains alone. An armed injection goes into a miss that allocates way 0 of an empty set, and six to nine
    lookups one a cycle behind it allocate way 6 (SRAM 3) in sets of their own. The next lookup is a miss that writes
    SRAM 0 alone, and misses in empty sets follow. A second round fills SRAM 1 with way 2 instead, and its next lookup
    allocates way 7 into the last invalid way of its set, which clears the other used bits and so rewrites all four
    words. No lookup may lose a queued word, which the GetX that follow read back, and the miss at the end of the second
    round must replace way 0, whose used bit was cleared."""
    bank = 0
    for clearing in (False, True):
        full = 1 if clearing else 3
        for writers in range(6, 10):
            empty = [index for index in range(SETS)
                     if all(entry.state == "I" for entry in case.model.banks[bank][index])]
            if len(empty) < writers + 7:
                raise ValueError("too few empty sets in bank %d" % bank)
            sets = [lines_in(bank, index, WAYS + 1, start=62000) for index in empty[:writers + 7]]
            queued, injected, crowded, followers = sets[:writers], sets[writers], sets[writers + 1], sets[writers + 2:]
            for group in queued:
                for way, line in enumerate(group[:2 * full]):
                    case.request(GETS, way, line)
            if clearing:
                for way, line in enumerate(crowded[:WAYS - 1]):
                    case.request(GETS, way, line)
            case.sync()

            case.ring_write(REG_INJECT, 1 | bank << 3)
            case.ring_poll(REG_STATUS, 3, 3)
            case.wait(100)
            burst = [injected[0]] + [group[2 * full] for group in queued]
            burst += [crowded[WAYS - 1] if clearing else crowded[0]] + [group[0] for group in followers]
            for line in burst:
                case.request(GETS, 20, line)
            case.sync()
            case.ring_poll(REG_STATUS, 1, 3)

            for line in burst:
                case.request(GETX, 30, line)
            case.sync()
            if clearing:
                rid, response, snoops = case.request(GETS, 31, crowded[WAYS])
                case.sync()
                case.answer(snoops)
                case.sync()
    case.counters()


def victim_release(case):
    """A request for a victim line once its BackInvAck has arrived, in a steady stream of requests and notices to other
    sets of the bank. It is served, so the victim check has let the line go although lookups keep arriving."""
    for bank in (1, 3):
        lines = lines_in(bank, 160, WAYS + 1, start=61000)
        stream = lines_in_bank(bank, 60, 62000)
        dropped = lines_in_bank(bank, 20, 64000)
        for way, line in enumerate(lines[:WAYS]):
            case.request(GETS, way, line)
        for index, line in enumerate(dropped):
            fill_sharers(case, line, [10 + index, 30 + index])
        case.sync()
        rid, response, backinv = case.request(GETS, 20, lines[WAYS])
        for index, line in enumerate(stream[:20]):
            case.request(GETS, index % CORES, line)
        case.answer(backinv)
        for index, line in enumerate(stream[20:40]):
            case.request(GETS, index % CORES, line)
            if index % 2:
                case.notice(PUTS, 10 + index, dropped[index])
        rid, response, snoops = case.request(GETS, 21, backinv[0][1][3])
        for index, line in enumerate(stream[40:]):
            case.request(GETS, index % CORES, line)
        case.sync()
        case.answer(snoops)
        case.sync()


def deferred_forward(case):
    """The owner of a line defers a FwdGetS while its GrantX is held back, and the BackInv of a replacement behind it
    waits too. The line stays busy until all three notices have arrived, and it is then lost. The reader's GrantS comes
    after the BackInv, so it uses the data once and then sends PutS."""
    lines = lines_in(2, 150, WAYS + 1, start=56000)
    owned, victim, newcomer = lines[:WAYS - 1], lines[WAYS - 1], lines[WAYS]
    for way, line in enumerate(owned):
        case.request(GETX, 10 + way, line)
    case.sync()

    # The fillers use up the slice's response credits, so that the GrantX waits for the end of the hold
    fillers = [line for line in (slice_line(96000 + k) for k in range(100)) if bank_of(line) != 2][:24]
    case.hold_credits(True, False, 300)
    for index, line in enumerate(fillers):
        case.request(GETS, 20 + index, line)
    case.wait(20)
    grant, response, snoops = case.request(GETX, 1, victim)
    case.wait(20)
    case.allow_passing(True)
    reader, response, forward = case.request(GETS, 2, victim)
    rid, response, backinv = case.request(GETS, 0, newcomer)
    case.allow_passing(False)
    sid = backinv[0][0]
    case.notice(BACKINVACK, 2, victim, [sid])
    case.request(GETX, 3, victim)
    case.notice(DOWNDONE, 1, victim, [forward[0][0], grant])
    case.notice(BACKINVACK, 1, victim, [sid, grant])
    case.notice(PUTS, 2, victim, [reader, sid])
    case.sync()
    case.notice(PUTX, 10, owned[0])
    case.sync()
    case.request(GETX, 3, victim)
    case.sync()


def victim_escape(case):
    """Two same-set PutS of another set keep the bank busy while a request for the victim line arrives a few cycles
    after its replacement. It is answered Retry, and its line is free again once the BackInvAck has arrived."""
    for first in range(1, 5):
        for gap in range(4):
            bank = (first + gap) % BANKS
            index = 4 * first + gap
            lines = lines_in(bank, 100 + index, WAYS + 1, start=59000)
            shared = lines_in(bank, 130 + index, 2, start=59000)
            case.request(GETS, 1, lines[0])
            for way, line in enumerate(lines[1:WAYS]):
                case.request(GETS, 10 + way, line)
            fill_sharers(case, shared[0], [6, 7])
            fill_sharers(case, shared[1], [8, 9])
            case.sync()
            rid, response, backinv = case.request(GETS, 2, lines[WAYS])
            case.wait(first)
            case.notice(PUTS, 6, shared[0])
            case.next_cycle()
            case.notice(PUTS, 8, shared[1])
            if gap:
                case.wait(gap)
            retried, response, snoops = case.request(GETS, 5, lines[0])
            case.answer(backinv, deferred=[retried])
            case.sync()
            rid, response, snoops = case.request(GETS, 5, lines[0])
            case.sync()
            case.answer(snoops)
            case.sync()


def used_bits(case):
    """Victim choice after the hit that sets the eighth used bit, for every way that can be that hit."""
    scenario = 0
    for owned in range(3):
        for last in range(WAYS):
            lines = lines_in(0, 60 + scenario, WAYS + 1, start=45000)
            owners = [way if owned == 2 or way < last * owned else None for way in range(WAYS)]
            for way, target in enumerate(lines[:WAYS]):
                case.request(GETX if owners[way] is not None else GETS, way, target)
            case.sync()
            for way in [way for way in range(WAYS) if way != last] + [last]:
                case.request(GETX if owners[way] is not None else GETS, 10 + way, lines[way])
            case.sync()
            rid, response, snoops = case.request(GETS, 40, lines[WAYS])
            case.sync()
            case.answer(snoops)
            case.sync()
            scenario += 1

    # A miss right behind hits on every way but one replaces that way
    for skip in range(WAYS - 1):
        lines = lines_in(1, 70 + skip, WAYS + 1, start=45000)
        for way, target in enumerate(lines[:WAYS]):
            case.request(GETS, way, target)
        case.sync()
        for way in range(WAYS - 1):
            if way != skip:
                case.request(GETS, 10 + way, lines[way])
        rid, response, snoops = case.request(GETS, 40, lines[WAYS])
        case.sync()
        case.answer(snoops)
        case.sync()

    # An allocation into the one invalid way, whose used bit is clear, clears the other ways' bits, so the next miss
    # replaces the S way above it and not the new line. Every lookup follows the one before in the next cycle.
    for way in range(WAYS - 1):
        lines = lines_in(1, 80 + way, WAYS + 2, start=45000)
        for index, target in enumerate(lines[:WAYS]):
            case.request(GETX if index <= way else GETS, index, target)
        case.sync()
        case.notice(PUTX, way, lines[way])
        case.sync()
        for index in range(WAYS - 1):
            if index != way:
                case.request(GETX if index < way else GETS, 20 + index, lines[index])
        case.request(GETS, 40, lines[WAYS])
        rid, response, snoops = case.request(GETS, 41, lines[WAYS + 1])
        case.sync()
        case.answer(snoops)
        case.sync()

    # A PutS that hits leaves the used bits alone
    lines = lines_in(0, 90, WAYS + 1, start=45000)
    for way, target in enumerate(lines[:WAYS]):
        fill_sharers(case, target, [way, 10 + way])
    case.sync()
    for way in range(1, WAYS):
        case.request(GETS, 20 + way, lines[way])
    case.notice(PUTS, 10, lines[0])
    case.sync()
    rid, response, snoops = case.request(GETS, 40, lines[WAYS])
    case.sync()
    case.answer(snoops)
    case.sync()


def victim_window(case):
    """Requests for a victim line a few lookups after its replacement, and again once its busy state has ended."""
    for delay in range(7):
        bank = delay % BANKS
        lines = lines_in(bank, 30 + delay, WAYS + 1, start=47000)
        others = lines_in(bank, 40 + delay, delay, start=47000)
        for way, target in enumerate(lines[:WAYS]):
            case.request(GETS, way, target)
        case.sync()
        rid, response, snoops = case.request(GETS, 20, lines[WAYS])
        for index, other in enumerate(others):
            case.request(GETS, 30 + index, other)
        victim = snoops[0][1][3]
        case.request(GETS, 21, victim)
        case.answer(snoops)
        case.sync()
        rid, response, snoops = case.request(GETS, 21, victim)
        for index, other in enumerate(others):
            case.request(GETS, 40 + index, other)
        case.answer(snoops)
        case.sync()


def fresh_set(case, bank, first):
    """Lines of the first set from index first up whose ways are all invalid."""
    for set_index in range(first, SETS):
        if all(entry.state == "I" for entry in case.model.banks[bank][set_index]):
            return lines_in(bank, set_index, WAYS + 1, start=70000)
    raise ValueError("no empty set in bank %d from set %d" % (bank, first))


def victim_offsets(case, lead=None):
    """A request for the victim line offered exactly 1 to 10 cycles after the replacing request, each offset in an empty
    set. Up to 7 cycles it can reach the bank before the top has marked the victim busy, so the bank must answer it
    Retry. Its requester is not listed in the victim entry, and the BackInvAck waits for its response, so Retry is the
    only correct answer. With a lead, a stream of sharer adds to another set of the bank takes every port cycle from lead
    cycles before the replacement, so that the bank falls behind and the victim request reaches it late. A lookup waits
    for the one before it in its set, so the lead sets where the replacement falls between those waits."""
    for offset in range(1, 11):
        bank = offset % BANKS
        lines = fresh_set(case, bank, 224)
        exclusive = offset % 2 == 1
        for way, line in enumerate(lines[:WAYS]):
            case.request(GETX if exclusive else GETS, way, line)
        if lead:
            stream = fresh_set(case, bank, 224)[:WAYS]
            for line in stream:
                case.request(GETS, 24, line)
        case.sync()

        if lead:
            case.allow_passing(True)
            for index in range(lead):
                case.request(GETS, 25, stream[index])
        rid, response, snoops = case.request(GETS, 20, lines[WAYS])
        sid, (opcode, targets, requester, victim) = snoops[0]
        if lead:
            for index in range(lead, lead + offset - 1):
                case.request(GETS, 25 + index // WAYS, stream[index % WAYS])
        case.exact(rid, offset)
        retried, response, _ = case.request(GETS if exclusive else GETX, 21, victim)
        if response[0] != RETRY or targets >> 21 & 1:
            raise ValueError("the victim request at offset %d is not a Retry for a busy line" % offset)
        if lead:
            case.allow_passing(False)
        case.answer(snoops, deferred=[retried])
        case.sync()

        rid, response, snoops = case.request(GETX if exclusive else GETS, 21, victim)
        if response != (GRANTX if exclusive else GRANTS, 0, 0, 0):
            raise ValueError("the victim line is not granted from memory after its BackInvAck")
        case.sync()
        case.answer(snoops)
        case.sync()


def case_putack(seed):
    case = Case("putack", seed)

    # Many PutS to a busy line, stale ones among them, every PutAck after the BackInv
    line = lines_in(2, 33, 1)[0]
    case.ring_write(REG_CONTROL, 0)
    case.wait(200)
    fill_sharers(case, line, [0, 16, 32])
    case.sync()
    rid, response, backinv = case.request(GETS, 40, line)
    for core in (0, 16, 32, 5, 6, 7):
        case.notice(PUTS, core, line)
    case.notice(PUTS, 40, line, [rid])
    case.answer(backinv)
    case.sync()
    case.ring_write(REG_CONTROL, 1)
    case.wait(200)

    # PutAck after an Inv that an earlier request made, the PutS sent once the request has been answered
    line = lines_in(1, 90, 1)[0]
    fill_sharers(case, line, [1, 2, 3])
    case.sync()
    rid, response, snoops = case.request(GETX, 4, line)
    case.notice(PUTS, 1, line, [rid])
    case.notice(PUTX, 4, line, [rid])
    case.sync()

    # A PutX in the same cycle as a GetX that forwards to its core: the forward and a PutAck after it, or a grant from
    # memory
    line = lines_in(0, 91, 1)[0]
    case.request(GETX, 5, line)
    case.sync()
    rid, response, forward = case.request(GETX, 6, line)
    case.notice(PUTX, 5, line)
    case.notice(PUTX, 6, line, [rid])
    case.sync()

    # PutAcks of many cores in one bank, behind snoops of other lines
    lines = lines_in(3, 12, 4) + lines_in(3, 13, 4)
    for core, target in enumerate(lines):
        fill_sharers(case, target, [core, core + 8])
    case.sync()
    for core, target in enumerate(lines):
        case.request(GETX, 30 + core, target)
        case.notice(PUTS, core + 8, target)
    case.sync()

    # PutS and PutX of every core in every bank, one open at a time for each core
    owned = {}
    for bank in range(BANKS):
        for core, target in enumerate(lines_in_bank(bank, CORES, 50000)):
            owned[(bank, core)] = target
            case.request(GETX if core % 2 else GETS, core, target)
    case.sync()
    acknowledged = [None] * CORES
    for bank in range(BANKS):
        for core in range(CORES):
            snoops = case.notice(PUTX if core % 2 else PUTS, core, owned[(bank, core)], [acknowledged[core]])
            acknowledged[core] = snoops[0][0]
    case.sync()

    # Notices of reserved cores are dropped without a PutAck
    case.notice(PUTS, 50, line)
    case.notice(PUTX, 63, line)
    case.notice(DOWNDONE, 63, line)
    case.request(GETS, 7, line)
    case.sync()

    # PutAcks served while the snoops of earlier requests for their lines wait in the output
    putacks_behind_queued_snoops(case)
    return case


def share_quietly(case, line, cores):
    """GetS for a line that no other record holds; a victim's snoops would change the traffic that follows."""
    for rid, response, snoops in fill_sharers(case, line, cores):
        if snoops or response != (GRANTS, 0, 0, 0):
            raise ValueError("line %010x must be shared from memory without a victim" % line)


def queued_snoops(case, banks, count, start, hold, responses=False):
    """Holds the snoop credits, and the response credits too if asked, for `hold` cycles and requests `count` GetX in
    each of `banks`, in turn across them, for lines that one other core shares. Each makes an Inv, which waits in its
    bank's result queue once the slice has spent its credits. Returns the first GetX."""
    lines = {bank: lines_in_bank(bank, count, start) for bank in banks}
    for index, bank in enumerate(banks):
        for position, line in enumerate(lines[bank]):
            share_quietly(case, line, [20 + (index * count + position) % 28])
    case.sync()

    case.hold_credits(responses, True, hold)
    first = None
    for position in range(count):
        for index, bank in enumerate(banks):
            rid, response, snoops = case.request(GETX, 10 + (index * count + position) % 10, lines[bank][position])
            if [snoop[0] for _, snoop in snoops] != [INV]:
                raise ValueError("each queued request must make one Inv")
            if first is None:
                first = rid
    return first


def putacks_behind_queued_snoops(case):
    """The mesh stop holds its snoop credits, and the slice spends the 15 that it holds on the first Inv of other lines.
    A request then makes a snoop for its line to a core, the core's PutS or PutX for the line is sent once the
    request's response has come, and the bank serves it while the snoop still waits. The PutAck must not leave before
    it. In the first part the snoops wait behind results of their own banks, one snoop kind in each bank. In the
    second each snoop is first in its bank's queue, with results of the other three banks waiting. In the third the
    PutS follows the GetX by 8 cycles without waiting for its response, so either may be served first, and the
    responses are held past the snoops. The PutAck can then leave while only the GetX's outputs can tell whether its
    Inv to the core came from an earlier action."""
    targets = [lines_in_bank(bank, 1, 72000)[0] for bank in range(BANKS)]
    share_quietly(case, targets[0], [0, 1])
    share_quietly(case, targets[1], [3, 4])
    case.request(GETX, 6, targets[2])
    case.request(GETX, 8, targets[3])
    case.sync()

    # Own bank ahead
    first = queued_snoops(case, range(BANKS), 6, 70000, 400)
    case.not_before(first, 80)
    served = [
        case.request(GETX, 2, targets[0]),
        case.request(UPGRADE, 4, targets[1]),
        case.request(GETS, 7, targets[2]),
        case.request(GETX, 9, targets[3]),
    ]
    notices = [(PUTS, 0, INV), (PUTS, 3, INV), (PUTX, 6, FWDGETS), (PUTX, 8, FWDGETX)]
    for target, (rid, _, snoops), (kind, core, opcode) in zip(targets, served, notices):
        if [(snoop[0], snoop[1] >> core & 1) for _, snoop in snoops] != [(opcode, 1)]:
            raise ValueError("the request for line %010x must snoop core %d" % (target, core))
        case.notice(kind, core, target, [rid])
    case.answer(served[2][2])
    case.sync()

    # Other banks ahead
    for bank in range(BANKS):
        target = lines_in_bank(bank, 1, 74000 + 1000 * bank)[0]
        share_quietly(case, target, [bank, bank + 4])
        first = queued_snoops(case, [other for other in range(BANKS) if other != bank], 7, 80000 + 2000 * bank, 300)
        case.not_before(first, 80)
        rid, response, snoops = case.request(GETX, 8, target)
        case.notice(PUTS, bank, target, [rid])
        case.sync()

    # Order open
    target = lines_in_bank(1, 1, 78000)[0]
    share_quietly(case, target, [40, 41])
    first = queued_snoops(case, range(BANKS), 6, 90000, 400, responses=True)
    case.not_before(first, 80)
    case.request(GETX, 42, target)
    case.wait(8)
    case.notice(PUTS, 40, target)
    case.not_before(first, 120)
    case.hold_credits(True, False, 200)
    case.sync()


def vector_storm(case, rng):
    """Sharer adds, removals, reads and frees of vectors from all four banks at once, with every core a sharer."""
    per_bank = [lines_in_bank(bank, 16, 60000) for bank in range(BANKS)]
    pool = [per_bank[bank][index] for index in range(16) for bank in range(BANKS)]
    agents = Agents(case, rng, pool, gap=12, spacing=2)
    for index, line in enumerate(pool):
        first = index % 12
        for core in (first, first + 12, first + 24, first + 36):
            agents.send_request(GETS, core, line, [])
    traffic(case, agents, 2000, notice_rate=0.6)
    agents.drain()
    case.sync()

    # An outsider takes every line that still has a vector
    for line in pool:
        entry = case.model.lookup(line)
        if entry is not None and entry.vector:
            outsider = next(core for core in range(CORES) if not entry.sharers >> core & 1)
            case.request(GETX, outsider, line)
    case.sync()
    case.counters()


def vector_pairs(case, rng):
    """A sharer add and a sharer removal on vector lines in every cycle, in turn of one line, whose vector is then
    written and read again at once, and of two banks, so that the overflow's ports request the SRAMs together."""
    per_bank = [lines_in_bank(bank, 32, 64000) for bank in range(BANKS)]
    pool = [per_bank[bank][index] for index in range(32) for bank in range(BANKS)]
    last = {}
    acknowledged = [None] * CORES
    for index, line in enumerate(pool):
        for core in range(index % 8, CORES, 8):
            rid, response, snoops = case.request(GETS, core, line)
            last[(core, line)] = rid
    case.sync()
    for step in range(1200):
        line = pool[step % len(pool)]
        sharers = case.model.lookup(line).sharers
        core = rng.choice([core for core in range(CORES) if not sharers >> core & 1])
        rid, response, snoops = case.request(GETS, core, line, [last.get((core, line)), acknowledged[core]])
        last[(core, line)] = rid
        if step % 2:
            line = pool[(step + 66) % len(pool)]
        sharers = case.model.lookup(line).sharers & ~(1 << core)
        if popcount(sharers) > 4:
            core = rng.choice(cores_of(sharers))
            snoops = case.notice(PUTS, core, line, [last.get((core, line)), acknowledged[core]])
            acknowledged[core] = snoops[0][0]
            last[(core, line)] = snoops[0][0]
    case.sync()
    for line in pool:
        sharers = case.model.lookup(line).sharers
        case.request(GETX, next(core for core in range(CORES) if not sharers >> core & 1), line)
    case.sync()


def stalled_grows(case, bank, start):
    """Grows one a cycle in many sets of one bank. Nearly every entry sits in SRAM 0, whose write queue then fills, so
    lookups wait at E5 while their allocation answers arrive. Returns the lines and their sharers."""
    lines = lines_in_bank(bank, 24, start)
    chosen = []
    for index, line in enumerate(lines):
        first = index % 12
        cores = [first, first + 12, first + 24, first + 36]
        fill_sharers(case, line, cores[:3])
        chosen.append((line, cores))
    case.sync()
    owed = []
    for line, cores in chosen:
        rid, response, snoops = case.request(GETS, cores[3], line)
        owed += snoops
    case.sync()
    case.answer(owed)
    case.sync()
    return chosen


def stalled_vectors(case):
    """Grows, then GetX that read and free the vectors, each one a cycle while the write queue of SRAM 0 is full."""
    chosen = stalled_grows(case, 1, 90000)
    for index, (line, cores) in enumerate(chosen):
        outsider = next(core for core in range(index % 7, CORES) if core not in cores)
        case.request(GETX, outsider, line)
    case.sync()


def port_pairs(case):
    """A sharer add in one bank and a sharer removal in another, dispatched in the same cycle, so that both vector reads
    reach the overflow together. Banks 1 and 2 take turns at each side, and every vector is read back at the end."""
    pools = {bank: lines_in_bank(bank, 32, 92000) for bank in (1, 2)}
    sharers = {}
    dropped = {}
    for index in range(32):
        for bank in (1, 2):
            line = pools[bank][index]
            cores = [(index + 6 * step) % CORES for step in range(8)]
            fill_sharers(case, line, cores)
            sharers[line] = set(cores)
            dropped[line] = set()
    case.sync()
    acknowledged = [None] * CORES
    for step in range(192):
        adder, remover = (1, 2) if step % 2 == 0 else (2, 1)
        added = pools[adder][(step // 2) % 32]
        removed = pools[remover][(step // 2 + 7) % 32]
        core = next(core for core in range((5 * step) % CORES, (5 * step) % CORES + CORES)
                    if core % CORES not in sharers[added] and core % CORES not in dropped[added]) % CORES
        case.request(GETS, core, added)
        sharers[added].add(core)
        leaving = min(sharers[removed], key=lambda core: (core - step) % CORES)
        snoops = case.notice(PUTS, leaving, removed, [acknowledged[leaving]])
        acknowledged[leaving] = snoops[0][0]
        sharers[removed].discard(leaving)
        dropped[removed].add(leaving)
        case.wait(6)
    case.sync()
    for line in pools[1] + pools[2]:
        outsider = next(core for core in range(CORES) if core not in sharers[line] and core not in dropped[line])
        case.request(GETX, outsider, line)
    case.sync()


def shared_sram(case, lines, pattern):
    """With every slot in use, bank 0 gives up 24 vectors, and banks 1 and 2 grow 12 lines each into the slots freed.
    Those vectors then share one SRAM, and sharer adds to them in turn keep both ports at it. Every vector is read back
    by a GetX, and bank 0 grows its lines again, so the overflow ends as full as before."""
    given = [(index, line) for index, line in enumerate(lines[:VECTOR_ENTRIES])
             if index >= 40 and index % 3 and bank_of(line) == 0][:24]
    acknowledged = [None] * CORES
    for index, line in given:
        leaving = pattern(index, 0)[0]
        acknowledged[leaving] = case.notice(PUTS, leaving, line, [acknowledged[leaving]])[0][0]
    case.sync()

    grown = [line for pair in zip(lines_in_bank(1, 12, 100000), lines_in_bank(2, 12, 100000)) for line in pair]
    sharers = {}
    for index, line in enumerate(grown):
        first = index % 12
        sharers[line] = [first, first + 12, first + 24, first + 36]
        fill_sharers(case, line, sharers[line][:3])
    case.sync()
    for line in grown:
        case.request(GETS, sharers[line][3], line)
    case.sync()

    for step in range(192):
        line = grown[step % len(grown)]
        core = next(core for core in range(step % CORES, step % CORES + CORES) if core % CORES not in sharers[line])
        case.request(GETS, core % CORES, line)
        sharers[line].append(core % CORES)
    case.sync()
    for line in grown:
        outsider = next(core for core in range(CORES) if core not in sharers[line])
        case.request(GETX, outsider, line)
    case.sync()
    for index, line in given:
        case.request(GETS, pattern(index, 0)[0], line, [acknowledged[pattern(index, 0)[0]]])
    case.sync()


def stale_notice(case, lines, pattern):
    """A stale PutS for a full set whose victim way holds a vector, with every slot in use. The notice changes nothing,
    so the next grow still finds no slot and gets BackInv, and the victim keeps its sharers."""
    index = [index for index, line in enumerate(lines[:VECTOR_ENTRIES])
             if index >= 40 and index % 3 and bank_of(line) == 0][24]
    given = lines[index]
    leaving = pattern(index, 0)[0]
    zone = fresh_set(case, 0, 200)
    for way, line in enumerate(zone[:WAYS]):
        case.request(GETS, way, line)
    case.sync()
    fill_sharers(case, zone[1], [13, 25])
    case.notice(PUTS, leaving, given)
    case.sync()
    case.request(GETS, 37, zone[1])
    case.sync()

    # Used bits that leave way 1 as the victim
    for way, core in ((0, 20), (2, 22), (3, 23), (4, 24), (5, 25), (6, 26), (0, 21)):
        case.request(GETS, core, zone[way])
    case.sync()
    ways = case.model.banks[0][set_of(zone[0])]
    if Directory.victim(ways) != 1 or not ways[1].vector or case.model.vectors_used != VECTOR_ENTRIES:
        raise ValueError("the victim of the full set is not the vector way")

    case.notice(PUTS, 40, zone[WAYS])
    case.sync()
    grower = lines_in_bank(2, 1, 104000)[0]
    fill_sharers(case, grower, [1, 17, 33])
    case.sync()
    rid, response, backinv = case.request(GETS, 45, grower)
    if not backinv:
        raise ValueError("the grow after the stale notice found a free slot")
    case.sync()
    case.request(GETX, 44, zone[1])
    case.answer(backinv)
    case.sync()
    case.request(GETS, leaving, given)
    case.sync()

    # The set is emptied again for the sections that follow
    for line in zone[:WAYS]:
        entry = case.model.lookup(line)
        for core in cores_of(entry.sharers):
            case.notice(PUTX if entry.state == "X" else PUTS, core, line)
    case.sync()


def case_overflow(seed):
    rng = random.Random(seed)
    case = Case("overflow", seed)
    vector_storm(case, rng)
    vector_pairs(case, rng)
    stalled_vectors(case)
    port_pairs(case)

    lines = []
    per_set = {}
    k = 0
    while len(lines) < VECTOR_ENTRIES + 40:
        line = slice_line(k)
        key = (bank_of(line), set_of(line))
        if per_set.get(key, 0) < 3:
            per_set[key] = per_set.get(key, 0) + 1
            lines.append(line)
        k += 1

    # Consecutive lines of the slice share a bank, so the banks take turns
    by_bank = [[line for line in lines[:VECTOR_ENTRIES] if bank_of(line) == bank] for bank in range(BANKS)]
    mixed = [group[index] for index in range(max(map(len, by_bank))) for group in by_bank if index < len(group)]
    lines = mixed + lines[VECTOR_ENTRIES:]

    def pattern(index, turn):
        first = (index + turn) % 12
        return [first, first + 12, first + 24, first + 36]

    # Every vector slot in use, one sharer of every line at a time, every core in some vector of every SRAM
    for position in range(4):
        for index, line in enumerate(lines[:VECTOR_ENTRIES]):
            case.request(GETS, pattern(index, 0)[position], line)
    case.sync()

    # Every vector read by a sharer's own request, which is answered Retry
    for index, line in enumerate(lines[:VECTOR_ENTRIES]):
        case.request(GETS, pattern(index, 0)[index % 4], line)
    case.sync()
    case.counters()
    shared_sram(case, lines, pattern)
    stale_notice(case, lines, pattern)

    # A third of the vectors freed by all banks at once, then taken again with other sharers
    freed = [(index, line) for index, line in enumerate(lines[:VECTOR_ENTRIES]) if index % 3 == 0]
    acknowledged = [None] * CORES
    taken = []
    for index, line in freed:
        outsider = (index + 1) % 12 + 12 * (index % 4)
        rid, response, snoops = case.request(GETX, outsider, line, [acknowledged[outsider]])
        taken.append((outsider, line, rid))
        if len(taken) > 16:
            owner, target, granted = taken.pop(0)
            acknowledged[owner] = case.notice(PUTX, owner, target, [granted, acknowledged[owner]])[0][0]
    for owner, target, granted in taken:
        acknowledged[owner] = case.notice(PUTX, owner, target, [granted, acknowledged[owner]])[0][0]
    case.sync()
    final = [pattern(index, 0) for index in range(VECTOR_ENTRIES)]
    for position in range(4):
        for index, line in freed:
            final[index] = pattern(index, 5)
            case.request(GETS, final[index][position], line)
    case.sync()
    scattered = [0, 16, 32, 47]

    # Grows in every bank at once with no slot free: each gets BackInv and GrantS
    owed = []
    crowd = [group[index] for group in [lines_in_bank(bank, 4, 80000) for bank in range(BANKS)] for index in range(4)]
    crowd = crowd[0::4] + crowd[1::4] + crowd[2::4] + crowd[3::4]
    for line in crowd:
        fill_sharers(case, line, scattered[:3])
    case.sync()
    for line in crowd:
        rid, response, snoops = case.request(GETS, scattered[3], line)
        owed += snoops
    case.sync()
    case.answer(owed)
    case.sync()
    stalled_grows(case, 2, 94000)

    # Still full: in each bank in turn a GetX reads and frees a vector, and in the next cycle a lookup of another set
    # grows into a vector. The grow takes the freed slot, or it is served ahead of the free and gets BackInv. A GetS
    # right behind it tells the two apart, since it is granted or finds the line busy. A GetX and PutX then clear the
    # line, and a grow fills the slot again.
    for bank in range(BANKS):
        index = next(index for index in range(10, VECTOR_ENTRIES) if bank_of(lines[index]) == bank)
        grower = next(line for line in crowd if bank_of(line) == bank)
        fill_sharers(case, grower, [1, 2])
        case.sync()
        outsider = next(core for core in range(CORES) if core not in final[index])
        case.request(GETX, outsider, lines[index])
        rid, response, backinv = case.request(GETS, 30, grower, race=True)
        case.request(GETS, 31, grower)
        case.answer(backinv)
        case.sync()
        settle_line(case, grower, 32)
        fill_sharers(case, grower, [1, 2, 47, 30])
        case.sync()
    if case.model.vectors_used != VECTOR_ENTRIES:
        raise ValueError("the grow races leave a slot free")

    # One more grow: BackInv, GrantS with no acks, busy until the BackInvAcks
    extra = lines[VECTOR_ENTRIES]
    fill_sharers(case, extra, scattered[:3])
    case.sync()
    rid, response, backinv = case.request(GETS, scattered[3], extra)
    case.request(GETS, 20, extra)
    case.sync()
    case.answer(backinv)
    case.sync()
    case.request(GETS, 20, extra)
    case.sync()

    # Two grows in one set with one slot free: the first served gets it. The lines share a set, because grows of two
    # sets may be served in either order.
    case.notice(PUTS, final[0][3], lines[0])
    case.sync()
    spare = [line for line in lines[VECTOR_ENTRIES + 1:VECTOR_ENTRIES + 24] if bank_of(line) == bank_of(lines[0])]
    first = spare[0]
    second = lines_in(bank_of(first), set_of(first), 1, start=130000)[0]
    if sum(1 for entry in case.model.banks[bank_of(first)][set_of(first)] if entry.state == "I") < 2:
        raise ValueError("the set of the two grows has no room for both lines")
    fill_sharers(case, first, scattered[:3])
    fill_sharers(case, second, scattered[:3])
    case.sync()
    rid, response, snoops = case.request(GETS, scattered[3], first)
    rid, response, backinv = case.request(GETS, scattered[3], second)
    case.sync()
    case.answer(snoops + backinv)
    case.sync()

    # A shrink frees a slot that a later grow takes
    case.notice(PUTS, final[1][1], lines[1])
    case.sync()
    fill_sharers(case, second, [1, 17, 33])
    case.sync()

    # With vector_enable at 0 a grow takes no slot although one is free
    case.notice(PUTS, final[2][2], lines[2])
    case.sync()
    case.ring_write(REG_CONTROL, 0)
    case.ring_read(REG_CONTROL, 0, 1)
    case.wait(200)
    third = lines[VECTOR_ENTRIES + 6]
    fill_sharers(case, third, scattered[:3])
    case.sync()
    rid, response, backinv = case.request(GETS, 47, third)
    case.sync()
    case.answer(backinv)
    case.sync()
    case.ring_write(REG_CONTROL, 1)
    case.wait(200)
    fill_sharers(case, third, scattered[:3])
    case.sync()
    case.request(GETX, 5, third)
    case.sync()
    return case


def case_ecc(seed):
    case = Case("ecc", seed)
    empty = [lines_in(bank, 60 + bank, 2) for bank in range(BANKS)]

    def inject(value):
        case.ring_write(REG_INJECT, value)
        case.ring_poll(REG_STATUS, 3, 3)
        case.wait(100)

    def injected():
        case.ring_poll(REG_STATUS, 1, 3)
        case.ring_write(REG_INJECT, 0)
        case.wait(100)

    # Single-bit entry errors in every bank: corrected and counted once
    for bank in range(BANKS):
        line = empty[bank][0]
        inject(1 | bank << 3)
        case.request(GETS, 1, line)
        case.sync()
        injected()
        case.request(GETS, 2, line)
        case.sync()
        case.request(GETS, 3, line)
        case.sync()
        case.counters()

    # Double-bit entry error: the line is lost and its owner is not told
    line = empty[2][1]
    inject(2 | 2 << 3)
    case.request(GETX, 5, line)
    case.sync()
    injected()
    case.request(GETS, 6, line)
    case.sync()
    case.counters()

    # Single-bit vector error: corrected on the next read
    vector_lines = lines_in(1, 150, 2)
    fill_sharers(case, vector_lines[0], [0, 16, 32])
    case.sync()
    inject(1 | 1 << 2)
    case.request(GETS, 47, vector_lines[0])
    case.sync()
    injected()
    case.request(GETS, 8, vector_lines[0])
    case.sync()
    case.request(GETS, 9, vector_lines[0])
    case.sync()
    case.counters()

    # Double-bit vector error: a notice counts it only, a request sends BackInv to all 48 and is answered Retry
    fill_sharers(case, vector_lines[1], [0, 16, 32])
    case.sync()
    inject(2 | 1 << 2)
    case.request(GETS, 47, vector_lines[1])
    case.sync()
    injected()
    case.notice(PUTS, 16, vector_lines[1])
    case.sync()
    rid, response, backinv = case.request(GETS, 9, vector_lines[1])
    case.next_cycle()
    case.request(GETS, 10, vector_lines[1])
    case.sync()
    case.answer(backinv)
    case.sync()
    case.request(GETS, 9, vector_lines[1])
    case.sync()
    case.counters()
    broadcast_meets_request(case, inject, injected)
    repeated_notices(case, inject, injected)
    held_injection(case, inject, injected)
    injection_positions(case)

    # A core reset clears the counters, which the ring reads meanwhile, and an injection armed before it is not made
    case.ring_write(REG_INJECT, 2 | 0 << 3)
    case.ring_poll(REG_STATUS, 3, 3)
    case.core_reset()
    case.ring_read(REG_STATUS, 0, 1)
    case.ring_read(REG_VECTOR_UNCORRECTABLE, 0, 0xFFFF)
    case.core_release()
    case.request(GETS, 1, empty[0][0])
    case.sync()
    case.request(GETS, 2, empty[0][0])
    case.sync()
    case.ring_read(REG_STATUS, 1, 3)
    case.counters()
    return case


def held_injection(case, inject, injected):
    """An injected entry waits at the head of the write queue of SRAM 0, and no other queue drains in the cycle in which
    it leaves. Eight notices fill the queue of SRAM 3 meanwhile, and a GetS follows right behind them. In the first
    round it sets the eighth used bit of its set, which rewrites all four words, so it must wait until the queue of
    SRAM 3 has room. In the second it changes one entry of SRAM 0 and goes at once, writing nothing to SRAM 3. Every
    change is read back after each round. The sets are those of bank 0 from 241 up that the sections after this one
    leave alone."""
    chosen = [lines_in(0, set_index, WAYS + 1, start=70000) for set_index in range(241, SETS) if set_index % 4]
    zone, sets, eighth = chosen[0], chosen[1:9], chosen[9]
    trailing = [lines_in(0, set_index, 1, start=70000)[0] for set_index in (244, 248, 252)]
    fill_sharers(case, zone[0], [1, 2])
    for way, line in enumerate(zone[1:WAYS]):
        case.request(GETS, way + 1, line)
    for lines in sets:
        for way, line in enumerate(lines[:WAYS]):
            case.request(GETS, way, line)
    for way, line in enumerate(eighth[:WAYS]):
        case.request(GETS, way, line)
    case.sync()
    for index, lines in enumerate(sets):
        case.request(GETS, 20 + index, lines[WAYS - 1])
    for way in (0, 1, 2, 3, 5, 6):
        case.request(GETS, 30, eighth[way])
    case.sync()

    # The GetS goes out with the last notice, counted from a request to another bank. Stale PutS keep the SRAMs read
    # until it has reached tag compare.
    def run_round(first, fillers, core, line):
        inject(1 | 0 << 3 | 9 << 5)
        anchor, response, snoops = case.request(GETS, 40, fresh_set(case, 1, 100)[0])
        case.notice(*first)
        for notice in fillers:
            case.notice(*notice)
        case.exact(anchor, 9)
        case.request(GETS, core, line)
        for index, stale in enumerate(trailing):
            case.notice(PUTS, 42 + index, stale)
        case.sync()
        injected()

    fillers = [(PUTS, 20 + index, lines[WAYS - 1]) for index, lines in enumerate(sets)]
    run_round((PUTS, 1, zone[0]), fillers, 40, eighth[4])
    for index, lines in enumerate(sets):
        case.request(GETX, 30 + index, lines[WAYS - 1])
    case.request(GETX, 38, eighth[4])
    case.request(GETX, 39, zone[0])
    case.request(GETX, 47, zone[WAYS - 1])
    case.sync()

    # The third notice is for the set of the first, so its word replaces any rewrite of that set queued ahead of it
    changed = [lines[WAYS - 1] for lines in sets[:2]] + [zone[WAYS - 1]] + [lines[WAYS - 1] for lines in sets[2:7]]
    owners = [30, 31, 47, 32, 33, 34, 35, 36]
    run_round((PUTX, 39, zone[0]), [(PUTX, core, line) for core, line in zip(owners, changed)], 45, eighth[0])
    for line in changed + [zone[0]]:
        case.request(GETX, 46, line)
    case.sync()


def broadcast_meets_request(case, inject, injected):
    """A GetS that the mesh stop holds while the BackInv to all 48 cores reaches its core. The slice serves it after the
    busy state, so the new entry lists a core that uses the data once and keeps nothing. That core then sends PutS,
    which removes it, and its next GetS for the line must be granted."""
    line = lines_in(1, 151, 1)[0]
    fill_sharers(case, line, [0, 16, 32, 1])
    case.sync()
    inject(2 | 1 << 2 | 3 << 5)
    case.request(GETS, 2, line)
    case.sync()
    injected()
    rid, response, backinv = case.request(GETS, 3, line)
    case.wait(30)
    case.answer(backinv)
    reader, response, _ = case.request(GETS, 40, line)
    if response != (GRANTS, 0, 0, 0) or case.model.lookup(line).sharers != 1 << 40:
        raise ValueError("the held GetS is not served from memory after the broadcast BackInv")
    acknowledged = case.notice(PUTS, 40, line, [reader])[0][0]
    for _ in range(2):
        rid, response, _ = case.request(GETS, 40, line, [acknowledged])
        if response[0] != GRANTS:
            raise ValueError("a core that holds nothing is not served")
        acknowledged = case.notice(PUTS, 40, line, [rid])[0][0]
    case.sync()
    case.counters()


def repeated_notices(case, inject, injected):
    """A double-bit vector error in every bank, found again by each PutS for its line, which changes nothing. The
    notices go on until the vector count has passed 16,384, so that its upper bits are read as ones too."""
    damaged = [lines_in(bank, 170 + bank, 1, start=36000)[0] for bank in range(BANKS)]
    for line in damaged:
        fill_sharers(case, line, [0, 16, 32])
        case.sync()
        inject(2 | 1 << 2)
        case.request(GETS, 47, line)
        case.sync()
    injected()
    acknowledged = [None] * CORES
    index = 0
    while case.model.counters[REG_VECTOR_UNCORRECTABLE] < 16400:
        core = index % CORES
        snoops = case.notice(PUTS, core, damaged[index % BANKS], [acknowledged[core]])
        acknowledged[core] = snoops[0][0]
        index += 1
    case.sync()
    case.counters()


def injection_positions(case):
    """Errors at every position of the stored word, each revealed by a later request that shows the corrected entry."""

    # The update into the core domain ends within 4 ring_clk and 4 core_clk cycles of the write, and the ring master
    # returns two ring_clk cycles after it, so 28 core_clk cycles leave a margin of eight.
    def arm(kind, target, bank, position):
        case.ring_write(REG_INJECT, kind | target << 2 | bank << 3 | position << 5)
        case.wait(28)

    # Single-bit entry errors at every position, three times over, each in a set of its own whose lower ways are taken
    # first. The decoders of ways 0 to 6 in every bank meet about seven positions each. Way 7 is left out, because the
    # allocation that fills a set also clears the other ways' used bits, which would write several entries at once.
    for position, turn in [(position, turn) for turn in range(3) for position in range(WORD_BITS)]:
        bank = position % BANKS
        way = (position // BANKS + 3 * turn) % (WAYS - 1)
        lines = lines_in(bank, 64 + position + WORD_BITS * turn, way + 1, start=20000)
        for line in lines[:way]:
            case.request(GETS, 40, line)
        case.sync()
        core = position % CORES
        arm(1, 0, bank, position)
        case.request(GETS, core, lines[way])
        case.sync()
        case.request(GETX, (core + 1) % CORES, lines[way])
        case.sync()
    case.counters()

    # Double-bit entry errors in ways 0 to 6 of every bank, one wrapping from bit 63 to bit 0. The entry is lost at its
    # next read, which allocates the same way again. Lookups that change nothing go first and leave the injection armed.
    positions = (0, 7, 12, 29, 30, 31, 45, 55, 56, 57, 61, 62, 63)
    for bank in range(BANKS):
        lines = lines_in(bank, 190 + bank, 7, start=20000)
        for way, line in enumerate(lines):
            arm(2, 0, bank, positions[(way + 3 * bank) % len(positions)])
            if way > 0:
                case.request(GETS, 3, lines[way - 1])
                case.notice(PUTS, 9, lines[way - 1])
                case.sync()
            case.request(GETX, 2, line)
            case.sync()
            case.request(GETS, 3, line)
            case.sync()
    case.counters()

    vector_positions(case)


def vector_positions(case):
    """Vector errors at every position, each revealed by a GetX that reads the corrected vector."""

    # The update into the core domain ends within 4 ring_clk and 4 core_clk cycles of the write, and the ring master
    # returns two ring_clk cycles after it, so 28 core_clk cycles leave a margin of eight.
    def arm(kind, target, bank, position):
        case.ring_write(REG_INJECT, kind | target << 2 | bank << 3 | position << 5)
        case.wait(28)

    # Vector errors at every position of the code in the decoder of every bank's port, and at the bits that the code
    # does not see. A double error that starts at 54 or 63 is seen as a single one. Every core number is a sharer of
    # some vector.
    injections = [(position % BANKS, 1, position) for position in range(VECTOR_CODE_BITS, WORD_BITS)]
    for bank in range(BANKS):
        injections += [(bank, 1, position) for position in range(VECTOR_CODE_BITS)]
    injections += [(index % BANKS, 2, position) for index, position in enumerate((0, 17, 30, 47, 48, 53, 54, 55, 60,
                                                                                   62, 63))]
    targets = []
    for index, (bank, kind, position) in enumerate(injections):
        line = lines_in(bank, index, 1, start=30000)[0]
        first = index % 12
        sharers = [first, first + 12, first + 24, first + 36]
        fill_sharers(case, line, sharers[:3])
        targets.append((kind, position, line, sharers[3]))
    case.sync()
    for kind, position, line, core in targets:
        arm(kind, 1, 0, position)
        case.request(GETS, core, line)
        case.sync()
    for kind, position, line, core in targets:
        rid, response, snoops = case.request(GETX, (core + 5) % CORES, line)
        case.sync()
        case.answer(snoops)
    case.sync()
    case.counters()


def case_core_reset(seed):
    rng = random.Random(seed)
    case = Case("core_reset", seed)
    lines = spread_lines(600, rng)
    agents = Agents(case, rng, lines, gap=20)
    case.ring_write(REG_CONTROL, 0)
    case.wait(200)
    traffic(case, agents, 600)

    # Reset in mid traffic; the ring answers meanwhile
    case.core_reset(8)
    case.ring_read(REG_STATUS, 0, 1)
    case.ring_read(REG_ENTRY_CORRECTED, 0, 0xFFFF)
    case.ring_read(REG_CONTROL, 0, 1)
    case.core_release()
    agents.reset()
    case.model.vector_enable = False

    # A request in the first cycle with a credit, for a line that was held before the reset
    case.request(GETX, 7, lines[0])
    case.request(GETS, 8, lines[0])
    traffic(case, agents, 600)
    agents.drain()
    case.sync()

    # The configuration is loaded again before the credits return: a grow still finds vectors disabled
    line = lines_in(3, 3, 1, start=9000)[0]
    fill_sharers(case, line, [0, 16, 32])
    case.sync()
    rid, response, backinv = case.request(GETS, 47, line)
    case.sync()
    case.answer(backinv)
    case.sync()
    case.ring_read(REG_STATUS, 1, 3)

    # Reset while results wait for output credits and hold their table entries, then the same lines again, and busy
    # lines in every table entry
    held = [slice_line(70000 + 7 * k) for k in range(40)]
    case.hold_credits(True, True, 300)
    for index, line in enumerate(held):
        case.request(GETX, index % CORES, line)
    case.wait(60)
    case.core_reset(6)
    case.core_release()
    case.model.vector_enable = False
    for index, line in enumerate(held):
        case.request(GETX, (index + 1) % CORES, line)
    case.sync()
    forwards = []
    for index, line in enumerate(held[:34]):
        rid, response, forward = case.request(GETS, (index + 2) % CORES, line)
        forwards.append(forward)
    for forward in forwards:
        case.answer(forward)
    case.sync()

    short_core_resets(case, rng)
    return case


def short_core_resets(case, rng):
    """Resets of 4 core_clk cycles in mid traffic, one at each core_clk edge of a ring_clk cycle. At half of them the
    registered core reset rises and falls between two ring_clk edges."""
    lines = spread_lines(400, rng)
    agents = Agents(case, rng, lines, gap=20)
    for phase in range(1, 9):
        traffic(case, agents, 150)
        case.core_reset(4, phase)
        case.core_release()
        agents.reset()
        case.model.vector_enable = False
        agents.send_request(GETX, phase, lines[phase], [])
        traffic(case, agents, 150)
    agents.drain()
    case.sync()

    # Every reset loaded the configuration again: a grow still finds vectors disabled
    line = lines_in(1, 5, 1, start=9000)[0]
    fill_sharers(case, line, [0, 16, 32])
    case.sync()
    rid, response, backinv = case.request(GETS, 47, line)
    case.sync()
    case.answer(backinv)
    case.sync()
    case.ring_read(REG_STATUS, 1, 3)


def case_ring_reset(seed):
    rng = random.Random(seed)
    case = Case("ring_reset", seed)
    lines = spread_lines(600, rng)

    # Sharer adds that need a vector are left out while the ring reset's update is under way
    agents = Agents(case, rng, lines, gap=20, avoid_grow=True)
    case.ring_write(REG_CONTROL, 0)
    case.ring_write(REG_INJECT, 0x18)
    case.ring_foreign(SLICE + 1, REG_ID)
    case.wait(200)
    traffic(case, agents, 400)

    # Ring reset in mid traffic and in mid frame, then a frame in the first allowed cycle
    case.ring_reset(6)
    traffic(case, agents, 1200)
    agents.drain()
    case.sync()
    case.ring_read(REG_CONTROL, 1)
    case.ring_read(REG_INJECT, 0)
    case.ring_read(REG_STATUS, 1, 3)
    case.ring_read(0x55, 0)
    case.ring_write(REG_ID, 0xFFFFFFFF)
    case.ring_read(REG_ID, 0x100 | SLICE)
    case.ring_foreign(SLICE + 1, REG_CONTROL)

    # Vectors are enabled again
    line = lines_in(2, 3, 1, start=9000)[0]
    fill_sharers(case, line, [0, 16, 32, 47, 5])
    case.sync()

    # Under scan_mode the ring reset reaches the ring domain without its synchronizer, and the ring works as before
    case.ring_write(REG_CONTROL, 0)
    case.scan_mode(True)
    case.ring_reset(6, cut_frame=False)
    case.ring_read(REG_CONTROL, 1)
    case.ring_write(REG_CONTROL, 0)
    case.ring_read(REG_CONTROL, 0)
    case.ring_write(REG_CONTROL, 1)
    case.ring_read(REG_ID, 0x100 | SLICE)
    case.scan_mode(False)
    case.wait(200)
    line = lines_in(1, 3, 1, start=9000)[0]
    fill_sharers(case, line, [0, 16, 32, 47, 5])
    case.sync()
    return case


def case_starvation(seed):
    rng = random.Random(seed)
    case = Case("starvation", seed)
    lines = spread_lines(400, rng)
    agents = Agents(case, rng, lines, gap=16)
    traffic(case, agents, 300)
    agents.drain()
    case.sync()

    # Requests go to banks 0 and 1, notices to banks 2 and 3
    low = [line for line in (slice_line(40000 + k) for k in range(400)) if bank_of(line) < 2][:CORES]
    high = [line for line in (slice_line(20000 + k) for k in range(400)) if bank_of(line) >= 2][:CORES]
    quiet = [line for line in (slice_line(30000 + k) for k in range(1200)) if bank_of(line) >= 2]

    # Give every core a line to drop, and make one victim line busy
    for core in range(CORES):
        case.request(GETS, core, high[core])
    crowded = lines_in(2, 222, 9)
    for index, line in enumerate(crowded[:8]):
        case.request(GETS, 10 + index, line)
    case.sync()
    rid, response, owed = case.request(GETS, 30, crowded[8])
    case.sync()

    # Both credits held: requests back up, and notices pass them
    case.hold_credits(True, True, 6000)
    case.overtake(True)
    for core in range(CORES):
        case.request(GETX, core, low[core])
    case.answer(owed)
    for core in range(CORES):
        case.notice(PUTS, core, high[core])
    for index in range(300):
        case.notice(DOWNDONE, 48 + index % 16, quiet[index])
        case.notice(BACKINVACK, index % CORES, quiet[index + 300])
    case.overtake(False)
    case.sync()

    # Snoop credits held alone: results with snoops fill the result queues
    case.hold_credits(False, True, 3000)
    case.overtake(True)
    for core in range(CORES):
        case.request(GETX, (core + 1) % CORES, low[core])
    for index in range(200):
        case.notice(DOWNDONE, 60, quiet[index])
    case.overtake(False)
    case.sync()

    # Response credits held alone
    case.hold_credits(True, False, 3000)
    case.overtake(True)
    owed = []
    for core in range(CORES):
        rid, response, snoops = case.request(GETS, (core + 2) % CORES, low[core])
        owed += snoops
    for index in range(200):
        case.notice(BACKINVACK, 49, quiet[index])
    for core in range(CORES):
        case.request(GETS, core, high[core])
    case.answer(owed)
    case.overtake(False)
    case.sync()
    return case


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "races": case_races,
    "buffer_full": case_buffer_full,
    "replacement": case_replacement,
    "putack": case_putack,
    "overflow": case_overflow,
    "ecc": case_ecc,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "starvation": case_starvation,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of the directory slice.")
    parser.add_argument("--case", choices=sorted(CASES), action="append", help="case to write (default: every case)")
    parser.add_argument("--seed", type=int, action="append", help="seed of the random case (default: 1)")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in args.case or sorted(CASES):
        seeds = args.seed or [1]
        for seed in seeds:
            case = CASES[name](seed)
            path = os.path.join(args.out, case.name + ".txt")
            case.write(path)
            print("%s: %d records, %d requests" % (path, len(case.records), case.requests))
    return 0


if __name__ == "__main__":
    sys.exit(main())
