# Register file rules

from cfr_model import Counter, WorstLatency, capability, replay


def test_capability_carries_the_release():
    assert capability(4) == 0x03200C04
    assert capability(8) == 0x03200C08


def test_clear_keeps_the_events_of_its_cycle():
    events = {10: 1, 11: 4, 12: 1}
    values = replay(Counter(), events, [(11, "clear"), (20, "read")])
    assert values == [5]


def test_read_and_clear_in_one_cycle_split_the_events():
    events = {cycle: 3 for cycle in range(0, 200, 7)}
    for cut in range(30, 60):
        before = replay(Counter(), events, [(0, "clear"), (cut, "read")])[0]
        after = replay(Counter(), events, [(cut, "clear"), (300, "read")])[0]
        assert before + after == sum(events.values())


def test_clear_after_saturation_loads_the_cycle():
    events = {cycle: 1 for cycle in range(70000)}
    values = replay(Counter(), events, [(0, "clear"), (65535, "read"), (65535, "clear"), (65540, "read")])
    assert values == [0xFFFF, 5]
    assert replay(Counter(), events, [(0, "clear"), (66000, "read")]) == [0xFFFF]


def test_worst_latency_clear_loads_the_delivery_of_its_cycle():
    deliveries = {100: 33, 228: 35}
    assert replay(WorstLatency(), deliveries, [(100, "clear"), (150, "read")]) == [33]
    assert replay(WorstLatency(), deliveries, [(101, "clear"), (150, "read")]) == [0]
    assert replay(WorstLatency(), deliveries, [(100, "read"), (101, "read"), (300, "read")]) == [0, 33, 35]
