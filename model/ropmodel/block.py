"""The block at its ports: tile cache, commands, registers, counters, sensor, resets.

Every quad and command is carried out to completion when it is presented, in
order. That is the block's functional result when quads and commands that meet
on one tile or register are presented in an order the specification fixes.
A BASE or PITCH write therefore acts on the quads presented after it, and a
quad presented before it uses the values of its own time, even when the block
handles its miss after the write.
"""

from dataclasses import dataclass

from . import constants as K
from .pixel import plane_depth, resolve_pixel, update_pixel
from .tile import beats_to_tile, cleared_tile, pixel_at, tile_to_beats


@dataclass
class Surface:
    base: int = 0
    pitch: int = 0
    clear_color: int = 0
    clear_depth: int = K.CLEAR_DEPTH_RESET
    resolve_base: int = 0

    def copy(self):
        return Surface(self.base, self.pitch, self.clear_color, self.clear_depth, self.resolve_base)

    def tile_address(self, tile_x, tile_y):
        return (self.base + (tile_y * self.pitch + tile_x) * K.TILE_BEATS) & K.ADDR_MASK

    def resolve_address(self, tile_x, tile_y):
        return (self.resolve_base + (tile_y * self.pitch + tile_x) * K.RESOLVE_BEATS) & K.ADDR_MASK


@dataclass
class Tag:
    valid: bool = False
    dirty: bool = False
    key: tuple = (0, 0, 0)
    address: int = 0


@dataclass
class Request:
    write: int
    address: int
    data: int

    def line(self):
        return f"EXPECT {self.write} {self.address:08x} {self.data:064x}"


# RW registers and their implemented bits
_RW_MASKS = {
    K.ADDR_MODE: 0x3,
    K.ADDR_RECT_MIN: 0x0FFF0FFF,
    K.ADDR_RECT_MAX: 0x0FFF0FFF,
}
_DESC_MASKS = {
    K.DESC_BASE: ("base", 0xFFFFFFFF),
    K.DESC_PITCH: ("pitch", 0xFFFF),
    K.DESC_CLEAR_COLOR: ("clear_color", 0xFFFFFFFF),
    K.DESC_CLEAR_DEPTH: ("clear_depth", 0xFFFFFF),
    K.DESC_RESOLVE_BASE: ("resolve_base", 0xFFFFFFFF),
}


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if (strb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def decode_surface_register(addr):
    """(surface, offset) of a descriptor register, or None."""
    if K.ADDR_SURFACE_BASE <= addr < K.ADDR_SURFACE_BASE + K.SURFACES * K.SURFACE_STRIDE:
        offset = (addr - K.ADDR_SURFACE_BASE) % K.SURFACE_STRIDE
        if offset in _DESC_MASKS:
            return (addr - K.ADDR_SURFACE_BASE) // K.SURFACE_STRIDE, offset
    return None


class Block:
    """Functional model of douai_rop.

    `requests` lists every L2 request in order; `l2` is the L2 slice's memory
    (beat address to 256-bit value), updated by every write request. Commands
    wait in a queue until a quad, a register read or the request list needs
    their results.

    A new Block is the block just after the release of the power-up reset.
    After the release of a core reset STATUS bit 3 reads 1 while the sensor
    side may still start or finish a conversion for a request from before
    the reset, and a start written meanwhile is ignored; once bit 3 has read
    0 it stays 0 until a start is written. The model takes bit 3 as settled
    once `elapse`, `idle` and `sensor_settle` show that enough time has
    passed since the release.
    """

    def __init__(self, l2=None, flush_counts_evictions=False):
        self.l2 = dict(l2 or {})
        self.issued = []
        self.flush_counts_evictions = flush_counts_evictions
        self.temperature = 0
        self.core_held = False
        self.quads_in = 0
        self.tiles = [cleared_tile(0, 0) for _ in range(K.TILE_SLOTS)]
        self.reset_core()

    # Resets

    @property
    def requests(self):
        """Every L2 request so far, queued commands carried out first."""
        self.drain()
        return self.issued

    def reset_core(self):
        # Queued commands are dropped with the rest of the core state
        self.queue = []
        self.tags = [Tag() for _ in range(K.TILE_SLOTS)]
        self.recency = list(range(K.TILE_SLOTS))
        self.mode = K.MODE_RESET
        self.surfaces = [Surface() for _ in range(K.SURFACES)]
        self.rect_min = 0
        self.rect_max = 0
        self.counters = [0] * K.COUNTERS
        self.sensor_code = 0
        self.sensor_valid = False
        self.sensor_busy = False
        self.sensor_settled = False
        self.mark_release()

    def mark_release(self):
        """The core reset is released: time since the release counts from here."""
        self.release_quads = self.quads_in
        self.release_requests = len(self.issued)
        self.since_release = 0

    def reset_axi(self):
        pass

    def reset_sens(self):
        # A start waiting for its code stays pending: the interface drops the
        # first valid after the release and stores the code of a conversion
        # that it starts after the release.
        pass

    def axi_write_cut(self, addr, data, strb):
        """bresp of a write in progress when rst_core_n falls that the core
        has not performed: answered SLVERR and never performed. The core is
        reset."""
        self.reset_core()
        return K.RESP_SLVERR

    def hold_core(self, held):
        if held:
            self.reset_core()
        else:
            self.mark_release()
        self.core_held = held

    # Time since the release of the last core reset, as a lower bound

    def elapse(self, cycles):
        """At least this many more clk_core cycles have passed."""
        if not self.core_held:
            self.since_release += cycles
            self.check_settled()

    def idle(self, quads_only=False):
        """Every quad presented so far has been accepted and, unless
        quads_only, every L2 request has been accepted. The link accepts at
        most one quad and the L2 port at most one request per cycle."""
        if self.core_held:
            return
        self.drain()
        done = self.quads_in - self.release_quads
        if not quads_only:
            done = max(done, len(self.issued) - self.release_requests)
        self.since_release = max(self.since_release, done)
        self.check_settled()

    def check_settled(self):
        if self.since_release >= K.SENSOR_SETTLE_CYCLES:
            self.sensor_settle()

    # Counters

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    # Tile cache

    def lookup(self, key):
        for slot, tag in enumerate(self.tags):
            if tag.valid and tag.key == key:
                return slot
        return None

    def touch(self, slot):
        self.recency.remove(slot)
        self.recency.append(slot)

    def victim(self):
        for slot, tag in enumerate(self.tags):
            if not tag.valid:
                return slot
        return self.recency[0]

    def request(self, write, address, data):
        address &= K.ADDR_MASK
        self.issued.append(Request(write, address, data))
        if write:
            self.l2[address] = data
        else:
            return self.l2.get(address, 0)
        return 0

    def write_tile(self, tile, address):
        for b, beat in enumerate(tile_to_beats(tile)):
            self.request(1, address + b, beat)

    def write_back(self, slot):
        tag = self.tags[slot]
        self.write_tile(self.tiles[slot], tag.address)
        tag.dirty = False

    def bring_in(self, key, address):
        """Miss: choose a victim, write it back when dirty, fill the tile."""
        slot = self.victim()
        tag = self.tags[slot]
        self.count(K.CNT_TILE_MISSES)
        if tag.valid and tag.dirty:
            self.write_back(slot)
            self.count(K.CNT_EVICTIONS)
        beats = [self.request(0, address + b, 0) for b in range(K.TILE_BEATS)]
        self.tiles[slot] = beats_to_tile(beats)
        self.tags[slot] = Tag(True, False, key, address & K.ADDR_MASK)
        self.touch(slot)
        return slot

    # Quads

    def quad(self, quad):
        # The link accepts nothing while a command is queued
        self.drain()
        self.quads_in += 1
        self.count(K.CNT_QUADS)
        if quad.blend_en:
            self.count(K.CNT_BLENDED)
        key = quad.tile_key
        slot = self.lookup(key)
        if slot is None:
            surface = self.surfaces[quad.surface]
            slot = self.bring_in(key, surface.tile_address(quad.tile_x, quad.tile_y))
        else:
            self.count(K.CNT_TILE_HITS)
            self.touch(slot)
        self.tags[slot].dirty = True
        self.apply_quad(self.tiles[slot][quad.word_index], quad)

    def apply_quad(self, word, quad):
        depth_enable = bool(self.mode & 1)
        blend = bool(quad.blend_en and (self.mode & 2))
        for p in range(K.PIXELS):
            px = p & 1
            py = p >> 1
            z_new = [plane_depth(quad.z0, quad.dzdx, quad.dzdy, px, py, j) for j in range(K.POSITIONS)]
            result = update_pixel(word[p], quad.color[p], quad.cov[p], z_new, quad.z_func,
                                  quad.z_write, quad.color_mask, blend, depth_enable)
            self.count(K.CNT_SAMPLES_FAILED, result.failed)
            self.count(K.CNT_SAMPLES_UNKNOWN, result.unknown)

    # Commands

    def rectangle_tiles(self, rect_min, rect_max):
        x0 = rect_min & 0xFFF
        y0 = (rect_min >> 16) & 0xFFF
        x1 = rect_max & 0xFFF
        y1 = (rect_max >> 16) & 0xFFF
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                yield x, y

    def command(self, op, surface_index):
        """Queue a command with the values it needs, captured now."""
        descriptor = self.surfaces[surface_index].copy()
        self.queue.append((op, surface_index, descriptor, self.rect_min, self.rect_max))

    def drain(self):
        """Carry out the queued commands in order."""
        while self.queue:
            op, surface_index, descriptor, rect_min, rect_max = self.queue.pop(0)
            if op == K.OP_CLEAR:
                self.clear(surface_index, descriptor, rect_min, rect_max)
            elif op == K.OP_FLUSH:
                self.flush()
            elif op == K.OP_RESOLVE:
                self.resolve(surface_index, descriptor, rect_min, rect_max)

    def clear(self, surface_index, descriptor, rect_min, rect_max):
        for x, y in self.rectangle_tiles(rect_min, rect_max):
            cleared = cleared_tile(descriptor.clear_color, descriptor.clear_depth)
            slot = self.lookup((surface_index, y, x))
            if slot is None:
                self.write_tile(cleared, descriptor.tile_address(x, y))
            else:
                self.tiles[slot] = cleared
                self.tags[slot].dirty = True

    def flush(self):
        for slot, tag in enumerate(self.tags):
            if tag.valid and tag.dirty:
                self.write_back(slot)
                if self.flush_counts_evictions:
                    self.count(K.CNT_EVICTIONS)
        for tag in self.tags:
            tag.valid = False
            tag.dirty = False

    def resolve(self, surface_index, descriptor, rect_min, rect_max):
        for x, y in self.rectangle_tiles(rect_min, rect_max):
            key = (surface_index, y, x)
            slot = self.lookup(key)
            if slot is None:
                slot = self.bring_in(key, descriptor.tile_address(x, y))
            else:
                self.touch(slot)
            tile = self.tiles[slot]
            address = descriptor.resolve_address(x, y)
            for row in range(8):
                beat = 0
                for column in range(8):
                    beat |= resolve_pixel(pixel_at(tile, column, row), descriptor.clear_color) << (32 * column)
                self.request(1, address + row, beat)
            self.count(K.CNT_RESOLVED_TILES)

    # Sensor

    def sensor_start(self):
        if not self.sensor_busy and self.sensor_settled:
            self.sensor_busy = True

    def sensor_settle(self):
        """STATUS bit 3 has settled after the release of a core reset."""
        if not self.core_held:
            self.sensor_settled = True

    def sensor_complete(self):
        """A running conversion ends with the temperature code in force now."""
        if self.sensor_busy:
            self.sensor_busy = False
            self.sensor_code = self.temperature & 0x3FF
            self.sensor_valid = True

    # Registers

    def status(self):
        value = 0
        if self.sensor_busy or not self.sensor_settled:
            value |= K.STATUS_SENSOR_BUSY
        if self.sensor_valid:
            value |= K.STATUS_SENSOR_VALID
        return value

    def axi_read(self, addr):
        """(data, resp) of a read."""
        if self.core_held or addr & 3:
            return 0, K.RESP_SLVERR
        self.drain()
        if addr == K.ADDR_ID:
            return K.ID_VALUE, K.RESP_OKAY
        if addr == K.ADDR_STATUS:
            return self.status(), K.RESP_OKAY
        if addr == K.ADDR_MODE:
            return self.mode, K.RESP_OKAY
        if addr == K.ADDR_RECT_MIN:
            return self.rect_min, K.RESP_OKAY
        if addr == K.ADDR_RECT_MAX:
            return self.rect_max, K.RESP_OKAY
        if addr in (K.ADDR_CMD, K.ADDR_COUNTER_CLEAR, K.ADDR_SENSOR_CTRL):
            return 0, K.RESP_OKAY
        if addr == K.ADDR_SENSOR_DATA:
            return self.sensor_code | (int(self.sensor_valid) << 16), K.RESP_OKAY
        if K.ADDR_COUNTER_BASE <= addr < K.ADDR_COUNTER_BASE + 4 * K.COUNTERS:
            return self.counters[(addr - K.ADDR_COUNTER_BASE) // 4], K.RESP_OKAY
        descriptor = decode_surface_register(addr)
        if descriptor is not None:
            surface_index, offset = descriptor
            name = _DESC_MASKS[offset][0]
            return getattr(self.surfaces[surface_index], name), K.RESP_OKAY
        return 0, K.RESP_SLVERR

    def axi_write(self, addr, data, strb):
        """bresp of a write."""
        if self.core_held or addr & 3:
            return K.RESP_SLVERR
        data &= 0xFFFFFFFF
        byte_mask = strobe_mask(strb)
        if addr in _RW_MASKS:
            mask = _RW_MASKS[addr] & byte_mask
            if addr == K.ADDR_MODE:
                self.mode = (self.mode & ~mask) | (data & mask)
            elif addr == K.ADDR_RECT_MIN:
                self.rect_min = (self.rect_min & ~mask) | (data & mask)
            else:
                self.rect_max = (self.rect_max & ~mask) | (data & mask)
            return K.RESP_OKAY
        if addr == K.ADDR_CMD:
            self.command(data & 3, (data >> 4) & 7)
            return K.RESP_OKAY
        if addr == K.ADDR_COUNTER_CLEAR:
            if data & 1:
                self.drain()
                self.counters = [0] * K.COUNTERS
            return K.RESP_OKAY
        if addr == K.ADDR_SENSOR_CTRL:
            if data & 1:
                self.sensor_start()
            return K.RESP_OKAY
        if addr in (K.ADDR_ID, K.ADDR_STATUS, K.ADDR_SENSOR_DATA):
            return K.RESP_OKAY
        if K.ADDR_COUNTER_BASE <= addr < K.ADDR_COUNTER_BASE + 4 * K.COUNTERS:
            return K.RESP_OKAY
        descriptor = decode_surface_register(addr)
        if descriptor is not None:
            surface_index, offset = descriptor
            name, implemented = _DESC_MASKS[offset]
            mask = implemented & byte_mask
            surface = self.surfaces[surface_index]
            setattr(surface, name, (getattr(surface, name) & ~mask) | (data & mask))
            return K.RESP_OKAY
        return K.RESP_SLVERR
