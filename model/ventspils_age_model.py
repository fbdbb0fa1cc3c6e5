#------------------------------------------------------------------------------
# ventspils_age_model.py  Reference model of the ring all-gather engine
#------------------------------------------------------------------------------

from dataclasses import dataclass
from functools import lru_cache

#------------------------------------------------------------------------------
# Sizes and encodings
#------------------------------------------------------------------------------

BANKS          = 8
ROWS           = 256
REGION_FLITS   = 1024
CCW_ROW_OFFSET = 128
CCW_ROTATION   = 4
WORDS          = 8
MASK32         = 0xFFFFFFFF

CW  = 0
CCW = 1
DIRECTIONS      = (CW, CCW)
DIRECTION_NAMES = ("cw", "ccw")


@dataclass(frozen=True)
class GatherConfig:
    ring_size:   int
    tile:        int
    shard_flits: int
    base:        int
    seed:        int = 0

    def __post_init__(self):
        if not 2 <= self.ring_size <= 8:
            raise ValueError(f"ring size {self.ring_size} outside 2..8")
        if not 0 <= self.tile < self.ring_size:
            raise ValueError(f"tile {self.tile} outside 0..{self.ring_size - 1}")
        if self.shard_flits % 2 or not 2 <= self.shard_flits <= 256:
            raise ValueError(f"shard size {self.shard_flits} not even in 2..256")
        if not 0 <= self.base < REGION_FLITS:
            raise ValueError(f"base {self.base} outside 0..1023")
        if not 0 <= self.seed <= MASK32:
            raise ValueError(f"seed {self.seed} not a 32-bit value")

    @property
    def half(self):
        return self.shard_flits // 2

    @property
    def stream_flits(self):
        return (self.ring_size - 1) * self.half

    @property
    def tensor_flits(self):
        return self.ring_size * self.shard_flits

#------------------------------------------------------------------------------
# Shard data
#------------------------------------------------------------------------------

def fmix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def shard_word(seed, tile, flit, word):
    key = seed * 0x9E3779B1 + tile * 0x85EBCA77 + flit * 0xC2B2AE3D + word * 0x27D4EB2F
    return fmix32(key)


@lru_cache(maxsize=None)
def shard_flit(seed, tile, flit):
    data = 0
    for word in range(WORDS):
        data |= shard_word(seed, tile, flit, word) << (32 * word)
    return data


def shard(config, tile):
    return [shard_flit(config.seed, tile, flit) for flit in range(config.shard_flits)]


def tensor_flit(config, origin, direction, index):
    return shard_flit(config.seed, origin, direction * config.half + index)

#------------------------------------------------------------------------------
# Address map
#------------------------------------------------------------------------------

def region_index(config, origin, index):
    return (config.base + origin * config.half + index) % REGION_FLITS


def region_location(direction, region, rotation=CCW_ROTATION):
    if direction == CW:
        return region & 7, region >> 3
    return ((region & 7) + rotation) & 7, CCW_ROW_OFFSET | (region >> 3)


def flit_location(config, origin, direction, index, rotation=CCW_ROTATION):
    return region_location(direction, region_index(config, origin, index), rotation)


def load_order(config):
    return [(flit // config.half, flit % config.half) for flit in range(config.shard_flits)]


def drain_order(config):
    return [(origin, direction, index)
            for origin in range(config.ring_size)
            for direction in DIRECTIONS
            for index in range(config.half)]


def check_one_to_one(config):
    owner = {}
    for origin, direction, index in drain_order(config):
        bank, row = flit_location(config, origin, direction, index)
        if not 0 <= bank < BANKS or not 0 <= row < ROWS:
            raise ValueError(f"flit {origin}/{direction}/{index} outside the banks at {bank}/{row}")
        if (row >= CCW_ROW_OFFSET) != (direction == CCW):
            raise ValueError(f"flit {origin}/{direction}/{index} in the wrong region, row {row}")
        if (bank, row) in owner:
            raise ValueError(f"flits {owner[bank, row]} and {(origin, direction, index)} "
                             f"share bank {bank} row {row}")
        owner[bank, row] = (origin, direction, index)
    return len(owner)

#------------------------------------------------------------------------------
# Ring header
#------------------------------------------------------------------------------

def ring_header(index, origin, direction):
    return (index & 0xFF) | (origin & 7) << 8 | (direction & 1) << 11


def header_fields(header):
    return header & 0xFF, (header >> 8) & 7, (header >> 11) & 1

#------------------------------------------------------------------------------
# Ring streams
#------------------------------------------------------------------------------

def upstream_step(direction):
    return -1 if direction == CW else 1


def write_origins(config, direction):
    step = upstream_step(direction)
    return [(config.tile + step * hop) % config.ring_size for hop in range(1, config.ring_size)]


def read_origins(config, direction):
    step = upstream_step(direction)
    return [(config.tile + step * hop) % config.ring_size for hop in range(config.ring_size - 1)]


def stream_positions(config, origins):
    return [(origin, index) for origin in origins for index in range(config.half)]


def flit_stream(config, direction, origins):
    return [(ring_header(index, origin, direction), tensor_flit(config, origin, direction, index))
            for origin, index in stream_positions(config, origins)]


def receive_stream(config, direction):
    return flit_stream(config, direction, write_origins(config, direction))


def forward_stream(config, direction):
    return flit_stream(config, direction, read_origins(config, direction))

#------------------------------------------------------------------------------
# Bank images and drain
#------------------------------------------------------------------------------

def empty_image():
    return [[None] * ROWS for _ in range(BANKS)]


def image_after_load(config):
    image = empty_image()
    for flit, (direction, index) in enumerate(load_order(config)):
        bank, row = flit_location(config, config.tile, direction, index)
        image[bank][row] = shard_flit(config.seed, config.tile, flit)
    return image


def image_after_gather(config):
    image = image_after_load(config)
    for direction in DIRECTIONS:
        for header, data in receive_stream(config, direction):
            index, origin, header_direction = header_fields(header)
            bank, row = flit_location(config, origin, header_direction, index)
            if image[bank][row] is not None:
                raise ValueError(f"received flit overwrites bank {bank} row {row}")
            image[bank][row] = data
    return image


def drain_stream(config, image=None):
    if image is None:
        image = image_after_gather(config)
    stream = []
    for origin, direction, index in drain_order(config):
        bank, row = flit_location(config, origin, direction, index)
        if image[bank][row] is None:
            raise ValueError(f"drain reads empty bank {bank} row {row}")
        stream.append(image[bank][row])
    return stream

#------------------------------------------------------------------------------
# Hex text
#------------------------------------------------------------------------------

def data_hex(data):
    return f"{data:064x}"


def ring_flit_hex(header, data):
    return f"{header:08x}{data:064x}"
