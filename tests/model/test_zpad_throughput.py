import numpy as np

import zpad_model as zm
import zpad_throughput as zt


def test_footprint_covers_every_tap():
    config = zm.workload_config()
    for plane, face, tile_x, tile_y, _ in zm.tiles(config):
        size, guard = config.plane_size(plane)
        groups = zt.footprint(config, plane, face, tile_x, tile_y)
        x, y = np.meshgrid(np.arange(16 * tile_x, 16 * tile_x + 16),
                           np.arange(16 * tile_y, 16 * tile_y + 16))
        source_face, x16, y16 = zm.project(config, plane, face, x.ravel(), y.ravel())
        wsx = guard + zm.window_start(x16 >> 4, size)
        wsy = guard + zm.window_start(y16 >> 4, size)
        for sample in range(256):
            for line in range(wsy[sample], wsy[sample] + 4):
                entries = [g for g in groups
                           if g[0] == source_face[sample] and g[1] == line // 4]
                assert len(entries) == 1
                _, _, x0, low, high = entries[0]
                word = (wsx[sample] - x0) // 9
                assert 0 <= word <= 7
                assert low <= zt.COLUMN_LOW[word] and zt.COLUMN_HIGH[word] <= high


def test_workload_meets_pad_cycles():
    result = zt.simulate(zm.workload_config(), zt.Design(), seed=1)
    assert result['pad_cycles'] <= 37161
