import argparse
import collections
import random
import sys
import time
from dataclasses import dataclass

import numpy as np

import zpad_model as zm


@dataclass
class Design:
    run_length: int = 4
    ring_tiles: int = 32
    queue_depth: int = 2
    slots: int = 32
    slices: int = 4
    barrier: bool = True          # False: lanes start before the fills land (bound only)
    column_reads: bool = True     # False: every fetch reads all three beat columns
    take_run_when: str = 'sent'   # 'sent' or 'done': when a slice may take its next run
    pinned_refetch: str = 'allow'  # 'allow' or 'wait' for a union refetch of a busy slot
    walk_cycles: int = 4          # corner projection before the first lookup
    lane_depth: int = 6           # P1 to T, from the barrier to the first bank read
    output_depth: int = 7         # R to the combiner, through H, V and the row ports
    request_latency: int = 2      # rreq register and arbiter
    address_latency: int = 8      # grant to AR transfer, through the address pipe and AR channel
    dispatch_latency: int = 2
    latency_min: int = 40
    latency_max: int = 120
    write_response: int = 20
    start_cycle: int = 14         # ten configuration beats, the pad beat and the parser


WORDS_PER_COLUMN = (3, 3, 2)
COLUMN_LOW = (0, 0, 0, 0, 1, 1, 1, 1)
COLUMN_HIGH = (0, 0, 0, 1, 1, 1, 2, 2)


# FOOTPRINTS

def forced_edge(config, plane, edge, x, y):
    size, guard = config.plane_size(plane)
    fx = np.asarray(x, dtype=np.int64) - guard
    fy = np.asarray(y, dtype=np.int64) - guard
    if edge == zm.LEFT:
        return -2 * fx - 1, 2 * fy + 1 - size
    if edge == zm.RIGHT:
        return 2 * (fx - size) + 1, 2 * fy + 1 - size
    if edge == zm.TOP:
        return -2 * fy - 1, 2 * fx + 1 - size
    return 2 * (fy - size) + 1, 2 * fx + 1 - size


def edge_position(config, plane, face, edge, u, v):
    size, _ = config.plane_size(plane)
    source_face, source_edge, flip = config.adjacency[face][edge]
    reciprocal = (size * 65536) // (size + u)
    d16 = (u * reciprocal + 4096) >> 13
    l16 = (v * reciprocal + 4096) >> 13
    s16 = d16 - 8
    t16 = (-l16 if flip else l16) + 8 * size - 8
    far = 16 * (size - 1) - s16
    x16 = (t16, far, t16, s16)[source_edge]
    y16 = (s16, t16, far, t16)[source_edge]
    return source_face, x16, y16


def footprint(config, plane, face, tile_x, tile_y):
    """Row groups (face, group, x0, low column, high column) from the corner samples."""
    size, guard = config.plane_size(plane)
    xs = np.array([16 * tile_x, 16 * tile_x + 15, 16 * tile_x, 16 * tile_x + 15])
    ys = np.array([16 * tile_y, 16 * tile_y, 16 * tile_y + 15, 16 * tile_y + 15])
    all_x, all_y = np.meshgrid(np.arange(16 * tile_x, 16 * tile_x + 16),
                               np.arange(16 * tile_y, 16 * tile_y + 16))
    edges, _, _ = zm.guard_edge(config, plane, all_x, all_y)
    result = []
    for edge in sorted(set(edges.ravel().tolist())):
        u, v = forced_edge(config, plane, edge, xs, ys)
        source_face, x16, y16 = edge_position(config, plane, face, edge, u, v)
        wsx = zm.window_start(x16 >> 4, size)
        wsy = zm.window_start(y16 >> 4, size)
        x_low = guard + int(wsx.min())
        x_high = guard + int(wsx.max())
        x0 = 32 * (x_low // 32)
        word_low = (x_low - x0) // 9
        word_high = (x_high - x0) // 9
        assert word_high <= 7
        first = (guard + int(wsy.min())) // 4
        last = (guard + int(wsy.max()) + 3) // 4
        for group in range(first, last + 1):
            result.append((int(source_face), group, x0,
                           COLUMN_LOW[word_low], COLUMN_HIGH[word_high]))
    return result


def bank_reads(config, plane, tile_list, x0_table):
    """Per tile and lane, a mask of the banks whose word changes at each sample."""
    size, guard = config.plane_size(plane)
    count = len(tile_list)
    rows = np.arange(16)
    columns = np.arange(16)
    masks = np.zeros((count, 2, 128), dtype=np.uint8)
    for face in range(6):
        chosen = [i for i, tile in enumerate(tile_list) if tile[1] == face]
        if not chosen:
            continue
        tx = np.array([tile_list[i][2] for i in chosen])[:, None, None]
        ty = np.array([tile_list[i][3] for i in chosen])[:, None, None]
        x = 16 * tx + columns[None, None, :] + 0 * rows[None, :, None]
        y = 16 * ty + rows[None, :, None] + 0 * columns[None, None, :]
        source_face, x16, y16 = zm.project(config, plane, face, x, y)
        wsx = zm.window_start(x16 >> 4, size)
        wsy = zm.window_start(y16 >> 4, size)
        x0 = x0_table[np.array(chosen)[:, None, None], source_face]
        assert (x0 >= 0).all()
        word = (guard + wsx - x0) // 9
        assert (word >= 0).all() and (word <= 7).all()
        identity = []
        for bank in range(4):
            line = guard + wsy + (bank - (guard + wsy)) % 4
            identity.append((((source_face * 1024 + line // 4) * 128 + x0 // 32) * 8) + word)
        for lane in range(2):
            mask = np.zeros((len(chosen), 128), dtype=np.uint8)
            for bank in range(4):
                ident = identity[bank][:, lane::2, :].reshape(len(chosen), 128)
                changed = np.ones_like(ident, dtype=bool)
                changed[:, 1:] = ident[:, 1:] != ident[:, :-1]
                mask |= changed.astype(np.uint8) << bank
            masks[chosen, lane] = mask
    return masks


def band_name(config, plane, tile_x, tile_y):
    return ('luma ' if plane == 0 else 'chroma ') + zm.tile_band(config, plane, tile_x, tile_y)


def prepare(config, design):
    tile_list = zm.tiles(config, design.run_length)
    run_list = zm.runs(config, design.run_length)
    groups = []
    for plane, face, tile_x, tile_y, _ in tile_list:
        groups.append(footprint(config, plane, face, tile_x, tile_y))
    masks = [None] * len(tile_list)
    for plane in range(3):
        chosen = [i for i, tile in enumerate(tile_list) if tile[0] == plane]
        x0_table = np.full((len(chosen), 6), -1, dtype=np.int64)
        for row, index in enumerate(chosen):
            for source_face, _, x0, _, _ in groups[index]:
                x0_table[row, source_face] = x0
        plane_masks = bank_reads(config, plane, [tile_list[i] for i in chosen], x0_table)
        for row, index in enumerate(chosen):
            masks[index] = (plane_masks[row, 0].tobytes(), plane_masks[row, 1].tobytes())
    bands = [band_name(config, t[0], t[2], t[3]) for t in tile_list]
    line_bursts = []
    for run in run_list:
        lines = []
        for line in range(16):
            y = 16 * run.tile_y + line
            start = config.sample_address(run.plane, run.face, 0, y)
            first = 16 * run.tile_x // 32
            last = (16 * (run.tile_x + run.length) - 1) // 32
            bursts = []
            length = 0
            for column in range(first, last + 1):
                address = start + 64 * column
                if length and (length == 16 or address % 4096 == 0):
                    bursts.append(length)
                    length = 0
                length += 1
            bursts.append(length)
            lines.append(bursts)
        line_bursts.append(lines)
    return tile_list, run_list, groups, masks, bands, line_bursts


# SIMULATION

class Slice:
    def __init__(self, design):
        self.queue = collections.deque()
        self.credits = design.queue_depth
        self.run_tiles = collections.deque()
        self.run_open = None
        self.tags = {}
        self.slot_key = [None] * design.slots
        self.slot_low = [0] * design.slots
        self.slot_high = [0] * design.slots
        self.pointer = 0
        self.current_pins = set()
        self.next_pins = set()
        self.current = None
        self.position = [128, 128]
        self.start = 0
        self.masks = None
        self.stalls = [0, 0]
        self.walk_tile = None
        self.walk_ready = 0
        self.walk_groups = None
        self.walk_index = 0
        self.walked = False
        self.outstanding = 0
        self.barrier_time = None
        self.requests = collections.deque()
        self.pending = collections.deque()
        self.writes = [0] * 16
        self.completions = [0] * 16
        self.idle_from = None


def simulate(config, design, seed=1, prepared=None, limit=None):
    tile_list, run_list, groups, masks, bands, line_bursts = prepared or prepare(config, design)
    rng = random.Random(seed)
    slices = [Slice(design) for _ in range(design.slices)]
    tile_count = len(tile_list)
    run_first = []
    for index, tile in enumerate(tile_list):
        if len(run_first) <= tile[4]:
            run_first.append(index)
    row_time = [[None] * 16 for _ in range(tile_count)]
    fill_beats = [0] * tile_count
    stall_cycles = [0] * tile_count
    wait_cycles = [0] * tile_count

    memory = [collections.deque() for _ in range(design.slices)]
    last_return = [-1] * design.slices
    arbiter = 0
    dispatch_slice = 0
    ring_free = design.ring_tiles
    next_run = 0
    combiner_run = 0
    combiner_line = 0
    combiner_burst = 0
    combiner_beat = 0
    responses = 0
    last_response = 0
    bursts_total = sum(len(b) for lines in line_bursts for b in lines)
    fill_total = 0
    arrivals = collections.deque()
    busy_runs = [0] * design.slices

    t = design.start_cycle
    while responses < bursts_total:
        if limit and t > limit:
            raise RuntimeError('no progress by cycle %d' % t)
        slot16 = t & 15

        # READ DATA
        best = None
        for sid in range(design.slices):
            queue = memory[sid]
            if queue:
                due = max(queue[0][0], last_return[sid] + 1)
                if due <= t and (best is None or due < best[0]):
                    best = (due, sid)
        if best is not None:
            sid = best[1]
            _, bank, words = memory[sid].popleft()
            last_return[sid] = t
            unit = slices[sid]
            for offset in range(words):
                unit.writes[(t + 4 + offset) & 15] |= 1 << bank
            unit.completions[(t + 6) & 15] += 1
            fill_total += 1

        # READ ADDRESS
        for step in range(design.slices):
            sid = (arbiter + step) % design.slices
            requests = slices[sid].requests
            if requests and requests[0][0] <= t:
                _, bank, words = requests.popleft()
                due = t + design.address_latency + rng.randint(design.latency_min, design.latency_max)
                memory[sid].append((due, bank, words))
                arbiter = (sid + 1) % design.slices
                break

        # DISPATCH
        while arrivals and arrivals[0][0] <= t:
            _, sid, index = arrivals.popleft()
            slices[sid].queue.append(index)
        if next_run < len(run_list) and ring_free >= run_list[next_run].length:
            for step in range(design.slices):
                sid = (dispatch_slice + step) % design.slices
                unit = slices[sid]
                free = not unit.run_tiles if design.take_run_when == 'sent' else busy_runs[sid] == 0
                if free:
                    first = run_first[next_run]
                    unit.run_tiles.extend(range(first, first + run_list[next_run].length))
                    ring_free -= run_list[next_run].length
                    busy_runs[sid] += run_list[next_run].length
                    next_run += 1
                    dispatch_slice = (sid + 1) % design.slices
                    break
        for sid in range(design.slices):
            unit = slices[sid]
            if unit.run_tiles and unit.credits > 0:
                index = unit.run_tiles.popleft()
                unit.credits -= 1
                arrivals.append((t + design.dispatch_latency, sid, index))
                break

        # SLICES
        for sid in range(design.slices):
            unit = slices[sid]
            written = unit.writes[slot16]
            unit.writes[slot16] = 0
            if unit.completions[slot16]:
                unit.outstanding -= unit.completions[slot16]
                unit.completions[slot16] = 0

            # lanes
            current = unit.current
            if current is not None and t >= unit.start:
                position = unit.position
                for lane in (0, 1):
                    j = position[lane]
                    if j < 128:
                        if unit.masks[lane][j] & written:
                            unit.stalls[lane] += 1
                        else:
                            j += 1
                            position[lane] = j
                            if j & 15 == 0:
                                row_time[current][2 * (j >> 4) - 2 + lane] = t + design.output_depth
                if position[0] == 128 and position[1] == 128:
                    stall_cycles[current] = max(unit.stalls)
                    unit.current = None
                    unit.current_pins = set()
                    unit.idle_from = t + 1
                    busy_runs[sid] -= 1

            # barrier and start
            if (unit.current is None and unit.walk_tile is not None and unit.walked
                    and unit.outstanding == 0):
                if unit.barrier_time is None:
                    unit.barrier_time = t
                index = unit.walk_tile
                unit.current = index
                unit.start = max(t, unit.barrier_time + design.lane_depth) if design.barrier else t
                if unit.idle_from is not None:
                    wait_cycles[index] = max(0, unit.start - unit.idle_from)
                unit.position = [0, 0]
                unit.stalls = [0, 0]
                unit.masks = masks[index]
                unit.current_pins = unit.next_pins
                unit.next_pins = set()
                unit.queue.popleft()
                unit.credits += 1
                unit.walk_tile = None
                unit.barrier_time = None
            elif not design.barrier and unit.current is None and unit.walk_tile is not None and unit.walked:
                index = unit.walk_tile
                unit.current = index
                unit.start = t
                unit.position = [0, 0]
                unit.stalls = [0, 0]
                unit.masks = masks[index]
                unit.current_pins = unit.current_pins | unit.next_pins
                unit.next_pins = set()
                unit.queue.popleft()
                unit.credits += 1
                unit.walk_tile = None

            # walker
            if unit.walk_tile is None and unit.queue:
                index = unit.queue[0]
                unit.walk_tile = index
                unit.walk_ready = t + design.walk_cycles
                unit.walk_groups = groups[index]
                unit.walk_index = 0
                unit.walked = False
            if unit.walk_tile is not None and not unit.walked and t >= unit.walk_ready:
                if len(unit.pending) < 24:
                    plane = tile_list[unit.walk_tile][0]
                    source_face, group, x0, low, high = unit.walk_groups[unit.walk_index]
                    key = (plane, source_face, group, x0)
                    if not design.column_reads:
                        low, high = 0, 2
                    slot = unit.tags.get(key)
                    issue = None
                    if slot is not None:
                        if unit.slot_low[slot] <= low and high <= unit.slot_high[slot]:
                            unit.next_pins.add(slot)
                            unit.walk_index += 1
                        elif design.pinned_refetch == 'allow' or slot not in unit.current_pins:
                            low = min(low, unit.slot_low[slot])
                            high = max(high, unit.slot_high[slot])
                            issue = (slot, low, high)
                    else:
                        slot = None
                        for step in range(design.slots):
                            candidate = (unit.pointer + step) % design.slots
                            if unit.slot_key[candidate] is None and candidate not in unit.current_pins \
                                    and candidate not in unit.next_pins:
                                slot = candidate
                                break
                        if slot is None:
                            for step in range(design.slots):
                                candidate = (unit.pointer + step) % design.slots
                                if candidate not in unit.current_pins and candidate not in unit.next_pins:
                                    slot = candidate
                                    unit.pointer = (candidate + 1) % design.slots
                                    break
                        if slot is not None:
                            old = unit.slot_key[slot]
                            if old is not None:
                                del unit.tags[old]
                            unit.slot_key[slot] = key
                            unit.tags[key] = slot
                            issue = (slot, low, high)
                    if issue is not None:
                        slot, low, high = issue
                        unit.slot_low[slot] = low
                        unit.slot_high[slot] = high
                        unit.next_pins.add(slot)
                        for column in range(low, high + 1):
                            for bank in range(4):
                                unit.pending.append((bank, WORDS_PER_COLUMN[column]))
                        unit.outstanding += 4 * (high - low + 1)
                        fill_beats[unit.walk_tile] += 4 * (high - low + 1)
                        unit.walk_index += 1
                    if unit.walk_index == len(unit.walk_groups):
                        unit.walked = True
            if unit.pending and len(unit.requests) < 2:
                bank, words = unit.pending.popleft()
                unit.requests.append((t + design.request_latency, bank, words))

        # WRITE COMBINER
        if combiner_run < len(run_list):
            first = run_first[combiner_run]
            run = run_list[combiner_run]
            ready = True
            for index in range(first, first + run.length):
                moment = row_time[index][combiner_line]
                if moment is None or moment > t:
                    ready = False
                    break
            if ready:
                bursts = line_bursts[combiner_run][combiner_line]
                combiner_beat += 1
                if combiner_beat == bursts[combiner_burst]:
                    combiner_beat = 0
                    combiner_burst += 1
                    responses += 1
                    last_response = t + design.write_response
                    if combiner_burst == len(bursts):
                        combiner_burst = 0
                        combiner_line += 1
                        if combiner_line == 16:
                            combiner_line = 0
                            ring_free += run.length
                            combiner_run += 1
        t += 1

    return {
        'pad_cycles': last_response + 1,
        'fill_beats': fill_beats,
        'stall_cycles': stall_cycles,
        'wait_cycles': wait_cycles,
        'bands': bands,
        'tiles': tile_list,
        'runs': run_list,
        'fill_total': fill_total,
    }


# REPORT

BAND_ORDER = ('luma top/bottom', 'luma side', 'luma corner',
              'chroma top/bottom', 'chroma side', 'chroma corner')


def report(result, label, out=sys.stdout):
    tiles = len(result['tiles'])
    print('%s: pad_cycles %d, tiles %d, fill beats %d (%.1f a tile)' % (
        label, result['pad_cycles'], tiles, result['fill_total'],
        result['fill_total'] / tiles), file=out)
    run_lengths = collections.defaultdict(list)
    for tile, band in zip(result['tiles'], result['bands']):
        run_lengths[band].append(result['runs'][tile[4]].length)
    print('%-18s %6s %11s %11s %11s %10s' % (
        'band', 'tiles', 'fill beats', 'stall', 'fill wait', 'run length'), file=out)
    for name in BAND_ORDER:
        chosen = [i for i, band in enumerate(result['bands']) if band == name]
        if not chosen:
            continue
        beats = sum(result['fill_beats'][i] for i in chosen) / len(chosen)
        stalls = sum(result['stall_cycles'][i] for i in chosen) / len(chosen)
        waits = sum(result['wait_cycles'][i] for i in chosen) / len(chosen)
        lengths = run_lengths.get(name, [0])
        print('%-18s %6d %11.1f %11.2f %11.1f %10.2f' % (
            name, len(chosen), beats, stalls, waits, sum(lengths) / len(lengths)), file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--size', choices=('workload', 'full'), default='workload')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--run-length', type=int, default=4)
    parser.add_argument('--ring', type=int, default=32)
    parser.add_argument('--queue', type=int, default=2)
    parser.add_argument('--no-barrier', action='store_true')
    parser.add_argument('--whole-rows', action='store_true')
    parser.add_argument('--take-run-when', choices=('sent', 'done'), default='sent')
    parser.add_argument('--pinned-refetch', choices=('allow', 'wait'), default='allow')
    arguments = parser.parse_args()
    config = zm.workload_config() if arguments.size == 'workload' else zm.full_size_config()
    design = Design(run_length=arguments.run_length, ring_tiles=arguments.ring,
                    queue_depth=arguments.queue, barrier=not arguments.no_barrier,
                    column_reads=not arguments.whole_rows,
                    take_run_when=arguments.take_run_when,
                    pinned_refetch=arguments.pinned_refetch)
    began = time.time()
    result = simulate(config, design, arguments.seed)
    report(result, arguments.size)
    print('model time %.1f s' % (time.time() - began))


if __name__ == '__main__':
    main()
