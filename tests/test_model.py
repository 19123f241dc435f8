import random
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import scw_model as m

S = (1 << 31) - 10


def configured(config=gen_cases.TILE_CONFIG):
    block = m.ScwModel()
    for offset, value in config:
        block.write_register(offset, value)
    return block


def lanes(value):
    return (value,) * m.LANES


def build_up(block, key, target):
    # reach target in every lane with full-scale partial sums
    step = 8388607 if target > 0 else -8388608
    while abs(target) >= abs(step):
        block.contribute(key, lanes(step))
        target -= step
    if target:
        block.contribute(key, lanes(target))


# hash

def test_unhash_inverts_hash():
    generator = random.Random(7)
    keys = [generator.getrandbits(32) for _ in range(20000)]
    keys += [0, m.MASK32] + [1 << bit for bit in range(32)]
    for key in keys:
        assert m.unhash_key(m.hash_key(key)) == key
        assert m.hash_key(m.unhash_key(key)) == key
        assert m.key_of_slot(*m.slot_of(key)) == key


def test_hash_fields():
    assert m.hash_key(0x0000_0400) == 0x0000_0401
    assert m.slot_of(0x0010_0000) == (1, 0, 0x1004)
    assert m.slot_of(0x0000_00FF) == (3, 0x3F, 0)


# saturation

def test_saturation_at_both_ends():
    assert m.accumulate(lanes(m.ACC_MAX - 5), lanes(5)) == lanes(m.ACC_MAX)
    assert m.accumulate(lanes(m.ACC_MAX - 5), lanes(6)) == lanes(m.ACC_MAX)
    assert m.accumulate(lanes(m.ACC_MIN + 5), lanes(-5)) == lanes(m.ACC_MIN)
    assert m.accumulate(lanes(m.ACC_MIN + 5), lanes(-6)) == lanes(m.ACC_MIN)
    assert m.accumulate(lanes(m.ACC_MAX), lanes(-1)) == lanes(m.ACC_MAX - 1)
    assert m.accumulate(lanes(0), lanes(0x80_0000)) == lanes(-(1 << 23))
    assert m.accumulate(lanes(0), lanes(0x7F_FFFF)) == lanes((1 << 23) - 1)


def test_saturation_depends_on_order():
    key = m.key_of_slot(2, 9, 0x000123)
    results = {}
    for order in ((20, -20), (-20, 20)):
        block = configured()
        build_up(block, key, S)
        for value in order:
            block.contribute(key, lanes(value))
        results[order] = block.tile_done()[0].lanes[0]
    assert results[20, -20] == m.ACC_MAX - 20
    assert results[-20, 20] == S


def test_port_one_is_overtaken_near_saturation():
    # both ports send K in one cycle, port 0 sends K again in the next
    key = m.key_of_slot(1, 40, 0x00BEEF)
    offers = [((key, lanes(0)), (key, lanes(-20))), ((key, lanes(20)), None)]
    order = m.send_order(offers)
    assert [(port, c[1][0]) for port, c in order] == [(0, 0), (0, 20), (1, -20)]

    block = configured()
    build_up(block, key, S)
    for _, (k, psums) in order:
        block.contribute(k, psums)
    assert block.tile_done()[0].lanes == lanes(m.ACC_MAX - 20)

    block = configured()
    build_up(block, key, -S)
    for _, (k, psums) in order:
        block.contribute(k, tuple(-p for p in psums))
    assert block.tile_done()[0].lanes == lanes(m.ACC_MIN + 20)


# router

def test_send_order_fixed_priority():
    a = (m.key_of_slot(0, 1, 1), lanes(1))
    b = (m.key_of_slot(0, 2, 2), lanes(2))
    c = (m.key_of_slot(1, 3, 3), lanes(3))
    d = (m.key_of_slot(0, 4, 4), lanes(4))
    assert m.send_order([(a, c)]) == [(0, a), (1, c)]
    assert m.send_order([(a, c), (d, None)]) == [(0, a), (1, c), (0, d)]
    assert m.send_order([(a, b)]) == [(0, a), (1, b)]
    assert m.send_order([(a, b), (d, c)]) == [(0, a), (0, d), (1, b), (1, c)]
    assert m.send_order([(a, b), (None, c), (d, None)]) == [(0, a), (1, b), (0, d), (1, c)]
    assert m.send_order([(None, a), (b, None)]) == [(1, a), (0, b)]


def test_skid_buffer_holds_port_one():
    keys = [m.key_of_slot(0, set_index, 1) for set_index in range(10)]
    offers = [((keys[i], lanes(i)), (keys[5 + i], lanes(5 + i))) for i in range(5)]
    sent = m.route(offers)
    port1 = [(item.accepted, item.cycle) for item in sent if item.port == 1]
    assert [(item.accepted, item.cycle) for item in sent if item.port == 0] == [(i, i + 1) for i in range(5)]
    assert port1 == [(0, 6), (1, 7), (7, 8), (8, 9), (9, 10)]


def test_router_rules_on_random_offers():
    generator = random.Random(11)
    keys = [generator.getrandbits(32) for _ in range(12)]
    offers = []
    for cycle in range(400):
        pair = [None, None]
        for port in (0, 1):
            if generator.random() < 0.8:
                pair[port] = (generator.choice(keys), lanes(cycle * 2 + port))
        offers.append(tuple(pair))
    sent = m.route(offers)
    for port in (0, 1):
        assert [item.contribution for item in sent if item.port == port] == [
            pair[port] for pair in offers if pair[port] is not None]
    per_cycle = Counter((item.cycle, m.slot_of(item.contribution[0])[0]) for item in sent)
    assert max(per_cycle.values()) == 1
    assert all(item.cycle > item.accepted for item in sent)


# spill

def test_spill_of_a_voxel_without_a_slot():
    a, b, c = (m.key_of_slot(3, 5, tag) for tag in (0x00A000, 0x00B000, 0x00C000))
    block = configured()
    assert block.contribute(a, lanes(1)) == []
    assert block.contribute(b, lanes(2)) == []
    first = block.contribute(c, (5,) + (0,) * 15)
    second = block.contribute(c, (7,) + (0,) * 15)
    flush = block.tile_done()

    address = block.dense_address(c)
    assert first == [m.AxiWrite(address, (5,) + (0,) * 15, 1)]
    assert second == [m.AxiWrite(address, (7,) + (0,) * 15, 1)]
    assert [write.user for write in flush] == [0, 0]
    assert address not in [write.address for write in flush]
    assert (block.spill_count, block.line_count, block.contrib_count) == (2, 2, 4)

    stale = m.stale_line(address)
    assert stale[0] not in (0, 12)
    memory = m.Memory()
    memory.clear(*block.tile_region())
    for write in first + second + flush:
        memory.write(write)
    assert memory.read(address)[0] == 12

    uncleared = m.Memory()
    for write in first + second:
        uncleared.write(write)
    assert uncleared.read(address)[0] == m.saturate(stale[0] + 12)

    overwritten = m.Memory()
    overwritten.clear(*block.tile_region())
    for write in first + second:
        overwritten.write(write._replace(user=0))
    assert overwritten.read(address)[0] == 7


def test_spill_line_is_sign_extended():
    keys = [m.key_of_slot(0, 0, tag) for tag in (1, 2, 3)]
    block = configured()
    block.contribute(keys[0], lanes(0))
    block.contribute(keys[1], lanes(0))
    (spill,) = block.contribute(keys[2], (0xFFFFFF, 0x800000, 0x7FFFFF) + (0,) * 13)
    assert spill.lanes[:3] == (-1, -(1 << 23), (1 << 23) - 1)


def test_memory_saturates_flagged_lines():
    memory = m.Memory()
    memory.clear(0, 1 << 12)
    memory.write(m.AxiWrite(0x40, lanes(m.ACC_MAX - 1), 1))
    memory.write(m.AxiWrite(0x40, lanes(5), 1))
    assert memory.read(0x40) == lanes(m.ACC_MAX)
    memory.write(m.AxiWrite(0x40, lanes(-3), 0))
    assert memory.read(0x40) == lanes(-3)
    assert memory.read(0x1000) == m.stale_line(0x1000)


# allocation and drain

def test_allocation_takes_the_first_invalid_way():
    a, b, c = (m.key_of_slot(2, 33, tag) for tag in (0x111111, 0x222222, 0x333333))
    for first, second in ((a, b), (b, a)):
        block = configured()
        block.contribute(first, lanes(1))
        block.contribute(second, lanes(2))
        assert block.tags[2][33] == [m.slot_of(first)[2], m.slot_of(second)[2]]
        assert len(block.contribute(c, lanes(3))) == 1
        assert block.contribute(first, lanes(10)) == []
        flush = block.tile_done()
        assert [write.address for write in flush] == [block.dense_address(first), block.dense_address(second)]
        assert [write.lanes for write in flush] == [lanes(11), lanes(2)]


def test_drain_order_is_slice_set_way():
    generator = random.Random(3)
    slots = [(s, t, tag) for s in range(4) for t in (0, 1, 31, 63) for tag in (0x10, 0x20)]
    generator.shuffle(slots)
    block = configured()
    way = {}
    for slice_index, set_index, tag in slots:
        block.contribute(m.key_of_slot(slice_index, set_index, tag), lanes(tag))
        way[slice_index, set_index, tag] = sum(1 for s, t, _ in way if (s, t) == (slice_index, set_index))
    by_address = {block.dense_address(m.key_of_slot(*slot)): slot for slot in slots}
    drained = [by_address[write.address] for write in block.tile_done()]
    assert drained == sorted(slots, key=lambda slot: (slot[0], slot[1], way[slot]))
    assert block.tile_done() == []


# dense address

def test_dense_address_arithmetic():
    block = configured([
        (m.TILE_BASE_LO, 0x1234_567F),
        (m.TILE_BASE_HI, 0x0000_01AB),
        (m.TILE_ORIGIN, 0x0500_3002),
        (m.Y_STRIDE, 0x0000_107F),
        (m.Z_STRIDE, 0x0010_0000),
    ])
    registers = block.pending
    base_line = (0xAB << 26) | (0x1234_5640 >> 6)

    key = (0x07 << 24) | (0x005 << 12) | 0x00A
    expected = base_line + 8 + 2 * 0x41 + 2 * 0x4000
    assert block.dense_address(key, registers) == expected << 6

    key = (0x04 << 24) | (0x002 << 12) | 0x001
    expected = base_line + 0xFFF + 0xFFF * 0x41 + 0xFF * 0x4000
    assert block.dense_address(key, registers) == expected << 6


def test_dense_address_wraps_at_the_top():
    block = configured([
        (m.TILE_BASE_LO, 0xFFFF_FFC0),
        (m.TILE_BASE_HI, 0x0000_00FF),
        (m.TILE_ORIGIN, 0x0000_0000),
        (m.Y_STRIDE, 0x0000_0040),
        (m.Z_STRIDE, 0x0000_0000),
    ])
    assert block.dense_address(0x0000_0000, block.pending) == 0xFF_FFFF_FFC0
    assert block.dense_address(0x0000_0001, block.pending) == 0
    assert block.dense_address(0x0000_3003, block.pending) == 5 << 6


# tile registers

def test_tile_registers_take_effect_at_the_next_tile():
    a, b, c = (m.key_of_slot(1, 7, tag) for tag in (1, 2, 3))
    block = configured()
    first = dict(block.pending)
    block.contribute(a, lanes(1))
    block.write_register(m.TILE_BASE_HI, 0x02)
    assert block.read_register(m.TILE_BASE_HI) == 0x02
    block.contribute(b, lanes(1))
    spill = block.contribute(c, lanes(1))
    flush = block.tile_done()
    assert spill[0].address == block.dense_address(c, first)
    assert [write.address for write in flush] == [block.dense_address(k, first) for k in (a, b)]
    assert block.read_register(m.STATUS) & m.STATUS_TILE_ACTIVE == 0

    block.write_register(m.TILE_BASE_HI, 0x03)
    block.contribute(a, lanes(1))
    assert block.read_register(m.STATUS) & m.STATUS_TILE_ACTIVE
    second = {**first, m.TILE_BASE_HI: 0x03}
    assert block.tile_done()[0].address == block.dense_address(a, second)


def test_empty_tile_ends_without_writes():
    key = m.key_of_slot(0, 3, 0x42)
    block = configured()
    assert block.tile_done() == []
    assert block.read_register(m.STATUS) & m.STATUS_TILE_ACTIVE == 0
    assert block.read_register(m.LINE_COUNT) == 0
    block.write_register(m.TILE_BASE_HI, 0x05)
    block.contribute(key, lanes(1))
    expected = block.dense_address(key, block.pending)
    assert block.tile_done()[0].address == expected


# registers and counters

def test_register_map():
    block = m.ScwModel()
    assert block.read_register(m.ID) == 0x5343_5701
    for offset in m.TILE_REGISTER_MASKS:
        block.write_register(offset, m.MASK32)
    assert [block.read_register(offset) for offset in m.TILE_REGISTER_MASKS] == [
        0xFFFF_FFC0, 0xFF, 0xFFFF_FFFF, 0xFFFF_FFC0, 0xFFFF_FFC0]
    for offset in (0x1C, 0x2C, 0x30, 0xFC):
        with pytest.raises(m.BusError):
            block.read_register(offset)
        with pytest.raises(m.BusError):
            block.write_register(offset, 0)


def test_axi_error_is_sticky_until_cleared():
    block = m.ScwModel()
    block.write_response(0)
    block.write_response(1)
    assert block.read_register(m.STATUS) & m.STATUS_AXI_ERROR == 0
    block.write_response(m.BRESP_SLVERR)
    block.write_response(0)
    block.write_register(m.STATUS, 0)
    assert block.read_register(m.STATUS) & m.STATUS_AXI_ERROR
    block.write_register(m.STATUS, 1)
    assert block.read_register(m.STATUS) & m.STATUS_AXI_ERROR == 0
    block.write_response(m.BRESP_DECERR)
    assert block.read_register(m.STATUS) & m.STATUS_AXI_ERROR


def test_counters_wrap_and_reset():
    keys = [m.key_of_slot(0, 0, tag) for tag in (1, 2, 3)]
    block = configured()
    block.contrib_count = block.spill_count = block.line_count = m.MASK32
    for key in keys:
        block.contribute(key, lanes(1))
    block.tile_done()
    assert [block.read_register(offset) for offset in (m.CONTRIB_COUNT, m.SPILL_COUNT, m.LINE_COUNT)] == [2, 0, 1]
    block.reset()
    assert [block.read_register(offset) for offset in (m.CONTRIB_COUNT, m.SPILL_COUNT, m.LINE_COUNT)] == [0, 0, 0]
    assert block.read_register(m.TILE_BASE_HI) == 0


# workload

def test_lcg_known_values():
    lcg = m.Lcg(0)
    assert [lcg.draw() for _ in range(4)] == [1013904223, 1196435762, 3519870697, 2868466484]
    assert m.Lcg(1).draw() == 0x3C88_596C


def test_workload_keys():
    keys, contributions = m.workload()
    assert len(keys) == 256 == len(set(keys))
    assert m.PADDING_KEY not in keys
    assert keys[:2] == [0x3C88_596C, 0x5E88_85DB]
    per_set = Counter(m.slot_of(key)[:2] for key in keys)
    assert max(per_set.values()) == 2
    assert len(contributions) == 2048
    assert all(-(1 << 23) <= p < (1 << 23) for _, psums in contributions for p in psums)
    assert Counter(m.slot_of(key)[0] for key in keys).most_common()[-1][1] >= 48


def test_workload_key_draw_skips():
    class Draws:
        def __init__(self, values):
            self.values = iter(values)

        def draw(self):
            return next(self.values)

    a, b, c = (m.key_of_slot(1, 2, tag) for tag in (7, 8, 9))
    d = m.key_of_slot(2, 2, 7)
    draws = Draws([m.PADDING_KEY, a, a, b, c, m.PADDING_KEY, d])
    assert m.workload_keys(draws, 3) == [a, b, d]


def test_workload_rate_at_the_router():
    _, contributions = m.workload()
    sent = m.route(m.paired_offers(contributions))
    count, cycles = m.sustained_rate(sent)
    assert (count, cycles) == (1779, 1024)
    assert count / cycles >= 1.5
    assert max(item.accepted for item in sent) == 1294


def test_workload_flushes_every_key_without_spills():
    keys, contributions = m.workload()
    block = configured()
    order = m.send_order(m.paired_offers(contributions))
    assert sorted(c for _, c in order) == sorted(contributions)
    writes = block.run([c for _, c in order])
    assert all(write.user == 0 for write in writes)
    assert sorted(write.address for write in writes) == sorted(block.dense_address(key) for key in keys)

    sums = {}
    for key, psums in contributions:
        sums[key] = tuple(a + p for a, p in zip(sums.get(key, lanes(0)), psums))
    assert {write.address: write.lanes for write in writes} == {
        block.dense_address(key): line for key, line in sums.items()}


# committed cases

def test_cases_match_the_generator(tmp_path):
    generated = gen_cases.generate(tmp_path)
    assert generated
    for path in generated:
        committed = ROOT / "tests" / "cases" / path.name
        assert committed.exists(), f"{committed} is missing, run make cases"
        assert committed.read_text() == path.read_text(), f"{committed} is stale, run make cases"
