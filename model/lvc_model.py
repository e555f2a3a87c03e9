#!/usr/bin/env python3
# Crenelo-LVC reference model

import argparse
import sys

SLICES = 8
UNITS = 4
PROPERTIES = SLICES * UNITS
PREDICATES = 32
TAGS = 128
QUEUE_SLOTS = 128
LONG_LIVED_REGISTERS = 4
FAIRNESS_MASK = (1 << 24) - 1
BOUND_OFF = 0xFFFFFF
BEAT_MASK = (1 << 33) - 1
COUNTER_MASK = (1 << 48) - 1
VECTOR_MASK = (1 << 512) - 1
VECTOR_DIGITS = 128

# A clear within this many cycles of the beat that made an obligation overdue may cancel its
# OVERDUE record, because the record can still be waiting its turn in the watchdog.
CLEAR_WINDOW = 140

UNTIL = 1
OVERDUE = 2
DUPLICATE = 3
AGE_OVERFLOW = 4
UNRESOLVED = 5
KIND_NAMES = {
    UNTIL: "UNTIL",
    OVERDUE: "OVERDUE",
    DUPLICATE: "DUPLICATE",
    AGE_OVERFLOW: "AGE_OVERFLOW",
    UNRESOLVED: "UNRESOLVED",
}

# Top registers
ID_VALUE = 0x4C564301
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_COMMAND = 0x0002
REG_STATUS = 0x0003
REG_STOP_MASK = 0x0004
REG_PRED = 0x0020
REG_COUNTERS = 0x0040
REG_SNAP = 0x0050
REG_SLICE = 0x1000
REG_BROADCAST = 0x1800

COMMAND_CLEAR_STOP = 1 << 0
COMMAND_DRAIN = 1 << 1
COMMAND_CLEAR_RUN = 1 << 2
COMMAND_BIST_START = 1 << 3
COMMAND_SNAPSHOT = 1 << 4

COUNTER_NAMES = ("triggers", "discharges", "violations", "beats", "not_checked")

# Slice registers (local addresses)
LOCAL_UNIT_CTRL = 0
LOCAL_UNIT_TAGS = 1
LOCAL_UNIT_BOUND = 2
LOCAL_UNIT_FAIR = 3
LOCAL_UNIT_STATUS = 4
LOCAL_SLICE_STATUS = 0x28
LOCAL_BEAT_LO = 0x2A
LOCAL_BEAT_HI = 0x2B

# Obligation states
QUEUED = "queued"
LONG_LIVED = "long-lived"
REPORTED = "overdue"
UNWATCHED = "unwatched"


class Record:
    __slots__ = ("kind", "property", "tag", "beat", "fairness", "optional", "stream_beat", "cycle")

    def __init__(self, kind, prop, tag, beat, fairness, stream_beat, cycle):
        self.kind = kind
        self.property = prop
        self.tag = tag
        self.beat = beat
        self.fairness = fairness
        self.optional = False
        self.stream_beat = stream_beat
        self.cycle = cycle

    def key(self):
        return (self.kind, self.property, self.tag, self.beat, self.fairness)

    def line(self):
        text = "R %d %d %02x %09x %06x" % self.key()
        if self.optional:
            text += " optional"
        return text

    def __repr__(self):
        return "<%s p%d tag %d beat 0x%x fair 0x%x%s>" % (
            KIND_NAMES[self.kind], self.property, self.tag, self.beat, self.fairness,
            " optional" if self.optional else "")


class Obligation:
    __slots__ = ("tag", "start", "stored", "sequence", "slot", "state", "overdue_record",
                 "overdue_cycle")

    def __init__(self, tag, start, stored, sequence, slot):
        self.tag = tag
        self.start = start
        self.stored = stored
        self.sequence = sequence
        self.slot = slot
        self.state = QUEUED
        self.overdue_record = None
        self.overdue_cycle = None

    def watched(self):
        return self.state in (QUEUED, LONG_LIVED)


class Unit:
    def __init__(self, slice_index, unit_index):
        self.property = UNITS * slice_index + unit_index
        self.ctrl = 0
        self.tags = 0
        self.bound = BOUND_OFF
        self.fairness = 0
        self.clear_state()

    # Configuration fields
    @property
    def enabled(self):
        return self.ctrl & 1

    @property
    def is_until(self):
        return (self.ctrl >> 1) & 1

    @property
    def trigger_sel(self):
        return (self.ctrl >> 4) & 31

    @property
    def discharge_sel(self):
        return (self.ctrl >> 9) & 31

    @property
    def hold_sel(self):
        return (self.ctrl >> 14) & 31

    @property
    def fairness_sel(self):
        return (self.ctrl >> 19) & 31

    @property
    def alloc_offset(self):
        return self.tags & 63

    @property
    def discharge_offset(self):
        return (self.tags >> 8) & 63

    def clear_state(self):
        self.pending = {}
        self.slots = [None] * QUEUE_SLOTS
        self.tail = 0
        self.long_lived = []
        self.sequence = 0

    def long_lived_in_use(self):
        return len(self.long_lived)

    def leave_watch(self, obligation, state):
        if obligation.state == QUEUED:
            self.slots[obligation.slot] = None
        elif obligation.state == LONG_LIVED:
            self.long_lived.remove(obligation)
        obligation.state = state

    def clear_obligations(self, now):
        # Cancel overdue records that may still wait their turn
        for obligation in self.pending.values():
            if obligation.state == REPORTED and now - obligation.overdue_cycle <= CLEAR_WINDOW:
                obligation.overdue_record.optional = True
        self.clear_state()

    def overdue_check(self, model, fairness, stream_beat, cycle):
        if self.bound == BOUND_OFF:
            return 0
        watched = [o for o in self.pending.values() if o.watched()]
        watched.sort(key=lambda o: o.sequence)
        count = 0
        for obligation in watched:
            if (fairness - obligation.stored) & FAIRNESS_MASK > self.bound:
                self.leave_watch(obligation, REPORTED)
                record = model.emit(OVERDUE, self.property, obligation.tag, obligation.start,
                                    obligation.stored, stream_beat, cycle)
                obligation.overdue_record = record
                obligation.overdue_cycle = cycle
                count += 1
        return count

    def beat(self, model, beat_number, predicates, vector, stream_beat, cycle):
        triggers = discharges = violations = 0

        # Disabled unit keeps its count and still watches
        if not self.enabled:
            violations += self.overdue_check(model, self.fairness, stream_beat, cycle)
            return triggers, discharges, violations

        trigger = (predicates >> self.trigger_sel) & 1
        discharge = (predicates >> self.discharge_sel) & 1
        hold = (predicates >> self.hold_sel) & 1
        fair = (predicates >> self.fairness_sel) & 1
        alloc_tag = (vector >> (8 * self.alloc_offset)) & 0x7F
        discharge_tag = (vector >> (8 * self.discharge_offset)) & 0x7F
        fairness = (self.fairness + fair) & FAIRNESS_MASK

        # Step 1: retirement
        if discharge and discharge_tag in self.pending:
            obligation = self.pending.pop(discharge_tag)
            if obligation.watched():
                self.leave_watch(obligation, UNWATCHED)
            discharges += 1

        # Step 2: allocation, unless a discharge of the same tag satisfies the trigger
        if trigger and not (discharge and alloc_tag == discharge_tag):
            if alloc_tag in self.pending:
                model.emit(DUPLICATE, self.property, alloc_tag, beat_number, fairness,
                           stream_beat, cycle)
            else:
                self.allocate(model, alloc_tag, beat_number, fairness, stream_beat, cycle)
                triggers += 1

        # Step 3: until check
        if self.is_until and not hold and self.pending:
            model.emit(UNTIL, self.property, 0, beat_number, fairness, stream_beat, cycle)
            violations += 1
            self.clear_obligations(cycle)

        # Step 4: overdue check
        violations += self.overdue_check(model, fairness, stream_beat, cycle)

        self.fairness = fairness
        return triggers, discharges, violations

    def allocate(self, model, tag, beat_number, fairness, stream_beat, cycle):
        slot = self.tail
        previous = self.slots[slot]
        if previous is not None:
            # Move the obligation still live at the wrap out of the queue
            if len(self.long_lived) < LONG_LIVED_REGISTERS:
                self.slots[slot] = None
                previous.state = LONG_LIVED
                self.long_lived.append(previous)
            else:
                self.leave_watch(previous, UNWATCHED)
                model.emit(AGE_OVERFLOW, self.property, previous.tag, previous.start,
                           previous.stored, stream_beat, cycle)
        obligation = Obligation(tag, beat_number, fairness, self.sequence, slot)
        self.sequence += 1
        self.slots[slot] = obligation
        self.tail = (slot + 1) % QUEUE_SLOTS
        self.pending[tag] = obligation

    def drain(self, model):
        for tag in sorted(self.pending):
            obligation = self.pending[tag]
            model.emit(UNRESOLVED, self.property, tag, obligation.start, obligation.stored,
                       None, model.cycles)

    def status(self):
        return (1 if self.pending else 0) | (len(self.long_lived) << 1)


class Slice:
    def __init__(self, index):
        self.index = index
        self.units = [Unit(index, u) for u in range(UNITS)]
        self.beat = 0


class LvcModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slices = [Slice(s) for s in range(SLICES)]
        self.predicate_config = [0] * PREDICATES
        self.control = 0
        self.stop_mask = 0xFFFFFFFF
        self.stop_req = False
        self.stop_records = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.snapshot = dict.fromkeys(COUNTER_NAMES, 0)
        self.latched_high = dict.fromkeys(COUNTER_NAMES, 0)
        self.preset_high = dict.fromkeys(COUNTER_NAMES, 0)
        self.drained = False
        self.bist_done = False
        self.bist_refused = False
        self.records = []
        self.beat_events = []
        self.cycles = 0
        self.stream_beats = 0

    # Units by property number
    def unit(self, prop):
        return self.slices[prop // UNITS].units[prop % UNITS]

    def units(self):
        for slice_ in self.slices:
            for unit in slice_.units:
                yield unit

    # Records, violation counts and stop request
    def emit(self, kind, prop, tag, beat, fairness, stream_beat, cycle):
        record = Record(kind, prop, tag, beat, fairness, stream_beat, cycle)
        self.records.append(record)
        if kind in (UNTIL, OVERDUE):
            self.count("violations", 1)
            if (self.control & 1) and (self.stop_mask >> prop) & 1:
                self.stop_req = True
                self.stop_records.append((stream_beat, record))
        return record

    def count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # Predicates
    def predicates(self, vector):
        bits = 0
        for k, config in enumerate(self.predicate_config):
            mask = config & 0xFFFF
            value = config >> 16
            field = (vector >> (16 * k)) & 0xFFFF
            if field & mask == value & mask:
                bits |= 1 << k
        return bits

    # One clk cycle
    def cycle(self, valid, vector=0):
        cycle = self.cycles
        if valid:
            stream_beat = self.stream_beats
            self.stream_beats += 1
            self.count("beats", 1)
            events = [0, 0, 0]
            if self.drained:
                self.count("not_checked", 1)
            else:
                vector &= VECTOR_MASK
                predicates = self.predicates(vector)
                for slice_ in self.slices:
                    for unit in slice_.units:
                        result = unit.beat(self, slice_.beat, predicates, vector, stream_beat, cycle)
                        for i in range(3):
                            events[i] += result[i]
                    slice_.beat = (slice_.beat + 1) & BEAT_MASK
                self.count("triggers", events[0])
                self.count("discharges", events[1])
            self.beat_events.append(tuple(events))
        self.cycles += 1

    def idle(self, count):
        for _ in range(count):
            self.cycle(False)

    # Commands
    def clear_run(self):
        for unit in self.units():
            unit.clear_obligations(self.cycles)
            unit.fairness = 0
        self.drained = False

    def drain(self):
        for unit in self.units():
            unit.drain(self)
        self.drained = True

    def bist_start(self):
        # The March run is taken as finished at once; the caller waits for bist_done.
        self.clear_run()
        self.bist_done = True
        self.bist_refused = False

    # Register writes
    def write(self, addr, data):
        addr &= 0xFFFF
        data &= 0xFFFFFFFF
        if addr == REG_CONTROL:
            self.control = data & 1
        elif addr == REG_COMMAND:
            if data & COMMAND_CLEAR_STOP:
                self.stop_req = False
            if data & COMMAND_DRAIN:
                self.drain()
            if data & COMMAND_CLEAR_RUN:
                self.clear_run()
            if data & COMMAND_BIST_START:
                self.bist_start()
            if data & COMMAND_SNAPSHOT:
                self.snapshot = dict(self.counters)
        elif addr == REG_STOP_MASK:
            self.stop_mask = data
        elif REG_PRED <= addr < REG_PRED + PREDICATES:
            self.predicate_config[addr - REG_PRED] = data
        elif REG_COUNTERS <= addr < REG_COUNTERS + 2 * len(COUNTER_NAMES):
            name = COUNTER_NAMES[(addr - REG_COUNTERS) // 2]
            if addr & 1:
                self.preset_high[name] = data & 0xFFFF
            else:
                self.counters[name] = (self.preset_high[name] << 32) | data
        elif REG_BROADCAST <= addr < REG_BROADCAST + 0x100:
            for slice_ in self.slices:
                self.write_slice(slice_, addr - REG_BROADCAST, data)
        elif REG_SLICE <= addr < REG_SLICE + SLICES * 0x100:
            offset = addr - REG_SLICE
            self.write_slice(self.slices[offset >> 8], offset & 0xFF, data)

    def write_slice(self, slice_, local, data):
        if local < 8 * UNITS:
            unit = slice_.units[local >> 3]
            field = local & 7
            if field == LOCAL_UNIT_CTRL:
                unit.ctrl = data & 0xFFFFF3
            elif field == LOCAL_UNIT_TAGS:
                unit.tags = data & 0x3F3F
            elif field == LOCAL_UNIT_BOUND:
                unit.bound = data & FAIRNESS_MASK
                # Check at once, because the watchdog compares in every cycle, not only in beats
                unit.overdue_check(self, unit.fairness, None, self.cycles)
        elif local == LOCAL_BEAT_LO:
            slice_.beat = (slice_.beat & ~0xFFFFFFFF & BEAT_MASK) | data
        elif local == LOCAL_BEAT_HI:
            slice_.beat = (slice_.beat & 0xFFFFFFFF) | ((data & 1) << 32)

    # Register reads
    def read(self, addr):
        addr &= 0xFFFF
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONTROL:
            return self.control
        if addr == REG_STATUS:
            return (int(self.stop_req) | (int(self.drained) << 2) | (int(self.bist_done) << 4)
                    | (int(self.bist_done) << 5) | (int(self.bist_refused) << 6))
        if addr == REG_STOP_MASK:
            return self.stop_mask
        if REG_PRED <= addr < REG_PRED + PREDICATES:
            return self.predicate_config[addr - REG_PRED]
        if REG_COUNTERS <= addr < REG_COUNTERS + 2 * len(COUNTER_NAMES):
            return self.read_counter(self.counters, addr - REG_COUNTERS)
        if REG_SNAP <= addr < REG_SNAP + 2 * len(COUNTER_NAMES):
            return self.read_counter(self.snapshot, addr - REG_SNAP)
        if REG_SLICE <= addr < REG_SLICE + SLICES * 0x100:
            offset = addr - REG_SLICE
            return self.read_slice(self.slices[offset >> 8], offset & 0xFF)
        if addr == REG_COMMAND or REG_BROADCAST <= addr < REG_BROADCAST + 0x100:
            return 0
        raise KeyError("register 0x%04x is not modelled" % addr)

    def read_counter(self, source, index):
        name = COUNTER_NAMES[index // 2]
        if index & 1:
            return self.latched_high[name]
        self.latched_high[name] = source[name] >> 32
        return source[name] & 0xFFFFFFFF

    def read_slice(self, slice_, local):
        if local < 8 * UNITS:
            unit = slice_.units[local >> 3]
            field = local & 7
            if field == LOCAL_UNIT_CTRL:
                return unit.ctrl
            if field == LOCAL_UNIT_TAGS:
                return unit.tags
            if field == LOCAL_UNIT_BOUND:
                return unit.bound
            if field == LOCAL_UNIT_FAIR:
                return unit.fairness
            if field == LOCAL_UNIT_STATUS:
                return unit.status()
            return 0
        if local == LOCAL_SLICE_STATUS:
            return int(self.drained)
        if local == LOCAL_BEAT_LO:
            return slice_.beat & 0xFFFFFFFF
        if local == LOCAL_BEAT_HI:
            return slice_.beat >> 32
        raise KeyError("slice register 0x%02x is not modelled" % local)

    # Results
    def records_of(self, kind):
        return [r for r in self.records if r.kind == kind]

    def unresolved(self):
        return self.records_of(UNRESOLVED)

    def totals(self):
        return (self.counters["triggers"], self.counters["discharges"],
                self.counters["violations"])

    def stop_beat(self):
        if not self.stop_records:
            return None
        return self.stop_records[0][0]

    def stop_certain(self):
        # The first stop must come from a record that cannot be cancelled
        if not self.stop_records:
            return True
        first = self.stop_records[0][0]
        if first is None:
            return False
        return any(not record.optional for beat, record in self.stop_records if beat == first)

    def expect_lines(self):
        lines = [record.line() for record in self.records]
        lines.append("C %d %d %d" % self.totals())
        stop = self.stop_beat()
        lines.append("S none" if stop is None else "S %d" % stop)
        return lines


# Case files
def run_case(lines, model=None):
    if model is None:
        model = LvcModel()
    ended = False
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        if ended:
            raise ValueError("line %d: command after E" % number)
        words = text.split()
        command = words[0]
        if command == "W" and len(words) == 3:
            model.write(int(words[1], 16), int(words[2], 16))
        elif command == "I" and len(words) == 2:
            model.idle(int(words[1]))
        elif command == "B" and len(words) == 2 and len(words[1]) == VECTOR_DIGITS:
            model.cycle(True, int(words[1], 16))
        elif command == "D" and len(words) == 1:
            model.drain()
        elif command == "E" and len(words) == 1:
            ended = True
        else:
            raise ValueError("line %d: cannot read '%s'" % (number, text))
    if not ended:
        raise ValueError("case has no E line")
    return model


def main():
    parser = argparse.ArgumentParser(description="Run a case file through the Crenelo-LVC model.")
    parser.add_argument("case", help="case file (tests/cases/NAME.case)")
    parser.add_argument("--compare", metavar="EXPECT", help="compare with an expect file")
    parser.add_argument("--events", action="store_true", help="print the events of every beat")
    args = parser.parse_args()

    with open(args.case) as handle:
        model = run_case(handle.read().splitlines())
    lines = model.expect_lines()

    if args.events:
        for index, events in enumerate(model.beat_events):
            if any(events):
                print("# beat %d: triggers %d discharges %d violations %d" % ((index,) + events))

    if not args.compare:
        print("\n".join(lines))
        return 0
    with open(args.compare) as handle:
        expected = [l.strip() for l in handle if l.strip() and not l.startswith("#")]
    if expected == lines:
        print("%s: %d lines match" % (args.compare, len(lines)))
        return 0
    print("%s: differs from the model" % args.compare)
    for index in range(max(len(expected), len(lines))):
        left = expected[index] if index < len(expected) else "(none)"
        right = lines[index] if index < len(lines) else "(none)"
        if left != right:
            print("  line %d: file '%s', model '%s'" % (index + 1, left, right))
    return 1


if __name__ == "__main__":
    sys.exit(main())
