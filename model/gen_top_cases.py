#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from dru_model import MODE_MAX, MODE_MIN, MODE_SAMPLE0, isolated_offsets, resolve, resolve_tile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RECORD_LIMIT = 8192
LANES = 10
ADDRESS_MASK = 0xFFFFFFFF

# RECORD KINDS
# A record is one 584-bit word: kind [583:576], aux [575:544], address [543:512], data [511:0].
HEADER = 0x01
CONFIG = 0x02
COMMAND = 0x03
LINE = 0x04
WRITE = 0x05
TILE = 0x06
STATUS = 0x07
ECC = 0x08
LATENCY = 0x09
DROP = 0x0A
REGISTER = 0x0B
ISOLATED = 0x0C

# LINE KINDS
SOURCE_TILE = 0
SOURCE_STATUS = 1
DESTINATION_STATUS = 3

# REGISTER OFFSETS AND ERROR BITS
ERRORS = 0x030
ECC_TILE = 0x034
DROPPED = 0x038
TILES_DONE = 0x040
LAST_DONE = 0x044
ERROR_ECC = 1
ERROR_DROPPED = 2
ERROR_RESERVED = 4
ERROR_COMMAND = 8

# DROP MOMENTS
DROP_IDLE_START = 0
DROP_BUSY = 1
DROP_IDLE_END = 2


def mask(width):
    return (1 << width) - 1


# SOURCE TILES

def compressed(rng, planes, count, indices):
    line0 = rng.getrandbits(512) & ~mask(322)
    for j, (anchor, dx, dy) in enumerate(planes):
        line0 |= (anchor & mask(32)) << (80 * j)
        line0 |= (dx & mask(24)) << (80 * j + 32)
        line0 |= (dy & mask(24)) << (80 * j + 56)
    line0 |= (count - 1) << 320
    line1 = 0
    for c, j in enumerate(indices):
        line1 |= j << (2 * c)
    return 1, [line0, line1]


def uncompressed(rng, values):
    lines = [0] * 16
    for c, value in enumerate(values):
        container = (rng.getrandbits(8) << 24) | (value & mask(24))
        lines[c >> 4] |= container << (32 * (c & 15))
    return 0, lines


def random_plane(rng, anchor, slope):
    return (anchor, rng.randint(-slope, slope), rng.randint(-slope, slope))


def fitting_tile(rng, count, spread=4000, slope=600):
    base = rng.randint(1 << 18, (1 << 32) - (1 << 18))
    planes = [random_plane(rng, base + rng.randint(-spread, spread) * 256, slope) for _ in range(4)]
    indices = [rng.randrange(count) for _ in range(256)]
    return compressed(rng, planes, count, indices)


def crossing_tile(rng, count):
    # Anchors lie within 12 depth units of each other, so a sample naming a plane at or
    # past the count still finds another plane that fits.
    base = rng.randint(1 << 18, (1 << 32) - (1 << 18))
    planes = [random_plane(rng, base + rng.randint(-3000, 3000), 40) for _ in range(4)]
    indices = [rng.randrange(4) for _ in range(256)]
    return compressed(rng, planes, count, indices)


def steep_tile(rng, count):
    planes = []
    for _ in range(4):
        anchor = rng.getrandbits(32)
        planes.append((anchor, rng.choice([-1, 1]) * rng.randint(1 << 18, (1 << 23) - 1), rng.randint(-(1 << 23), (1 << 23) - 1)))
    indices = [rng.randrange(count) for _ in range(256)]
    return compressed(rng, planes, count, indices)


def saturated_tile(rng):
    # Anchor 0xFFFFFF.00 with DX = +0.5 clamps every sample, and its re-anchored
    # anchor needs the signed 26.8 field.
    return compressed(rng, [(0xFFFFFF00, 128, 0)] * 4, 1, [0] * 256)


def negative_anchor_tile(rng):
    # Plane 0 is kept by pixel (0, 0) and re-anchored to -8.0. The flat plane 1 takes
    # the pixels whose samples clamp at 0.
    return compressed(rng, [(0, -512, 256), (0, 0, 0), (0, 0, 0), (0, 0, 0)], 2, [0] * 256)


def steepest_kept_tile(high):
    # Pixel (0, 0) predicts 60 units inside the clamp limit and its samples clamp. The plane
    # with the largest slopes fits there and is kept, and plane 1 holds the other pixels.
    if high:
        plane = ((((1 << 24) - 60) << 8) + 8, (1 << 23) - 1, -(1 << 23))
    else:
        plane = ((60 << 8) + 8, -(1 << 23), (1 << 23) - 1)
    flat = (50 << 8, 0, 0)
    return lambda rng: compressed(rng, [plane, flat, flat, flat], 2, [0] * 4 + [1] * 252)


def largest_slope_tile(rng):
    planes = [
        (0xFFFFFFFF, -(1 << 23), -(1 << 23)),
        (0, (1 << 23) - 1, (1 << 23) - 1),
        (0xFFFFFFFF, (1 << 23) - 1, -(1 << 23)),
        (0, -(1 << 23), (1 << 23) - 1),
    ]
    indices = [rng.randrange(4) for _ in range(256)]
    return compressed(rng, planes, 4, indices)


def anchor_limit_tile(rng):
    planes = [(0xFFFFFFFF, 0, 0), (0, 0, 0), (0xFFFFFFFF, 1, -1), (0, -1, 1)]
    indices = [rng.randrange(4) for _ in range(256)]
    return compressed(rng, planes, 4, indices)


def tie_tile(rng):
    # Flat planes give equal samples, and half-unit anchors give rounding ties.
    base = rng.randint(1 << 10, (1 << 24) - (1 << 10))
    planes = [((base << 8) | 0x80, 0, 0), (((base + 1) << 8) | 0x80, 0, 0), ((base << 8) | 0x80, 0, 0), ((base << 8) | 0x7F, 0, 0)]
    indices = [rng.randrange(4) for _ in range(256)]
    return compressed(rng, planes, 4, indices)


def uncompressed_tile(rng):
    return uncompressed(rng, [rng.getrandbits(24) for _ in range(256)])


def uncompressed_edge_tile(rng):
    values = []
    for _ in range(64):
        kind = rng.randrange(3)
        if kind == 0:
            values += [rng.choice([0, mask(24)])] * 4
        elif kind == 1:
            values += [rng.choice([0, mask(24), rng.getrandbits(24)]) for _ in range(4)]
        else:
            value = rng.getrandbits(24)
            values += [value, value ^ 1, value, value ^ 1]
    return uncompressed(rng, values)


def reserved_tile(code):
    return lambda rng: (code, [])


def fit(count):
    return lambda rng: fitting_tile(rng, count)


def cross(count):
    return lambda rng: crossing_tile(rng, count)


def steep(count):
    return lambda rng: steep_tile(rng, count)


DIRECTED_ROW = [
    fit(1), fit(2), fit(3), fit(4),
    cross(2), cross(4), steep(1), steep(4),
    saturated_tile, negative_anchor_tile, largest_slope_tile, anchor_limit_tile, steepest_kept_tile(True), steepest_kept_tile(False),
    tie_tile, uncompressed_tile, uncompressed_edge_tile, lambda rng: fitting_tile(rng, 4, spread=1 << 23, slope=4000),
]


def mixed_maker(rng):
    pick = rng.random()
    if pick < 0.40:
        return fitting_tile(rng, rng.randint(1, 4))
    if pick < 0.55:
        return crossing_tile(rng, rng.randint(1, 4))
    if pick < 0.70:
        return steep_tile(rng, rng.randint(1, 4))
    if pick < 0.85:
        return uncompressed_tile(rng)
    return rng.choice([saturated_tile, negative_anchor_tile, largest_slope_tile, anchor_limit_tile, tie_tile, uncompressed_edge_tile])(rng)


def workload_maker(rng):
    if rng.random() < 0.25:
        return steep_tile(rng, rng.randint(1, 4))
    return fitting_tile(rng, rng.randint(1, 4))


# Each tile of a rate run must give the output that the run is for in its command's mode. A tile
# that gives another is drawn again, and a run whose tiles keep missing stops the generator.
def output_maker(maker, fallback, mode=MODE_MIN, planes=None):
    def make(rng):
        for _ in range(64):
            code, lines = maker(rng)
            result = resolve(lines, code, mode)
            if result.fallback == fallback and (planes is None or len(result.kept) == planes):
                return code, lines
        raise SystemExit("a rate run's tiles keep giving another output")
    return make


fallback_maker = output_maker(lambda rng: steep_tile(rng, rng.randint(1, 4)), True)
compressed_maker = output_maker(lambda rng: fitting_tile(rng, rng.randint(1, 4)), False)


def one_in_five_maker():
    made = [0]

    def make(rng):
        made[0] += 1
        return fallback_maker(rng) if made[0] % 5 == 0 else compressed_maker(rng)
    return make


# RUN CONTENTS

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = []
        self.commands = []
        self.tiles = []
        self.ecc_lines = set()
        self.poisoned_status = set()
        self.latency = {}
        self.drops = []
        self.registers = []
        self.isolated = []

    def config(self, src_base, src_status_base, dst_base, dst_status_base, pitch):
        self.configs.append(dict(src_base=src_base, src_status_base=src_status_base,
                                 dst_base=dst_base, dst_status_base=dst_status_base, pitch=pitch))
        return len(self.configs) - 1

    def command(self, phase, config, mode, tag, x0, y0, width, height, maker=None):
        pitch = self.configs[config]["pitch"]
        word = mode | (tag << 8) | (x0 << 16) | (y0 << 28) | ((width - 1) << 40) | ((height - 1) << 52)
        malformed = mode == 3 or x0 + width - 1 > pitch - 1
        command = dict(phase=phase, config=config, mode=mode, tag=tag, word=word, malformed=malformed, tiles=[])
        self.commands.append(command)
        if not malformed:
            for y in range(y0, y0 + height):
                for x in range(x0, x0 + width):
                    code, lines = maker(self.rng) if callable(maker) else maker[len(command["tiles"])](self.rng)
                    tile = dict(command=len(self.commands) - 1, config=config, index=y * pitch + x,
                                code=code, source=lines, ecc=False, skipped=False, status_ecc=False)
                    if code < 2:
                        tile["dst_code"], tile["dst"] = resolve_tile(lines, code, mode)
                    command["tiles"].append(len(self.tiles))
                    self.tiles.append(tile)
        return len(self.commands) - 1

    def tile_of(self, command, offset):
        return self.tiles[self.commands[command]["tiles"][offset]]

    def source_address(self, tile, line):
        return (self.configs[tile["config"]]["src_base"] + 16 * tile["index"] + line) & ADDRESS_MASK

    def mark_ecc(self, command, offset, line):
        tile = self.tile_of(command, offset)
        tile["ecc"] = True
        self.ecc_lines.add(self.source_address(tile, line))

    def status_line_tiles(self, command, line):
        return [self.tiles[t] for t in self.commands[command]["tiles"] if self.tiles[t]["index"] >> 8 == line]

    # A source status line with an ECC error gives no format, so its tiles are skipped as reserved ones are.
    def mark_source_status_ecc(self, command, line):
        tiles = self.status_line_tiles(command, line)
        for tile in tiles:
            tile["skipped"] = True
        config = self.configs[tiles[0]["config"]]
        self.ecc_lines.add((config["src_status_base"] + line) & ADDRESS_MASK)
        return tiles[-1]["index"]

    # A destination status line with an ECC error is never written back, while its tiles still are.
    def mark_destination_status_ecc(self, command, line):
        tiles = self.status_line_tiles(command, line)
        for tile in tiles:
            tile["status_ecc"] = True
        config = self.configs[tiles[0]["config"]]
        address = (config["dst_status_base"] + line) & ADDRESS_MASK
        self.ecc_lines.add(address)
        self.poisoned_status.add(address)

    def slow_tile(self, command, offset, cycles):
        tile = self.tile_of(command, offset)
        for line in range(len(tile["source"])):
            self.latency[self.source_address(tile, line)] = cycles

    # Tiles that meet no other work in the block, with their latency over that of a tile on lane A0
    def isolate(self, command, spacing):
        offsets = isolated_offsets(len(self.commands[command]["tiles"]), LANES)
        kept = None
        for offset, extra in enumerate(offsets):
            tile = self.tile_of(command, offset)
            result = resolve(tile["source"], tile["code"], self.commands[command]["mode"])
            if result.fallback or (kept is not None and result.kept != kept):
                raise SystemExit(f"{self.name}: isolated tiles need one output plane set")
            kept = result.kept
            self.slow_tile(command, offset, spacing * (offset + 1))
            self.isolated.append((self.commands[command]["tiles"][offset], extra))

    def drop(self, moment, tag):
        self.drops.append((moment, tag))

    def expect(self, offset, value, checkpoint=0, field_mask=0xFFFFFFFF):
        self.registers.append((checkpoint, offset, value, field_mask))

    def written(self, tile):
        return tile["code"] < 2 and not tile["ecc"] and not tile["skipped"]

    def command_error(self, command):
        if command["malformed"]:
            return True
        return any(self.tiles[t]["code"] >= 2 or self.tiles[t]["ecc"] or self.tiles[t]["skipped"] or self.tiles[t]["status_ecc"]
                   for t in command["tiles"])

    def expect_counters(self, phases, checkpoint=0):
        counted = [c for c in self.commands if c["phase"] in phases]
        tiles = sum(1 for c in counted for t in c["tiles"] if self.written(self.tiles[t]))
        self.expect(TILES_DONE, tiles, checkpoint)
        last = sorted(counted, key=lambda command: command["phase"])[-1]
        self.expect(LAST_DONE, len(counted) | (last["tag"] << 24), checkpoint)

    def summary(self):
        outputs = {}
        for tile in self.tiles:
            key = ("reserved" if tile["code"] >= 2 else ("compressed" if tile["code"] else "uncompressed")) + "->" + \
                  ("-" if tile["code"] >= 2 else ("compressed" if tile["dst_code"] else "uncompressed"))
            outputs[key] = outputs.get(key, 0) + 1
        return outputs

    # IMAGE AND RECORDS

    def records(self):
        rng = self.rng
        records = []

        for index, config in enumerate(self.configs):
            data = config["src_base"] | (config["src_status_base"] << 32) | (config["dst_base"] << 64) | \
                   (config["dst_status_base"] << 96) | (config["pitch"] << 128)
            records.append((CONFIG, index, 0, data))

        for command in self.commands:
            aux = command["phase"] | (command["config"] << 8) | (int(self.command_error(command)) << 16)
            records.append((COMMAND, aux, 0, command["word"]))

        source_status = {}
        destination_status = {}
        for tile_id, tile in enumerate(self.tiles):
            config = self.configs[tile["config"]]
            index = tile["index"]
            position = index & 255
            source_line = (config["src_status_base"] + (index >> 8)) & ADDRESS_MASK
            codes = source_status.setdefault(source_line, [rng.randrange(4) for _ in range(256)])
            codes[position] = tile["code"]
            status_line = (config["dst_status_base"] + (index >> 8)) & ADDRESS_MASK
            initial, final = destination_status.setdefault(status_line, ([rng.randrange(4) for _ in range(256)], {}))
            dst_first = (config["dst_base"] + 4 * index) & ADDRESS_MASK
            # A tile that could be written starts with a reserved code, which makes every change visible.
            if tile["code"] < 2:
                initial[position] = rng.choice([2, 3])
            if self.written(tile):
                if not tile["status_ecc"]:
                    final[position] = tile["dst_code"]
                for line, value in enumerate(tile["dst"]):
                    records.append((WRITE, tile_id, (dst_first + line) & ADDRESS_MASK, value))
            if not tile["skipped"]:
                for line, value in enumerate(tile["source"]):
                    records.append((LINE, SOURCE_TILE | ((tile_id + 1) << 8), self.source_address(tile, line), value))
            final_code = final.get(position, initial[position])
            tile_data = position | (final_code << 8) | (int(self.written(tile)) << 10) | \
                        ((len(tile["dst"]) if self.written(tile) else 0) << 11) | (dst_first << 32)
            records.append((TILE, tile["command"], status_line, tile_data))

        for address, codes in source_status.items():
            records.append((LINE, SOURCE_STATUS, address, sum(code << (2 * p) for p, code in enumerate(codes))))
        for address, (initial, final) in destination_status.items():
            records.append((LINE, DESTINATION_STATUS, address, sum(code << (2 * p) for p, code in enumerate(initial))))
            result = dict(enumerate(initial))
            result.update(final)
            records.append((STATUS, int(address in self.poisoned_status), address,
                            sum(code << (2 * p) for p, code in result.items())))

        for address in sorted(self.ecc_lines):
            records.append((ECC, 0, address, 0))
        for address, cycles in sorted(self.latency.items()):
            records.append((LATENCY, cycles, address, 0))
        for moment, tag in self.drops:
            records.append((DROP, tag | (moment << 8), 0, 0))
        for checkpoint, offset, value, field_mask in self.registers:
            records.append((REGISTER, offset | (checkpoint << 12), 0, value | (field_mask << 32)))
        for tile_id, extra in self.isolated:
            records.append((ISOLATED, tile_id, 0, extra))

        roles = {}
        for kind, aux, address, data in records:
            if kind not in (LINE, WRITE, STATUS):
                continue
            role = "source" if kind == LINE and (aux & 0xFF) != DESTINATION_STATUS else "destination"
            if roles.setdefault(address, role) != role:
                raise SystemExit(f"{self.name}: line {address:08x} is both a source and a destination")

        records.insert(0, (HEADER, len(records) + 1, 0, 0))
        if len(records) > RECORD_LIMIT:
            raise SystemExit(f"{self.name}: {len(records)} records, more than {RECORD_LIMIT}")
        return records

    def write(self):
        path = os.path.join(CASES, f"top_{self.name}.hex")
        with open(path, "w") as out:
            out.write(f"// generated by model/gen_top_cases.py, run {self.name}\n")
            for kind, aux, address, data in self.records():
                word = (kind << 576) | ((aux & mask(32)) << 544) | ((address & mask(32)) << 512) | (data & mask(512))
                out.write(f"{word:0146x}\n")
        return path


def standard_config(run, pitch, region=0):
    offset = region << 28
    return run.config(0x01000000 + offset, 0x00100000 + offset, 0x02000000 + offset, 0x00200000 + offset, pitch)


def place_rectangles(rng, pitch, rows, tile_budget, max_width, max_height):
    free = [[True] * pitch for _ in range(rows)]
    rectangles = []
    placed = 0
    for _ in range(2000):
        if placed >= tile_budget:
            break
        width = rng.randint(1, max_width)
        height = rng.randint(1, max_height)
        x0 = rng.randint(0, pitch - width)
        y0 = rng.randint(0, rows - height)
        if all(free[y][x] for y in range(y0, y0 + height) for x in range(x0, x0 + width)):
            for y in range(y0, y0 + height):
                for x in range(x0, x0 + width):
                    free[y][x] = False
            rectangles.append((x0, y0, width, height))
            placed += width * height
    rng.shuffle(rectangles)
    return rectangles


# RUNS

def formats_run():
    run = Run("formats", 101)
    config = standard_config(run, len(DIRECTED_ROW))
    for mode in range(3):
        run.command(0, config, mode, 0x10 + mode, 0, mode, len(DIRECTED_ROW), 1, DIRECTED_ROW)
    run.command(0, config, 0, 0x13, 2, 3, 3, 2, [fit(2), steep(3), saturated_tile, negative_anchor_tile, uncompressed_tile, tie_tile])
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def random_run():
    run = Run("random", 202)
    pitch = 40
    # The source surface wraps past the top of the address space.
    config = run.config(0xFFFFF000, 0x00040000, 0x00080000, 0x000C0000, pitch)
    for number, (x0, y0, width, height) in enumerate(place_rectangles(run.rng, pitch, 20, 400, 12, 4)):
        run.command(0, config, run.rng.randrange(3), number + 1, x0, y0, width, height, mixed_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def uncompressed_run():
    run = Run("uncompressed", 303)
    config = standard_config(run, 18)
    run.command(0, config, 0, 0x21, 0, 0, 18, 2, uncompressed_tile)
    run.command(0, config, 1, 0x22, 0, 15, 18, 2, lambda rng: uncompressed_tile(rng) if rng.random() < 0.5 else fitting_tile(rng, rng.randint(1, 4)))
    run.command(0, config, 2, 0x23, 0, 17, 6, 1, lambda rng: uncompressed_edge_tile(rng) if rng.random() < 0.5 else crossing_tile(rng, 3))
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def ecc_run():
    run = Run("ecc", 404)
    config = standard_config(run, 4000)
    first = run.command(0, config, 0, 0x31, 100, 20, 3, 2, [fit(2), fit(3), steep(2), fit(1), fit(4), uncompressed_tile])
    run.mark_ecc(first, 1, 0)
    run.command(0, config, 1, 0x32, 200, 20, 4, 1, mixed_maker)
    # A command whose only tile fails leaves its status line unchanged.
    quiet = run.command(0, config, 0, 0x30, 50, 60, 1, 1, [fit(2)])
    run.mark_ecc(quiet, 0, 1)

    # Sixty-four compressed tiles in a row, each with one failing line, so that every staging
    # pair holds an error while older pairs are released.
    sweep = run.command(0, config, 1, 0x34, 0, 40, 64, 1, fit(3))
    for offset in range(64):
        run.mark_ecc(sweep, offset, offset % 2)

    # Source status line 1094 fails, so tiles 280064 to 280067 are skipped and the last is logged.
    source = run.command(1, config, 1, 0x35, 60, 70, 8, 1, workload_maker)
    skipped_last = run.mark_source_status_ecc(source, 1094)
    run.expect(ERRORS, ERROR_ECC | ERROR_DROPPED, checkpoint=1)
    run.expect(ECC_TILE, skipped_last, checkpoint=1)

    # Destination status line 1251 fails. Its tiles are written and the line is left as it was.
    destination = run.command(2, config, 2, 0x36, 250, 80, 12, 1, workload_maker)
    run.mark_destination_status_ecc(destination, 1251)
    run.expect(ERRORS, ERROR_ECC | ERROR_DROPPED, checkpoint=2)

    second = run.command(3, config, 2, 0x33, 3000, 30, 2, 2, [uncompressed_tile, fit(2), uncompressed_tile, fit(3)])
    run.mark_ecc(second, 2, 9)

    # Good and failing tiles mixed while the bench throttles the write port, so that a failing
    # tile reaches a packer whose last line still waits at the port.
    mixed = run.command(0, config, 1, 0x37, 0, 90, 48, 1, fit(2))
    for offset in range(48):
        if run.rng.random() < 0.5:
            run.mark_ecc(mixed, offset, run.rng.randrange(2))
    run.drop(DROP_IDLE_START, 64)
    run.drop(DROP_BUSY, 131)
    # Enough unexpected returns at the end to saturate the dropped count.
    for number in range(258):
        run.drop(DROP_IDLE_END, 128 + number % 124)
    run.drop(DROP_IDLE_END, 253)
    ecc_tile = run.tile_of(second, 2)["index"]
    run.expect(ERRORS, ERROR_ECC | ERROR_DROPPED)
    run.expect(ECC_TILE, ecc_tile)
    run.expect(DROPPED, 253 | (255 << 16))
    run.expect_counters([0, 1, 2, 3])
    return run


# Second case of the ecc run, started from a core reset. The bench holds the write port off and
# then opens it one cycle in eight, so failing tiles queue behind good tiles that still wait for
# their last line to be accepted.
def ecc_backlog_run():
    run = Run("ecc_backlog", 1414)
    config = standard_config(run, 40)
    pattern = [compressed_maker, compressed_maker, fallback_maker]
    made = [0]

    def maker(rng):
        made[0] += 1
        return pattern[made[0] % 3](rng)

    # Tiles fail in pairs, so that each row of lanes takes good and failing tiles in turn.
    backlog = run.command(0, config, MODE_MIN, 0xF0, 0, 0, 40, 2, maker)
    for offset in range(80):
        if (offset // 2) % 2 == 1:
            run.mark_ecc(backlog, offset, offset % 2)

    # Uncompressed sources fail on a line other than the first.
    pieces = run.command(0, config, MODE_MIN, 0xF1, 0, 2, 8, 1, [uncompressed_tile, fit(2)] * 4)
    for offset in range(0, 8, 4):
        run.mark_ecc(pieces, offset, 5 + offset)
        run.mark_ecc(pieces, offset + 1, 1)

    # One failing tile alone, so that ECC_TILE names it.
    last = run.command(1, config, MODE_MIN, 0xF2, 30, 3, 2, 1, [fit(3), fit(1)])
    run.mark_ecc(last, 1, 0)
    run.expect(ERRORS, ERROR_ECC)
    run.expect(ECC_TILE, run.tile_of(last, 1)["index"])
    run.expect_counters([0, 1])
    return run


# Third case of the ecc run, started from a core reset. Uncompressed sources fail on one line past
# their first pair, so the error reaches the tile table with a later piece, not with the tile's
# allocation. Good compressed tiles come between them, so that both rows hold good tiles in the
# slot numbers of failing sources in the other row while those sources' pieces are dispatched.
def ecc_pieces_run():
    run = Run("ecc_pieces", 1717)
    config = standard_config(run, 48)
    pattern = [uncompressed_tile, fit(2), fit(3), uncompressed_tile, fit(1), fit(4)]
    pieces = run.command(0, config, MODE_MIN, 0xF4, 0, 0, 48, 2, pattern * 16)
    for offset in range(96):
        if offset % 3 == 0:
            run.mark_ecc(pieces, offset, run.rng.randrange(2, 16))

    # One failing tile alone, so that ECC_TILE names it.
    last = run.command(1, config, MODE_MIN, 0xF5, 20, 3, 2, 1, [fit(2), uncompressed_tile])
    run.mark_ecc(last, 1, 7)
    run.expect(ERRORS, ERROR_ECC)
    run.expect(ECC_TILE, run.tile_of(last, 1)["index"])
    run.expect_counters([0, 1])
    return run


def core_reset_run():
    run = Run("core_reset", 505)
    config = standard_config(run, 32)
    for row in range(3):
        run.command(0, config, row, 0x41 + row, 0, 2 * row, 32, 2, mixed_maker)
    run.command(1, config, 1, 0x51, 0, 8, 16, 1, mixed_maker)
    run.command(1, config, 0, 0x52, 0, 10, 32, 1, mixed_maker)
    run.expect(ERRORS, 0, checkpoint=1)
    run.expect(DROPPED, 0, checkpoint=1)
    run.expect(ECC_TILE, 0, checkpoint=1)
    run.expect_counters([1], checkpoint=1)

    # Commands in flight while the second set is committed, cut off by a core reset that the
    # set must outlive.
    second = standard_config(run, 20, region=1)
    run.command(2, config, 2, 0x53, 0, 12, 32, 2, mixed_maker)
    run.command(2, config, 1, 0x54, 0, 14, 32, 2, mixed_maker)
    run.command(3, second, 0, 0x55, 0, 0, 20, 2, mixed_maker)
    run.command(3, second, 2, 0x56, 4, 3, 8, 2, mixed_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([3])
    return run


def fabric_reset_run():
    run = Run("fabric_reset", 606)
    first = standard_config(run, 32)
    second = standard_config(run, 20, region=1)
    for row in range(3):
        run.command(0, first, row, 0x61 + row, 0, 2 * row, 32, 2, mixed_maker)
    run.command(1, second, 0, 0x71, 0, 0, 20, 1, mixed_maker)
    run.command(1, second, 2, 0x72, 5, 1, 10, 2, mixed_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0, 1])
    return run


def config_run():
    run = Run("config", 707)
    first = standard_config(run, 24)
    second = standard_config(run, 30, region=1)
    run.command(0, first, 3, 0x80, 0, 0, 4, 1)
    run.command(0, first, 0, 0x81, 0, 0, 24, 2, mixed_maker)
    run.command(0, first, 1, 0x82, 4, 2, 12, 2, mixed_maker)
    run.command(1, second, 0, 0x83, 0, 0, 24, 2, mixed_maker)
    run.command(1, second, 1, 0x84, 4, 2, 12, 2, mixed_maker)
    run.expect(ERRORS, ERROR_COMMAND, checkpoint=1)
    run.expect(ERRORS, 0)
    run.expect_counters([0, 1])
    return run


def order_run():
    run = Run("order", 808)
    config = standard_config(run, 16)
    first = run.command(1, config, 0, 0x91, 0, 0, 6, 1, [fit(1), fit(2), fit(3), fit(4), steep(2), fit(2)])
    run.slow_tile(first, 5, 900)
    late = run.command(1, config, 1, 0x92, 3, 16, 1, 1, [fit(3)])
    run.slow_tile(late, 0, 1)
    run.command(1, config, 2, 0x93, 0, 17, 2, 1, [uncompressed_tile, fit(4)])
    run.command(2, config, 0, 0x94, 4, 1, 3, 1, [fit(2), steep(1), uncompressed_tile])

    # Two rounds of the lanes after the reset, one tile at a time, whose lines return 200 cycles apart
    sweep = run.command(0, config, 0, 0x90, 0, 20, LANES, 2, fit(1))
    run.isolate(sweep, 200)
    run.expect(ERRORS, 0)
    run.expect_counters([0, 1, 2])
    return run


def errors_run():
    run = Run("errors", 909)
    config = standard_config(run, 20)
    run.command(0, config, 0, 0xA0, 0, 0, 4, 1, fit(2))
    run.command(0, config, 3, 0xA1, 0, 100, 4, 1)
    run.command(0, config, 1, 0xA2, 15, 120, 8, 1)
    run.command(0, config, 2, 0xA3, 25, 130, 1, 1)
    run.command(0, config, 1, 0xA4, 2, 1, 6, 2, [fit(2), reserved_tile(2), uncompressed_tile, reserved_tile(3), steep(2), fit(4),
                                                 fit(1), uncompressed_tile, reserved_tile(3), fit(3), reserved_tile(2), cross(2)])
    run.command(0, config, 0, 0xA5, 10, 3, 1, 1, [reserved_tile(3)])
    run.command(0, config, 2, 0xA6, 0, 4, 20, 1, mixed_maker)
    run.command(0, config, 1, 0xA7, 5, 40, 2, 1, [reserved_tile(2), reserved_tile(3)])
    run.command(0, config, 2, 0xA8, 0, 30, 20, 1, mixed_maker)
    run.command(0, config, 0, 0xA9, 0, 60, 1, 1, [reserved_tile(3)])
    run.expect(ERRORS, ERROR_RESERVED | ERROR_COMMAND)
    run.expect_counters([0])
    return run


def workload_run():
    run = Run("workload", 1010)
    config = standard_config(run, 64)
    run.command(0, config, 0, 0xB0, 0, 0, 48, 1, workload_maker)
    run.command(1, config, 0, 0xB1, 0, 4, 64, 4, workload_maker)
    run.command(1, config, 1, 0xB2, 0, 8, 64, 2, workload_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0, 1])
    return run


# Two commands of fallback outputs, offered back to back
def fallback_rate_run():
    run = Run("fallback_rate", 1111)
    config = standard_config(run, 64)
    run.command(0, config, MODE_MIN, 0xC0, 0, 0, 64, 4, fallback_maker)
    run.command(0, config, MODE_MIN, 0xC1, 0, 4, 64, 4, fallback_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def stream_rate_run():
    run = Run("stream_rate", 1212)
    config = standard_config(run, 64)
    for row in range(3):
        run.command(0, config, MODE_MIN, 0xD0 + row, 0, 4 * row, 64, 4, compressed_maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def mixed_rate_run():
    run = Run("mixed_rate", 1313)
    config = standard_config(run, 64)
    maker = one_in_five_maker()
    for row in range(4):
        run.command(0, config, MODE_MIN, 0xE0 + row, 0, 4 * row, 64, 4, maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


# Every output keeps all four source planes, so each tile takes five metadata words in and five out.
def planes_rate_run():
    run = Run("planes_rate", 1515)
    config = standard_config(run, 64)
    maker = output_maker(lambda rng: fitting_tile(rng, 4), False, planes=4)
    for row in range(3):
        run.command(0, config, MODE_MIN, 0xD4 + row, 0, 4 * row, 64, 4, maker)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


# Tile i of the surface falls back when i mod 4 is 0, in the mode of its command, and every other
# tile stays compressed. A falling tile has four steep planes, so its five metadata words are
# written at dispatch and never read.
def modes_rate_run():
    run = Run("modes_rate", 1616)
    pitch = 64
    config = standard_config(run, pitch)
    for row, mode in enumerate((MODE_MIN, MODE_MAX, MODE_SAMPLE0, MODE_MIN, MODE_MAX)):
        fallback = output_maker(lambda rng: steep_tile(rng, 4), True, mode)
        kept = output_maker(lambda rng: fitting_tile(rng, rng.randint(1, 4)), False, mode)
        makers = [fallback if (pitch * (4 * row + y) + x) % 4 == 0 else kept for y in range(4) for x in range(pitch)]
        run.command(0, config, mode, 0xE4 + row, 0, 4 * row, pitch, 4, makers)
    run.expect(ERRORS, 0)
    run.expect_counters([0])
    return run


def main():
    os.makedirs(CASES, exist_ok=True)
    for build in (formats_run, random_run, uncompressed_run, ecc_run, ecc_backlog_run, ecc_pieces_run, core_reset_run, fabric_reset_run,
                  config_run, order_run, errors_run, workload_run, fallback_rate_run, stream_rate_run, mixed_rate_run,
                  planes_rate_run, modes_rate_run):
        run = build()
        path = run.write()
        print(os.path.relpath(path, ROOT), len(run.commands), "commands", len(run.tiles), "tiles", run.summary())


if __name__ == "__main__":
    main()
