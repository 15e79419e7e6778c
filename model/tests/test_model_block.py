"""Tile cache, commands, registers, counters, sensor and resets at the ports."""

import pytest

from ropmodel import Block, Quad, cleared_tile, tile_to_beats
from ropmodel import constants as K

BASE = 0x1000
PITCH = 4


def make_block(**descriptor):
    block = Block()
    values = dict(base=BASE, pitch=PITCH, clear_color=0, clear_depth=0xFFFFFF, resolve_base=0x8000)
    values.update(descriptor)
    for name, offset in (("base", K.DESC_BASE), ("pitch", K.DESC_PITCH),
                         ("clear_color", K.DESC_CLEAR_COLOR), ("clear_depth", K.DESC_CLEAR_DEPTH),
                         ("resolve_base", K.DESC_RESOLVE_BASE)):
        assert block.axi_write(K.surface_addr(0, offset), values[name], 0xF) == K.RESP_OKAY
    return block


def quad(tile_x, tile_y=0, word=0, **fields):
    values = dict(tile_x=tile_x, tile_y=tile_y, qx=word % 4, qy=word // 4,
                  color=(0xFF102030,) * 4, z_func=7, z_write=1)
    values.update(fields)
    return Quad(**values)


def traffic(block, start=0):
    return [(r.write, r.address) for r in block.requests[start:]]


def reads(address):
    return [(0, (address + b) & 0xFFFFFFFF) for b in range(68)]


def writes(address):
    return [(1, (address + b) & 0xFFFFFFFF) for b in range(68)]


def command(block, op, rect=(0, 0, 0, 0), surface=0, strb=0xF):
    x0, y0, x1, y1 = rect
    block.axi_write(K.ADDR_RECT_MIN, (y0 << 16) | x0, 0xF)
    block.axi_write(K.ADDR_RECT_MAX, (y1 << 16) | x1, 0xF)
    return block.axi_write(K.ADDR_CMD, (surface << 4) | op, strb)


def tile_address(x, y):
    return BASE + (y * PITCH + x) * 68


# Tile cache

def test_miss_fills_from_tile_address():
    block = make_block()
    block.quad(quad(1, 2))
    assert tile_address(1, 2) == 0x1264
    assert traffic(block) == reads(0x1264)
    assert block.counters[K.CNT_TILE_MISSES] == 1
    assert block.counters[K.CNT_TILE_HITS] == 0


def test_hit_makes_no_traffic_and_counts():
    block = make_block()
    block.quad(quad(0))
    block.quad(quad(0, word=5))
    assert len(block.requests) == 68
    assert block.counters[K.CNT_TILE_HITS] == 1
    assert block.counters[K.CNT_QUADS] == 2


def fill_eight(block):
    for x in range(8):
        block.quad(quad(x))
    assert [tag.key for tag in block.tags] == [(0, 0, x) for x in range(8)]


def test_lru_victim_after_access_sequence():
    block = make_block()
    fill_eight(block)
    for x in (3, 0, 5):
        block.quad(quad(x, word=1))
    start = len(block.requests)
    block.quad(quad(8))
    # recency 1 2 4 6 7 3 0 5: slot 1 (tile 1) goes
    assert traffic(block, start) == writes(tile_address(1, 0)) + reads(tile_address(8, 0))
    assert block.tags[1].key == (0, 0, 8)
    start = len(block.requests)
    block.quad(quad(9))
    assert traffic(block, start)[:68] == writes(tile_address(2, 0))
    assert block.tags[2].key == (0, 0, 9)
    assert block.counters[K.CNT_EVICTIONS] == 2
    assert block.counters[K.CNT_TILE_MISSES] == 10


def test_victim_is_lowest_invalid_slot():
    block = make_block()
    fill_eight(block)
    command(block, K.OP_FLUSH)
    block.quad(quad(3, 1))
    assert block.tags[0].key == (0, 1, 3)
    assert block.tags[0].valid
    assert not any(tag.valid for tag in block.tags[1:])


def test_clean_victim_is_not_written():
    block = make_block()
    for x in range(8):
        command(block, K.OP_RESOLVE, (x, 0, x, 0))
    start = len(block.requests)
    block.quad(quad(8))
    assert traffic(block, start) == reads(tile_address(8, 0))
    assert block.tags[0].key == (0, 0, 8)
    assert block.counters[K.CNT_EVICTIONS] == 0


def test_dirty_set_at_issue_even_when_every_sample_fails():
    block = make_block()
    block.quad(quad(0, z_func=0))
    start = len(block.requests)
    command(block, K.OP_FLUSH)
    assert traffic(block, start) == writes(tile_address(0, 0))
    assert block.counters[K.CNT_SAMPLES_FAILED] == 64


def test_eviction_carries_tile_data():
    block = make_block(clear_color=0x0A0B0C0D)
    command(block, K.OP_CLEAR, (0, 0, 0, 0))
    block.quad(quad(0, color=(0xFFFFFFFF,) * 4))
    expected = cleared_tile(0x0A0B0C0D, 0xFFFFFF)
    for pixel in expected[0]:
        pixel.color[0] = 0xFFFFFFFF
        pixel.depth = [0] * 4
    start = len(block.requests)
    command(block, K.OP_FLUSH)
    assert [r.data for r in block.requests[start:]] == tile_to_beats(expected)


def test_tile_address_wraps():
    block = make_block(base=0xFFFFFFF0, pitch=1)
    block.quad(quad(0))
    addresses = [address for _, address in traffic(block)]
    assert addresses[:16] == list(range(0xFFFFFFF0, 0x100000000))
    assert addresses[16:] == list(range(0, 52))


def test_tile_address_product_wraps():
    block = make_block(base=0, pitch=0xFFFF)
    block.quad(quad(0xFFF, 0xFFF))
    # (0xFFF * 0xFFFF + 0xFFF) * 68 = 0x43FBC0000
    assert traffic(block)[0] == (0, 0x3FBC0000)


# Commands

def test_clear_non_resident_writes_cleared_image():
    block = make_block(clear_color=0x11223344, clear_depth=0x00ABCD)
    command(block, K.OP_CLEAR, (1, 0, 2, 1))
    expected_data = tile_to_beats(cleared_tile(0x11223344, 0x00ABCD))
    order = [(1, 0), (2, 0), (1, 1), (2, 1)]
    assert traffic(block) == sum((writes(tile_address(x, y)) for x, y in order), [])
    assert [r.data for r in block.requests[:68]] == expected_data


def test_clear_resident_tile_makes_no_traffic_and_dirties():
    block = make_block(clear_color=0x55)
    block.quad(quad(0))
    command(block, K.OP_FLUSH)
    block.quad(quad(0))
    start = len(block.requests)
    block.tags[0].dirty = False
    command(block, K.OP_CLEAR, (0, 0, 0, 0))
    assert len(block.requests) == start
    assert block.tags[0].dirty
    command(block, K.OP_FLUSH)
    assert [r.data for r in block.requests[start:]] == tile_to_beats(cleared_tile(0x55, 0xFFFFFF))


def test_register_rewrite_between_queued_commands():
    block = make_block(clear_color=0xAAAAAAAA)
    block.axi_write(K.ADDR_RECT_MIN, 0, 0xF)
    block.axi_write(K.ADDR_RECT_MAX, 0, 0xF)
    block.axi_write(K.ADDR_CMD, K.OP_CLEAR, 0xF)
    block.axi_write(K.surface_addr(0, K.DESC_CLEAR_COLOR), 0xBBBBBBBB, 0xF)
    block.axi_write(K.ADDR_RECT_MIN, 1, 0xF)
    block.axi_write(K.ADDR_RECT_MAX, 1, 0xF)
    block.axi_write(K.ADDR_CMD, K.OP_CLEAR, 0xF)
    assert block.requests[12].data == int("aa" * 32, 16)
    assert block.requests[68].address == tile_address(1, 0)
    assert block.requests[68 + 12].data == int("bb" * 32, 16)


def test_flush_ascending_slots_then_invalidates():
    block = make_block()
    for x in (5, 2, 7):
        block.quad(quad(x))
    start = len(block.requests)
    command(block, K.OP_FLUSH)
    assert traffic(block, start) == writes(tile_address(5, 0)) + writes(tile_address(2, 0)) + \
        writes(tile_address(7, 0))
    assert not any(tag.valid or tag.dirty for tag in block.tags)
    start = len(block.requests)
    command(block, K.OP_FLUSH)
    assert len(block.requests) == start


def test_flush_then_new_base_then_quads():
    block = make_block()
    block.quad(quad(0))
    command(block, K.OP_FLUSH)
    block.axi_write(K.surface_addr(0, K.DESC_BASE), 0x40000, 0xF)
    start = len(block.requests)
    block.quad(quad(0))
    assert traffic(block, start) == reads(0x40000)


@pytest.mark.parametrize("offset, value, row", [(K.DESC_BASE, 0x50000, 0), (K.DESC_PITCH, 9, 1)])
def test_descriptor_write_acts_on_quads_accepted_after_it(offset, value, row):
    """Eight dirty tiles, two missing quads, FLUSH, then a BASE or PITCH
    write: the second quad, accepted before the write, is filled from and
    flushed to its address under the old value, and a quad after the write
    uses the new one."""
    block = make_block()
    for x in range(8):
        block.quad(quad(x, row))
    start = len(block.requests)
    block.quad(quad(8, row))
    block.quad(quad(9, row))
    command(block, K.OP_FLUSH)
    block.axi_write(K.surface_addr(0, offset), value, 0xF)
    held = tile_address(9, row)
    moved = value + 9 * 68 if offset == K.DESC_BASE else BASE + (row * value + 9) * 68
    fills = [request.address for request in block.requests[start:] if not request.write]
    assert fills == [address for _, address in reads(tile_address(8, row)) + reads(held)]
    assert (1, held) in traffic(block, start)
    assert all(address not in range(moved, moved + 68) for _, address in traffic(block, start))
    start = len(block.requests)
    block.quad(quad(9, row))
    assert traffic(block, start) == reads(moved)


def test_resolve_non_resident_tile():
    block = make_block(clear_color=0x01020304)
    tile = cleared_tile(0, 0)
    pixel = tile[4 * 2 + 1][2 * 1 + 1]  # x = 3, y = 5
    pixel.ptr = [0] * 4 + [1] * 12
    pixel.color = [0xFFFFFFFF, 0, 0, 0]
    tile[0][0].ptr = [4] * 16
    for b, beat in enumerate(tile_to_beats(tile)):
        block.l2[tile_address(1, 1) + b] = beat
    command(block, K.OP_RESOLVE, (1, 1, 1, 1))
    assert traffic(block) == reads(tile_address(1, 1)) + \
        [(1, 0x8000 + (1 * PITCH + 1) * 8 + r) for r in range(8)]
    beats = [r.data for r in block.requests[68:]]
    assert (beats[5] >> 96) & 0xFFFFFFFF == 0x40404040
    assert beats[0] & 0xFFFFFFFF == 0x01020304
    assert (beats[0] >> 32) & 0xFFFFFFFF == 0
    assert block.counters[K.CNT_RESOLVED_TILES] == 1
    assert block.counters[K.CNT_TILE_MISSES] == 1
    assert not block.tags[0].dirty


def test_resolve_makes_resident_tile_most_recent():
    block = make_block()
    fill_eight(block)
    command(block, K.OP_RESOLVE, (0, 0, 0, 0))
    start = len(block.requests)
    block.quad(quad(8))
    assert traffic(block, start)[0] == (1, tile_address(1, 0))


def test_clear_of_resident_tile_keeps_recency():
    block = make_block()
    fill_eight(block)
    command(block, K.OP_CLEAR, (0, 0, 0, 0))
    start = len(block.requests)
    block.quad(quad(8))
    assert traffic(block, start)[0] == (1, tile_address(0, 0))


def test_empty_rectangle_and_no_operation():
    block = make_block()
    command(block, K.OP_CLEAR, (3, 0, 2, 0))
    command(block, K.OP_RESOLVE, (0, 5, 0, 4))
    command(block, K.OP_NONE, (0, 0, 3, 3))
    assert block.requests == []


def test_command_ignores_strobes():
    block = make_block()
    command(block, K.OP_CLEAR, (0, 0, 0, 0), strb=0)
    assert len(block.requests) == 68


def test_command_captures_surface_field():
    block = make_block()
    block.axi_write(K.surface_addr(3, K.DESC_BASE), 0x70000, 0xF)
    command(block, K.OP_CLEAR, (0, 0, 0, 0), surface=3)
    assert block.requests[0].address == 0x70000


# Registers

def settled_block():
    """A block once STATUS bit 3 has settled after the power-up reset."""
    block = Block()
    block.elapse(K.SENSOR_SETTLE_CYCLES)
    return block


def test_reset_values():
    block = Block()
    assert block.axi_read(K.ADDR_ID) == (0x524F5001, 0)
    assert block.axi_read(K.ADDR_MODE) == (3, 0)
    assert block.axi_read(K.ADDR_STATUS) == (K.STATUS_SENSOR_BUSY, 0)
    block.elapse(K.SENSOR_SETTLE_CYCLES)
    assert block.axi_read(K.ADDR_STATUS) == (0, 0)
    assert block.axi_read(K.surface_addr(7, K.DESC_CLEAR_DEPTH)) == (0xFFFFFF, 0)
    assert block.axi_read(K.surface_addr(7, K.DESC_BASE)) == (0, 0)
    assert block.axi_read(K.ADDR_SENSOR_DATA) == (0, 0)
    for n in range(8):
        assert block.axi_read(K.counter_addr(n)) == (0, 0)


@pytest.mark.parametrize("address", [0x01C, 0x028, 0x0FC, 0x120, 0x1FC, 0x214, 0x218,
                                     0x21C, 0x2F4, 0x300, 0xFFC, 0x001, 0x00A, 0x00F, 0x203,
                                     0x102])
def test_unmapped_addresses_slverr(address):
    block = Block()
    assert block.axi_read(address) == (0, K.RESP_SLVERR)
    assert block.axi_write(address, 0xFFFFFFFF, 0xF) == K.RESP_SLVERR


def test_write_strobes_and_implemented_bits():
    block = Block()
    base = K.surface_addr(2, K.DESC_BASE)
    block.axi_write(base, 0x11223344, 0xF)
    block.axi_write(base, 0xAABBCCDD, 0x5)
    assert block.axi_read(base)[0] == 0x11BB33DD
    block.axi_write(K.surface_addr(2, K.DESC_PITCH), 0xFFFFFFFF, 0xF)
    assert block.axi_read(K.surface_addr(2, K.DESC_PITCH))[0] == 0xFFFF
    block.axi_write(K.surface_addr(2, K.DESC_CLEAR_DEPTH), 0x12345678, 0x8)
    assert block.axi_read(K.surface_addr(2, K.DESC_CLEAR_DEPTH))[0] == 0xFFFFFF
    block.axi_write(K.surface_addr(2, K.DESC_CLEAR_DEPTH), 0x12345678, 0x3)
    assert block.axi_read(K.surface_addr(2, K.DESC_CLEAR_DEPTH))[0] == 0xFF5678
    block.axi_write(K.ADDR_MODE, 0xFFFFFFFE, 0xF)
    assert block.axi_read(K.ADDR_MODE)[0] == 2
    block.axi_write(K.ADDR_MODE, 0x1, 0x0)
    assert block.axi_read(K.ADDR_MODE)[0] == 2
    block.axi_write(K.ADDR_RECT_MIN, 0xFFFFFFFF, 0xF)
    assert block.axi_read(K.ADDR_RECT_MIN)[0] == 0x0FFF0FFF
    block.axi_write(K.ADDR_RECT_MAX, 0xFFFFFFFF, 0x4)
    assert block.axi_read(K.ADDR_RECT_MAX)[0] == 0x00FF0000


def test_read_only_and_write_only_registers():
    block = Block()
    block.quad(quad(0))
    for address in (K.ADDR_ID, K.ADDR_STATUS, K.ADDR_SENSOR_DATA, K.counter_addr(0)):
        before = block.axi_read(address)
        assert block.axi_write(address, 0x12345678, 0xF) == K.RESP_OKAY
        assert block.axi_read(address) == before
    for address in (K.ADDR_CMD, K.ADDR_COUNTER_CLEAR, K.ADDR_SENSOR_CTRL):
        assert block.axi_read(address) == (0, K.RESP_OKAY)


def test_counter_clear():
    block = make_block()
    block.quad(quad(0, blend_en=1))
    assert block.counters[K.CNT_QUADS] == 1
    assert block.counters[K.CNT_BLENDED] == 1
    block.axi_write(K.ADDR_COUNTER_CLEAR, 0xFFFFFFFE, 0xF)
    assert block.axi_read(K.counter_addr(K.CNT_QUADS))[0] == 1
    block.axi_write(K.ADDR_COUNTER_CLEAR, 1, 0x0)
    assert block.counters == [0] * 8


def test_counters_wrap():
    block = make_block()
    block.counters[K.CNT_QUADS] = 0xFFFFFFFF
    block.quad(quad(0))
    assert block.axi_read(K.counter_addr(K.CNT_QUADS))[0] == 0


def test_flush_is_not_an_eviction():
    block = make_block()
    block.quad(quad(0))
    command(block, K.OP_FLUSH)
    assert block.axi_read(K.counter_addr(K.CNT_EVICTIONS)) == (0, K.RESP_OKAY)
    assert len(block.requests) == 2 * 68


def test_mode_bits_act_on_quads():
    block = make_block(clear_color=0xFF000000)
    command(block, K.OP_CLEAR, (0, 0, 0, 0))
    block.quad(quad(0))
    block.axi_write(K.ADDR_MODE, 0x1, 0xF)
    block.quad(quad(0, word=1, blend_en=1, color=(0x80FFFFFF,) * 4))
    assert block.tiles[0][1][0].color[0] == 0x80FFFFFF
    block.axi_write(K.ADDR_MODE, 0x2, 0xF)
    block.quad(quad(0, word=2, z0=0xFFFFFF, z_func=1))
    assert block.tiles[0][2][0].color[0] == 0xFF102030
    block.quad(quad(0, word=3, z0=0x100, z_func=7))
    assert block.tiles[0][3][0].depth == [0xFFFFFF] * 4
    assert block.counters[K.CNT_SAMPLES_FAILED] == 0


def test_unknown_count_at_port():
    block = make_block()
    for step, cov in enumerate((0x000F, 0x00F0, 0x0F00, 0x0001)):
        block.quad(quad(0, cov=(cov,) * 4, color=(step + 1,) * 4))
    assert block.counters[K.CNT_SAMPLES_UNKNOWN] == 4


# Resets, hold, sensor

def test_core_reset():
    block = make_block()
    block.quad(quad(0))
    block.axi_write(K.ADDR_MODE, 0, 0xF)
    memory = dict(block.l2)
    start = len(block.requests)
    block.reset_core()
    assert len(block.requests) == start
    assert block.l2 == memory
    assert not any(tag.valid for tag in block.tags)
    assert block.axi_read(K.ADDR_MODE)[0] == 3
    assert block.axi_read(K.surface_addr(0, K.DESC_BASE))[0] == 0
    assert block.counters == [0] * 8
    block.quad(quad(0))
    assert traffic(block, start) == reads(0)


def test_axi_reset_changes_nothing_in_the_core():
    block = make_block()
    block.quad(quad(0))
    block.reset_axi()
    start = len(block.requests)
    command(block, K.OP_FLUSH)
    assert traffic(block, start) == writes(tile_address(0, 0))


def test_access_while_core_held_in_reset():
    block = make_block()
    block.hold_core(True)
    assert block.axi_read(K.ADDR_ID) == (0, K.RESP_SLVERR)
    assert block.axi_write(K.ADDR_MODE, 0, 0xF) == K.RESP_SLVERR
    block.hold_core(False)
    assert block.axi_read(K.ADDR_MODE) == (3, K.RESP_OKAY)
    assert block.axi_read(K.surface_addr(0, K.DESC_BASE)) == (0, K.RESP_OKAY)


def test_write_cut_by_core_reset():
    block = make_block()
    block.quad(quad(0))
    start = len(block.requests)
    for address, data in ((K.ADDR_CMD, K.OP_CLEAR), (K.ADDR_MODE, 0), (K.ADDR_RECT_MIN, 0x00050003)):
        assert block.axi_write_cut(address, data, 0xF) == K.RESP_SLVERR
    assert traffic(block, start) == []
    assert block.axi_read(K.ADDR_MODE) == (3, K.RESP_OKAY)
    assert block.axi_read(K.ADDR_RECT_MIN) == (0, K.RESP_OKAY)
    assert not any(tag.valid for tag in block.tags)
    assert block.queue == []


def test_sensor_code_at_completion():
    block = settled_block()
    block.temperature = 0x155
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_BUSY
    block.temperature = 0x2AA
    block.sensor_complete()
    assert block.axi_read(K.ADDR_SENSOR_DATA)[0] == 0x102AA
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_VALID


def test_sensor_start_ignored_while_busy_and_without_bit_0():
    block = settled_block()
    block.axi_write(K.ADDR_SENSOR_CTRL, 0xFFFFFFFE, 0xF)
    assert not block.sensor_busy
    block.temperature = 0x111
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    block.sensor_complete()
    block.temperature = 0x222
    block.sensor_complete()
    assert block.axi_read(K.ADDR_SENSOR_DATA)[0] == 0x10111


def test_sensor_reset_restarts_pending_start():
    block = settled_block()
    block.temperature = 0x123
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    block.sensor_complete()
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    block.reset_sens()
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_BUSY | K.STATUS_SENSOR_VALID
    block.temperature = 0x321
    block.sensor_complete()
    assert block.axi_read(K.ADDR_SENSOR_DATA)[0] == 0x10321
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_VALID


def test_sensor_reset_without_start_stores_nothing():
    block = settled_block()
    block.temperature = 0x0AB
    block.reset_sens()
    block.sensor_complete()
    assert block.axi_read(K.ADDR_SENSOR_DATA)[0] == 0
    assert block.axi_read(K.ADDR_STATUS)[0] == 0


def test_core_reset_clears_sensor_data():
    block = settled_block()
    block.temperature = 0x3FF
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    block.sensor_complete()
    block.reset_core()
    assert block.axi_read(K.ADDR_SENSOR_DATA)[0] == 0
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_BUSY
    block.elapse(K.SENSOR_SETTLE_CYCLES)
    assert block.axi_read(K.ADDR_STATUS)[0] == 0


def test_sensor_status_settles_after_core_reset():
    block = settled_block()
    block.reset_core()
    # a start within the settle time is ignored, and the time counts only
    # from the release
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    assert not block.sensor_busy
    block.hold_core(True)
    block.elapse(K.SENSOR_SETTLE_CYCLES)
    block.hold_core(False)
    block.elapse(K.SENSOR_SETTLE_CYCLES - 1)
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_BUSY
    block.elapse(1)
    assert block.axi_read(K.ADDR_STATUS)[0] == 0
    block.axi_write(K.ADDR_SENSOR_CTRL, 1, 0xF)
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_BUSY
    block.sensor_complete()
    assert block.axi_read(K.ADDR_STATUS)[0] == K.STATUS_SENSOR_VALID


def test_sensor_status_settles_with_traffic():
    # the link takes one quad and the L2 port one request per cycle at most
    block = make_block()
    command(block, K.OP_CLEAR, (0, 0, 14, 0))
    block.idle(quads_only=True)
    assert not block.sensor_settled
    block.idle()
    assert len(block.requests) == 15 * 68 >= K.SENSOR_SETTLE_CYCLES
    assert block.sensor_settled
    block.reset_core()
    for n in range(K.SENSOR_SETTLE_CYCLES):
        block.quad(quad(n % 4, word=n % 16))
    assert not block.sensor_settled
    block.idle(quads_only=True)
    assert block.sensor_settled
