#!/usr/bin/env python3
# Crenelo-LVC model self-test

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lvc_model as lvc
from lvc_model import UNTIL, OVERDUE, DUPLICATE, AGE_OVERFLOW, UNRESOLVED

TRIGGER, DISCHARGE, HOLD, FAIR = 0, 1, 2, 3
ALLOC_OFFSET, DISCHARGE_OFFSET = 32, 33


# Build a beat vector
def vector(preds=(), alloc=None, discharge=None, extra=None):
    value = 0
    for k in preds:
        value |= 1 << (16 * k)
    if alloc is not None:
        value |= alloc << (8 * ALLOC_OFFSET)
    if discharge is not None:
        value |= discharge << (8 * DISCHARGE_OFFSET)
    for offset, byte in (extra or {}).items():
        value |= byte << (8 * offset)
    return value


def unit_ctrl(until=False, enable=True, trigger=TRIGGER, discharge=DISCHARGE, hold=HOLD,
              fair=FAIR):
    return (int(enable) | (int(until) << 1) | (trigger << 4) | (discharge << 9) | (hold << 14)
            | (fair << 19))


# Model with predicates 0 to 7 on bit 0 of their fields and unit 0 of slice 0 set up
def setup(until=False, bound=lvc.BOUND_OFF, slice_index=0, unit_index=0):
    model = lvc.LvcModel()
    for k in range(8):
        model.write(lvc.REG_PRED + k, 0x00010001)
    base = lvc.REG_SLICE + 0x100 * slice_index + 8 * unit_index
    model.write(base + 1, ALLOC_OFFSET | (DISCHARGE_OFFSET << 8))
    model.write(base + 2, bound)
    model.write(base + 0, unit_ctrl(until=until))
    return model


def beat(model, trigger=None, discharge=None, fair=False, hold=True, both=None):
    preds = []
    alloc_tag = discharge_tag = None
    if both is not None:
        trigger = discharge = both
    if trigger is not None:
        preds.append(TRIGGER)
        alloc_tag = trigger
    if discharge is not None:
        preds.append(DISCHARGE)
        discharge_tag = discharge
    if hold:
        preds.append(HOLD)
    if fair:
        preds.append(FAIR)
    model.cycle(True, vector(preds, alloc_tag, discharge_tag))


def keys(model, kind=None):
    return [r.key() for r in model.records if kind is None or r.kind == kind]


# Tests
def test_predicates():
    model = lvc.LvcModel()
    assert model.predicates(0) == 0xFFFFFFFF
    model.write(lvc.REG_PRED + 5, (0x0030 << 16) | 0x00F0)
    assert (model.predicates(0x1234 << 80) >> 5) & 1 == 1
    assert (model.predicates(0x1244 << 80) >> 5) & 1 == 0
    assert model.read(lvc.REG_PRED + 5) == 0x003000F0


def test_tag_extraction():
    model = setup()
    model.cycle(True, vector([TRIGGER, HOLD], extra={ALLOC_OFFSET: 0x85}))
    assert model.unit(0).pending[5].start == 0


def test_allocation():
    model = setup()
    beat(model, trigger=7, fair=True)
    obligation = model.unit(0).pending[7]
    assert (obligation.start, obligation.stored, obligation.slot) == (0, 1, 0)
    assert model.beat_events == [(1, 0, 0)]
    assert model.read(lvc.REG_SLICE + 4) == 1
    assert model.records == []


def test_retirement():
    model = setup()
    beat(model, trigger=7)
    beat(model, discharge=9)
    beat(model, discharge=7)
    assert model.beat_events == [(1, 0, 0), (0, 0, 0), (0, 1, 0)]
    assert not model.unit(0).pending
    assert model.unit(0).slots[0] is None


def test_same_beat_idle_tag():
    model = setup()
    beat(model, both=5)
    assert model.beat_events == [(0, 0, 0)]
    assert not model.unit(0).pending and model.records == []


def test_same_beat_pending_tag():
    model = setup()
    beat(model, trigger=5)
    beat(model, both=5)
    assert model.beat_events[1] == (0, 1, 0)
    assert not model.unit(0).pending and model.records == []


def test_duplicate():
    model = setup(bound=2)
    beat(model, trigger=4)
    beat(model, fair=True)
    beat(model, trigger=4, fair=True)
    assert keys(model) == [(DUPLICATE, 0, 4, 2, 2)]
    assert model.beat_events[2] == (0, 0, 0)
    beat(model, fair=True)
    assert keys(model, OVERDUE) == [(OVERDUE, 0, 4, 0, 0)]


def test_until_failure():
    model = setup(until=True)
    beat(model, hold=False)
    assert model.records == []
    beat(model, trigger=1, fair=True)
    beat(model, trigger=2)
    beat(model, hold=False, fair=True)
    assert keys(model) == [(UNTIL, 0, 0, 3, 2)]
    assert model.beat_events[3] == (0, 0, 1)
    assert not model.unit(0).pending and model.unit(0).fairness == 2


def test_until_same_beat_allocation():
    model = setup(until=True)
    beat(model, trigger=3, hold=False)
    assert keys(model) == [(UNTIL, 0, 0, 0, 0)]
    assert model.beat_events == [(1, 0, 1)]
    assert not model.unit(0).pending


def test_until_after_retirement():
    model = setup(until=True)
    beat(model, trigger=3)
    beat(model, discharge=3, hold=False)
    assert model.records == []


def test_overdue_bound():
    model = setup(bound=2)
    beat(model, trigger=6)
    beat(model, fair=True)
    beat(model, fair=True)
    assert model.records == []
    beat(model, fair=True)
    assert keys(model) == [(OVERDUE, 0, 6, 0, 0)]
    assert model.beat_events[3] == (0, 0, 1)
    beat(model, fair=True)
    assert len(model.records) == 1
    assert 6 in model.unit(0).pending


def test_bound_zero():
    model = setup(bound=0)
    beat(model, trigger=1, fair=True)
    assert model.records == []
    beat(model)
    assert model.records == []
    beat(model, fair=True)
    assert keys(model) == [(OVERDUE, 0, 1, 0, 1)]


def test_bound_off():
    model = setup()
    beat(model, trigger=1)
    for _ in range(300):
        beat(model, fair=True)
    assert model.records == []


def test_discharge_on_overdue_beat():
    model = setup(bound=1)
    beat(model, trigger=6)
    beat(model, fair=True)
    beat(model, discharge=6, fair=True)
    assert model.records == []
    assert model.beat_events[2] == (0, 1, 0)


def test_overdue_order():
    model = setup(bound=0)
    for tag in (9, 3, 7):
        beat(model, trigger=tag)
    beat(model, fair=True)
    assert [r.tag for r in model.records] == [9, 3, 7]
    assert model.beat_events[3] == (0, 0, 3)


def test_overdue_then_discharge_and_drain():
    model = setup(bound=0)
    beat(model, trigger=8)
    beat(model, trigger=2)
    beat(model, fair=True)
    beat(model, discharge=2)
    model.drain()
    assert keys(model) == [(OVERDUE, 0, 8, 0, 0), (OVERDUE, 0, 2, 1, 0),
                           (UNRESOLVED, 0, 8, 0, 0)]


def churn(model, count, first_tag=20, fair=False):
    # Allocate count tags, each discharged in the next beat
    previous = None
    for i in range(count):
        tag = first_tag + i % 50
        beat(model, trigger=tag, discharge=previous, fair=fair)
        previous = tag
    beat(model, discharge=previous)


def test_wrap_to_long_lived():
    model = setup(bound=3)
    beat(model, trigger=1)
    churn(model, 127)
    assert model.unit(0).long_lived_in_use() == 0
    beat(model, trigger=2)
    unit = model.unit(0)
    assert unit.long_lived_in_use() == 1 and unit.pending[1].state == lvc.LONG_LIVED
    assert unit.slots[0].tag == 2
    assert model.read(lvc.REG_SLICE + 4) == 0b011
    for _ in range(4):
        beat(model, fair=True)
    assert [r.tag for r in model.records] == [1, 2]
    assert unit.long_lived_in_use() == 0


def test_wrap_of_retired_slot():
    model = setup(bound=3)
    beat(model, trigger=1)
    beat(model, discharge=1)
    churn(model, 127)
    beat(model, trigger=2)
    assert model.unit(0).long_lived_in_use() == 0


def test_age_overflow():
    model = setup(bound=10)
    for tag in range(100, 105):
        beat(model, trigger=tag, fair=True)
    churn(model, 123)
    for tag in range(5):
        beat(model, trigger=tag)
    unit = model.unit(0)
    assert unit.long_lived_in_use() == 4
    assert keys(model) == [(AGE_OVERFLOW, 0, 104, 4, 5)]
    assert unit.pending[104].state == lvc.UNWATCHED
    assert model.beat_events[-1] == (1, 0, 0)
    for _ in range(16):
        beat(model, fair=True)
    overdue = [r.tag for r in model.records_of(OVERDUE)]
    assert overdue[:4] == [100, 101, 102, 103] and 104 not in overdue


def test_long_lived_discharge():
    model = setup(bound=5)
    beat(model, trigger=1)
    churn(model, 127)
    beat(model, trigger=2)
    beat(model, discharge=1)
    assert model.unit(0).long_lived_in_use() == 0
    for _ in range(6):
        beat(model, fair=True)
    assert [r.tag for r in model.records] == [2]


def test_fairness_wrap():
    model = setup(bound=3)
    model.unit(0).fairness = lvc.FAIRNESS_MASK - 1
    beat(model, trigger=1, fair=True)
    assert model.unit(0).pending[1].stored == lvc.FAIRNESS_MASK
    for _ in range(3):
        beat(model, fair=True)
    assert model.records == [] and model.unit(0).fairness == 2
    beat(model, fair=True)
    assert keys(model) == [(OVERDUE, 0, 1, 0, lvc.FAIRNESS_MASK)]


def test_beat_counter_wrap():
    model = setup(bound=1)
    model.write(lvc.REG_BROADCAST + lvc.LOCAL_BEAT_LO, 0xFFFFFFFE)
    model.write(lvc.REG_BROADCAST + lvc.LOCAL_BEAT_HI, 1)
    assert model.read(lvc.REG_SLICE + 0x700 + lvc.LOCAL_BEAT_HI) == 1
    beat(model, trigger=1)
    beat(model)
    beat(model, trigger=2, fair=True)
    beat(model, trigger=2, fair=True)
    assert keys(model) == [(DUPLICATE, 0, 2, 1, 2), (OVERDUE, 0, 1, 0x1FFFFFFFE, 0)]
    assert model.slices[0].beat == 2


def test_slice_beat_write():
    model = setup(slice_index=3, unit_index=2)
    model.write(lvc.REG_SLICE + 0x300 + lvc.LOCAL_BEAT_LO, 0x40)
    beat(model, trigger=1)
    model.drain()
    assert keys(model) == [(UNRESOLVED, 14, 1, 0x40, 0)]
    assert model.slices[0].beat == 1


def test_disabled_unit():
    model = setup()
    beat(model, trigger=1, fair=True)
    model.write(lvc.REG_SLICE + 0, unit_ctrl(enable=False))
    beat(model, trigger=2, discharge=1, fair=True, hold=False)
    assert model.beat_events[1] == (0, 0, 0)
    assert model.unit(0).fairness == 1 and 1 in model.unit(0).pending
    model.write(lvc.REG_SLICE + 2, 0)
    assert model.records == []
    model.write(lvc.REG_SLICE + 0, unit_ctrl())
    beat(model, trigger=3, fair=True)
    assert keys(model) == [(OVERDUE, 0, 1, 0, 1)]
    assert model.unit(0).pending[3].start == 2


def test_bound_write_sweep():
    model = setup()
    beat(model, trigger=1)
    beat(model, fair=True)
    beat(model, fair=True)
    model.write(lvc.REG_SLICE + 2, 1)
    assert keys(model) == [(OVERDUE, 0, 1, 0, 0)]
    assert model.records[0].stream_beat is None


def test_drain_and_clear_run():
    model = setup()
    for tag in (30, 4, 17):
        beat(model, trigger=tag, fair=True)
    model.drain()
    assert [r.tag for r in model.unresolved()] == [4, 17, 30]
    beat(model, trigger=50)
    assert model.counters["not_checked"] == 1 and model.counters["beats"] == 4
    assert 50 not in model.unit(0).pending and model.slices[0].beat == 3
    assert model.read(lvc.REG_STATUS) & 4
    model.write(lvc.REG_COMMAND, lvc.COMMAND_CLEAR_RUN)
    assert not model.unit(0).pending and model.unit(0).fairness == 0
    beat(model, trigger=50)
    assert model.unit(0).pending[50].start == 3


def test_optional_after_until():
    model = setup(until=True, bound=0)
    beat(model, trigger=1)
    beat(model, trigger=2)
    beat(model, fair=True)
    beat(model, discharge=2)
    model.idle(138)
    beat(model, hold=False)
    assert [(r.kind, r.tag, r.optional) for r in model.records] == [
        (OVERDUE, 1, True), (OVERDUE, 2, False), (UNTIL, 0, False)]


def test_not_optional_after_window():
    model = setup(until=True, bound=0)
    beat(model, trigger=1)
    beat(model, fair=True)
    model.idle(140)
    beat(model, hold=False)
    assert [(r.kind, r.optional) for r in model.records] == [(OVERDUE, False), (UNTIL, False)]


def test_optional_after_clear_run():
    model = setup(bound=0)
    beat(model, trigger=1)
    beat(model, fair=True)
    model.write(lvc.REG_COMMAND, lvc.COMMAND_CLEAR_RUN)
    assert model.records[0].optional


def test_stop_request():
    model = setup(bound=0)
    model.write(lvc.REG_STOP_MASK, 0xFFFFFFFE)
    model.write(lvc.REG_CONTROL, 1)
    beat(model, trigger=1)
    beat(model, fair=True)
    assert model.stop_beat() is None and not model.stop_req
    model.write(lvc.REG_STOP_MASK, 1)
    beat(model, trigger=2)
    beat(model, fair=True)
    assert model.stop_beat() == 3 and model.read(lvc.REG_STATUS) & 1
    model.write(lvc.REG_COMMAND, lvc.COMMAND_CLEAR_STOP)
    assert not model.stop_req and model.stop_beat() == 3


def test_stop_disabled():
    model = setup(until=True)
    beat(model, trigger=1, hold=False)
    assert model.stop_beat() is None and len(model.records) == 1


def test_counters():
    model = setup(bound=0)
    beat(model, trigger=1)
    beat(model, trigger=2, fair=True)
    beat(model, discharge=2)
    assert model.totals() == (2, 1, 1)
    model.write(lvc.REG_COUNTERS + 1, 0x1234)
    model.write(lvc.REG_COUNTERS + 0, 0xFFFFFFFF)
    beat(model, trigger=3)
    assert model.read(lvc.REG_COUNTERS + 0) == 0
    assert model.read(lvc.REG_COUNTERS + 1) == 0x1235
    model.write(lvc.REG_COMMAND, lvc.COMMAND_SNAPSHOT)
    assert model.read(lvc.REG_SNAP + 6) == 4


def test_property_numbering():
    model = setup(until=True, slice_index=6, unit_index=3)
    beat(model, trigger=1, hold=False)
    assert keys(model) == [(UNTIL, 27, 0, 0, 0)]


def test_all_units_broadcast():
    model = lvc.LvcModel()
    model.write(lvc.REG_PRED + HOLD, 0x00010001)
    for u in range(4):
        model.write(lvc.REG_BROADCAST + 8 * u + 1, ALLOC_OFFSET)
        model.write(lvc.REG_BROADCAST + 8 * u, unit_ctrl(until=True))
    model.cycle(True, vector([], alloc=9))
    assert sorted(r.property for r in model.records) == list(range(32))
    assert model.beat_events == [(32, 0, 32)]


def test_bist_clears():
    model = setup()
    beat(model, trigger=1, fair=True)
    model.write(lvc.REG_COMMAND, lvc.COMMAND_BIST_START)
    assert not model.unit(0).pending and model.unit(0).fairness == 0
    assert model.read(lvc.REG_STATUS) & 0x30 == 0x30


def test_case_reader():
    text = [
        "# small case",
        "W 0020 00010001",
        "W 1001 00002120",
        "W 1002 00000000",
        "W 1000 00000001",
        "B %0128x" % (1 | (5 << 256)),
        "I 3",
        "B %0128x" % 0,
        "D",
        "E",
    ]
    model = lvc.run_case(text)
    assert model.expect_lines() == ["R 5 0 05 000000000 000001", "C 1 0 0", "S none"]
    try:
        lvc.run_case(text[:-1])
    except ValueError:
        pass
    else:
        raise AssertionError("a case without E was accepted")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("%-36s FAIL" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("%-36s ok" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
