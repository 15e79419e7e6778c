"""Fixed values of the block: sample pattern, codes, register map."""

SAMPLES = 16
SLOTS = 4
PIXELS = 4
POSITIONS = 4
DEPTH_MAX = 0xFFFFFF

PTR_UNKNOWN = 4

# Coverage-sample positions in 1/16 pixel and nearest color-sample position
SAMPLE_X = (6, 14, 2, 10, 1, 11, 12, 3, 1, 4, 9, 13, 8, 15, 5, 7)
SAMPLE_Y = (2, 6, 10, 14, 3, 1, 8, 5, 13, 7, 11, 15, 4, 10, 12, 12)
NEAREST_POSITION = (0, 1, 2, 3, 0, 0, 1, 0, 2, 2, 3, 3, 0, 1, 2, 3)

# Depth functions
Z_NEVER = 0
Z_LESS = 1
Z_EQUAL = 2
Z_LEQUAL = 3
Z_GREATER = 4
Z_NOTEQUAL = 5
Z_GEQUAL = 6
Z_ALWAYS = 7

# Tile cache and L2 layout
TILE_SLOTS = 8
QUADS_PER_TILE = 16
PTR_PLANE_BITS = 192
COLOR_PLANE_BITS = 512
DEPTH_PLANE_BITS = 384
BEAT_BITS = 256
PTR_BEATS = 12
COLOR_BEATS = 32
DEPTH_BEATS = 24
TILE_BEATS = PTR_BEATS + COLOR_BEATS + DEPTH_BEATS
RESOLVE_BEATS = 8
ADDR_MASK = 0xFFFFFFFF

# Commands
CMD_QUEUE_DEPTH = 4
OP_NONE = 0
OP_CLEAR = 1
OP_FLUSH = 2
OP_RESOLVE = 3

# Counters
COUNTERS = 8
CNT_QUADS = 0
CNT_BLENDED = 1
CNT_TILE_HITS = 2
CNT_TILE_MISSES = 3
CNT_EVICTIONS = 4
CNT_SAMPLES_FAILED = 5
CNT_SAMPLES_UNKNOWN = 6
CNT_RESOLVED_TILES = 7
COUNTER_NAMES = ("QUADS", "BLENDED", "TILE_HITS", "TILE_MISSES", "EVICTIONS",
                 "SAMPLES_FAILED", "SAMPLES_UNKNOWN", "RESOLVED_TILES")

# Register map
ID_VALUE = 0x524F5001
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_MODE = 0x008
ADDR_CMD = 0x00C
ADDR_RECT_MIN = 0x010
ADDR_RECT_MAX = 0x014
ADDR_COUNTER_CLEAR = 0x018
ADDR_SENSOR_CTRL = 0x020
ADDR_SENSOR_DATA = 0x024
ADDR_COUNTER_BASE = 0x100
ADDR_SURFACE_BASE = 0x200
SURFACE_STRIDE = 0x20
SURFACES = 8
DESC_BASE = 0x0
DESC_PITCH = 0x4
DESC_CLEAR_COLOR = 0x8
DESC_CLEAR_DEPTH = 0xC
DESC_RESOLVE_BASE = 0x10

# Core cycles after which a started conversion has ended, and after which
# STATUS bit 3 reads 0 following the release of a core reset when no start has
# been written since. The specification bounds both at 64 sensor cycles
# (640 ns, 704 core cycles) after the start's response or the release of a
# reset.
SENSOR_SETTLE_CYCLES = 1000

RESP_OKAY = 0
RESP_SLVERR = 2

MODE_RESET = 0x3
CLEAR_DEPTH_RESET = 0xFFFFFF

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_QUEUE_FULL = 1 << 1
STATUS_LINK_STOPPED = 1 << 2
STATUS_SENSOR_BUSY = 1 << 3
STATUS_SENSOR_VALID = 1 << 4


def counter_addr(n):
    return ADDR_COUNTER_BASE + 4 * n


def surface_addr(surface, offset):
    return ADDR_SURFACE_BASE + SURFACE_STRIDE * surface + offset
