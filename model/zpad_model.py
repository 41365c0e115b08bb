from dataclasses import dataclass, field

import numpy as np

# FILTER TABLE

COEFFICIENTS = np.array([
    [0, 64, 0, 0],
    [-2, 64, 2, 0],
    [-3, 61, 6, 0],
    [-4, 59, 10, -1],
    [-4, 56, 14, -2],
    [-5, 51, 20, -2],
    [-5, 47, 25, -3],
    [-4, 41, 30, -3],
    [-4, 36, 36, -4],
    [-3, 30, 41, -4],
    [-3, 25, 47, -5],
    [-2, 20, 51, -5],
    [-2, 14, 56, -4],
    [-1, 10, 59, -4],
    [0, 6, 61, -3],
    [0, 2, 64, -2],
], dtype=np.int64)

TOP, RIGHT, BOTTOM, LEFT = 0, 1, 2, 3

# (neighbor face, neighbor edge, flip) for edges top, right, bottom, left
WORKLOAD_ADJACENCY = (
    ((2, 1, 1), (5, 3, 0), (3, 1, 0), (4, 1, 0)),
    ((2, 3, 0), (4, 3, 0), (3, 3, 1), (5, 1, 0)),
    ((5, 0, 1), (0, 0, 1), (4, 0, 0), (1, 0, 0)),
    ((4, 2, 0), (0, 2, 0), (5, 2, 1), (1, 2, 1)),
    ((2, 2, 0), (0, 3, 0), (3, 0, 0), (1, 1, 0)),
    ((2, 0, 1), (1, 3, 0), (3, 2, 1), (0, 1, 0)),
)


# CONFIGURATION

@dataclass
class Config:
    face_size: int
    guard: int
    adjacency: tuple = WORKLOAD_ADJACENCY
    base: tuple = (0, 0, 0)
    stride: tuple = (0, 0, 0)
    pitch: tuple = (0, 0, 0)

    def plane_size(self, plane):
        if plane == 0:
            return self.face_size, self.guard
        return self.face_size // 2, self.guard // 2

    def padded_width(self, plane):
        size, guard = self.plane_size(plane)
        return size + 2 * guard

    def sample_address(self, plane, face, x, y):
        return (self.base[plane] + face * self.stride[plane]
                + y * self.pitch[plane] + 2 * x)

    def memory_size(self):
        ends = []
        for plane in range(3):
            width = self.padded_width(plane)
            ends.append(self.sample_address(plane, 5, width, width - 1))
        return max(ends)


def packed_layout(face_size, guard):
    """Planes packed back to back, lines padded to whole beats."""
    base = []
    stride = []
    pitch = []
    address = 0
    for plane in range(3):
        size = face_size if plane == 0 else face_size // 2
        band = guard if plane == 0 else guard // 2
        line = -(-2 * (size + 2 * band) // 64) * 64
        base.append(address)
        pitch.append(line)
        stride.append(line * (size + 2 * band))
        address += 6 * stride[-1]
        address = -(-address // 0x100000) * 0x100000
    return tuple(base), tuple(stride), tuple(pitch)


def workload_config():
    return Config(128, 32, WORKLOAD_ADJACENCY,
                  base=(0x00_0000_0000, 0x00_0010_0000, 0x00_0020_0000),
                  stride=(73728, 18432, 18432),
                  pitch=(384, 192, 192))


def full_size_config():
    base, stride, pitch = packed_layout(1920, 128)
    return Config(1920, 128, WORKLOAD_ADJACENCY, base, stride, pitch)


# PROJECTION

def guard_edge(config, plane, x, y):
    """Edge, overhang u and lateral offset v (half samples) of guard positions."""
    size, guard = config.plane_size(plane)
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    fx = x - guard
    fy = y - guard
    uh = np.where(fx < 0, -2 * fx - 1, np.where(fx >= size, 2 * (fx - size) + 1, 0))
    uv = np.where(fy < 0, -2 * fy - 1, np.where(fy >= size, 2 * (fy - size) + 1, 0))
    side = uh >= uv
    edge = np.where(side, np.where(fx < 0, LEFT, RIGHT), np.where(fy < 0, TOP, BOTTOM))
    u = np.where(side, uh, uv)
    v = np.where(side, 2 * fy + 1 - size, 2 * fx + 1 - size)
    return edge, u, v


def project(config, plane, face, x, y):
    """Source face and position in 1/16 sample of guard positions (x, y)."""
    size, _ = config.plane_size(plane)
    edge, u, v = guard_edge(config, plane, x, y)
    table = np.array(config.adjacency[face], dtype=np.int64)
    source_face = table[edge, 0]
    source_edge = table[edge, 1]
    flip = table[edge, 2]

    reciprocal = (size * 65536) // (size + u)
    d16 = (u * reciprocal + 4096) >> 13
    l16 = (v * reciprocal + 4096) >> 13

    s16 = d16 - 8
    t16 = np.where(flip == 1, -l16, l16) + 8 * size - 8
    far = 16 * (size - 1) - s16
    x16 = np.select([source_edge == 0, source_edge == 1, source_edge == 2],
                    [t16, far, t16], s16)
    y16 = np.select([source_edge == 0, source_edge == 1, source_edge == 2],
                    [s16, t16, far], t16)
    return source_face, x16, y16


def window_start(position, size):
    """First sample of the four folded taps for integer positions."""
    return np.clip(position - 1, 0, size - 4)


# FILTER

def read_interior(config, memory, plane):
    """Face interiors of one plane as an array (face, line, column)."""
    size, guard = config.plane_size(plane)
    faces = np.zeros((6, size, size), dtype=np.int64)
    for face in range(6):
        for line in range(size):
            start = config.sample_address(plane, face, guard, guard + line)
            words = memory[start:start + 2 * size].view('<u2')
            faces[face, line] = words & 0x3FF
    return faces


def filter_samples(config, interior, plane, face, x, y):
    size, _ = config.plane_size(plane)
    source_face, x16, y16 = project(config, plane, face, x, y)
    ix = x16 >> 4
    iy = y16 >> 4
    px = x16 & 15
    py = y16 & 15
    total = np.zeros(np.shape(ix), dtype=np.int64)
    for r in range(4):
        line = np.clip(iy - 1 + r, 0, size - 1)
        horizontal = np.zeros_like(total)
        for k in range(4):
            column = np.clip(ix - 1 + k, 0, size - 1)
            horizontal += COEFFICIENTS[px, k] * interior[source_face, line, column]
        total += COEFFICIENTS[py, r] * horizontal
    return np.clip((total + 2048) >> 12, 0, 1023)


def guard_mask(config, plane):
    size, guard = config.plane_size(plane)
    width = size + 2 * guard
    mask = np.ones((width, width), dtype=bool)
    mask[guard:guard + size, guard:guard + size] = False
    return mask


def guard_samples(config, memory):
    """Padded planes (face, y, x) with every guard sample computed, interior -1."""
    planes = []
    for plane in range(3):
        interior = read_interior(config, memory, plane)
        width = config.padded_width(plane)
        ys, xs = np.nonzero(guard_mask(config, plane))
        padded = np.full((6, width, width), -1, dtype=np.int64)
        for face in range(6):
            padded[face, ys, xs] = filter_samples(config, interior, plane, face, xs, ys)
        planes.append(padded)
    return planes


# TILES AND RUNS

@dataclass
class Run:
    plane: int
    face: int
    tile_y: int
    tile_x: int
    length: int
    band: str = field(default='')


def tile_band(config, plane, tile_x, tile_y):
    size, guard = config.plane_size(plane)
    low = guard // 16
    high = (guard + size) // 16
    outside_x = tile_x < low or tile_x >= high
    outside_y = tile_y < low or tile_y >= high
    if outside_x and outside_y:
        return 'corner'
    if outside_y:
        return 'top/bottom'
    if outside_x:
        return 'side'
    return 'interior'


def runs(config, max_length=4):
    """Runs of guard tiles in write order."""
    result = []
    for plane in range(3):
        size, guard = config.plane_size(plane)
        tiles = (size + 2 * guard) // 16
        low = guard // 16
        high = (guard + size) // 16
        for face in range(6):
            for tile_y in range(tiles):
                if tile_y < low or tile_y >= high:
                    segments = [(0, tiles)]
                else:
                    segments = [(0, low), (high, tiles)]
                for start, end in segments:
                    for first in range(start, end, max_length):
                        length = min(max_length, end - first)
                        result.append(Run(plane, face, tile_y, first, length))
    return result


def tiles(config, max_length=4):
    """Guard tiles in write order as (plane, face, tile_x, tile_y, run index)."""
    result = []
    for index, run in enumerate(runs(config, max_length)):
        for tile_x in range(run.tile_x, run.tile_x + run.length):
            result.append((run.plane, run.face, tile_x, run.tile_y, index))
    return result


# WRITE STREAM

@dataclass
class Burst:
    address: int
    data: list      # 64 bytes a beat
    strobes: list   # 64-bit mask a beat


def line_beats(config, padded, run, line):
    """Beats (address, data, strobe) of one line of a run."""
    plane = run.plane
    y = 16 * run.tile_y + line
    x_first = 16 * run.tile_x
    x_end = 16 * (run.tile_x + run.length)
    start = config.sample_address(plane, run.face, 0, y)
    beats = []
    for column in range(x_first // 32, (x_end - 1) // 32 + 1):
        data = bytearray(64)
        strobe = 0
        for k in range(32):
            x = 32 * column + k
            if x_first <= x < x_end:
                value = int(padded[plane][run.face, y, x])
                data[2 * k] = value & 0xFF
                data[2 * k + 1] = value >> 8
                strobe |= 3 << (2 * k)
        beats.append((start + 64 * column, bytes(data), strobe))
    return beats


def write_stream(config, padded, max_length=4):
    bursts = []
    for run in runs(config, max_length):
        for line in range(16):
            current = None
            for address, data, strobe in line_beats(config, padded, run, line):
                if (current is None or len(current.data) == 16
                        or address % 4096 == 0):
                    current = Burst(address, [], [])
                    bursts.append(current)
                current.data.append(data)
                current.strobes.append(strobe)
    return bursts


def pad(config, memory):
    """Guard samples and the write stream of one pad command."""
    padded = guard_samples(config, memory)
    return padded, write_stream(config, padded)


# MEMORY IMAGES

def random_image(config, seed, marker=0x3FF):
    """Random 10-bit face interiors, guard samples set to the marker value."""
    generator = np.random.default_rng(seed)
    memory = np.zeros(config.memory_size(), dtype=np.uint8)
    for plane in range(3):
        width = config.padded_width(plane)
        mask = guard_mask(config, plane)
        for face in range(6):
            values = generator.integers(0, 1024, size=(width, width), dtype=np.uint16)
            values[mask] = marker
            for y in range(width):
                start = config.sample_address(plane, face, 0, y)
                memory[start:start + 2 * width] = values[y].view(np.uint8)
    return memory


def write_memory(memory, bursts):
    """Applies a write stream to a copy of a memory image."""
    result = memory.copy()
    for burst in bursts:
        for beat, (data, strobe) in enumerate(zip(burst.data, burst.strobes)):
            address = burst.address + 64 * beat
            for byte in range(64):
                if strobe >> byte & 1:
                    result[address + byte] = data[byte]
    return result
