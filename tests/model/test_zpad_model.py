import numpy as np
import pytest

import zpad_model as zm

# OpenGL cube-map faces as (major axis, s axis, t axis)
FACE_AXES = (
    ((1, 0, 0), (0, 0, -1), (0, -1, 0)),
    ((-1, 0, 0), (0, 0, 1), (0, -1, 0)),
    ((0, 1, 0), (1, 0, 0), (0, 0, 1)),
    ((0, -1, 0), (1, 0, 0), (0, 0, -1)),
    ((0, 0, 1), (1, 0, 0), (0, -1, 0)),
    ((0, 0, -1), (-1, 0, 0), (0, -1, 0)),
)


@pytest.fixture(scope='module')
def config():
    return zm.workload_config()


@pytest.fixture(scope='module')
def padded(config):
    memory = zm.random_image(config, seed=7)
    return memory, zm.pad(config, memory)


def guard_positions(config, plane):
    ys, xs = np.nonzero(zm.guard_mask(config, plane))
    return xs, ys


def test_workload_counts(config):
    assert len(zm.tiles(config)) == 720
    total = sum(int(zm.guard_mask(config, plane).sum()) * 6 for plane in range(3))
    assert total == 184320


@pytest.mark.parametrize('plane', [0, 1])
def test_projection_matches_ray_casting(config, plane):
    size, guard = config.plane_size(plane)
    xs, ys = guard_positions(config, plane)
    for face in range(6):
        source_face, x16, y16 = zm.project(config, plane, face, xs, ys)
        major, s_axis, t_axis = (np.array(a, dtype=float) for a in FACE_AXES[face])
        s = 2 * (xs - guard + 0.5) / size - 1
        t = 2 * (ys - guard + 0.5) / size - 1
        ray = major + s[:, None] * s_axis + t[:, None] * t_axis
        axes = np.array(FACE_AXES, dtype=float)[source_face]
        scale = 1 / np.einsum('ij,ij->i', ray, axes[:, 0])
        assert (scale > 0).all()
        hit = ray * scale[:, None]
        s_hit = np.einsum('ij,ij->i', hit, axes[:, 1])
        t_hit = np.einsum('ij,ij->i', hit, axes[:, 2])
        assert np.abs(s_hit).max() <= 1 + 1 / size
        assert np.abs(t_hit).max() <= 1 + 1 / size
        x_hit = (s_hit + 1) / 2 * size - 0.5
        y_hit = (t_hit + 1) / 2 * size - 0.5
        assert np.abs(x16 / 16 - x_hit).max() <= 1 / 16
        assert np.abs(y16 / 16 - y_hit).max() <= 1 / 16


def test_coefficient_phases_sum_to_64():
    assert (zm.COEFFICIENTS.sum(axis=1) == 64).all()


def test_flat_image_pads_flat(config):
    memory = zm.random_image(config, seed=1)
    memory16 = memory.view('<u2')
    memory16[:] = 517
    planes = zm.guard_samples(config, memory)
    for plane in range(3):
        values = planes[plane][:, zm.guard_mask(config, plane)]
        assert (values == 517).all()


def scalar_sample(config, memory, plane, face, x, y):
    size, guard = config.plane_size(plane)
    source_face, x16, y16 = (int(v) for v in zm.project(config, plane, face, x, y))
    total = 0
    for r in range(4):
        line = min(max((y16 >> 4) - 1 + r, 0), size - 1)
        horizontal = 0
        for k in range(4):
            column = min(max((x16 >> 4) - 1 + k, 0), size - 1)
            address = config.sample_address(plane, source_face, guard + column, guard + line)
            value = int(memory[address]) | int(memory[address + 1]) << 8
            horizontal += int(zm.COEFFICIENTS[x16 & 15][k]) * value
        total += int(zm.COEFFICIENTS[y16 & 15][r]) * horizontal
    return min(max((total + 2048) >> 12, 0), 1023)


def test_taps_past_the_edge_take_the_edge_sample(config, padded):
    memory, (planes, _) = padded
    size, guard = config.plane_size(0)
    checked = 0
    for face in range(6):
        for y in range(0, size + 2 * guard, 5):
            for x in range(0, size + 2 * guard, 3):
                if planes[0][face, y, x] < 0:
                    continue
                _, x16, y16 = zm.project(config, 0, face, x, y)
                if min(x16, y16) >> 4 < 1 or max(x16, y16) >> 4 > size - 3:
                    assert planes[0][face, y, x] == scalar_sample(config, memory, 0, face, x, y)
                    checked += 1
    assert checked > 100


def test_strobes_cover_only_guard_bytes(config, padded):
    memory, (planes, bursts) = padded
    written = np.zeros(len(memory), dtype=np.int64)
    for burst in bursts:
        assert 1 <= len(burst.data) <= 16
        first_page = burst.address // 4096
        last_page = (burst.address + 64 * len(burst.data) - 1) // 4096
        assert first_page == last_page
        for beat, strobe in enumerate(burst.strobes):
            address = burst.address + 64 * beat
            for byte in range(64):
                if strobe >> byte & 1:
                    written[address + byte] += 1
    guard_bytes = np.zeros(len(memory), dtype=bool)
    for plane in range(3):
        xs, ys = guard_positions(config, plane)
        for face in range(6):
            address = config.sample_address(plane, face, xs, ys)
            guard_bytes[address] = True
            guard_bytes[address + 1] = True
    assert (written[~guard_bytes] == 0).all()
    assert (written[guard_bytes] == 1).all()


def test_write_stream_carries_the_guard_samples(config, padded):
    memory, (planes, bursts) = padded
    result = zm.write_memory(memory, bursts)
    for plane in range(3):
        padded_plane = zm.read_interior(config, result, plane)
        assert (padded_plane == zm.read_interior(config, memory, plane)).all()
        xs, ys = guard_positions(config, plane)
        for face in range(6):
            address = config.sample_address(plane, face, xs, ys)
            values = result[address].astype(np.int64) | result[address + 1].astype(np.int64) << 8
            assert (values == planes[plane][face, ys, xs]).all()
