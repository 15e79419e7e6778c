#!/usr/bin/env python3
"""Writes the testbench's case files, tests/cases/<run>.case, from the reference model."""

import argparse
import os
import random
import sys

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, MODEL_DIR)

from ropmodel import CaseWriter, Pixel, Quad, tile_to_beats  # noqa: E402
from ropmodel import constants as K  # noqa: E402
from ropmodel.case import SENSOR_SETTLE_CYCLES as SENSOR_WAIT  # noqa: E402
from ropmodel.tile import cleared_tile  # noqa: E402

GENERATOR = "model/gen_cases.py"

FULL = 0xFFFF
FULL_QUAD = (FULL,) * 4
DEPTH_FAR = 0xFFFFFF

PITCH = 16
WIDE_PITCH = 0xA5C3

# Pixel groups that pass through the blend lanes one after another (16 lanes)
BLEND_GROUPS = 4


# Surface layout in L2: tile images at 0x100000 * (s + 1), resolved tiles at 0x800000 + 0x10000 * s

def surface_base(surface):
    return 0x100000 * (surface + 1)


def resolve_base(surface):
    return 0x800000 + 0x10000 * surface


# Case writing

def new_case(name, seed, **cfg):
    case = CaseWriter(name, GENERATOR)
    case.cfg("seed", seed)
    for key, value in cfg.items():
        case.cfg(key, value)
    return case


def wait_sensor_settled(case):
    """STATUS bit 3 reads 1 for a time after the release of a core reset, the
    power-up reset included, and a sensor start is ignored meanwhile. Where
    STATUS is read or a conversion started before other traffic has taken
    that long, the run waits it out."""
    case.comment("STATUS bit 3 settles after the release of the core reset")
    case.wait(SENSOR_WAIT)


def setup_surface(case, surface, clear_color, clear_depth=DEPTH_FAR, base=None, pitch=PITCH):
    case.descriptor(surface,
                    base=surface_base(surface) if base is None else base,
                    pitch=pitch,
                    clear_color=clear_color,
                    clear_depth=clear_depth,
                    resolve_base=resolve_base(surface))


def clear(case, surface, x0, y0, x1, y1):
    case.waitq()
    case.command(K.OP_CLEAR, surface, (x0, y0, x1, y1))


def flush(case):
    case.waitq()
    case.command(K.OP_FLUSH, 0)


def resolve(case, surface, x0, y0, x1, y1):
    case.waitq()
    case.command(K.OP_RESOLVE, surface, (x0, y0, x1, y1))


def read_status_and_counters(case):
    case.r(K.ADDR_STATUS)
    case.read_counters()


def resident(case, keys):
    return all(case.model.lookup(key) is not None for key in keys)


def hits_only(case, quads):
    """Queue quads that must all hit resident tiles."""
    for quad in quads:
        if case.model.lookup(quad.tile_key) is None:
            raise RuntimeError(f"{case.name}: quad expected to hit {quad.tile_key}")
        if case.q(quad):
            raise RuntimeError(f"{case.name}: tile-hit quad made L2 traffic")


# Quads

def rgba(r, g, b, a):
    return r | (g << 8) | (b << 16) | (a << 24)


def random_color(rng, alpha=None):
    return rgba(rng.randrange(256), rng.randrange(256), rng.randrange(256),
                rng.randrange(256) if alpha is None else alpha)


def random_coverage(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.getrandbits(16)
    if kind == 1:
        return FULL
    if kind == 2:
        return FULL & ~(0xF << (4 * rng.randrange(4)))
    return rng.choice((0x00FF, 0xFF00, 0x0F0F, 0xF0F0, 0x3333, 0xCCCC, 0x000F, 0x1111))


def make_quad(surface, tile_x, tile_y, word, **fields):
    values = dict(surface=surface, tile_x=tile_x, tile_y=tile_y, qx=word % 4, qy=word // 4,
                  z_func=K.Z_ALWAYS, z_write=1, color_mask=0xF, blend_en=0, cov=FULL_QUAD)
    values.update(fields)
    return Quad(**values)


def random_plane(rng, low=0x100000, high=0xE00000, slope=0x4000):
    return dict(z0=rng.randrange(low, high), dzdx=rng.randrange(-slope, slope + 1),
                dzdy=rng.randrange(-slope, slope + 1))


def opaque_quad(rng, surface, tile, word, z_func=None, coverage=None, **fields):
    values = dict(color=tuple(random_color(rng, 0xFF) for _ in range(4)),
                  z_func=rng.choice((K.Z_LESS, K.Z_LEQUAL, K.Z_ALWAYS)) if z_func is None else z_func,
                  cov=coverage if coverage is not None else FULL_QUAD)
    values.update(random_plane(rng))
    values.update(fields)
    return make_quad(surface, tile[0], tile[1], word, **values)


def blended_quad(rng, surface, tile, word, coverage=None, **fields):
    alpha = rng.randrange(0x20, 0xE0)
    values = dict(color=tuple(random_color(rng, alpha) for _ in range(4)), blend_en=1, z_write=0,
                  z_func=rng.choice((K.Z_LESS, K.Z_LEQUAL, K.Z_ALWAYS)),
                  cov=coverage if coverage is not None else FULL_QUAD)
    values.update(random_plane(rng))
    values.update(fields)
    return make_quad(surface, tile[0], tile[1], word, **values)


def mixed_quad(rng, surface, tile, word):
    """One quad of ordinary traffic: opaque, partial, blended, masked or depth-only."""
    choice = rng.random()
    coverage = tuple(random_coverage(rng) for _ in range(4))
    if choice < 0.45:
        return opaque_quad(rng, surface, tile, word)
    if choice < 0.65:
        return opaque_quad(rng, surface, tile, word, coverage=coverage)
    if choice < 0.85:
        return blended_quad(rng, surface, tile, word, coverage=coverage)
    if choice < 0.93:
        return opaque_quad(rng, surface, tile, word, coverage=coverage,
                           color_mask=rng.choice((0x1, 0x3, 0x7, 0x8, 0xE)))
    return opaque_quad(rng, surface, tile, word, coverage=coverage, color_mask=0,
                       z_func=rng.choice((K.Z_LESS, K.Z_GREATER, K.Z_ALWAYS)))


# Triangle rasterization, 16 samples per pixel, for realistic coverage

def rasterize(rng, surface, region, blend, z_func, color_mask=0xF, z_write=1):
    """Quads of one random triangle inside region (x0, y0, x1, y1) in pixels,
    in tile order, then quad order inside the tile."""
    x_low, y_low, x_high, y_high = region
    size = rng.randrange(6, 28)
    cx = rng.randrange(x_low * 16, x_high * 16)
    cy = rng.randrange(y_low * 16, y_high * 16)
    vertices = []
    for _ in range(3):
        vx = min(max(cx + rng.randrange(-size * 16, size * 16), x_low * 16), x_high * 16 - 1)
        vy = min(max(cy + rng.randrange(-size * 16, size * 16), y_low * 16), y_high * 16 - 1)
        vertices.append((vx, vy))
    (ax, ay), (bx, by), (qx, qy) = vertices
    area = (bx - ax) * (qy - ay) - (by - ay) * (qx - ax)
    if area == 0:
        return []
    if area < 0:
        vertices[1], vertices[2] = vertices[2], vertices[1]
    edges = [(vertices[k], vertices[(k + 1) % 3]) for k in range(3)]

    # depth plane in units per pixel through three vertex depths
    depths = [rng.randrange(0x080000, 0xF80000) for _ in range(3)]
    (x0, y0), (x1, y1), (x2, y2) = [(vx / 16, vy / 16) for vx, vy in vertices]
    det = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    dzdx = ((depths[1] - depths[0]) * (y2 - y0) - (depths[2] - depths[0]) * (y1 - y0)) / det
    dzdy = ((depths[2] - depths[0]) * (x1 - x0) - (depths[1] - depths[0]) * (x2 - x0)) / det
    dzdx = max(-0x800000, min(0x7FFFFF, round(dzdx)))
    dzdy = max(-0x800000, min(0x7FFFFF, round(dzdy)))

    alpha = rng.randrange(0x30, 0xF0) if blend else 0xFF
    base_color = random_color(rng, alpha)

    def inside(sx, sy):
        for (ex0, ey0), (ex1, ey1) in edges:
            if (ex1 - ex0) * (sy - ey0) - (ey1 - ey0) * (sx - ex0) < 0:
                return False
        return True

    min_x = min(v[0] for v in vertices) // 16
    max_x = max(v[0] for v in vertices) // 16
    min_y = min(v[1] for v in vertices) // 16
    max_y = max(v[1] for v in vertices) // 16
    quads = []
    for tile_y in range(min_y // 8, max_y // 8 + 1):
        for tile_x in range(min_x // 8, max_x // 8 + 1):
            for word in range(16):
                origin_x = 8 * tile_x + 2 * (word % 4)
                origin_y = 8 * tile_y + 2 * (word // 4)
                coverage = []
                colors = []
                for p in range(4):
                    pixel_x = origin_x + (p & 1)
                    pixel_y = origin_y + (p >> 1)
                    mask = 0
                    for i in range(16):
                        if inside(16 * pixel_x + K.SAMPLE_X[i], 16 * pixel_y + K.SAMPLE_Y[i]):
                            mask |= 1 << i
                    coverage.append(mask)
                    shade = (pixel_x * 5 + pixel_y * 3) & 0x1F
                    colors.append((base_color & 0xFF000000) |
                                  ((((base_color & 0xFF) + shade) & 0xFF)) |
                                  (base_color & 0x00FFFF00))
                if not any(coverage):
                    continue
                z0 = depths[0] + dzdx * (origin_x - x0) + dzdy * (origin_y - y0)
                z0 = max(0, min(DEPTH_FAR, round(z0)))
                quads.append(make_quad(surface, tile_x, tile_y, word, color=tuple(colors),
                                       cov=tuple(coverage), z0=z0, dzdx=dzdx, dzdy=dzdy,
                                       blend_en=int(blend), z_func=z_func, z_write=z_write,
                                       color_mask=color_mask))
    return quads


# Runs

def run_workload():
    """Mixed traffic for power: triangles binned over sixteen tiles, with
    configuration, counter, sensor and command traffic between draws."""
    rng = random.Random(101)
    case = new_case("workload", 101, l2_req_ready_pct=90, l2_fill_gap=1, frag_gap_pct=5)
    case.r(K.ADDR_ID)
    setup_surface(case, 0, rgba(0x20, 0x30, 0x40, 0xFF), 0xFFFFFF)
    setup_surface(case, 1, rgba(0, 0, 0, 0), 0x800000)
    case.w(K.ADDR_MODE, 0x3)
    clear(case, 0, 0, 0, 3, 3)
    clear(case, 1, 0, 0, 0, 0)
    case.wait_idle()

    # bins of 2x2 tiles visited in turn: four tiles resident per bin, so every
    # bin change misses and evicts dirty tiles
    bins = [(0, 0), (2, 0), (0, 2), (2, 2)]
    draws = 0
    while case.quads < 3300:
        draws += 1
        bin_x, bin_y = bins[(draws // 30) % len(bins)]
        if draws % 7 == 0:
            surface = 1
            region = (0, 0, 8, 8)
        else:
            surface = 0
            region = (8 * bin_x, 8 * bin_y, 8 * bin_x + 16, 8 * bin_y + 16)
        kind = rng.random()
        if kind < 0.55:
            quads = rasterize(rng, surface, region, False, rng.choice((K.Z_LESS, K.Z_LEQUAL)))
        elif kind < 0.8:
            quads = rasterize(rng, surface, region, True, K.Z_LESS, z_write=0)
        elif kind < 0.9:
            quads = rasterize(rng, surface, region, False, K.Z_LESS, color_mask=rng.choice((0x7, 0x8)))
        else:
            tile = (region[0] // 8 + rng.randrange(region[2] // 8 - region[0] // 8),
                    region[1] // 8 + rng.randrange(region[3] // 8 - region[1] // 8))
            quads = [mixed_quad(rng, surface, tile, rng.randrange(16)) for _ in range(rng.randrange(8, 40))]
        for quad in quads:
            case.q(quad)

        # configuration, sensor and command traffic between draws
        if draws == 6:
            case.temp(0x1C4)
            case.w(K.ADDR_SENSOR_CTRL, 1)
        if draws == 14:
            case.wait_idle()
            case.wait(SENSOR_WAIT)
            case.r(K.ADDR_SENSOR_DATA)
            read_status_and_counters(case)
            case.r(K.ADDR_MODE)
            case.r(K.surface_addr(0, K.DESC_BASE))
        if draws == 30:
            resolve(case, 0, 1, 1, 2, 2)
        if draws == 40:
            clear(case, 0, 2, 2, 3, 3)
        if draws == 52:
            flush(case)
            case.wait_idle()
            case.read_counters()
            case.w(K.ADDR_COUNTER_CLEAR, 1)
        if draws == 60:
            case.wait_idle()
            case.w(K.ADDR_MODE, 0x1)
        if draws == 64:
            case.wait_idle()
            case.w(K.ADDR_MODE, 0x3)

    resolve(case, 0, bin_x, bin_y, bin_x + 2, bin_y + 1)
    resolve(case, 1, 0, 0, 0, 0)
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case



def fill_tiles(case, rng, surface, tiles):
    """One depth-only quad to each tile so that it is resident."""
    for tile in tiles:
        case.q(make_quad(surface, tile[0], tile[1], rng.randrange(16), z_func=K.Z_NEVER, color_mask=0))


def run_streams():
    """Tile-hit streams for the throughput and latency figures."""
    rng = random.Random(202)
    case = new_case("streams", 202)
    setup_surface(case, 0, rgba(0x10, 0x10, 0x10, 0xFF), 0xFFFFFF)
    tiles = [(x, y) for y in range(2) for x in range(4)]
    clear(case, 0, 0, 0, 3, 1)
    fill_tiles(case, rng, 0, tiles)
    case.wait_idle()
    addresses = [(tile, word) for tile in tiles for word in range(16)]
    keys = [(0, tile[1], tile[0]) for tile in tiles]

    def opaque(address):
        tile, word = address
        coverage = FULL_QUAD if rng.random() < 0.8 else tuple(random_coverage(rng) for _ in range(4))
        return opaque_quad(rng, 0, tile, word, coverage=coverage)

    # distinct addresses
    case.comment("stream a: distinct addresses")
    case.measure("opaque_window")
    order = list(addresses)
    stream = []
    while len(stream) < 1100:
        rng.shuffle(order)
        stream.extend(order)
    quads = []
    previous = None
    for address in stream[:1100]:
        if address == previous:
            continue
        quads.append(opaque(address))
        previous = address
    hits_only(case, quads)
    case.wait_idle()

    # every quad to the address before it
    case.comment("stream b: every quad to the same address as the one before")
    case.measure("opaque_window")
    address = rng.choice(addresses)
    hits_only(case, [opaque(address) for _ in range(1100)])
    case.wait_idle()

    # same-address spacings 1 to 12
    case.comment("stream c: same-address spacings 1 to 12")
    case.measure("opaque_window")
    quads = []
    for spacing in range(1, 13):
        group = rng.sample(addresses, spacing)
        for k in range(92):
            quads.append(opaque(group[k % spacing]))
    hits_only(case, quads)
    case.wait_idle()

    # blended stream
    case.comment("blended stream")
    case.measure("blend_rate")
    quads = []
    for k in range(300):
        address = addresses[(7 * k) % len(addresses)] if k % 3 else addresses[k % 5]
        tile, word = address
        coverage = FULL_QUAD if k % 4 else tuple(random_coverage(rng) for _ in range(4))
        quads.append(blended_quad(rng, 0, tile, word, coverage=coverage))
    hits_only(case, quads)
    case.wait_idle()

    # single quads into an idle pipeline
    case.comment("latency: one opaque and one blended quad into an idle pipeline")
    # The depth test passes so that each quad writes and its latency can be seen
    case.measure("latency")
    hits_only(case, [opaque_quad(rng, 0, addresses[3][0], addresses[3][1], z_func=K.Z_ALWAYS)])
    case.wait_idle()
    case.measure("latency")
    hits_only(case, [blended_quad(rng, 0, addresses[3][0], addresses[3][1], z_func=K.Z_ALWAYS)])
    case.wait_idle()
    assert resident(case, keys)

    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def pair_quads(rng, kind, relation, z_func, tile, word, partial):
    """Leader and follower to one address; the leader writes depth everywhere it covers."""
    plane = random_plane(rng, 0x300000, 0x500000, 0x800)
    leader_cov = FULL_QUAD if not partial else tuple(random_coverage(rng) | 0x1 for _ in range(4))
    if kind[0] == "O":
        leader = opaque_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS, **plane, cov=leader_cov)
    else:
        leader = blended_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS, z_write=1, cov=leader_cov, **plane)
    shift = {"nearer": -0x10000, "farther": 0x10000, "equal": 0}[relation]
    follower_plane = dict(plane, z0=plane["z0"] + shift)
    follower_cov = FULL_QUAD if rng.random() < 0.5 else tuple(random_coverage(rng) for _ in range(4))
    if kind[1] == "O":
        follower = opaque_quad(rng, 0, tile, word, z_func=z_func, cov=follower_cov, **follower_plane)
    else:
        follower = blended_quad(rng, 0, tile, word, z_func=z_func, z_write=1, cov=follower_cov,
                                **follower_plane)
    return leader, follower


def warm_tiles(case, rng, tiles):
    fill_tiles(case, rng, 0, tiles)
    case.wait_idle()


def run_same_address():
    """Quads to one address at spacings 1 to 12, every depth function, both orders."""
    rng = random.Random(303)
    case = new_case("same_address", 303)
    setup_surface(case, 0, rgba(0x40, 0x40, 0x40, 0xFF), 0x800000)
    tiles = [(x, y) for y in range(2) for x in range(4)]
    clear(case, 0, 0, 0, 3, 1)
    warm_tiles(case, rng, tiles)
    addresses = [(tile, word) for tile in tiles for word in range(16)]
    combos = [(relation, z_func) for relation in ("nearer", "farther", "equal") for z_func in range(8)]
    used = 0
    rounds = 0

    def next_addresses(count):
        """Fresh addresses; once all have been used, the results are made
        visible (resolve, and every third time a flush) and the tiles cleared."""
        nonlocal used, rounds
        if used + count > len(addresses):
            rounds += 1
            resolve(case, 0, 0, 0, 3, 1)
            if rounds % 3 == 0:
                flush(case)
                case.wait_idle()
                warm_tiles(case, rng, tiles)
            clear(case, 0, 0, 0, 3, 1)
            case.wait_idle()
            used = 0
        chosen = addresses[used:used + count]
        used += count
        return chosen

    # interleaved pairs: s leaders, then s followers, so each follower is s quads behind
    for kind in ("OO", "BB", "OB", "BO"):
        case.comment(f"pairs {kind}: leader then follower at spacings 1 to 12")
        kind_combos = combos if kind in ("OO", "BB") else \
            [(("nearer", "farther", "equal")[z_func % 3], z_func) for z_func in range(8)]
        for spacing in range(1, 13):
            combo_index = 0
            while combo_index < len(kind_combos):
                group = next_addresses(spacing)
                pairs = []
                for tile, word in group:
                    relation, z_func = kind_combos[combo_index % len(kind_combos)]
                    combo_index += 1
                    pairs.append(pair_quads(rng, kind, relation, z_func, tile, word,
                                            partial=combo_index % 3 == 0))
                hits_only(case, [leader for leader, _ in pairs] + [follower for _, follower in pairs])
            case.waitq()

    # blend then opaque, partial coverage, with opaque fillers between
    case.comment("blend then opaque and blend then blend, partial coverage, spacings 1 to 5")
    patterns = [(0x00FF, 0x0FF0), (0xFFFF, 0x000F), (0x0F0F, 0x00FF), (0xF00F, 0x0FF0),
                (0x3333, 0x1111), (0xFFF0, 0xFF00)]
    for follower_blends in (False, True):
        for spacing in range(1, 6):
            for leader_cov, follower_cov in patterns:
                (tile, word), = next_addresses(1)
                leader = blended_quad(rng, 0, tile, word, coverage=(leader_cov,) * 4, z_func=K.Z_ALWAYS)
                if follower_blends:
                    follower = blended_quad(rng, 0, tile, word, coverage=(follower_cov,) * 4,
                                            z_func=K.Z_ALWAYS)
                else:
                    follower = opaque_quad(rng, 0, tile, word, coverage=(follower_cov,) * 4,
                                           z_func=K.Z_ALWAYS)
                fillers = []
                for _ in range(spacing - 1):
                    (filler_tile, filler_word), = next_addresses(1)
                    fillers.append(opaque_quad(rng, 0, filler_tile, filler_word))
                hits_only(case, [leader] + fillers + [follower])

    # Results so far go out before the groups below reuse the tiles
    resolve(case, 0, 0, 0, 3, 1)
    flush(case)
    case.wait_idle()
    warm_tiles(case, rng, tiles)
    same_word_groups(case, rng, tiles)

    resolve(case, 0, 0, 0, 3, 1)
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def same_word_groups(case, rng, tiles):
    """A keep-mode quad that reads a word while an older quad's write to it
    is still in the pipeline, with other words of the tile between them.

    Each group has its own word X (words 0 to 3 of a tile), which nothing
    later in the run overwrites, so the final resolve and flush show every
    group's result. Other quads go to words 4 to 15 of the same tile. A group
    whose first keep-mode quad could follow the previous group's last one
    too closely starts with three replace-mode quads, so that the keep-mode
    issue rule stalls nothing inside the group and issue spacing equals
    acceptance spacing.
    """
    groups = iter([(tile, word) for word in range(4) for tile in tiles])
    filler_words = list(range(4, 16))

    def fillers(tile, count):
        words = rng.sample(filler_words, count)
        return [opaque_quad(rng, 0, tile, word,
                            coverage=FULL_QUAD if rng.random() < 0.5 else
                            tuple(random_coverage(rng) for _ in range(4)))
                for word in words]

    def blended_filler(tile, word):
        return blended_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS)

    def leader_opaque(tile, word):
        return opaque_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS)

    def leader_blended(tile, word):
        return blended_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS, z_write=1)

    def follower_blended(tile, word):
        return blended_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS)

    def follower_partial(tile, word):
        coverage = (0x00FF, 0xF0F0, 0x3C3C, 0x8001)
        return opaque_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS, coverage=coverage)

    def follower_masked(tile, word):
        return opaque_quad(rng, 0, tile, word, z_func=K.Z_ALWAYS, color_mask=0x5)

    # Leader to X, k - 1 replace-mode quads to other words, follower to X
    for leader_kind, leader in (("opaque", leader_opaque), ("blended", leader_blended)):
        case.comment(f"{leader_kind} leader to word X, k - 1 opaque quads to other words of the tile, "
                     f"then a blended quad to X at spacing k = 4 to 10. Every pixel blends over the "
                     f"leader's color")
        for spacing in range(4, 11):
            tile, word = next(groups)
            padding = fillers(tile, 3) if leader_kind == "blended" else []
            hits_only(case, padding + [leader(tile, word)] + fillers(tile, spacing - 1) +
                      [follower_blended(tile, word)])

    # The order of the second review: five replace-mode quads, three blended
    # quads, then N. The keep-mode issue rule spreads the blended quads four
    # cycles apart, so N issues 15 (replace mode) or 18 (keep mode) cycles
    # after A with 16 lanes.
    for name, follower in (("opaque with partial coverage", follower_partial),
                           ("blended", follower_blended),
                           ("opaque with a partial color_mask", follower_masked)):
        case.comment(f"opaque A to X, five opaque and three blended quads to other words, "
                     f"N to X {name}: N sees A's result")
        tile, word = next(groups)
        others = fillers(tile, 11)
        hits_only(case, others[:3] + [leader_opaque(tile, word)] + others[3:8] +
                  [blended_filler(tile, other.word_index) for other in others[8:11]] +
                  [follower(tile, word)])

    # The same with the blended quads at 1 and 5, so that the rule stalls
    # nothing and N issues exactly 9 cycles after A
    for name, follower in (("opaque with partial coverage", follower_partial),
                           ("blended", follower_blended),
                           ("opaque with a partial color_mask", follower_masked)):
        case.comment(f"opaque A to X, blended quads to other words 1 and 5 after it, opaque quads "
                     f"between, N to X {name} 9 after A")
        tile, word = next(groups)
        others = fillers(tile, 11)
        blended = [blended_filler(tile, other.word_index) for other in others[3:5]]
        hits_only(case, others[:3] + [leader_opaque(tile, word), blended[0]] + others[5:8] +
                  [blended[1]] + others[8:11] + [follower(tile, word)])

    # The copy of group g is taken at the keep-mode quad's M edge and read
    # g + 1 cycles later, so the writes of the quads 7 - g to 7 ahead of it
    # reach the copy only through its own address compare. The quad right
    # after it goes to another word, so the RD register then holds a
    # different address.
    for group in range(BLEND_GROUPS):
        for repeat in range(2):
            case.comment(f"{group + 1} opaque quads to X, {6 - group} to other words, a blended quad "
                         f"to X, one to another word: group {group} blends over the last write to X")
            tile, word = next(groups)
            writers = [leader_opaque(tile, word) for _ in range(group + 1)]
            hits_only(case, writers + fillers(tile, 6 - group) + [follower_blended(tile, word)] +
                      fillers(tile, 1))


def split_pixel_image(rng):
    """A tile image with unknown codes 4 to 7 among slot pointers."""
    tile = cleared_tile(rgba(0x80, 0x80, 0x80, 0xFF), 0x600000)
    for q, word in enumerate(tile):
        for p, pixel in enumerate(word):
            kind = (q * 4 + p) % 5
            if kind == 0:
                pixel.ptr = [4 + (i % 4) for i in range(16)]
            elif kind == 1:
                pixel.ptr = [5] * 8 + [0] * 8
            elif kind == 2:
                pixel.ptr = [rng.choice((0, 1, 2, 5, 6, 7)) for _ in range(16)]
            elif kind == 3:
                pixel.ptr = [0] * 4 + [1] * 4 + [2] * 4 + [7] * 4
            else:
                pixel.ptr = [rng.randrange(4) for _ in range(16)]
            pixel.color = [random_color(rng) for _ in range(4)]
            pixel.depth = [rng.randrange(0x400000, 0x800000) for _ in range(4)]
    return tile


def run_pointer_cases():
    """Pointer-update patterns of the design review, made visible at the L2 port."""
    rng = random.Random(404)
    case = new_case("pointer_cases", 404)
    white = 0xFFFFFFFF
    black = 0x00000000

    # tile (6, 0) of surface 0 starts from an L2 image with unknown codes
    unknown_tile = split_pixel_image(rng)
    unknown_address = surface_base(0) + 6 * K.TILE_BEATS
    for b, beat in enumerate(tile_to_beats(unknown_tile)):
        if beat:
            case.l2(unknown_address + b, beat)

    setup_surface(case, 0, black, 0xFFFFFF)
    tiles = [(x, 0) for x in range(6)]
    clear(case, 0, 0, 0, 5, 0)
    fill_tiles(case, rng, 0, tiles + [(6, 0)])
    case.wait_idle()
    slots = iter([(tile, word) for tile in tiles for word in range(16)])
    filler_slots = [((7, 0), word) for word in range(16)]
    clear(case, 0, 7, 0, 7, 0)
    fill_tiles(case, rng, 0, [(7, 0)])
    case.wait_idle()

    def quad_at(address, **fields):
        tile, word = address
        return make_quad(0, tile[0], tile[1], word, **fields)

    c0 = rgba(0xFF, 0, 0, 0xFF)
    c1 = rgba(0, 0xFF, 0, 0xFF)
    c2 = rgba(0, 0, 0xFF, 0xFF)
    c3 = rgba(0xFF, 0xFF, 0, 0xFF)
    src = rgba(0, 0, 0xFF, 0x80)
    plane = dict(z0=0x400000, dzdx=0x100, dzdy=0x80)
    near = dict(z0=0x200000, dzdx=0, dzdy=0)
    position_0 = sum(1 << i for i in range(16) if K.NEAREST_POSITION[i] == 0)

    def split_0_7_8_15(address):
        return quad_at(address, color=(c1,) * 4, cov=(0xFF00,) * 4, **plane)

    def four_slots(address):
        return [quad_at(address, color=(c,) * 4, cov=(mask,) * 4, **plane)
                for c, mask in ((c1, 0x00F0), (c2, 0x0F00), (c3, 0xF000))]

    patterns = {
        "samples 0-7 on slot 0, 8-15 on slot 1, blended quad covers 4-15":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane), split_0_7_8_15(a),
                       quad_at(a, color=(src,) * 4, cov=(0xFFF0,) * 4, blend_en=1, z_write=0, **near)],
        "same, blended quad covers 4-11":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane), split_0_7_8_15(a),
                       quad_at(a, color=(src,) * 4, cov=(0x0FF0,) * 4, blend_en=1, z_write=0, **near)],
        "four slots in use, blended quad shares slot 0: no free slot":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane)] + four_slots(a) +
                      [quad_at(a, color=(src,) * 4, cov=(0x00F3,) * 4, blend_en=1, z_write=0, **near)],
        "four slots in use, opaque quad on one sample of each: no free slot":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane)] + four_slots(a) +
                      [quad_at(a, color=(white,) * 4, cov=(0x1111,) * 4, **near)],
        "partial color_mask across two slots":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane), split_0_7_8_15(a),
                       quad_at(a, color=(rgba(0x11, 0x22, 0x33, 0x44),) * 4, cov=(0x0FF0,) * 4,
                               color_mask=0x4, **near)],
        "transparent quad with z_write off, then coplanar EQUAL":
            lambda a: [quad_at(a, color=(c0,) * 4, z_func=K.Z_LESS, **plane),
                       quad_at(a, color=(src,) * 4, cov=(position_0,) * 4, blend_en=1, z_write=0,
                               z_func=K.Z_LESS, **near),
                       quad_at(a, color=(c2,) * 4, z_func=K.Z_EQUAL, **plane)],
        "depth-only quad on shared slots, then EQUAL on its plane":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane), split_0_7_8_15(a),
                       quad_at(a, color=(white,) * 4, cov=(0x0FFF,) * 4, color_mask=0, **near),
                       quad_at(a, color=(c3,) * 4, cov=(0x0FF0,) * 4, z_func=K.Z_EQUAL, **near)],
        "four samples white on a slot, twelve black":
            lambda a: [quad_at(a, color=(black,) * 4, **plane),
                       quad_at(a, color=(white,) * 4, cov=(0x000F,) * 4, **plane)],
        "four samples on each slot, slot 0 white, depth-only quad passes on three of slot 0's "
        "samples: resolves to 4 x 255 / 16 = 64, not 20":
            lambda a: [quad_at(a, color=(white,) * 4, **plane)] +
                      [quad_at(a, color=(black,) * 4, cov=(mask,) * 4, **plane)
                       for mask in (0x00F0, 0x0F00, 0xF000)] +
                      [quad_at(a, color=(black,) * 4, cov=(0x0007,) * 4, color_mask=0,
                               z_func=K.Z_LESS, **near)],
        "samples 0-7 on slot 0, 8-15 on slot 1, depth-only quad over 4-11 uses no slot, "
        "then a blended quad over 0-3 and 8-11 takes free slots 2 and 3":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane), split_0_7_8_15(a),
                       quad_at(a, color=(white,) * 4, cov=(0x0FF0,) * 4, color_mask=0,
                               z_func=K.Z_LESS, **near),
                       quad_at(a, color=(src,) * 4, cov=(0x0F0F,) * 4, blend_en=1, z_write=0)],
        "partial coverage opaque then blended over both slots":
            lambda a: [quad_at(a, color=(c0,) * 4, **plane),
                       quad_at(a, color=(c1,) * 4, cov=(0x5A5A,) * 4, **plane),
                       quad_at(a, color=(src,) * 4, blend_en=1, z_write=0, z_func=K.Z_LEQUAL, **plane)],
    }

    filler_index = 0
    for spacing in (1, 3, 11):
        for name, build in patterns.items():
            case.comment(f"{name}, spacing {spacing}")
            quads = []
            for quad in build(next(slots)):
                quads.append(quad)
                for _ in range(spacing - 1):
                    quads.append(opaque_quad(rng, 0, *filler_slots[filler_index % 16]))
                    filler_index += 1
            hits_only(case, quads)
        case.waitq()

    # quads over the tile filled with unknown codes
    case.comment("tile filled from L2 with unknown codes 4 to 7")
    for word in range(16):
        tile = (6, 0)
        if word % 3 == 0:
            quad = opaque_quad(rng, 0, tile, word, coverage=(0x00FF, 0xFF00, 0x0F0F, 0xFFFF), z_func=K.Z_ALWAYS)
        elif word % 3 == 1:
            quad = blended_quad(rng, 0, tile, word, coverage=(0xFFFF, 0x00FF, 0xF0F0, 0x0001), z_func=K.Z_ALWAYS)
        else:
            continue
        hits_only(case, [quad])

    # modes: blend disabled, depth test disabled
    case.wait_idle()
    case.w(K.ADDR_MODE, 0x1)
    case.comment("blend enable off: blended quads replace")
    hits_only(case, [blended_quad(rng, 0, *next(slots), coverage=(0x0FF0,) * 4) for _ in range(4)])
    case.wait_idle()
    case.w(K.ADDR_MODE, 0x2)
    case.comment("depth test off: every sample passes, no depth written")
    hits_only(case, [opaque_quad(rng, 0, *next(slots), z_func=K.Z_NEVER, coverage=(0xF0F0,) * 4)
                     for _ in range(4)])
    case.wait_idle()
    case.w(K.ADDR_MODE, 0x3)
    read_status_and_counters(case)

    resolve(case, 0, 0, 0, 7, 0)
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def random_tile_image(rng):
    tile = cleared_tile(0, 0)
    for word in tile:
        for p in range(4):
            word[p] = Pixel([rng.choice((0, 0, 0, 1, 2, 3, 4, 6)) for _ in range(16)],
                            [random_color(rng) for _ in range(4)],
                            [rng.randrange(0x200000, 0xF00000) for _ in range(4)])
    return tile


def run_misses():
    """Misses under L2 backpressure, all eight tiles dirty, victims with quads in flight."""
    rng = random.Random(505)
    case = new_case("misses", 505, l2_req_ready_pct=60, l2_fill_gap=3)

    # L2 images of four tiles, and of the tile of surface 2 whose address wraps
    for x in range(4):
        for b, beat in enumerate(tile_to_beats(random_tile_image(rng))):
            case.l2(surface_base(0) + (1 * PITCH + x) * K.TILE_BEATS + b, beat)
    wrap_base = 0xFFFFFFE0
    for b, beat in enumerate(tile_to_beats(random_tile_image(rng))):
        case.l2(wrap_base + b, beat)

    setup_surface(case, 0, rgba(0x30, 0x20, 0x10, 0xFF), 0xC00000)
    setup_surface(case, 1, rgba(0x00, 0x00, 0x80, 0xFF), 0xFFFFFF)
    setup_surface(case, 2, rgba(0x55, 0x55, 0x55, 0x55), 0x800000, base=wrap_base, pitch=2)
    setup_surface(case, 3, rgba(0x11, 0x22, 0x33, 0x44), 0x700000, base=0x10, pitch=0xFFFF)
    clear(case, 0, 0, 0, 7, 0)
    case.wait_idle()

    def burst(surface, tile, count):
        for _ in range(count):
            case.q(mixed_quad(rng, surface, tile, rng.randrange(16)))

    # eight tiles filled and dirty, then misses that evict them
    case.comment("all eight tiles dirty, then misses that evict them")
    for x in range(8):
        burst(0, (x, 0), 12)
    for x in list(range(4)) + list(range(8, 12)):
        burst(0, (x, 1), 20)
    case.wait_idle()
    read_status_and_counters(case)

    # victim with quads in flight: one quad to each resident tile, least
    # recently used first, then a quad to a new tile, whose victim is the tile
    # of the quad eight places before it
    case.comment("victim chosen while its quads are in flight")
    for round_index in range(8):
        group = [case.model.tags[slot].key for slot in case.model.recency]
        for surface, tile_y, tile_x in group:
            case.q(opaque_quad(rng, surface, (tile_x, tile_y), rng.randrange(16)))
        case.q(opaque_quad(rng, 0, (round_index, 2), rng.randrange(16)))
    case.wait_idle()

    # The victim's quad is the ninth quad before the miss, accepted 8 cycles
    # earlier, so it is still in the pipeline when the miss chooses its victim.
    # It writes word 0, which the eviction reads first.
    case.comment("eight tiles filled, back-to-back quads to T0 to T7, then a ninth tile: "
                 "the victim T0 is written back with its last quad's update")
    case.cfg("l2_req_ready_pct", 100)
    case.cfg("l2_fill_gap", 0)
    flush(case)
    case.wait_idle()
    fill_tiles(case, rng, 0, [(x, 5) for x in range(8)])
    case.wait_idle()
    victim_quads = (
        ("opaque", lambda tile: opaque_quad(rng, 0, tile, 0, z_func=K.Z_ALWAYS)),
        ("blended", lambda tile: blended_quad(rng, 0, tile, 0, z_func=K.Z_ALWAYS)),
        ("partial color_mask", lambda tile: opaque_quad(rng, 0, tile, 0, z_func=K.Z_ALWAYS, color_mask=0x6)),
    )
    for round_index, (name, victim_quad) in enumerate(victim_quads):
        case.comment(f"victim's last quad {name}")
        order = [case.model.tags[slot].key for slot in case.model.recency]
        victim_key = order[0]
        case.q(victim_quad((victim_key[2], victim_key[1])))
        for surface, tile_y, tile_x in order[1:]:
            case.q(opaque_quad(rng, surface, (tile_x, tile_y), rng.randrange(1, 16), z_func=K.Z_ALWAYS))
        case.q(opaque_quad(rng, 0, (8 + round_index, 5), rng.randrange(16)))
        assert case.model.lookup(victim_key) is None
        case.wait_idle()
    case.cfg("l2_req_ready_pct", 60)
    case.cfg("l2_fill_gap", 3)

    # tile addresses that wrap modulo 2^32, and other surfaces
    case.comment("tile address wraps modulo 2^32")
    burst(2, (0, 0), 30)
    burst(3, (0xFFF, 0xFFF), 30)
    burst(1, (3, 2), 20)
    case.wait_idle()
    read_status_and_counters(case)

    # random traffic in bursts over twelve tiles
    case.comment("bursts over twelve tiles")
    tiles = [(x, y) for y in range(3) for x in range(4)]
    for _ in range(40):
        burst(0, rng.choice(tiles), rng.randrange(4, 16))
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def run_commands():
    """Commands against quads and against register writes."""
    rng = random.Random(606)
    case = new_case("commands", 606)

    # L2 images at the new tile addresses of surfaces 2 and 4, after their
    # BASE changes below, and at the old address of surface 4's tile (1, 0)
    moved_base_2 = 0x00380000
    moved_base_4 = surface_base(4) + K.TILE_BEATS
    for address in (moved_base_2, surface_base(4) + K.TILE_BEATS, moved_base_4 + K.TILE_BEATS):
        for b, beat in enumerate(tile_to_beats(random_tile_image(rng))):
            case.l2(address + b, beat)

    # L2 image of tile (1, 2) of surface 5, whose PITCH uses both bytes
    wide_base = 0x01000000
    wide_fill = wide_base + (2 * WIDE_PITCH + 1) * K.TILE_BEATS
    for b, beat in enumerate(tile_to_beats(random_tile_image(random.Random(616)))):
        case.l2(wide_fill + b, beat)

    # L2 images of the tile whose miss waits behind another miss during a
    # descriptor write, at its address before and after the write
    image_rng = random.Random(626)
    for _, _, value, row in DESCRIPTOR_WRITES:
        for address in (tile_address(HELD_BASE, PITCH, (9, row)), moved_tile_address(value, row, (9, row))):
            for b, beat in enumerate(tile_to_beats(random_tile_image(image_rng))):
                case.l2(address + b, beat)

    setup_surface(case, 0, rgba(0x01, 0x02, 0x03, 0x04), 0xFFFFFF)
    setup_surface(case, 1, rgba(0xF0, 0xE0, 0xD0, 0xC0), 0x400000)
    clear(case, 0, 0, 0, 3, 1)
    case.wait_idle()

    # a command while quads are still in the pipeline
    case.comment("resolve written while accepted quads are still in flight")
    for _ in range(60):
        case.q(mixed_quad(rng, 0, (rng.randrange(4), rng.randrange(2)), rng.randrange(16)))
    case.waitq()
    case.command(K.OP_RESOLVE, 0, (0, 0, 3, 1))
    for _ in range(40):
        case.q(mixed_quad(rng, 0, (rng.randrange(4), rng.randrange(2)), rng.randrange(16)))
    case.waitq()
    case.command(K.OP_CLEAR, 0, (1, 0, 2, 1))
    for _ in range(40):
        case.q(mixed_quad(rng, 0, (rng.randrange(4), rng.randrange(2)), rng.randrange(16)))
    case.wait_idle()
    read_status_and_counters(case)

    # register rewrite between queued commands, behind a long flush
    case.comment("clear color A, clear R1, clear color B, clear R2: R1 gets A")
    for x in range(4):
        case.q(mixed_quad(rng, 1, (x, 0), rng.randrange(16)))
    case.waitq()
    case.command(K.OP_FLUSH, 0)
    case.descriptor(0, clear_color=rgba(0xAA, 0xAA, 0xAA, 0xAA), clear_depth=0x111111)
    case.command(K.OP_CLEAR, 0, (4, 0, 5, 0))
    case.descriptor(0, clear_color=rgba(0xBB, 0xBB, 0xBB, 0xBB), clear_depth=0x222222)
    case.command(K.OP_CLEAR, 0, (6, 0, 7, 0))
    case.descriptor(0, clear_color=rgba(0xCC, 0xCC, 0xCC, 0xCC), clear_depth=0x333333)
    case.w(K.ADDR_RECT_MIN, 0)
    case.w(K.ADDR_RECT_MAX, 0)
    case.wait_idle()

    # clear over resident and non-resident tiles
    case.comment("clear of resident and non-resident tiles")
    for x in range(4):
        case.q(mixed_quad(rng, 0, (x, 2), rng.randrange(16)))
    clear(case, 0, 2, 2, 5, 3)
    for x in range(6):
        case.q(mixed_quad(rng, 0, (x, 2), rng.randrange(16)))
    case.wait_idle()

    # resolve of a non-resident tile with a dirty victim
    case.comment("resolve of non-resident tiles")
    for x in range(8):
        case.q(mixed_quad(rng, 1, (x, 1), rng.randrange(16)))
    resolve(case, 0, 0, 0, 1, 1)
    resolve(case, 1, 3, 1, 4, 1)
    case.wait_idle()
    read_status_and_counters(case)

    # flush, descriptor change, quads from the new base
    case.comment("flush, new base and pitch, then quads fill from the new base")
    flush(case)
    case.descriptor(1, base=0x00A00000, pitch=5)
    for x in range(3):
        case.q(mixed_quad(rng, 1, (x, 1), rng.randrange(16)))
    case.wait_idle()

    # empty rectangles, no operation, command with no strobes
    case.comment("empty rectangles and op 0")
    case.waitq()
    case.command(K.OP_CLEAR, 0, (5, 0, 4, 3))
    case.command(K.OP_RESOLVE, 0, (0, 3, 3, 2))
    case.command(K.OP_NONE, 0, (0, 0, 7, 7))
    case.command(K.OP_CLEAR, 1, (6, 6, 6, 6))
    case.w(K.ADDR_CMD, (1 << 4) | K.OP_RESOLVE, 0x0)
    case.wait_idle()

    # queue filled by back-to-back commands
    case.comment("five commands back to back: the fifth waits for a free entry")
    for x in range(8):
        case.q(mixed_quad(rng, 0, (x, 4), rng.randrange(16)))
    case.waitq()
    case.command(K.OP_FLUSH, 0)
    case.command(K.OP_CLEAR, 0, (0, 5, 1, 5))
    case.command(K.OP_RESOLVE, 0, (0, 5, 0, 5))
    case.command(K.OP_CLEAR, 1, (0, 5, 1, 5))
    case.command(K.OP_RESOLVE, 1, (1, 5, 1, 5))
    for _ in range(30):
        case.q(mixed_quad(rng, 0, (rng.randrange(2), 5), rng.randrange(16)))
    flush(case)
    case.wait_idle()

    command_during_miss(case, rng)
    quads_during_cmd_write(case, rng)
    base_change_after_resolve(case, rng, moved_base_4)
    base_change_of_dirty_surface(case, rng, moved_base_2)
    wide_pitch(case, rng, wide_base)

    # The last beats of a FLUSH wait in the L2 output stage, so STATUS must
    # stay busy until the slice has taken them
    case.comment("slow L2 request channel: STATUS busy stays 1 until the last beat of a FLUSH is accepted")
    case.cfg("l2_req_ready_pct", 5)
    case.q(mixed_quad(rng, 0, (3, 9), rng.randrange(16)))
    flush(case)
    case.wait_idle()
    case.cfg("l2_req_ready_pct", 100)

    descriptor_rng = random.Random(636)
    for name, offset, value, row in DESCRIPTOR_WRITES:
        descriptor_write_behind_miss(case, descriptor_rng, name, offset, value, row)
    name, offset, value, row = DESCRIPTOR_WRITES[0]
    descriptor_write_behind_miss(case, descriptor_rng, name, offset, value, row, quads_after=True)

    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def command_during_miss(case, rng):
    """A CMD CLEAR written while an accepted quad's miss is still running.
    The rectangle is written first, so that the quad is the last thing
    accepted before the CMD write and its miss (a dirty eviction and a fill,
    over 136 cycles) is still running when the command is queued."""
    case.comment("eight dirty tiles, so that the misses below evict")
    for x in range(8):
        case.q(mixed_quad(rng, 0, (x, 6), rng.randrange(16)))
    case.wait_idle()

    case.comment("quad to non-resident tile (8, 7), then CMD CLEAR of that tile during its miss: "
                 "the miss traffic, then the clear of the now resident tile, in place")
    case.w(K.ADDR_RECT_MIN, (7 << 16) | 8)
    case.w(K.ADDR_RECT_MAX, (7 << 16) | 8)
    case.q(opaque_quad(rng, 0, (8, 7), 5, z_func=K.Z_ALWAYS))
    case.waitq()
    case.w(K.ADDR_CMD, K.OP_CLEAR)
    case.wait_idle()

    case.comment("quad to non-resident tile (10, 7), then CMD CLEAR of non-resident tile (9, 7) "
                 "during its miss: the miss traffic, then 68 cleared beats")
    case.w(K.ADDR_RECT_MIN, (7 << 16) | 9)
    case.w(K.ADDR_RECT_MAX, (7 << 16) | 9)
    case.q(opaque_quad(rng, 0, (10, 7), 9, z_func=K.Z_ALWAYS))
    case.waitq()
    case.w(K.ADDR_CMD, K.OP_CLEAR)
    case.wait_idle()

    case.comment("flush: tile (8, 7) holds the cleared state, without the quad")
    flush(case)
    case.wait_idle()


# Edges after AWVALID at which the QW quads below are presented. With AW and W
# together the core performs the CMD write on the sixth clk_core edge after
# AWVALID rises, and the link's registered ready still takes a quad on the
# seventh; the range covers every edge of the write.
QW_EDGES = range(1, 13)


def quads_during_cmd_write(case, rng):
    """Quads presented while a CMD write is in progress, whose order against
    the command the specification leaves free. Tiles (0, 11) and (1, 11) of
    surface 0 are resident and tile (2, 11) is not. Each step writes RECT_MIN,
    then CMD op 0 (none) of surface 0 with a quad to tile (1, 11) presented
    from the n-th clk_core edge after AWVALID, for every n of QW_EDGES, so
    that one step offers the quad on the last edge on which the link takes it
    while the command is queued. Op 0 does nothing to tiles, so in either
    order the quad must reach its own tile with no L2 traffic. The command's
    tile is resident ((0, 11)) or not ((2, 11)), so that a quad looked up
    against the command's tile instead of its own is written into the wrong
    slot or misses; the FLUSH at the end writes both resident tiles."""
    case.comment("quads to tiles (0, 11) and (1, 11), so that both are resident")
    case.q(opaque_quad(rng, 0, (0, 11), 0, z_func=K.Z_ALWAYS))
    case.q(opaque_quad(rng, 0, (1, 11), 0, z_func=K.Z_ALWAYS))
    case.wait_idle()
    for command_tile in ((0, 11), (2, 11)):
        case.comment(f"CMD op 0 with RECT_MIN at tile {command_tile}, a quad to tile (1, 11) presented "
                     f"from edge {QW_EDGES[0]} to {QW_EDGES[-1]} after AWVALID: the quad hits its own tile")
        for edge in QW_EDGES:
            case.w(K.ADDR_RECT_MIN, (command_tile[1] << 16) | command_tile[0])
            quad = opaque_quad(rng, 0, (1, 11), rng.randrange(16), z_func=K.Z_ALWAYS)
            if case.q_during_write(quad, edge):
                raise RuntimeError(f"{case.name}: the quad during the CMD write made L2 traffic")
            case.w(K.ADDR_CMD, K.OP_NONE)
            case.wait_idle()
    case.comment("flush: tile (0, 11) without the quads above, tile (1, 11) with them")
    flush(case)
    case.wait_idle()


def base_change_after_resolve(case, rng, moved_base):
    """The legal order for a BASE change after a RESOLVE, which leaves its
    tile resident: RESOLVE, FLUSH, then the change. The new tile (0, 0) lies
    where the old tile (1, 0) was."""
    case.comment("surface 4: RESOLVE (1, 0), FLUSH, BASE += 68, CLEAR (0, 0), quad to (1, 0), FLUSH: "
                 "every request after the change goes to the new addresses")
    setup_surface(case, 4, rgba(0x0F, 0x1E, 0x2D, 0x3C), 0x654321)
    resolve(case, 4, 1, 0, 1, 0)
    flush(case)
    case.w(K.surface_addr(4, K.DESC_BASE), moved_base)
    clear(case, 4, 0, 0, 0, 0)
    case.q(opaque_quad(rng, 4, (1, 0), 6, coverage=(0x0FF0, 0xFFFF, 0x000F, 0x8421)))
    flush(case)
    case.wait_idle()


def base_change_of_dirty_surface(case, rng, moved_base):
    """A dirty resident tile, FLUSH, then a BASE change: the tile is filled
    from the new base, and its eviction and flush write there."""
    case.comment("surface 2: tile (0, 0) resident and dirty, FLUSH, BASE(2) = B, a quad to (0, 0) "
                 "misses and fills from B, its eviction and a later flush write to B")
    setup_surface(case, 2, rgba(0x5A, 0x5A, 0x5A, 0xFF), 0xFFFFFF)
    case.q(opaque_quad(rng, 2, (0, 0), 3))
    flush(case)
    case.w(K.surface_addr(2, K.DESC_BASE), moved_base)
    case.q(opaque_quad(rng, 2, (0, 0), 4, z_func=K.Z_ALWAYS))
    case.waitq()
    for x in range(8):
        case.q(mixed_quad(rng, 0, (x, 8), rng.randrange(16)))
    case.q(blended_quad(rng, 2, (0, 0), 4, z_func=K.Z_ALWAYS))
    flush(case)
    case.wait_idle()


def wide_pitch(case, rng, base):
    """Tile addresses with every byte of PITCH in use: the row products of
    both pitch bytes reach the address of a fill, a clear in L2, a resolve
    and an eviction."""
    case.comment(f"surface 5 with pitch {WIDE_PITCH:04x}: quad to tile (1, 2) fills from L2, "
                 f"CLEAR of non-resident tile (2, 3), RESOLVE of (1, 2), FLUSH writes (1, 2) back")
    setup_surface(case, 5, rgba(0x33, 0x66, 0x99, 0xCC), 0x700000, base=base, pitch=WIDE_PITCH)
    case.q(opaque_quad(rng, 5, (1, 2), 7, z_func=K.Z_ALWAYS))
    clear(case, 5, 2, 3, 2, 3)
    resolve(case, 5, 1, 2, 1, 2)
    flush(case)
    case.wait_idle()


# Surface 0 in the descriptor write sections: BASE and PITCH before the write,
# and the field written with its new value. PITCH only enters the address of
# a row above 0, so its section uses row 1.
HELD_BASE = 0x00040000
DESCRIPTOR_WRITES = (
    ("BASE", K.DESC_BASE, 0x00050000, 0),
    ("PITCH", K.DESC_PITCH, 32, 1),
)


def tile_address(base, pitch, tile):
    return (base + (tile[1] * pitch + tile[0]) * K.TILE_BEATS) & K.ADDR_MASK


def moved_tile_address(value, row, tile):
    """The tile's address after the write of its section (row 0: BASE, row 1: PITCH)."""
    if row == 0:
        return tile_address(value, PITCH, tile)
    return tile_address(HELD_BASE, value, tile)


def descriptor_write_behind_miss(case, rng, name, offset, value, row, quads_after=False):
    """Tiles (0, row) to (7, row) of surface 0 resident and dirty, quads to
    (8, row) and (9, row) accepted back to back, both missing, then CMD =
    FLUSH and a write of BASE(0) or PITCH(0), as the rule of the interface
    specification (section Commands) allows. With l2_req_ready high in 30% of
    cycles and up to 40 idle cycles between fill beats, the miss of (8, row)
    takes over a thousand cycles, so the quad to (9, row) still waits behind
    it when the write is made. It was accepted before the write, so tile
    (9, row) is filled from, and flushed to, its address under the old value,
    and nothing goes to an address under the new value. With quads_after,
    quads to (9, row) and (10, row) follow the write's response: they miss,
    and the new value gives their fill and flush addresses."""
    held = tile_address(HELD_BASE, PITCH, (9, row))
    moved = moved_tile_address(value, row, (9, row))
    if quads_after:
        outcome = f"quads to (9, {row}) and (10, {row}) after the write's response fill from {moved:08x} on"
    else:
        outcome = f"nothing goes to {moved:08x}"
    case.comment(f"{name}(0) written after FLUSH while the quad to tile (9, {row}) waits behind the miss "
                 f"of (8, {row}): (9, {row}) is filled from and flushed to {held:08x}, {outcome}")
    flush(case)
    case.wait_idle()
    case.descriptor(0, base=HELD_BASE, pitch=PITCH)
    for x in range(8):
        case.q(opaque_quad(rng, 0, (x, row), rng.randrange(16), z_func=K.Z_ALWAYS))
    case.wait_idle()
    start = len(case.model.requests)

    case.cfg("l2_req_ready_pct", 30)
    case.cfg("l2_fill_gap", 40)
    case.q(opaque_quad(rng, 0, (8, row), rng.randrange(16), z_func=K.Z_ALWAYS))
    requests = case.q(opaque_quad(rng, 0, (9, row), rng.randrange(16), z_func=K.Z_ALWAYS))
    fill = [request.address for request in requests if not request.write]
    if fill != list(range(held, held + K.TILE_BEATS)):
        raise RuntimeError(f"{case.name}: tile (9, {row}) is not filled from {held:08x}")
    flush(case)
    case.w(K.surface_addr(0, offset), value)
    requests = case.model.requests[start:]
    if (1, held) not in [(request.write, request.address) for request in requests] or \
            any(moved <= request.address < moved + K.TILE_BEATS for request in requests):
        raise RuntimeError(f"{case.name}: tile (9, {row}) is not flushed to {held:08x} alone")

    if quads_after:
        requests = case.q(opaque_quad(rng, 0, (9, row), rng.randrange(16), z_func=K.Z_ALWAYS))
        fill = [request.address for request in requests if not request.write]
        if fill != list(range(moved, moved + K.TILE_BEATS)):
            raise RuntimeError(f"{case.name}: tile (9, {row}) is not filled from {moved:08x} after the write")
        case.q(opaque_quad(rng, 0, (10, row), rng.randrange(16), z_func=K.Z_ALWAYS))
        flush(case)
    case.wait_idle()
    case.cfg("l2_req_ready_pct", 100)
    case.cfg("l2_fill_gap", 0)


def run_axi():
    """AXI4-Lite corner cases."""
    rng = random.Random(707)
    case = new_case("axi", 707, axi_skew=1)
    wait_sensor_settled(case)
    case.comment("AW before W")
    case.r(K.ADDR_ID)
    case.r(K.ADDR_STATUS)
    case.r(K.ADDR_MODE)
    case.r(K.ADDR_RECT_MIN)
    case.r(K.ADDR_RECT_MAX)
    case.r(K.ADDR_SENSOR_DATA)
    for surface in range(8):
        for offset in (K.DESC_BASE, K.DESC_PITCH, K.DESC_CLEAR_COLOR, K.DESC_CLEAR_DEPTH,
                       K.DESC_RESOLVE_BASE):
            case.r(K.surface_addr(surface, offset))
    case.read_counters()
    rw_registers = [K.ADDR_MODE, K.ADDR_RECT_MIN, K.ADDR_RECT_MAX]
    for surface in range(8):
        for offset in (K.DESC_BASE, K.DESC_PITCH, K.DESC_CLEAR_COLOR, K.DESC_CLEAR_DEPTH,
                       K.DESC_RESOLVE_BASE):
            rw_registers.append(K.surface_addr(surface, offset))
    for address in rw_registers:
        for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, rng.getrandbits(32)):
            case.w(address, value)
            case.r(address)

    case.cfg("axi_skew", 2)
    case.comment("W before AW: write strobes")
    base = K.surface_addr(5, K.DESC_BASE)
    case.w(base, 0x11223344)
    for strb in range(16):
        case.w(base, rng.getrandbits(32), strb)
        case.r(base)
    for address in (K.ADDR_MODE, K.ADDR_RECT_MIN, K.surface_addr(5, K.DESC_PITCH),
                    K.surface_addr(5, K.DESC_CLEAR_DEPTH)):
        for strb in (0x1, 0x2, 0x4, 0x8, 0x6):
            case.w(address, rng.getrandbits(32), strb)
            case.r(address)
    case.w(K.ADDR_MODE, 0x3)

    case.comment("read-only registers ignore writes, write-only registers read 0")
    for address in [K.ADDR_ID, K.ADDR_STATUS, K.ADDR_SENSOR_DATA] + [K.counter_addr(n) for n in range(8)]:
        case.w(address, 0xFFFFFFFF)
        case.r(address)
    for address in (K.ADDR_CMD, K.ADDR_COUNTER_CLEAR, K.ADDR_SENSOR_CTRL):
        case.r(address)

    case.cfg("axi_skew", 0)
    case.comment("unmapped addresses")
    for address in (0x01C, 0x028, 0x02C, 0x080, 0x0FC, 0x120, 0x1FC, 0x214, 0x218, 0x21C, 0x234,
                    0x2F4, 0x2FC, 0x300, 0x400, 0x800, 0xFFC, 0x001, 0x002, 0x00B, 0x101, 0x206,
                    0x2F3):
        case.w(address, 0xFFFFFFFF)
        case.r(address)

    case.comment("write and read of one register together: the write goes first")
    setup_surface(case, 0, rgba(0x12, 0x34, 0x56, 0x78), 0x345678)
    for address in (K.ADDR_MODE, K.ADDR_RECT_MIN, K.surface_addr(0, K.DESC_CLEAR_COLOR),
                    K.surface_addr(3, K.DESC_PITCH)):
        case.wr(address, rng.getrandbits(32), 0xF, address)
        case.wr(address, rng.getrandbits(32), 0x3, address)
    case.wr(K.ADDR_MODE, 0x3, 0xF, K.ADDR_ID)
    case.wr(0x01C, 0x1, 0xF, K.ADDR_MODE)
    case.wr(K.ADDR_MODE, 0x3, 0xF, 0x300)
    case.wr(K.ADDR_ID, 0x0, 0xF, K.ADDR_ID)
    case.w(K.ADDR_RECT_MIN, 0)
    case.w(K.ADDR_RECT_MAX, 0)
    setup_surface(case, 3, 0, 0xFFFFFF)

    case.comment("counters: read when idle, cleared only by bit 0, whatever the strobes")
    clear(case, 0, 0, 0, 1, 0)
    for _ in range(24):
        case.q(mixed_quad(rng, 0, (rng.randrange(2), 0), rng.randrange(16)))
    case.wait_idle()
    case.read_counters()
    case.w(K.ADDR_COUNTER_CLEAR, 0xFFFFFFFE)
    case.read_counters()
    case.w(K.ADDR_COUNTER_CLEAR, 0x1, 0x0)
    case.read_counters()
    case.comment("command with no strobes still acts")
    case.w(K.ADDR_RECT_MIN, 0x00000002)
    case.w(K.ADDR_RECT_MAX, 0x00000002)
    case.w(K.ADDR_CMD, K.OP_CLEAR, 0x0)
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    case.r(K.ADDR_ID)
    return case


def all_registers(case):
    case.r(K.ADDR_ID)
    case.r(K.ADDR_STATUS)
    case.r(K.ADDR_MODE)
    case.r(K.ADDR_RECT_MIN)
    case.r(K.ADDR_RECT_MAX)
    case.r(K.ADDR_SENSOR_DATA)
    case.read_counters()
    for offset in (K.DESC_BASE, K.DESC_PITCH, K.DESC_CLEAR_COLOR, K.DESC_CLEAR_DEPTH, K.DESC_RESOLVE_BASE):
        case.r(K.surface_addr(0, offset))


def run_resets():
    """Each reset alone in mid-traffic, and the first access after it."""
    rng = random.Random(808)
    case = new_case("resets", 808)
    # Settling time after a core reset before AXI lines: the core answers SLVERR
    # until its synchronized reset has been released.
    settle = 16

    def configure():
        setup_surface(case, 0, rgba(0x22, 0x44, 0x66, 0xFF), 0xFFFFFF)
        case.w(K.ADDR_RECT_MIN, 0x00010002)
        case.w(K.ADDR_RECT_MAX, 0x00030004)
        case.w(K.ADDR_MODE, 0x3)

    # L2 images of tiles (6, 1) and (7, 1), for the fill cut by a core reset
    for tile_x in (6, 7):
        address = surface_base(0) + (PITCH + tile_x) * K.TILE_BEATS
        for b, beat in enumerate(tile_to_beats(random_tile_image(rng))):
            case.l2(address + b, beat)

    wait_sensor_settled(case)
    tiles = [(x, 0) for x in range(4)]
    configure()
    clear(case, 0, 0, 0, 3, 0)
    for tile in tiles:
        case.q(opaque_quad(rng, 0, tile, 0))
    case.wait_idle()
    case.temp(0x2B1)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    all_registers(case)

    # core reset in mid-traffic, hits only; the first quad after it misses
    case.comment("core reset in mid-traffic, tile hits only")
    hits_only(case, [mixed_quad(rng, 0, rng.choice(tiles), rng.randrange(16)) for _ in range(300)])
    case.wait(30)
    case.reset("core", 20)
    case.q(opaque_quad(rng, 0, (1, 0), 5))
    case.r(K.ADDR_ID, free_response=True)
    case.wait(settle)
    case.wait_idle()
    wait_sensor_settled(case)
    all_registers(case)
    flush(case)
    case.wait_idle()
    configure()

    # AXI reset in mid-traffic with dirty tiles, then a flush to the configured base
    case.comment("AXI reset in mid-traffic with dirty tiles")
    for tile in tiles:
        case.q(opaque_quad(rng, 0, tile, 1))
    case.wait_idle()
    for _ in range(300):
        case.q(mixed_quad(rng, 0, rng.choice(tiles + [(4, 0), (5, 1)]), rng.randrange(16)))
    case.wait(20)
    case.reset("axi", 10)
    case.r(K.ADDR_ID)
    case.r(K.ADDR_MODE)
    case.r(K.surface_addr(0, K.DESC_BASE))
    case.wait_idle()
    all_registers(case)
    flush(case)
    case.wait_idle()
    case.read_counters()

    # The conversion started 100 cycles before the reset ends during the
    # 40-cycle reset with code 0x0C7. The pending start is served after the
    # release by a conversion that reads the new code.
    case.comment("sensor reset during a conversion, code changed after the release: the new code is stored")
    case.temp(0x0C7)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    for tile in tiles:
        case.q(opaque_quad(rng, 0, tile, 2))
    case.wait_idle()
    for _ in range(200):
        case.q(mixed_quad(rng, 0, rng.choice(tiles), rng.randrange(16)))
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(100)
    case.reset("sens", 40)
    case.temp(0x2E4)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.wait_idle()
    all_registers(case)
    case.temp(0x1D5)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)

    fill_cut_by_core_reset(case, rng, configure, settle)
    axi_reset_after_base_write(case, rng)

    # access while the core is held in reset
    case.comment("AXI accesses while the core reset is held: SLVERR")
    flush(case)
    case.wait_idle()
    case.hold("core")
    case.r(K.ADDR_ID)
    case.r(K.ADDR_MODE)
    case.w(K.ADDR_MODE, 0x0)
    case.w(K.ADDR_CMD, K.OP_FLUSH)
    case.r(K.counter_addr(0))
    case.w(0x300, 0x1)
    case.release("core")
    case.r(K.ADDR_ID, free_response=True)
    case.wait(settle)
    wait_sensor_settled(case)
    all_registers(case)

    # after the release: configure and run again
    configure()
    clear(case, 0, 0, 0, 3, 0)
    for _ in range(100):
        case.q(mixed_quad(rng, 0, rng.choice(tiles), rng.randrange(16)))

    # second core reset, right after a quad burst, then a conversion
    case.wait_idle()
    hits_only(case, [opaque_quad(rng, 0, rng.choice(tiles), rng.randrange(16)) for _ in range(100)])
    case.reset("core", 3)
    case.q(opaque_quad(rng, 0, (2, 0), 0))
    case.r(K.ADDR_ID, free_response=True)
    case.wait(settle)
    case.wait_idle()
    wait_sensor_settled(case)
    all_registers(case)
    case.temp(0x3FE)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    flush(case)
    case.wait_idle()
    read_status_and_counters(case)
    return case


def fill_cut_by_core_reset(case, rng, configure, settle):
    """A core reset while a fill's beats are still coming, then a miss on
    another tile. Tile slot 0 is invalid after the flush, so the first miss
    only reads and L2 holds the same data whatever part of it was done."""
    case.comment("core reset while fill beats are pending, then a miss on another tile: "
                 "its fill carries only its own beats")
    case.cfg("l2_fill_gap", 40)
    flush(case)
    case.wait_idle()
    case.q(opaque_quad(rng, 0, (6, 1), 3, z_func=K.Z_ALWAYS))
    case.comment("quads behind the miss, withdrawn at the reset if not yet accepted")
    for word in range(4):
        case.q(opaque_quad(rng, 0, (6, 1), word))
    case.wait(300)
    case.reset("core", 10, reads_pending=True)
    case.wait(settle)
    configure()
    case.q(opaque_quad(rng, 0, (7, 1), 3, z_func=K.Z_ALWAYS, coverage=(0x00FF, 0x0F0F, 0x3333, 0x0001)))
    case.wait_idle()
    case.cfg("l2_fill_gap", 0)
    flush(case)
    case.wait_idle()


def axi_reset_after_base_write(case, rng):
    """The RESET axi line holds an ID write and read through the reset, and
    no line of the case file holds a BASE write through it. The core
    performs a write in one cycle from a complete captured access, so a BASE
    write cut by rst_axi_n is performed whole or not at all. Here the write
    completes before the reset, and the register and the addresses of a
    miss and a flush show that the reset left it whole."""
    case.comment("AXI reset after BASE(1) and PITCH(1) writes: the miss and the flush use the written values")
    case.w(K.surface_addr(1, K.DESC_BASE), 0x00A5A5A0)
    case.w(K.surface_addr(1, K.DESC_BASE), 0x00C3E100)
    case.w(K.surface_addr(1, K.DESC_PITCH), 7)
    case.reset("axi", 10)
    case.r(K.surface_addr(1, K.DESC_BASE))
    case.r(K.surface_addr(1, K.DESC_PITCH))
    case.q(opaque_quad(rng, 1, (2, 3), 5))
    flush(case)
    case.wait_idle()


def run_sensor():
    """Sensor conversions, starts while busy, sensor reset, alarm during the AXI reset,
    core reset during a conversion."""
    case = new_case("sensor", 909)
    wait_sensor_settled(case)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    case.comment("conversions with temperature changes")
    for code in (0x1A5, 0x000, 0x3FF, 0x2C3):
        case.temp(code)
        case.w(K.ADDR_SENSOR_CTRL, 1)
        case.wait(SENSOR_WAIT)
        case.r(K.ADDR_SENSOR_DATA)
        case.r(K.ADDR_STATUS)

    case.comment("start during a conversion is ignored")
    case.temp(0x155)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.w(K.ADDR_SENSOR_CTRL, 0xFFFFFFFF)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.temp(0x0F0)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)

    case.comment("bit 0 clear starts nothing; strobes are ignored")
    case.w(K.ADDR_SENSOR_CTRL, 0xFFFFFFFE)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.w(K.ADDR_SENSOR_CTRL, 0x1, 0x0)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)

    # The conversion started 100 cycles before the reset ends during the
    # 40-cycle reset with code 0x0F0, and its valid is lost in the reset. The
    # start is still pending, so after the release the interface starts
    # conversions until it stores one, and every conversion begun after the
    # release reads the code set on the line after the reset.
    case.comment("sensor reset during a conversion that ends within the reset: "
                 "the pending start stores the code of a conversion begun after the release")
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(100)
    case.reset("sens", 40)
    case.temp(0x2A6)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    # Here the abandoned conversion ends after the release, and its valid is
    # the first after the release, which the interface discards. As
    # simulated, the reset falls 43 ns after the sensor has started the
    # conversion, the interface's new start (ignored by the busy sensor) comes
    # 30 ns before the abandoned conversion's valid, and the code changes
    # 93 ns after that valid and 97 ns before the restarted conversion's.
    case.comment("sensor reset during a conversion that ends after the release: "
                 "its valid is discarded, and the restarted conversion's code is stored")
    case.temp(0x1C3)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(75)
    case.reset("sens", 1)
    case.wait(220)
    case.temp(0x359, between_conversions=True)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    case.comment("start written while the sensor reset is held: served after the release")
    case.hold("sens")
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.temp(0x0E1)
    case.wait(50)
    case.release("sens")
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)
    case.temp(0x111)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    case.comment("sensor reset held, then a conversion")
    case.hold("sens")
    case.wait(50)
    case.release("sens")
    case.wait(100)
    case.temp(0x0AB)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)

    case.comment("alarm raised and dropped while the AXI reset is held")
    case.alarm(1)
    case.wait(20)
    case.reset("axi", 20)
    case.alarm(0)
    case.wait(20)
    case.hold("axi")
    case.wait(10)
    case.alarm(1)
    case.wait(20)
    case.alarm(0)
    case.wait(20)
    case.alarm(1)
    case.release("axi")
    case.r(K.ADDR_ID)
    case.wait(20)
    case.alarm(0)
    case.wait(20)

    # The sensor side still takes this conversion's code and raises its
    # acknowledge after the core has left reset, with no request pending.
    # The code is never stored. Every sensor read waits until the sensor side
    # has finished.
    case.comment("core reset during a conversion that ends after the release: its code is never stored")
    case.temp(0x3C5)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(40)
    case.reset("core", 10)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    # STATUS bit 3 reads 1 for a settle time after the release, and a start
    # written then is ignored, so STATUS is read and the start written once
    # that time has passed.
    case.comment("core reset clears the code; a new conversion sets it")
    case.reset("core", 10)
    case.wait(16)
    case.r(K.ADDR_SENSOR_DATA)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_STATUS)
    case.temp(0x246)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)

    sensor_status_after_core_reset(case)
    sensor_reset_each_conversion_cycle(case)
    return case


# A sensor reset this many clk_core cycles after a start's response. The
# reset falls 3 ns after the first clk_sens edge that follows the wait and
# two clk_core cycles. As simulated, a fall after 190 cycles or fewer comes
# at least two clk_sens edges before the sensor side samples the
# conversion's valid, one after 193 to 208 cycles one edge before it or at
# it, and one after 211 cycles or more after it, once the code has been
# taken. The steps of 10 cycles put the fall in every clk_sens cycle of the
# conversion; the last three in the two cycles before the valid is sampled.
SENSOR_RESET_STEPS = tuple(range(2, 190, 10)) + (197, 200, 203)

# A sensor reset held this many clk_sens cycles (300 ns): the abandoned
# conversion ends within it
SENSOR_RESET_LONG = 30


def sensor_reset_each_conversion_cycle(case):
    """rst_sens_n asserted in each clk_sens cycle of a conversion, the last
    ones included: the code of a conversion in progress at the fall is never
    stored, and the pending start is served by a conversion begun after the
    release, which reads the code set right after the release."""
    case.wait(SENSOR_WAIT)
    case.comment("rst_sens_n asserted in each clk_sens cycle of a conversion, the last ones included: the "
                 "code of the conversion in progress is never stored, and the pending start stores the code "
                 "of a conversion begun after the release")
    for number, after in enumerate(SENSOR_RESET_STEPS):
        case.temp(0x0F0 + number)
        case.w(K.ADDR_SENSOR_CTRL, 1)
        case.wait(after)
        case.reset("sens", SENSOR_RESET_LONG)
        case.temp(0x2A6 + number)
        case.wait(SENSOR_WAIT)
        case.r(K.ADDR_SENSOR_DATA)
        case.r(K.ADDR_STATUS)


# STATUS reads after the first 0 that show bit 3 staying 0: they span more
# than the time a request level from before a core reset takes to start a
# conversion and show it busy (three clk_sens and two clk_core cycles)
STAY_IDLE_READS = 12


def sensor_status_after_core_reset(case):
    """A core reset that cuts a start short: a pulse of one or two cycles
    0 to 19 cycles after the start's response, and a pulse of 2 to 8 cycles
    170 to 330 cycles after it, around the end of the first conversion after
    a sensor reset, whose code is discarded and which the sensor side follows
    with a new conversion. After each, STATUS is read back to back until bit
    3 reads 0; then either STATUS is read on and bit 3 must stay 0, or a
    start is written at once and must store its code. With about 11 clk_core
    cycles to a clk_sens cycle, the steps of one cycle sweep the reset
    against every phase of clk_sens."""
    tries = []
    for after in range(20):
        for cycles in (1, 2):
            for start_on_zero in (False, True):
                tries.append((False, after, cycles, start_on_zero))
    for index, after in enumerate(range(170, 331, 2)):
        tries.append((True, after, 2 + index % 7, index % 2 == 1))

    case.comment("core reset of 1 or 2 cycles 0 to 19 cycles after a start's response, then of 2 to 8 "
                 "cycles 170 to 330 cycles after a start that follows a sensor reset: once STATUS bit 3 "
                 "reads 0 it stays 0, and a start written on that 0 stores its code")
    for number, (sensor_reset, after, cycles, start_on_zero) in enumerate(tries):
        if sensor_reset:
            case.reset("sens", 1)
        case.temp(0x200 + number)
        case.w(K.ADDR_SENSOR_CTRL, 1)
        case.reset_pulse(after, cycles)
        case.sensor_idle()
        if start_on_zero:
            case.temp(0x100 + number)
            case.w(K.ADDR_SENSOR_CTRL, 1)
            case.sensor_idle()
            case.r(K.ADDR_SENSOR_DATA)
            case.r(K.ADDR_STATUS)
        else:
            for _ in range(STAY_IDLE_READS):
                case.r(K.ADDR_STATUS)

# Reset pulses that hold no clock edge: the fall 110 to 210 ps after a rising
# edge, the width 100 to 300 ps
PULSE_OFFSETS_PS = (110, 160, 210)
PULSE_WIDTHS_PS = (100, 200, 300)

# STATUS is read no sooner than this many clk_core cycles after a core
# reset's release: the sensor interface shows STATUS bit 3 as 1 for 63
# clk_core cycles after it, and the model takes bit 3 as settled only after
# its own bound
STATUS_AFTER_CORE_RELEASE = K.SENSOR_SETTLE_CYCLES

# AXI accesses presented within four clk_axi cycles after a core reset's
# release may be answered SLVERR; the next lines wait longer
AXI_AFTER_CORE_RELEASE = 16

# Writes that a core reset meets before the core performs them: CMD (CLEAR of
# surface 0), MODE and RECT_MIN, each with a value that neither the reset
# value nor the value written before it has
CUT_WRITES = ((K.ADDR_CMD, K.OP_CLEAR), (K.ADDR_MODE, 0x0), (K.ADDR_RECT_MIN, 0x00050003))


# A sensor reset pulse this many clk_core cycles after a start's response
# falls during the conversion; the code changes this many clk_core cycles
# after the pulse, after the end of the abandoned conversion and before the
# end of the one that serves the start
SENSOR_PULSE_AFTER_START = 80
SENSOR_CHANGE_AFTER_PULSE = 235


def pulse_windows():
    return [(offset, width) for offset in PULSE_OFFSETS_PS for width in PULSE_WIDTHS_PS]


def axi_reset_pulses(case, rng):
    """rst_axi_n pulses with a RECT_MIN write held through each."""
    case.comment("rst_axi_n pulses that hold no clk_axi edge, with AW and W of a RECT_MIN write presented on "
                 "the edge before and held: no transfer on edges 1 to 4 after the release, then the write "
                 "is performed and answered OKAY")
    case.w(K.ADDR_MODE, 0x1)
    for offset, width in pulse_windows():
        case.w(K.ADDR_RECT_MIN, 0x00010001)
        case.pulse("axi", offset, width, write=(K.ADDR_RECT_MIN, rng.getrandbits(32) & 0x0FFF0FFF))
        case.r(K.ADDR_RECT_MIN)
        case.r(K.ADDR_MODE)
    case.w(K.ADDR_MODE, 0x3)


def core_reset_pulses(case, rng):
    """rst_core_n pulses with a quad held through each."""
    case.comment("rst_core_n pulses that hold no clk_core edge, with a quad presented on the edge before and "
                 "held: no transfer on edges 1 to 4 after the release, the dirty tiles are lost, and the "
                 "quad is carried out on the reset state (BASE 0, PITCH 0)")
    for offset, width in pulse_windows():
        setup_surface(case, 0, rgba(0x11, 0x22, 0x33, 0xFF), 0xFFFFFF)
        case.w(K.ADDR_MODE, 0x1)
        case.w(K.ADDR_RECT_MIN, 0x00000001)
        case.w(K.ADDR_RECT_MAX, 0x00010002)
        for tile in ((0, 0), (1, 0)):
            case.q(opaque_quad(rng, 0, tile, rng.randrange(16)))
        case.wait_idle()
        case.pulse("core", offset, width, quad=opaque_quad(rng, 0, (1, 0), rng.randrange(16)))
        case.wait_idle()
        case.wait(STATUS_AFTER_CORE_RELEASE)
        all_registers(case)
        flush(case)
        case.wait_idle()


def sensor_reset_pulses(case, rng):
    """rst_sens_n pulses during a conversion and while idle."""
    case.comment("rst_sens_n pulses that hold no clk_sens edge during a conversion: the conversion is "
                 "abandoned, and the pending start is served by a new one; the code changes between the "
                 "two conversions' ends")
    # a start is taken only while STATUS bit 3 reads 0, which it does from 63
    # clk_core cycles after a core reset's release
    case.wait(STATUS_AFTER_CORE_RELEASE)
    # a conversion first, so that the sensor side has no valid left to
    # discard from the power-on reset
    case.temp(0x0E0)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    for number, (offset, width) in enumerate(((110, 100), (160, 200), (210, 300))):
        case.temp(0x0F0 + number)
        case.w(K.ADDR_SENSOR_CTRL, 1)
        case.wait(SENSOR_PULSE_AFTER_START)
        case.pulse("sens", offset, width)
        case.wait(SENSOR_CHANGE_AFTER_PULSE)
        case.temp(0x2A0 + number, between_conversions=True)
        case.wait(SENSOR_WAIT)
        case.r(K.ADDR_SENSOR_DATA)
        case.r(K.ADDR_STATUS)
    case.comment("rst_sens_n pulse while idle, then a conversion")
    case.pulse("sens", 160, 200)
    case.temp(0x155)
    case.w(K.ADDR_SENSOR_CTRL, 1)
    case.wait(SENSOR_WAIT)
    case.r(K.ADDR_SENSOR_DATA)
    case.r(K.ADDR_STATUS)


def cut_prepare(case):
    """Registers away from their reset values before a core reset."""
    case.w(K.ADDR_MODE, 0x1)
    case.w(K.ADDR_RECT_MIN, 0x00020002)


def cut_check(case):
    """After a cut write: MODE and RECT_MIN at their reset values."""
    case.wait(AXI_AFTER_CORE_RELEASE)
    case.r(K.ADDR_MODE)
    case.r(K.ADDR_RECT_MIN)


def core_reset_after_read_and_write(case, rng):
    """AR and AW in one clk_axi cycle, W in the next, then a core reset."""
    case.comment("AR (STATUS) and AW in one clk_axi cycle, W one cycle later, all three taken, then "
                 "rst_core_n low across 1 to 6 clk_core edges: the slave holds the read before W "
                 "completes the write, serves the read first, and the reset falls before that read's "
                 "response, so the write is answered SLVERR and never performed")
    offsets = (150, 450, 750)
    number = 0
    for addr, data in CUT_WRITES:
        for fall_edge in (4, 5, 6):
            for low_cycles in (1, 2, 3, 4, 6):
                cut_prepare(case)
                case.wait(STATUS_AFTER_CORE_RELEASE)
                case.cut(1, fall_edge, offsets[number % len(offsets)], low_cycles, addr, data,
                         read_addr=K.ADDR_STATUS)
                cut_check(case)
                number += 1
    case.wait(STATUS_AFTER_CORE_RELEASE)
    all_registers(case)


def core_reset_before_write_data(case, rng):
    """AW taken, a core reset of 1 to 60 cycles, W after the release."""
    case.comment("AW taken, then rst_core_n low across 1 to 60 clk_core edges, W presented on the first to "
                 "the fourth clk_axi edge after the release: the write is answered SLVERR and never performed")
    offsets = (120, 300, 480, 660, 840)
    number = 0
    for addr, data in CUT_WRITES:
        for low_cycles in (1, 2, 3, 4, 5, 8, 13, 21, 34, 60):
            for delay in (0, 1, 3):
                fall_edge = 2 + number % 2
                # the first clk_axi edge after the release, then later ones
                w_edge = (fall_edge + low_cycles + 2) // 2 + delay
                cut_prepare(case)
                case.cut(w_edge, fall_edge, offsets[number % len(offsets)], low_cycles, addr, data)
                cut_check(case)
                number += 1
    case.wait(STATUS_AFTER_CORE_RELEASE)
    all_registers(case)


def core_reset_with_read_behind_write(case, rng):
    """AW, W and AR together, then a core reset before the write's response."""
    case.comment("AW, W and AR (ID) in one clk_axi cycle, the write served first, then rst_core_n low "
                 "across 1 to 5 clk_core edges before the write's response: the read held behind the "
                 "write is answered SLVERR with data 0, and the write leaves the reset values")
    offsets = (200, 500, 800)
    number = 0
    for addr, data in CUT_WRITES[1:]:
        for fall_edge in (2, 3, 4, 5):
            for low_cycles in (1, 2, 3, 5):
                cut_prepare(case)
                case.cut(0, fall_edge, offsets[number % len(offsets)], low_cycles, addr, data,
                         read_addr=K.ADDR_ID, read_behind=True)
                cut_check(case)
                number += 1
    case.wait(STATUS_AFTER_CORE_RELEASE)
    all_registers(case)


SHORT_RESET_SECTIONS = (axi_reset_pulses, core_reset_pulses, sensor_reset_pulses,
                        core_reset_after_read_and_write, core_reset_before_write_data,
                        core_reset_with_read_behind_write)


def run_short_resets(sections=SHORT_RESET_SECTIONS):
    """Reset pulses that hold no clock edge, in each domain, and core resets
    that meet an AXI write before the core performs it."""
    rng = random.Random(1010)
    case = new_case("short_resets", 1010)
    for section in sections:
        section(case, rng)
    return case


RUNS = {
    "workload": run_workload,
    "streams": run_streams,
    "same_address": run_same_address,
    "pointer_cases": run_pointer_cases,
    "misses": run_misses,
    "commands": run_commands,
    "axi": run_axi,
    "resets": run_resets,
    "sensor": run_sensor,
    "short_resets": run_short_resets,
}


def generate(names=None):
    """{run: CaseWriter} for the named runs (all by default)."""
    return {name: RUNS[name]() for name in (names or RUNS)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="exit 1 if a committed case differs from what would be generated")
    parser.add_argument("--summary", action="store_true", help="print quads per run")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    args = parser.parse_args()
    for name in args.runs:
        if name not in RUNS:
            parser.error(f"unknown run {name}")

    cases = generate(args.runs)
    failures = 0
    for name, case in cases.items():
        path = os.path.join(CASES_DIR, f"{name}.case")
        text = case.text()
        if args.summary:
            print(f"{name}: {case.quads} quads ({case.blended} blended), "
                  f"{len(case.model.requests)} L2 requests, {len(text.splitlines())} lines")
        if args.check:
            if not os.path.isfile(path):
                print(f"missing: {path}")
                failures += 1
                continue
            with open(path) as handle:
                if handle.read() != text:
                    print(f"differs from the generator: {path}")
                    failures += 1
        else:
            os.makedirs(CASES_DIR, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
    if args.check and not args.runs:
        known = {f"{name}.case" for name in RUNS}
        for entry in sorted(os.listdir(CASES_DIR)):
            if entry.endswith(".case") and entry not in known:
                print(f"not produced by the generator: {entry}")
                failures += 1
    if args.check:
        print(f"{len(cases)} runs checked, {failures} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
